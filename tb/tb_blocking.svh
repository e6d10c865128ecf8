// ============================================================================
// tb_blocking.svh    Stream blocking after oversize frames
// ============================================================================

// ----------------------------------------------------------------------------
// Register port timing and directed frames
// ----------------------------------------------------------------------------

realtime reg_req_rise = 0;
realtime reg_ack_rise = 0;

always @(posedge reg_req) reg_req_rise = $realtime;
always @(posedge reg_ack) reg_ack_rise = $realtime;

// Time of clk_core edge k, which has passed
function automatic realtime edge_time(input longint k);
  return core_edge_time - real'(k_now - k) * period_ns;
endfunction

function automatic int rx_send(input int handle, input int length, input int segments = -1,
                               input int empty = -1, input bit stretch = 0,
                               input int idle_after = 0);
  rx_item_t item;
  item.handle = handle;
  item.length = length;
  item.segments = (segments < 0) ? segment_count(length) : segments;
  item.empty = (empty < 0) ? 64 * segment_count(length) - length : empty;
  item.stretch = stretch;
  item.idle_after = idle_after;
  item.id = rx_item_next++;
  rx_direct.push_back(item);
  return item.id;
endfunction

// Well formed above 1538: 25 segments, empty 40
function automatic int rx_send_oversize(input int handle);
  return rx_send(handle, 1560);
endfunction

task automatic wait_item(input int id, input int after = 0);
  while (!(rx_item_eop_k.exists(id) && core_up && k_now >= rx_item_eop_k[id] + after)) begin
    @(negedge clk_core);
  end
endtask

