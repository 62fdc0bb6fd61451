// Behavioural ECP5 clock gate: CE is taken while the clock is low, so the output never glitches.
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
  // The latch starts open, so a buffer with CE tied high passes an input that is
  // high from the start, such as an asserted reset.
  logic enable = 1'b1;

  always_latch
    if (!CLKI) enable = CE;

  assign CLKO = CLKI & enable;
endmodule
