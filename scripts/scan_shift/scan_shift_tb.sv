// Scan shift testbench

module scan_shift_tb;
  localparam int CHAINS = `SCAN_CHAINS;

  // The pattern is longer than any chain that the flop limit allows.
  localparam int DEPTH = 1024;
  localparam int CYCLES = 3 * DEPTH;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Design in shift mode, with its functional inputs left open
  `SCAN_DESIGN dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
`ifdef SCAN_LINK_CLOCK
    .link_clk(link_clk),
    .link_rst_n(1'b1),
`endif
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks
  always #5 core_clk = ~core_clk;
  always #5 link_clk = ~link_clk;

  initial begin
    int steady;
    int arrival;
    int mismatches;

    // Build each chain's pattern: a flush of zeros, a one as marker, random bits, and zeros
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == DEPTH) begin
          sent[cycle][chain] = 1'b1;
        end else if (cycle > DEPTH && cycle < 2 * DEPTH) begin
          sent[cycle][chain] = 1'($urandom_range(0, 1));
        end else begin
          sent[cycle][chain] = 1'b0;
        end
      end
    end

    // Shift, sampling the scan outputs and then driving the scan inputs while the clocks are low
    $display("SCAN shifting %0d chains for %0d cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
      if (cycle % DEPTH == DEPTH - 1) begin
        $display("SCAN shifted %0d cycles", cycle + 1);
      end
    end

    // Time the marker, then compare every pattern bit at the far end
    for (int chain = 0; chain < CHAINS; chain++) begin
      steady = int'(seen[DEPTH][chain]);
      arrival = -1;
      for (int cycle = DEPTH + 1; cycle < CYCLES && arrival < 0; cycle++) begin
        if (int'(seen[cycle][chain]) != steady) begin
          arrival = cycle - DEPTH;
        end
      end
      mismatches = 0;
      for (int cycle = DEPTH; cycle < 2 * DEPTH; cycle++) begin
        if (arrival < 0 || cycle + arrival >= CYCLES) begin
          mismatches++;
        end else if (int'(seen[cycle + arrival][chain]) != (int'(sent[cycle][chain]) ^ steady)) begin
          mismatches++;
        end
      end
      $display("SCAN chain %0d arrival %0d inverted %0d mismatches %0d of %0d", chain, arrival, steady, mismatches, DEPTH);
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
