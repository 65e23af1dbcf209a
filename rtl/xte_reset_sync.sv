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
  // Keep both arms as nets of their own, so that synthesis cannot add the consensus term (rst_in_n and
  // stage_second) that the case analysis on scan_mode does not cut. That term times the reset pin in functional mode.
  (* keep *) logic pin_arm_n;
  (* keep *) logic sync_arm_n;

  assign pin_arm_n = scan_mode & rst_in_n;
  assign sync_arm_n = ~scan_mode & stage_second;
  assign rst_out_n = pin_arm_n | sync_arm_n;

endmodule
