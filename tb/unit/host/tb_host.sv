// Unit testbench of the host block through its RGMII pins.
module tb_host;
  timeunit 1ns;
  timeprecision 1ps;
  import tau_pkg::*;
  import host_pkg::*;

  localparam logic [31:0] SCRATCH = 32'h006, COMMAND = 32'h003, MON_STATUS = 32'h400, MON_LOSSES = 32'h401;
  localparam logic [31:0] RX_BAD = 32'h404, RX_FULL = 32'h405;
  localparam int OK = 0, UNAVAILABLE = 1, BAD_ADDRESS = 2, ECC = 3, MALFORMED = 4, NONE = -1;

  // CLOCKS
  logic clk_eth = 0, clk_eth_tx90 = 0, clk_ctrl_source = 0, clk_proc = 0, clk_lane = 0;
  logic clk_mon, clk_ctrl;
  logic bunch_clock = 1;                   // clocks derived from the bunch clock run
  logic lock_proc = 0, lock_lane_l = 0, lock_lane_r = 0, lock_eth = 0;

  always #4.0ns     clk_eth = !clk_eth;
  always @(clk_eth) clk_eth_tx90 <= #2ns clk_eth;
  always #12.5ns    if (bunch_clock) clk_ctrl_source = !clk_ctrl_source;
  always #5.5555ns  if (bunch_clock) clk_proc = !clk_proc;
  always #3.3333ns  if (bunch_clock) clk_lane = !clk_lane;

  OSCG #(.DIV(5)) oscillator (.OSC(clk_mon));

  logic clk_ctrl_en;
  DCCA gate (.CLKI(clk_ctrl_source), .CE(clk_ctrl_en), .CLKO(clk_ctrl));

  // RGMII PINS AND DDR CELLS
  logic       rxc, rx_ctl, txc, tx_ctl;
  logic [3:0] rxd, txd;
  logic [7:0] rxd_word, txd_word;
  logic [1:0] rx_ctl_word, tx_ctl_word;

  rgmii_host host (.rxc, .rxd, .rx_ctl, .txc, .txd, .tx_ctl);

  for (genvar b = 0; b < 4; b++) begin : gen_ddr
    IDDRX1F rx_cell (.D(rxd[b]), .SCLK(rxc), .RST(1'b0), .Q0(rxd_word[b]), .Q1(rxd_word[4 + b]));
    ODDRX1F tx_cell (.SCLK(clk_eth), .RST(1'b0), .D0(txd_word[b]), .D1(txd_word[4 + b]), .Q(txd[b]));
  end
  IDDRX1F rx_ctl_cell (.D(rx_ctl), .SCLK(rxc), .RST(1'b0), .Q0(rx_ctl_word[0]), .Q1(rx_ctl_word[1]));
  ODDRX1F tx_ctl_cell (.SCLK(clk_eth), .RST(1'b0), .D0(tx_ctl_word[0]), .D1(tx_ctl_word[1]), .Q(tx_ctl));
  ODDRX1F txc_cell (.SCLK(clk_eth_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

  // DUT
  logic [4:0]  reset_request = '0;           // eth, ctrl, lane_r, lane_l, proc
  logic        phy_rst_n, rst_lane_l, rst_lane_r, rst_proc, rst_ctrl, rst_eth;
  logic        event_boundary, cfg_valid, upset_proc;
  cfg_proc_t   cfg_proc;
  logic        treq_toggle, treq_write, treq_scrub, tack_toggle, tack_corrected;
  logic [19:0] treq_addr;
  logic [31:0] treq_wdata, tack_rdata;
  logic [1:0]  tack_status;
  logic [N_LANES-1:0]                  lane_locked = '0;
  logic [N_LANES-1:0][TAP_W-1:0]       lane_tap = '0;
  logic [N_LANES-1:0][LANE_EVENTS-1:0] lane_event = '0;
  logic [N_LANES-1:0][TAP_W-1:0]       tap_stored;
  logic [N_LANES-1:0]                  tap_stored_valid;
  logic [GLOBAL_EVENTS-1:0]            global_event = '0;

  logic mdc, mdio_o, mdio_oe, spi_clk, spi_cs_n, spi_mosi;

  host_block #(.SETTLE(200), .GAP(64), .PHY_RESET(1000), .SCRUB_INTERVAL(8)) dut (
    .clk_eth_rx(rxc), .clk_eth, .clk_ctrl, .clk_proc, .clk_mon, .clk_lane_l(clk_lane), .clk_lane_r(clk_lane),
    .lock_proc, .lock_lane_l, .lock_lane_r, .lock_eth, .clk_ctrl_en, .phy_rst_n, .reset_request,
    .rst_lane_l, .rst_lane_r, .rst_proc, .rst_ctrl, .rst_eth,
    .rgmii_rxd(rxd_word), .rgmii_rx_ctl(rx_ctl_word), .rgmii_txd(txd_word), .rgmii_tx_ctl(tx_ctl_word),
    .event_boundary, .cfg_proc, .cfg_valid,
    .treq_toggle, .treq_write, .treq_scrub, .treq_addr, .treq_wdata,
    .tack_toggle, .tack_rdata, .tack_status, .tack_corrected,
    .lane_locked, .lane_tap, .lane_event, .tap_stored, .tap_stored_valid, .global_event, .upset_proc,
    .mdc, .mdio_o, .mdio_oe, .mdio_i(mdio_oe ? mdio_o : 1'b1), .spi_clk, .spi_cs_n, .spi_mosi, .spi_miso(1'b1)
  );

  table_stub tables (
    .clk(clk_proc), .rst(rst_proc), .treq_toggle, .treq_write, .treq_scrub, .treq_addr, .treq_wdata,
    .tack_toggle, .tack_rdata, .tack_status, .tack_corrected
  );

  // EVENT STROBE
  int phase;
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) phase <= 0;
    else          phase <= phase == 89 ? 0 : phase + 1;
  assign event_boundary = phase == 89;

  // CHECKS
  int passed, failed;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // CONFIGURATION COPY INTERLOCK
  // The transfer word must not be loaded while the word before it is in flight to clk_proc.
  // In flight is judged from the proc side's own acknowledge, which the ctrl side sees two
  // clocks late, so a correct interlock never loads while this flag is up.
  int          interlock_violations;
  logic [39:0] transfer_last;
  logic        copy_in_flight_last;
  logic        copy_in_flight;

  assign copy_in_flight = dut.copy.ctrl.request != dut.copy.acknowledge;

  always @(posedge clk_ctrl) begin
    if (!rst_ctrl && copy_in_flight_last && dut.copy.transfer != transfer_last) begin
      interlock_violations++;
      $display("INTERLOCK at %0t: transfer word changed during a copy", $realtime);
    end
    transfer_last <= dut.copy.transfer;
    copy_in_flight_last <= copy_in_flight && !rst_ctrl;
  end

  // The proc side may take only a word that has been stable for its synchronizer time. A ctrl
  // reset may lower the request under a word in flight, so the request itself is not compared.
  logic [39:0] transfer_seen;
  int          stable_edges;

  always @(posedge clk_proc) begin
    if (dut.copy.transfer != transfer_seen) stable_edges = 0;
    else if (stable_edges < 15)             stable_edges++;
    if (dut.copy.load && !rst_proc && stable_edges < 2) begin
      interlock_violations++;
      $display("INTERLOCK at %0t: copy taken from a word that had just changed", $realtime);
    end
    transfer_seen = dut.copy.transfer;
  end

  // WORD BUS HANDSHAKE
  // The bridge takes a request's fields in its clock and answers at least a clock later. Every
  // request gets one bus_done before the next request, and the protocol holds its fields until then.
  int          bus_violations, bus_requests;
  bit          bus_open;
  logic [64:0] bus_held;

  always @(posedge clk_eth)
    if (rst_eth) bus_open = 1'b0;
    else begin
      if (bus_open && {dut.bus_write, dut.bus_address, dut.bus_wdata} != bus_held) begin
        bus_violations++;
        $display("BUS at %0t: request fields changed before bus_done", $realtime);
      end
      if (dut.bus_done) begin
        if (!bus_open) begin
          bus_violations++;
          $display("BUS at %0t: bus_done without an open request", $realtime);
        end
        bus_open = 1'b0;
      end
      if (dut.bus_request) begin
        if (bus_open) begin
          bus_violations++;
          $display("BUS at %0t: request while one is open", $realtime);
        end
        bus_open = 1'b1;
        bus_held = {dut.bus_write, dut.bus_address, dut.bus_wdata};
        bus_requests++;
      end
    end

  // The protocol leaves DRAIN without clearing its step, which relies on every way in leaving it at zero
  int drain_step_errors;

  always @(negedge clk_eth)
    if (!rst_eth && dut.protocol.state.drain && dut.protocol.state.step != 4'd0) begin
      drain_step_errors++;
      if (drain_step_errors < 4) $display("DRAIN at %0t: step %0d", $realtime, dut.protocol.state.step);
    end

  // PROTOCOL FLAGS
  // last_word is registered from done and count a clock late, which holds only because bus_done
  // never comes in the clock of its request. The byte count flags must follow left exactly.
  int flag_errors;

  always @(negedge clk_eth)
    if (!rst_eth) begin
      if (dut.bus_done && dut.protocol.state.access
          && dut.protocol.state.last_word != (dut.protocol.state.done == dut.protocol.state.count)) begin
        flag_errors++;
        $display("FLAGS at %0t: last_word %b with done %0d of count %0d", $realtime, dut.protocol.state.last_word,
                 dut.protocol.state.done, dut.protocol.state.count);
      end
      if (dut.protocol.state.drain && (dut.protocol.state.left_zero != (dut.protocol.state.left == 11'd0)
                                           || dut.protocol.state.left_one != (dut.protocol.state.left == 11'd1))) begin
        flag_errors++;
        if (flag_errors < 4) $display("FLAGS at %0t: left %0d with flags %b%b in DRAIN", $realtime,
                                      dut.protocol.state.left, dut.protocol.state.left_zero, dut.protocol.state.left_one);
      end
    end

  // ONE-HOT MODES AND END FLAGS
  // The protocol and the transmit MAC keep their modes one-hot and the end of each counted
  // mode as a flag of its own, which must equal the decode of the step or count in every clock.
  int mode_errors;

  always @(negedge clk_eth)
    if (!rst_eth) begin
      automatic logic [8:0] protocol_mode = {dut.protocol.state.idle, dut.protocol.state.header,
        dut.protocol.state.check, dut.protocol.state.decide, dut.protocol.state.data, dut.protocol.state.access,
        dut.protocol.state.drain, dut.protocol.state.reply_header, dut.protocol.state.send};
      automatic logic [5:0] mac_mode = {dut.mac_tx.state.idle, dut.mac_tx.state.preamble, dut.mac_tx.state.data,
        dut.mac_tx.state.pad, dut.mac_tx.state.fcs, dut.mac_tx.state.gap};
      automatic logic [3:0] step = dut.protocol.state.step;
      automatic logic [10:0] count = dut.mac_tx.state.count;
      automatic logic step_last = (dut.protocol.state.header && step == 4'd11) || (dut.protocol.state.data && step == 4'd3)
                                || (dut.protocol.state.reply_header && step == 4'd2);
      automatic logic count_last = (dut.mac_tx.state.preamble && count == 11'd7) || (dut.mac_tx.state.pad && count == 11'd59)
                                 || (dut.mac_tx.state.fcs && count == 11'd3) || (dut.mac_tx.state.gap && count == 11'd11);
      automatic bit step_used = dut.protocol.state.header || dut.protocol.state.data || dut.protocol.state.reply_header;
      if (!$onehot(protocol_mode) || !$onehot(mac_mode) || (step_used && dut.protocol.state.step_end != step_last)
          || dut.mac_tx.state.at_end != count_last) begin
        mode_errors++;
        if (mode_errors < 4) $display("MODE at %0t: protocol %b step %0d end %b, MAC %b count %0d end %b", $realtime,
                                      protocol_mode, step, dut.protocol.state.step_end, mac_mode, count,
                                      dut.mac_tx.state.at_end);
      end
    end

  // RECEIVE READ POINTER
  // The MAC converts the synchronized Gray read pointer to binary in two registered halves, so
  // its binary pointer must equal the conversion of the Gray code two receive clocks earlier.
  int          read_pointer_errors, read_pointer_wraps, read_pointer_clocks;
  logic [11:0] gray_history [2];
  logic [11:0] read_pointer_last;

  always @(negedge dut.clk_eth_rx)
    if (dut.rst_eth_rx) read_pointer_clocks = 0;
    else begin
      if (read_pointer_clocks >= 2 && dut.mac_rx.read_ptr != eth_pkg::ungray(gray_history[1])) begin
        read_pointer_errors++;
        if (read_pointer_errors < 4)
          $display("RXPTR at %0t: read pointer %0h, Gray %0h two clocks earlier", $realtime,
                   dut.mac_rx.read_ptr, gray_history[1]);
      end
      if (read_pointer_clocks >= 2 && dut.mac_rx.read_ptr < read_pointer_last) read_pointer_wraps++;
      read_pointer_last = dut.mac_rx.read_ptr;
      gray_history[1] = gray_history[0];
      gray_history[0] = dut.mac_rx.read_sync_gray;
      read_pointer_clocks++;
    end

  // REPLY HANDSHAKE
  // reply_done is registered, so reply_request stays up for the clock after it. Each entry of the
  // protocol into SEND may start one reply frame, and reply_request must fall right after done.
  int   send_entries, reply_starts, reply_handshake_errors, replies_owed;
  logic reply_done_last;

  always @(negedge clk_eth)
    if (rst_eth) begin
      replies_owed = 0;
      reply_done_last = 1'b0;
    end else begin
      if (dut.protocol.next.send && !dut.protocol.state.send) begin
        send_entries++;
        replies_owed++;
      end
      if (dut.frames.tx.mode == 3'd0 && dut.frames.tx_next.mode == 3'd1 && !dut.frames.tx_next.arp) begin
        reply_starts++;
        if (replies_owed == 0) begin
          reply_handshake_errors++;
          $display("REPLY at %0t: reply frame started with no send owed", $realtime);
        end else
          replies_owed--;
      end
      if (reply_done_last && dut.reply_request) begin
        reply_handshake_errors++;
        $display("REPLY at %0t: reply_request held after reply_done", $realtime);
      end
      if (dut.reply_done && !dut.reply_request) begin
        reply_handshake_errors++;
        $display("REPLY at %0t: reply_done without reply_request", $realtime);
      end
      reply_done_last = dut.reply_done;
    end

  // RECEIVE READY
  // frame_ready comes from flags registered with the receive state, and must equal the decode of
  // the mode and index that it replaces in every clock.
  int   ready_errors;
  logic ready_expected;

  always @(negedge clk_eth)
    if (!rst_eth) begin
      ready_expected = (dut.frames.rx.mode == 3'd0 && dut.frames.rx.index != 6'd42) || dut.frames.rx.mode == 3'd4
                    || (dut.frames.rx.mode == 3'd3 && dut.frames.payload_room);
      if (dut.frame_ready !== ready_expected) begin
        ready_errors++;
        if (ready_errors < 4) $display("READY at %0t: frame_ready %b in receive mode %0d, index %0d", $realtime,
                                       dut.frame_ready, dut.frames.rx.mode, dut.frames.rx.index);
      end
    end

  // COMMIT POINTER
  // After each good frame the MAC publishes its end one byte a clock. The end is the write
  // pointer in LENGTH_LOW and counts from the next clock, as a target register would.
  int          commit_errors, commits, commit_overlaps;
  logic [11:0] commit_end, commit_end_last, end_pending, commit_ptr_last;
  bit          commit_known, end_waiting;

  always @(negedge dut.clk_eth_rx)
    if (dut.rst_eth_rx) begin
      commit_known = 0;
      end_waiting = 0;
      commit_end = '0;
    end else begin
      if (end_waiting) commit_end = end_pending;
      end_waiting = 0;
      if (commit_known && dut.mac_rx.state.commit_ptr != (commit_ptr_last != commit_end_last ? commit_ptr_last + 12'd1
                                                                                             : commit_ptr_last)) begin
        commit_errors++;
        if (commit_errors < 4) $display("COMMIT at %0t: pointer %0h after %0h, end %0h", $realtime,
                                        dut.mac_rx.state.commit_ptr, commit_ptr_last, commit_end_last);
      end
      if (dut.mac_rx.state.length_low) begin
        if (dut.mac_rx.state.commit_ptr != commit_end) commit_overlaps++;
        end_pending = dut.mac_rx.state.write_ptr;
        end_waiting = 1;
        commits++;
      end
      commit_ptr_last = dut.mac_rx.state.commit_ptr;
      commit_end_last = commit_end;
      commit_known = 1;
    end

  // FRAMES OUT OF THE RING
  // Size of every frame that the ring hands to the frame unit, and the requests that reach the protocol
  int ring_frame_sizes[$];
  int ring_frame_bytes, protocol_starts;

  always @(negedge clk_eth)
    if (rst_eth) ring_frame_bytes = 0;
    else begin
      if (dut.frame_valid && dut.frame_ready) begin
        ring_frame_bytes++;
        if (dut.frame_last) begin
          ring_frame_sizes.push_back(ring_frame_bytes);
          ring_frame_bytes = 0;
        end
      end
      if (dut.payload_start) protocol_starts++;
    end

  // TRANSMIT FRAME SIZE
  // Each frame on the wire is the preamble, the bytes taken from eth_arp_udp padded to 60, and the FCS.
  int frame_size_errors, frames_sized, taken_bytes, wire_bytes;

  always @(negedge clk_eth)
    if (rst_eth) begin
      taken_bytes = 0;
      wire_bytes = 0;
    end else begin
      if (dut.tx_valid && dut.tx_ready) taken_bytes++;
      if (tx_ctl_word[0]) wire_bytes++;
      else if (wire_bytes != 0) begin
        frames_sized++;
        if (wire_bytes != 8 + (taken_bytes < 60 ? 60 : taken_bytes) + 4) begin
          frame_size_errors++;
          $display("SIZE at %0t: %0d bytes on the wire for %0d bytes taken", $realtime, wire_bytes, taken_bytes);
        end
        taken_bytes = 0;
        wire_bytes = 0;
      end
    end

  // RAM COPIES
  function automatic logic [53:0] ram_word(input int copy, input int word);
    logic [53:0] value;
    case (copy)
      0: value = {dut.regs.gen_copy[0].gen_slice[2].ram.mem[word], dut.regs.gen_copy[0].gen_slice[1].ram.mem[word],
                  dut.regs.gen_copy[0].gen_slice[0].ram.mem[word]};
      1: value = {dut.regs.gen_copy[1].gen_slice[2].ram.mem[word], dut.regs.gen_copy[1].gen_slice[1].ram.mem[word],
                  dut.regs.gen_copy[1].gen_slice[0].ram.mem[word]};
      default: value = {dut.regs.gen_copy[2].gen_slice[2].ram.mem[word], dut.regs.gen_copy[2].gen_slice[1].ram.mem[word],
                        dut.regs.gen_copy[2].gen_slice[0].ram.mem[word]};
    endcase
    return value;
  endfunction

  // The configuration as held by the control domain, from copy 0
  function automatic cfg_proc_t ctrl_configuration();
    cfg_proc_t cfg;
    cfg.lane_enable    = 32'(ram_word(0, 'h40));
    cfg.seed_threshold = 12'(ram_word(0, 'h41));
    cfg.core_d2        = 4'(ram_word(0, 'h42));
    cfg.iso_d2         = 4'(ram_word(0, 'h43));
    for (int layer = 0; layer < N_LAYERS; layer++) cfg.weight[layer] = 8'(ram_word(0, 'h44 + layer));
    cfg.ceiling_em     = 10'(ram_word(0, 'h49));
    cfg.ceiling_had    = 10'(ram_word(0, 'h4A));
    for (int region = 0; region < N_REGIONS; region++) begin
      cfg.pileup_factor[region][0] = 16'(ram_word(0, 'h50 + 2*region));
      cfg.pileup_factor[region][1] = 16'(ram_word(0, 'h51 + 2*region));
      cfg.calib[region]   = 12'(ram_word(0, 'h60 + region));
      cfg.et_min[region]  = 12'(ram_word(0, 'h68 + region));
      cfg.iso_max[region] = 8'(ram_word(0, 'h70 + region));
      cfg.emf_min[region] = 8'(ram_word(0, 'h78 + region));
      cfg.emf_max[region] = 8'(ram_word(0, 'h80 + region));
    end
    return cfg;
  endfunction

  // ACCESSES NEAR A RESET EDGE
  // Time of the last reset release and of the last access seen by each domain (proc, ctrl, eth)
  realtime released_at[3], access_at[3];
  logic    seen_last;

  always @(negedge rst_proc)        released_at[0] = $realtime;
  always @(negedge rst_ctrl)        released_at[1] = $realtime;
  always @(negedge dut.rst_eth_rx)  released_at[2] = $realtime;

  always @(posedge clk_proc) begin
    if (!rst_proc && tables.seen != seen_last) access_at[0] = $realtime;
    seen_last <= tables.seen;
  end
  always @(posedge clk_ctrl) if (dut.ctrl_request) access_at[1] = $realtime;
  always @(posedge rxc) if (!dut.mac_rx.state.data && dut.mac_rx.next.data) access_at[2] = $realtime;

  localparam int sample_lanes[3] = '{0, 17, 31};

  // HELPERS
  task automatic wait_ready();
    wait (phy_rst_n && !rst_eth && !rst_ctrl && !rst_proc && !rst_lane_l && clk_ctrl_en);
    wait (cfg_valid && !dut.cfg_busy);
    #2us;
  endtask

  // A whole copy after a reset takes about one word per event
  task automatic wait_copied();
    #200ns;
    wait (cfg_valid && !dut.cfg_busy);
    #200ns;
  endtask

  task automatic clocks_present(input bit present);
    bunch_clock = present;
    lock_proc = present;
    lock_lane_l = present;
    lock_lane_r = present;
  endtask

  `include "tests.svh"

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("/work/main/build/unit/host/tb_host.fst");
      $dumpvars(0, tb_host);
    end
    #300ns;
    clocks_present(1);
    lock_eth = 1;
    run_tests();
    $display("SUMMARY %0d passed, %0d failed, %0d interlock violations", passed, failed, interlock_violations);
    $finish;
  end

  initial begin
    #40ms;
    $display("SUMMARY %0d passed, %0d failed, time-out", passed, failed + 1);
    $finish;
  end
endmodule
