// MID-RUN CONFIGURATION CHANGE
// The case's base configuration is loaded where it differs, its changes are staged under a
// hold, and the apply names the tag of the change event while the case events play.
// config_change takes the cut, pileup, ceiling and weight change of +change_case, and
// config_distances the core_d2 and iso_d2 change of +distance_case.
localparam logic [31:0] REG_APPLY  = 32'h0000_010F;
localparam int APPLY_AHEAD = 10;                  // frames between the apply and its event

task automatic config_change(input string name, input string change_dir, input bit apply_early,
                             output logic [31:0] old_addr [$], output logic [31:0] old_data [$]);
  int          fd, errors, status, change_event, apply_event, line_number;
  string       line, fields[$];
  logic [31:0] change_addr [$], change_data [$];
  longint      start_frame;

  begin_test(name);
  if (!host_up) begin
    fail("not run, the host port did not answer");
    return;
  end
  old_addr = {};
  old_data = {};
  if (change_dir == "") begin
    fail("no case directory given");
    return;
  end

  // Case files
  errors = read_config({change_dir, "/config.txt"});
  errors += read_lanes({change_dir, "/lanes.txt"});
  if (errors == 0) errors += read_expected({change_dir, "/expected.txt"});
  change_event = -1;
  line_number = 0;
  fd = $fopen({change_dir, "/changes.txt"}, "r");
  if (fd == 0) errors++;
  else begin
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split(line, fields);
      if (fields.size() == 0 || fields[0].getc(0) == "#") continue;
      if (fields.size() != 3 || (change_event >= 0 && dec(fields[0], errors) != change_event)) begin
        $display("ERROR: changes.txt:%0d: cannot parse, or a second change event", line_number);
        errors++;
        continue;
      end
      change_event = dec(fields[0], errors);
      change_addr.push_back(hex32(fields[1], errors));
      change_data.push_back(hex32(fields[2], errors));
    end
    $fclose(fd);
  end
  if (change_event < APPLY_AHEAD || change_event >= n_events) errors++;
  if (errors != 0) begin
    fail($sformatf("%0d errors in the case files of %s", errors, change_dir));
    return;
  end

  // Base configuration
  foreach (config_addr[i])
    if (!config_value.exists(config_addr[i]) || config_value[config_addr[i]] != config_data[i]) begin
      host_write(config_addr[i], config_data[i], status);
      if (status != ST_OK) fail($sformatf("write at %08h answered status %0d", config_addr[i], status));
      config_value[config_addr[i]] = config_data[i];
    end

  // Staged words, then the events, then the apply
  host_write(REG_APPLY, 32'h100, status);
  if (status != ST_OK) fail($sformatf("hold answered status %0d", status));
  foreach (change_addr[i]) begin
    host_write(change_addr[i], change_data[i], status);
    if (status != ST_OK) fail($sformatf("staged write at %08h answered status %0d", change_addr[i], status));
  end

  // An apply for the event before the change is a bad input that must fail
  apply_event = apply_early ? change_event - 1 : change_event;
  start_frame = schedule(0, n_events, REWARM_FRAMES);
`ifndef TB_STANDIN
`ifndef TB_NETLIST
  if ($test$plusargs("tb_fault=engine_d2")) fork d2_in_adds(start_frame); join_none
`endif
`endif
  wait_frame(start_frame + apply_event - APPLY_AHEAD);
  host_write(REG_APPLY, 32'h10 | 32'(apply_event % 16), status);
  if (status != ST_OK) fail($sformatf("apply answered status %0d", status));
  $display("[%0t ps] apply for event %0d written at input frame %0d", $time, apply_event, frame_now());

`ifndef TB_STANDIN
  // The copy-busy bit stays set until the result words are swapped, one event after the change
  begin
    logic [31:0] data = 32'h2;
    longint      applied_frame;
    while (data[1] && frame_now() < start_frame + apply_event + 8) begin
      host_read(32'h0000_0002, data, status);
      if (status != ST_OK) fail($sformatf("status read answered status %0d", status));
    end
    applied_frame = frame_now();
    if (data[1] || applied_frame < start_frame + apply_event)
      fail($sformatf("copy busy cleared at input frame %0d, change event starts at frame %0d", applied_frame,
                     start_frame + apply_event));
  end
`endif

  wait_outputs(start_frame, n_events);
  check_played(start_frame, n_events);
  foreach (change_addr[i]) begin
    old_addr.push_back(change_addr[i]);
    old_data.push_back(config_value.exists(change_addr[i]) ? config_value[change_addr[i]] : register_default(change_addr[i]));
    config_value[change_addr[i]] = change_data[i];
  end
endtask

`ifndef TB_STANDIN
`ifndef TB_NETLIST
// +tb_fault=engine_d2 changes core_d2 at the engine array for two cycles inside the adds of a
// seed of engine 0 in the second event of a play, which the array's settings check must stop
task automatic d2_in_adds(input longint start_frame);
  logic [3:0] core_d2;
  wait_frame(start_frame + 2);
  do @(posedge dut.clk_proc); while (!dut.core.engines.engine[0].unit.at[5]);
  #1;
  core_d2 = dut.core.engines.distance[3:0];
  force dut.core.engines.distance = {dut.core.engines.distance[7:4], core_d2 + 4'd1};
  repeat (2) @(posedge dut.clk_proc);
  #1;
  release dut.core.engines.distance;
  $display("[%0t ps] core_d2 of the engine array forced to %0d for two cycles inside the adds", $time, core_d2 + 4'd1);
endtask
`endif
`endif

// Stages words under a hold and ends the hold with a write that names no tag, which applies
// them at the next event boundary
task automatic release_hold(input logic [31:0] addr [$], input logic [31:0] data [$]);
  logic [31:0] value;
  int          status;
  longint      start;

  host_write(REG_APPLY, 32'h100, status);
  if (status != ST_OK) fail($sformatf("hold answered status %0d", status));
  foreach (addr[i]) begin
    host_write(addr[i], data[i], status);
    if (status != ST_OK) fail($sformatf("staged write at %08h answered status %0d", addr[i], status));
  end
  start = frame_now();
  host_write(REG_APPLY, 32'h0, status);
  if (status != ST_OK) fail($sformatf("release answered status %0d", status));
  value = 32'h2;
  while (value[1] && frame_now() < start + 4) host_read(32'h0000_0002, value, status);
  if (value[1]) fail($sformatf("copy busy still set %0d frames after the release", frame_now() - start));
  host_read(REG_APPLY, value, status);
  if (status != ST_OK || value != 0) fail($sformatf("apply register reads %08h status %0d after the release", value, status));
  foreach (addr[i]) begin
    host_read(addr[i], value, status);
    if (status != ST_OK || value != (data[i] & register_mask(addr[i])))
      fail($sformatf("%08h reads %08h status %0d after the release, expected %08h", addr[i], value, status, data[i]));
    config_value[addr[i]] = data[i];
  end
endtask
