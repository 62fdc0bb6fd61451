// SECDED encoder: {parity, check[4:0], data}.
module secded_enc #(
  parameter int DW = 12
) (
  input  logic [DW-1:0]   data,
  output logic [DW+5:0]   code
);
  import secded_pkg::*;

  logic [4:0] check;

  always_comb begin
    check = '0;
    for (int j = 0; j < DW; j++)
      for (int i = 0; i < 5; i++)
        if (((data_pos(j) >> i) & 1) != 0) check[i] ^= data[j];
  end

  assign code = {^{check, data}, check, data};
endmodule
