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
  // The mode is one-hot and the end of each counted mode is a flag of its own, set a clock
  // ahead from the count, so every next-state bit is a few flags deep behind the voter.
  typedef struct packed {
    logic        idle;
    logic        preamble;
    logic        data;
    logic        pad;
    logic        fcs;
    logic        gap;
    logic [10:0] count;                    // zero in IDLE and at the start of each mode
    logic        at_end;                   // count is the last of PREAMBLE, PAD, FCS or GAP
    logic        full_size;                // count reached 59 in DATA, so no padding follows
  } state_t;

  function automatic state_t state_reset();
    state_reset      = '0;
    state_reset.idle = 1'b1;
  endfunction

  localparam state_t STATE_RESET = state_reset();

  state_t state, next;
  logic [31:0] crc, crc_final;
  logic [7:0]  byte_out;
  logic        enable_out;

  assign tx_ready = state.data;

  // The count stays below 64 outside DATA, so each compare takes only the low bits that its
  // mode spans. In DATA the 60-byte flag is only ever set, so the repeats of the low-bit
  // match from a count of 122 on are harmless. The padding then ends at a count of 59.
  logic preamble_due, data_full, pad_due, fcs_due, gap_due, clear;

  assign preamble_due = state.count[2:0] == 3'd6;
  assign data_full    = state.count[5:0] == 6'd58;
  assign pad_due      = state.count[5:0] == 6'd58;
  assign fcs_due      = state.count[1:0] == 2'd2;
  assign gap_due      = state.count[3:0] == 4'd10;

  // Each counted mode leaves at its end flag with the count cleared, and DATA leaves on its
  // last byte, cleared only when no padding follows.
  assign clear = state.idle || state.at_end || (state.data && tx_last && state.full_size);

  always_comb begin
    next = state;

    next.idle     = (state.idle && !tx_valid) || (state.gap && state.at_end);
    next.preamble = (state.idle && tx_valid) || (state.preamble && !state.at_end);
    next.data     = (state.preamble && state.at_end) || (state.data && !tx_last);
    next.pad      = (state.data && tx_last && !state.full_size) || (state.pad && !state.at_end);
    next.fcs      = (state.data && tx_last && state.full_size) || (state.pad && state.at_end)
                 || (state.fcs && !state.at_end);
    next.gap      = (state.fcs && state.at_end) || (state.gap && !state.at_end);

    next.count  = clear ? '0 : state.count + 11'd1;
    next.at_end = !state.at_end && ((state.preamble && preamble_due)
                                 || (state.data && tx_last && !state.full_size && pad_due)
                                 || (state.pad && pad_due) || (state.fcs && fcs_due) || (state.gap && gap_due));

    if (state.preamble && state.at_end) next.full_size = 1'b0;
    if (state.data && data_full)        next.full_size = 1'b1;

    byte_out   = state.preamble ? (state.at_end ? 8'hD5 : 8'h55) : state.data ? tx_data : 8'h00;
    enable_out = !state.idle && !state.gap;
  end

  // The next state holds every field it does not change, so the register reloads every clock
  // and no enable sits in front of its copies.
  tmr_reg #(.W($bits(state_t)), .RESET(STATE_RESET)) state_reg (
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
      fcs_stage    <= state.fcs;
      fcs_index    <= state.count[1:0];
      crc_step     <= state.data || state.pad;
    end

  always_ff @(posedge clk) begin
    if (state.preamble)         crc <= '1;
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
