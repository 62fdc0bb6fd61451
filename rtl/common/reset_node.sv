// Node of a reset release tree: set with its parent, released one clock after it.
module reset_node (
  input  logic clk,
  input  logic parent,                     // asynchronous set, active high
  output logic rst
);
  (* keep *) logic copy0, copy1, copy2;

  // The copies are set by the parent's output rather than by the domain request, so
  // that a node has no connection beyond its parent and its loads and is placed
  // between them. The assertion still follows the request without a clock.
  tmr_copy #(.W(1), .RESET(1'b1), .COPY(0)) flop0 (.clk, .rst(parent), .d(1'b0), .q(copy0));
  tmr_copy #(.W(1), .RESET(1'b1), .COPY(1)) flop1 (.clk, .rst(parent), .d(1'b0), .q(copy1));
  tmr_copy #(.W(1), .RESET(1'b1), .COPY(2)) flop2 (.clk, .rst(parent), .d(1'b0), .q(copy2));

  tmr_voter #(.W(1), .COPY(0)) voter0 (.a(copy0), .b(copy1), .c(copy2), .y(rst));
endmodule
