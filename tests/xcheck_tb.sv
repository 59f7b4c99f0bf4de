// Four-state reset check
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PIPES = mgt_pkg::PIPES;
  localparam int SCAN_CHAINS = mgt_pkg::SCAN_CHAINS;
  localparam real CORE_PERIOD_NS = 0.909;
  localparam real LINK_HALF_NS = 3.2;
  localparam int READY_LIMIT = 262;
  localparam int BEAT_SLOTS = 64;

  // Ports
  logic                     core_clk;
  logic                     core_rst_n;
  logic                     link_clk;
  logic                     link_rst_n;
  logic [PIPES-1:0]         lookup_valid;
  logic [PIPES-1:0]         lookup_ready;
  logic [PIPES*11-1:0]      lookup_group;
  logic [PIPES*12-1:0]      lookup_hash;
  logic [PIPES*8-1:0]       lookup_tag;
  logic [PIPES-1:0]         mask_valid;
  logic [PIPES*128-1:0]     mask_links;
  logic [PIPES*8-1:0]       mask_tag;
  logic [PIPES-1:0]         mask_no_route;
  logic                     fill_valid;
  logic [2:0]               fill_index;
  logic [127:0]             fill_level;
  logic [127:0]             link_up;
  logic                     cfg_in_valid;
  logic                     cfg_in_ready;
  logic                     cfg_in_first;
  logic                     cfg_in_last;
  logic [63:0]              cfg_in_data;
  logic                     cfg_out_valid;
  logic                     cfg_out_ready;
  logic                     cfg_out_first;
  logic                     cfg_out_last;
  logic [63:0]              cfg_out_data;
  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  mgt dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_group(lookup_group),
    .lookup_hash(lookup_hash),
    .lookup_tag(lookup_tag),
    .mask_valid(mask_valid),
    .mask_links(mask_links),
    .mask_tag(mask_tag),
    .mask_no_route(mask_no_route),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_level(fill_level),
    .link_up(link_up),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_first(cfg_in_first),
    .cfg_in_last(cfg_in_last),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_first(cfg_out_first),
    .cfg_out_last(cfg_out_last),
    .cfg_out_data(cfg_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  integer edges;
  integer judged_from;
  integer checked_cycles;
  integer errors;
  integer results [PIPES];
  integer lookups_taken;
  integer beats_taken;
  integer replies;
  logic [PIPES-1:0] result_seen;
  logic traffic;
  logic [PIPES-1:0] lookup_offer_taken;
  logic cfg_offer_taken;
  integer lookup_count [PIPES];

  // Configuration beats to send
  logic [63:0] beat_data [BEAT_SLOTS];
  logic beat_first [BEAT_SLOTS];
  logic beat_last [BEAT_SLOTS];
  integer beats_queued;
  integer beat_next;

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    link_clk = 1'b0;
    #1.37;
    forever #(LINK_HALF_NS) link_clk = ~link_clk;
  end

  // Count rising edges
  always @(posedge core_clk) edges = edges + 1;

  // Name every control output that is X or Z
  task automatic check_controls();
    string bad;
    bad = "";
    if ($isunknown(lookup_ready)) bad = {bad, $sformatf(" lookup_ready=%b", lookup_ready)};
    if ($isunknown(mask_valid)) bad = {bad, $sformatf(" mask_valid=%b", mask_valid)};
    // Judge mask_no_route only after the pipe's first result, because it is undefined after a reset until then
    for (int p = 0; p < PIPES; p++) begin
      if (result_seen[p] && $isunknown(mask_no_route[p])) bad = {bad, $sformatf(" mask_no_route[%0d]=%b", p, mask_no_route[p])};
    end
    if ($isunknown(cfg_in_ready)) bad = {bad, $sformatf(" cfg_in_ready=%b", cfg_in_ready)};
    if ($isunknown(cfg_out_valid)) bad = {bad, $sformatf(" cfg_out_valid=%b", cfg_out_valid)};
    if ($isunknown(cfg_out_first)) bad = {bad, $sformatf(" cfg_out_first=%b", cfg_out_first)};
    if ($isunknown(cfg_out_last)) bad = {bad, $sformatf(" cfg_out_last=%b", cfg_out_last)};
    if (bad != "") begin
      errors = errors + 1;
      if (errors <= 10) $display("XCHECK ERROR edge %0d (%0.3f ns): unknown control output:%s", edges, $realtime, bad);
    end
    checked_cycles = checked_cycles + 1;
  endtask

  // Queue one configuration beat
  task automatic queue_beat(input logic [63:0] data, input logic first, input logic last);
    beat_data[beats_queued] = data;
    beat_first[beats_queued] = first;
    beat_last[beats_queued] = last;
    beats_queued = beats_queued + 1;
  endtask

  // Queue a few packets of every kind
  task automatic queue_packets();
    queue_beat({4'd5, 52'd0, 8'd1}, 1'b1, 1'b0);
    queue_beat(64'h0000_0000_0000_00F0, 1'b0, 1'b0);
    queue_beat(64'h8000_0000_0000_0001, 1'b0, 1'b1);
    queue_beat({4'd5, 52'd0, 8'd2}, 1'b1, 1'b0);
    queue_beat(64'h0000_0F00_0000_0000, 1'b0, 1'b0);
    queue_beat(64'h0000_0000_0000_0000, 1'b0, 1'b1);
    queue_beat({4'd1, 49'd0, 11'd9}, 1'b1, 1'b0);
    queue_beat({5'd0, 3'd2, 40'd0, 8'd2, 8'd1}, 1'b0, 1'b1);
    queue_beat({4'd1, 49'd0, 11'd10}, 1'b1, 1'b0);
    queue_beat({5'd0, 3'd6, 8'd1, 8'd9, 8'd2, 8'd1, 8'd2, 8'd1, 8'd2}, 1'b0, 1'b1);
    queue_beat({4'd2, 49'd0, 11'd9}, 1'b1, 1'b1);
    queue_beat({4'd3, 36'd0, 24'hC0_80_40}, 1'b1, 1'b1);
    queue_beat({4'd4, 60'd0}, 1'b1, 1'b1);
    queue_beat({4'd6, 47'd0, 3'd1, 2'd2, 8'd1}, 1'b1, 1'b1);
    queue_beat({4'd9, 60'd0}, 1'b1, 1'b1);
    queue_beat({4'd4, 60'd0}, 1'b1, 1'b1);
  endtask

  // Drive the inputs for the next edge, from the falling edge
  always @(negedge core_clk) begin
    if (edges >= judged_from) check_controls();

    // Account for what the last rising edge took
    for (int p = 0; p < PIPES; p++) begin
      if (lookup_offer_taken[p]) begin
        lookups_taken = lookups_taken + 1;
        lookup_count[p] = lookup_count[p] + 1;
      end
      if (mask_valid[p] === 1'b1) begin
        results[p] = results[p] + 1;
        result_seen[p] = 1'b1;
      end
    end
    if (cfg_offer_taken) begin
      beats_taken = beats_taken + 1;
      beat_next = beat_next + 1;
    end
    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) replies = replies + 1;

    // Lookups on groups 0, 9 and 10
    for (int p = 0; p < PIPES; p++) begin
      lookup_valid[p] = traffic && ((edges + p) % 3 != 0);
      lookup_group[11*p +: 11] = (lookup_count[p] % 3 == 0) ? 11'd9 : ((lookup_count[p] % 3 == 1) ? 11'd10 : 11'd0);
      lookup_hash[12*p +: 12] = 12'(37 * lookup_count[p] + 5 * p);
      lookup_tag[8*p +: 8] = 8'(lookup_count[p]);
    end

    // Fill updates every fourth cycle
    fill_valid = traffic && (edges % 4 == 0);
    fill_index = 3'(edges / 4);
    fill_level = {16{8'(edges * 29)}};

    // Configuration beats and a reply side that stalls now and then
    cfg_in_valid = traffic && (beat_next < beats_queued);
    cfg_in_data = (beat_next < beats_queued) ? beat_data[beat_next] : 64'd0;
    cfg_in_first = (beat_next < beats_queued) ? beat_first[beat_next] : 1'b0;
    cfg_in_last = (beat_next < beats_queued) ? beat_last[beat_next] : 1'b0;
    cfg_out_ready = (edges % 5 != 2);

    // Note which offers the next rising edge takes; ready does not depend on valid
    lookup_offer_taken = lookup_valid & lookup_ready;
    cfg_offer_taken = cfg_in_valid && cfg_in_ready;
  end

  // Wait for both ready outputs after a core reset
  task automatic wait_ready(input integer rise_edge);
    logic late;
    late = 1'b0;
    while (!late && !(cfg_in_ready === 1'b1 && lookup_ready === 4'b1111)) begin
      @(negedge core_clk);
      late = edges - rise_edge > READY_LIMIT + 4;
    end
    if (late) begin
      $display("XCHECK ERROR: the ready outputs did not rise within %0d edges of the core reset rise (lookup_ready %b, cfg_in_ready %b)",
               READY_LIMIT, lookup_ready, cfg_in_ready);
      errors = errors + 1;
    end else begin
      $display("xcheck: ready %0d edges after the core reset rise", edges - rise_edge);
    end
  endtask

  task automatic run_traffic(input integer cycles);
    traffic = 1'b1;
    repeat (cycles) @(negedge core_clk);
    traffic = 1'b0;
  endtask

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK ERROR: watchdog at %0.1f ns", $realtime);
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    integer rise_edge;

    // Known inputs from the start, both resets low
    edges = 0;
    judged_from = 3;
    checked_cycles = 0;
    errors = 0;
    lookups_taken = 0;
    beats_taken = 0;
    replies = 0;
    result_seen = '0;
    traffic = 1'b0;
    lookup_offer_taken = '0;
    cfg_offer_taken = 1'b0;
    beats_queued = 0;
    beat_next = 0;
    for (int p = 0; p < PIPES; p++) begin
      results[p] = 0;
      lookup_count[p] = 0;
    end
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    lookup_valid = '0;
    lookup_group = '0;
    lookup_hash = '0;
    lookup_tag = '0;
    fill_valid = 1'b0;
    fill_index = '0;
    fill_level = '0;
    link_up = '1;
    cfg_in_valid = 1'b0;
    cfg_in_first = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    $display("xcheck: both resets low from time 0; outputs judged from edge %0d", judged_from);

    // Release the link reset after three link_clk edges, then the core reset
    repeat (30) @(negedge core_clk);
    link_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    rise_edge = edges;
    $display("xcheck: resets released by edge %0d", edges);
    wait_ready(rise_edge);

    // Tables, lookups and fill updates
    queue_packets();
    run_traffic(200);
    $display("xcheck: edge %0d, %0d lookups and %0d configuration beats taken, %0d replies", edges, lookups_taken, beats_taken, replies);

    // Core reset in mid-traffic
    traffic = 1'b1;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b0;
    result_seen = '0;
    $display("xcheck: core reset asserted at edge %0d", edges);
    repeat (6) @(negedge core_clk);
    traffic = 1'b0;
    core_rst_n = 1'b1;
    rise_edge = edges;
    beats_queued = 0;
    beat_next = 0;
    wait_ready(rise_edge);
    queue_packets();
    run_traffic(150);

    // Link reset in mid-traffic
    traffic = 1'b1;
    link_rst_n = 1'b0;
    $display("xcheck: link reset asserted at edge %0d", edges);
    repeat (30) @(negedge core_clk);
    link_rst_n = 1'b1;
    link_up[63:0] = '0;
    $display("xcheck: link reset released at edge %0d", edges);
    run_traffic(150);
    repeat (20) @(negedge core_clk);

    // Verdict
    $display("xcheck: %0d cycles judged, results per pipe %0d %0d %0d %0d, %0d lookups, %0d beats, %0d replies",
             checked_cycles, results[0], results[1], results[2], results[3], lookups_taken, beats_taken, replies);
    for (int p = 0; p < PIPES; p++) begin
      if (results[p] == 0) begin
        $display("XCHECK ERROR: pipe %0d presented no result", p);
        errors = errors + 1;
      end
    end
    if (replies == 0) begin
      $display("XCHECK ERROR: no configuration reply was taken");
      errors = errors + 1;
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL (%0d cycles with an unknown output or other errors)", errors);
    $finish;
  end

endmodule
