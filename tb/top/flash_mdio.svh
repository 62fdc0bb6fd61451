// SPI FLASH AND MDIO MASTERS
// Both masters are commanded through the host port. The MDIO frames run in the background
// while the flash commands are made, and each frame is checked when the flash work pauses.
`ifndef TB_STANDIN
localparam logic [31:0] MDIO_COMMAND = 32'h070, MDIO_DATA = 32'h071, MDIO_STATUS = 32'h072, MDIO_PHY = 32'h073;
localparam logic [31:0] FLASH_COMMAND = 32'h080, FLASH_ADDRESS = 32'h081, FLASH_LENGTH = 32'h082,
                        FLASH_STATUS = 32'h083, FLASH_RESULT = 32'h084, FLASH_PROTECT = 32'h085,
                        FLASH_BUFFER = 32'h0C0;
localparam logic [3:0]  FLASH_READ_ID = 4'd1, FLASH_READ_STATUS = 4'd2, FLASH_WRITE_ENABLE = 4'd3,
                        FLASH_WRITE_DISABLE = 4'd4, FLASH_ERASE_SECTOR = 4'd5, FLASH_ERASE_BLOCK = 4'd6,
                        FLASH_PROGRAM = 4'd7, FLASH_READ = 4'd8;
localparam logic [23:0] FLASH_ID   = 24'hEF4018;
localparam logic [4:0]  PHY_STRAP  = 5'd3;
localparam longint      MDIO_FRAME_PS = 64'd32_000_000;
localparam longint      MDC_PERIOD_PS = 64'd500_000;
localparam longint      SCK_PERIOD_PS = 64'd100_000;

int flash_test = -1, mdio_test = -1;

// PINS
// Every flash clock period inside one select and every MDC period of a frame are counted
// against the interface's 10 MHz and 2 MHz, and the opcode of every select is kept.
int     sck_periods = 0, sck_wrong = 0, mdc_edges = 0, mdc_wrong = 0, selects = 0, sck_bits = 0;
int     opcodes [byte unsigned];
longint sck_last = -1, mdc_last = -1;
logic [7:0] opcode_shift;

always @(posedge dut.flash_clock.mclk)
  if (!spi_cs_n) begin
    if (sck_last >= 0) begin
      sck_periods++;
      if ($time - sck_last != SCK_PERIOD_PS) sck_wrong++;
    end
    sck_last = $time;
    if (sck_bits < 8) opcode_shift = {opcode_shift[6:0], spi_mosi};
    sck_bits++;
  end

always @(negedge spi_cs_n) begin
  selects++;
  sck_bits = 0;
end

always @(posedge spi_cs_n) begin
  sck_last = -1;
  if (sck_bits >= 8) opcodes[opcode_shift] = opcodes.exists(opcode_shift) ? opcodes[opcode_shift] + 1 : 1;
end

// Gaps between frames are longer than two periods and are not counted
always @(posedge phy_mdc) begin
  mdc_edges++;
  if (mdc_last >= 0 && $time - mdc_last < 2 * MDC_PERIOD_PS && $time - mdc_last != MDC_PERIOD_PS) mdc_wrong++;
  mdc_last = $time;
end

function automatic int opcode_count(input byte unsigned opcode);
  return opcodes.exists(opcode) ? opcodes[opcode] : 0;
endfunction

// HOST WORD ACCESS
task automatic expect_word(input int test, input string what, input logic [31:0] addr, input logic [31:0] want);
  logic [31:0] data;
  int status;
  host_read(addr, data, status);
  if (status != ST_OK || data != want)
    fail_in(test, $sformatf("%s: %03h reads %08h status %0d, expected %08h", what, addr, data, status, want));
endtask

task automatic expect_answer(input int test, input string what, input bit write, input logic [31:0] addr,
                             input logic [31:0] wdata, input int want);
  logic [31:0] data;
  int status;
  if (write) host_write(addr, wdata, status);
  else host_read(addr, data, status);
  if (status != want) fail_in(test, $sformatf("%s: %s of %03h answered status %0d, expected %0d", what,
                                              write ? "write" : "read", addr, status, want));
endtask

// Polls the flash status word until it is no longer busy
task automatic flash_poll(input string what, input longint start, output logic [31:0] state);
  int status;
  do host_read(FLASH_STATUS, state, status);
  while (status == ST_OK && state[0] && $time - start < 64'd400_000_000);
  if (status != ST_OK || state[0])
    fail_in(flash_test, $sformatf("%s: flash status %08h status %0d 400 us after its command", what, state, status));
endtask

task automatic flash_run(input string what, input logic [3:0] op, output logic [31:0] state);
  int status;
  longint start = $time;
  host_write(FLASH_COMMAND, 32'(op), status);
  if (status != ST_OK) fail_in(flash_test, $sformatf("%s: command %0d answered status %0d", what, op, status));
  flash_poll(what, start, state);
endtask

task automatic flash_step(input string what, input logic [3:0] op);
  logic [31:0] state;
  flash_run(what, op, state);
  if (state[2:1] != 0) fail_in(flash_test, $sformatf("%s: flash status %08h after command %0d", what, state, op));
endtask

// Reads the flash status byte until the write in progress ends
task automatic flash_wait_write(input string what, output logic [7:0] flash_status);
  logic [31:0] data;
  int status, tries = 0;
  do begin
    flash_step(what, FLASH_READ_STATUS);
    host_read(FLASH_RESULT, data, status);
    tries++;
  end while (status == ST_OK && data[0] && tries < 40);
  flash_status = data[7:0];
  if (status != ST_OK || data[0])
    fail_in(flash_test, $sformatf("%s: flash still writing after %0d status reads (%08h)", what, tries, data));
endtask

// The length register holds 19 from the read before
task automatic flash_refused(input string what, input logic [23:0] addr, input logic [3:0] op);
  logic [31:0] state;
  int status, selects_before;
  host_write(FLASH_ADDRESS, 32'(addr), status);
  selects_before = selects;
  flash_run(what, op, state);
  if (state[2:0] != 3'b010)
    fail_in(flash_test, $sformatf("%s: flash status %08h, expected refused", what, state));
  if (selects != selects_before) fail_in(flash_test, $sformatf("%s: the flash was selected", what));
endtask

// Waits for the MDIO frame started at started. Its 64 MDC periods are counted at the pin.
task automatic mdio_finish(input string what, input longint started, output logic [31:0] state);
  int status;
  do host_read(MDIO_STATUS, state, status);
  while (status == ST_OK && state[0] && $time - started < 2 * MDIO_FRAME_PS);
  if (status != ST_OK || state[0])
    fail_in(mdio_test, $sformatf("%s: MDIO still busy %0d us after the command", what, ($time - started) / 1_000_000));
endtask

task automatic mdio_start(input string what, input logic [31:0] command, output longint started);
  int status;
  host_write(MDIO_COMMAND, command, status);
  started = $time;
  if (status != ST_OK) fail_in(mdio_test, $sformatf("%s: command answered status %0d", what, status));
endtask

// The page buffer's SECDED code is {parity, check[4:0], data[7:0]} in bits 13:0 of a block
// RAM word, so a flip of data bits is planted straight into the RAM model.
task automatic plant_buffer_flips(input int byte_index, input logic [7:0] bits);
  dut.core.host.flash.buffer.mem[byte_index] = dut.core.host.flash.buffer.mem[byte_index] ^ {10'd0, bits};
endtask

task automatic flash_mdio();
  logic [31:0] data, state, pattern [$], readback [$];
  logic [7:0]  flash_status;
  int          status, edges_before, programs_before, selects_before;
  longint      started;
  logic [23:0] sector = 24'h012000, page = 24'h012340;

  flash_test = add_test("flash");
  mdio_test = add_test("mdio");
  $display("[%0t ps] TEST flash and mdio", $time);
  edges_before = mdc_edges;

  // MDIO registers, then a write frame in the background
  host_read_block(MDIO_COMMAND, 4, readback, status);
  if (status != ST_OK || readback.size() != 4 || readback[0] != 0 || readback[1] != 0 || readback[2] != 0 ||
      readback[3] != 1)
    fail_in(mdio_test, $sformatf("MDIO words after reset: status %0d, %p", status, readback));
  expect_answer(mdio_test, "read data", 1'b1, MDIO_DATA, 32'h1, ST_BAD_ADDRESS);
  expect_answer(mdio_test, "status", 1'b1, MDIO_STATUS, 32'h1, ST_BAD_ADDRESS);
  host_write(MDIO_PHY, 32'(PHY_STRAP), status);
  mdio_start("write frame", 32'h0111_A5C3, started);
  host_read_block(MDIO_COMMAND, 4, readback, status);
  if (status != ST_OK || readback.size() != 4 || readback[0] != 32'h0111_A5C3 || readback[2] != 1 ||
      readback[3] != 32'(PHY_STRAP))
    fail_in(mdio_test, $sformatf("MDIO words during the write frame: status %0d, %p", status, readback));
  expect_answer(mdio_test, "command during a frame", 1'b1, MDIO_COMMAND, 32'h0011_0000, ST_UNAVAILABLE);
  expect_answer(mdio_test, "PHY address during a frame", 1'b1, MDIO_PHY, 32'h9, ST_UNAVAILABLE);

  // Flash registers after reset, bad addresses and the JEDEC ID
  host_read_block(FLASH_COMMAND, 6, readback, status);
  if (status != ST_OK || readback.size() != 6 || readback[0] != 0 || readback[1] != 0 || readback[2] != 0 ||
      readback[3] != 0 || readback[4] != 0 || readback[5] != 1)
    fail_in(flash_test, $sformatf("flash words after reset: status %0d, %p", status, readback));
  expect_answer(flash_test, "status word", 1'b1, FLASH_STATUS, 32'h0, ST_BAD_ADDRESS);
  expect_answer(flash_test, "unused word", 1'b0, 32'h090, 32'h0, ST_BAD_ADDRESS);
  flash_step("JEDEC ID", FLASH_READ_ID);
  expect_word(flash_test, "JEDEC ID", FLASH_RESULT, 32'(FLASH_ID));

  // Sector erase
  for (int i = 0; i < 64; i += 8) flash_chip.memory[int'(sector) + 32'h800 + i] = 8'h00;
  host_write(FLASH_ADDRESS, 32'(sector), status);
  flash_step("write enable", FLASH_WRITE_ENABLE);
  flash_step("status", FLASH_READ_STATUS);
  expect_word(flash_test, "status after the write enable", FLASH_RESULT, 32'h02);
  flash_step("sector erase", FLASH_ERASE_SECTOR);
  flash_wait_write("sector erase", flash_status);
  for (int i = 0; i < 64; i += 8)
    if (flash_chip.peek(int'(sector) + 32'h800 + i) != 8'hFF)
      fail_in(flash_test, $sformatf("byte %06h not erased", int'(sector) + 32'h800 + i));

  mdio_finish("write frame", started, state);
  if (state != 0) fail_in(mdio_test, $sformatf("status %08h after the write frame", state));
  if (phy_chip.write_frames != 1 || phy_chip.registers[17] != 16'hA5C3)
    fail_in(mdio_test, $sformatf("PHY saw %0d write frames, register 17 holds %04h", phy_chip.write_frames,
                                 phy_chip.registers[17]));
  mdio_start("read frame", 32'h0011_0000, started);

  // Page program of 16 bytes, with the busy answers while it runs
  for (int k = 0; k < 4; k++) pattern.push_back(32'h1357_9BDF ^ (32'h0101_0101 * k) ^ {k[7:0], 24'h0});
  host_write_block(FLASH_BUFFER, pattern, status);
  if (status != ST_OK) fail_in(flash_test, $sformatf("page buffer write answered status %0d", status));
  host_write(FLASH_ADDRESS, 32'(page), status);
  host_write(FLASH_LENGTH, 32'd15, status);
  flash_step("write enable", FLASH_WRITE_ENABLE);
  programs_before = opcode_count(8'h02);
  started = $time;
  host_write(FLASH_COMMAND, 32'(FLASH_PROGRAM), status);
  if (status != ST_OK) fail_in(flash_test, $sformatf("program answered status %0d", status));
  expect_answer(flash_test, "address during a program", 1'b1, FLASH_ADDRESS, 32'h0, ST_UNAVAILABLE);
  expect_answer(flash_test, "page buffer during a program", 1'b0, FLASH_BUFFER, 32'h0, ST_UNAVAILABLE);
  flash_poll("program", started, state);
  if (state[2:0] != 0) fail_in(flash_test, $sformatf("flash status %08h after a program", state));
  flash_wait_write("program", flash_status);
  if (flash_status[1] != 1'b0) fail_in(flash_test, $sformatf("write enable latch still set after the program (%02h)", flash_status));
  for (int i = 0; i < 16; i++)
    if (flash_chip.peek(int'(page) + i) != pattern[i / 4][8 * (i % 4) +: 8])
      fail_in(flash_test, $sformatf("flash byte %06h holds %02h after the program, expected %02h", int'(page) + i,
                                    flash_chip.peek(int'(page) + i), pattern[i / 4][8 * (i % 4) +: 8]));
  if (opcode_count(8'h02) != programs_before + 1 || opcode_count(8'h20) != 1)
    fail_in(flash_test, $sformatf("%0d programs and %0d sector erases sent", opcode_count(8'h02) - programs_before,
                                  opcode_count(8'h20)));

  // Read back into the buffer, four erased bytes past the program
  readback = {};
  for (int k = 0; k < 5; k++) readback.push_back(32'hDEAD_0000 | k);
  host_write_block(FLASH_BUFFER, readback, status);
  host_write(FLASH_LENGTH, 32'd19, status);
  flash_step("read", FLASH_READ);
  host_read_block(FLASH_BUFFER, 5, readback, status);
  if (status != ST_OK || readback.size() != 5) fail_in(flash_test, $sformatf("page buffer read answered status %0d", status));
  else begin
    for (int k = 0; k < 4; k++)
      if (readback[k] != pattern[k]) fail_in(flash_test, $sformatf("buffer word %0d reads %08h after the read, expected %08h", k,
                                                                   readback[k], pattern[k]));
    if (readback[4] != 32'hFFFF_FFFF) fail_in(flash_test, $sformatf("erased bytes read %08h", readback[4]));
  end

  mdio_finish("read frame", started, state);
  if (state != 0) fail_in(mdio_test, $sformatf("status %08h after the read frame", state));
  expect_word(mdio_test, "read data", MDIO_DATA, 32'h0000_A5C3);
  host_write(MDIO_PHY, 32'h9, status);
  mdio_start("read frame to an absent PHY", 32'h0002_0000, started);

  // Refused commands send nothing
  flash_refused("program across a page", page + 24'hB8, FLASH_PROGRAM);
  flash_refused("erase of the golden image", 24'h400000, FLASH_ERASE_SECTOR);
  flash_refused("erase of the jump table block", 24'hFF8000, FLASH_ERASE_BLOCK);
  flash_refused("command 9", 24'hFF8000, 4'd9);
  host_write(FLASH_PROTECT, 32'h0, status);
  expect_word(flash_test, "protect cleared", FLASH_PROTECT, 32'h0);
  host_write(FLASH_PROTECT, 32'h1, status);

  // One corrected byte and one uncorrectable byte in the page buffer. The program from it
  // sends nothing, so the write enable latch stays set.
  plant_buffer_flips(0, 8'h01);
  expect_word(flash_test, "single error in byte 0", FLASH_BUFFER, pattern[0]);
  plant_buffer_flips(5, 8'h03);
  expect_answer(flash_test, "double error in byte 5", 1'b0, FLASH_BUFFER + 1, 32'h0, ST_ECC);
  host_write(FLASH_ADDRESS, 32'(page + 24'h40), status);
  host_write(FLASH_LENGTH, 32'd7, status);
  flash_step("write enable", FLASH_WRITE_ENABLE);
  selects_before = selects;
  flash_run("program from a bad buffer", FLASH_PROGRAM, state);
  if (state[2:0] != 3'b100) fail_in(flash_test, $sformatf("flash status %08h after a program from a bad buffer", state));
  if (selects != selects_before) fail_in(flash_test, "the flash was selected for a program from a bad buffer");
  flash_step("status", FLASH_READ_STATUS);
  expect_word(flash_test, "write enable latch kept", FLASH_RESULT, 32'h02);
  flash_step("write disable", FLASH_WRITE_DISABLE);
  if (flash_chip.write_enable) fail_in(flash_test, "write enable latch set after the write disable");
  host_write(FLASH_BUFFER + 1, pattern[1], status);

  // The flash model's own checks and the clock
  if (flash_chip.protocol_errors != 0 || flash_chip.rejected != 0 || flash_chip.aborted != 0 || flash_chip.ignored != 0)
    fail_in(flash_test, $sformatf("flash model: %0d protocol errors, %0d rejected, %0d aborted, %0d ignored",
                                  flash_chip.protocol_errors, flash_chip.rejected, flash_chip.aborted, flash_chip.ignored));
  if (sck_periods == 0 || sck_wrong != 0)
    fail_in(flash_test, $sformatf("%0d of %0d flash clock periods are not 100 ns", sck_wrong, sck_periods));

  mdio_finish("read frame to an absent PHY", started, state);
  if (state != 32'h2) fail_in(mdio_test, $sformatf("status %08h after a read from an absent PHY", state));
  expect_word(mdio_test, "read data from an absent PHY", MDIO_DATA, 32'h0000_FFFF);
  host_write(MDIO_PHY, 32'(PHY_STRAP), status);
  if (phy_chip.read_frames != 1 || phy_chip.frame_errors != 0)
    fail_in(mdio_test, $sformatf("PHY saw %0d read frames and %0d frame errors", phy_chip.read_frames, phy_chip.frame_errors));
  if (mdc_edges - edges_before != 3 * 64 || mdc_wrong != 0)
    fail_in(mdio_test, $sformatf("%0d MDC periods in three frames, %0d of them not 500 ns", mdc_edges - edges_before, mdc_wrong));
endtask
`endif
