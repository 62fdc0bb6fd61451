// Relock trace of chosen receivers, printed with +trace_lanes=<hex lane mask>.
`timescale 1ps / 1ps
/* verilator lint_off WIDTHEXPAND */

// A third top module of the tb_top build. It only prints.
module lane_trace;
  localparam int N_LANES = 32;
  localparam int INIT    = 0;
  localparam int SEARCH  = 1;
  localparam int LOCKING = 2;
  localparam int LOCKED  = 3;

  bit [N_LANES-1:0] trace_mask = '0;

  initial void'($value$plusargs("trace_lanes=%h", trace_mask));

  function automatic int case_event(input longint frame);
    return tb_top.play_event.exists(frame) ? tb_top.play_event[frame] : -1;
  endfunction

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    logic       was_due = 1'b0;
    logic       was_busy = 1'b0;
    int         reload_clocks = 0;
    logic [1:0] last_age = '0;

    always @(posedge tb_top.dut.core.lanes.g_lane[l].receiver.clk) if (trace_mask[l]) begin : trace
      automatic longint frame = tb_top.frame_now();
      automatic string  where = $sformatf("[%0t ps] lane %0d frame %0d event %0d wpos %0d", $time, l, frame,
                                          case_event(frame), tb_top.dut.core.lanes.g_lane[l].receiver.cur.wpos);
      automatic int     mode  = tb_top.dut.core.lanes.g_lane[l].receiver.cur.locked    ? LOCKED :
                                  tb_top.dut.core.lanes.g_lane[l].receiver.cur.locking   ? LOCKING :
                                  tb_top.dut.core.lanes.g_lane[l].receiver.cur.searching ? SEARCH : INIT;
      automatic int     tap   = tb_top.dut.gen_rx[l].delay.tap;
      automatic string  note  = "";

      // RELOAD
      was_due <= tb_top.dut.core.lanes.g_lane[l].receiver.cur.due;
      if (tb_top.dut.core.lanes.g_lane[l].receiver.cur.due && !was_due) begin
        $display("%s: reload from mode %0d, voted tap %0d, DELAYF tap %0d, bad %0d", where, mode,
                 tb_top.dut.core.lanes.g_lane[l].receiver.cur.tap, tap,
                 tb_top.dut.core.lanes.g_lane[l].receiver.cur.bad);
        reload_clocks <= 0;
      end else begin
        reload_clocks <= reload_clocks + 1;
      end
      was_busy <= tb_top.dut.core.lanes.g_lane[l].receiver.cur.phase != 0;
      if (mode != SEARCH && was_busy && tb_top.dut.core.lanes.g_lane[l].receiver.cur.phase == 0)
        $display("%s: DELAYF settled at tap %0d, %0d lane clocks after the reload", where, tap, reload_clocks);

      // MAP AND ANCHOR
      last_age <= tb_top.dut.core.lanes.g_lane[l].receiver.cur.map_age;
      if (mode != LOCKED && tb_top.dut.core.lanes.g_lane[l].receiver.cur.map_age != last_age)
        $display("%s: map age %0d", where, tb_top.dut.core.lanes.g_lane[l].receiver.cur.map_age);
      if (mode != SEARCH && tb_top.dut.core.lanes.g_lane[l].receiver.anchor)
        $display("%s: anchor at slip %0d", where, tb_top.dut.core.lanes.g_lane[l].receiver.first_slip);

      // FRAME CLOSE
      if (tb_top.dut.core.lanes.g_lane[l].receiver.lock_lost) note = ", lock lost";
      if (tb_top.dut.core.lanes.g_lane[l].receiver.lock_done) note = ", locked";
      if (tb_top.dut.core.lanes.g_lane[l].receiver.cur.at_sync && mode != SEARCH &&
          (mode != LOCKED || tb_top.dut.core.lanes.g_lane[l].receiver.cur.bad != 0 ||
           !tb_top.dut.core.lanes.g_lane[l].receiver.crc_ok ||
           !tb_top.dut.core.lanes.g_lane[l].receiver.sync_pick))
        $display("%s: word 1 mode %0d sync %0d previous CRC %0d bad %0d anchored %0d%s", where, mode,
                 tb_top.dut.core.lanes.g_lane[l].receiver.sync_pick,
                 tb_top.dut.core.lanes.g_lane[l].receiver.crc_ok,
                 tb_top.dut.core.lanes.g_lane[l].receiver.cur.bad,
                 tb_top.dut.core.lanes.g_lane[l].receiver.cur.anchored, note);
    end
  end
endmodule
