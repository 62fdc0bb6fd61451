// Behavioural model of the ECP5 edge clock divider, divide by 2 only.
`timescale 1ps/1ps
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  int   phase_arg;
  bit   phase_fixed;
  logic divided = 1'b0;
  logic skip = 1'b0;           // holds the output for the first input cycle after RST
  logic align_seen = 1'b0;

  // The phase after RST is set by +clkdivf_phase=0 or 1, and is otherwise drawn at
  // random on every reset, because nothing in the design may depend on it.
  function automatic logic draw_skip();
    return phase_fixed ? phase_arg[0] : 1'($urandom_range(0, 1));
  endfunction

  initial begin
    if (DIV != "2.0") $fatal(1, "CLKDIVF model: only DIV 2.0 is modelled");
    if (GSR != "DISABLED" && GSR != "ENABLED") $fatal(1, "CLKDIVF model: bad GSR %s", GSR);
    phase_fixed = $value$plusargs("clkdivf_phase=%d", phase_arg);
    if (phase_fixed && (phase_arg < 0 || phase_arg > 1))
      $fatal(1, "CLKDIVF model: +clkdivf_phase must be 0 or 1");
    skip = draw_skip();
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      divided    <= 1'b0;
      align_seen <= 1'b0;
      skip       <= draw_skip();
    end else if (skip) begin
      skip <= 1'b0;
    end else if (ALIGNWD && !align_seen) begin
      // A rising ALIGNWD holds the output for one input cycle, slipping it by one.
      align_seen <= 1'b1;
    end else begin
      align_seen <= ALIGNWD;
      divided    <= ~divided;
    end

  assign CDIVX = divided;
endmodule
