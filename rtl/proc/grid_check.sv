// SECDED check and correction of one grid word.
module grid_check
  import secded_pkg::*;
(
  input  logic [17:0] code,
  output logic [11:0] data,
  output logic        corrected,
  output logic        uncorrectable
);
  // LEGAL SYNDROMES
  // An odd word with a syndrome of zero, a power of two or a data position
  // has exactly one flipped bit, and every other syndrome is uncorrectable.
  function automatic logic [31:0] legal_syndromes();
    logic [31:0] legal;
    legal = '0;
    for (int s = 0; s < 32; s++) if ((s & (s - 1)) == 0) legal[s] = 1'b1;
    for (int j = 0; j < 12; j++) legal[data_pos(j)] = 1'b1;
    return legal;
  endfunction

  localparam logic [31:0] LEGAL = legal_syndromes();

  // SYNDROME
  logic [11:0] raw;
  logic [4:0]  recomputed, syndrome;
  logic        odd;

  assign raw = code[11:0];
  assign odd = ^code;

  always_comb begin
    recomputed = '0;
    for (int j = 0; j < 12; j++)
      for (int i = 0; i < 5; i++)
        if (((data_pos(j) >> i) & 1) != 0) recomputed[i] ^= raw[j];
  end

  assign syndrome      = code[16:12] ^ recomputed;
  assign corrected     = odd && LEGAL[syndrome];
  assign uncorrectable = odd ? !LEGAL[syndrome] : syndrome != 5'd0;

  // CORRECT
  // Bit j flips on a shared decode of odd and syndrome bits 4 to 2 and on syndrome bits
  // 1 and 0 in its own LUT. An uncorrectable word is not zeroed here. The register that
  // takes the data zeroes it as a synchronous reset, which frees that LUT input.
  logic [7:0] high;

  always_comb begin
    for (int k = 0; k < 8; k++) high[k] = odd && syndrome[4:2] == 3'(k);
    for (int j = 0; j < 12; j++)
      data[j] = raw[j] ^ (high[data_pos(j) >> 2] && syndrome[1:0] == 2'(data_pos(j) & 3));
  end
endmodule
