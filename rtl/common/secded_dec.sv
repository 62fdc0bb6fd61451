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

  // DECODE
  always_comb begin
    data = raw;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (odd) begin
      if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) begin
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
