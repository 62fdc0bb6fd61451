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
  output logic                          win_part,
  output logic [N_BANKS-1:0][11:0]      win_a,
  output logic [N_BANKS-1:0][11:0]      win_b,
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
  logic [5:0]               in_idx;
  logic [4:0]               in_amount;
  logic [N_LANES-1:0][11:0] in_energy, rotated;

  always_ff @(posedge clk or posedge rst)
    if (rst) in_valid <= 1'b0;
    else     in_valid <= dv_valid;

  always_ff @(posedge clk) begin
    in_buffer <= dv_first ? ~write_buffer : write_buffer;
    in_idx    <= dv_idx;
    in_amount <= write_amount(dv_idx);
    in_energy <= dv_energy;
  end

  grid_rotate #(.W(12), .LEFT(1'b1)) write_rotate (.clk, .in(in_energy), .amount(in_amount), .out(rotated));

  logic [1:0]      rotate_valid, rotate_buffer;
  logic [1:0][5:0] rotate_idx;

  always_ff @(posedge clk or posedge rst)
    if (rst) rotate_valid <= '0;
    else     rotate_valid <= {rotate_valid[0], in_valid};

  always_ff @(posedge clk) begin
    rotate_buffer <= {rotate_buffer[0], in_buffer};
    rotate_idx    <= {rotate_idx[0], in_idx};
  end

  // ENCODE
  logic [N_BANKS-1:0][17:0] code;
  logic [N_BANKS-1:0][17:0] write_data;
  logic                     write_valid, write_target;
  logic [5:0]               write_address;

  for (genvar b = 0; b < N_BANKS; b++) begin : g_encode
    secded_enc #(.DW(12)) encoder (.data(rotated[b]), .code(code[b]));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) write_valid <= 1'b0;
    else     write_valid <= rotate_valid[1];

  always_ff @(posedge clk) begin
    write_data    <= code;
    write_target  <= rotate_buffer[1];
    write_address <= rotate_idx[1];
  end

  // SEQUENCER
  logic                     read_valid, read_start, read_part, read_buffer;
  logic [3:0]               read_seed;
  logic [4:0]               base_a, base_b;
  logic [N_BANKS-1:0][5:0]  address_a, address_b;
  logic [N_BANKS-1:0]       used_a, used_b;
  logic                     sequencer_mismatch;

  grid_sequencer sequencer (
    .clk, .rst,
    .write_done   (write_valid && write_address == 6'(N_CELLS - 1)),
    .write_buffer (write_target),
    .sd_valid, .sd_seed, .sd_lost,
    .seeds        (win_seeds),
    .lost         (win_lost),
    .read_valid, .read_start, .read_seed, .read_part, .read_buffer,
    .base_a, .base_b, .address_a, .address_b, .used_a, .used_b,
    .tmr_mismatch (sequencer_mismatch)
  );

  // BANKS
  // Port A of the buffer being written takes the write, every other port reads a window.
  logic [N_BANKS-1:0][1:0][17:0] ram_a, ram_b;

  for (genvar b = 0; b < N_BANKS; b++) begin : g_bank
    for (genvar k = 0; k < 2; k++) begin : g_buffer
      logic write_enable;
      assign write_enable = write_valid && write_target == k;

      tdp_ram #(.AW(10), .DW(18)) ram (
        .clk_a   (clk),
        .we_a    (write_enable),
        .addr_a  ({4'd0, write_enable ? write_address : address_a[b]}),
        .wdata_a (write_data[b]),
        .rdata_a (ram_a[b][k]),
        .clk_b   (clk),
        .we_b    (1'b0),
        .addr_b  ({4'd0, address_b[b]}),
        .wdata_b (18'd0),
        .rdata_b (ram_b[b][k])
      );
    end
  end

  // READ PIPELINE CONTROL
  // Stages: 0 address, 1 RAM output, 2 buffer select, 3 decode, 4 and 5 rotation.
  logic [5:1]      stage_valid;
  logic [5:1]      stage_start, stage_part;
  logic [5:1][3:0] stage_seed;
  logic [3:1][4:0] stage_base_a, stage_base_b;
  logic [2:1][N_BANKS-1:0] stage_used_a, stage_used_b;
  logic            select_buffer;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[4:1], read_valid};

  always_ff @(posedge clk) begin
    stage_start   <= {stage_start[4:1], read_start};
    stage_part    <= {stage_part[4:1], read_part};
    stage_seed    <= {stage_seed[4:1], read_seed};
    stage_base_a  <= {stage_base_a[2:1], base_a};
    stage_base_b  <= {stage_base_b[2:1], base_b};
    stage_used_a  <= {stage_used_a[1], used_a};
    stage_used_b  <= {stage_used_b[1], used_b};
    select_buffer <= read_buffer;
  end

  // BUFFER SELECT
  logic [N_BANKS-1:0][17:0] raw_a, raw_b;

  always_ff @(posedge clk)
    for (int b = 0; b < N_BANKS; b++) begin
      raw_a[b] <= ram_a[b][select_buffer];
      raw_b[b] <= ram_b[b][select_buffer];
    end

  // CHECK AND CORRECT
  // An uncorrectable word and a bank outside the window both read as zero.
  logic [N_BANKS-1:0][11:0] fixed_a, fixed_b, clean_a, clean_b;
  logic [N_BANKS-1:0]       corrected_a, corrected_b, bad_a, bad_b;
  logic [N_BANKS-1:0]       count_corrected_a, count_corrected_b, count_bad_a, count_bad_b;

  for (genvar b = 0; b < N_BANKS; b++) begin : g_check
    secded_dec #(.DW(12)) decoder_a (.code(raw_a[b]), .data(fixed_a[b]), .corrected(corrected_a[b]), .uncorrectable(bad_a[b]));
    secded_dec #(.DW(12)) decoder_b (.code(raw_b[b]), .data(fixed_b[b]), .corrected(corrected_b[b]), .uncorrectable(bad_b[b]));
  end

  always_ff @(posedge clk)
    for (int b = 0; b < N_BANKS; b++) begin
      clean_a[b]           <= stage_used_a[2][b] && !bad_a[b] ? fixed_a[b] : 12'd0;
      clean_b[b]           <= stage_used_b[2][b] && !bad_b[b] ? fixed_b[b] : 12'd0;
      count_corrected_a[b] <= stage_used_a[2][b] && corrected_a[b];
      count_corrected_b[b] <= stage_used_b[2][b] && corrected_b[b];
      count_bad_a[b]       <= stage_used_a[2][b] && bad_a[b];
      count_bad_b[b]       <= stage_used_b[2][b] && bad_b[b];
    end

  // WINDOW ORDER
  // Positions past the last window cell of each port are never used and read as zero.
  logic [N_BANKS-1:0][11:0] window_a, window_b;

  grid_rotate #(.W(12), .LEFT(1'b0)) read_rotate_a (.clk, .in(clean_a), .amount(stage_base_a[3]), .out(window_a));
  grid_rotate #(.W(12), .LEFT(1'b0)) read_rotate_b (.clk, .in(clean_b), .amount(stage_base_b[3]), .out(window_b));

  always_comb
    for (int p = 0; p < N_BANKS; p++) begin
      win_a[p] = p < 25 ? window_a[p] : 12'd0;
      win_b[p] = p < 26 ? window_b[p] : 12'd0;
    end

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

  logic [5:0] corrected_a_sum, corrected_b_sum, bad_a_sum, bad_b_sum;

  always_ff @(posedge clk) begin
    corrected_a_sum   <= ones(count_corrected_a);
    corrected_b_sum   <= ones(count_corrected_b);
    bad_a_sum         <= ones(count_bad_a);
    bad_b_sum         <= ones(count_bad_b);
    ecc_corrected     <= 7'(corrected_a_sum) + 7'(corrected_b_sum);
    ecc_uncorrectable <= 7'(bad_a_sum) + 7'(bad_b_sum);
    win_ecc_err       <= |{bad_a_sum, bad_b_sum};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) tmr_mismatch <= 1'b0;
    else     tmr_mismatch <= buffer_mismatch | sequencer_mismatch;
endmodule
