// Behavioural ECP5 clock gate: CE is taken while the clock is low, so the output never glitches.
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
  logic enable;

  always_latch
    if (!CLKI) enable = CE;

  assign CLKO = CLKI & enable;
endmodule
