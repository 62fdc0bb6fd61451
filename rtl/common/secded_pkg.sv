// Hamming positions of the SECDED code shared by every protected RAM.
package secded_pkg;

  // Position (from 1) of data bit j: the j-th position that is not a power of two.
  function automatic int data_pos(input int j);
    int pos, n;
    n = -1;
    for (pos = 3; pos < 64; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        n++;
        if (n == j) return pos;
      end
    end
    return 0;
  endfunction

  // Data position back to data bit index, -1 when none.
  function automatic int data_index(input int pos, input int dw);
    for (int j = 0; j < dw; j++)
      if (data_pos(j) == pos) return j;
    return -1;
  endfunction

endpackage