// The generator leaves the handle alone from now on, and every count update
// of its frames has landed
task automatic hold_handle(input int handle);
  rx_hold[handle] = 1;
  while (rx_gen_in_frame && frames[rx_gen_frame].handle == 7'(handle)) @(negedge clk_core);
  wait_cycles(40);
endtask

task automatic check_low(input int handle, input bit blocked, input string what);
  logic [31:0] expected;
  expected = table_low(tb_max_len[handle], tb_min_len[handle], gate_field[handle],
                       tb_valid[handle], tb_block_oversize[handle], blocked);
  reg_read_check(A_TABLE + 16'(8 * handle), expected);
  if (reg_last_rdata[31] !== blocked) begin
    fail($sformatf("%s: handle %0d reads BLOCKED %0d, expected %0d", what, handle,
                   reg_last_rdata[31], blocked));
  end
endtask

task automatic check_discards(input int handle, input int slack = 0);
  logic [31:0] value;
  reg_read(A_TABLE + 16'(8 * handle + 4), value);
  if (reg_last_err || int'(value) > rx_discards[handle]
      || int'(value) < rx_discards[handle] - slack) begin
    fail($sformatf("DISCARDS of handle %0d reads %0d, expected %0d%s", handle, value,
                   rx_discards[handle], slack ? $sformatf(" less up to %0d", slack) : ""));
  end
endtask

// Gate field of each entry, which table_write leaves to the caller
int gate_field[128];

task automatic entry(input int handle, input int max_len, input bit block_oversize,
                     input int gate = 0);
  table_write(handle, max_len, 80, gate, 1, block_oversize);
  gate_field[handle] = gate;
  reg_write_ok(A_TABLE + 16'(8 * handle + 4), 32'd0);
  rx_discards[handle] = 0;
  rx_hold[handle] = 0;
endtask

// Handles 0 to 15 carry generated frames and block above 1538 where named,
// handles 16 to 19 take MAX_LEN 100 and block on a 128-byte frame. Schedules
// are disabled, so every gate is open.
task automatic block_setup(input int blocking[$]);
  reg_write_ok(A_CTRL, CTRL_RESET);
  for (int h = 0; h < RX_HANDLES; h++) begin
    entry(h, 1538, h inside {blocking}, h);
  end
  for (int h = 16; h < 20; h++) begin
    entry(h, 100, 1);
  end
  reg_write_ok(A_RX_DISCARDS, 32'd0);
  rx_discards_all = 0;
  rx_gen_active_check = 1;
endtask

// Blocked by a well-formed oversize frame, while the generator goes on
task automatic block_stream(input int handle);
  int id;
  id = (handle < 16) ? rx_send_oversize(handle) : rx_send(handle, 128);
  wait_item(id, 8);
  if (!rx_item_blocks[id] || !tb_blocked[handle]) begin
    fail($sformatf("handle %0d: the oversize frame was not expected to block", handle));
  end
endtask

task automatic clear_stream(input int handle);
  hold_handle(handle);
  table_write(handle, tb_max_len[handle], tb_min_len[handle], gate_field[handle],
              tb_valid[handle], tb_block_oversize[handle]);
  check_low(handle, 0, "after a clear");
  rx_hold[handle] = 0;
endtask

task automatic final_counts(input string what, input int uncertain = -1);
  stop_traffic();
  wait_drained(4000);
  wait_cycles(40);
  for (int h = 0; h < 20; h++) begin
    check_discards(h, h == uncertain);
  end
  check_counter(A_RX_DISCARDS, rx_discards_all, 0);
  $display("NOTE %s: %0d frames discarded", what, rx_discards_all);
endtask

// ----------------------------------------------------------------------------
// block_reset_core
// ----------------------------------------------------------------------------

// Handles 3 and 12 blocked in mid-traffic stay blocked through a core reset,
// with their counts. Handle 16 blocks well before the reset. The blocking
// write of handle 17 is still pending when the reset starts, so it is
// dropped. The first frame after the reset, captured in the first cycle
// after R, is of handle 3.
task automatic test_block_reset_core();
  int     id;
  longint end_k;
  ready_latency = r_edge - release_cycle;
  tod_engine_on = 0;
  block_setup('{3, 12});
  start_traffic();
  peer_track = 0;
  wait_k(k_now + 300);
  block_stream(3);
  block_stream(12);
  wait_k(k_now + 1500);
  check_low(3, 1, "before the core reset");
  block_stream(16);
  wait_k(k_now + 200);

  // No discarded header of a generated frame near the reset
  rx_hold[3] = 1;
  rx_hold[12] = 1;
  hold_handle(3);
  hold_handle(12);
  id = rx_send(17, 128);
  gen_remaining = 0;
  gen_active = 0;
  rx_drive_in_reset = 1;
  while (!rx_item_eop_k.exists(id)) @(negedge clk_core);
  end_k = rx_item_eop_k[id];
  if (k_now != end_k - 1) fail("the end of frame before the core reset was missed");

  // Edge end_k captures the end of frame, and end_k + 1 is the first edge in
  // reset, four edges before the blocking write would land
  assert_core_reset();
  while (core_up) @(negedge clk_core);
  tb_blocked[17] = 0;
  rx_discards_all = 0;
  rx_hold[3] = 0;
  rx_hold[12] = 0;
  rx_force_handle = 3;
  wait_cycles(200);
  release_core_reset();
  while (!core_up) @(negedge clk_core);
  tx_mute = 1'b0;
  rx_mute = 1'b0;
  if (r_edge != predicted_r) begin
    fail($sformatf("R after the core reset at edge %0d, predicted %0d", r_edge, predicted_r));
  end
  rx_drive_in_reset = 0;
  if (rx_discards_all != 1 || rx_discard_k[3] != 1) begin
    fail($sformatf("no frame of blocked handle 3 captured in the first cycle after R: %0d discarded since, the last of handle 3 at k=%0d",
                   rx_discards_all, rx_discard_k[3]));
  end
  check_low(3, 1, "in the first cycles after the core reset");
  check_low(12, 1, "after the core reset");
  check_low(16, 1, "after the core reset");
  check_low(17, 0, "after a core reset that met a pending blocking write");
  id = rx_send(17, 90);
  id = rx_send(16, 90);
  wait_item(id, 8);
  rx_hold[3] = 1;
  rx_hold[12] = 1;
  hold_handle(3);
  hold_handle(12);
  check_discards(3);
  check_discards(12);
  check_discards(16);
  check_discards(17, 1);
  rx_hold[3] = 0;
  rx_hold[12] = 0;

  // Cleared in mid-traffic, each passes again
  gen_remaining = 1 << 30;
  gen_active = 1;
  wait_k(k_now + 500);
  clear_stream(3);
  clear_stream(16);
  wait_k(k_now + 1000);
  final_counts("block_reset_core", 17);
  check_low(12, 1, "at the end");
endtask

// ----------------------------------------------------------------------------
// block_reset_reg
// ----------------------------------------------------------------------------

// A register port reset in mid-traffic leaves every block. A write of a
// blocked entry with bit 31 at 0 is abandoned by the reset, and handle 18
// blocks while the register domain is in reset. The first access after the
// reset reads a blocked entry.
task automatic test_block_reset_reg();
  block_setup('{5, 9});
  start_traffic();
  peer_track = 0;
  wait_k(k_now + 300);
  block_stream(5);
  block_stream(9);
  wait_k(k_now + 1000);

  hold_handle(5);
  reg_queue.push_back(reg_op(R_WRITE_ANY, A_TABLE + 16'(8 * 5),
                             table_low(1538, 80, 5, 1, 1, 0), '0));
  while (reg_req !== 1'b1) @(negedge clk_reg);
  @(posedge clk_reg);
  @(posedge clk_reg);
  #(1.3);
  rst_reg_n = 1'b0;
  reg_engine_on = 0;
  reg_next_req = 1'b0;
  reg_queue.delete();
  reg_state = REG_IDLE;
  rx_hold[5] = 0;
  block_stream(18);
  repeat (4) @(posedge clk_reg);
  #(2.2);
  rst_reg_n = 1'b1;
  reg_engine_on = 1;
  check_low(5, 1, "in the first cycle after the register port reset");
  check_low(18, 1, "after the register port reset");
  check_low(9, 1, "after the register port reset");
  reg_read_check(A_RESET_STATUS, 32'h0, 32'h3);

  wait_k(k_now + 500);
  clear_stream(9);
  wait_k(k_now + 1000);
  final_counts("block_reset_reg");
  check_low(5, 1, "at the end");
endtask

// ----------------------------------------------------------------------------
// block_reset_tod
// ----------------------------------------------------------------------------

// A time-of-day reset in mid-traffic leaves every block, and handle 19
// blocks while that domain is in reset. A snapshot is offered in the first
// clk_tod cycle after it.
task automatic test_block_reset_tod();
  tod_engine_on = 0;
  block_setup('{6, 10});
  start_traffic();
  peer_track = 0;
  wait_k(k_now + 300);
  block_stream(6);
  block_stream(10);
  wait_k(k_now + 1000);

  @(posedge clk_tod);
  #(0.7);
  rst_tod_n = 1'b0;
  reg_read_check(A_RESET_STATUS, 32'h2, 32'h3);
  block_stream(19);
  check_low(6, 1, "during the time-of-day reset");
  @(posedge clk_tod);
  #(0.9);
  rst_tod_n = 1'b1;
  @(negedge clk_tod);
  tod_next_req = 1'b1;
  tod_next_time = {64'd8000000, 16'h0};
  wait_tod_ack(1'b1);
  tod_next_req = 1'b0;
  wait_tod_ack(1'b0);
  check_low(19, 1, "after the time-of-day reset");
  check_low(10, 1, "after the time-of-day reset");

  wait_k(k_now + 500);
  clear_stream(6);
  clear_stream(19);
  wait_k(k_now + 1000);
  final_counts("block_reset_tod");
  check_low(10, 1, "at the end");
endtask

// ----------------------------------------------------------------------------
// block_timing
// ----------------------------------------------------------------------------

// Section 10 orders a low-word access by its own timing against edge E + 5,
// where E captures the end of the blocking frame: with reg_ack before E + 5
// the access comes first, with reg_req rising after E + 5 it comes after,
// and in between either may hold. Each access is started a number of cycles
// from the frame and judged by the edges seen.
localparam int TIMING_READ  = 0;   // read returns BLOCKED as stored
localparam int TIMING_CLEAR = 1;   // bit 31 at 1: the later one decides
localparam int TIMING_KEEP  = 2;   // bit 31 at 0 never clears

int timing_seen[3][3];

task automatic race_once(input int mode, input int handle, input int offset);
  int          id;
  int          order;
  bit          pushed;
  bit          queued;
  bit          blocked;
  longint      start;
  longint      end_k;
  realtime     req_at;
  realtime     ack_at;
  realtime     block_at;
  logic [31:0] value;
  logic [31:0] data;
  int          target;

  // Not blocked, then the frame and the access
  table_write(handle, 100, 80, 0, 1, 1);
  wait_cycles(10);
  start = k_now;
  pushed = 0;
  queued = 0;
  target = 0;
  while (!(pushed && queued)) begin
    @(negedge clk_core);
    if (!queued && k_now >= start + 100) begin
      id = rx_send(handle, 128);
      queued = 1;
    end
    if (!pushed && k_now >= start + 100 + offset) begin
      data = (mode == TIMING_CLEAR) ? table_low(100, 80, 0, 1, 1, 1)
                                    : table_low(110, 80, 0, 1, 1, 0);
      reg_queue.push_back(reg_op((mode == TIMING_READ) ? R_READ_ANY : R_WRITE,
                                 A_TABLE + 16'(8 * handle), data, '0));
      target = reg_done + reg_queue.size();
      pushed = 1;
    end
  end
  while (reg_done < target) @(negedge clk_reg);
  req_at = reg_req_rise;
  ack_at = reg_ack_rise;
  value = reg_last_rdata;
  wait_item(id, 10);
  end_k = rx_item_eop_k[id];
  block_at = edge_time(end_k + 5);
  order = (ack_at < block_at) ? 0 : (req_at > block_at) ? 2 : 1;
  timing_seen[mode][order]++;

  if (mode == TIMING_READ) begin
    if (order != 1 && value[31] !== (order == 2)) begin
      fail($sformatf("read of handle %0d, reg_req %0.1f ns and reg_ack %0.1f ns from edge E + 5 (E=%0d): BLOCKED %0d, expected %0d",
                     handle, req_at - block_at, ack_at - block_at, end_k, value[31], order == 2));
    end
    if (value[30:0] !== table_low(100, 80, 0, 1, 1, 0)) begin
      fail($sformatf("read of handle %0d: %h", handle, value));
    end
    blocked = 1;
  end else begin
    if (mode == TIMING_KEEP) begin
      tb_max_len[handle] = 110;
    end
    reg_read(A_TABLE + 16'(8 * handle), value);
    blocked = value[31];
    if ((mode == TIMING_KEEP || order == 0) ? !blocked : (order == 2 && blocked)) begin
      fail($sformatf("%s write of handle %0d, reg_req %0.1f ns and reg_ack %0.1f ns from edge E + 5 (E=%0d): BLOCKED %0d after it",
                     mode == TIMING_KEEP ? "bit-31-at-0" : "clearing", handle, req_at - block_at,
                     ack_at - block_at, end_k, blocked));
    end
  end

  // Frames follow what the table holds
  tb_blocked[handle] = blocked;
  id = rx_send(handle, 90);
  wait_item(id, 10);
endtask

// A frame of a blocked handle sets nothing: a stretched oversize frame
// directly after the blocking one, and a clear between the two blocking
// edges that it would have had
task automatic sets_nothing(input int handle, input int delay);
  int      first;
  int      second;
  int      target;
  realtime req_at;
  realtime ack_at;
  table_write(handle, 100, 80, 0, 1, 1);
  wait_cycles(10);
  first = rx_send(handle, 128);
  second = rx_send(handle, 1600, 25, 0, 1);
  wait_item(first);
  wait_k(rx_item_eop_k[first] + 5 + delay);
  reg_queue.push_back(reg_op(R_WRITE, A_TABLE + 16'(8 * handle), table_low(100, 80, 0, 1, 1, 1),
                             '0));
  target = reg_done + reg_queue.size();
  while (reg_done < target) @(negedge clk_reg);
  req_at = reg_req_rise;
  ack_at = reg_ack_rise;
  wait_item(second, 10);
  if (req_at <= edge_time(rx_item_eop_k[first] + 5)
      || ack_at >= edge_time(rx_item_eop_k[second] + 5)) begin
    fail($sformatf("handle %0d: clear not between E + 5 of both frames (E=%0d and %0d)", handle,
                   rx_item_eop_k[first], rx_item_eop_k[second]));
  end
  if (rx_item_passed[second] || rx_item_blocks[second]) begin
    fail("frame after a blocking one not judged blocked");
  end
  tb_blocked[handle] = 0;
  check_low(handle, 0, "after a frame of a blocked handle");
  first = rx_send(handle, 90);
  wait_item(first, 10);
endtask

task automatic test_block_timing();
  tod_engine_on = 0;
  peer_track = 0;
  block_setup('{-1});
  for (int h = 40; h < 44; h++) begin
    entry(h, 100, 1);
  end
  for (int offset = -80; offset <= 20; offset += 2) begin
    race_once(TIMING_READ, 40, offset);
  end
  for (int offset = -80; offset <= 20; offset += 3) begin
    race_once(TIMING_CLEAR, 41, offset);
    race_once(TIMING_KEEP, 42, offset);
  end
  for (int delay = 1; delay <= 5; delay += 2) begin
    sets_nothing(43, delay);
  end
  for (int mode = 0; mode < 3; mode++) begin
    $display("NOTE block_timing mode %0d: %0d first, %0d either, %0d after", mode,
             timing_seen[mode][0], timing_seen[mode][1], timing_seen[mode][2]);
    if (timing_seen[mode][0] < 3 || timing_seen[mode][2] < 3) begin
      fail($sformatf("block_timing mode %0d: too few accesses clear of E + 5", mode));
    end
  end
  wait_cycles(40);
  for (int h = 40; h < 44; h++) begin
    check_discards(h);
  end
  check_counter(A_RX_DISCARDS, rx_discards_all, 0);
endtask

// ----------------------------------------------------------------------------
// table_flood
// ----------------------------------------------------------------------------

// A header arrives in every cycle, each looked up and discarded on an invalid
// entry, while software reads and writes that entry. A register read waits at
// most one clk_core cycle at the table, so it may take one clk_reg cycle
// longer than on an idle link, and no more.
localparam int FLOOD_HANDLE = 60;

task automatic flood_read(input logic [31:0] expected, input realtime limit,
                          input string what);
  reg_read_check(A_TABLE + 16'(8 * FLOOD_HANDLE), expected);
  if (reg_ack_rise < reg_req_rise || reg_ack_rise - reg_req_rise > limit) begin
    fail($sformatf("table_flood: %s of handle %0d not answered within %0.1f ns", what,
                   FLOOD_HANDLE, limit));
  end
endtask

task automatic test_table_flood();
  realtime limit;
  longint  from;
  rx_gen_active = 0;
  while (rx_gen_in_frame) @(negedge clk_core);
  table_write(FLOOD_HANDLE, 0, 0, 0, 0, 0);
  reg_write_ok(A_TABLE + 16'(8 * FLOOD_HANDLE + 4), 32'd0);
  reg_read_check(A_TABLE + 16'(8 * FLOOD_HANDLE), table_low(0, 0, 0, 0, 0, 0));
  limit = reg_ack_rise - reg_req_rise + reg_period_ns;

  // Headers in every cycle
  rx_flood_handle = FLOOD_HANDLE;
  rx_flood_count = 0;
  rx_flood = 1;
  rx_gen_active_check = 1;
  wait_cycles(20);
  flood_read(table_low(0, 0, 0, 0, 0, 0), limit, "read");
  from = k_now;
  table_write(FLOOD_HANDLE, 1538, 81, 0, 1, 0);
  if (k_now - from > 40 * reg_period_ns / period_ns) begin
    fail($sformatf("table_flood: write of handle %0d took %0d clk_core cycles", FLOOD_HANDLE,
                   k_now - from));
  end
  flood_read(table_low(1538, 81, 0, 1, 0, 0), limit, "read after the write");

  // Every header counted
  rx_flood = 0;
  wait_cycles(40);
  check_discards_flood();
  $display("NOTE table_flood: %0d headers in a row", rx_flood_count);

  // Headers of another entry in every cycle: a read that has waited a cycle
  // takes the read port from the lookup and returns its own entry, not the
  // entry that the header names
  table_write(FLOOD_HANDLE + 1, 1000, 90, 3, 0, 0);
  rx_flood_handle = FLOOD_HANDLE + 1;
  rx_flood = 1;
  wait_cycles(20);
  for (int i = 0; i < 4; i++) begin
    flood_read(table_low(1538, 81, 0, 1, 0, 0), limit, "read beside the headers of another entry");
  end
  rx_flood = 0;
  wait_cycles(40);
  table_write(FLOOD_HANDLE + 1, 0, 0, 0, 0, 0);
  table_write(FLOOD_HANDLE, 0, 0, 0, 0, 0);
endtask

task automatic check_discards_flood();
  logic [31:0] value;
  reg_read(A_TABLE + 16'(8 * FLOOD_HANDLE + 4), value);
  if (reg_last_err || int'(value) != rx_flood_count) begin
    fail($sformatf("DISCARDS of handle %0d reads %0d after %0d headers", FLOOD_HANDLE, value,
                   rx_flood_count));
  end
endtask

// ----------------------------------------------------------------------------
// table_share_read and table_share_write
// ----------------------------------------------------------------------------

// Each well-formed frame of two or three segments follows a one-flit frame
// (sop and eop on one flit, LENGTH 80) without a gap, so its header is
// captured in the cycle after another header. Meanwhile the register port
// reads, or writes the DISCARDS word of, other stream entries one access
// after the other. The one-flit frames are of invalid entries and are
// discarded. Every well-formed frame must keep its lookup and its count
// update: it reaches sw_rx 7 cycles after its capture when its entry passes
// it, and counts once in DISCARDS and RX_DISCARDS when it is discarded.
localparam int SHARE_ACCESSES = 300;
localparam int SHARE_SHORT    = 56;   // handles 56 to 59, one-flit frames
localparam int SHARE_READ     = 64;   // handles 64 to 67, valid
localparam int SHARE_WRITE    = 68;   // handles 68 to 71, invalid
localparam int SHARE_OTHER    = 80;   // handles 80 to 87, register accesses

typedef struct {
  int id;
  int handle;
  int length;
  int segments;
  int short_id;
  int short_handle;
} share_item_t;

bit          share_on        = 0;
bit          share_feed      = 0;
bit          share_check_out = 0;
int          share_base      = SHARE_READ;
share_item_t share_pending[$];
int          share_sent      = 0;
int          share_shorts    = 0;
int          share_adjacent  = 0;
int          share_exposed   = 0;
int          share_lost      = 0;
realtime     share_slowest   = 0;

// Register accesses in flight and done, for the messages
logic [15:0] share_address   = '0;
bit          share_writing   = 0;
logic [15:0] share_log_address[$];
bit          share_log_write[$];
realtime     share_log_req[$];
realtime     share_log_ack[$];

always @(negedge clk_core) begin
  if (share_on) share_edge();
end

task automatic share_pair();
  share_item_t item;
  item.short_handle = SHARE_SHORT + int'(random32() % 4);
  item.short_id = rx_send(item.short_handle, 80, 1, 0);
  item.handle = share_base + int'(random32() % 4);
  item.length = random_range(81, 192);
  item.segments = segment_count(item.length);
  item.id = rx_send(item.handle, item.length);
  share_pending.push_back(item);
  share_shorts++;
  share_sent++;
endtask

function automatic string word_name(input logic [15:0] address);
  int handle;
  handle = int'(address - A_TABLE) / 8;
  if (address[2]) return $sformatf("DISCARDS of handle %0d", handle);
  return $sformatf("the low word of handle %0d", handle);
endfunction

function automatic string access_name(input bit write, input logic [15:0] address);
  if (write) return $sformatf("write of %s", word_name(address));
  return $sformatf("read of %s", word_name(address));
endfunction

// The register access in flight at a given time, if any
function automatic string access_at(input realtime at);
  int last;
  if (reg_req_rise <= at && (reg_ack_rise < reg_req_rise || reg_ack_rise >= at)) begin
    return $sformatf("a %s in flight from reg_req at %0.1f ns",
                     access_name(share_writing, share_address), reg_req_rise);
  end
  last = share_log_req.size() - 1;
  for (int i = last; i >= 0 && i > last - 8; i--) begin
    if (share_log_req[i] <= at && share_log_ack[i] >= at) begin
      return $sformatf("a %s in flight from reg_req at %0.1f ns to reg_ack at %0.1f ns",
                       access_name(share_log_write[i], share_log_address[i]), share_log_req[i],
                       share_log_ack[i]);
    end
  end
  return "";
endfunction

task automatic share_edge();
  share_item_t item;
  longint      header_k;
  longint      short_k;
  logic [31:0] tag;
  string       access;
  while (share_feed && core_up && rx_direct.size() < 4) share_pair();

  // Frames whose first segment is due on sw_rx by now
  while (share_pending.size() != 0 && rx_item_sop_k.exists(share_pending[0].id) && core_up
         && k_now > rx_item_sop_k[share_pending[0].id] + 7) begin
    item = share_pending.pop_front();
    header_k = rx_item_sop_k[item.id];
    short_k = rx_item_sop_k[item.short_id];
    tag = rx_item_tag[item.id];
    access = access_at(edge_time(short_k));
    if (header_k == short_k + 1) begin
      share_adjacent++;
      if (access != "") share_exposed++;
    end
    if (share_check_out && rx_item_passed[item.id]
        && !(rx_sop_k.exists(tag) && rx_sop_k[tag] == header_k + 7)) begin
      share_lost++;
      fail($sformatf("%s: frame %h of handle %0d (LENGTH %0d, %0d segments) captured from k=%0d (%0.1f ns) after the one-flit header of handle %0d at k=%0d is missing on sw_rx, due from k=%0d%s%s",
                     share_name(), tag, item.handle, item.length, item.segments, header_k,
                     edge_time(header_k), item.short_handle, short_k, header_k + 7,
                     (access != "") ? "; " : "", access));
    end
  end
endtask

function automatic string share_name();
  if (share_check_out) return "table_share_read";
  return "table_share_write";
endfunction

// Register access with its time from reg_req to reg_ack against the bound
task automatic share_access(input logic [127:0] op, input realtime limit);
  share_address = op[119:104];
  share_writing = op[127:120] inside {R_WRITE, R_WRITE_ANY};
  reg_run(op);
  if (reg_ack_rise - reg_req_rise > share_slowest) share_slowest = reg_ack_rise - reg_req_rise;
  share_log_address.push_back(share_address);
  share_log_write.push_back(share_writing);
  share_log_req.push_back(reg_req_rise);
  share_log_ack.push_back(reg_ack_rise);
  if (reg_ack_rise < reg_req_rise || reg_ack_rise - reg_req_rise > limit) begin
    fail($sformatf("%s: %s took %0.1f ns from reg_req at %0.1f ns to reg_ack, more than the %0.1f ns of one clk_core cycle's wait at the table",
                   share_name(), access_name(share_writing, share_address),
                   reg_ack_rise - reg_req_rise, reg_req_rise, limit));
  end
endtask

task automatic table_share(input bit writes);
  realtime     read_limit;
  realtime     write_limit;
  logic [31:0] written[8];
  logic [15:0] address;
  logic [31:0] value;
  int          handle;
  string       what;
  what = writes ? "table_share_write" : "table_share_read";
  tod_engine_on = 0;
  peer_track = 0;
  rx_gen_active = 0;
  while (rx_gen_in_frame) @(negedge clk_core);

  // Entries, counts cleared, schedules off so that every gate is open
  reg_write_ok(A_CTRL, CTRL_RESET);
  for (int h = 0; h < 4; h++) begin
    entry(SHARE_SHORT + h, 1538, 0);
    table_write(SHARE_SHORT + h, 1538, 80, 0, 0, 0);
    entry(SHARE_READ + h, 1538, 0, h);
    entry(SHARE_WRITE + h, 1538, 0, h);
    table_write(SHARE_WRITE + h, 1538, 80, h, 0, 0);
  end
  for (int i = 0; i < 8; i++) begin
    table_write(SHARE_OTHER + i, 1000 + i, 90, i, 0, 0);
    written[i] = 32'h00010000 + 32'(i);
    reg_write_ok(A_TABLE + 16'(8 * (SHARE_OTHER + i) + 4), written[i]);
  end
  reg_write_ok(A_RX_DISCARDS, 32'd0);
  reg_write_ok(A_RX_FRAMES, 32'd0);
  reg_write_ok(A_RX_ERRORS, 32'd0);
  rx_discards_all = 0;
  rx_frames_sent = 0;

  // Bounds from the idle link, one clk_reg cycle above each time
  read_limit = 0;
  write_limit = 0;
  for (int i = 0; i < 4; i++) begin
    reg_read_check(A_TABLE + 16'(8 * SHARE_OTHER), table_low(1000, 90, 0, 0, 0, 0));
    if (reg_ack_rise - reg_req_rise > read_limit) read_limit = reg_ack_rise - reg_req_rise;
    reg_write_ok(A_TABLE + 16'(8 * SHARE_OTHER + 4), written[0]);
    if (reg_ack_rise - reg_req_rise > write_limit) write_limit = reg_ack_rise - reg_req_rise;
  end
  read_limit += reg_period_ns;
  write_limit += reg_period_ns;

  // Traffic and accesses
  share_base = writes ? SHARE_WRITE : SHARE_READ;
  share_check_out = !writes;
  share_pending.delete();
  share_log_address.delete();
  share_log_write.delete();
  share_log_req.delete();
  share_log_ack.delete();
  share_sent = 0;
  share_shorts = 0;
  share_adjacent = 0;
  share_exposed = 0;
  share_lost = 0;
  share_slowest = 0;
  rx_sop_k.delete();
  rx_sop_log_on = 1;
  rx_gen_latency = 1;
  rx_gen_active_check = 1;
  share_feed = 1;
  share_on = 1;
  wait_cycles(20);
  for (int i = 0; i < SHARE_ACCESSES; i++) begin
    handle = SHARE_OTHER + i % 8;
    if (writes) begin
      written[i % 8] = 32'h00020000 + 32'(i);
      share_access(reg_op(R_WRITE, A_TABLE + 16'(8 * handle + 4), written[i % 8], '0),
                   write_limit);
    end else if ((i / 8) % 2 == 0) begin
      share_access(reg_op(R_READ, A_TABLE + 16'(8 * handle),
                          table_low(1000 + i % 8, 90, i % 8, 0, 0, 0), '1), read_limit);
    end else begin
      share_access(reg_op(R_READ, A_TABLE + 16'(8 * handle + 4), written[i % 8], '1),
                   read_limit);
    end
  end

  // Traffic drained, every frame judged and every count landed
  share_feed = 0;
  while (rx_direct.size() != 0 || rx_gen_in_frame) @(negedge clk_core);
  wait_cycles(40);
  share_on = 0;
  share_edge();
  rx_sop_log_on = 0;

  // Counts. A one-flit frame may give up its own count update, at most once
  // for each access.
  for (int h = 0; h < 4; h++) begin
    reg_read(A_TABLE + 16'(8 * (share_base + h) + 4), value);
    if (reg_last_err || int'(value) != rx_discards[share_base + h]) begin
      fail($sformatf("%s: DISCARDS of handle %0d reads %0d after %0d of its well-formed frames were discarded",
                     what, share_base + h, value, rx_discards[share_base + h]));
    end
    check_discards(SHARE_SHORT + h, SHARE_ACCESSES);
  end
  check_counter(A_RX_DISCARDS, rx_discards_all, 0);
  check_counter(A_RX_FRAMES, rx_frames_sent, 0);
  check_counter(A_RX_ERRORS, 0, 0);
  for (int i = 0; i < 8; i++) begin
    address = A_TABLE + 16'(8 * (SHARE_OTHER + i) + 4);
    reg_read_check(address, written[i]);
  end

  $display("NOTE %s: %0d well-formed frames after %0d one-flit frames, %0d right behind a one-flit header, %0d of them with a register access in flight; %0d frames lost on sw_rx",
           what, share_sent, share_shorts, share_adjacent, share_exposed, share_lost);
  $display("NOTE %s: %0d accesses, the slowest %0.1f ns from reg_req to reg_ack, bound %0.1f ns",
           what, SHARE_ACCESSES, share_slowest, writes ? write_limit : read_limit);
  if (share_sent == 0 || share_adjacent == 0 || share_exposed == 0) begin
    fail($sformatf("%s: no well-formed frame right behind a one-flit header with a register access in flight",
                   what));
  end
  if (!writes && rx_frames_sent == 0) begin
    fail($sformatf("%s: no frame passed", what));
  end
endtask

task automatic test_table_share_read();
  table_share(0);
endtask

task automatic test_table_share_write();
  table_share(1);
endtask
