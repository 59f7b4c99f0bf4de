// Reset pin synchronizer
module reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  output logic reset
);

  logic released;

  sync_bit u_sync (
    .clock(clock),
    .data_in(reset_pin_n),
    .data_out(released)
  );

  assign reset = !released;

endmodule
