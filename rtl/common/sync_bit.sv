// Two-flop synchronizer for a level.
module sync_bit #(
  parameter logic RESET = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);
  (* async_reg = "true" *) logic meta, stable;

  // Kept, so that synthesis does not merge synchronizers of one signal, which would
  // fold the three copies of a reset stage, and the stages of many lanes, into one.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) {stable, meta} <= {RESET, RESET};
    else     {stable, meta} <= {meta, d};

  assign q = stable;
endmodule
