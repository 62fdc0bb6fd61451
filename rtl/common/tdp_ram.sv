// True dual-port block RAM with one clock per port, read-first.
module tdp_ram #(
  parameter int AW = 10,
  parameter int DW = 18
) (
  input  logic          clk_a,
  input  logic          we_a,
  input  logic [AW-1:0] addr_a,
  input  logic [DW-1:0] wdata_a,
  output logic [DW-1:0] rdata_a,
  input  logic          clk_b,
  input  logic          we_b,
  input  logic [AW-1:0] addr_b,
  input  logic [DW-1:0] wdata_b,
  output logic [DW-1:0] rdata_b
);
  // Written from two clocks, as a true dual-port block is.
  /* verilator lint_off MULTIDRIVEN */
  (* ram_style = "block" *) logic [DW-1:0] mem [0:(1<<AW)-1];
  /* verilator lint_on MULTIDRIVEN */

  initial for (int i = 0; i < (1 << AW); i++) mem[i] = '0;

  always_ff @(posedge clk_a) begin
    rdata_a <= mem[addr_a];
    if (we_a) mem[addr_a] <= wdata_a;
  end

  always_ff @(posedge clk_b) begin
    rdata_b <= mem[addr_b];
    if (we_b) mem[addr_b] <= wdata_b;
  end
endmodule
