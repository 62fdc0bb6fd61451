// Processing-side stub of the table port: gain, history and spy words with injectable ECC faults.
module table_stub (
  input  logic        clk,                 // clk_proc
  input  logic        rst,
  input  logic        treq_toggle,
  input  logic        treq_write,
  input  logic        treq_scrub,
  input  logic [19:0] treq_addr,
  input  logic [31:0] treq_wdata,
  output logic        tack_toggle,
  output logic [31:0] tack_rdata,
  output logic [1:0]  tack_status,
  output logic        tack_corrected
);
  logic [31:0] gain [0:1535];
  logic [31:0] history [0:255];
  logic [1:0]  fault [0:2047];             // 1 correctable, 2 uncorrectable; gain then history
  int          requests, writes, scrubs;
  int          stale;                      // requests done that were made before the last reset
  realtime     toggle_changed_at, reset_at;

  logic        toggle_last;

  always @(posedge clk) begin
    if (treq_toggle != toggle_last) toggle_changed_at = $realtime;
    toggle_last <= treq_toggle;
  end
  always @(posedge rst) reset_at = $realtime;
  logic        seen_meta, seen;
  int          delay;

  initial begin
    foreach (gain[i]) gain[i] = 32'(i * 3);
    foreach (history[i]) history[i] = 32'(i + 32'h100);
    foreach (fault[i]) fault[i] = 2'd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) {seen, seen_meta} <= 2'b00;
    else     {seen, seen_meta} <= {seen_meta, treq_toggle};

  always @(posedge clk or posedge rst)
    if (rst) begin
      tack_toggle <= 1'b0;
      tack_rdata <= '0;
      tack_status <= 2'd0;
      tack_corrected <= 1'b0;
      delay <= 0;
    end else if (seen != tack_toggle) begin
      if (delay < 4) delay <= delay + 1;
      else begin
        automatic int index = -1;
        automatic logic [3:0] space = treq_addr[19:16];
        delay <= 0;
        requests++;
        // A request made before the last proc reset must never run after it
        if (toggle_changed_at < reset_at) begin
          stale++;
          $display("STALE table request at %0t, made at %0t, reset at %0t", $realtime, toggle_changed_at, reset_at);
        end
        if (treq_scrub) scrubs++;
        tack_corrected <= 1'b0;
        tack_status <= 2'd0;
        tack_rdata <= '0;
        if (space == 4'h1 && treq_addr[15:0] < 16'd1536) index = int'(treq_addr[15:0]);
        if (space == 4'h2 && treq_addr[15:0] < 16'd256)  index = 1536 + int'(treq_addr[15:0]);
        if (space == 4'h3 && treq_addr[15:0] < 16'h1000) begin
          if (treq_write) tack_status <= 2'd2;
          else tack_rdata <= 32'h5000_0000 | 32'(treq_addr[11:0]);
        end else if (index < 0)
          tack_status <= 2'd2;
        else if (treq_write) begin
          writes++;
          if (index < 1536) gain[index] <= treq_wdata;
          else history[index - 1536] <= treq_wdata;
          fault[index] <= 2'd0;
        end else begin
          tack_rdata <= index < 1536 ? gain[index] : history[index - 1536];
          if (fault[index] == 2'd2) tack_status <= 2'd3;
          if (fault[index] == 2'd1) begin
            tack_corrected <= 1'b1;
            if (treq_scrub) fault[index] <= 2'd0;
          end
        end
        tack_toggle <= !tack_toggle;
      end
    end
endmodule
