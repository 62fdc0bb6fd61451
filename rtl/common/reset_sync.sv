// Triplicated reset synchronizer: asserts with its request, releases on the second destination edge.
module reset_sync #(
  parameter bit GLOBAL = 1'b0,             // drive the reset through a DCCA onto a global network
  parameter int STAGES = 2,                // 2 or 4 destination edges to the release
  parameter int REQUESTS = 1               // 1, or 3 for a request of its own per copy
) (
  input  logic                clk,
  input  logic [REQUESTS-1:0] request,     // asynchronous, active high
  output logic                rst
);
  logic [2:0] stage;
  logic       voted;

  for (genvar i = 0; i < 3; i++) begin : gen_copy
    logic lead, own_request;

    assign own_request = request[REQUESTS == 3 ? i : 0];

    if (STAGES == 4) begin : gen_long
      sync_bit #(.RESET(1'b1)) early (.clk, .rst(own_request), .d(1'b0), .q(lead));
    end else begin : gen_short
      assign lead = 1'b0;
    end

    sync_bit #(.RESET(1'b1)) copy (.clk, .rst(own_request), .d(lead), .q(stage[i]));
  end

  tmr_voter #(.W(1), .COPY(0)) voter (.a(stage[0]), .b(stage[1]), .c(stage[2]), .y(voted));

  // A reset with thousands of loads takes a global network rather than general routing.
  // nextpnr gives the network no delay, so its part of the release is not timed.
  if (GLOBAL) begin : gen_global
    (* keep *) DCCA buffer (.CLKI(voted), .CE(1'b1), .CLKO(rst));
  end else begin : gen_local
    assign rst = voted;
  end
endmodule
