// Edge-timed deserializer and frame hunter for one 600 Mb/s line.
module tb_serial_rx #(
  parameter int UNLOCK_AFTER = 1                  // bad frames in a row that end the lock, 0 never
) (
  input  logic           line,
  output int             frame_count,             // steps once per reported frame
  output tb_pkg::frame_t frame,
  output longint         frame_start,             // ps, start of frame bit 0
  output logic           frame_sync,
  output logic           frame_crc,
  output logic           locked,
  output int             unlock_count
);
  import tb_pkg::*;

  real    next_bit_time;                          // start of the next bit not yet taken
  logic   level;
  bit     started;
  frame_t window;
  int     since_frame;
  int     bad_run;

  initial begin
    frame_count = 0;
    frame = '0;
    frame_start = 0;
    frame_sync = 1'b0;
    frame_crc = 1'b0;
    locked = 1'b0;
    unlock_count = 0;
    started = 1'b0;
    window = '0;
    since_frame = 0;
    bad_run = 0;
  end

  // FRAME HUNT
  function automatic void report(input real last_bit_time);
    frame = window;
    frame_start = longint'(last_bit_time - (FRAME_BITS - 1) * UI);
    frame_sync = frame_sync_ok(window);
    frame_crc = frame_crc_ok(window);
    bad_run = (frame_sync && frame_crc) ? 0 : bad_run + 1;
    if (UNLOCK_AFTER > 0 && bad_run >= UNLOCK_AFTER) begin
      locked = 1'b0;
      unlock_count++;
    end
    frame_count++;
  endfunction

  function automatic void take_bit(input logic b, input real t);
    window = {window[1:FRAME_BITS-1], b};
    if (locked) begin
      since_frame++;
      if (since_frame == FRAME_BITS) begin
        since_frame = 0;
        report(t);
      end
    end else if (window[0:7] == SYNC && frame_crc_ok(window)) begin
      locked = 1'b1;
      since_frame = 0;
      bad_run = 0;
      report(t);
    end
  endfunction

  // EDGES
  // A pulse shorter than half a bit is merged into its neighbours rather than taken as a bit.
  always @(line) begin
    real now;
    int n;
    now = $realtime;
    if (!started) begin
      started = 1'b1;
      next_bit_time = now;
      level = line;
    end else begin
      n = int'((now - next_bit_time) / UI);
      if (n >= 1) begin
        for (int i = 0; i < n; i++) take_bit(level, next_bit_time + i * UI);
        next_bit_time = now;
      end
      level = line;
    end
  end

  // Take the bits of a quiet line every 50 ns, so a stopped line still shows as bad frames.
  initial forever begin
    #50000;
    if (started && $realtime - next_bit_time > 3 * UI) begin
      int m;
      m = int'($floor(($realtime - next_bit_time) / UI)) - 1;
      for (int i = 0; i < m; i++) take_bit(level, next_bit_time + i * UI);
      next_bit_time += m * UI;
    end
  end
endmodule
