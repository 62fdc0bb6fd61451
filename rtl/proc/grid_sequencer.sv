// Window read schedule and bank addresses for the sixteen seeds of an event.
module grid_sequencer
  import tau_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     write_done,      // cell 47 of an event written
  input  logic                     write_buffer,
  input  logic                     sd_valid,
  input  seed_t [N_SEEDS-1:0]      sd_seed,
  input  logic [6:0]               sd_lost,

  output seed_t [N_SEEDS-1:0]      seeds,           // held from the start of the reads
  output logic [6:0]               lost,

  output logic                     read_valid,
  output logic                     read_start,
  output logic [3:0]               read_seed,
  output logic [1:0]               read_part,
  output logic                     read_buffer,
  output logic [4:0]               base,
  output logic [1:0]               group,           // address bits 5:4 shared by every bank
  output logic [N_BANKS-1:0][4:0]  bank,            // {outside, address bits 3:0} per bank
  output logic                     tmr_mismatch
);
  // CONTROL STATE
  typedef struct packed {
    logic       seeds_ready;
    logic       writes_done;
    logic       done_buffer;
    logic       running;
    logic [5:0] step;                               // {seed, part}
    logic       buffer;
  } state_t;

  state_t state, state_next;
  logic   start;

  assign start = state.writes_done && state.seeds_ready && !state.running;

  always_comb begin
    state_next = state;
    if (start) begin
      state_next.seeds_ready = 1'b0;
      state_next.writes_done = 1'b0;
      state_next.running     = 1'b1;
      state_next.step        = '0;
      state_next.buffer      = state.done_buffer;
    end else if (state.running) begin
      state_next.step = state.step + 6'd1;
      if (state.step == 6'd63) state_next.running = 1'b0;
    end
    if (sd_valid) state_next.seeds_ready = 1'b1;
    if (write_done) begin
      state_next.writes_done = 1'b1;
      state_next.done_buffer = write_buffer;
    end
  end

  tmr_reg #(.W($bits(state_t))) state_reg (
    .clk, .rst, .en(1'b1), .d(state_next), .q(state), .mismatch(tmr_mismatch)
  );

  // SEED LISTS
  // A new list can arrive while the previous event is still being read, so it waits here.
  seed_t [N_SEEDS-1:0] pending;
  logic [6:0]          pending_lost;

  always_ff @(posedge clk) begin
    if (sd_valid) begin
      pending      <= sd_seed;
      pending_lost <= sd_lost;
    end
    if (start) begin
      seeds <= pending;
      lost  <= pending_lost;
    end
  end

  // ISSUE
  logic       issue_valid, issue_start, issue_buffer;
  logic [3:0] issue_seed;
  logic [1:0] issue_part;
  logic       issue_used;
  logic [3:0] issue_eta;
  logic [4:0] issue_phi;

  always_ff @(posedge clk or posedge rst)
    if (rst) issue_valid <= 1'b0;
    else     issue_valid <= state.running;

  always_ff @(posedge clk) begin
    issue_start  <= state.step == 6'd0;
    issue_seed   <= state.step[5:2];
    issue_part   <= state.step[1:0];
    issue_buffer <= state.buffer;
    issue_used   <= seeds[state.step[5:2]].valid;
    issue_eta    <= seeds[state.step[5:2]].eta;
    issue_phi    <= seeds[state.step[5:2]].phi;
  end

  // WINDOW GEOMETRY
  // Parts 0 to 3 read EM2, EM1, HAD, and PS with EM3. A cell sits at address
  // c = 16 * group + low, so one group serves a whole part.
  logic                 geo_valid, geo_start, geo_coarse, geo_buffer;
  logic [3:0]           geo_seed;
  logic [1:0]           geo_part, geo_group;
  logic [4:0]           geo_base;
  logic [4:0]           row_ok, column_ok;
  logic [4:0][3:0]      low;
  logic [1:0][3:0]      low_em3;

  function automatic logic signed [5:0] top_row(input logic [3:0] eta, input int shift);
    logic signed [5:0] rel;
    rel = $signed({2'b00, eta}) - 6'sd2;
    return rel >>> shift;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) geo_valid <= 1'b0;
    else     geo_valid <= issue_valid;

  always_ff @(posedge clk) begin
    logic signed [5:0] top, row, column;
    logic [5:0]        rows;
    logic [3:0]        first;
    logic [2:0]        span;

    case (issue_part)
      2'd2:    begin top = top_row(issue_eta, 1); first = 4'd0; rows = 6'd8;  span = 3'd3; end
      2'd3:    begin top = top_row(issue_eta, 2); first = 4'd8; rows = 6'd4;  span = 3'd2; end
      default: begin top = top_row(issue_eta, 0); first = 4'd0; rows = 6'd16; span = 3'd5; end
    endcase

    for (int i = 0; i < 5; i++) begin
      row = top + 6'(i);
      row_ok[i]    <= issue_valid && issue_used && 3'(i) < span && row >= 0 && row < $signed(rows);
      low[i]       <= first + 4'(row);
      column = $signed({1'b0, issue_phi}) - 6'sd2 + 6'(i);
      column_ok[i] <= column >= 0 && column <= 6'sd31;
    end
    for (int i = 0; i < 2; i++) low_em3[i] <= 4'd12 + 4'(top) + 4'(i);

    geo_base   <= (5'(top) << 2) + 5'(top) + issue_phi - 5'd2;    // shifts keep the times five out of a DSP
    geo_start  <= issue_start;
    geo_seed   <= issue_seed;
    geo_part   <= issue_part;
    geo_group  <= issue_part == 2'd3 ? 2'd2 : issue_part;
    geo_coarse <= issue_part == 2'd3;
    geo_buffer <= issue_buffer;
  end

  // WINDOW POSITIONS
  // Position p = 5i + j holds window row i and column j, and in part 3 EM3 sits 16
  // positions after PS. A position outside the grid or the window points its bank
  // at the filler word {1, 1111}. The row address goes through the rotation unmasked,
  // so the five positions of a window row carry one value and the first steps fold.
  // The outside bit then forces the filler at the bank register, where it maps to
  // the synchronous set of the flip-flops.
  localparam logic [4:0] FILLER = 5'b11111;

  logic [31:0][4:0] position, rotated;

  always_comb
    for (int p = 0; p < 32; p++) begin
      position[p] = {!(p < 25 && row_ok[p/5] && column_ok[p%5]), low[p < 25 ? p/5 : 4]};
      if (geo_coarse && p >= 16 && p < 26)
        position[p] = {!(row_ok[(p-16)/5] && column_ok[(p-16)%5]), low_em3[(p-16)/5]};
    end

  // BANK ORDER
  grid_rotate #(.W(5), .LEFT(1'b1), .REGISTER(5'b00100)) rotate (.clk, .in(position), .amount(geo_base), .out(rotated));

  for (genvar b = 0; b < N_BANKS; b++) begin : g_bank
    always_ff @(posedge clk) bank[b] <= rotated[b][4] ? FILLER : rotated[b];
  end

  logic [1:0]      delay_valid;
  logic [1:0]      delay_start, delay_buffer;
  logic [1:0][1:0] delay_part, delay_group;
  logic [1:0][3:0] delay_seed;
  logic [1:0][4:0] delay_base;

  always_ff @(posedge clk or posedge rst)
    if (rst) delay_valid <= '0;
    else     delay_valid <= {delay_valid[0], geo_valid};

  always_ff @(posedge clk) begin
    delay_start  <= {delay_start[0], geo_start};
    delay_part   <= {delay_part[0], geo_part};
    delay_group  <= {delay_group[0], geo_group};
    delay_buffer <= {delay_buffer[0], geo_buffer};
    delay_seed   <= {delay_seed[0], geo_seed};
    delay_base   <= {delay_base[0], geo_base};
  end

  assign read_valid  = delay_valid[1];
  assign read_start  = delay_start[1];
  assign read_part   = delay_part[1];
  assign group       = delay_group[1];
  assign read_buffer = delay_buffer[1];
  assign read_seed   = delay_seed[1];
  assign base        = delay_base[1];
endmodule
