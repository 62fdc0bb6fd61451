// Barrel rotation across the 32 grid banks, one 2:1 step per bit of the amount.
module grid_rotate #(
  parameter int         W        = 12,
  parameter bit         LEFT     = 1'b1,      // 1: out[(i + amount) mod 32] = in[i], 0: out[i] = in[(i + amount) mod 32]
  parameter int         USED     = 32,        // outputs from USED on are zero
  parameter logic [4:0] REGISTER = 5'b10010   // register after these steps
) (
  input  logic               clk,
  input  logic [31:0][W-1:0] in,
  input  logic [4:0]         amount,
  output logic [31:0][W-1:0] out
);
  // Left rotations take the short steps first and right rotations the long
  // ones, so constant inputs fold early and unused outputs prune late.
  logic [31:0][W-1:0] level [6];
  logic [4:0]         shift [5];

  assign level[0] = in;
  assign shift[0] = amount;

  for (genvar k = 0; k < 5; k++) begin : g_step
    localparam int STEP = LEFT ? (1 << k) : (16 >> k);
    localparam int BIT  = LEFT ? k : 4 - k;

    logic [31:0][W-1:0] moved;

    // The source index wraps modulo 32. It is cast through unsigned first, because a
    // sized cast of a signed int stays signed, and yosys then reads indices 16 to 31 as
    // out of range (x) where simulators wrap them.
    always_comb
      for (int i = 0; i < 32; i++)
        moved[i] = shift[k][BIT] ? level[k][LEFT ? 5'(unsigned'(i - STEP)) : 5'(unsigned'(i + STEP))]
                                 : level[k][i];

    if (REGISTER[k]) begin : g_register
      always_ff @(posedge clk) level[k+1] <= moved;
      if (k < 4) begin : g_shift
        always_ff @(posedge clk) shift[k+1] <= shift[k];
      end
    end else begin : g_pass
      assign level[k+1] = moved;
      if (k < 4) begin : g_shift
        assign shift[k+1] = shift[k];
      end
    end
  end

  always_comb
    for (int i = 0; i < 32; i++)
      out[i] = i < USED ? level[5][i] : '0;
endmodule
