// Grid word check and SECDED encoder against the shared decoder, over every code word.
module tb_code;
  import secded_pkg::*;

  logic [17:0] code = '0, encoded;
  logic [11:0] data, reference_data, source = '0;
  logic        corrected, bad, reference_corrected, reference_bad;

  grid_check dut (.code, .data, .corrected, .uncorrectable(bad));
  secded_dec #(.DW(12)) reference (.code, .data(reference_data), .corrected(reference_corrected),
                                   .uncorrectable(reference_bad));
  secded_enc #(.DW(12)) encoder (.data(source), .code(encoded));

  int errors = 0;

  task automatic fail(input string what);
    if (errors < 20) $display("FAIL %s", what);
    errors++;
  endtask

  initial begin
    automatic int flips = 0, doubles = 0;

    // EVERY CODE WORD
    for (int c = 0; c < (1 << 18); c++) begin
      code = 18'(c);
      #1;
      if ((!reference_bad && data !== reference_data) || corrected !== reference_corrected
          || bad !== reference_bad)
        fail($sformatf("code %05h: got %03h %0d %0d, shared decoder %03h %0d %0d", code, data, corrected, bad,
                       reference_data, reference_corrected, reference_bad));
    end

    // EVERY DATA WORD
    // Hamming checks and even overall parity, then each single and adjacent double flip.
    for (int d = 0; d < 4096; d++) begin
      logic [4:0] check;
      source = 12'(d);
      check  = '0;
      for (int j = 0; j < 12; j++)
        for (int i = 0; i < 5; i++)
          if (((data_pos(j) >> i) & 1) != 0) check[i] ^= source[j];
      #1;
      if (encoded[11:0] !== source || encoded[16:12] !== check || ^encoded !== 1'b0)
        fail($sformatf("data %03h encoded as %05h", source, encoded));
      code = encoded;
      #1;
      if (data !== source || corrected || bad) fail($sformatf("clean word %05h read as %03h", code, data));
      for (int k = 0; k < 18; k++) begin
        code = encoded ^ (18'd1 << k);
        #1;
        flips++;
        if (data !== source || !corrected || bad) fail($sformatf("single flip %0d of %05h read as %03h", k, encoded, data));
        if (k < 17) begin
          code = encoded ^ (18'd3 << k);
          #1;
          doubles++;
          if (corrected || !bad) fail($sformatf("double flip %0d of %05h not flagged", k, encoded));
        end
      end
    end

    $display("code: %0d code words, 4096 data words, %0d single and %0d double flips", 1 << 18, flips, doubles);
    $display("RESULT code %0d", errors);
    $finish;
  end
endmodule
