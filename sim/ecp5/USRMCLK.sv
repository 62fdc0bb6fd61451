// Behavioural ECP5 user access to the configuration clock pin.
module USRMCLK (
  input logic USRMCLKI,
  input logic USRMCLKTS
);
  // The MCLK pin has no port here, so a testbench reads it by hierarchy.
  /* verilator lint_off UNUSEDSIGNAL */
  wire mclk;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mclk = USRMCLKTS ? 1'bz : USRMCLKI;
endmodule
