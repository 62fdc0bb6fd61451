// The 32 lane receivers, their deskew EBRs and the deskew reader.
module lane_array
  import tau_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                     clk_lane_l,         // lanes 0-15
  input  logic                     rst_lane_l,
  input  logic                     clk_lane_r,         // lanes 16-31
  input  logic                     rst_lane_r,
  input  logic                     clk_mon,
  input  logic [1:0]               lane_level,         // clk_mon reset levels {right, left}, for the receivers
  input  logic                     clk_proc,
  input  logic                     rst_proc,

  // I/O CELLS, LANE CLOCK OF EACH SIDE
  input  logic [N_LANES-1:0][3:0]  rx_word,            // IDDRX2F {Q0, Q1, Q2, Q3}
  output logic [N_LANES-1:0]       dly_loadn,
  output logic [N_LANES-1:0]       dly_move,
  output logic [N_LANES-1:0]       dly_direction,

  // LANE STATUS, LANE CLOCK OF EACH SIDE
  input  logic [N_LANES-1:0][6:0]  tap_stored,         // from the control domain, static
  input  logic [N_LANES-1:0]       tap_stored_valid,
  output logic [N_LANES-1:0][6:0]  tap_voted,
  output logic [N_LANES-1:0]       lane_locked,
  output logic [N_LANES-1:0]       toggle_crc_error,
  output logic [N_LANES-1:0]       toggle_lock_loss,
  output logic [N_LANES-1:0]       toggle_reload,
  output logic [N_LANES-1:0]       toggle_tag_reload,
  output logic [N_LANES-1:0]       toggle_search_start,

  // TRANSMITTER ALIGNMENT, INDEX 0 ON clk_lane_l AND 1 ON clk_lane_r
  output logic [1:0]               tx_ref_valid,
  output logic [1:0][3:0]          tx_ref_lane,        // lane within the side
  output logic [1:0]               tx_ref_frame_end,
  output logic [1:0][1:0]          tx_ref_bit_slip,
  output logic [1:0][3:0]          tx_ref_frame,

  // PROCESSING DOMAIN
  input  logic [N_LANES-1:0]       lane_enable,
  input  logic [9:0]               ceiling_em,
  input  logic [9:0]               ceiling_had,
  output logic                     rd_issue,
  output logic [5:0]               rd_idx,
  output logic                     rd_issue_next,
  output logic [5:0]               rd_idx_next,
  output logic                     cs_valid,
  output logic                     cs_first,
  output logic [5:0]               cs_idx,
  output logic [N_LANES-1:0][11:0] cs_cell,
  output logic [N_LANES-1:0]       cs_uncorr,
  output logic                     st_valid,
  output logic [N_LANES-1:0]       st_lane_bad,
  output logic [3:0]               st_tag,
  output logic                     st_ecc_err,
  output logic                     st_aligned,
  output logic [5:0]               ecc_corrected,
  output logic [5:0]               ecc_uncorrectable,

  // QUIET STREAM INTO THE PILEUP, ONE COPY EACH
  output logic [2:0]                    q_valid,
  output logic [2:0][5:0]               q_idx,
  output logic [2:0][N_LANES-1:0][10:0] q_energy,
  output logic                          q_st_valid,
  output logic [N_LANES-1:0]            q_lane_bad,

  // MASKED UPSETS PER DOMAIN
  output logic                     mismatch_lane_l,
  output logic                     mismatch_lane_r,
  output logic                     mismatch_proc
);
  logic [1:0]               side_clk;
  logic [1:0]               side_rst;
  logic [N_LANES-1:0]       lane_mismatch;
  logic [N_LANES-1:0]       toggle_mismatch;
  logic [N_LANES-1:0]       frame_start;
  logic [N_LANES-1:0]       frame_end_ahead;
  logic [N_LANES-1:0]       start_toggle;
  logic [N_LANES-1:0][1:0]  bit_slip;
  logic [N_LANES-1:0][3:0]  frame_counter;
  logic [N_LANES-1:0][1:0]  slip_held;
  logic [N_LANES-1:0][3:0]  frame_held;
  logic [N_LANES-1:0]       wr_en;
  logic [N_LANES-1:0][9:0]  wr_addr;
  logic [N_LANES-1:0][17:0] wr_data;
  logic [N_LANES-1:0][17:0] rd_data;
  logic                     ram_we;
  logic [9:0]               ram_addr;
  logic [N_LANES-1:0]       ram_spare;
  logic [1:0]               ref_valid;
  logic [1:0][3:0]          ref_lane;
  logic                     reader_mismatch;

  assign side_clk = {clk_lane_r, clk_lane_l};
  assign side_rst = {rst_lane_r, rst_lane_l};

  // LANES
  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    localparam int SIDE = l / 16;

    // Only the sync map bits of port A are read back.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] map_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    lane_rx receiver (
      .clk                 (side_clk[SIDE]),
      .clk_mon,
      .rst                 (lane_level[SIDE]),
      .rx_word             (rx_word[l]),
      .dly_loadn           (dly_loadn[l]),
      .dly_move            (dly_move[l]),
      .dly_direction       (dly_direction[l]),
      .tap_stored          (tap_stored[l]),
      .tap_stored_valid    (tap_stored_valid[l]),
      .tap_voted           (tap_voted[l]),
      .wr_en               (wr_en[l]),
      .wr_addr             (wr_addr[l]),
      .wr_data             (wr_data[l]),
      .map_rdata           (map_rdata[3:0]),
      .frame_start         (frame_start[l]),
      .frame_end_ahead     (frame_end_ahead[l]),
      .bit_slip            (bit_slip[l]),
      .frame_counter       (frame_counter[l]),
      .locked              (lane_locked[l]),
      .toggle_crc_error    (toggle_crc_error[l]),
      .toggle_lock_loss    (toggle_lock_loss[l]),
      .toggle_reload       (toggle_reload[l]),
      .toggle_tag_reload   (toggle_tag_reload[l]),
      .toggle_search_start (toggle_search_start[l]),
      .mismatch            (lane_mismatch[l])
    );

    // Slip and frame count leave the voters of the receiver through a register of their
    // own, so the wire to the reference select of the side starts at a flip-flop.
    logic [1:0] slip_reg;
    logic [3:0] frame_reg;

    always_ff @(posedge side_clk[SIDE]) begin
      slip_reg  <= bit_slip[l];
      frame_reg <= frame_counter[l];
    end

    assign slip_held[l]  = slip_reg;
    assign frame_held[l] = frame_reg;

    // The frame start crosses to the reader as a toggle, kept through a lane reset so
    // that the reset itself is not seen as an arrival.
    tmr_reg_nr #(.W(1)) start_toggle_reg (
      .clk(side_clk[SIDE]), .en(frame_start[l]), .d(~start_toggle[l]),
      .q(start_toggle[l]), .mismatch(toggle_mismatch[l])
    );

    // Port A is the lane's, port B the reader's. Only the sync map reads port A, through
    // the block's output register, which stands in for the receiver's own map register.
    // Open collision: a lane later than the skew limit can write a cell in the clock in which
    // the reader reads it, so port B takes an undefined word of a lane that is flagged bad.
    tdp_ram #(.AW(10), .DW(18), .OUTREG_A(1'b1), .OUTREG_B(1'b1), .OPEN_COLLISION(1'b1)) deskew_ram (
      .clk_a   (side_clk[SIDE]),
      .we_a    (wr_en[l]),
      .addr_a  (wr_addr[l]),
      .wdata_a (wr_data[l]),
      .rdata_a (map_rdata),
      .clk_b   (clk_proc),
      .we_b    (ram_we),
      .addr_b  ({ram_addr[9:1], ram_addr[0] | ram_spare[l]}),
      .wdata_b (18'd0),
      .rdata_b (rd_data[l])
    );
  end

  // READER
  deskew_reader reader (
    .clk               (clk_proc),
    .rst               (rst_proc),
    .lane_enable,
    .ceiling_em,
    .ceiling_had,
    .lane_locked,
    .lane_start_toggle (start_toggle),
    .lane_frame        (frame_counter),
    .ram_we,
    .ram_addr,
    .ram_spare,
    .ram_rdata         (rd_data),
    .rd_issue,
    .rd_idx,
    .rd_issue_next,
    .rd_idx_next,
    .cs_valid,
    .cs_first,
    .cs_idx,
    .cs_cell,
    .cs_uncorr,
    .st_valid,
    .st_lane_bad,
    .st_tag,
    .st_ecc_err,
    .st_aligned,
    .ecc_corrected,
    .ecc_uncorrectable,
    .q_valid,
    .q_idx,
    .q_energy,
    .q_st_valid,
    .q_lane_bad,
    .ref_valid,
    .ref_lane,
    .mismatch          (reader_mismatch)
  );

  // TRANSMITTER REFERENCES
  // The reader sets the lane index long before it raises the valid, so the bits can
  // cross one by one.
  // The reference is selected in two registered stages of four lanes each, because
  // the receivers lie along the die edge. The first stage takes the receiver's frame
  // end a clock early, so the frame end keeps its timing. Slip and frame count come
  // from the held copies, a clock older than the frame end beside them, and only
  // matter with the frame end. Neither changes in the two clocks before a frame end,
  // and the count is incremented just after it, so one is added after the select.
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic       valid_sync;
    logic [3:0] lane_sync;

    // Only the valid and the frame end take the side's reset. The lane index, the
    // group selects, the slip and the count matter only while the valid is high,
    // and the reader sets the lane long before it raises the valid, so these
    // flip-flops have no reset. The release reaches only the four flip-flops of
    // the valid and the frame end.
    sync_bit valid_sync_bit (.clk(side_clk[side]), .rst(side_rst[side]), .d(ref_valid[side]), .q(valid_sync));
    for (genvar i = 0; i < 4; i++) begin : g_bit
      sync_bit lane_sync_bit (.clk(side_clk[side]), .rst(1'b0), .d(ref_lane[side][i]), .q(lane_sync[i]));
    end

    logic [3:0]      group_end;
    logic [3:0][1:0] group_slip;
    logic [3:0][3:0] group_frame;

    always_ff @(posedge side_clk[side])
      for (int g = 0; g < 4; g++) begin
        group_end[g]   <= frame_end_ahead[16 * side + 4 * g + int'(lane_sync[1:0])];
        group_slip[g]  <= slip_held[16 * side + 4 * g + int'(lane_sync[1:0])];
        group_frame[g] <= frame_held[16 * side + 4 * g + int'(lane_sync[1:0])];
      end

    logic       valid_q;
    logic [3:0] lane_q;
    logic       frame_end_q;
    logic [1:0] bit_slip_q;
    logic [3:0] frame_q;

    always_ff @(posedge side_clk[side] or posedge side_rst[side])
      if (side_rst[side]) begin
        valid_q     <= 1'b0;
        frame_end_q <= 1'b0;
      end else begin
        valid_q     <= valid_sync;
        frame_end_q <= valid_sync && group_end[lane_sync[3:2]];
      end

    always_ff @(posedge side_clk[side]) begin
      lane_q     <= lane_sync;
      bit_slip_q <= group_slip[lane_sync[3:2]];
      frame_q    <= group_frame[lane_sync[3:2]] + 4'd1;
    end

    assign tx_ref_valid[side]     = valid_q;
    assign tx_ref_lane[side]      = lane_q;
    assign tx_ref_frame_end[side] = frame_end_q;
    assign tx_ref_bit_slip[side]  = bit_slip_q;
    assign tx_ref_frame[side]     = frame_q;
  end

  assign mismatch_lane_l = |lane_mismatch[15:0] || |toggle_mismatch[15:0];
  assign mismatch_lane_r = |lane_mismatch[31:16] || |toggle_mismatch[31:16];
  assign mismatch_proc   = reader_mismatch;
endmodule
