// Bank round-robin arbiter
module bank_arbiter
  import mgt_pkg::*;
#(
  parameter int REQUESTERS = PIPES + 1
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] after_grant;
  logic [REQUESTERS-1:0] preferred;
  logic [REQUESTERS-1:0] first_preferred;
  logic [REQUESTERS-1:0] first_any;

  // Pick the first requester after the last grant, else the first of all
  assign preferred = request & after_last;

  always_comb begin
    logic seen_preferred;
    logic seen_any;
    seen_preferred = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      first_preferred[i] = preferred[i] && !seen_preferred;
      first_any[i] = request[i] && !seen_any;
      seen_preferred = seen_preferred || preferred[i];
      seen_any = seen_any || request[i];
    end
  end

  assign grant = (|preferred) ? first_preferred : first_any;

  // Move the priority past the winner
  always_comb begin
    logic seen_grant;
    seen_grant = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      after_grant[i] = seen_grant;
      seen_grant = seen_grant || grant[i];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      after_last <= '0;
    end else if (|request) begin
      after_last <= after_grant;
    end
  end

endmodule
