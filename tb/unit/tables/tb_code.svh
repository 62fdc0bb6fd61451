// SECDED reference encoders for the table tests.
function automatic logic [17:0] code12(input logic [11:0] d);
  logic [17:0] c;
  c = '0;
  for (int j = 0; j < 12; j++)
    for (int i = 0; i < 5; i++)
      if (((secded_pkg::data_pos(j) >> i) & 1) != 0) c[12+i] ^= d[j];
  c[11:0] = d;
  c[17] = ^c[16:0];
  return c;
endfunction

function automatic logic [25:0] code20(input logic [19:0] d);
  logic [25:0] c;
  c = '0;
  for (int j = 0; j < 20; j++)
    for (int i = 0; i < 5; i++)
      if (((secded_pkg::data_pos(j) >> i) & 1) != 0) c[20+i] ^= d[j];
  c[19:0] = d;
  c[25] = ^c[24:0];
  return c;
endfunction
