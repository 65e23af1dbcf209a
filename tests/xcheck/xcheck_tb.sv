// Reset X check bench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF = 0.4445;
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_ACLK_CYCLES = RESET_CLK_CYCLES / 2;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 300;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // Divide by two so that every aclk edge rises with a clk edge
  always @(posedge clk) aclk <= ~aclk;

`ifdef XTE_TOP
  localparam int CHAINS = 36;
  localparam int FLAGS = 12;

  wire snap_ready, kern_valid, kern_last;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [CHAINS-1:0] scan_out;
  wire [FLAGS-1:0] flags = {s_axi_rresp, s_axi_rvalid, s_axi_arready, s_axi_bresp, s_axi_bvalid,
                            s_axi_wready, s_axi_awready, kern_last, kern_valid, snap_ready};
  string flag_names [FLAGS] = '{"snap_ready", "kern_valid", "kern_last", "s_axi_awready", "s_axi_wready",
                                "s_axi_bvalid", "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_arready",
                                "s_axi_rvalid", "s_axi_rresp[0]", "s_axi_rresp[1]"};

  xte_top dut (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .snap_valid(1'b0), .snap_last(1'b0), .snap_data('0), .snap_ready(snap_ready),
    .kern_valid(kern_valid), .kern_last(kern_last), .kern_data(), .kern_ready(1'b0),
    .s_axi_awaddr('0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata('0), .s_axi_wstrb('0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0),
    .s_axi_araddr('0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );
`else
  localparam int CHAINS = 4;
  localparam int FLAGS = 1;

  wire drain_valid;
  wire [CHAINS-1:0] scan_out;
  wire [FLAGS-1:0] flags = drain_valid;
  string flag_names [FLAGS] = '{"drain_valid"};

  xte_tile dut (
    .clk(clk), .rst_n(rst_n),
    .feed_valid(1'b0), .feed_first(1'b0), .feed_hold(1'b0),
    .feed_dec('0), .feed_live('0), .feed_res('0),
    .drain_req(1'b0), .drain_index('0), .cfg_scale('0),
    .drain_valid(drain_valid), .drain_coef(),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );
`endif

  localparam int OUTPUTS = FLAGS + CHAINS;

  wire [OUTPUTS-1:0] observed = {scan_out, flags};
  string names [OUTPUTS];
  int first_known [OUTPUTS];
  int unknown_cycles [OUTPUTS];

  initial begin
    int release_cycle;
    automatic int passed = 0;
    automatic int failed = 0;

    foreach (names[index]) begin
      names[index] = index < FLAGS ? flag_names[index] : $sformatf("scan_out[%0d]", index - FLAGS);
      first_known[index] = -1;
    end
    $display("xcheck: %0d control outputs checked from %0d cycles after the reset release to cycle %0d",
             FLAGS, SETTLE_CYCLES, RUN_CYCLES);

    // Hold both resets for their minimum lengths
    repeat (RESET_CLK_CYCLES) @(negedge clk);
    aresetn = 1'b1;
    rst_n = 1'b1;
    release_cycle = RESET_CLK_CYCLES;
    $display("xcheck: rst_n low for %0d clk cycles and aresetn low for %0d aclk cycles, then released",
             RESET_CLK_CYCLES, RESET_ACLK_CYCLES);

    // Watch every output on each falling clk edge
    for (int cycle = release_cycle; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      foreach (names[index]) begin
        if ($isunknown(observed[index])) begin
          if (cycle >= release_cycle + SETTLE_CYCLES) unknown_cycles[index]++;
        end else if (first_known[index] < 0) begin
          first_known[index] = cycle;
        end
      end
      if (cycle % 100 == 99) $display("xcheck: cycle %0d", cycle + 1);
    end

    // Report each output
    // Report scan outputs without judging them
    // With scan_en low a scan output shows its chain's last flop, often a datapath register that has no reset,
    // so it is no control output.
    foreach (names[index]) begin
      if (index >= FLAGS) begin
        if (unknown_cycles[index] == 0)
          $display("xcheck: %s known from cycle %0d (not judged)", names[index], first_known[index]);
        else
          $display("xcheck: %s unknown in %0d cycles (not judged)", names[index], unknown_cycles[index]);
      end else if (unknown_cycles[index] == 0) begin
        passed++;
        $display("xcheck: %s known from cycle %0d", names[index], first_known[index]);
      end else begin
        failed++;
        $display("xcheck: %s UNKNOWN in %0d cycles after the settling time, value at the end %b",
                 names[index], unknown_cycles[index], observed[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "xcheck: FAIL");
    $display("xcheck: PASS");
    $finish;
  end

endmodule
