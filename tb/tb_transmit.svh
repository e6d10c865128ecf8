// ============================================================================
// tb_transmit.svh    Transmit latency, priority, rate and trimmed gate tests
// ============================================================================

// ----------------------------------------------------------------------------
// Common steps
// ----------------------------------------------------------------------------

// Core reset with the switch and PHY models stopped, then the first credits
// unless the test starts its traffic at R
task automatic fresh_core(input string name, input bit wait_credits = 1);
  gen_active = 0;
  gen_remaining = 0;
  gen_pass_short = 0;
  gen_most_credits = 0;
  waiting_strict = 0;
  rx_gen_active = 0;
  rx_gen_active_check = 0;
  peer_track = 0;
  tx_log_on = 0;
  stream_gate_check = 0;
  tx_rate_start = -1;
  tx_rate_end = -1;
  rx_rate_start = -1;
  rx_rate_end = -1;

  // Expectations of an earlier scripted run dropped
  clear_scripts();
  tx_ptr = 0;
  rx_ptr = 0;
  tx_expect_ptr = 0;
  rx_expect_ptr = 0;
  tx_window_start = -1;
  tx_window_end = -1;
  tx_quiet_start = -1;
  tx_quiet_end = -1;
  rx_window_start = -1;
  rx_window_end = -1;
  trim_check = 0;
  gate_ptr = 0;
  assert_core_reset();
  while (core_up) @(negedge clk_core);
  wait_cycles(16);
  release_core_reset();
  while (!core_up) @(negedge clk_core);
  tx_mute = 1'b0;
  rx_mute = 1'b0;
  if (!wait_credits) return;
  while (!(credits_full() || k_now > 8 * 64 * 2 + 200)) @(negedge clk_core);
  if (!credits_full()) begin
    fail($sformatf("%s: credits not all returned after the core reset", name));
  end
endtask

task automatic start_logs();
  tx_sop_log.delete();
  tx_sop_frame.delete();
  tx_eop_log.delete();
  tx_sync_log.delete();
  tx_log_on = 1;
endtask

