// Pipelined restoring divider giving min(2^QW - 1, floor(num * 2^QW / den)).
module divider #(
  parameter int W     = 19,        // operand width
  parameter int QW    = 8,         // quotient width
  parameter int STEPS = 1,         // restoring steps per pipeline stage
  parameter int UW    = 1          // side band carried with the operands
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          in_valid,
  input  logic [W-1:0]  num,
  input  logic [W-1:0]  den,
  input  logic [UW-1:0] in_user,
  output logic          out_valid,
  output logic [QW-1:0] quot,
  output logic [UW-1:0] out_user
);
  // SATURATION CHECK
  // A quotient of 2^QW or more needs num >= den, and den = 0 lands here too,
  // so the steps below only ever see num < den.
  logic          valid0;
  logic          sat0;
  logic [W-1:0]  rem0, den0;
  logic [UW-1:0] user0;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid0 <= 1'b0;
    else     valid0 <= in_valid;

  always_ff @(posedge clk) begin
    sat0  <= num >= den;
    rem0  <= (num >= den) ? '0 : num;
    den0  <= den;
    user0 <= in_user;
  end

  // RESTORING STEPS
  // Stage k + 1 is a net, driven either by the registers of step k or by its logic.
  wire logic [QW:0]         valid_q;
  wire logic [QW:0]         sat_q;
  /* verilator lint_off UNUSEDSIGNAL */
  wire logic [QW:0][W-1:0]  rem_q, den_q;       // last remainder not needed
  /* verilator lint_on UNUSEDSIGNAL */
  wire logic [QW:0][QW-1:0] quot_q;
  wire logic [QW:0][UW-1:0] user_q;

  assign valid_q[0] = valid0;
  assign sat_q[0]   = sat0;
  assign rem_q[0]   = rem0;
  assign den_q[0]   = den0;
  assign quot_q[0]  = '0;
  assign user_q[0]  = user0;

  for (genvar k = 0; k < QW; k++) begin : step
    logic [W+1:0]  trial;                         // borrow in the top bit
    logic          take;
    logic [W-1:0]  rem_next;
    logic [QW-1:0] quot_next;

    assign trial     = {1'b0, rem_q[k], 1'b0} - {2'b0, den_q[k]};
    assign take      = !trial[W+1];
    assign rem_next  = take ? trial[W-1:0] : {rem_q[k][W-2:0], 1'b0};
    assign quot_next = {quot_q[k][QW-2:0], take};

    if (((k + 1) % STEPS) == 0 || k == QW - 1) begin : registered
      logic          valid_r, sat_r;
      logic [W-1:0]  rem_r, den_r;
      logic [QW-1:0] quot_r;
      logic [UW-1:0] user_r;

      always_ff @(posedge clk or posedge rst)
        if (rst) valid_r <= 1'b0;
        else     valid_r <= valid_q[k];

      always_ff @(posedge clk) begin
        sat_r  <= sat_q[k];
        rem_r  <= rem_next;
        den_r  <= den_q[k];
        quot_r <= quot_next;
        user_r <= user_q[k];
      end

      assign {valid_q[k+1], sat_q[k+1], rem_q[k+1], den_q[k+1], quot_q[k+1], user_q[k+1]}
             = {valid_r, sat_r, rem_r, den_r, quot_r, user_r};
    end else begin : direct
      assign {valid_q[k+1], sat_q[k+1], rem_q[k+1], den_q[k+1], quot_q[k+1], user_q[k+1]}
             = {valid_q[k], sat_q[k], rem_next, den_q[k], quot_next, user_q[k]};
    end
  end

  assign out_valid = valid_q[QW];
  assign quot      = sat_q[QW] ? '1 : quot_q[QW];
  assign out_user  = user_q[QW];
endmodule
