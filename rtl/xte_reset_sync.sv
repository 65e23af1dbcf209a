// Reset synchronizer

module xte_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_second;

  // Synchronize assertion and release alike
  always_ff @(posedge clk) begin
    stage_first <= rst_in_n;
    stage_second <= stage_first;
  end

  // Bypass for scan shift
  assign rst_out_n = scan_mode ? rst_in_n : stage_second;

endmodule
