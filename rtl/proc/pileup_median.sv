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
  logic [7:0][19:0] smallest;
  logic [7:0]       below;

  always_comb
    for (int i = 0; i < 8; i++)
      below[i] = in_value < smallest[i];

  // A place loads only when the value goes in at or ahead of it, so it needs
  // no hold path. The first value fills place 0 and empties the others.
  always_ff @(posedge clk)
    if (in_valid) begin
      if (in_first || below[0]) smallest[0] <= in_value;
      for (int i = 1; i < 8; i++)
        if (in_first)      smallest[i] <= '1;
        else if (below[i]) smallest[i] <= below[i-1] ? smallest[i-1] : in_value;
    end

  assign median = smallest[7];
endmodule
