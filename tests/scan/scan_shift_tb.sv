// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef XTE_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam real HALF_PERIOD = 2.5;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit polarity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  always #(HALF_PERIOD) clk = ~clk;

`ifdef XTE_TOP
  xte_top dut (
    .clk(clk), .rst_n(1'b1), .aclk(clk), .aresetn(1'b1),
    .snap_valid(1'b0), .snap_last(1'b0), .snap_data('0), .snap_ready(),
    .kern_valid(), .kern_last(), .kern_data(), .kern_ready(1'b0),
    .s_axi_awaddr('0), .s_axi_awvalid(1'b0), .s_axi_awready(),
    .s_axi_wdata('0), .s_axi_wstrb('0), .s_axi_wvalid(1'b0), .s_axi_wready(),
    .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b0),
    .s_axi_araddr('0), .s_axi_arvalid(1'b0), .s_axi_arready(),
    .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(), .s_axi_rready(1'b0),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  xte_tile dut (
    .clk(clk), .rst_n(1'b1),
    .feed_valid(1'b0), .feed_first(1'b0), .feed_hold(1'b0),
    .feed_dec('0), .feed_live('0), .feed_res('0),
    .drain_req(1'b0), .drain_index('0), .cfg_scale('0),
    .drain_valid(), .drain_coef(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // Read each chain's length and polarity
  task automatic read_chains(string path);
    int file;
    int chain;
    int chain_length;
    int chain_polarity;
    int found = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open chain table %s", path);
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_polarity) != 3) continue;
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan_shift: chain %0d in %s is out of range", chain, path);
      end
      length[chain] = chain_length;
      polarity[chain] = chain_polarity[0];
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "scan_shift: %s lists %0d of %0d chains", path, found, CHAINS);
    end
  endtask

  // Name the length and polarity that a failing chain shows instead
  task automatic describe(int chain, int pattern_bits);
    for (int delay = 1; delay < seen.size() - 64; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        int errors = 0;
        for (int bit_index = 0; bit_index < pattern_bits && bit_index + delay - 1 < seen.size(); bit_index++) begin
          if (seen[bit_index + delay - 1][chain] !== (sent[bit_index][chain] ^ inverted[0])) errors++;
        end
        if (errors == 0) begin
          $display("scan_shift: chain %0d shifts like %0d flops, %s", chain, delay,
                   inverted ? "inverting" : "non-inverting");
          return;
        end
      end
    end
    $display("scan_shift: chain %0d matches no length and polarity", chain);
  endtask

  initial begin
    string table_path;
    int seed;
    automatic int longest = 0;
    int pattern_bits;
    int cycles;
    automatic int passed = 0;
    automatic int failed = 0;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(table_path);
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;

    // Draw a random pattern longer than the longest chain
    pattern_bits = longest + 256;
    cycles = longest + pattern_bits;
    sent = new[cycles];
    seen = new[cycles];
    void'($urandom(seed));
    foreach (sent[cycle]) begin
      for (int chain = 0; chain < CHAINS; chain++) sent[cycle][chain] = $urandom_range(1);
    end
    $display("scan_shift: %0d chains, longest %0d, %0d pattern bits, %0d shift cycles at 200 MHz",
             CHAINS, longest, pattern_bits, cycles);

    // Drive on the falling edge and compare what the last rising edge shifted out
    // After rising edge k the chain's last flop holds the bit sent before edge k - length + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = sent[cycle];
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = cycle - length[chain] + 1;
        if (first >= 0 && first < pattern_bits) begin
          expected = sent[first][chain] ^ polarity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      if (cycle % 500 == 499) $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == pattern_bits && mismatches[chain] == 0) begin
        passed++;
        $display("scan_shift: chain %0d ok, %0d flops, %0d bits compared", chain, length[chain],
                 checked[chain]);
      end else begin
        failed++;
        $display("scan_shift: chain %0d FAILED, %0d flops, %0d of %0d bits wrong", chain, length[chain],
                 mismatches[chain], checked[chain]);
        describe(chain, pattern_bits);
      end
    end
    $display("scan_shift: shift time of the longest chain %.3f us at 200 MHz", longest * 5.0 / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan_shift: FAIL");
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
