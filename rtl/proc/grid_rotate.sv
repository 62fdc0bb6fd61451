// Barrel rotation across the 32 grid banks in two registered steps.
module grid_rotate #(
  parameter int W    = 12,
  parameter bit LEFT = 1'b1           // 1: out[(i + amount) mod 32] = in[i], 0: out[i] = in[(i + amount) mod 32]
) (
  input  logic              clk,
  input  logic [31:0][W-1:0] in,
  input  logic [4:0]        amount,
  output logic [31:0][W-1:0] out
);
  logic [31:0][W-1:0] coarse;
  logic [2:0]         fine;

  // MULTIPLES OF EIGHT
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      logic [4:0] source;
      source    = LEFT ? 5'(i) - {amount[4:3], 3'b000} : 5'(i) + {amount[4:3], 3'b000};
      coarse[i] <= in[source];
    end
    fine <= amount[2:0];
  end

  // REMAINDER
  always_ff @(posedge clk)
    for (int i = 0; i < 32; i++) begin
      logic [4:0] source;
      source = LEFT ? 5'(i) - {2'b00, fine} : 5'(i) + {2'b00, fine};
      out[i] <= coarse[source];
    end
endmodule
