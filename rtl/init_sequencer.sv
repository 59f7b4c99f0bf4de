// Group table init sequencer
module init_sequencer
  import mgt_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,
  output logic                     init_active,
  output logic [BANK_ROW_BITS-1:0] init_address,
  output logic                     init_done
);

  // Clear one row of every bank per cycle, starting one cycle after reset
  always_ff @(posedge clock) begin
    if (reset) begin
      init_active <= 1'b0;
      init_address <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 1'b1;
      if (init_address == BANK_ROW_BITS'(INIT_CYCLES - 1)) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end else if (!init_done) begin
      init_active <= 1'b1;
    end
  end

endmodule
