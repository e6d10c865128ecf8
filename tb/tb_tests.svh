// ============================================================================
// tb_tests.svh    Test sequences and the end of a run
// ============================================================================

`ifndef TB_CASES
`define TB_CASES "tests/cases/"
`endif

longint watchdog_ns = 60000;

// ----------------------------------------------------------------------------
// Start of every run
// ----------------------------------------------------------------------------

initial begin
  void'($value$plusargs("test=%s", test));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("period_ns=%f", period_ns));
  lfsr = 32'h1234567 ^ 32'(seed);
  clear_scripts();
  split_names(test, names);
  watchdog_ns = 20000 + longint'(TABLE_INIT_CYCLES * period_ns);
  foreach (names[i]) watchdog_ns += longint'(run_cycles(names[i]) * period_ns);

  // Resets released apart, each off the others' edges
  #(20.3);
  rst_reg_n = 1'b1;
  #(4.1);
  rst_tod_n = 1'b1;
  #(7.45);
  rst_core_n = 1'b1;
  in_core_reset = 1'b0;
  release_cycle = cycle;

  prelude();
  foreach (names[i]) begin
    $display("NOTE test %s from k=%0d", names[i], k_now);
    if (!scripted(names[i])) table_fresh = 0;
    case (names[i])
      "workload":   test_workload();
      "reset_core": test_reset_core();
      "reset_reg":  test_reset_reg();
      "reset_tod":  test_reset_tod();
      "step_gate":  test_step_gate();
      "back_to_back": begin
        gen_class_list = '{0, 7, 5, 7, 5};
        test_back_to_back();
      end
      "back_to_back_four": begin
        gen_class_list = '{7, 6, 5, 4};
        test_back_to_back();
      end
      "length_fifo": test_length_fifo();
      "residue_wait": test_residue_wait();
      "read_again": test_read_again();
      "residue_clear": test_residue_clear();
      "block_reset_core": test_block_reset_core();
      "block_reset_reg": test_block_reset_reg();
      "block_reset_tod": test_block_reset_tod();
      "block_timing": test_block_timing();
      "ready_at_reset": test_ready_at_reset();
      "idle_at_reset": test_idle_at_reset();
      "short_core_reset": test_short_core_reset();
      "table_flood": test_table_flood();
      "table_share_read": test_table_share_read();
      "table_share_write": test_table_share_write();
      "latency_list": test_latency_list();
      "latency_random": test_latency_random();
      "priority": test_priority("priority", 20000);
      "priority_long": test_priority("priority_long", 50000);
      "rate_in_turn": test_rate_in_turn();
      "rate_from_reset": test_rate_from_reset();
      "rate_reset_most": test_rate_reset_most();
      "rate_reset_strict": test_rate_reset_strict();
      "pad_tail": test_pad_tail();
      "pad_tail_random": test_pad_tail_random();
      "pad_keep": test_pad_keep();
      "pad_clash": test_pad_clash();
      "chain_tail": test_chain_tail();
      "pad_selected": test_pad_selected();
      "pad_clash_rows": test_pad_clash_rows();
      "pad_removed_random": test_pad_removed_random();
      "cut_chain_rows": test_cut_chain_rows();
      "late_pair_order": test_late_pair_order();
      "trim_gates": test_trim_gates();
      default: begin
        if (scripted(names[i])) begin
          start_script(names[i]);
          run_script();
        end else begin
          fail($sformatf("no test named %s", names[i]));
        end
      end
    endcase
  end
  finish_run();
end

initial begin
  #1;
  #(watchdog_ns * 1.0);
  fail($sformatf("watchdog: %s still running after %0d ns", test, watchdog_ns));
  $display("NOTE scripts at register %0d (%0d waiting), transmit %0d, receive %0d, expectations %0d and %0d, time of day %0d",
           reg_done, reg_queue.size(), tx_ptr, rx_ptr, tx_expect_ptr, rx_expect_ptr, tod_ptr);
  finish_run();
end

longint release_cycle = 0;

// A run may name several directed tests, separated by commas, which follow
// each other after one prelude.
string names[$];

function automatic void split_names(input string list, ref string parts[$]);
  int from;
  parts.delete();
  from = 0;
  for (int i = 0; i <= list.len(); i++) begin
    if (i == list.len() || list[i] == ",") begin
      parts.push_back(list.substr(from, i - 1));
      from = i + 1;
    end
  end
endfunction

function automatic bit scripted(input string name);
  return name inside {"odd_frames", "schedule", "swap", "filter", "tx_errors", "rx_errors",
                      "time", "sync", "blocking"};
endfunction

// Planned length of each run in clk_core cycles, for the watchdog
function automatic longint run_cycles(input string name);
  case (name)
    "workload":   return 40000;
    "reset_core": return 16000;
    "reset_reg":  return 10000;
    "reset_tod":  return 10000;
    "step_gate":  return 40000;
    "back_to_back": return 8000;
    "back_to_back_four": return 8000;
    "length_fifo": return 20000;
    "residue_wait": return 20000;
    "read_again": return 40000;
    "residue_clear": return 12000;
    "block_reset_core": return 20000;
    "block_reset_reg": return 16000;
    "block_reset_tod": return 16000;
    "block_timing": return 60000;
    "ready_at_reset": return 4000;
    "idle_at_reset": return 4000;
    "short_core_reset": return 120000;
    "table_flood": return 30000;
    "table_share_read": return 60000;
    "table_share_write": return 60000;
    "latency_list": return 4000;
    "latency_random": return 10000;
    "priority": return 30000;
    "priority_long": return 70000;
    "rate_in_turn": return 30000;
    "rate_from_reset": return 30000;
    "rate_reset_most": return 30000;
    "rate_reset_strict": return 30000;
    "pad_tail": return 8000;
    "pad_tail_random": return 80000;
    "pad_keep": return 20000;
    "pad_clash": return 20000;
    "chain_tail": return 20000;
    "pad_selected": return 20000;
    "pad_clash_rows": return 20000;
    "pad_removed_random": return 120000;
    "cut_chain_rows": return 12000;
    "late_pair_order": return 6000;
    "trim_gates": return 90000;
    default:      return 40000 + TABLE_INIT_CYCLES;
  endcase
endfunction

task automatic clear_scripts();
  foreach (reg_ops[i]) reg_ops[i] = '0;
  foreach (value_sets[i]) value_sets[i] = '0;
  foreach (tx_ops[i]) tx_ops[i] = '0;
  foreach (tx_expect[i]) tx_expect[i] = '0;
  foreach (sync_table[i]) sync_table[i] = '0;
  foreach (gate_runs[i]) gate_runs[i] = '0;
  foreach (rx_ops[i]) rx_ops[i] = '0;
  foreach (rx_expect_ops[i]) rx_expect_ops[i] = '0;
  foreach (tod_ops[i]) tod_ops[i] = '0;
  foreach (signals[i]) signals[i] = 0;
  for (int q = 0; q < 8; q++) begin
    credits[q] = 0;
    credits_returned[q] = 0;
  end
endtask

task automatic load_scripts(input string name);
  string folder;
  folder = {`TB_CASES, name, "/"};
  $readmemh({folder, "reg.hex"}, reg_ops);
  $readmemh({folder, "sets.hex"}, value_sets);
  $readmemh({folder, "tx.hex"}, tx_ops);
  $readmemh({folder, "tx_expect.hex"}, tx_expect);
  $readmemh({folder, "sync.hex"}, sync_table);
  $readmemh({folder, "gates.hex"}, gate_runs);
  $readmemh({folder, "rx.hex"}, rx_ops);
  $readmemh({folder, "rx_expect.hex"}, rx_expect_ops);
  $readmemh({folder, "tod.hex"}, tod_ops);
endtask

// ----------------------------------------------------------------------------
// Prelude: identity, queue count and the first credits
// ----------------------------------------------------------------------------

task automatic prelude();
  logic [31:0] status;
  longint      start;
  while (!core_up) @(negedge clk_core);
  reg_read_check(A_ID, ID_VALUE);
  reg_read(A_STATUS, status);
  nq = int'(status[11:8]);
  if (nq < 4 || nq > 8) begin
    fail($sformatf("STATUS gives %0d queues", nq));
    nq = 8;
  end
  queue_segments = 2 * (256 / nq);
  class_base = 8 - nq;
  $display("NOTE %0d queues of %0d segments, R at clk_core edge %0d", nq, queue_segments,
           r_edge);
  start = k_now;
  while (!(credits_full() || k_now > start + 8 * 64 * 2 + 200)) @(negedge clk_core);
  if (!credits_full()) begin
    fail("the first credits of every queue were not all returned");
  end
  init_stream_table();
endtask

// Bits 31:30 of the stream table are undefined after power-up and scan
// shift, so every entry is written before any frame arrives: invalid, with
// bit 31 at 1 to clear BLOCKED. That is the model's entry after reset.
localparam int TABLE_INIT_CYCLES = 20000;
bit table_fresh = 0;

task automatic init_stream_table();
  for (int h = 0; h < 128; h++) begin
    table_write(h, 0, 0, 0, 0, 0);
  end
  table_fresh = 1;
endtask

