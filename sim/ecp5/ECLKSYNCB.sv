// Behavioural model of the ECP5 edge clock gate.
`timescale 1ps/1ps
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  logic stopped = 1'b0;

  // Sample STOP while the clock is low, so that the output never gets a short pulse.
  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;
endmodule
