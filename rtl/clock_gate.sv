// Clock gate wrapper
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  ICGx2_ASAP7_75t_R u_cell (
    .CLK(clock),
    .ENA(enable),
    .SE(scan_enable),
    .GCLK(gated_clock)
  );

endmodule
