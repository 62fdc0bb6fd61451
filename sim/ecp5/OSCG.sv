// Behavioural ECP5 internal oscillator at its nominal 310 MHz divided by DIV.
module OSCG #(
  parameter int DIV = 128
) (
  output logic OSC
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = DIV / 0.310 / 2.0;

  initial begin
    OSC = 1'b0;
    forever #(HALF_PERIOD) OSC = !OSC;
  end
endmodule