// Sync flits off, so that any sync flit fails the run
task automatic sync_off();
  sync_ignore = 1;
  reg_write_ok(A_CTRL, 32'd0);
  wait_cycles(100);
  sync_on = 0;
  sync_ignore = 0;
endtask

// Edge at which a logged frame became uncontended by interface section 6.4,
// with every gate open: whole, the frame ahead ended by E + 7, and no sync
// flit at E + 8
function automatic longint uncontended_edge(input int i);
  longint decision;
  decision = frames[tx_sop_frame[i]].whole_k;
  if (i > 0 && i - 1 < tx_eop_log.size() && tx_eop_log[i - 1] - 7 > decision) begin
    decision = tx_eop_log[i - 1] - 7;
  end
  if (tx_sync_log.exists(decision + 8)) decision++;
  return decision;
endfunction

// Every logged frame starts exactly 8 edges after the edge at which it became
// uncontended, also where that edge lies after it was whole. The first `skip`
// frames are not judged, because the edge at which their gate opened is not
// seen at the ports.
task automatic check_first_flits(input string name, input int first_frame, input int least,
                                 input int skip = 0);
  longint decision;
  int     count;
  int     worst;
  count = 0;
  worst = 0;
  foreach (tx_sop_log[i]) begin
    if (i < skip || frames[tx_sop_frame[i]].whole_k < 0) continue;
    decision = uncontended_edge(i);
    count++;
    if (tx_sop_log[i] - decision > worst) worst = int'(tx_sop_log[i] - decision);
    if (tx_sop_log[i] != decision + 8) begin
      fail($sformatf("%s: frame %0d (%h, queue %0d, %0d segments) uncontended at k=%0d, first flit at k=%0d, %0d edges later",
                     name, tx_sop_frame[i] - first_frame + 1, frames[tx_sop_frame[i]].tag,
                     queue_of(int'(frames[tx_sop_frame[i]].traffic_class)),
                     frames[tx_sop_frame[i]].segments, decision, tx_sop_log[i],
                     tx_sop_log[i] - decision));
    end
  end
  $display("NOTE %s: %0d frames checked for the uncontended latency", name, count);
  $display("FIGURE %s_latency_cycles %0d", name, worst);
  if (count < least) begin
    fail($sformatf("%s: %0d frames logged, fewer than %0d", name, count, least));
  end
endtask

// ----------------------------------------------------------------------------
// latency_list and latency_random
// ----------------------------------------------------------------------------

int latency_lengths[154] = '{
  113, 88, 91, 176, 130, 187, 99, 91, 98, 107, 128, 170, 148, 143,
  168, 186, 188, 105, 81, 121, 162, 168, 134, 190, 187, 154, 168, 177,
  114, 160, 102, 169, 102, 133, 161, 127, 182, 153, 179, 184, 104, 116,
  101, 175, 171, 165, 160, 184, 106, 105, 91, 190, 165, 187, 166, 86,
  151, 99, 156, 170, 147, 130, 113, 84, 126, 143, 124, 164, 186, 90,
  112, 188, 110, 167, 169, 101, 90, 189, 174, 187, 178, 109, 104, 93,
  154, 166, 121, 88, 83, 122, 144, 192, 133, 147, 181, 116, 154, 129,
  123, 98, 149, 80, 146, 99, 185, 95, 161, 94, 171, 153, 107, 149,
  101, 155, 133, 101, 191, 139, 92, 191, 104, 125, 96, 175, 117, 130,
  176, 80, 94, 97, 142, 144, 166, 143, 107, 162, 125, 107, 116, 114,
  143, 143, 152, 98, 122, 129, 86, 182, 180, 178, 141, 187, 107, 101
};

// The frames back to back from an edge S an even number of edges after R,
// classes 0 to 7 in turn, on a fresh core with sync flits off. The generator
// drives the first segment at the edge after the one it starts at, so it
// starts at an even edge.
task automatic test_latency_list();
  int     first_frame;
  longint first_edge;
  fresh_core("latency_list");
  sync_off();
  gen_class_list.delete();
  gen_length_list.delete();
  foreach (latency_lengths[i]) begin
    gen_class_list.push_back(i % 8);
    gen_length_list.push_back(latency_lengths[i]);
  end
  while (k_now % 2 != 0) @(negedge clk_core);
  first_frame = frames.size();
  first_edge = k_now + 2;
  start_logs();
  gen_class_mode = 10;
  gen_next_class = 0;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_remaining = gen_class_list.size();
  gen_active = 1;
  while (gen_remaining != 0) @(negedge clk_core);
  wait_drained(1000);
  tx_log_on = 0;
  $display("NOTE latency_list: first segment accepted at k=%0d", first_edge);
  check_first_flits("latency_list", first_frame, 150);
  gen_length_list.delete();
  fresh_core("latency_list");
endtask

// Frames of 80 to 192 bytes, classes in turn, sync flits on
task automatic run_short_in_turn(input string name, input int cycles, input int rate_from);
  int     first_frame;
  longint stop_k;
  fresh_core(name);
  first_frame = frames.size();
  start_logs();
  if (rate_from >= 0) begin
    tx_rate_start = k_now + rate_from;
    tx_rate_end = tx_rate_start + 20000;
    tx_rate_count = 0;
    tx_rate_name = {name, "_tx_gbps"};
  end
  stop_k = k_now + cycles;
  gen_class_mode = 9;
  gen_next_class = 0;
  gen_length_low = 80;
  gen_length_high = 192;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_remaining = 1 << 30;
  gen_active = 1;
  wait_k(stop_k);
  stop_traffic();
  wait_drained(2000);
  tx_log_on = 0;
  check_first_flits(name, first_frame, 100);
endtask

task automatic test_latency_random();
  run_short_in_turn("latency_random", 6000, -1);
endtask

// Throughput over 20,000 cycles after the first 3,000
task automatic test_rate_in_turn();
  run_short_in_turn("rate_in_turn", 23100, 3000);
endtask

// Full load from R with the reset values of CTRL (schedules disabled, sync
// flits on) and SYNC_INTERVAL, rate over the slots after the first 3,000.
// The switch starts before the first credits are all back, so while the link
// is busy the bridge returns the rest late, and the switch keeps the bridge's
// queues loaded by passing over a class that is short of credits.
localparam longint RESET_RATE_FROM = 3001;

task automatic test_rate_from_reset();
  int first_frame;
  fresh_core("rate_from_reset", 0);
  if (k_now > 4) begin
    fail($sformatf("rate_from_reset: traffic starts at k=%0d, not at R", k_now));
  end
  first_frame = frames.size();
  start_logs();
  tx_rate_start = RESET_RATE_FROM;
  tx_rate_end = RESET_RATE_FROM + 20000;
  tx_rate_count = 0;
  tx_rate_name = "rate_from_reset_tx_gbps";
  gen_class_mode = 9;
  gen_next_class = 0;
  gen_length_low = 80;
  gen_length_high = 192;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_pass_short = 1;
  gen_remaining = 1 << 30;
  gen_active = 1;
  reg_read_check(A_CTRL, CTRL_SYNC_EN);
  reg_read_check(A_SYNC_INTERVAL, 32'd1024);

  wait_k(tx_rate_end + 16);
  $display("NOTE rate_from_reset: credits held at k=%0d: %0d %0d %0d %0d %0d %0d %0d %0d", k_now,
           credits[0], credits[1], credits[2], credits[3], credits[4], credits[5], credits[6],
           credits[7]);
  stop_traffic();
  wait_drained(4000);
  tx_log_on = 0;
  gen_pass_short = 0;
  check_first_flits("rate_from_reset", first_frame, 100);
endtask

// Initial credits not yet returned, counting every credit returned beyond
// the segments sent as initial
function automatic int credits_owed(input int segments_from);
  int owed;
  owed = nq * queue_segments + (tx_segments_seen - segments_from);
  for (int q = 0; q < nq; q++) owed -= credits_returned[q];
  return owed;
endfunction

// Full load from R with every register at its reset value. At each frame
// boundary the switch starts the oldest waiting frame of the class whose
// queue holds the most credits, among those with credits for the whole frame,
// or with `strict` the next frame of the class in turn, one class per queue,
// once it holds credits for the whole frame. Frames of 80 to 192 bytes with
// classes in turn (+traffic=short, odd seeds) or of random lengths and
// classes (+traffic=random, even seeds).
task automatic run_rate_reset_waiting(input string name, input bit strict);
  string  traffic;
  int     segments_from;
  int     owed_start;
  int     owed_end;
  if (!$value$plusargs("traffic=%s", traffic)) begin
    traffic = (seed % 2 != 0) ? "short" : "random";
  end
  if (traffic != "short" && traffic != "random") begin
    fail($sformatf("%s: no traffic named %s", name, traffic));
    return;
  end
  fresh_core(name, 0);
  if (k_now > 4) begin
    fail($sformatf("%s: traffic starts at k=%0d, not at R", name, k_now));
  end
  segments_from = tx_segments_seen;
  start_logs();
  tx_rate_start = RESET_RATE_FROM;
  tx_rate_end = RESET_RATE_FROM + 20000;
  tx_rate_count = 0;
  tx_rate_name = {name, "_tx_gbps"};
  waiting_strict = strict;
  clear_waiting();
  waiting_in_turn = (traffic == "short");
  gen_class_mode = 8;
  gen_length_low = 80;
  gen_length_high = (traffic == "short") ? 192 : 1538;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_most_credits = 1;
  gen_remaining = 1 << 30;
  gen_active = 1;
  reg_read_check(A_CTRL, CTRL_RESET);
  reg_read_check(A_SYNC_INTERVAL, 32'd1024);
  $display("NOTE %s: %s frames, %0d queues", name, traffic, nq);

  // Initial credits owed at the start and at the end of the window
  wait_k(RESET_RATE_FROM - 1);
  owed_start = credits_owed(segments_from);
  $display("NOTE %s: %0d of %0d initial credits owed at k=%0d", name, owed_start,
           nq * queue_segments, k_now);
  wait_k(tx_rate_end - 1);
  owed_end = credits_owed(segments_from);
  $display("NOTE %s: %0d of %0d initial credits owed at k=%0d", name, owed_end,
           nq * queue_segments, k_now);

  wait_k(tx_rate_end + 16);
  stop_traffic();
  gen_most_credits = 0;
  waiting_strict = 0;
  wait_drained(4000);
  tx_log_on = 0;
  if (tx_rate_count == 0) begin
    fail($sformatf("%s: no data flit in the rate window", name));
  end

  // A segment sent without a credit would be dropped
  check_counter(A_TX_DROPS, 0, 0);
  check_counter(A_TX_LENGTH_ERRORS, 0, 0);
endtask

task automatic test_rate_reset_most();
  run_rate_reset_waiting("rate_reset_most", 0);
endtask

task automatic test_rate_reset_strict();
  run_rate_reset_waiting("rate_reset_strict", 1);
endtask

// ----------------------------------------------------------------------------
// priority
// ----------------------------------------------------------------------------

// A frame whose first flit is at slot s was selected no earlier than edge
// s - PRIORITY_LEAD: 8 cycles of latency (interface section 6.4), up to four
// slots ahead of the start (section 6.2), and one more cycle that the
// specification allows above four queues (section 12). A frame of a higher
// queue that was whole by then, with the frame ahead of it in its queue
// started before slot s, was eligible at that edge and must have gone first.
localparam int PRIORITY_LEAD = 13;

task automatic check_priority(input string name, input int least);
  int     order[8][$];
  int     next[8];
  int     q;
  int     other;
  int     misses;
  longint slot;
  longint whole;
  misses = 0;
  foreach (tx_sop_frame[i]) begin
    order[queue_of(int'(frames[tx_sop_frame[i]].traffic_class))].push_back(i);
  end
  foreach (next[i]) next[i] = 0;
  foreach (tx_sop_log[i]) begin
    q = queue_of(int'(frames[tx_sop_frame[i]].traffic_class));
    slot = tx_sop_log[i];
    for (int h = 0; h < nq; h++) begin
      while (next[h] < order[h].size() && order[h][next[h]] <= i) next[h]++;
      if (h <= q || next[h] >= order[h].size()) continue;
      other = order[h][next[h]];
      whole = frames[tx_sop_frame[other]].whole_k;
      if (whole >= 0 && whole <= slot - PRIORITY_LEAD) begin
        misses++;
        fail($sformatf("%s: frame %h of queue %0d sent from k=%0d while frame %h of queue %0d, whole from k=%0d and at the head of its queue, waited until k=%0d",
                       name, frames[tx_sop_frame[i]].tag, q, slot,
                       frames[tx_sop_frame[other]].tag, h, whole, tx_sop_log[other]));
      end
    end
  end
  $display("NOTE %s: %0d frames checked for strict priority", name, tx_sop_log.size());
  $display("FIGURE %s_inversions %0d", name, misses);
  if (tx_sop_log.size() < least) begin
    fail($sformatf("%s: %0d frames logged, fewer than %0d", name, tx_sop_log.size(), least));
  end
endtask

// Full load of random lengths and classes with every gate open
task automatic test_priority(input string name, input int cycles);
  fresh_core(name);
  start_logs();
  gen_class_mode = 8;
  gen_length_low = 80;
  gen_length_high = 1538;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_remaining = 1 << 30;
  gen_active = 1;
  wait_k(k_now + cycles);
  stop_traffic();
  wait_drained(4000);
  tx_log_on = 0;
  check_priority(name, cycles / 40);
endtask

// ----------------------------------------------------------------------------
// trim_gates
// ----------------------------------------------------------------------------

// Lists of both schedules: 0 egress, 1 stream
int          list_length[2];
longint      list_cycle[2];
longint      list_interval[2][256];
logic [31:0] list_gates[2][256];

// Walker of each list on the bench's time, from a cycle start on which the
// restart has certainly happened
longint      walk_from_ns[2];
bit          walk_on[2];
int          walk_index[2];
longint      walk_end[2];
longint      walk_next[2];
longint      walk_k = -1;
logic [31:0] gates_at[2][longint];

// Time reference: the time at edge trim_k and the step per cycle, in
// 2^-32 ns
logic [95:0] trim_time_k;
longint      trim_k = -1;
longint      trim_value = 0;

function automatic logic [95:0] trimmed_time(input longint k);
  longint      cycle_step;
  logic [95:0] step;
  cycle_step = (64'sd1 <<< 32) + trim_value;
  step = 96'(cycle_step);
  if (k >= trim_k) return trim_time_k + 96'(k - trim_k) * step;
  return trim_time_k - 96'(trim_k - k) * step;
endfunction

// Gate state of list s shown at edge k, by interface section 5.1: at most
// one change per cycle, on absolute end times
function automatic void walk_edge(input int s, input longint k);
  longint ns;
  ns = longint'(trimmed_time(k) >> 32);
  if (!walk_on[s]) begin
    if (ns < walk_from_ns[s]) return;
    walk_on[s] = 1;
    walk_index[s] = 0;
    walk_end[s] = walk_from_ns[s] + list_interval[s][0];
    walk_next[s] = walk_from_ns[s] + list_cycle[s];
  end else if (ns >= walk_next[s]) begin
    walk_index[s] = 0;
    walk_end[s] = walk_next[s] + list_interval[s][0];
    walk_next[s] = walk_next[s] + list_cycle[s];
  end else if (walk_index[s] < list_length[s] - 1 && ns >= walk_end[s]) begin
    walk_index[s]++;
    walk_end[s] = walk_end[s] + list_interval[s][walk_index[s]];
  end
  gates_at[s][k] = list_gates[s][walk_index[s]];
endfunction

task automatic walk_to(input longint k);
  while (walk_k < k) begin
    walk_k++;
    walk_edge(0, walk_k);
    walk_edge(1, walk_k);
  end
endtask

// Handle h uses stream gate h (open_stream_table)
function automatic bit stream_open(input longint k, input int handle);
  if (!gates_at[1].exists(k)) begin
    fail($sformatf("stream gate state of k=%0d unknown at a capture", k));
    return 0;
  end
  return gates_at[1][k][handle];
endfunction

function automatic bit egress_open(input longint k, input int gate, output bit known);
  known = gates_at[0].exists(k);
  return known && gates_at[0][k][gate];
endfunction

// Random lists. The first egress entry opens every gate for 40 ns, so that
// every queue has a window for its longest frame.
task automatic write_trim_lists();
  longint total;
  list_length[0] = random_range(8, 40);
  total = 0;
  for (int i = 0; i < list_length[0]; i++) begin
    list_interval[0][i] = (i == 0) ? 40 : random_range(8, 40);
    list_gates[0][i] = (i == 0) ? 32'hFF : 32'(8'(random32() | random32()));
    total += list_interval[0][i];
    reg_write_ok(A_TX_LIST + 16'(4 * i), {list_interval[0][i][23:0], list_gates[0][i][7:0]});
  end
  list_cycle[0] = total + 8;
  list_length[1] = 24;
  total = 0;
  for (int i = 0; i < list_length[1]; i++) begin
    list_interval[1][i] = random_range(1, 4);
    list_gates[1][i] = random32();
    total += list_interval[1][i];
    reg_write_ok(A_RX_LIST + 16'(8 * i), list_gates[1][i]);
    reg_write_ok(A_RX_LIST + 16'(8 * i + 4), 32'(list_interval[1][i]));
  end
  list_cycle[1] = total + 16;
  for (int s = 0; s < 2; s++) begin
    reg_write_ok(A_TX_ADMIN_BASE_LO + RX_SCHEDULE_SHIFT * 16'(s), 32'd0);
    reg_write_ok(A_TX_ADMIN_BASE_HI + RX_SCHEDULE_SHIFT * 16'(s), 32'd0);
    reg_write_ok(A_TX_ADMIN_CYCLE + RX_SCHEDULE_SHIFT * 16'(s), 32'(list_cycle[s]));
    reg_write_ok(A_TX_ADMIN_LENGTH + RX_SCHEDULE_SHIFT * 16'(s), 32'(list_length[s]));
    reg_write_ok(A_TX_SWAP + RX_SCHEDULE_SHIFT * 16'(s), 32'd1);
  end
  reg_read_check(A_TX_OPER_LENGTH, 32'(list_length[0]));
  reg_read_check(A_TX_OPER_LENGTH + RX_SCHEDULE_SHIFT, 32'(list_length[1]));
  $display("NOTE trim_gates: egress list of %0d entries in %0d ns, stream list of %0d in %0d ns",
           list_length[0], list_cycle[0], list_length[1], list_cycle[1]);
endtask

// The trim is taken from the first sync flit 64 cycles after the write. The
// fraction below 2^-16 ns stays 0 at these trims, so that flit gives the whole
// time one edge earlier.
task automatic set_trim(input longint value);
  longint after;
  reg_write_ok(A_RATE_TRIM, 32'(value));
  after = k_now + 64;
  while (!(last_sync_k > after)) @(negedge clk_core);
  trim_value = value;
  trim_k = last_sync_k - 1;
  trim_time_k = {last_sync_time - 80'h10000, 16'h0};
endtask

// Each later sync flit must carry the reference's time
task automatic check_trim_sync(inout longint seen);
  logic [79:0] expected;
  if (last_sync_k == seen) return;
  seen = last_sync_k;
  expected = 80'(trimmed_time(seen - 1) >> 16) + 80'h10000;
  if (last_sync_time !== expected) begin
    fail($sformatf("trim_gates: sync flit at k=%0d carries %h, the reference %h", seen,
                   last_sync_time, expected));
  end
endtask

// Logged frames against the egress list: the frame fits at its decision edge
// s - 8 (gate open from there through n more edges), and it starts 8 edges
// after the first edge at which it was uncontended
task automatic check_trim_frames(input string name, output int checked, output int misses,
                                 output int worst);
  frame_t f;
  int     gate;
  longint slot;
  longint from;
  longint decision;
  bit     known;
  bit     all_known;
  bit     fits;
  checked = 0;
  misses = 0;
  worst = 0;
  foreach (tx_sop_log[i]) begin
    f = frames[tx_sop_frame[i]];
    if (f.whole_k < 0) continue;
    gate = gate_of(int'(f.traffic_class));
    slot = tx_sop_log[i];
    from = f.whole_k;
    if (i > 0 && i - 1 < tx_eop_log.size() && tx_eop_log[i - 1] - 7 > from) begin
      from = tx_eop_log[i - 1] - 7;
    end
    all_known = 1;
    for (longint k = from; k <= slot - 8 + f.segments; k++) begin
      void'(egress_open(k, gate, known));
      if (!known) all_known = 0;
    end
    if (!all_known) continue;
    checked++;

    // Fit at the decision edge
    fits = 1;
    for (longint k = slot - 8; k <= slot - 8 + f.segments; k++) begin
      if (!egress_open(k, gate, known)) fits = 0;
    end
    if (!fits) begin
      misses++;
      fail($sformatf("%s: frame %h of queue %0d (%0d segments) starts at k=%0d, but gate %0d is not open for the time at every edge from k=%0d to k=%0d",
                     name, f.tag, queue_of(int'(f.traffic_class)), f.segments, slot, gate,
                     slot - 8, slot - 8 + f.segments));
      continue;
    end

    // First uncontended edge
    decision = -1;
    for (longint e = from; e <= slot - 8 && decision < 0; e++) begin
      if (tx_sync_log.exists(e + 8)) continue;
      fits = 1;
      for (longint k = e; k <= e + f.segments; k++) begin
        if (!egress_open(k, gate, known)) fits = 0;
      end
      if (fits) decision = e;
    end
    if (slot < from + 8 || decision < 0) begin
      misses++;
      fail($sformatf("%s: frame %h of queue %0d starts at k=%0d, before the edge k=%0d + 8 at which it could first be uncontended",
                     name, f.tag, queue_of(int'(f.traffic_class)), slot, from));
    end else if (slot != decision + 8) begin
      misses++;
      if (slot - decision > worst) worst = int'(slot - decision);
      fail($sformatf("%s: frame %h of queue %0d (%0d segments) uncontended at k=%0d, its gate open for the time at k=%0d to k=%0d, first flit at k=%0d, %0d edges later",
                     name, f.tag, queue_of(int'(f.traffic_class)), f.segments, decision, decision,
                     decision + f.segments, slot, slot - decision));
    end else if (8 > worst) begin
      worst = 8;
    end
  end
endtask

// One trim: lists walked on the trimmed time, traffic on both sides
task automatic trim_run(input longint value, inout int frames_checked, inout int misses_all,
                        inout int worst_all);
  longint time_hi;
  longint sync_seen;
  longint stop_k;
  longint rx_from_k;
  int     checked;
  int     misses;
  int     worst;
  int     errors_before;
  errors_before = errors;
  set_trim(value);
  sync_seen = last_sync_k;

  // Both schedules on. The restart falls on a cycle start at least 256 ns
  // after the write, so the walk starts from a cycle start past any such.
  reg_write_ok(A_CTRL, CTRL_RESET | CTRL_TX_SCHED_EN | CTRL_RX_SCHED_EN);
  time_hi = longint'(trimmed_time(k_now) >> 32) + 64 + 257;
  for (int s = 0; s < 2; s++) begin
    walk_from_ns[s] = (time_hi + list_cycle[s] - 1) / list_cycle[s] * list_cycle[s];
    walk_on[s] = 0;
    gates_at[s].delete();
  end
  walk_k = k_now - 1;
  walk_to(k_now + 8);

  // Traffic: the transmit side from now, the receive side once the stream
  // walk has started
  start_logs();
  gen_class_mode = 8;
  gen_length_low = 80;
  gen_length_high = 600;
  gen_latency = 0;
  gen_gap_max = 0;
  gen_remaining = 1 << 30;
  gen_active = 1;
  rx_from_k = -1;
  stop_k = -1;
  while (stop_k < 0 || k_now < stop_k) begin
    @(negedge clk_core);
    walk_to(k_now + 8);
    check_trim_sync(sync_seen);
    if (rx_from_k < 0 && gates_at[1].exists(k_now) && gates_at[0].exists(k_now)) begin
      rx_from_k = k_now;
      stop_k = k_now + 3000;
      stream_gate_check = 1;
      rx_gen_latency = 1;
      rx_gen_active = 1;
      rx_gen_active_check = 1;
    end
  end

  // Both sides stopped before the gates open again
  tx_log_on = 0;
  gen_remaining = gen_frame_active ? 1 : 0;
  rx_gen_active = 0;
  while (gen_frame_active || rx_gen_in_frame) begin
    @(negedge clk_core);
    walk_to(k_now + 8);
  end
  repeat (16) begin
    @(negedge clk_core);
    walk_to(k_now + 8);
  end
  gen_remaining = 0;
  stream_gate_check = 0;
  rx_gen_active_check = 0;
  reg_write_ok(A_CTRL, CTRL_RESET);
  wait_drained(4000);

  check_trim_frames($sformatf("trim_gates %0d", value), checked, misses, worst);
  frames_checked += checked;
  misses_all += misses;
  if (worst > worst_all) worst_all = worst;
  $display("NOTE trim_gates: RATE_TRIM %0d, %0d frames checked from k=%0d, %0d starts off the list, largest latency %0d, %0d failures in all",
           value, checked, rx_from_k, misses, worst, errors - errors_before);
  if (checked < 20) begin
    fail($sformatf("trim_gates: RATE_TRIM %0d, only %0d frames checked", value, checked));
  end
endtask

task automatic test_trim_gates();
  longint trims[8] = '{64'sd1 <<< 22, -(64'sd1 <<< 22), 64'sd1 <<< 26, -(64'sd1 <<< 26),
                       64'sd1 <<< 28, -(64'sd1 <<< 28), 64'sd1 <<< 30, -(64'sd1 <<< 30)};
  int frames_checked;
  int misses;
  int worst;
  longint trim_only;
  bit     one_trim;

  // One trim alone with +trim=VALUE, which may be 0 and need not be listed
  trim_only = 0;
  one_trim = $value$plusargs("trim=%d", trim_only);
  fresh_core("trim_gates");
  open_stream_table();
  write_trim_lists();

  // The servo is off and the time follows the trim, not the edge count
  time_linear = 0;
  frames_checked = 0;
  misses = 0;
  worst = 0;
  if (one_trim) begin
    trim_run(trim_only, frames_checked, misses, worst);
  end else begin
    foreach (trims[i]) trim_run(trims[i], frames_checked, misses, worst);
  end
  $display("FIGURE trim_gates_frames %0d", frames_checked);
  $display("FIGURE trim_gates_tx_misses %0d", misses);
  $display("FIGURE trim_gates_tx_latency_cycles %0d", worst);
  reg_write_ok(A_RATE_TRIM, 32'd0);
  fresh_core("trim_gates");
endtask

// ----------------------------------------------------------------------------
// pad_tail and pad_tail_random
// ----------------------------------------------------------------------------

// A frame of the transmit script. A cut frame has no eop and ends at the next
// sop. Only a frame that is well formed is sent.
typedef struct {
  int queue;
  int length;
  int segments;
  int empty;
  bit sent;
  bit cut;
} script_frame_t;

int          script_end = 0;
logic [31:0] script_tag = 32'h00300000;
int          script_sent = 0;
int          script_removed = 0;
logic [31:0] script_order[8][$];

task automatic clear_script_lines();
  for (int i = 0; i < script_end; i++) tx_ops[i] = '0;
  script_end = 0;
  for (int q = 0; q < 8; q++) script_order[q].delete();
endtask

// Segment lines of one frame, in the format that script_segment reads
task automatic add_script_frame(input script_frame_t f);
  logic [127:0] op;
  script_tag++;
  for (int i = 0; i < f.segments; i++) begin
    op = '0;
    op[127:120] = T_SEG;
    op[0] = (i == 0);
    op[1] = !f.cut && (i == f.segments - 1);
    op[7:2] = op[1] ? 6'(f.empty) : 6'd0;
    op[12:8] = 5'(i);
    op[14] = f.sent;
    op[47:16] = script_tag;
    op[63:48] = 16'(f.length);
    op[66:64] = 3'(f.queue + class_base);
    op[73:67] = script_tag[6:0];
    op[79:74] = 6'(f.segments);
    op[85:80] = 6'(f.empty);
    if (script_end >= $size(tx_ops) - 1) begin
      fail("transmit script longer than its memory");
      return;
    end
    tx_ops[script_end] = op;
    script_end++;
  end
  if (f.sent) begin
    script_sent++;
    script_order[f.queue].push_back(script_tag);
  end else begin
    script_removed++;
  end
endtask

task automatic add_frame(input int queue, input int length, input int segments, input int empty,
                         input bit sent, input bit cut = 0);
  script_frame_t f;
  f.queue = queue;
  f.length = length;
  f.segments = segments;
  f.empty = empty;
  f.sent = sent;
  f.cut = cut;
  add_script_frame(f);
endtask

// The switch model drives the script from its first line, each segment
// against a credit of its queue
task automatic play_script(input string name, input int limit);
  longint start;
  tx_ptr = 0;
  script_frame = -1;
  tx_script_done = 0;
  start = k_now;
  while (!(tx_script_done || k_now > start + limit)) @(negedge clk_core);
  if (!tx_script_done) begin
    fail($sformatf("%s: transmit script stopped at line %0d of %0d", name, tx_ptr, script_end));
  end
endtask

// Frames sent in the order given by their queues' priority, each queue in
// arrival order, as when every frame is whole before the gates open
task automatic check_drain_order(input string name, input int from);
  logic [31:0] expected[$];
  int          misses;
  for (int q = nq - 1; q >= 0; q--) begin
    foreach (script_order[q][i]) expected.push_back(script_order[q][i]);
  end
  if (tx_sop_frame.size() != from + expected.size()) begin
    fail($sformatf("%s: %0d frames sent after the gates opened, %0d expected", name,
                   tx_sop_frame.size() - from, expected.size()));
  end
  misses = 0;
  foreach (expected[i]) begin
    if (from + i >= tx_sop_frame.size()) break;
    if (frames[tx_sop_frame[from + i]].tag == expected[i]) continue;
    misses++;
    if (misses <= 4) begin
      fail($sformatf("%s: frame %0d after the gates opened is %h, expected %h", name, i + 1,
                     frames[tx_sop_frame[from + i]].tag, expected[i]));
    end
  end
endtask

// Every gate closed by a one-entry egress list, with sync flits as `ctrl`
task automatic close_gates(input logic [31:0] ctrl);
  reg_write_ok(A_CTRL, ctrl | CTRL_TX_SCHED_EN);
  wait_cycles(64);
endtask

task automatic check_credits_back(input string name, input int limit);
  longint start;
  start = k_now;
  while (!(credits_full() || k_now > start + limit)) @(negedge clk_core);
  for (int q = 0; q < nq; q++) begin
    if (credits[q] != queue_segments) begin
      fail($sformatf("%s: queue %0d holds %0d of %0d credits after the drain", name, q,
                     credits[q], queue_segments));
    end
  end
endtask

// Frames of four queues behind closed gates, each sent frame but the last of
// its queue followed by a removed one. The 3-segment frames and the
// 23-segment frame of queue 2 end in the first half of a row whose second half
// is the pad of the removed frame behind them. Sync flits are off, so that
// every frame after the first is judged at the fixed latency from the end of
// the frame ahead of it.
task automatic test_pad_tail();
  int     first_frame;
  int     sent_before;
  longint first_k;
  fresh_core("pad_tail");
  if (nq != 4) begin
    fail($sformatf("pad_tail: scripted for 4 queues, the bridge has %0d", nq));
    return;
  end
  sync_off();
  closed_schedule();
  close_gates(32'd0);

  // Script
  script_sent = 0;
  script_removed = 0;
  clear_script_lines();
  add_frame(0, 1400, 22, 8, 1);
  add_frame(0, 79, 2, 49, 0);
  add_frame(0, 1460, 23, 12, 1);
  add_frame(0, 1539, 25, 61, 0);
  add_frame(1, 150, 3, 42, 1);
  add_frame(1, 700, 12, 4, 0);
  add_frame(3, 100, 2, 28, 1);
  add_frame(3, 700, 10, 4, 0);
  add_frame(2, 1460, 23, 12, 1);
  add_frame(2, 900, 15, 0, 0);
  add_frame(2, 150, 3, 42, 1);
  add_frame(2, 80, 1, 48, 0);
  add_frame(0, 560, 9, 16, 1);
  add_frame(0, 1538, 27, 62, 0);
  add_frame(3, 150, 3, 42, 1);
  add_frame(3, 900, 5, 0, 0, 1);
  add_frame(3, 1300, 21, 44, 1);
  add_frame(0, 1200, 19, 16, 1);
  add_frame(0, 0, 2, 0, 0);

  first_frame = frames.size();
  sent_before = tx_frames_seen;
  play_script("pad_tail", 2000);
  wait_cycles(16);
  if (tx_frames_seen != sent_before) begin
    fail($sformatf("pad_tail: %0d frames sent while every gate was closed",
                   tx_frames_seen - sent_before));
  end

  // Gates open
  start_logs();
  reg_write_ok(A_CTRL, 32'd0);
  wait_drained(2000);
  tx_log_on = 0;
  if (tx_sop_log.size() == 0) begin
    fail("pad_tail: no frame sent after the gates opened");
    return;
  end
  first_k = tx_sop_log[0];
  foreach (tx_sop_log[i]) begin
    $display("NOTE pad_tail: frame %h of queue %0d, %0d segments, from D + %0d to D + %0d",
             frames[tx_sop_frame[i]].tag,
             queue_of(int'(frames[tx_sop_frame[i]].traffic_class)),
             frames[tx_sop_frame[i]].segments, tx_sop_log[i] - first_k,
             (i < tx_eop_log.size()) ? tx_eop_log[i] - first_k : -1);
  end
  check_drain_order("pad_tail", 0);
  check_first_flits("pad_tail", first_frame, script_sent - 1, 1);

  // Counters and credits
  check_credits_back("pad_tail", 2000);
  check_counter(A_TX_LENGTH_ERRORS, script_removed, 0);
  check_counter(A_TX_DROPS, 0, 0);
  check_counter(A_TX_FRAMES, script_sent, 0);
endtask

// A random frame of a queue: well formed, or removed as one of the cases of
// interface sections 3.1 and 6.1
function automatic script_frame_t random_script_frame(input int queue);
  script_frame_t f;
  int            kind;
  int            n;
  f.queue = queue;
  f.sent = 0;
  f.cut = 0;
  f.length = random_length(80, 1538);
  n = segment_count(f.length);
  f.segments = n;
  f.empty = 64 * n - f.length;
  kind = int'(random32() % 24);
  case (kind)
    // LENGTH below 80, in two segments
    10: begin
      f.length = random_range(0, 79);
      f.segments = 2;
      f.empty = (128 - f.length) % 64;
    end
    // LENGTH above 1538
    11: begin
      f.length = random_range(1539, 1600);
      f.segments = 25;
      f.empty = 1600 - f.length;
    end
    // Segment count off by one
    12: f.segments = (n == 2 || (n < 25 && random32() % 2 == 0)) ? n + 1 : n - 1;
    // Wrong empty
    13: f.empty = (f.empty + random_range(1, 63)) % 64;
    // One flit with sop and eop
    14: f.segments = 1;
    // Cut by the next sop
    15: begin
      f.cut = 1;
      f.segments = random_range(1, n);
    end
    // 26 to 28 segments
    16: f.segments = random_range(26, 28);
    default: f.sent = 1;
  endcase
  return f;
endfunction

// Random frames of every queue behind closed gates, each queue within its
// credits and a quarter of its segments in frames, then the gates open.
// Every frame after the first is judged at the fixed latency.
task automatic pad_batch(input int batch, inout int judged);
  script_frame_t f;
  int            used[8];
  int            count[8];
  int            q;
  int            sent_before;
  int            first_frame;
  int            errors_before;
  bit            last_cut;
  string         name;
  name = $sformatf("pad_tail_random_batch%0d", batch);
  errors_before = errors;
  check_credits_back(name, 4000);
  close_gates(CTRL_RESET);
  clear_script_lines();
  for (int i = 0; i < 8; i++) begin
    used[i] = 0;
    count[i] = 0;
  end

  // Two segments and one frame of each queue kept for a frame after a cut
  last_cut = 0;
  for (int attempt = 0; attempt < 40 * nq; attempt++) begin
    q = int'(random32() % 32'(nq));
    f = random_script_frame(q);
    if (used[q] + f.segments > queue_segments - 2 || count[q] + 1 > queue_segments / 4 - 1) begin
      continue;
    end
    used[q] += f.segments;
    count[q]++;
    add_script_frame(f);
    last_cut = f.cut;
  end
  if (last_cut) begin
    q = int'(random32() % 32'(nq));
    add_frame(q, 100, 2, 28, 1);
  end

  first_frame = frames.size();
  sent_before = tx_frames_seen;
  play_script(name, 8000);
  wait_cycles(16);
  if (tx_frames_seen != sent_before) begin
    fail($sformatf("%s: %0d frames sent while every gate was closed", name,
                   tx_frames_seen - sent_before));
  end

  // Gates open
  start_logs();
  reg_write_ok(A_CTRL, CTRL_RESET);
  wait_drained(8000);
  tx_log_on = 0;
  check_drain_order(name, 0);
  check_first_flits(name, first_frame, 1, 1);
  judged += (tx_sop_log.size() > 0) ? tx_sop_log.size() - 1 : 0;
  $display("NOTE %s: %0d segments in %0d frames sent, %0d errors", name, script_end,
           tx_sop_log.size(), errors - errors_before);
endtask

// Random frames with removed ones among them while every gate is open, each
// segment driven as soon as its queue has a credit
task automatic pad_flow(input int chunk, inout int judged);
  script_frame_t f;
  int            first_frame;
  string         name;
  name = $sformatf("pad_tail_random_flow%0d", chunk);
  clear_script_lines();
  while (script_end < 12000) begin
    f = random_script_frame(int'(random32() % 32'(nq)));
    add_script_frame(f);
  end
  if (f.cut) add_frame(0, 100, 2, 28, 1);
  first_frame = frames.size();
  start_logs();
  play_script(name, 40000);
  wait_drained(4000);
  tx_log_on = 0;
  check_first_flits(name, first_frame, 100);
  judged += tx_sop_log.size();
endtask

task automatic test_pad_tail_random();
  int judged;
  judged = 0;
  fresh_core("pad_tail_random");
  closed_schedule();
  script_sent = 0;
  script_removed = 0;
  for (int batch = 0; batch < 8; batch++) pad_batch(batch, judged);
  wait_cycles(200);
  for (int chunk = 0; chunk < 2; chunk++) pad_flow(chunk, judged);

  check_credits_back("pad_tail_random", 4000);
  check_counter(A_TX_LENGTH_ERRORS, script_removed, 0);
  check_counter(A_TX_DROPS, 0, 0);
  check_counter(A_TX_FRAMES, script_sent, 0);
  $display("NOTE pad_tail_random: %0d frames sent, %0d removed, %0d judged", script_sent,
           script_removed, judged);
  if (judged == 0) fail("pad_tail_random: no frame judged");
endtask

// One queue's backlog behind closed gates: a 22-segment frame, then six
// 3-segment frames, each followed by a removed 3-segment frame whose first
// segment is the pad of the row, and a last 2-segment frame. Six pad rows
// keep the drain at the 8-cycle latency only when the first of them keeps its
// tail, and a seventh would miss by a cycle on its own.
task automatic pad_keep_queue(input int q);
  int    first_frame;
  int    sent_before;
  int    seen_before;
  string name;
  name = $sformatf("pad_keep_q%0d", q);
  close_gates(32'd0);
  clear_script_lines();
  sent_before = script_sent;
  add_frame(q, 1400, 22, 8, 1);
  for (int i = 0; i < 6; i++) begin
    add_frame(q, 172, 3, 20, 1);
    add_frame(q, 172, 3, 0, 0);
  end
  add_frame(q, 100, 2, 28, 1);

  first_frame = frames.size();
  seen_before = tx_frames_seen;
  play_script(name, 2000);
  wait_cycles(16);
  if (tx_frames_seen != seen_before) begin
    fail($sformatf("%s: %0d frames sent while every gate was closed", name,
                   tx_frames_seen - seen_before));
  end

  // Gates open
  start_logs();
  reg_write_ok(A_CTRL, 32'd0);
  wait_drained(2000);
  tx_log_on = 0;
  check_drain_order(name, 0);
  check_first_flits(name, first_frame, script_sent - sent_before - 1, 1);
  check_credits_back(name, 2000);
endtask

task automatic test_pad_keep();
  fresh_core("pad_keep");
  sync_off();
  closed_schedule();
  script_sent = 0;
  script_removed = 0;
  for (int q = 0; q < nq; q++) pad_keep_queue(q);
  check_counter(A_TX_LENGTH_ERRORS, script_removed, 0);
  check_counter(A_TX_DROPS, 0, 0);
  check_counter(A_TX_FRAMES, script_sent, 0);
endtask

// One queue's backlog behind closed gates as in pad_keep, but each removed
// frame is cut after its first segment by the first segment of a 2-segment
// frame of the next queue, which loads that queue's staging register in the
// same cycle. Each cut frame's first segment stays behind as the pad of its
// row, and the first of the six keeps its tail.
task automatic pad_clash_queue(input int q);
  int    first_frame;
  int    sent_before;
  int    seen_before;
  int    other;
  string name;
  name = $sformatf("pad_clash_q%0d", q);
  other = (q + 1) % nq;
  close_gates(32'd0);
  clear_script_lines();
  sent_before = script_sent;
  add_frame(q, 1400, 22, 8, 1);
  for (int i = 0; i < 6; i++) begin
    add_frame(q, 172, 3, 20, 1);
    add_frame(q, 172, 1, 0, 0, 1);
    add_frame(other, 100, 2, 28, 1);
  end
  add_frame(q, 100, 2, 28, 1);

  first_frame = frames.size();
  seen_before = tx_frames_seen;
  play_script(name, 2000);
  wait_cycles(16);
  if (tx_frames_seen != seen_before) begin
    fail($sformatf("%s: %0d frames sent while every gate was closed", name,
                   tx_frames_seen - seen_before));
  end

  // Gates open
  start_logs();
  reg_write_ok(A_CTRL, 32'd0);
  wait_drained(2000);
  tx_log_on = 0;
  check_drain_order(name, 0);
  check_first_flits(name, first_frame, script_sent - sent_before - 1, 1);
  check_credits_back(name, 2000);
endtask

task automatic test_pad_clash();
  fresh_core("pad_clash");
  sync_off();
  closed_schedule();
  script_sent = 0;
  script_removed = 0;
  for (int q = 0; q < nq; q++) pad_clash_queue(q);
  check_counter(A_TX_LENGTH_ERRORS, script_removed, 0);
  check_counter(A_TX_DROPS, 0, 0);
  check_counter(A_TX_FRAMES, script_sent, 0);
endtask

// Every queue holds a 5-segment frame and a 4-segment frame behind closed
// gates, so each queue's last frame starts from its residue and ends in a
// staged tail. The drain sends every frame after the first at the fixed
// latency only when such a tail leaves through the tail copy, since each
// tail row read costs the reader an edge. The queue count is read from
// STATUS, and the test is run at four to eight queues.
task automatic test_chain_tail();
  int first_frame;
  int seen_before;
  fresh_core("chain_tail");
  sync_off();
  closed_schedule();
  close_gates(32'd0);
  script_sent = 0;
  script_removed = 0;
  clear_script_lines();
  for (int q = 0; q < nq; q++) begin
    add_frame(q, 300, 5, 20, 1);
    add_frame(q, 250, 4, 6, 1);
  end
  first_frame = frames.size();
  seen_before = tx_frames_seen;
  play_script("chain_tail", 2000);
  wait_cycles(16);
  if (tx_frames_seen != seen_before) begin
    fail($sformatf("chain_tail: %0d frames sent while every gate was closed",
                   tx_frames_seen - seen_before));
  end
  start_logs();
  reg_write_ok(A_CTRL, 32'd0);
  wait_drained(2000);
  tx_log_on = 0;
  check_drain_order("chain_tail", 0);
  check_first_flits("chain_tail", first_frame, script_sent - 1, 1);
  check_credits_back("chain_tail", 2000);
  check_counter(A_TX_FRAMES, script_sent, 0);
endtask

// ----------------------------------------------------------------------------
// pad_selected, pad_clash_rows and pad_removed_random
// ----------------------------------------------------------------------------

// Line at which the script holds while the gates open
int          script_hold = -1;
logic [31:0] opening_ctrl = '0;
bit          opening_done = 0;

task automatic add_script_hold();
  logic [127:0] op;
  op = '0;
  op[127:120] = T_WAIT_K;
  op[39:0] = '1;
  script_hold = script_end;
  tx_ops[script_end] = op;
  script_end++;
endtask

// The lines up to the hold are played behind closed gates. The gates then
// open with `ctrl`, and the lines after the hold follow from `offset` edges
// after D, the edge of the first flit, or one edge later where that edge's
// number is not of the given `parity`.
task automatic play_through_opening(input string name, input logic [31:0] ctrl,
                                    input int offset, input int limit, output longint first_k,
                                    input int parity = -1);
  longint start;
  int     seen_before;
  first_k = -1;
  seen_before = tx_frames_seen;
  tx_ptr = 0;
  script_frame = -1;
  tx_script_done = 0;
  start = k_now;
  while (!(tx_ptr == script_hold || k_now > start + limit)) @(negedge clk_core);
  if (tx_ptr != script_hold) begin
    fail($sformatf("%s: transmit script stopped at line %0d before the hold at %0d", name,
                   tx_ptr, script_hold));
    return;
  end
  wait_cycles(16);
  if (tx_frames_seen != seen_before) begin
    fail($sformatf("%s: %0d frames sent while every gate was closed", name,
                   tx_frames_seen - seen_before));
  end

  // Gates open. The first flit can come before the register access ends, so
  // the write runs beside the wait for it.
  start_logs();
  opening_ctrl = ctrl;
  opening_done = 0;
  fork
    begin
      reg_write_ok(A_CTRL, opening_ctrl);
      opening_done = 1;
    end
  join_none
  start = k_now;
  while (!(tx_sop_log.size() != 0 || k_now > start + limit)) @(negedge clk_core);
  if (tx_sop_log.size() == 0) begin
    fail($sformatf("%s: no frame sent after the gates opened", name));
    return;
  end
  first_k = tx_sop_log[0];
  if (parity >= 0 && (first_k + offset) % 2 != parity) offset++;
  tx_ops[script_hold][39:0] = 40'(first_k + offset);
  $display("NOTE %s: first flit after the opening (D) at k=%0d", name, first_k);
  if (k_now + 1 > first_k + offset) begin
    fail($sformatf("%s: first flit seen at k=%0d, after D + %0d", name, k_now, offset));
  end
  while (!opening_done) @(negedge clk_core);
  start = k_now;
  while (!(tx_script_done || k_now > start + limit)) @(negedge clk_core);
  if (!tx_script_done) begin
    fail($sformatf("%s: transmit script stopped at line %0d of %0d", name, tx_ptr, script_end));
  end
endtask

// Frames of each queue sent in arrival order, and every one of them sent
task automatic check_queue_order(input string name);
  int position[8];
  int q;
  int misses;
  misses = 0;
  foreach (position[i]) position[i] = 0;
  foreach (tx_sop_frame[i]) begin
    q = queue_of(int'(frames[tx_sop_frame[i]].traffic_class));
    if (position[q] >= script_order[q].size()
        || frames[tx_sop_frame[i]].tag != script_order[q][position[q]]) begin
      misses++;
      if (misses <= 4) begin
        fail($sformatf("%s: frame %h is number %0d sent from queue %0d, not the one expected",
                       name, frames[tx_sop_frame[i]].tag, position[q] + 1, q));
      end
    end
    position[q]++;
  end
  for (int i = 0; i < nq; i++) begin
    if (position[i] != script_order[i].size()) begin
      fail($sformatf("%s: %0d frames sent from queue %0d, %0d expected", name, position[i], i,
                     script_order[i].size()));
    end
  end
endtask

// A frame whole before the frame ahead of it has ended follows that frame
// with no idle flit between them. Sync flits may stand between. One line
// reports every gap of a test, so that a later test of the same run keeps
// its own lines within the bench's limit.
task automatic check_no_gaps(input string name);
  int     idle;
  int     gaps;
  int     slots;
  longint first_k;
  int     first_frame;
  idle = 0;
  gaps = 0;
  first_k = -1;
  first_frame = -1;
  foreach (tx_sop_log[i]) begin
    if (i == 0 || i - 1 >= tx_eop_log.size()) continue;
    if (frames[tx_sop_frame[i]].whole_k < 0
        || frames[tx_sop_frame[i]].whole_k > tx_eop_log[i - 1] - 7) begin
      continue;
    end
    slots = 0;
    for (longint k = tx_eop_log[i - 1] + 1; k < tx_sop_log[i]; k++) begin
      if (!tx_sync_log.exists(k)) slots++;
    end
    if (slots != 0 && gaps == 0) begin
      first_k = tx_eop_log[i - 1] + 1;
      first_frame = tx_sop_frame[i];
    end
    if (slots != 0) gaps++;
    idle += slots;
  end
  if (gaps != 0) begin
    fail($sformatf("%s: %0d idle flits in %0d gaps between back-to-back frames, the first at k=%0d before frame %h of queue %0d",
                   name, idle, gaps, first_k, frames[first_frame].tag,
                   queue_of(int'(frames[first_frame].traffic_class))));
  end
  $display("FIGURE %s_idle_flits %0d", name, idle);
endtask

task automatic check_transmit_counters(input string name);
  check_credits_back(name, 4000);
  check_counter(A_TX_LENGTH_ERRORS, script_removed, 0);
  check_counter(A_TX_DROPS, 0, 0);
  check_counter(A_TX_FRAMES, script_sent, 0);
endtask

// Every queue below the top one holds two-segment frames for all its credits
// behind closed gates. From D + 43, while they drain, the top queue receives
// a three-segment frame and then a frame removed at an early eop on its sixth
// segment, forty times in a row. Each three-segment frame is selected before
// the removal behind it, so its second row keeps the removed frame's first
// segment as a pad.
task automatic test_pad_selected();
  int     first_frame;
  int     top;
  longint first_k;
  fresh_core("pad_selected");
  sync_off();
  closed_schedule();
  close_gates(32'd0);
  top = nq - 1;
  $display("NOTE pad_selected: %0d queues, removed frames in queue %0d", nq, top);

  // Script
  script_sent = 0;
  script_removed = 0;
  clear_script_lines();
  for (int q = 0; q < top; q++) begin
    for (int i = 0; i < queue_segments / 2; i++) add_frame(q, 100, 2, 28, 1);
  end
  add_script_hold();
  for (int i = 0; i < 40; i++) begin
    add_frame(top, 150, 3, 42, 1);
    add_frame(top, 900, 6, 0, 0);
  end

  first_frame = frames.size();
  play_through_opening("pad_selected", 32'd0, 43, 4000, first_k);
  wait_drained(4000);
  tx_log_on = 0;
  foreach (tx_sop_log[i]) begin
    if (queue_of(int'(frames[tx_sop_frame[i]].traffic_class)) != top) continue;
    $display("NOTE pad_selected: frame %h of queue %0d whole at D + %0d, from D + %0d",
             frames[tx_sop_frame[i]].tag, top, frames[tx_sop_frame[i]].whole_k - first_k,
             tx_sop_log[i] - first_k);
  end
  check_queue_order("pad_selected");
  check_first_flits("pad_selected", first_frame, script_sent - 1, 1);
  check_no_gaps("pad_selected");
  check_transmit_counters("pad_selected");
endtask

// Behind closed gates the top queue receives a three-segment frame and five
// segments of a frame without eop, each time followed by a two-segment frame
// of the queue below. That frame's sop removes the open frame and starts a
// row of its own queue in the same cycle, so each three-segment frame's
// second row keeps a pad. Each round keeps four credits of the top queue and
// needs four more until the removal, so eight queues take 15 rounds, not 16.
task automatic test_pad_clash_rows();
  int     first_frame;
  int     top;
  int     rounds;
  longint first_k;
  fresh_core("pad_clash_rows");
  sync_off();
  closed_schedule();
  close_gates(32'd0);
  top = nq - 1;
  $display("NOTE pad_clash_rows: %0d queues, removed frames in queue %0d", nq, top);

  // Script
  script_sent = 0;
  script_removed = 0;
  clear_script_lines();
  rounds = (queue_segments / 4 - 1 < 16) ? queue_segments / 4 - 1 : 16;
  for (int i = 0; i < rounds; i++) begin
    add_frame(top, 150, 3, 42, 1);
    add_frame(top, 900, 5, 0, 0, 1);
    add_frame(top - 1, 100, 2, 28, 1);
  end
  add_script_hold();

  first_frame = frames.size();
  play_through_opening("pad_clash_rows", 32'd0, 2, 4000, first_k);
  wait_drained(4000);
  tx_log_on = 0;
  foreach (tx_sop_log[i]) begin
    $display("NOTE pad_clash_rows: frame %h of queue %0d from D + %0d to D + %0d",
             frames[tx_sop_frame[i]].tag, queue_of(int'(frames[tx_sop_frame[i]].traffic_class)),
             tx_sop_log[i] - first_k,
             (i < tx_eop_log.size()) ? tx_eop_log[i] - first_k : -1);
  end
  check_drain_order("pad_clash_rows", 0);
  check_first_flits("pad_clash_rows", first_frame, script_sent - 1, 1);
  check_no_gaps("pad_clash_rows");
  check_transmit_counters("pad_clash_rows");
endtask

// A frame that is sent, mostly of two to five segments, so that many end in
// a first half
function automatic script_frame_t random_sent_frame(input int queue);
  script_frame_t f;
  f.queue = queue;
  f.sent = 1;
  f.cut = 0;
  f.length = (random32() % 8 < 5) ? random_range(80, 320) : random_length(80, 1538);
  f.segments = segment_count(f.length);
  f.empty = 64 * f.segments - f.length;
  return f;
endfunction

// A frame removed at its end: eop early, eop late, a wrong empty, or cut by
// the next sop
function automatic script_frame_t random_removed_frame(input int queue);
  script_frame_t f;
  int            n;
  f.queue = queue;
  f.sent = 0;
  f.cut = 0;
  f.length = (random32() % 2 == 0) ? random_range(80, 900) : random_length(80, 1538);
  n = segment_count(f.length);
  f.segments = n;
  f.empty = 64 * n - f.length;
  case (random32() % 4)
    0: f.segments = random_range(1, n - 1);
    1: begin
      if (n < 25) f.segments = random_range(n + 1, (n + 4 < 25) ? n + 4 : 25);
      else f.empty = (f.empty + random_range(1, 63)) % 64;
    end
    2: f.empty = (f.empty + random_range(1, 63)) % 64;
    default: begin
      f.cut = 1;
      f.segments = random_range(1, n);
    end
  endcase
  return f;
endfunction

// Frames of `queues` (one bit a queue), each followed by a removed frame of
// the same queue at `percent` percent. After a cut, the next sop is of any
// queue as often as of the same one. With `budget` the segments of each queue
// stay within its credits.
task automatic add_removal_mix(input logic [7:0] queues, input int segments, input int percent,
                               input bit budget);
  script_frame_t f;
  script_frame_t removed;
  int            used[8];
  int            q;
  int            start;
  bit            cut_open;
  int            cut_queue;
  foreach (used[i]) used[i] = 0;
  start = script_end;
  cut_open = 0;
  cut_queue = 0;
  for (int attempt = 0; attempt < 2000 && script_end - start < segments; attempt++) begin
    q = int'(random32() % 32'(nq));
    if (cut_open && random32() % 2 == 0) q = cut_queue;
    else if (!cut_open && !queues[q]) continue;
    f = random_sent_frame(q);
    removed = random_removed_frame(q);
    if (budget && used[q] + f.segments + removed.segments > queue_segments - 2) continue;
    used[q] += f.segments;
    add_script_frame(f);
    cut_open = 0;
    if (random_range(1, 100) <= percent) begin
      used[q] += removed.segments;
      add_script_frame(removed);
      cut_open = removed.cut;
      cut_queue = q;
    end
  end

  // The last cut frame ends at a sop of its own queue
  if (cut_open) add_frame(cut_queue, 100, 2, 28, 1);
endtask

// Random backlogs with removed frames behind closed gates in the queues below
// one or two top queues. After the gates open the switch goes on with frames
// of the top queues, most of them followed by a removed frame, while the
// backlog keeps the link busy. Removals come before and after the frame ahead
// is selected, and a cut frame's sop is often of another queue.
task automatic removal_batch(input int batch, inout int judged);
  logic [7:0] backlog;
  logic [7:0] live;
  int         lowest_live;
  int         first_frame;
  int         errors_before;
  longint     first_k;
  string      name;
  name = $sformatf("pad_removed_random_batch%0d", batch);
  errors_before = errors;
  check_credits_back(name, 4000);
  close_gates(CTRL_RESET);
  clear_script_lines();

  // Queues
  lowest_live = nq - random_range(1, 2);
  live = '0;
  backlog = '0;
  for (int q = 0; q < nq; q++) begin
    live[q] = (q >= lowest_live);
    backlog[q] = (q < lowest_live) && (q == lowest_live - 1 || random32() % 4 != 0);
  end
  add_removal_mix(backlog, nq * queue_segments, random_range(0, 2) * 25, 1);
  add_script_hold();
  add_removal_mix(live, 1200, random_range(3, 4) * 25, 0);

  first_frame = frames.size();
  play_through_opening(name, CTRL_RESET, random_range(2, 80), 20000, first_k);
  wait_drained(8000);
  tx_log_on = 0;
  check_queue_order(name);
  check_first_flits(name, first_frame, 1, 1);
  judged += (tx_sop_log.size() > 0) ? tx_sop_log.size() - 1 : 0;
  $display("NOTE %s: backlog %b, live %b, %0d segments, %0d frames sent, %0d errors", name,
           backlog, live, script_end - 1, tx_sop_log.size(), errors - errors_before);
endtask

task automatic test_pad_removed_random();
  int judged;
  judged = 0;
  fresh_core("pad_removed_random");
  closed_schedule();
  script_sent = 0;
  script_removed = 0;
  for (int batch = 0; batch < 8; batch++) removal_batch(batch, judged);
  check_transmit_counters("pad_removed_random");
  $display("NOTE pad_removed_random: %0d frames sent, %0d removed, %0d judged", script_sent,
           script_removed, judged);
  if (judged == 0) fail("pad_removed_random: no frame judged");
endtask

// ----------------------------------------------------------------------------
// cut_chain_rows and late_pair_order
// ----------------------------------------------------------------------------

// Frame of a given traffic class, which picks its queue
task automatic add_class_frame(input int traffic_class, input int length, input int segments,
                               input int empty, input bit sent, input bit cut = 0);
  int first_line;
  first_line = script_end;
  add_frame(queue_of(traffic_class), length, segments, empty, sent, cut);
  for (int i = first_line; i < script_end; i++) tx_ops[i][66:64] = 3'(traffic_class);
endtask

task automatic add_long_frames(input int queue, input int count);
  for (int i = 0; i < count; i++) add_frame(queue, 1536, 24, 0, 1);
endtask

// A frame cut by the next sop right after a first segment stored in a second
// half completes a row, and its rollback stages that half again without an
// accepted segment. Such frames of different queues in a row complete a row
// in every cycle, while the row write queue is written on every other edge.
//
// At four queues frame A of queue 3 ends in the first half of row R, frame B
// completes R and R+1 and is cut, single-segment frames C and D of queues 0
// and 1 are cut in turn, and frame E of queue 0 and frame F of queue 3, which
// completes R again, follow. Cut single-segment frames of queues 2, 0, 1 and
// 2 ahead of A leave three rows waiting, so the push of D's row finds the
// write queue full. A lost push leaves F to be sent with B's first segment.
//
// At five to eight queues the two frames of the top queue are followed by
// cut frames of queues 0 to NUM_QUEUES-2 in turn, of one and three segments
// alternately. The second row of a 3-segment cut frame is never merged with
// an older copy, so the chain outruns the writes before the merges of
// rewound rows can hold it back. Two cut frames for each row of the write
// queue and two more overflow it at either phase of the write edges.
task automatic add_cut_chain();
  int top;
  int rows;
  top = nq - 1;
  rows = (nq + 1) / 2 + 1;
  if (nq == 4) begin
    add_class_frame(6, 900, 1, 0, 0, 1);
    add_class_frame(3, 900, 1, 0, 0, 1);
    add_class_frame(5, 900, 1, 0, 0, 1);
    add_class_frame(6, 900, 1, 0, 0, 1);
  end
  add_class_frame(7, 308, 5, 12, 1);
  add_class_frame(7, 900, 3, 0, 0, 1);
  if (nq == 4) begin
    add_class_frame(2, 900, 1, 0, 0, 1);
    add_class_frame(5, 900, 1, 0, 0, 1);
  end else begin
    for (int i = 0; i < 2 * rows + 2; i++) begin
      add_frame(i % top, 900, (i % 2 == 0) ? 1 : 3, 0, 0, 1);
    end
  end
  add_class_frame(0, 148, 3, 44, 1);
  add_class_frame(7, 283, 5, 37, 1);
endtask

// Behind closed gates the top two queues receive two 24-segment frames each,
// which keep the link busy through the chain, and every lower queue a
// 3-segment frame whose tail stays staged. The chain follows from D + 8 with
// every gate open, its first segment accepted at an edge of the given parity.
// A row lost from the write queue leaves an older row in the hold buffer, so
// a frame is sent with another frame's segments, often a removed one's.
task automatic cut_chain_round(input int parity);
  string  name;
  int     first_frame;
  int     top;
  longint first_k;
  name = $sformatf("cut_chain_rows_phase%0d", parity);
  top = nq - 1;
  fresh_core(name);
  sync_off();
  closed_schedule();
  close_gates(32'd0);
  if (nq == 4) $display("NOTE %s: 4 queues, frames A to F", name);
  else $display("NOTE %s: %0d queues, cut frames of queues 0 to %0d", name, nq, top - 1);

  // Script
  script_sent = 0;
  script_removed = 0;
  clear_script_lines();
  add_long_frames(top, 2);
  add_long_frames(top - 1, 2);
  for (int q = 0; q < top; q++) add_frame(q, 150, 3, 42, 1);
  add_script_hold();
  add_cut_chain();

  first_frame = frames.size();
  play_through_opening(name, 32'd0, 8, 4000, first_k, parity);
  wait_drained(4000);
  tx_log_on = 0;
  foreach (tx_sop_log[i]) begin
    $display("NOTE %s: frame %h of queue %0d from D + %0d to D + %0d", name,
             frames[tx_sop_frame[i]].tag, queue_of(int'(frames[tx_sop_frame[i]].traffic_class)),
             tx_sop_log[i] - first_k,
             (i < tx_eop_log.size()) ? tx_eop_log[i] - first_k : -1);
  end
  check_queue_order(name);
  check_first_flits(name, first_frame, script_sent - 1, 1);
  check_transmit_counters(name);
endtask

// The chain overflows the write queue at one phase of the write edges, and
// the other phase is played as well
task automatic test_cut_chain_rows();
  for (int parity = 0; parity < 2; parity++) cut_chain_round(parity);
endtask

// Queue 3 starts at a row boundary. Its frames P1 to P5 are each selected as
// soon as they are whole, while the frames ahead still hold the reader. P1
// and P3 end in staged tails and take the late pair capture, since queue 3's
// residue is busy at their commits. Cut frames of queue 3 complete those tail
// rows and are rolled back, and cut frames of queue 0 space the later frames.
// The arm that P1's job raises comes one edge after P3's commit, and it must
// not start the capture of P3's pair (P4's first segment) before P3's own job
// starts. P5 must follow P4 with its own first segment.
task automatic add_late_pairs();
  add_class_frame(7, 147, 3, 45, 1);
  add_class_frame(7, 900, 1, 0, 0, 1);
  add_class_frame(7, 191, 3, 1, 1);
  add_class_frame(7, 182, 3, 10, 1);
  add_class_frame(7, 900, 1, 0, 0, 1);
  add_class_frame(3, 900, 1, 0, 0, 1);
  add_class_frame(1, 900, 1, 0, 0, 1);
  add_class_frame(1, 900, 1, 0, 0, 1);
  add_class_frame(7, 126, 2, 2, 1);
  add_class_frame(7, 287, 5, 33, 1);
  add_class_frame(7, 900, 3, 0, 0, 1);
  add_class_frame(2, 900, 1, 0, 0, 1);
  add_class_frame(2, 79, 2, 49, 0);
  add_class_frame(7, 174, 3, 18, 1);
endtask

// Two 24-segment frames of queue 3 wait behind closed gates. From D + 38,
// while they are sent, a 3-segment and a 5-segment frame of queue 3 come
// ahead of P1. The 3-segment frame is selected with its tail staged after
// the pair was stored, so the 5-segment frame reads its first row again. That
// leaves the reader two edges behind and queue 3's residue busy when P1 is
// selected. The first segment is accepted at an even edge, because one edge
// later the same frames are sent correctly by release 1.8.
task automatic test_late_pair_order();
  string  name;
  int     first_frame;
  longint first_k;
  name = "late_pair_order";
  fresh_core(name);
  if (nq != 4) begin
    fail($sformatf("%s: scripted for 4 queues, the bridge has %0d", name, nq));
    return;
  end
  sync_off();
  closed_schedule();
  close_gates(32'd0);

  // Script
  script_sent = 0;
  script_removed = 0;
  clear_script_lines();
  add_long_frames(3, 2);
  add_script_hold();
  add_frame(3, 182, 3, 10, 1);
  add_frame(3, 310, 5, 10, 1);
  add_late_pairs();

  first_frame = frames.size();
  play_through_opening(name, 32'd0, 38, 4000, first_k, 0);
  wait_drained(4000);
  tx_log_on = 0;
  foreach (tx_sop_log[i]) begin
    $display("NOTE %s: frame %h of queue %0d from D + %0d to D + %0d", name,
             frames[tx_sop_frame[i]].tag, queue_of(int'(frames[tx_sop_frame[i]].traffic_class)),
             tx_sop_log[i] - first_k,
             (i < tx_eop_log.size()) ? tx_eop_log[i] - first_k : -1);
  end
  check_queue_order(name);
  check_first_flits(name, first_frame, script_sent - 1, 1);
  check_transmit_counters(name);
endtask