// Low word of a stream entry, with the bench's view of it
function automatic logic [31:0] table_low(input int max_len, input int min_len, input int gate,
                                          input bit valid, input bit block_oversize,
                                          input bit clear = 1);
  return {clear, block_oversize, valid, 5'(gate), 12'(min_len), 12'(max_len)};
endfunction

task automatic table_write(input int handle, input int max_len, input int min_len,
                           input int gate, input bit valid, input bit block_oversize,
                           input bit clear = 1);
  reg_write_ok(A_TABLE + 16'(8 * handle),
               table_low(max_len, min_len, gate, valid, block_oversize, clear));
  tb_max_len[handle] = max_len;
  tb_min_len[handle] = min_len;
  tb_valid[handle] = valid;
  tb_block_oversize[handle] = block_oversize;
  if (clear) tb_blocked[handle] = 0;
endtask

// ----------------------------------------------------------------------------
// Scripted runs
// ----------------------------------------------------------------------------

// The scripts count edges from R, so each starts after a core reset, which
// leaves the stream table as written. A run may hold several scripts.
task automatic start_script(input string name);
  if (!table_fresh) begin
    init_stream_table();
  end
  table_fresh = 0;
  assert_core_reset();
  while (core_up) @(negedge clk_core);

  // Script engines back at their start, loaded while k is undefined
  gen_active = 0;
  gen_remaining = 0;
  rx_gen_active = 0;
  rx_gen_active_check = 0;
  peer_track = 0;
  tx_log_on = 0;
  reg_script_done = 0;
  reg_polls = 0;
  tx_ptr = 0;
  tx_script_done = 0;
  script_frame = -1;
  script_queue = 0;
  drain_deadline = -1;
  tx_expect_ptr = 0;
  tx_window_start = -1;
  tx_window_end = -1;
  tx_quiet_start = -1;
  tx_quiet_end = -1;
  first_flit_retry_k = -1;
  trim_check = 0;
  tx_rate_start = -1;
  tx_rate_end = -1;
  rx_rate_start = -1;
  rx_rate_end = -1;
  gate_ptr = 0;
  anchor = -1;
  anchor_low = -1;
  anchor_high = -1;
  anchor_wanted = 0;
  anchor_near = 0;
  anchor_count = 0;
  foreach (anchor_list[i]) anchor_list[i] = -1;
  rx_ptr = 0;
  rx_idle_left = 0;
  rx_script_done = 0;
  rx_expect_ptr = 0;
  rx_window_start = -1;
  rx_window_end = -1;
  tod_ptr = 0;
  tod_state = TOD_IDLE;
  tod_script_done = 0;
  tod_pps_edge = -1;
  tod_engine_on = 1;
  clear_scripts();
  load_scripts(name);
  wait_cycles(16);
  release_core_reset();
  while (!core_up) @(negedge clk_core);
  tx_mute = 1'b0;
  rx_mute = 1'b0;
  while (!(credits_full() || k_now > 8 * 64 * 2 + 200)) @(negedge clk_core);
  if (!credits_full()) begin
    fail($sformatf("%s: credits not all returned after the core reset", name));
  end
endtask

task automatic run_script();
  longint last;
  for (int i = 0; i < 4096; i++) begin
    reg_queue.push_back(reg_ops[i]);
    if (reg_ops[i][127:120] == R_END) break;
  end
  while (!(reg_script_done && tx_script_done && rx_script_done && tod_script_done
        && tx_expect[tx_expect_ptr][127:120] == X_END
        && rx_expect_ops[rx_expect_ptr][127:120] == Q_END)) @(negedge clk_reg);

  // The end operation stays at the head of the queue until it is removed here
  reg_queue.delete();
  last = k_now;
  while (!(k_now > tx_window_end && k_now > tx_quiet_end && k_now > rx_window_end)) begin
    @(negedge clk_core);
  end
  while (!((tx_drained() && credits_full()) || k_now > last + 3000)) @(negedge clk_core);
  if (!tx_drained()) begin
    fail("frames still expected at the end of the run");
    report_outstanding();
  end
  if (!credits_full()) begin
    for (int q = 0; q < nq; q++) begin
      if (credits[q] != queue_segments) begin
        fail($sformatf("queue %0d: the switch holds %0d of %0d credits at the end", q,
                       credits[q], queue_segments));
      end
    end
  end
endtask

// ----------------------------------------------------------------------------
// Common set-up
// ----------------------------------------------------------------------------

// Handles 0 to 15 pass every well-formed frame on open stream gates.
task automatic open_stream_table();
  for (int h = 0; h < RX_HANDLES; h++) begin
    table_write(h, 1538, 80, h, 1, 0);
    reg_write_ok(A_TABLE + 16'(8 * h + 4), 32'd0);
    rx_discards[h] = 0;
  end
endtask

task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk_core);
endtask

task automatic wait_k(input longint k);
  while (!(core_up && k_now >= k)) @(negedge clk_core);
endtask

// Frames and segments sent in full, with the queues then drained.
task automatic stop_traffic();
  gen_remaining = gen_frame_active ? 1 : 0;
  while (gen_frame_active) @(negedge clk_core);
  gen_remaining = 0;
  rx_gen_active = 0;
  while (rx_gen_in_frame) @(negedge clk_core);
endtask

task automatic wait_drained(input int limit);
  longint start;
  start = k_now;
  while (!(tx_drained() || k_now > start + limit)) @(negedge clk_core);
  if (!tx_drained()) begin
    fail("transmit queues did not drain");
    report_outstanding();
  end
  while (!(rx_expect.size() == 0 || k_now > start + limit)) @(negedge clk_core);
endtask

task automatic start_traffic();
  gen_class_mode = 8;
  gen_length_low = 80;
  gen_length_high = 1538;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_remaining = 1 << 30;
  gen_active = 1;
  rx_gen_latency = 1;
  rx_gen_active = 1;
  rx_gen_active_check = 1;
  peer_track = 1;
endtask

// One frame of a class on an idle bridge, placed so that no sync flit falls on
// its first slot. Its latency is measured.
task automatic isolated_frame(input int traffic_class, input int length);
  while (!(core_up && (k_now % 1024) > 64 && (k_now % 1024) < 900 && tx_drained())) begin
    @(negedge clk_core);
  end
  gen_class_mode = traffic_class;
  gen_length_low = length;
  gen_length_high = length;
  gen_latency = 1;
  gen_gap_max = 0;
  gen_remaining = 1;
  gen_active = 1;
  while (gen_remaining != 0) @(negedge clk_core);
  wait_drained(200);
  gen_latency = 0;
endtask

// ----------------------------------------------------------------------------
// workload
// ----------------------------------------------------------------------------

task automatic test_workload();
  longint window_start;
  int     lengths[8] = '{80, 1538, 150, 700, 1100, 215, 85, 1000};
  open_stream_table();
  window_start = k_now + 3000;
  window_start = window_start - (window_start % 1024) + 1024;
  tx_rate_start = window_start;
  tx_rate_end = window_start + 8192;
  tx_rate_name = "tx_gbps";
  rx_rate_start = window_start;
  rx_rate_end = window_start + 8192;
  tx_log_on = 1;
  start_traffic();
  wait_k(rx_rate_end + 10);
  stop_traffic();
  wait_drained(4000);
  for (int c = 0; c < 8; c++) begin
    isolated_frame(c, lengths[c]);
  end

  check_uncontended();
  check_counter(A_SYNC_TX, tx_syncs_seen, 1);
  check_counter(A_TX_FRAMES, tx_frames_seen, 0);
  check_counter(A_RX_FRAMES, rx_frames_sent, 0);
  check_counter(A_RX_ERRORS, 0, 0);
  check_counter(A_RX_DISCARDS, 0, 0);
  check_counter(A_TX_DROPS, 0, 0);
  check_counter(A_TX_LENGTH_ERRORS, 0, 0);
  while (!((credits_full() && tx_drained()) || k_now > rx_rate_end + 20000)) begin
    @(negedge clk_core);
  end
  if (!credits_full()) begin
    fail("credits not all returned after the workload");
  end
endtask

// A counter read while it may still move by up to `slack`.
task automatic check_counter(input logic [15:0] address, input int expected, input int slack);
  logic [31:0] value;
  reg_read(address, value);
  if (reg_last_err || int'(value) < expected || int'(value) > expected + slack) begin
    fail($sformatf("counter %h reads %0d, expected %0d", address, value, expected));
  end
endtask

// ----------------------------------------------------------------------------
// Register state for the reset runs
// ----------------------------------------------------------------------------

// Values that differ from every reset value. The first set of schedule
// parameters is swapped in while the schedules are disabled, the second waits
// in the admin registers behind a swap that is due far in the future.
localparam logic [31:0] SET_TX_OPER_BASE   = 32'h00000100;
localparam logic [31:0] SET_TX_OPER_CYCLE  = 32'd1024;
localparam logic [31:0] SET_RX_OPER_BASE   = 32'h00000200;
localparam logic [31:0] SET_RX_OPER_CYCLE  = 32'd4096;
localparam logic [31:0] SET_SYNC_INTERVAL  = 32'd512;
localparam logic [31:0] SET_RATE_TRIM      = 32'h00010000;
localparam logic [31:0] SET_SERVO_GAINS    = 32'h00000A03;
localparam logic [31:0] SET_STEP_THRESHOLD = 32'd2000;

// Admin registers of one schedule: base low and high, cycle, length, swap
// time low and high
logic [31:0] set_tx_admin[6] = '{32'h12345600, 32'h00000007, 32'd2048, 32'd3,
                                 32'h9ABCDE00, 32'h00000001};
