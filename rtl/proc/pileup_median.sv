// Running selection of the 8th smallest of 15 history values.
module pileup_median (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_first,       // first value of a region and group
  input  logic [19:0] in_value,
  output logic [19:0] median          // after the 15th value
);
  // The eight smallest values so far, ascending. Empty places hold the
  // largest value, which also makes ties with a saturated sum come out right.
  logic [7:0][19:0] smallest, base, next;
  logic [7:0]       below;

  always_comb begin
    base = in_first ? {8{20'hFFFFF}} : smallest;
    for (int i = 0; i < 8; i++)
      below[i] = in_value < base[i];
    for (int i = 0; i < 8; i++)
      if (!below[i])                 next[i] = base[i];
      else if (i > 0 && below[i-1])  next[i] = base[i-1];
      else                           next[i] = in_value;
  end

  always_ff @(posedge clk)
    if (in_valid) smallest <= next;

  assign median = smallest[7];
endmodule
