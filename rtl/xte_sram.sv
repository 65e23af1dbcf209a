// SRAM wrapper

module xte_sram
  import xte_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce_in,
  input  logic                   we_in,
  input  logic [SRAM_ADDR_W-1:0] addr_in,
  input  logic [WORD_W-1:0]      wd_in,
  output logic [WORD_W-1:0]      rd_out
);

  fakeram_256x64 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
