// Exhaustive check of the restoring divider on small widths.
module tb_divider #(
  parameter int W     = 5,
  parameter int QW    = 3,
  parameter int STEPS = 1
);
  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          in_valid = 1'b0;
  logic [W-1:0]  num = '0, den = '0;
  logic [2*W-1:0] in_user = '0;
  logic          out_valid;
  logic [QW-1:0] quot;
  logic [2*W-1:0] out_user;

  divider #(.W(W), .QW(QW), .STEPS(STEPS), .UW(2*W)) dut (
    .clk, .rst, .in_valid, .num, .den, .in_user, .out_valid, .quot, .out_user
  );

  always #5 clk = ~clk;

  int checked = 0, errors = 0;

  function automatic int expected(input int n, input int d);
    int limit = (1 << QW) - 1;
    if (d == 0) return limit;
    return ((n << QW) / d > limit) ? limit : (n << QW) / d;
  endfunction

  // CHECK
  always @(posedge clk)
    if (out_valid) begin
      int n, d;
      {n, d} = {32'(out_user[2*W-1:W]), 32'(out_user[W-1:0])};
      checked++;
      if (int'(quot) != expected(n, d)) begin
        errors++;
        if (errors < 10) $display("divider W=%0d QW=%0d: %0d / %0d gave %0d, expected %0d",
                                  W, QW, n, d, quot, expected(n, d));
      end
    end

  // STIMULUS
  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int n = 0; n < (1 << W); n++)
      for (int d = 0; d < (1 << W); d++) begin
        @(posedge clk);
        in_valid <= 1'b1;
        num      <= W'(n);
        den      <= W'(d);
        in_user  <= {W'(n), W'(d)};
      end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (QW + 4) @(posedge clk);
    if (checked != (1 << (2 * W))) errors++;
    $display("divider W=%0d QW=%0d STEPS=%0d: %0d checked, %0d errors", W, QW, STEPS, checked, errors);
    if (errors != 0) $fatal(1, "RESULT FAIL");
    $display("RESULT PASS");
    $finish;
  end
endmodule
