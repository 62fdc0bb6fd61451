// Triplicated register whose copies reload from their own voters every clock.
module tmr_reg #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic         clk,
  input  logic         rst,        // asynchronous, active high
  input  logic         en,
  input  logic [W-1:0] d,
  output logic [W-1:0] q,          // vote of copy 0
  output logic         mismatch
);
  (* keep *) logic [W-1:0] copy0, copy1, copy2;
  logic [W-1:0] vote0, vote1, vote2;

  // Rotated inputs and distinct parameters keep the voters apart in synthesis.
  tmr_voter #(.W(W), .COPY(0)) voter0 (.a(copy0), .b(copy1), .c(copy2), .y(vote0));
  tmr_voter #(.W(W), .COPY(1)) voter1 (.a(copy1), .b(copy2), .c(copy0), .y(vote1));
  tmr_voter #(.W(W), .COPY(2)) voter2 (.a(copy2), .b(copy0), .c(copy1), .y(vote2));

  always_ff @(posedge clk or posedge rst)
    if (rst) copy0 <= RESET;
    else     copy0 <= en ? d : vote0;

  always_ff @(posedge clk or posedge rst)
    if (rst) copy1 <= RESET;
    else     copy1 <= en ? d : vote1;

  always_ff @(posedge clk or posedge rst)
    if (rst) copy2 <= RESET;
    else     copy2 <= en ? d : vote2;

  assign q = vote0;
  assign mismatch = (copy0 != copy1) || (copy1 != copy2);
endmodule
