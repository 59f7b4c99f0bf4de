// Lookup ingress of one pipe
module lookup_ingress
  import mgt_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      init_done,

  input  logic                      lookup_valid,
  output logic                      lookup_ready,
  input  logic [GROUP_BITS-1:0]     lookup_group,
  input  logic [PICK_HASH_BITS-1:0] lookup_hash,
  input  logic [TAG_BITS-1:0]       lookup_tag,

  input  logic                      token_request,
  input  logic                      token_read,

  output logic [BANKS-1:0]          bank_request,
  output logic [BANK_ROW_BITS-1:0]  bank_row,
  input  logic [BANKS-1:0]          bank_grant,

  output logic                      stage_valid,
  output logic [1:0]                stage_kind,
  output logic [BANKS-1:0]          stage_bank,
  output logic [PICK_HASH_BITS-1:0] stage_hash,
  output logic [TAG_BITS-1:0]       stage_tag,

  input  logic                      return_valid,
  input  logic [1:0]                return_kind,
  input  logic [COUNT_BITS-1:0]     return_count
);

  // Backlog range, at most 3 + 3 * (MAX_PASSES - 1) in the worst stream
  localparam int MAX_PASSES = (MAX_MEMBERS + RESOLVERS - 1) / RESOLVERS;
  localparam int BACKLOG_BITS = (MAX_PASSES > 2) ? 4 : 3;

  typedef struct packed {
    logic [BANK_ROW_BITS-1:0]  row;
    logic [PICK_HASH_BITS-1:0] hash;
    logic [TAG_BITS-1:0]       tag;
  } lookup_t;

  lookup_t                 pin_lookup;
  lookup_t                 head;
  lookup_t                 spare;
  logic [BANK_BITS-1:0]    pin_bank;
  logic [BANK_BITS-1:0]    spare_bank;
  logic                    head_valid;
  logic [BANKS-1:0]        head_request;
  logic                    spare_valid;
  logic                    spare_clock;
  logic                    ready_q;
  logic                    accept;
  logic                    granted;
  logic                    head_free;

  logic                    token_pending;
  logic                    token_pending_read;
  logic                    token_issue;
  logic                    token_issue_read;
  logic                    token_start;

  logic [BACKLOG_BITS-1:0] backlog;
  logic [BACKLOG_BITS:0]   backlog_sum;
  logic [BACKLOG_BITS-1:0] backlog_next;
  logic [1:0]              return_passes;
  logic [1:0]              rule_if_issued;
  logic [1:0]              rule_if_held;
  logic                    ready_next;

  // Passes of a returned slot through the resolvers
  function automatic logic [1:0] passes_of(
    input logic                  valid,
    input logic [1:0]            kind,
    input logic [COUNT_BITS-1:0] count
  );
    int unsigned members;

    members = (count == '0) ? 1 : int'(count);
    if (!valid) begin
      return 2'd0;
    end else if (kind != KIND_LOOKUP) begin
      return 2'd1;
    end else begin
      return 2'((members + RESOLVERS - 1) / RESOLVERS);
    end
  endfunction

  // Ready rule, returning {ready, token start} for one arbitration outcome
  function automatic logic [1:0] ready_rule(
    input logic                    issued,
    input logic                    head_valid_now,
    input logic                    spare_valid_now,
    input logic                    ready_now,
    input logic                    stage_valid_now,
    input logic                    token_pending_now,
    input logic                    token_issue_now,
    input logic                    init_done_now,
    input logic [BACKLOG_BITS-1:0] backlog_after
  );
    logic [1:0] remaining;
    logic       empty_after;
    logic       start;
    logic       space_ok;
    logic [1:0] empty_count;
    logic       ready;

    // Skid after this cycle
    remaining = issued ? {1'b0, spare_valid_now} : {1'b0, head_valid_now} + {1'b0, spare_valid_now};
    empty_after = remaining == 2'd0;
    start = token_pending_now && empty_after && !ready_now;
    space_ok = remaining + {1'b0, ready_now} <= 2'd1;

    // Empty slots that drain the backlog
    empty_count = {1'b0, !stage_valid_now}
                + {1'b0, !(issued || token_issue_now)}
                + {1'b0, !ready_now && empty_after && !start};

    ready = (backlog_after <= BACKLOG_BITS'(empty_count)) && space_ok && (!token_pending_now || start) && init_done_now;
    return {ready, start};
  endfunction

  // Lookup pins
  assign pin_bank = lookup_group[BANK_BITS-1:0];
  assign pin_lookup.row = lookup_group[GROUP_BITS-1:BANK_BITS];
  assign pin_lookup.hash = lookup_hash;
  assign pin_lookup.tag = lookup_tag;
  assign accept = lookup_valid && ready_q;

  // Skid head, which requests its bank
  assign granted = |bank_grant;
  assign head_free = !head_valid || granted;

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_request <= '0;
    end else if (head_free) begin
      head_valid <= spare_valid || accept;
      head_request <= '0;
      if (spare_valid) begin
        head_request[spare_bank] <= 1'b1;
      end else if (accept) begin
        head_request[pin_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (head_free) begin
      head <= spare_valid ? spare : pin_lookup;
    end
  end

  assign bank_request = head_request;
  assign bank_row = head.row;

  // Second skid entry, empty whenever ready is high
  always_ff @(posedge clock) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= !head_free && (spare_valid || accept);
    end
  end

  clock_gate u_spare_gate (
    .clock(clock),
    .enable(ready_q),
    .scan_enable(scan_en),
    .gated_clock(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare <= pin_lookup;
    spare_bank <= pin_bank;
  end

  // Backlog of the partition queue
  assign return_passes = passes_of(return_valid, return_kind, return_count);
  assign backlog_sum = {1'b0, backlog} + (BACKLOG_BITS+1)'(return_passes);
  assign backlog_next = (backlog_sum == '0) ? '0 : BACKLOG_BITS'(backlog_sum - 1'b1);

  always_ff @(posedge clock) begin
    if (reset) begin
      backlog <= '0;
    end else begin
      backlog <= backlog_next;
    end
  end

  // Evaluate the rule for both arbitration outcomes, so that the late grant only selects
  assign rule_if_issued = ready_rule(1'b1, head_valid, spare_valid, ready_q, stage_valid,
                                     token_pending, token_issue, init_done, backlog_next);
  assign rule_if_held = ready_rule(1'b0, head_valid, spare_valid, ready_q, stage_valid,
                                   token_pending, token_issue, init_done, backlog_next);
  assign {ready_next, token_start} = granted ? rule_if_issued : rule_if_held;

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign lookup_ready = ready_q && !reset;

  // Tokens
  always_ff @(posedge clock) begin
    if (reset) begin
      token_pending <= 1'b0;
      token_issue <= 1'b0;
    end else begin
      token_pending <= (token_pending && !token_start) || token_request;
      token_issue <= token_start;
    end
  end

  always_ff @(posedge clock) begin
    if (token_request) begin
      token_pending_read <= token_read;
    end
    token_issue_read <= token_pending_read;
  end

  // Stage-2 metadata, beside the bank address latch
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= granted || token_issue;
    end
  end

  always_ff @(posedge clock) begin
    if (token_issue) begin
      stage_kind <= token_issue_read ? KIND_ROW_READ : KIND_ROW_WRITE;
    end else begin
      stage_kind <= KIND_LOOKUP;
    end
    stage_bank <= head_request;
    stage_hash <= head.hash;
    stage_tag <= head.tag;
  end

  // Arm the checks once a reset has acted
  // From power-up the synchronized reset takes two edges to assert, and the state before it is not judged.
  logic checks_armed = 1'b0;

  always @(posedge clock)
    if (reset)
      checks_armed <= 1'b1;

  // Checks
  always_ff @(posedge clock) begin
    if (checks_armed && !reset) begin
      assert (!(ready_q && spare_valid));
      assert (!(token_issue && head_valid));
      assert (backlog_sum <= (BACKLOG_BITS+1)'(2 ** BACKLOG_BITS));
    end
  end

endmodule
