// RGMII transmit MAC: preamble, padding to the minimum frame, FCS and inter-frame gap.
module eth_mac_tx
  import eth_pkg::*;
(
  input  logic       clk,                  // clk_eth
  input  logic       rst,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic       tx_ready,             // byte taken; the next one is due on the next clock
  output logic [7:0] rgmii_txd,            // {falling, rising} nibbles
  output logic [1:0] rgmii_tx_ctl,
  output logic       mismatch
);
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} mode_t;

  typedef struct packed {
    mode_t       mode;
    logic [10:0] count;
    logic        data;                     // mode is DATA
    logic        full_size;                // count is 59 or more in DATA, so no padding follows
  } state_t;

  state_t state, next;
  logic [31:0] crc, crc_final;
  logic [7:0]  byte_out;
  logic        enable_out;

  assign tx_ready = state.data;

  // Outside DATA the count stays below 64, so each end compare takes only the low bits that the
  // mode's count spans. In DATA the 60-byte flag is only ever set, so the repeats of the low-bit
  // match from a count of 122 on are harmless.
  logic preamble_end, data_full, pad_end, fcs_end, gap_end;

  assign preamble_end = state.count[2:0] == 3'd7;
  assign data_full    = state.count[5:0] == 6'd58;
  assign pad_end      = state.count[5:0] == 6'd59;
  assign fcs_end      = state.count[1:0] == 2'd3;
  assign gap_end      = state.count[3:0] == 4'd11;

  always_comb begin
    next = state;
    byte_out = 8'h00;
    enable_out = 1'b1;

    case (state.mode)
      IDLE: begin
        enable_out = 1'b0;
        if (tx_valid) begin
          next.mode = PREAMBLE;
          next.count = '0;
        end
      end

      PREAMBLE: begin
        byte_out = preamble_end ? 8'hD5 : 8'h55;
        next.count = state.count + 11'd1;
        if (preamble_end) begin
          next.mode = DATA;
          next.count = '0;
          next.data = 1'b1;
          next.full_size = 1'b0;
        end
      end

      DATA: begin
        byte_out = tx_data;
        next.count = state.count + 11'd1;
        if (data_full) next.full_size = 1'b1;
        if (tx_last) begin
          if (state.full_size) next.mode = FCS;
          else                 next.mode = PAD;
          next.data = 1'b0;
        end
        if (tx_last && state.full_size) next.count = '0;
      end

      PAD: begin
        next.count = state.count + 11'd1;
        if (pad_end) begin
          next.mode = FCS;
          next.count = '0;
        end
      end

      FCS: begin
        next.count = state.count + 11'd1;
        if (fcs_end) begin
          next.mode = GAP;
          next.count = '0;
        end
      end

      default: begin
        enable_out = 1'b0;
        next.count = state.count + 11'd1;
        if (gap_end) next.mode = IDLE;
      end
    endcase
  end

  // The next state holds every field it does not change, so the register reloads every clock
  // and no enable sits in front of its copies.
  tmr_reg #(.W($bits(state_t)), .RESET('0)) state_reg (
    .clk, .rst, .en(1'b1), .d(next), .q(state), .mismatch
  );

  // FCS AND OUTPUT
  // Every byte passes a stage before the output register, and the FCS bytes are put in at
  // the output register from the CRC register itself. The CRC takes each byte from the stage
  // a clock late, to keep the reply RAM out of its path, and by the first FCS byte it holds
  // the whole frame. The frame leaves one clock later than the state that sends it.
  logic [7:0] byte_stage;
  logic       enable_stage;
  logic       fcs_stage;
  logic [1:0] fcs_index;
  logic       crc_step;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      byte_stage   <= '0;
      enable_stage <= 1'b0;
      fcs_stage    <= 1'b0;
      fcs_index    <= '0;
      crc_step     <= 1'b0;
    end else begin
      byte_stage   <= byte_out;
      enable_stage <= enable_out;
      fcs_stage    <= state.mode == FCS;
      fcs_index    <= state.count[1:0];
      crc_step     <= state.mode == DATA || state.mode == PAD;
    end

  always_ff @(posedge clk) begin
    if (state.mode == PREAMBLE) crc <= '1;
    else if (crc_step)          crc <= crc32_byte(crc, byte_stage);
  end

  assign crc_final = ~crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rgmii_txd <= '0;
      rgmii_tx_ctl <= '0;
    end else begin
      rgmii_txd <= fcs_stage ? crc_final[8*fcs_index +: 8] : byte_stage;
      rgmii_tx_ctl <= {enable_stage, enable_stage};
    end
endmodule