logic [31:0] set_rx_admin[6] = '{32'h76543200, 32'h00000005, 32'd3000, 32'd2,
                                 32'h13579B00, 32'h00000002};

logic [31:0] set_ctrl   = '0;
logic [31:0] set_status = '0;

// Every egress and stream gate open, then both schedules running
task automatic write_registers(input logic [31:0] ctrl_value);
  reg_write_ok(A_TX_LIST, 32'((1000 << 8) | 255));
  reg_write_ok(A_RX_LIST, 32'hFFFFFFFF);
  reg_write_ok(A_RX_LIST + 16'd4, 32'd1000);
  reg_write_ok(A_TX_ADMIN_BASE_LO, SET_TX_OPER_BASE);
  reg_write_ok(A_TX_ADMIN_CYCLE, SET_TX_OPER_CYCLE);
  reg_write_ok(A_TX_ADMIN_LENGTH, 32'd1);
  reg_write_ok(A_TX_SWAP, 32'd1);
  reg_write_ok(A_TX_ADMIN_BASE_LO + RX_SCHEDULE_SHIFT, SET_RX_OPER_BASE);
  reg_write_ok(A_TX_ADMIN_CYCLE + RX_SCHEDULE_SHIFT, SET_RX_OPER_CYCLE);
  reg_write_ok(A_TX_ADMIN_LENGTH + RX_SCHEDULE_SHIFT, 32'd1);
  reg_write_ok(A_TX_SWAP + RX_SCHEDULE_SHIFT, 32'd1);
  for (int i = 0; i < 6; i++) begin
    reg_write_ok(A_TX_ADMIN_BASE_LO + 16'(4 * i), set_tx_admin[i]);
    reg_write_ok(A_TX_ADMIN_BASE_LO + RX_SCHEDULE_SHIFT + 16'(4 * i), set_rx_admin[i]);
  end

  // The sync grid and the time are not followed from here until a reset or
  // a restore.
  sync_ignore = 1;
  time_linear = 0;
  set_ctrl = ctrl_value;
  reg_write_ok(A_CTRL, ctrl_value);
  reg_write_ok(A_SYNC_INTERVAL, SET_SYNC_INTERVAL);
  reg_write_ok(A_RATE_TRIM, SET_RATE_TRIM);
  reg_write_ok(A_SERVO_GAINS, SET_SERVO_GAINS);
  reg_write_ok(A_STEP_THRESHOLD, SET_STEP_THRESHOLD);
  reg_run({R_POLL, A_STATUS, 32'hC, 32'hC, 40'd400});
  reg_write_ok(A_TX_SWAP, 32'd1);
  reg_write_ok(A_TX_SWAP + RX_SCHEDULE_SHIFT, 32'd1);
  set_status = {20'b0, 4'(nq), 8'h0F};
endtask

// Every register of the map, at its reset value or at the value written
// above. `skip` names one register whose value the caller checks itself.
task automatic check_registers(input bit at_reset, input logic [15:0] skip = 16'hFFFF);
  logic [31:0] expected[logic [15:0]];
  expected[A_CTRL]           = at_reset ? CTRL_RESET : set_ctrl;
  expected[A_STATUS]         = at_reset ? {20'b0, 4'(nq), 8'h00} : set_status;
  expected[A_SYNC_INTERVAL]  = at_reset ? 32'd1024 : SET_SYNC_INTERVAL;
  for (int i = 0; i < 6; i++) begin
    expected[A_TX_ADMIN_BASE_LO + 16'(4 * i)] = at_reset ? 32'd0 : set_tx_admin[i];
    expected[A_TX_ADMIN_BASE_LO + RX_SCHEDULE_SHIFT + 16'(4 * i)] =
      at_reset ? 32'd0 : set_rx_admin[i];
  end
  expected[A_TX_SWAP]                            = 32'd0;
  expected[A_TX_SWAP + RX_SCHEDULE_SHIFT]        = 32'd0;
  expected[A_TX_OPER_BASE_LO]                    = at_reset ? 32'd0 : SET_TX_OPER_BASE;
  expected[A_TX_OPER_BASE_HI]                    = 32'd0;
  expected[A_TX_OPER_CYCLE]                      = at_reset ? 32'd0 : SET_TX_OPER_CYCLE;
  expected[A_TX_OPER_LENGTH]                     = at_reset ? 32'd0 : 32'd1;
  expected[A_TX_OPER_BASE_LO + RX_SCHEDULE_SHIFT] = at_reset ? 32'd0 : SET_RX_OPER_BASE;
  expected[A_TX_OPER_BASE_HI + RX_SCHEDULE_SHIFT] = 32'd0;
  expected[A_TX_OPER_CYCLE + RX_SCHEDULE_SHIFT]  = at_reset ? 32'd0 : SET_RX_OPER_CYCLE;
  expected[A_TX_OPER_LENGTH + RX_SCHEDULE_SHIFT] = at_reset ? 32'd0 : 32'd1;
  expected[A_RATE_TRIM]      = at_reset ? 32'd0 : SET_RATE_TRIM;
  expected[A_SERVO_GAINS]    = at_reset ? 32'h00000804 : SET_SERVO_GAINS;
  expected[A_STEP_THRESHOLD] = at_reset ? 32'd1000 : SET_STEP_THRESHOLD;
  expected[A_OFFSET]         = 32'd0;
  expected[A_PATH_DELAY]     = 32'd0;
  foreach (expected[address]) begin
    if (address != skip) begin
      reg_read_check(address, expected[address]);
    end
  end
endtask

// Schedules disabled, which carries out the pending swaps, and the sync grid
// and the time followed again. The first sync flit after the restore sets
// the grid.
task automatic restore_registers(input logic [31:0] ctrl_value);
  reg_write_ok(A_CTRL, ctrl_value & ~CTRL_SYNC_EN);
  reg_write_ok(A_RATE_TRIM, 32'd0);
  reg_write_ok(A_SYNC_INTERVAL, 32'd1024);
  reg_write_ok(A_SERVO_GAINS, 32'h00000804);
  reg_read_check(A_STATUS, {20'b0, 4'(nq), 8'h00}, 32'h0000000F);
  wait_cycles(100);
  sync_every = 1024;
  sync_learn = 1;
  sync_ignore = 0;
  reg_write_ok(A_CTRL, ctrl_value);
endtask

// A time-of-day load with no check of the time it gives
task automatic load_time_once();
  reg_write_ok(A_CTRL, CTRL_RESET | CTRL_SERVO_EN);
  time_linear = 0;
  tod_offer({64'd4000000, 16'h0});
  tod_pulse();
  wait_cycles(100);
  reg_read_check(A_TIME_STEPS, 32'd1);
  reg_read_check(A_STATUS, 32'h10, 32'h10);
endtask

// A counter that must have moved before a reset
task automatic check_counter_moved(input logic [15:0] address);
  logic [31:0] value;
  reg_read(address, value);
  if (reg_last_err || value == 0) begin
    fail($sformatf("counter %h reads %0d before the reset, expected it to have counted",
                   address, value));
  end
endtask

// ----------------------------------------------------------------------------
// reset_core
// ----------------------------------------------------------------------------

longint start         = 0;
longint ready_latency = 0;
longint predicted_r   = -1;

// Every queue's full credit returned since the reset, with traffic going on
function automatic bit credits_again();
  for (int q = 0; q < nq; q++) begin
    if (credits_returned[q] < queue_segments) return 0;
  end
  return 1;
endfunction

task automatic assert_core_reset();
  @(posedge clk_core);
  #(0.31 * period_ns);
  in_core_reset = 1'b1;
  tx_mute = 1'b1;
  rx_mute = 1'b1;
  rst_core_n = 1'b0;
endtask

task automatic release_core_reset();
  @(posedge clk_core);
  #(0.31 * period_ns);
  rst_core_n = 1'b1;
  in_core_reset = 1'b0;
  predicted_r = cycle + ready_latency;
  release_cycle = cycle;
endtask

task automatic test_reset_core();
  int frames_before;
  int accesses;
  int syncs_at_release;
  ready_latency = r_edge - release_cycle;
  tod_engine_on = 0;
  open_stream_table();
  load_time_once();
  write_registers(CTRL_TX_SCHED_EN | CTRL_RX_SCHED_EN | CTRL_SERVO_EN | CTRL_ROLE_SLAVE);
  set_status[4] = 1'b1;
  start_traffic();
  wait_k(k_now + 1500);
  if (tx_frames_seen == 0 || rx_segments_seen == 0) begin
    fail("no traffic before the core reset");
  end
  check_registers(0);
  reg_read_check(A_TIME_STEPS, 32'd1);
  check_counter_moved(A_TX_FRAMES);
  check_counter_moved(A_RX_FRAMES);
  check_counter_moved(A_SYNC_TX);
  check_counter_moved(A_SYNC_RX);

  // Core reset alone, in mid-traffic, entered during a core access
  frames_before = tx_frames_seen;
  accesses = reg_done + 1;
  reg_queue.push_back(reg_op(R_FAST_ERR, A_RX_FRAMES, '0, '0));
  while (reg_req !== 1'b1) @(negedge clk_reg);
  assert_core_reset();
  while (reg_done < accesses) @(negedge clk_reg);
  while (core_up) @(negedge clk_core);
  wait_cycles(4);
  if (sw_tx_ready !== 1'b0) fail("sw_tx_ready high during the core reset");
  reg_run(reg_op(R_FAST_ERR, A_CTRL, '0, '0));
  reg_run(reg_op(R_FAST_ERR, A_RX_FRAMES, '0, '0));
  reg_run(reg_op(R_FAST_WRITE_ERR, A_STEP_THRESHOLD, 32'd5, '0));
  reg_read_check(A_RESET_STATUS, 32'h1, 32'h3);
  reg_read_check(A_ID, ID_VALUE);

  // The switch sends nothing after the reset until the registers are read
  gen_remaining = 0;
  gen_active = 0;
  rx_drive_in_reset = 1;
  wait_cycles(200);
  rx_drive_in_reset = 0;
  rx_gen_active = 0;

  // First cycles after the reset
  release_core_reset();
  while (!core_up) @(negedge clk_core);
  tx_mute = 1'b0;
  rx_mute = 1'b0;
  syncs_at_release = tx_syncs_seen;
  if (r_edge != predicted_r) begin
    $display("NOTE R after the core reset at edge %0d, predicted %0d", r_edge, predicted_r);
  end
  reg_read_check(A_CTRL, CTRL_RESET);
  reg_read_check(A_RESET_STATUS, 32'h0, 32'h3);
  check_registers(1);
  foreach (counter_addresses[i]) begin
    if (counter_addresses[i] == A_SYNC_TX) begin
      check_counter(A_SYNC_TX, tx_syncs_seen - syncs_at_release, 1);
    end else begin
      check_counter(counter_addresses[i], 0, 0);
    end
  end
  reg_read_check(A_TABLE + 16'd8, {2'b0, 1'b1, 5'd1, 12'd80, 12'd1538});

  // Traffic again, on the reset values
  start_traffic();
  start = k_now;
  while (!(credits_again() || k_now > start + 8 * 64 * 2 + 200)) @(negedge clk_core);
  if (!credits_again()) begin
    fail("credits not returned again after the core reset");
  end
  wait_k(k_now + 1500);
  if (tx_frames_seen == frames_before) fail("no frame sent after the core reset");
  stop_traffic();
  wait_drained(4000);
endtask

logic [15:0] counter_addresses[9] = '{A_TX_FRAMES, A_TX_DROPS, A_TX_LENGTH_ERRORS, A_RX_FRAMES,
                                      A_RX_DISCARDS, A_RX_ERRORS, A_SYNC_TX, A_SYNC_RX,
                                      A_TIME_STEPS};

// ----------------------------------------------------------------------------
// ready_at_reset and idle_at_reset
// ----------------------------------------------------------------------------

// Random frames from every class, without gaps
task automatic steady_frames(input int length_low, input int length_high);
  gen_class_mode = 8;
  gen_length_low = length_low;
  gen_length_high = length_high;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_remaining = 1 << 30;
  gen_active = 1;
  wait_k(k_now + 300);
endtask

// Core reset asserted between two edges, like assert_core_reset
task automatic core_reset_now();
  in_core_reset = 1'b1;
  tx_mute = 1'b1;
  rx_mute = 1'b1;
  rst_core_n = 1'b0;
endtask

task automatic recover_core_reset(input string what);
  longint from;
  gen_remaining = 0;
  gen_active = 0;
  while (core_up) @(negedge clk_core);
  wait_cycles(16);
  release_core_reset();
  while (!core_up) @(negedge clk_core);
  tx_mute = 1'b0;
  rx_mute = 1'b0;
  from = k_now;
  while (!(credits_full() || k_now > from + 8 * 64 * 2 + 200)) @(negedge clk_core);
  if (!credits_full()) begin
    fail($sformatf("%s: credits not all returned after the core reset", what));
  end
endtask

// The reset falls while the switch offers a segment. The edge after the
// assertion must not transfer it.
task automatic test_ready_at_reset();
  steady_frames(80, 1538);
  forever begin
    @(posedge clk_core);
    #(0.31 * period_ns);
    if (sw_tx_valid === 1'b1 && sw_tx_ready === 1'b1) break;
  end
  core_reset_now();
  @(posedge clk_core);
  if (sw_tx_valid !== 1'b1) begin
    fail("ready_at_reset: sw_tx_valid low at the first edge of the core reset");
  end
  if (sw_tx_ready !== 1'b0) begin
    fail($sformatf("sw_tx_ready %b at the first clk_core edge after the core reset, with sw_tx_valid high",
                   sw_tx_ready));
  end
  recover_core_reset("ready_at_reset");
endtask

// The reset falls inside a frame on phy_tx. The flit driven from the first
// edge after it is idle with every field 0.
task automatic test_idle_at_reset();
  steady_frames(1024, 1538);
  forever begin
    @(posedge clk_core);
    #(0.31 * period_ns);
    if (phy_tx_kind === 2'd1 && phy_tx_sop === 1'b0 && phy_tx_eop === 1'b0) break;
  end
  core_reset_now();
  @(posedge clk_core);
  #(0.5 * period_ns);
  if (phy_tx_kind !== 2'd0 || phy_tx_data !== '0 || phy_tx_sop !== 1'b0
      || phy_tx_eop !== 1'b0 || phy_tx_empty !== '0) begin
    fail($sformatf("flit from the first clk_core edge of the core reset: kind %0d sop %b eop %b empty %0d, data %s",
                   phy_tx_kind, phy_tx_sop, phy_tx_eop, phy_tx_empty,
                   (phy_tx_data === '0) ? "0" : "not 0"));
  end
  recover_core_reset("idle_at_reset");
endtask

// ----------------------------------------------------------------------------
// short_core_reset
// ----------------------------------------------------------------------------

// Core resets of 2 to 8 ns, each between two clk_reg edges, fall 5 to 45 ns
// after the request of a clk_core access. The access must end by the fourth
// clk_reg edge after the assertion, with reg_err or as usual, and the port
// must answer the accesses after it.
localparam int SHORT_RESETS  = 32;
localparam int SHORT_HANDLE  = 100;
localparam int HUNG_CYCLES   = 200;

localparam logic [15:0] A_SHORT_DISCARDS = A_TABLE + 16'(8 * SHORT_HANDLE + 4);

int short_met    = 0;
int short_errors = 0;
int short_usual  = 0;
int short_hung   = 0;
int short_late   = 0;
bit port_answered = 0;

function automatic string access_kind(input bit write);
  if (write) return "write";
  return "read";
endfunction

function automatic string register_name(input logic [15:0] address);
  case (address)
    A_STEP_THRESHOLD: return "STEP_THRESHOLD";
    A_CTRL:           return "CTRL";
    A_SHORT_DISCARDS: return $sformatf("DISCARDS of handle %0d", SHORT_HANDLE);
    A_ID:             return "ID";
    A_RESET_STATUS:   return "RESET_STATUS";
    default:          return $sformatf("%h", address);
  endcase
endfunction

// Register port reset of 12 clk_reg cycles, which abandons the access in
// progress
task automatic free_register_port();
  @(posedge clk_reg);
  #(1.3);
  rst_reg_n = 1'b0;
  reg_engine_on = 0;
  reg_next_req = 1'b0;
  reg_queue.delete();
  reg_state = REG_IDLE;
  repeat (12) @(posedge clk_reg);
  #(2.2);
  rst_reg_n = 1'b1;
  reg_engine_on = 1;
endtask

// One access through the register model, given up after `limit` clk_reg
// cycles without an answer
task automatic port_access(input logic [127:0] op, input int limit, input string what);
  int target;
  int edges;
  reg_queue.push_back(op);
  target = reg_done + reg_queue.size();
  edges = 0;
  while (reg_done < target && edges < limit) begin
    @(negedge clk_reg);
    edges++;
  end
  port_answered = (reg_done >= target);
  if (!port_answered) begin
    fail($sformatf("short_core_reset: %s not answered within %0d clk_reg cycles", what,
                   limit));
    free_register_port();
  end
endtask

// An instant within a tenth of a half period of a clk_core edge
function automatic bit near_core_edge(input realtime at);
  real phase;
  phase = at / (0.5 * period_ns);
  phase = phase - $floor(phase);
  return phase < 0.1 || phase > 0.9;
endfunction

task automatic short_reset_once(input int index, input real delay, input real width);
  bit          write;
  bit          met;
  bit          answered;
  bit          refused;
  logic [15:0] address;
  logic [31:0] step_before;
  logic [31:0] table_before;
  logic [31:0] held;
  logic [31:0] value;
  string       what;
  string       placed;
  string       answer;
  realtime     request_at;
  realtime     fall_at;
  realtime     rise_at;
  longint      old_r;
  longint      from;
  int          target;
  int          edges;

  write = (index % 2 == 0);
  address = (index % 4 < 2) ? A_STEP_THRESHOLD : A_SHORT_DISCARDS;
  step_before = 32'(1100 + index);
  table_before = 32'h5A000000 + 32'(index);
  held = (address == A_STEP_THRESHOLD) ? step_before : table_before;
  value = 32'(7000 + index);
  what = $sformatf("access %0d, a %s of %s", index, access_kind(write),
                   register_name(address));

  // Known values, written on a running core
  reg_write_ok(A_STEP_THRESHOLD, step_before);
  reg_write_ok(A_SHORT_DISCARDS, table_before);

  // Access, with the pulse placed after its request
  old_r = r_edge;
  reg_queue.push_back(reg_op(write ? R_WRITE_ANY : R_READ_ANY, address, value, '0));
  target = reg_done + reg_queue.size();
  wait (reg_req === 1'b1);
  request_at = $realtime;
  fall_at = request_at + delay;
  if (near_core_edge(fall_at)) fall_at += 0.1;
  rise_at = fall_at + width;
  if (near_core_edge(rise_at)) rise_at -= 0.1;
  #(fall_at - $realtime);
  met = reg_done < target && reg_ack !== 1'b1;
  core_reset_now();
  #(rise_at - $realtime);
  rst_core_n = 1'b1;
  in_core_reset = 1'b0;
  release_cycle = cycle;
  placed = $sformatf("reg_req at %0.2f ns, rst_core_n low from %0.2f ns (+%0.2f) for %0.2f ns",
                     request_at, fall_at, fall_at - request_at, rise_at - fall_at);
  if (met) short_met++;

  // clk_reg edges after the assertion until reg_ack
  edges = 0;
  while (!(reg_done >= target || reg_ack === 1'b1) && edges < HUNG_CYCLES) begin
    @(posedge clk_reg);
    #(0.1);
    edges++;
  end
  if (!(reg_done >= target || reg_ack === 1'b1)) begin
    fail($sformatf("short_core_reset: %s, %s: no reg_ack within %0d clk_reg cycles, expected it by the fourth clk_reg edge after the assertion",
                   what, placed, HUNG_CYCLES));
    short_hung++;
    answered = 0;
    refused = 0;
    answer = "abandoned by a register port reset";
    free_register_port();
  end else begin
    if (edges > 4) begin
      fail($sformatf("short_core_reset: %s, %s: reg_ack at clk_reg edge %0d after the assertion, expected by the fourth",
                     what, placed, edges));
      short_late++;
    end
    while (reg_done < target) @(negedge clk_reg);
    answered = 1;
    refused = reg_last_err;
    answer = refused ? $sformatf("answered with reg_err at clk_reg edge %0d", edges)
                     : $sformatf("answered as usual at clk_reg edge %0d", edges);
    $display("NOTE short_core_reset: access %0d at +%0.2f ns for %0.2f ns, %s", index,
             fall_at - request_at, rise_at - fall_at, answer);

    // Answer with reg_err, or as usual with a value that the register held
    if (reg_last_err) begin
      short_errors++;
      if (reg_last_rdata !== '0) begin
        fail($sformatf("short_core_reset: %s, %s: reg_err with reg_rdata %h", what, placed,
                       reg_last_rdata));
      end
    end else begin
      short_usual++;
      if (!write && reg_last_rdata !== held
          && !(address == A_STEP_THRESHOLD && reg_last_rdata == 32'd1000)) begin
        fail($sformatf("short_core_reset: %s, %s: reads %h without reg_err, expected %h%s", what,
                       placed, reg_last_rdata, held,
                       (address == A_STEP_THRESHOLD) ? " or the reset value 1000" : ""));
      end
    end
  end

  // Accesses after it, then the core reset seen in STEP_THRESHOLD
  port_access(reg_op(R_READ, A_ID, ID_VALUE, '1), 20, $sformatf("ID read after %s", what));
  port_access(reg_op(R_READ, A_RESET_STATUS, 32'h0, 32'h2), 20,
              $sformatf("RESET_STATUS read after %s", what));
  port_access({R_POLL, A_RESET_STATUS, 32'h0, 32'h1, 40'd20}, 200,
              $sformatf("RESET_STATUS poll after %s", what));
  port_access(reg_op(R_READ_ANY, A_STEP_THRESHOLD, '0, '0), 20,
              $sformatf("STEP_THRESHOLD read after %s", what));
  if (port_answered && (reg_last_err || reg_last_rdata !== 32'd1000)) begin
    fail($sformatf("short_core_reset: %s, %s: STEP_THRESHOLD reads %0d (err %0d) after the reset, expected its reset value 1000; the access was %s",
                   what, placed, reg_last_rdata, reg_last_err, answer));
  end

  // The stream table survives the reset. It holds a write answered as usual,
  // and either value after a write answered with reg_err or abandoned.
  port_access(reg_op(R_READ_ANY, A_SHORT_DISCARDS, '0, '0), 20,
              $sformatf("read of %s after %s", register_name(A_SHORT_DISCARDS), what));
  if (port_answered && address == A_SHORT_DISCARDS) begin
    if (reg_last_err || (reg_last_rdata !== table_before && reg_last_rdata !== value)
        || (!write && reg_last_rdata !== table_before)) begin
      fail($sformatf("short_core_reset: %s, %s: %s reads %h (err %0d) after it, expected %h%s",
                     what, placed, register_name(address), reg_last_rdata, reg_last_err,
                     table_before, write ? $sformatf(" or %h", value) : ""));
    end else if (write && answered && !refused && reg_last_rdata !== value) begin
      fail($sformatf("short_core_reset: %s, %s: answered without reg_err, but %s reads %h after it, not %h",
                     what, placed, register_name(address), reg_last_rdata, value));
    end
  end

  // Core out of reset again, with its credits
  from = cycle;
  while (!(core_up && r_edge != old_r) && cycle < from + 400) @(negedge clk_core);
  if (!(core_up && r_edge != old_r)) begin
    fail($sformatf("short_core_reset: %s, %s: sw_tx_ready not low and high again after the pulse",
                   what, placed));
    return;
  end
  tx_mute = 1'b0;
  rx_mute = 1'b0;
  from = k_now;
  while (!(credits_full() || k_now > from + 8 * 64 * 2 + 200)) @(negedge clk_core);
  if (!credits_full()) begin
    fail($sformatf("short_core_reset: credits not all returned after %s", what));
  end
endtask

// An access whose clk_reg edges are counted from the rise of reg_req to
// reg_ack
task automatic timed_access(input logic [127:0] op, output int edges);
  int target;
  reg_queue.push_back(op);
  target = reg_done + reg_queue.size();
  wait (reg_req === 1'b1);
  edges = 0;
  while (!(reg_done >= target || reg_ack === 1'b1) && edges < HUNG_CYCLES) begin
    @(posedge clk_reg);
    #(0.1);
    edges++;
  end
  if (reg_done >= target || reg_ack === 1'b1) begin
    while (reg_done < target) @(negedge clk_reg);
  end else begin
    free_register_port();
  end
endtask

// A long core reset falls while a read waits and holds across later
// accesses, each of which ends with reg_err by the fourth clk_reg edge.
task automatic long_core_reset();
  realtime     request_at;
  realtime     fall_at;
  int          target;
  int          edges;
  logic [15:0] address;
  logic [15:0] during[3] = '{A_STEP_THRESHOLD, A_CTRL, A_SHORT_DISCARDS};
  reg_write_ok(A_STEP_THRESHOLD, 32'd1500);
  reg_queue.push_back(reg_op(R_READ_ANY, A_STEP_THRESHOLD, '0, '0));
  target = reg_done + reg_queue.size();
  wait (reg_req === 1'b1);
  request_at = $realtime;
  fall_at = request_at + 25.3;
  if (near_core_edge(fall_at)) fall_at += 0.1;
  #(fall_at - $realtime);
  core_reset_now();
  edges = 0;
  while (!(reg_done >= target || reg_ack === 1'b1) && edges < HUNG_CYCLES) begin
    @(posedge clk_reg);
    #(0.1);
    edges++;
  end
  if (!(reg_done >= target || reg_ack === 1'b1)) begin
    fail($sformatf("short_core_reset: read of STEP_THRESHOLD met by a long core reset %0.2f ns after reg_req: no reg_ack within %0d clk_reg cycles",
                   fall_at - request_at, HUNG_CYCLES));
    free_register_port();
  end else begin
    while (reg_done < target) @(negedge clk_reg);
    if (edges > 4) begin
      fail($sformatf("short_core_reset: read of STEP_THRESHOLD met by a long core reset %0.2f ns after reg_req: reg_ack at clk_reg edge %0d after the assertion, expected by the fourth",
                     fall_at - request_at, edges));
    end
    if (reg_last_err ? reg_last_rdata !== '0 : reg_last_rdata !== 32'd1500) begin
      fail($sformatf("short_core_reset: read of STEP_THRESHOLD met by a long core reset: %h (err %0d)",
                     reg_last_rdata, reg_last_err));
    end
    $display("NOTE short_core_reset: long reset, read answered at clk_reg edge %0d, err %0d",
             edges, reg_last_err);
  end

  // Accesses while the core stays in reset
  foreach (during[i]) begin
    for (int write = 0; write < 2; write++) begin
      address = during[i];
      timed_access(reg_op(write ? R_WRITE_ANY : R_READ_ANY, address, 32'd1234, '0), edges);
      if (edges > 4 || !reg_last_err || reg_last_rdata !== '0) begin
        fail($sformatf("short_core_reset: %s of %s in a core reset: reg_ack at clk_reg edge %0d after reg_req, err %0d, rdata %h; expected reg_err by the fourth",
                       access_kind(write), register_name(address), edges, reg_last_err,
                       reg_last_rdata));
      end
    end
  end
  port_access(reg_op(R_READ, A_ID, ID_VALUE, '1), 20, "ID read in a core reset");
  port_access(reg_op(R_READ, A_RESET_STATUS, 32'h1, 32'h3), 20,
              "RESET_STATUS read in a core reset");

  recover_core_reset("short_core_reset");
  reg_read_check(A_STEP_THRESHOLD, 32'd1000);
endtask

task automatic test_short_core_reset();
  real delay;
  real width;
  real phase;
  real last;
  gen_remaining = 0;
  gen_active = 0;
  rx_gen_active = 0;
  while (gen_frame_active || rx_gen_in_frame) @(negedge clk_core);
  wait_drained(4000);
  short_met = 0;
  short_errors = 0;
  short_usual = 0;
  short_hung = 0;
  short_late = 0;

  // Evenly spread delays, widths in a scattered order, each pulse kept
  // 0.3 ns clear of the clk_reg edges around it
  last = reg_period_ns - 0.3;
  for (int i = 0; i < SHORT_RESETS; i++) begin
    width = 2.0 + 6.0 * ((i * 13) % SHORT_RESETS) / (SHORT_RESETS - 1);
    delay = 5.0 + 40.0 * i / (SHORT_RESETS - 1);
    phase = delay - reg_period_ns * $floor(delay / reg_period_ns);
    if (phase < 0.3) begin
      delay += 0.3 - phase;
    end else if (phase + width > last) begin
      if (delay - (phase + width - last) >= 5.0) begin
        delay -= phase + width - last;
      end else begin
        delay += reg_period_ns - phase + 0.3;
      end
    end
    short_reset_once(i, delay, width);
  end
  $display("NOTE short_core_reset: %0d pulses, %0d met an access in progress; %0d answered with reg_err, %0d as usual, %0d late, %0d hung",
           SHORT_RESETS, short_met, short_errors, short_usual, short_late, short_hung);
  if (short_met == 0) begin
    fail("short_core_reset: no pulse met an access in progress");
  end

  long_core_reset();
endtask

// ----------------------------------------------------------------------------
// reset_reg
// ----------------------------------------------------------------------------

task automatic test_reset_reg();
  logic [31:0] value;
  open_stream_table();
  write_registers(CTRL_TX_SCHED_EN | CTRL_RX_SCHED_EN | CTRL_SERVO_EN | CTRL_ROLE_SLAVE);
  start_traffic();
  // The rate trim moves the time away from the edge count
  peer_track = 0;
  wait_k(k_now + 1000);

  // A write abandoned by the reset
  reg_queue.push_back(reg_op(R_WRITE_ANY, A_STEP_THRESHOLD, 32'd777, '0));
  while (reg_req !== 1'b1) @(negedge clk_reg);
  @(posedge clk_reg);
  @(posedge clk_reg);
  #(1.3);
  rst_reg_n = 1'b0;
  reg_engine_on = 0;
  reg_next_req = 1'b0;
  reg_queue.delete();
  reg_state = REG_IDLE;
  repeat (12) begin
    @(posedge clk_reg);
    if (reg_ack !== 1'b0) fail("reg_ack high during the register port reset");
  end
  #(2.2);
  rst_reg_n = 1'b1;

  // Access in the first clk_reg cycle after the reset, then every clk_core
  // register still at the value written before it
  reg_engine_on = 1;
  reg_read_check(A_ID, ID_VALUE);
  reg_read_check(A_CTRL, set_ctrl);
  reg_read(A_STEP_THRESHOLD, value);
  if (value != SET_STEP_THRESHOLD && value != 32'd777) begin
    fail($sformatf("STEP_THRESHOLD reads %0d after an abandoned write", value));
  end
  reg_read_check(A_RESET_STATUS, 32'h0, 32'h3);
  check_registers(0, A_STEP_THRESHOLD);
  check_counter(A_TX_FRAMES, tx_frames_seen, 20);
  check_counter_moved(A_RX_FRAMES);
  restore_registers(CTRL_RESET);
  wait_k(k_now + 1000);
  stop_traffic();
  wait_drained(4000);
  check_counter(A_RX_ERRORS, 0, 0);
  check_counter(A_TX_DROPS, 0, 0);
endtask

// ----------------------------------------------------------------------------
// reset_tod
// ----------------------------------------------------------------------------

task automatic tod_offer(input logic [79:0] value);
  @(negedge clk_tod);
  tod_next_req = 1'b1;
  tod_next_time = value;
  wait_tod_ack(1'b1);
  tod_next_req = 1'b0;
  wait_tod_ack(1'b0);
endtask

task automatic wait_tod_ack(input logic level);
  int count;
  count = 0;
  while (tod_ack !== level && count < 100) begin
    @(negedge clk_tod);
    count++;
  end
  if (tod_ack !== level) fail($sformatf("tod_ack did not go to %0d", level));
endtask

task automatic tod_pulse();
  @(posedge clk_tod);
  while (!pps_phase_ok()) @(posedge clk_tod);
  raise_pps();
  @(negedge clk_tod);
endtask

// The release falls 0.3 ns before a clk_reg edge and more than 4.2 ns before
// the next clk_tod edge, so the time-of-day domain leaves reset at the second
// clk_tod edge, after the second clk_reg edge. A RESET_STATUS read sampled at
// that clk_reg edge must still show the domain in reset.
task automatic release_tod_reset();
  real release_at;
  real tod_next;
  forever begin
    @(posedge clk_reg);
    release_at = $realtime + reg_period_ns - 0.3;
    tod_next = 1.91 + tod_period_ns * $ceil((release_at - 1.91) / tod_period_ns);
    if (tod_next - release_at > 4.2 && tod_next - release_at < tod_period_ns - 0.3) break;
  end
  reg_engine_on = 0;
  #(reg_period_ns - 0.3);
  rst_tod_n = 1'b1;
  reg_next_write = 1'b0;
  reg_next_addr  = A_RESET_STATUS;
  reg_next_wdata = '0;
  reg_next_req   = 1'b1;
  @(posedge clk_reg);
  @(posedge clk_reg);
  repeat (4) begin
    @(negedge clk_reg);
    if (reg_ack === 1'b1) break;
  end
  if (reg_ack !== 1'b1 || reg_err !== 1'b0 || reg_rdata[1] !== 1'b1) begin
    fail($sformatf("RESET_STATUS read at the second clk_reg edge after the release: ack %0d err %0d data %h, the time-of-day domain still in reset",
                   reg_ack, reg_err, reg_rdata));
  end
  reg_next_req = 1'b0;
  repeat (4) begin
    @(negedge clk_reg);
    if (reg_ack === 1'b0) break;
  end
  reg_engine_on = 1;
endtask

task automatic test_reset_tod();
  logic [79:0] loaded;
  tod_engine_on = 0;
  open_stream_table();
  write_registers(CTRL_TX_SCHED_EN | CTRL_RX_SCHED_EN | CTRL_SERVO_EN);
  start_traffic();
  // The rate trim moves the time away from the edge count
  peer_track = 0;
  wait_k(k_now + 1000);

  // Snapshot taken, then lost in the reset
  tod_offer({64'd5000000, 16'h8000});
  @(posedge clk_tod);
  #(0.7);
  rst_tod_n = 1'b0;
  reg_read_check(A_RESET_STATUS, 32'h2, 32'h3);
  tod_pulse();
  repeat (8) begin
    @(posedge clk_tod);
    if (tod_ack !== 1'b0) fail("tod_ack high during the time-of-day reset");
  end
  @(negedge clk_tod);
  tod_next_req = 1'b1;
  tod_next_time = {64'd7000000, 16'h8000};
  repeat (4) @(negedge clk_tod);
  if (tod_ack !== 1'b0) fail("snapshot taken during the time-of-day reset");
  tod_next_req = 1'b0;
  release_tod_reset();
  @(posedge clk_tod);

  // Pulse without a snapshot since the reset, ignored, and every clk_core
  // register still at the value written before the reset
  wait_cycles(100);
  tod_pulse();
  wait_cycles(1200);
  reg_read_check(A_RESET_STATUS, 32'h0, 32'h3);
  reg_read_check(A_TIME_STEPS, 32'h0);
  check_registers(0);
  check_counter(A_TX_FRAMES, tx_frames_seen, 20);
  check_counter_moved(A_RX_FRAMES);
  stop_traffic();
  restore_registers(CTRL_RESET | CTRL_SERVO_EN);
  while (sync_learn) @(negedge clk_core);

  // Snapshot offered in the first clk_tod cycle after the reset, then loaded
  rst_tod_n = 1'b0;
  @(posedge clk_tod);
  #(0.9);
  rst_tod_n = 1'b1;
  loaded = {64'd9000000, 16'h8000};
  @(negedge clk_tod);
  tod_next_req = 1'b1;
  tod_next_time = loaded;
  wait_tod_ack(1'b1);
  tod_next_req = 1'b0;
  wait_tod_ack(1'b0);
  while (!(core_up && ((k_now - sync_base) % 1024) > 100 && ((k_now - sync_base) % 1024) < 900)) begin
    @(negedge clk_core);
  end
  anchor = -1;
  anchor_base = loaded + (80'd3 << 16);
  anchor_wanted = 1;
  anchor_near = 0;
  time_linear = 0;
  tod_pulse();
  while (!(anchor >= 0 || k_now > anchor_high + 3000)) @(negedge clk_core);
  if (anchor < 0) fail("no sync flit showed the loaded time");
  wait_cycles(1100);
  reg_read_check(A_TIME_STEPS, 32'h1);
  reg_read_check(A_STATUS, 32'h10, 32'h10);
  wait_drained(4000);
endtask

// ----------------------------------------------------------------------------
// Transmit latency from the logs
// ----------------------------------------------------------------------------

// With every gate open, a frame whole from edge E starts no earlier than E + 8,
// and exactly then when the frames before it have ended by E + 7 and no sync
// flit falls at E + 8.
task automatic check_uncontended(input int least = 0);
  longint whole;
  longint first;
  int     count;
  count = 0;
  foreach (tx_sop_log[i]) begin
    whole = frames[tx_sop_frame[i]].whole_k;
    first = tx_sop_log[i];
    if (whole < 0) continue;
    if (first < whole + 8) begin
      fail($sformatf("frame %h started at k=%0d, %0d edges after it was whole",
                     frames[tx_sop_frame[i]].tag, first, first - whole));
    end else if ((i == 0 || tx_eop_log[i - 1] <= whole + 7) && !tx_sync_log.exists(whole + 8)) begin
      count++;
      if (first != whole + 8) begin
        fail($sformatf("uncontended frame %h started at k=%0d, %0d edges after it was whole",
                       frames[tx_sop_frame[i]].tag, first, first - whole));
      end
    end
  end
  $display("NOTE %0d uncontended frames checked", count);
  if (count < least) begin
    fail($sformatf("%0d uncontended frames seen, fewer than %0d", count, least));
  end
endtask

// ----------------------------------------------------------------------------
// back_to_back
// ----------------------------------------------------------------------------

// Three-segment frames without gaps, of the classes in gen_class_list in
// turn, fill the link between two sync flits, once from each phase of the
// read edges. Every queue starts at the beginning of a row, so that the queues
// take turns in ending frames within a row and each needs its residue. Each
// frame that becomes whole while the frame ahead of it is sent can still
// start at the fixed latency. With classes 0, 7, 5, 7, 5 the runs of frames
// that start a row are at most three long, with 7, 6, 5, 4 they are four.
task automatic test_back_to_back();
  int classes[$];
  classes = gen_class_list;
  for (int phase = 0; phase < 2; phase++) begin
    foreach (classes[i]) begin
      if (row_half[queue_of(classes[i])]) begin
        isolated_frame(classes[i], 182);
      end
    end
    while (!(core_up && tx_drained() && (k_now - sync_base) % sync_every == 16 + phase)) begin
      @(negedge clk_core);
    end
    tx_sop_log.delete();
    tx_sop_frame.delete();
    tx_eop_log.delete();
    tx_sync_log.delete();
    tx_log_on = 1;
    gen_class_list = classes;
    gen_class_mode = 10;
    gen_next_class = 0;
    gen_length_low = 182;
    gen_length_high = 182;
    gen_latency = 0;
    gen_gap_max = 0;
    gen_remaining = 300;
    gen_active = 1;
    while (gen_remaining != 0) @(negedge clk_core);
    wait_drained(400);
    tx_log_on = 0;
    check_uncontended(290);
  end
endtask

// ----------------------------------------------------------------------------
// residue_wait and read_again
// ----------------------------------------------------------------------------

// Frames of the given classes and lengths without gaps, from every queue at
// the start of a row, at one phase of the read edges and clear of sync flits
task automatic send_burst(input int classes[$], input int lengths[$], input int phase);
  for (int q = 0; q < nq; q++) begin
    if (row_half[q]) begin
      isolated_frame(q + class_base, 182);
    end
  end
  while (!(core_up && tx_drained() && (k_now - sync_base) % sync_every == 16 + phase)) begin
    @(negedge clk_core);
  end
  tx_sop_log.delete();
  tx_sop_frame.delete();
  tx_eop_log.delete();
  tx_sync_log.delete();
  tx_log_on = 1;
  gen_class_list = classes;
  gen_length_list = lengths;
  gen_class_mode = 10;
  gen_next_class = 0;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_remaining = classes.size();
  gen_active = 1;
  while (gen_remaining != 0) @(negedge clk_core);
  wait_drained(400);
  tx_log_on = 0;
  gen_length_list.delete();
endtask

// Classes of the queues other than `queue`
function automatic void other_classes(input int queue, ref int classes[$]);
  classes.delete();
  for (int q = 0; q < nq; q++) begin
    if (q != queue) classes.push_back(q + class_base);
  end
endfunction

// A three-segment frame ends in the first half of a row whose second half,
// the first segment of its queue's next frame, comes later. Frames of the
// other queues start from their residues in between, and row-starting
// three-segment frames put the reader four edges behind. The queue's next
// frame keeps the fixed latency only if that segment was kept as the residue
// when it was stored, instead of being read again with its row.
task automatic test_residue_wait();
  int others[$];
  int classes[$];
  int lengths[$];
  int own;
  for (int queue = 0; queue < nq; queue++) begin
    other_classes(queue, others);
    own = queue + class_base;
    classes = '{others[0], others[1], own, others[0], others[2], others[1], others[0], others[2],
                others[1], own};
    lengths = '{182, 182, 182, 100, 182, 100, 100, 100, 100, 182};
    for (int phase = 0; phase < 2; phase++) begin
      send_burst(classes, lengths, phase);
      check_uncontended(4);
    end
  end
endtask

// A two-segment frame that starts from its queue's residue ends in the first
// half of the row it reads, and the next frame of the queue completes that
// row. With six or seven segments of other queues between them, once for
// each phase of the read edges, the second half is stored at the edge of
// that read, and the next frame reads its first row again.
task automatic test_read_again();
  int others[$];
  int classes[$];
  int lengths[$];
  int own;
  for (int queue = 0; queue < nq; queue++) begin
    other_classes(queue, others);
    own = queue + class_base;
    classes = '{own, own, others[0], others[1], others[2], own};
    for (int between = 6; between <= 7; between++) begin
      lengths = '{182, 100, (between == 7) ? 182 : 100, 100, 100, 182};
      for (int phase = 0; phase < 2; phase++) begin
        send_burst(classes, lengths, phase);
        check_uncontended(1);
      end
    end
  end
endtask

// A frame ends in the first half of a row before the next frame of its queue
// arrives, and a frame of a second queue starts from its residue while the
// capture of that half waits. Row-starting frames of a third queue then keep
// the reader busy. If the capture were lost, the queue's next two frames would
// read their rows again, and the row-starting frame of a fourth queue right
// behind them would miss the fixed latency.
task automatic test_residue_clear();
  int others[$];
  int classes[$];
  int lengths[$];
  int own;
  for (int queue = 0; queue < nq; queue++) begin
    other_classes(queue, others);
    own = queue + class_base;
    classes = '{others[0], own, own, others[0], others[0], others[1], others[1], own, own,
                others[2]};
    lengths = '{182, 100, 182, 100, 100, 100, 182, 100, 100, 182};
    send_burst(classes, lengths, 0);
    check_uncontended(4);
  end
endtask

// ----------------------------------------------------------------------------
// length_fifo
// ----------------------------------------------------------------------------

// Every egress gate closed while the egress schedule is enabled, open while
// it is disabled
task automatic closed_schedule();
  reg_write_ok(A_TX_LIST, 32'(1000 << 8));
  reg_write_ok(A_TX_ADMIN_CYCLE, 32'd1000);
  reg_write_ok(A_TX_ADMIN_LENGTH, 32'd1);
  reg_write_ok(A_TX_SWAP, 32'd1);
  reg_read_check(A_TX_OPER_LENGTH, 32'd1);
endtask

task automatic send_frame(input int traffic_class, input int length);
  gen_class_mode = traffic_class;
  gen_length_low = length;
  gen_length_high = length;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_remaining = 1;
  gen_active = 1;
  while (gen_remaining != 0) @(negedge clk_core);
endtask

// Batches of 2- to 4-segment frames wait in every queue behind closed gates,
// then drain. A batch holds up to a quarter of a queue's segments in frames,
// about as many frames as the queue's length FIFO has entries, and six
// batches of uneven size walk its pointers round at least twice from a
// different place each time. Consecutive frames of a queue differ in length,
// so a count written to the wrong entry changes the framing on phy_tx.
task automatic test_length_fifo();
  int shortfall[6] = '{0, 3, 1, 5, 0, 2};
  int most;
  int sizes[8];
  int left[8];
  int last_segments[8];
  int total;
  int q;
  int segments;
  int sent_before;
  longint start;
  most = queue_segments / 4;
  for (int i = 0; i < 8; i++) last_segments[i] = 2;
  closed_schedule();

  for (int batch = 0; batch < 6; batch++) begin
    start = k_now;
    while (!((credits_full() && tx_drained()) || k_now > start + 4000)) @(negedge clk_core);
    if (!credits_full() || !tx_drained()) begin
      fail($sformatf("batch %0d: queues not empty with every credit back", batch));
      report_outstanding();
      return;
    end

    // Gates closed
    reg_write_ok(A_CTRL, CTRL_RESET | CTRL_TX_SCHED_EN);
    wait_cycles(64);
    sent_before = tx_frames_seen;

    // Frames of every queue in a random order
    total = 0;
    for (int i = 0; i < nq; i++) begin
      sizes[i] = most - shortfall[(batch + i) % 6];
      left[i] = sizes[i];
      total += sizes[i];
    end
    for (int f = 0; f < total; f++) begin
      q = int'(random32() % 32'(nq));
      while (left[q] == 0) q = (q + 1) % nq;
      left[q]--;
      segments = 2 + (last_segments[q] - 2 + 1 + int'(random32() % 2)) % 3;
      last_segments[q] = segments;
      send_frame(q + class_base, random_range((segments == 2) ? 80 : 64 * segments - 63,
                                              64 * segments));
    end
    wait_cycles(16);

    // Backlog complete, nothing sent yet
    if (tx_frames_seen != sent_before) begin
      fail($sformatf("batch %0d: %0d frames sent while every gate was closed", batch,
                     tx_frames_seen - sent_before));
    end
    for (int i = 0; i < nq; i++) begin
      if (expect_q[i].size() != sizes[i]) begin
        fail($sformatf("batch %0d: queue %0d holds %0d frames, %0d sent to it", batch, i,
                       expect_q[i].size(), sizes[i]));
      end
    end

    // Gates open
    reg_write_ok(A_CTRL, CTRL_RESET);
    wait_drained(4000);
  end

  start = k_now;
  while (!(credits_full() || k_now > start + 4000)) @(negedge clk_core);
  if (!credits_full()) begin
    fail("credits not all returned after the last batch");
  end
  check_counter(A_TX_DROPS, 0, 0);
  check_counter(A_TX_LENGTH_ERRORS, 0, 0);
  check_counter(A_TX_FRAMES, tx_frames_seen, 0);
  $display("NOTE length_fifo: %0d frames in six batches over %0d queues", tx_frames_seen, nq);
endtask

// ----------------------------------------------------------------------------
// step_gate
// ----------------------------------------------------------------------------

localparam longint GATE_CYCLE_NS = 8192;
localparam longint GATE_OPEN_NS  = 1000;
localparam longint JUMP_NS       = 3000;

// Time in ns at edge k, from the last load or step on
longint map_k  = 0;
longint map_ns = 0;

function automatic longint time_at(input longint k);
  return map_ns + (k - map_k);
endfunction

function automatic longint cycle_offset(input longint k);
  return time_at(k) % GATE_CYCLE_NS;
endfunction

// Every egress gate open for the first GATE_OPEN_NS of each cycle
task automatic open_window_schedule();
  reg_write_ok(A_TX_LIST, 32'((GATE_OPEN_NS << 8) | 255));
  reg_write_ok(A_TX_LIST + 16'd4, 32'((GATE_CYCLE_NS - GATE_OPEN_NS) << 8));
  reg_write_ok(A_TX_ADMIN_CYCLE, 32'(GATE_CYCLE_NS));
  reg_write_ok(A_TX_ADMIN_LENGTH, 32'd2);
  reg_write_ok(A_TX_SWAP, 32'd1);
  reg_read_check(A_TX_OPER_LENGTH, 32'd2);
  reg_write_ok(A_CTRL, CTRL_RESET | CTRL_TX_SCHED_EN | CTRL_SERVO_EN);
  reg_run({R_POLL, A_STATUS, 32'h4, 32'h4, 40'd400});
endtask

// A time-of-day pulse at about 500 ns into a cycle moves the time JUMP_NS on,
// into the closed part. The snapshot is planned for the edge the pulse aims
// at, and the edge that detected it follows from the next sync flit.
task automatic jump_into_closed(input string what, output longint detect_k,
                                output longint restart_k);
  longint      now_ns;
  longint      planned_ns;
  longint      restart_ns;
  logic [79:0] offered;
  while (!(core_up && cycle_offset(k_now) >= 100 && cycle_offset(k_now) < 300)) begin
    @(negedge clk_core);
  end
  now_ns = time_at(k_now);
  planned_ns = now_ns - (now_ns % GATE_CYCLE_NS) + 500;
  offered = {64'(planned_ns + JUMP_NS - 3), 16'h0};
  tod_offer(offered);
  while (time_at(k_now) < planned_ns - 12) @(negedge clk_core);
  anchor = -1;
  anchor_base = offered + (80'd3 << 16);
  anchor_wanted = 1;
  anchor_near = 0;
  time_linear = 0;
  tod_pulse();
  while (!(anchor >= 0 || k_now > anchor_high + 3000)) @(negedge clk_core);
  detect_k = anchor;
  restart_k = -1;
  if (anchor < 0) begin
    fail($sformatf("%s: no sync flit showed the new time", what));
    return;
  end
  map_k = anchor;
  map_ns = longint'(anchor_base >> 16);

  // The servo applies the jump within 16 edges of D, and the restart start
  // counts from that edge. Both ends of that range give the same start here.
  restart_ns = (map_ns + 256 + GATE_CYCLE_NS - 1) / GATE_CYCLE_NS * GATE_CYCLE_NS;
  if ((map_ns + 16 + 256 + GATE_CYCLE_NS - 1) / GATE_CYCLE_NS * GATE_CYCLE_NS != restart_ns) begin
    fail($sformatf("%s: the restart start is not certain", what));
  end
  restart_k = map_k + (restart_ns - map_ns);
  $display("NOTE %s: pulse detected at k=%0d, %0d ns into its cycle, restart at k=%0d", what,
           detect_k, (planned_ns + (detect_k - anchor_low)) % GATE_CYCLE_NS, restart_k);
endtask

// Frames decided before the jump may still start up to 8 + 4 edges after the
// servo applied it, which is at most 16 edges after D. Later starts must wait
// for the restart and its transmit latency.
task automatic check_jump(input string what, input longint detect_k, input longint restart_k);
  longint last_sop;
  longint end_k;
  bit     resumed;
  if (detect_k < 0 || restart_k < 0) return;
  last_sop = -1;
  foreach (tx_sop_log[i]) begin
    if (tx_sop_log[i] <= detect_k) last_sop = tx_sop_log[i];
  end
  end_k = -1;
  foreach (tx_eop_log[i]) begin
    if (end_k < 0 && tx_eop_log[i] >= last_sop) end_k = tx_eop_log[i];
  end
  if (last_sop < 0 || end_k <= detect_k) begin
    fail($sformatf("%s: no frame in flight at the pulse (last start k=%0d, its end k=%0d, D=%0d)",
                   what, last_sop, end_k, detect_k));
  end
  resumed = 0;
  foreach (tx_sop_log[i]) begin
    if (tx_sop_log[i] >= detect_k + 28 && tx_sop_log[i] < restart_k + 8) begin
      fail($sformatf("%s: frame started at k=%0d, %0d edges after D=%0d, before the restart at k=%0d",
                     what, tx_sop_log[i], tx_sop_log[i] - detect_k, detect_k, restart_k));
    end
    if (tx_sop_log[i] >= restart_k + 8 && tx_sop_log[i] <= restart_k + 208) begin
      resumed = 1;
    end
    if (tx_sop_log[i] >= restart_k && tx_sop_log[i] < restart_k + GATE_CYCLE_NS
        && (tx_sop_log[i] - restart_k < 8 || tx_sop_log[i] - restart_k > GATE_OPEN_NS - 25)) begin
      fail($sformatf("%s: frame started at k=%0d, %0d ns into the cycle after the restart", what,
                     tx_sop_log[i], tx_sop_log[i] - restart_k));
    end
  end
  if (!resumed) begin
    fail($sformatf("%s: no frame started in the first 200 ns after the restart", what));
  end
endtask

task automatic test_step_gate();
  longint detect_k[2];
  longint restart_k[2];
  tod_engine_on = 0;
  open_window_schedule();
  tx_log_on = 1;
  gen_class_mode = 8;
  gen_length_low = 80;
  gen_length_high = 1538;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_remaining = 1 << 30;
  gen_active = 1;

  // Load, with TIME_VALID still 0
  jump_into_closed("load", detect_k[0], restart_k[0]);
  wait_k(restart_k[0] + 300);
  check_jump("load", detect_k[0], restart_k[0]);
  reg_read_check(A_TIME_STEPS, 32'd1);
  reg_read_check(A_STATUS, 32'h14, 32'h14);

  // Step, an error of 3,000 ns against a threshold of 1,000
  jump_into_closed("step", detect_k[1], restart_k[1]);
  wait_k(restart_k[1] + 300);
  check_jump("step", detect_k[1], restart_k[1]);
  reg_read_check(A_TIME_STEPS, 32'd2);
  stop_traffic();
  wait_drained(20000);
endtask

// ----------------------------------------------------------------------------
// End of a run
// ----------------------------------------------------------------------------

bit finished = 0;

task automatic finish_run();
  if (finished) return;
  finished = 1;
  if (tx_latency_max >= 0) begin
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    if (tx_latency_min != tx_latency_max) begin
      $display("NOTE transmit latency ranged from %0d to %0d", tx_latency_min, tx_latency_max);
    end
  end
  if (rx_latency_max >= 0) begin
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    if (rx_latency_min != rx_latency_max) begin
      $display("NOTE receive latency ranged from %0d to %0d", rx_latency_min, rx_latency_max);
    end
  end
  $display("NOTE %s: %0d frames and %0d sync flits sent, %0d segments received, k=%0d", test,
           tx_frames_seen, tx_syncs_seen, rx_segments_seen, k_now);
  if (errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL: %0d errors", errors);
  end
  $finish;
endtask
