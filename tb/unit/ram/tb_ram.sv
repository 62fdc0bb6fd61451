// Testbench for the collision check of the block RAM model.
module tb_ram;
  localparam int AW = 4;
  localparam int DW = 8;

  typedef struct {
    logic          we;
    logic [AW-1:0] addr;
    logic [DW-1:0] wdata;
  } port_t;

  // CLOCKS
  // clk_late follows clk by +offset_ps, so port B of the crossed RAM can be placed inside or
  // outside the window of port A.
  logic clk = 1'b0, clk_late = 1'b0, clk_wide = 1'b0;
  int   offset_ps = 3000;
  bit   wide_on;

  always #5 clk = ~clk;

  // A delayed assignment has its right side evaluated after the delay in this simulator, so clk_late
  // is a clock of its own rather than a delayed copy of clk.
  initial begin
    void'($value$plusargs("offset_ps=%d", offset_ps));
    #(offset_ps * 1ps);
    forever #5 clk_late = ~clk_late;
  end
  always @(clk) if (wide_on) clk_wide = clk;

  // RAMS
  port_t shared_a, shared_b, crossed_a, crossed_b, waived_a, waived_b, wide_a, wide_b;
  logic [DW-1:0] shared_read_a, shared_read_b, crossed_read_a, crossed_read_b;
  logic [DW-1:0] waived_read_a, waived_read_b, wide_read_a, wide_read_b;

  tdp_ram #(.AW(AW), .DW(DW)) shared (
    .clk_a(clk), .we_a(shared_a.we), .addr_a(shared_a.addr), .wdata_a(shared_a.wdata), .rdata_a(shared_read_a),
    .clk_b(clk), .we_b(shared_b.we), .addr_b(shared_b.addr), .wdata_b(shared_b.wdata), .rdata_b(shared_read_b)
  );

  tdp_ram #(.AW(AW), .DW(DW)) crossed (
    .clk_a(clk), .we_a(crossed_a.we), .addr_a(crossed_a.addr), .wdata_a(crossed_a.wdata), .rdata_a(crossed_read_a),
    .clk_b(clk_late), .we_b(crossed_b.we), .addr_b(crossed_b.addr), .wdata_b(crossed_b.wdata),
    .rdata_b(crossed_read_b)
  );

  // Port B reads are waived here to show that a waiver leaves the other kinds checked.
  tdp_ram #(.AW(AW), .DW(DW), .CHECK_READ_B(1'b0)) waived (
    .clk_a(clk), .we_a(waived_a.we), .addr_a(waived_a.addr), .wdata_a(waived_a.wdata), .rdata_a(waived_read_a),
    .clk_b(clk), .we_b(waived_b.we), .addr_b(waived_b.addr), .wdata_b(waived_b.wdata), .rdata_b(waived_read_b)
  );

  tdp_ram #(.AW(AW), .DW(DW), .COLLISION_WINDOW_NS(20.0)) wide (
    .clk_a(clk_wide), .we_a(wide_a.we), .addr_a(wide_a.addr), .wdata_a(wide_a.wdata), .rdata_a(wide_read_a),
    .clk_b(clk_wide), .we_b(wide_b.we), .addr_b(wide_b.addr), .wdata_b(wide_b.wdata), .rdata_b(wide_read_b)
  );

  // CHECKS
  int passed, failed;

  function automatic void check(logic [DW-1:0] value, logic [DW-1:0] expected, string what);
    if (value === expected) passed++;
    else begin
      failed++;
      $display("FAIL %s: read %0d, expected %0d", what, value, expected);
    end
  endfunction

  function automatic port_t idle(logic [AW-1:0] addr);
    return '{we: 1'b0, addr: addr, wdata: '0};
  endfunction

  function automatic port_t write(logic [AW-1:0] addr, logic [DW-1:0] data);
    return '{we: 1'b1, addr: addr, wdata: data};
  endfunction

  // Inputs change at the falling edge of clk, so both clk and clk_late sample them.
  task automatic step();
    @(negedge clk);
  endtask

  task automatic park();
    shared_a = idle(1);  shared_b = idle(2);
    crossed_a = idle(1); crossed_b = idle(2);
    waived_a = idle(1);  waived_b = idle(2);
    wide_a = idle(1);    wide_b = idle(2);
  endtask

  // CLEAN SEQUENCE
  // Every access below is legal on the device, so the check must stay silent.
  task automatic clean();
    shared_a = write(5, 8'h15);
    shared_b = idle(6);
    step();
    park();
    shared_b = idle(5);                   // the row a clock after its write
    step();
    check(shared_read_b, 8'h15, "port B reads the row written a clock earlier");

    shared_a = write(5, 8'h25);           // read-before-write on one port
    shared_b = idle(6);
    step();
    check(shared_read_a, 8'h15, "port A reads the old word of the row it writes");

    shared_a = idle(5);
    shared_b = idle(5);                   // both ports read one row
    step();
    check(shared_read_a, 8'h25, "port A reads a row that port B also reads");
    check(shared_read_b, 8'h25, "port B reads a row that port A also reads");

    shared_a = idle(8);
    shared_b = write(7, 8'h37);
    step();
    park();

    // The crossed RAM with port B 3 ns after port A, outside the 1 ns window.
    crossed_a = write(5, 8'h45);
    crossed_b = idle(5);
    step();
    check(crossed_read_b, 8'h45, "port B reads the row written 3 ns before it");

    crossed_a = write(9, 8'h59);
    crossed_b = write(9, 8'h49);
    step();
    crossed_a = idle(9);
    crossed_b = idle(9);
    step();
    check(crossed_read_a, 8'h49, "port A reads the word that port B wrote 3 ns after its own");
    check(crossed_read_b, 8'h49, "port B reads the word it wrote last");
    park();

    // The waived port B reads a row that port A writes.
    waived_a = write(5, 8'h65);
    waived_b = idle(5);
    step();
    park();
    step();
  endtask

  // COLLISIONS
  // Each kind is one access, and the run must stop on it.
  task automatic collide(string kind);
    case (kind)
      "read_b":       begin shared_a = write(5, 8'h11);  shared_b = idle(5);          end
      "read_a":       begin shared_a = idle(5);          shared_b = write(5, 8'h12);  end
      "write_both":   begin shared_a = write(5, 8'h13);  shared_b = write(5, 8'h14);  end
      "cross_read_b": begin crossed_a = write(5, 8'h21); crossed_b = idle(5);         end
      "cross_read_a": begin crossed_a = idle(5);         crossed_b = write(5, 8'h22); end
      "cross_write":  begin crossed_a = write(5, 8'h23); crossed_b = write(5, 8'h24); end
      "waived_write": begin waived_a = write(5, 8'h31);  waived_b = write(5, 8'h32);  end
      "wide":         wide_on = 1'b1;
      default:        $fatal(1, "unknown collision kind %s", kind);
    endcase
    step();
    park();
    step();
  endtask

  // RUN
  string kind;

  initial begin
    park();
    step();

    if ($value$plusargs("kind=%s", kind)) collide(kind);
    else clean();

    step();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10us;
    $fatal(1, "time-out");
  end
endmodule
