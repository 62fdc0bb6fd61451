// Bitwise two-of-three majority, one instance per copy.
(* keep_hierarchy *)
module tmr_voter #(
  parameter int W = 1,
  /* verilator lint_off UNUSEDPARAM */
  parameter int COPY = 0           // makes each copy a distinct module
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic [W-1:0] c,
  output logic [W-1:0] y
);
  assign y = (a & b) | (b & c) | (a & c);
endmodule
