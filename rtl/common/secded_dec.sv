// SECDED decoder with single-bit correction and double-bit detection.
module secded_dec #(
  parameter int DW = 12
) (
  input  logic [DW+5:0]   code,
  output logic [DW-1:0]   data,
  output logic            corrected,
  output logic            uncorrectable
);
  import secded_pkg::*;

  logic [DW-1:0] raw;
  logic [4:0]    stored, recomputed, syndrome;
  logic          odd;

  assign raw    = code[DW-1:0];
  assign stored = code[DW+4:DW];
  assign odd    = ^code;

  always_comb begin
    recomputed = '0;
    for (int j = 0; j < DW; j++)
      for (int i = 0; i < 5; i++)
        if (((data_pos(j) >> i) & 1) != 0) recomputed[i] ^= raw[j];
  end

  assign syndrome = stored ^ recomputed;

  // At most one syndrome bit set, taken from a table so that no carry chain is mapped.
  logic single;

  always_comb
    case (syndrome)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd16: single = 1'b1;
      default:                             single = 1'b0;
    endcase

  // DECODE
  always_comb begin
    data = raw;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (odd) begin
      if (single) begin
        corrected = 1'b1;
      end else begin
        uncorrectable = 1'b1;
        for (int j = 0; j < DW; j++)
          if (data_pos(j) == int'(syndrome)) begin
            data[j] = ~raw[j];
            uncorrectable = 1'b0;
            corrected = 1'b1;
          end
      end
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end
  end
endmodule
