// Behavioural ECP5 output DDR register: D0 leaves while SCLK is high, D1 while it is low.
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"                // kept for the cell's port list, no global reset is modelled
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic first, second;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) {second, first} <= 2'b00;
    else     {second, first} <= {D1, D0};

  assign Q = SCLK ? first : second;
endmodule
