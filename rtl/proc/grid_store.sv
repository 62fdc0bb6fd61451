// Double-buffered grid of 32 banks with SECDED, bank rotation and window reads.
module grid_store
  import tau_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          dv_valid,
  input  logic                          dv_first,
  input  logic [5:0]                    dv_idx,
  input  logic [N_LANES-1:0][11:0]      dv_energy,

  input  logic                          sd_valid,
  input  seed_t [N_SEEDS-1:0]           sd_seed,
  input  logic [6:0]                    sd_lost,

  output logic                          win_start,
  output logic                          win_valid,
  output logic [3:0]                    win_seed,
  output logic [1:0]                    win_part,
  output logic [N_BANKS-1:0][11:0]      win_cells,
  output logic                          win_ecc_err,
  output seed_t [N_SEEDS-1:0]           win_seeds,
  output logic [6:0]                    win_lost,

  output logic [6:0]                    ecc_corrected,     // words per cycle
  output logic [6:0]                    ecc_uncorrectable,
  output logic                          tmr_mismatch
);
  // WRITE BUFFER
  logic write_buffer, buffer_mismatch;

  tmr_reg #(.W(1)) write_buffer_reg (
    .clk, .rst, .en(dv_valid && dv_first), .d(~write_buffer), .q(write_buffer), .mismatch(buffer_mismatch)
  );

  // FILLER WORDS
  // Banks outside a window read a zero filler word, one per address group. The
  // three fillers are rewritten with zeros in the first idle cycles of every
  // event, so an upset in one lasts no longer than a grid cell's.
  logic [1:0] filler_count, filler_next;
  logic       filler_mismatch, filler_write;

  assign filler_write = !dv_valid && filler_count != 2'd0;
  assign filler_next  = dv_valid && dv_first ? 2'd3 : filler_write ? filler_count - 2'd1 : filler_count;

  tmr_reg #(.W(2)) filler_reg (
    .clk, .rst, .en(1'b1), .d(filler_next), .q(filler_count), .mismatch(filler_mismatch)
  );

  // WRITE ROTATION
  // Lane phi of row r goes to bank (5r + phi + offset) mod 32.
  function automatic logic [4:0] write_amount(input logic [5:0] idx);
    logic [4:0] row;
    int         layer;
    layer = layer_of(int'(idx));
    row   = 5'(int'(idx) - first_of(layer));
    return (row << 2) + row + 5'(bank_offset(layer));
  endfunction

  logic                     in_valid, in_buffer;
  logic [6:0]               in_address;                 // {filler, c}
  logic [4:0]               in_amount;
  logic [N_LANES-1:0][11:0] in_energy, rotated;

  always_ff @(posedge clk or posedge rst)
    if (rst) in_valid <= 1'b0;
    else     in_valid <= dv_valid || filler_write;

  always_ff @(posedge clk) begin
    in_buffer  <= dv_first ? ~write_buffer : write_buffer;
    in_address <= dv_valid ? {1'b0, dv_idx} : {1'b1, 2'(filler_count - 2'd1), 4'b1111};
    in_amount  <= write_amount(dv_idx);
    in_energy  <= dv_valid ? dv_energy : '0;
  end

  grid_rotate #(.W(12), .LEFT(1'b1), .REGISTER(5'b10010)) write_rotate (
    .clk, .in(in_energy), .amount(in_amount), .out(rotated)
  );

  logic [1:0]      rotate_valid, rotate_buffer;
  logic [1:0][6:0] rotate_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) rotate_valid <= '0;
    else     rotate_valid <= {rotate_valid[0], in_valid};

  always_ff @(posedge clk) begin
    rotate_buffer  <= {rotate_buffer[0], in_buffer};
    rotate_address <= {rotate_address[0], in_address};
  end

  // ENCODE
  logic [N_BANKS-1:0][17:0] code;
  logic [N_BANKS-1:0][17:0] write_data;
  logic                     write_valid, write_target;
  logic [6:0]               write_address;

  for (genvar b = 0; b < N_BANKS; b++) begin : g_encode
    secded_enc #(.DW(12)) encoder (.data(rotated[b]), .code(code[b]));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) write_valid <= 1'b0;
    else     write_valid <= rotate_valid[1];

  always_ff @(posedge clk) begin
    write_data    <= code;
    write_target  <= rotate_buffer[1];
    write_address <= rotate_address[1];
  end

  // SEQUENCER
  logic                     read_valid, read_start, read_buffer;
  logic [3:0]               read_seed;
  logic [1:0]               read_part, group;
  logic [4:0]               base;
  logic [N_BANKS-1:0][4:0]  bank;
  logic                     sequencer_mismatch;

  grid_sequencer sequencer (
    .clk, .rst,
    .write_done   (write_valid && write_address == 7'(N_CELLS - 1)),
    .write_buffer (write_target),
    .sd_valid, .sd_seed, .sd_lost,
    .seeds        (win_seeds),
    .lost         (win_lost),
    .read_valid, .read_start, .read_seed, .read_part, .read_buffer,
    .base, .group, .bank,
    .tmr_mismatch (sequencer_mismatch)
  );

  // BANKS
  // Port A of a block only writes and port B only reads, so the buffer is an
  // address bit and no read data or address is multiplexed.
  // Address {buffer, filler, c}: cells at c, fillers at {1, group, 1111}.
  logic [N_BANKS-1:0][17:0] raw;

  for (genvar b = 0; b < N_BANKS; b++) begin : g_bank
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] write_old;              // port A only writes
    /* verilator lint_on UNUSEDSIGNAL */

    // The block's own output register is read stage 2, which takes 576 flip-flops off the fabric.
    tdp_ram #(.AW(10), .DW(18), .OUTREG_B(1'b1)) ram (
      .clk_a   (clk),
      .we_a    (write_valid),
      .addr_a  ({2'd0, write_target, write_address}),
      .wdata_a (write_data[b]),
      .rdata_a (write_old),
      .clk_b   (clk),
      .we_b    (1'b0),
      .addr_b  ({2'd0, read_buffer, bank[b][4], group, bank[b][3:0]}),
      .wdata_b (18'd0),
      .rdata_b (raw[b])
    );
  end

  // READ PIPELINE CONTROL
  // Stages: 0 address, 1 RAM output, 2 register, 3 decode, 4 and 5 rotation.
  logic [5:1]      stage_valid, stage_start;
  logic [5:1][1:0] stage_part;
  logic [5:1][3:0] stage_seed;
  logic [3:1][4:0] stage_base;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[4:1], read_valid};

  always_ff @(posedge clk) begin
    stage_start <= {stage_start[4:1], read_start};
    stage_part  <= {stage_part[4:1], read_part};
    stage_seed  <= {stage_seed[4:1], read_seed};
    stage_base  <= {stage_base[2:1], base};
  end

  // CHECK AND CORRECT
  // An uncorrectable word reads as zero, which clean takes as a synchronous reset.
  // Filler words are zero, so banks outside the window need no mask and count
  // nothing unless their filler is upset.
  logic [N_BANKS-1:0][11:0] fixed, clean;
  logic [N_BANKS-1:0]       corrected, bad, count_corrected, count_bad;

  for (genvar b = 0; b < N_BANKS; b++) begin : g_check
    grid_check check (.code(raw[b]), .data(fixed[b]), .corrected(corrected[b]), .uncorrectable(bad[b]));

    always_ff @(posedge clk) clean[b] <= bad[b] ? 12'd0 : fixed[b];
  end

  always_ff @(posedge clk) begin
    count_corrected <= corrected;
    count_bad       <= bad;
  end

  // WINDOW ORDER
  grid_rotate #(.W(12), .LEFT(1'b0), .USED(26), .REGISTER(5'b10010)) read_rotate (
    .clk, .in(clean), .amount(stage_base[3]), .out(win_cells)
  );

  assign win_valid = stage_valid[5];
  assign win_start = stage_valid[5] && stage_start[5];
  assign win_seed  = stage_seed[5];
  assign win_part  = stage_part[5];

  // ERROR COUNTS
  function automatic logic [5:0] ones(input logic [N_BANKS-1:0] flags);
    logic [5:0] sum;
    sum = '0;
    for (int b = 0; b < N_BANKS; b++) sum += 6'(flags[b]);
    return sum;
  endfunction

  logic [5:0] corrected_sum, bad_sum;

  always_ff @(posedge clk) begin
    corrected_sum     <= ones(count_corrected);
    bad_sum           <= ones(count_bad);
    ecc_corrected     <= 7'(corrected_sum);
    ecc_uncorrectable <= 7'(bad_sum);
    win_ecc_err       <= |bad_sum;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) tmr_mismatch <= 1'b0;
    else     tmr_mismatch <= buffer_mismatch | filler_mismatch | sequencer_mismatch;
endmodule
