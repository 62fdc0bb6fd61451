// TABLE WORDS, SECDED AND SCRUB
// Zero frames push zero quiet sums, so after 15 of them every history word reads zero.
// Single and double errors are planted into the table RAM models by hierarchy, and the
// scrubber's word index is moved by writing all three copies of its state, because the
// scrubber reaches the history 15.4 ms after a reset, far beyond a shard.
`ifndef TB_STANDIN
localparam logic [31:0] HISTORY_BASE     = 32'h0002_0000;
localparam logic [31:0] REG_STATUS       = 32'h0000_0002;
localparam logic [31:0] REG_SCRUB_ENABLE = 32'h0000_0004;
localparam logic [31:0] SCRUB_COUNTS     = 32'h0000_0300;  // corrected, uncorrectable, passes, host corrected
localparam int SCRUB_WORD_PS   = 10_000_000;
localparam int GAIN_WORDS      = 1536;
localparam int HISTORY_ENTRIES = 15;
localparam int SCRUB_INDEX_LSB = 48;                        // index[10:0] in the scrub pacer's state word
localparam logic [31:0] SCRUB_GAIN_WORD = 32'h4A0;          // lane 24 cell 32, table 12 word 32

int tables_test = -1;

// A history word {region, group, entry} lies in table {region[2], region[0]} at word
// {region[1], group, entry}, and a gain word i in table i / 96 at word i mod 96. Codes are
// {parity, check[4:0], data}, so data bit j is RAM bit j.
function automatic logic [25:0] history_code(input logic [7:0] word);
  logic [8:0] local_word = {1'b0, word[6], word[4:0]};
  case ({word[7], word[5]})
    2'd0:    return dut.core.pileup_unit.g_table[0].arbiter.ram.mem[local_word];
    2'd1:    return dut.core.pileup_unit.g_table[1].arbiter.ram.mem[local_word];
    2'd2:    return dut.core.pileup_unit.g_table[2].arbiter.ram.mem[local_word];
    default: return dut.core.pileup_unit.g_table[3].arbiter.ram.mem[local_word];
  endcase
endfunction

task automatic set_history_code(input logic [7:0] word, input logic [25:0] code);
  logic [8:0] local_word = {1'b0, word[6], word[4:0]};
  case ({word[7], word[5]})
    2'd0:    dut.core.pileup_unit.g_table[0].arbiter.ram.mem[local_word] = code;
    2'd1:    dut.core.pileup_unit.g_table[1].arbiter.ram.mem[local_word] = code;
    2'd2:    dut.core.pileup_unit.g_table[2].arbiter.ram.mem[local_word] = code;
    default: dut.core.pileup_unit.g_table[3].arbiter.ram.mem[local_word] = code;
  endcase
endtask

function automatic logic [17:0] gain_code();
  return dut.core.gains.g_table[SCRUB_GAIN_WORD / 96].ram.mem[SCRUB_GAIN_WORD % 96];
endfunction

task automatic set_gain_code(input logic [17:0] code);
  dut.core.gains.g_table[SCRUB_GAIN_WORD / 96].ram.mem[SCRUB_GAIN_WORD % 96] = code;
endtask

// The scrub index is moved only while scrubbing is off and no scrub request is waiting
task automatic move_scrubber(input int index);
  @(negedge dut.clk_ctrl);
  dut.core.host.scrub.state_reg.flop0.q[SCRUB_INDEX_LSB +: 11] = 11'(index);
  dut.core.host.scrub.state_reg.flop1.q[SCRUB_INDEX_LSB +: 11] = 11'(index);
  dut.core.host.scrub.state_reg.flop2.q[SCRUB_INDEX_LSB +: 11] = 11'(index);
  #1;
  if (dut.core.host.scrub.state.index != 11'(index) || dut.core.host.scrub.state.waiting)
    fail_in(tables_test, $sformatf("scrub index %0d (waiting %0b) after moving it to %0d",
                                   dut.core.host.scrub.state.index, dut.core.host.scrub.state.waiting, index));
endtask

function automatic bit all_zero(input logic [31:0] words [$]);
  foreach (words[i]) if (words[i] != 0) return 1'b0;
  return 1'b1;
endfunction

// Waits until no scrub request is waiting, or until the scrubber has left a word
task automatic wait_scrub_idle();
  longint start = $time;
  while (dut.core.host.scrub.state.waiting && $time - start < 64'd2 * SCRUB_WORD_PS) #(64'd100_000);
  if (dut.core.host.scrub.state.waiting) fail_in(tables_test, "scrub request still waiting after two intervals");
endtask

task automatic wait_scrub_past(input int index);
  longint start = $time;
  while (dut.core.host.scrub.state.index == 11'(index) && $time - start < 64'd2 * SCRUB_WORD_PS) #(64'd100_000);
  if (dut.core.host.scrub.state.index == 11'(index))
    fail_in(tables_test, $sformatf("scrubber still at word %0d after two intervals", index));
endtask

task automatic set_scrub(input bit enable);
  int status;
  host_write(REG_SCRUB_ENABLE, 32'(enable), status);
  if (status != ST_OK) fail_in(tables_test, $sformatf("scrub enable write answered status %0d", status));
endtask

task automatic read_scrub_counts(output logic [31:0] counts [$]);
  logic [31:0] proc_counts [$];
  int status;
  host_read_block(SCRUB_COUNTS, 4, counts, status);
  if (status != ST_OK || counts.size() != 4) fail_in(tables_test, $sformatf("counters at 300 answered status %0d", status));
  host_read_block(PROC_COUNTERS + 4, 2, proc_counts, status);
  if (status != ST_OK || proc_counts.size() != 2) fail_in(tables_test, $sformatf("processing counters answered status %0d", status));
  counts = {counts, proc_counts};
  while (counts.size() < 6) counts.push_back('x);
endtask

// Counts in order: scrub corrected, scrub uncorrectable, passes, host corrected, and the
// processing counters of scrub corrections and uncorrectable scrub words
task automatic expect_counts(input string what, input logic [31:0] earlier [$], input int corrected,
                             input int uncorrectable, input int host_corrected);
  logic [31:0] later [$];
  int want [6];
  string name [6] = '{"scrub corrected", "scrub uncorrectable", "scrub passes", "host reads corrected",
                      "processing scrub corrected", "processing scrub uncorrectable"};
  want = '{corrected, uncorrectable, 0, host_corrected, corrected, uncorrectable};
  read_scrub_counts(later);
  for (int i = 0; i < 6; i++)
    if (later[i] - earlier[i] != want[i])
      fail_in(tables_test, $sformatf("%s: %s rose by %0d, expected %0d", what, name[i], later[i] - earlier[i], want[i]));
endtask

task automatic expect_table(input string what, input logic [31:0] addr, input logic [31:0] want, input int want_status);
  logic [31:0] data;
  int status;
  host_read(addr, data, status);
  if (status != want_status || (want_status == ST_OK && data != want))
    fail_in(tables_test, $sformatf("%s: %05h reads %08h status %0d, expected %08h status %0d", what, addr, data, status,
                                   want, want_status));
endtask

task automatic table_checks();
  logic [31:0] words [$], counts [$], gain;
  logic [25:0] code;
  logic [17:0] gain_clean;
  int          status, entry, pointer;
  longint      start_frame = frame_now();
  bit          double_fault = $test$plusargs("tb_fault=tables");

  tables_test = add_test("tables");
  $display("[%0t ps] TEST tables", $time);
  read_scrub_counts(counts);

  // A gain word with a single error, with scrubbing off and then on
  gain = config_value.exists(GAIN_BASE + SCRUB_GAIN_WORD) ? config_value[GAIN_BASE + SCRUB_GAIN_WORD] & 32'hFFF : 0;
  set_scrub(1'b0);
  expect_table("status with scrubbing off", REG_STATUS, 32'h1, ST_OK);
  wait_scrub_idle();
  gain_clean = gain_code();
  set_gain_code(gain_clean ^ (double_fault ? 18'h11 : 18'h10));
  expect_table("gain word with a single error", GAIN_BASE + SCRUB_GAIN_WORD, gain, ST_OK);
  move_scrubber(int'(SCRUB_GAIN_WORD));
  #(64'd12 * SCRUB_WORD_PS / 10);
  expect_table("scrub corrections while scrubbing is off", SCRUB_COUNTS, counts[0], ST_OK);
  if (gain_code() == gain_clean) fail_in(tables_test, "gain word repaired while scrubbing is off");
  set_scrub(1'b1);
  expect_table("status with scrubbing on", REG_STATUS, 32'h5, ST_OK);
  wait_scrub_past(int'(SCRUB_GAIN_WORD));
  expect_table("scrub corrections", SCRUB_COUNTS, counts[0] + 1, ST_OK);
  if (gain_code() != gain_clean) fail_in(tables_test, $sformatf("gain word code %05h after the scrub, expected %05h", gain_code(), gain_clean));
  expect_table("scrubbed gain word", GAIN_BASE + SCRUB_GAIN_WORD, gain, ST_OK);
  set_gain_code(gain_clean);                        // no bad gain left for later tests after a failed scrub

  // History reads after 15 pushes of zero frames, entry 15 refused
  wait_frame(start_frame + HISTORY_ENTRIES + 1);
  host_read_block(HISTORY_BASE, HISTORY_ENTRIES, words, status);
  if (status != ST_OK || words.size() != HISTORY_ENTRIES || !all_zero(words))
    fail_in(tables_test, $sformatf("history of region 0 EM answered status %0d with %p", status, words));
  host_read_block(HISTORY_BASE + 32'hFE, 2, words, status);
  if (status != ST_BAD_ADDRESS || words.size() != 1 || !all_zero(words))
    fail_in(tables_test, $sformatf("entries 14 and 15 of region 7 HAD answered status %0d with %p", status, words));

  // A host write lands on the entry pushed last, which the next push reaches 14 events later
  pointer = int'(dut.core.pileup_unit.pointer[0]);
  entry = (pointer + HISTORY_ENTRIES - 1) % HISTORY_ENTRIES;
  start_frame = frame_now();
  host_write(HISTORY_BASE + entry, 32'h5_A5A5, status);
  if (status != ST_OK) fail_in(tables_test, $sformatf("history write answered status %0d", status));
  expect_table("written entry", HISTORY_BASE + entry, 32'h5_A5A5, ST_OK);
  code = history_code(8'(entry));
  set_history_code(8'(entry), code ^ (double_fault ? 26'h9 : 26'h8));
  expect_table("entry with a single error", HISTORY_BASE + entry, 32'h5_A5A5, ST_OK);
  set_history_code(8'(entry), code ^ 26'h3);
  expect_table("entry with a double error", HISTORY_BASE + entry, 0, ST_ECC);

  // Entry 15 of region 0 EM with a single error and of region 0 HAD with a double error,
  // which only the scrubber reaches
  set_scrub(1'b0);
  wait_scrub_idle();
  code = history_code(8'h0F);
  set_history_code(8'h0F, code ^ 26'h100);
  move_scrubber(GAIN_WORDS + 32'h0F);
  set_scrub(1'b1);
  wait_scrub_past(GAIN_WORDS + 32'h0F);
  if (history_code(8'h0F) != code) fail_in(tables_test, "entry 15 of region 0 EM not repaired by the scrub");
  set_scrub(1'b0);
  wait_scrub_idle();
  code = history_code(8'h1F);
  set_history_code(8'h1F, code ^ 26'h300);
  move_scrubber(GAIN_WORDS + 32'h1F);
  set_scrub(1'b1);
  wait_scrub_past(GAIN_WORDS + 32'h1F);
  expect_counts("gain and history scrub", counts, 2, 1, 2);
  if (history_code(8'h1F) != (code ^ 26'h300)) fail_in(tables_test, "uncorrectable entry 15 of region 0 HAD rewritten");
  set_history_code(8'h1F, code);
  wait_frame(start_frame + HISTORY_ENTRIES + 1);
  expect_table("written entry after its next push", HISTORY_BASE + entry, 0, ST_OK);

  // The counter clear command empties the lane and global counters, and a write clears a
  // processing counter
  host_write(REG_COMMAND, 32'h3, status);
  if (status != ST_OK) fail_in(tables_test, $sformatf("counter clear answered status %0d", status));
  host_read_block(SCRUB_COUNTS, 4, words, status);
  if (status != ST_OK || words.size() != 4 || !all_zero(words))
    fail_in(tables_test, $sformatf("scrub and host counters after the clear: status %0d, %p", status, words));
  for (int k = 0; k < N_LANES; k += 7) begin
    host_read_block(REG_LANE_BASE + 8 * k + 1, 5, words, status);
    if (status != ST_OK || words.size() != 5 || !all_zero(words))
      fail_in(tables_test, $sformatf("lane %0d counters after the clear: status %0d, %p", k, status, words));
  end
  host_read_block(32'h308, 8, words, status);
  if (status != ST_OK || words.size() != 8 || !all_zero(words))
    fail_in(tables_test, $sformatf("global counters after the clear: status %0d, %p", status, words));
  host_write(PROC_COUNTERS + 4, 32'h0, status);
  expect_table("processing counter 4 after its clear", PROC_COUNTERS + 4, 0, ST_OK);
endtask
`endif
