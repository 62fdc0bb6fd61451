// Behavioural ECP5 input DDR register: Q0 is the rising-edge bit, Q1 the falling-edge bit after it.
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"                // kept for the cell's port list, no global reset is modelled
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rising, falling;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) rising <= 1'b0;
    else     rising <= D;

  always_ff @(negedge SCLK or posedge RST)
    if (RST) falling <= 1'b0;
    else     falling <= D;

  // Both bits of one clock period leave together on the next rising edge
  always_ff @(posedge SCLK or posedge RST)
    if (RST) {Q1, Q0} <= 2'b00;
    else     {Q1, Q0} <= {falling, rising};
endmodule
