// Stand-in for the lane array with the instance names of the real core.

// VARIANTS
// Each names the one lane that is built wrong, -1 for none.
`ifndef NO_REQUEST
`define NO_REQUEST -1
`endif
`ifndef WIDE_REQUEST
`define WIDE_REQUEST -1
`endif
`ifndef PAIRED_REQUEST
`define PAIRED_REQUEST -1
`endif

module deskew (input clk, input [1:0] d, output [1:0] q);
  wire [35:0] out;

  DP16KD ram (.CLKA(clk), .CLKB(clk), .CEA(1'b1), .CEB(1'b1), .OCEA(1'b1), .OCEB(1'b1), .WEA(1'b1),
              .DIA0(d[0]), .DIA1(d[1]), .DOB0(out[0]), .DOB1(out[1]));

  assign q = out[1:0];
endmodule

// The fifo is small enough for distributed RAM, so the lane also has RAMW cells.
// A lane built with two requests lacks g_request[2], and a wide request has two
// flip-flops in a row in every copy. Copy 1 of a paired lane takes request ^ rx
// from a LUT of its own, which nextpnr's packer puts in one slice with the flip-flop.
module receiver #(parameter REQUESTS = 3, parameter WIDTH = 1, parameter PAIRED = -1)
                 (input clk, input clk_mon, input request, input rx, input [1:0] stored,
                  output [1:0] word, output [1:0] data);
  reg [3:0] shift;
  reg [1:0] held;
  reg [1:0] fifo [0:15];
  wire [2:0] levels;

  // RESET REQUEST COPIES
  // The copies are alike, so each always block is kept to stop yosys merging them.
  genvar copy;
  generate
    for (copy = 0; copy < REQUESTS; copy = copy + 1) begin : g_request
      reg [WIDTH-1:0] level;
      wire source = copy == PAIRED ? request ^ rx : request;
      (* keep *) always @(posedge clk_mon) level <= {level, source};
      assign levels[copy] = level[WIDTH-1];
    end

    for (copy = REQUESTS; copy < 3; copy = copy + 1) begin : g_missing
      assign levels[copy] = levels[0];
    end
  endgenerate

  // LANE LOGIC
  always @(posedge clk) begin
    shift <= {shift[2:0], rx};
    fifo[shift] <= shift[1:0];
    if (levels[0] & levels[1] | levels[1] & levels[2] | levels[0] & levels[2])
      held <= 2'd0;
    else
      held <= stored ^ fifo[~shift];
  end

  assign word = shift[3:2] ^ shift[1:0];
  assign data = held;
endmodule

module lanes (input clk, input clk_mon, input request, input [31:0] rx, output [63:0] data);
  genvar n;
  generate
    for (n = 0; n < 32; n = n + 1) begin : g_lane
      wire [1:0] word, stored;
      receiver #(.REQUESTS(n == `NO_REQUEST ? 2 : 3), .WIDTH(n == `WIDE_REQUEST ? 2 : 1),
                 .PAIRED(n == `PAIRED_REQUEST ? 1 : -1))
        receiver (.clk(clk), .clk_mon(clk_mon), .request(request), .rx(rx[n]), .stored(stored), .word(word),
                  .data(data[2*n+1:2*n]));
      deskew deskew_ram (.clk(clk), .d(word), .q(stored));
    end
  endgenerate
endmodule

module decoders (input clk, input [63:0] data, output result);
  wire [31:0] parity;
  reg total;

  genvar n;
  generate
    for (n = 0; n < 32; n = n + 1) begin : g_lane
      reg [1:0] sample;
      reg flag;
      wire mixed = sample[0] ^ sample[1];
      always @(posedge clk) begin
        sample <= data[2*n+1:2*n];
        flag <= mixed;
      end
      assign parity[n] = flag;
    end
  endgenerate

  always @(posedge clk) total <= ^parity;
  assign result = total;
endmodule

module core (input clk, input clk_mon, input request, input [31:0] rx, output result);
  wire [63:0] data;
  lanes lanes (.clk(clk), .clk_mon(clk_mon), .request(request), .rx(rx), .data(data));
  decoders decoders (.clk(clk), .data(data), .result(result));
endmodule

// The second clock and the request level take the pins of the PHY clock and MDIO.
module stand_in (input clk_bc, input phy_clk125, input phy_mdio, input [31:0] lane_rx, output phy_rst_n);
  core core (.clk(clk_bc), .clk_mon(phy_clk125), .request(phy_mdio), .rx(lane_rx), .result(phy_rst_n));
endmodule
