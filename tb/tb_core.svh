// ============================================================================
// tb_core.svh    Switch and PHY models with their checkers
// ============================================================================

// ----------------------------------------------------------------------------
// Edge count and reference edge R
// ----------------------------------------------------------------------------

longint  cycle           = 0;
longint  r_edge          = -1;
longint  k_now           = -1;
bit      core_up         = 0;
realtime core_edge_time  = 0;

localparam int SYNC_INTERVAL = 1024;
localparam int RX_HANDLES    = 16;

int nq             = 0;
int queue_segments = 0;
int class_base     = 0;

function automatic int queue_of(input int traffic_class);
  int q;
  q = traffic_class - class_base;
  return (q < 0) ? 0 : q;
endfunction

function automatic int gate_of(input int traffic_class);
  return queue_of(traffic_class) + class_base;
endfunction

// ----------------------------------------------------------------------------
// Frames known to the switch model
// ----------------------------------------------------------------------------

typedef struct {
  logic [31:0] tag;
  logic [15:0] length;
  logic [2:0]  traffic_class;
  logic [6:0]  handle;
  int          segments;
  int          empty;
  bit          expect_sent;
  bit          latency;
  longint      whole_k;
} frame_t;

frame_t frames[$];
int     expect_q[8][$];

// ----------------------------------------------------------------------------
// Credits
// ----------------------------------------------------------------------------

int credits[8];
int credits_returned[8];

// Half of a hold-buffer row that the next segment of each queue takes, as
// long as no segment was dropped or removed
bit row_half[8];

task automatic monitor_credits();
  int q;
  if (sw_tx_credit_valid !== 1'b1) begin
    if (sw_tx_credit_valid !== 1'b0 && core_up) begin
      fail($sformatf("sw_tx_credit_valid unknown at k=%0d", k_now - 1));
    end
    return;
  end
  if (!core_up) begin
    if (reset_settled) begin
      fail("credit returned while the core is in reset");
    end
    return;
  end
  q = int'(sw_tx_credit_queue);
  if (nq != 0 && q >= nq) begin
    fail($sformatf("credit for queue %0d of %0d at k=%0d", q, nq, k_now - 1));
    return;
  end
  credits[q]++;
  credits_returned[q]++;
  if (queue_segments != 0 && credits[q] > queue_segments) begin
    fail($sformatf("queue %0d holds %0d credits, more than %0d", q, credits[q],
                   queue_segments));
  end
endtask

function automatic bit credits_full();
  for (int q = 0; q < nq; q++) begin
    if (credits[q] != queue_segments) begin
      return 0;
    end
  end
  return 1;
endfunction

// ----------------------------------------------------------------------------
// Checker state
// ----------------------------------------------------------------------------

bit     reset_settled   = 0;
int     reset_edges     = 0;
bit     time_linear     = 1;
longint time_k0         = 0;
logic [79:0] time_base  = '0;
bit     peer_track      = 0;
longint anchor          = -1;
longint anchor_low      = -1;
longint anchor_high     = -1;
bit     anchor_wanted   = 0;
bit     anchor_near     = 0;
int     anchor_count    = 0;
longint anchor_list[8]  = '{default: -1};
logic [79:0] anchor_base = '0;

bit     tx_in_frame     = 0;
int     tx_frame        = -1;
int     tx_index        = 0;
int     tx_frames_seen  = 0;
int     tx_segments_seen = 0;
int     tx_syncs_seen   = 0;
logic [31:0] last_flit_tag = '0;
int     last_flit_index = 0;

int     tx_latency_min  = 1 << 30;
int     tx_latency_max  = -1;
int     rx_latency_min  = 1 << 30;
int     rx_latency_max  = -1;

longint tx_rate_start   = -1;
longint tx_rate_end     = -1;
int     tx_rate_count   = 0;
string  tx_rate_name    = "";
longint rx_rate_start   = -1;
longint rx_rate_end     = -1;
int     rx_rate_count   = 0;

// Last sync flit driven on phy_tx
longint last_sync_k     = -1;
logic [79:0] last_sync_time = '0;

// Stream gates of the trimmed time decide which received frames pass
bit     stream_gate_check = 0;

// Last sync flit sent to the bridge, for its PEER fields
longint peer_capture_k  = -1;
logic [79:0] peer_sent_time = '0;

// Constant rate trim from a capture on, in 2^-16 ns per cycle
bit     trim_check      = 0;
longint trim_from_k     = 0;
longint trim_step       = 0;

// ----------------------------------------------------------------------------
// One clk_core edge
// ----------------------------------------------------------------------------

always @(posedge clk_core) begin
  core_edge();
end

task automatic core_edge();
  cycle++;
  core_edge_time = $realtime;
  // R counts only once the bench has released the reset, so that a netlist's random
  // start cannot fake it
  if (sw_tx_ready === 1'b1 && !core_up && !in_core_reset) begin
    core_up = 1;
    r_edge  = cycle - 1;
    reset_settled = 0;
    reset_edges = 0;
  end else if (sw_tx_ready !== 1'b1 && core_up) begin
    core_up = 0;
    r_edge  = -1;
    core_reset_seen();
  end
  if (!core_up) begin
    reset_edges++;
    reset_settled = (reset_edges > 2) && in_core_reset;
  end
  k_now = core_up ? cycle - r_edge : -1;
  monitor_credits();
  monitor_tx();
  monitor_rx();
  drive_tx();
  drive_rx();
  sw_tx_valid  <= tx_next_valid;
  sw_tx_data   <= tx_next_data;
  sw_tx_sop    <= tx_next_sop;
  sw_tx_eop    <= tx_next_eop;
  sw_tx_empty  <= tx_next_empty;
  phy_rx_kind  <= rx_next_kind;
  phy_rx_data  <= rx_next_data;
  phy_rx_sop   <= rx_next_sop;
  phy_rx_eop   <= rx_next_eop;
  phy_rx_empty <= rx_next_empty;
endtask

// Inputs for the next edge, driven at the end of each edge
logic         tx_next_valid = 1'b0;
logic [511:0] tx_next_data  = '0;
logic         tx_next_sop   = 1'b0;
logic         tx_next_eop   = 1'b0;
logic [5:0]   tx_next_empty = '0;
logic [1:0]   rx_next_kind  = '0;
logic [511:0] rx_next_data  = '0;
logic         rx_next_sop   = 1'b0;
logic         rx_next_eop   = 1'b0;
logic [5:0]   rx_next_empty = '0;

task automatic core_reset_seen();
  for (int q = 0; q < 8; q++) begin
    credits[q] = 0;
    credits_returned[q] = 0;
    row_half[q] = 0;
    expect_q[q].delete();
  end
  tx_in_frame = 0;
  tx_frame = -1;
  bridge_frame_open = 0;
  gen_frame_active = 0;
  rx_expect.delete();
  rx_gen_in_frame = 0;
  rx_gen_idle_left = 0;
  rx_sync_run = 0;
  peer_capture_k = -1;
  time_linear = 1;
  time_k0 = 0;
  time_base = '0;
  sync_base = 0;
  sync_every = SYNC_INTERVAL;
  sync_on = 1;
  sync_learn = 0;
  sync_ignore = 0;
endtask

// ----------------------------------------------------------------------------
// Transmit side: phy_tx checker
// ----------------------------------------------------------------------------

// Sync slots follow a counter from R that restarts at every slot
longint sync_base  = 0;
longint sync_every = SYNC_INTERVAL;
bit     sync_on    = 1;

function automatic bit sync_slot(input longint k);
  return sync_on && k > sync_base && ((k - sync_base) % sync_every) == 0;
endfunction

// After a change of SYNC_EN or SYNC_INTERVAL whose edge the bench cannot know,
// the next sync flit sets the slot grid again. While sync_ignore is set the
// grid is not followed at all.
bit     sync_learn  = 0;
bit     sync_ignore = 0;

// Edges of the data flits that open and close frames, and of sync flits, kept
// while tx_log_on
bit     tx_log_on = 0;
longint tx_sop_log[$];
int     tx_sop_frame[$];
longint tx_eop_log[$];
bit     tx_sync_log[longint];

task automatic monitor_tx();
  longint k;
  if (!core_up) begin
    if (reset_settled && (phy_tx_kind !== 2'd0 || phy_tx_data !== '0
        || phy_tx_sop !== 1'b0 || phy_tx_eop !== 1'b0 || phy_tx_empty !== '0)) begin
      fail("phy_tx not idle while the core is in reset");
    end
    if (reset_settled && sw_rx_valid !== 1'b0) begin
      fail("sw_rx_valid high while the core is in reset");
    end
    return;
  end
  k = k_now - 1;
  if (k < 1 || tx_mute) begin
    return;
  end
  if ($isunknown({phy_tx_kind, phy_tx_sop, phy_tx_eop, phy_tx_empty})) begin
    fail($sformatf("phy_tx control unknown at k=%0d", k));
    return;
  end
  case (phy_tx_kind)
    2'd0: begin
      if (phy_tx_data !== '0 || phy_tx_sop || phy_tx_eop || phy_tx_empty != 0) begin
        fail($sformatf("idle flit with fields set at k=%0d", k));
      end
      if (tx_in_frame) begin
        fail($sformatf("idle flit inside frame %h at k=%0d", frames[tx_frame].tag, k));
        tx_in_frame = 0;
      end
    end
    2'd1: check_data_flit(k);
    2'd2: check_sync_flit(k);
    default: fail($sformatf("flit kind 3 sent at k=%0d", k));
  endcase
  if (sync_ignore) begin
  end else if (sync_learn) begin
    if (phy_tx_kind == 2'd2) begin
      sync_learn = 0;
      sync_on    = 1;
      sync_base  = k;
    end
  end else if ((phy_tx_kind == 2'd2) != sync_slot(k)) begin
    fail($sformatf("sync flit expected %0d, seen kind %0d at k=%0d", sync_slot(k),
                   phy_tx_kind, k));
  end
  if (tx_log_on && phy_tx_kind == 2'd2) begin
    tx_sync_log[k] = 1;
  end
  if (phy_tx_kind == 2'd2) begin
    tx_syncs_seen++;
  end
  check_exact_tx(k);
  if (k >= tx_rate_start && k < tx_rate_end && phy_tx_kind == 2'd1) begin
    tx_rate_count++;
  end
  if (k == tx_rate_end - 1) begin
    report_rate(tx_rate_name, tx_rate_count, tx_rate_end - tx_rate_start);
  end
endtask

task automatic report_rate(input string name, input int count, input longint window);
  real gbps;
  gbps = 512.0 * count / (real'(window) * period_ns);
  $display("FIGURE %s %0.2f", name, gbps);
  if (gbps < 511.0) begin
    fail($sformatf("%s is %0.2f Gb/s, below 511.0 (%0d flits in %0d cycles)",
                   name, gbps, count, window));
  end
endtask

task automatic check_data_flit(input longint k);
  logic [511:0] expected;
  logic [31:0]  tag;
  int           q;
  int           found;
  frame_t       f;
  if (!tx_in_frame) begin
    if (!phy_tx_sop) begin
      fail($sformatf("data flit without sop outside a frame at k=%0d", k));
      return;
    end
    tag = phy_tx_data[63:32];
    q = queue_of(int'(phy_tx_data[18:16]));
    found = -1;
    foreach (expect_q[q][i]) begin
      if (found < 0 && frames[expect_q[q][i]].tag == tag) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("frame %h sent at k=%0d was not expected in queue %0d", tag, k, q));
      return;
    end
    if (found > 0) begin
      fail($sformatf("frame %h of queue %0d sent at k=%0d ahead of frame %h", tag, q, k,
                     frames[expect_q[q][0]].tag));
    end
    tx_frame = expect_q[q][found];
    expect_q[q].delete(found);
    tx_in_frame = 1;
    tx_index = 0;
    if (tx_log_on) begin
      tx_sop_log.push_back(k);
      tx_sop_frame.push_back(tx_frame);
    end
    if (frames[tx_frame].latency) begin
      measure_tx_latency(int'(k - frames[tx_frame].whole_k), frames[tx_frame].tag);
    end
  end
  f = frames[tx_frame];
  expected = segment_data(f.tag, tx_index, f.length, f.traffic_class, f.handle, f.segments,
                          f.empty);
  if (phy_tx_data !== expected) begin
    fail($sformatf("frame %h segment %0d data differs at k=%0d", f.tag, tx_index, k));
  end
  if (phy_tx_sop !== (tx_index == 0) || phy_tx_eop !== (tx_index == f.segments - 1)
      || phy_tx_empty !== ((tx_index == f.segments - 1) ? 6'(f.empty) : 6'd0)) begin
    fail($sformatf("frame %h segment %0d sop %0d eop %0d empty %0d at k=%0d", f.tag,
                   tx_index, phy_tx_sop, phy_tx_eop, phy_tx_empty, k));
  end
  check_gate(k, int'(f.traffic_class), f.tag);
  last_flit_tag = f.tag;
  last_flit_index = tx_index;
  tx_segments_seen++;
  tx_index++;
  if (tx_index == f.segments) begin
    tx_in_frame = 0;
    tx_frames_seen++;
    if (tx_log_on) tx_eop_log.push_back(k);
  end
endtask

task automatic measure_tx_latency(input int latency, input logic [31:0] tag);
  if (latency < tx_latency_min) tx_latency_min = latency;
  if (latency > tx_latency_max) tx_latency_max = latency;
  if (latency != 8) begin
    fail($sformatf("frame %h: transmit latency %0d cycles, not 8", tag, latency));
  end
endtask

task automatic measure_rx_latency(input int latency, input logic [31:0] tag);
  if (latency < rx_latency_min) rx_latency_min = latency;
  if (latency > rx_latency_max) rx_latency_max = latency;
  if (latency != 7) begin
    fail($sformatf("frame %h: receive latency %0d cycles, not 7", tag, latency));
  end
endtask

// Anchor `number` is known and `k` is at least `offset` after it.
function automatic bit anchor_reached(input int number, input longint offset, input longint k);
  return anchor_list[number] >= 0 && k >= anchor_list[number] + offset;
endfunction

// The first sync flit after a load gives the edge that detected its pulse. Near: the
// rate trim may have moved the time by a fraction of a ns since.
task automatic find_anchor(input longint k, input logic [79:0] tx_time);
  logic [79:0] elapsed;
  longint      cycles;
  longint      rest;
  elapsed = tx_time - anchor_base;
  cycles = longint'((elapsed + 80'h8000) >> 16);
  rest = longint'(elapsed) - (cycles << 16);
  anchor = k - cycles;
  anchor_wanted = 0;
  anchor_list[anchor_count] = anchor;
  if ((anchor_near ? (rest > 4096 || rest < -4096) : (rest != 0)) || anchor < anchor_low
      || anchor > anchor_high) begin
    fail($sformatf("time %h at k=%0d after the load: pulse detected at k=%0d (+%0d), not %0d..%0d",
                   tx_time, k, anchor, rest, anchor_low, anchor_high));
  end
  time_linear = !anchor_near;
  time_k0 = anchor;
  time_base = anchor_base;
  $display("NOTE time-of-day pulse detected at k=%0d", anchor);
endtask

task automatic check_sync_flit(input longint k);
  logic [79:0] tx_time;
  logic [79:0] peer_tx;
  logic [79:0] peer_rx;
  logic [79:0] expected;
  if (phy_tx_sop || phy_tx_eop || phy_tx_empty != 0 || phy_tx_data[511:241] !== '0) begin
    fail($sformatf("sync flit at k=%0d has fields outside its timestamps", k));
  end
  tx_time = phy_tx_data[79:0];
  peer_tx = phy_tx_data[159:80];
  peer_rx = phy_tx_data[239:160];
  last_sync_k = k;
  last_sync_time = tx_time;
  if (anchor_wanted && anchor < 0) begin
    find_anchor(k, tx_time);
  end
  if (time_linear) begin
    expected = time_base + (80'(k - time_k0) << 16);
    if (tx_time !== expected) begin
      fail($sformatf("sync flit at k=%0d: TX_TIME %h, expected %h", k, tx_time, expected));
    end
  end
  // With a trim of whole 2^-16 ns the fraction below the time never moves, so
  // TX_TIME, the time one edge earlier plus 1 ns, follows exactly from PEER_RX.
  if (trim_check && peer_capture_k >= trim_from_k && peer_capture_k <= k - 32) begin
    expected = peer_rx + 80'(k - peer_capture_k) * (80'h10000 + 80'(trim_step)) - 80'(trim_step);
    if (tx_time !== expected) begin
      fail($sformatf("sync flit at k=%0d: TX_TIME %h, expected %h from the capture at k=%0d",
                     k, tx_time, expected, peer_capture_k));
    end
  end
  if (peer_track) begin
    if (peer_capture_k < 0) begin
      if (phy_tx_data[240] !== 1'b0 || peer_tx !== '0 || peer_rx !== '0) begin
        fail($sformatf("sync flit at k=%0d: PEER fields set before any sync was received", k));
      end
    end else if (peer_capture_k <= k - 32) begin
      if (phy_tx_data[240] !== 1'b1 || peer_tx !== peer_sent_time
          || peer_rx !== (80'(peer_capture_k) << 16)) begin
        fail($sformatf("sync flit at k=%0d: PEER_TX %h PEER_RX %h, expected %h %h", k,
                       peer_tx, peer_rx, peer_sent_time, 80'(peer_capture_k) << 16));
      end
    end
  end
endtask

// ----------------------------------------------------------------------------
// Gate compliance
// ----------------------------------------------------------------------------

logic [127:0] gate_runs[16384];
int           gate_ptr = 0;

task automatic check_gate(input longint k, input int traffic_class, input logic [31:0] tag);
  longint gate_k;
  longint from_k;
  longint to_k;
  gate_k = k - 8;
  while (gate_runs[gate_ptr][127:120] != 8'h00) begin
    to_k = longint'(gate_runs[gate_ptr][79:40]);
    if (to_k >= gate_k) break;
    gate_ptr++;
  end
  if (gate_runs[gate_ptr][127:120] == 8'h00) begin
    return;
  end
  from_k = longint'(gate_runs[gate_ptr][39:0]);
  if (gate_k < from_k) begin
    return;
  end
  if (!gate_runs[gate_ptr][80 + gate_of(traffic_class)]) begin
    fail($sformatf("frame %h flit at k=%0d while gate %0d was closed at k=%0d", tag, k,
                   gate_of(traffic_class), gate_k));
  end
endtask

// ----------------------------------------------------------------------------
// Expected transmit stream
// ----------------------------------------------------------------------------

logic [127:0] tx_expect[65536];
logic [255:0] sync_table[1024];
int           tx_expect_ptr = 0;
longint       tx_window_start = -1;
longint       tx_window_end   = -1;
longint       tx_quiet_start  = -1;
longint       tx_quiet_end    = -1;

// Windows, flits and restarts may count from the anchor (bit 119) instead of R. An
// anchor operation counts from R until the first anchor is known, then from it.
function automatic longint expect_k(input logic [127:0] op);
  if (op[127:120] == X_ANCHOR || op[127:120] == X_ANCHOR_NEAR) begin
    return (anchor_count == 0) ? longint'(op[39:0]) :
           (anchor < 0) ? -1 : anchor + longint'(op[39:0]);
  end
  if (op[127:120] == X_TIME || op[127:120] == X_SYNC || !op[119]) begin
    return longint'(op[39:0]);
  end
  return (anchor < 0) ? -1 : anchor + longint'(op[39:0]);
endfunction

task automatic check_exact_tx(input longint k);
  logic [127:0] op;
  longint       at;
  bit           have;
  logic [127:0] flit;
  have = 0;
  if (first_flit_retry_k == k) begin
    first_flit_retry_k = -1;
    first_flit(k, first_flit_retry);
  end
  forever begin
    op = tx_expect[tx_expect_ptr];
    if (op[127:120] == X_END) break;
    at = expect_k(op);
    if (at < 0 || at > k) break;
    case (op[127:120])
      X_WINDOW: begin
        tx_window_start = at;
        tx_window_end   = at + longint'(op[79:40]) - longint'(op[39:0]);
      end
      X_NO_DATA: begin
        tx_quiet_start = at;
        tx_quiet_end   = at + longint'(op[79:40]) - longint'(op[39:0]);
      end
      X_ANCHOR, X_ANCHOR_NEAR: begin
        anchor_wanted = 1;
        anchor_near = (op[127:120] == X_ANCHOR_NEAR);
        anchor_base = op[119:40];
        anchor = -1;
        anchor_count++;
      end
      X_TIME: begin
        time_linear = 1;
        time_k0 = at;
        time_base = op[119:40];
      end
      X_TIME_OFF: begin
        time_linear = 0;
      end
      X_TRIM: begin
        trim_check  = 1;
        trim_from_k = at;
        trim_step   = longint'(op[71:40]);
      end
      X_SYNC: begin
        sync_base  = at;
        sync_every = longint'(op[55:40]);
        sync_on    = op[56];
      end
      X_FLIT: begin
        if (at == k) begin
          have = 1;
          flit = op;
        end else begin
          fail($sformatf("expected flit at k=%0d passed unchecked", at));
        end
      end
      X_FIRST: begin
        check_first_flit(k, op);
      end
      default: fail($sformatf("unknown expectation %h", op));
    endcase
    tx_expect_ptr++;
  end
  if (k >= tx_quiet_start && k <= tx_quiet_end && phy_tx_kind == 2'd1) begin
    fail($sformatf("data flit at k=%0d while all gates should be closed", k));
  end
  if (k < tx_window_start || k > tx_window_end) begin
    return;
  end
  if (!have) begin
    if (phy_tx_kind != 2'd0) begin
      fail($sformatf("flit of kind %0d at k=%0d where the model has idle", phy_tx_kind, k));
    end
    return;
  end
  if (phy_tx_kind != flit[41:40]) begin
    fail($sformatf("flit of kind %0d at k=%0d where the model has kind %0d", phy_tx_kind, k,
                   flit[41:40]));
  end else if (flit[41:40] == 2'd1) begin
    if (phy_tx_sop != flit[42] || phy_tx_eop != flit[43] || phy_tx_empty != flit[49:44]
        || last_flit_tag != flit[86:55] || last_flit_index != int'(flit[54:50])) begin
      fail($sformatf("k=%0d: frame %h segment %0d where the model has frame %h segment %0d",
                     k, last_flit_tag, last_flit_index, flit[86:55], flit[54:50]));
    end
  end else if (flit[41:40] == 2'd2 && flit[103]) begin
    if (phy_tx_data[79:0] !== sync_table[flit[102:87]][79:0]) begin
      fail($sformatf("sync flit at k=%0d: TX_TIME %h, model %h", k, phy_tx_data[79:0],
                     sync_table[flit[102:87]][79:0]));
    end
  end else if (flit[41:40] == 2'd2 && flit[102:87] != 16'hFFFF) begin
    if (phy_tx_data[240:0] !== sync_table[flit[102:87]][240:0]) begin
      fail($sformatf("sync flit at k=%0d: %h, model %h", k, phy_tx_data[240:0],
                     sync_table[flit[102:87]][240:0]));
    end
  end
endtask

// The first data flit after a restart, which yields one slot to a sync flit.
logic [127:0] first_flit_retry = '0;
longint       first_flit_retry_k = -1;

task automatic check_first_flit(input longint k, input logic [127:0] op);
  if (expect_k(op) == k) begin
    first_flit(k, op);
  end else begin
    fail($sformatf("start of frame %h at k=%0d passed unchecked", op[86:55], expect_k(op)));
  end
endtask

task automatic first_flit(input longint k, input logic [127:0] op);
  if (phy_tx_kind == 2'd2 && first_flit_retry_k < 0) begin
    first_flit_retry = op;
    first_flit_retry_k = k + 1;
    return;
  end
  if (phy_tx_kind != 2'd1 || !phy_tx_sop || phy_tx_data[63:32] != op[86:55]) begin
    fail($sformatf("frame %h did not start at k=%0d after the restart", op[86:55], k));
  end
endtask

// ----------------------------------------------------------------------------
// Transmit side: switch model
// ----------------------------------------------------------------------------

logic [127:0] tx_ops[16384];
int           tx_ptr = 0;
bit           tx_script_done = 0;
bit           signals[256];

bit           tx_drv_valid = 0;
bit           tx_drv_sop = 0;
bit           tx_drv_eop = 0;
bit           tx_drv_credit = 0;
int           tx_drv_queue = 0;
int           tx_drv_frame = -1;
bit           tx_drv_from_gen = 0;
int           script_frame = -1;
int           script_queue = 0;
bit           bridge_frame_open = 0;
longint       drain_deadline = -1;

// Generator of frames
bit           gen_active = 0;
int           gen_remaining = 0;
int           gen_class_mode = 8;
int           gen_length_low = 80;
int           gen_length_high = 1538;
int           gen_next_class = 0;
bit           gen_frame_active = 0;
int           gen_frame = -1;
int           gen_index = 0;
logic [31:0]  gen_tag = 32'h00100000;
logic [31:0]  lfsr = 32'h1234567;
bit           gen_latency = 0;
int           gen_gap_max = 0;
int           gen_gap_left = 0;
int           gen_class_list[$];
int           gen_length_list[$];

// With classes in turn, pass over a class whose credits do not cover the
// whole frame, as a switch with frames of every class waiting would
bit           gen_pass_short = 0;

// Frames of every class waiting, of classes in turn or at random. Each frame
// boundary starts the oldest waiting frame of the class whose queue holds the
// most credits, among the classes whose queue holds credits for the whole
// frame.
bit           gen_most_credits = 0;
bit           waiting_in_turn = 0;
int           waiting_class = 0;
int           waiting_length[8][$];
int           waiting_order[8][$];
int           waiting_next = 0;

function automatic logic [31:0] random32();
  lfsr = lfsr ^ (lfsr << 13);
  lfsr = lfsr ^ (lfsr >> 17);
  lfsr = lfsr ^ (lfsr << 5);
  return lfsr;
endfunction

function automatic int random_range(input int low, input int high);
  return low + int'(random32() % 32'(high - low + 1));
endfunction

function automatic int random_length(input int low, input int high);
  int bucket;
  if (low == high) return low;
  bucket = int'(random32() % 10);
  if (bucket < 3) return random_range(low, (low + 200 < high) ? low + 200 : high);
  if (bucket < 6) return random_range(low, high);
  return random_range((high - 500 > low) ? high - 500 : low, high);
endfunction

function automatic int new_frame(input logic [31:0] tag, input int length,
                                 input int traffic_class, input int handle,
                                 input int segments, input int empty, input bit expect_sent,
                                 input bit latency);
  frame_t f;
  f.tag = tag;
  f.length = 16'(length);
  f.traffic_class = 3'(traffic_class);
  f.handle = 7'(handle);
  f.segments = segments;
  f.empty = empty;
  f.expect_sent = expect_sent;
  f.latency = latency;
  f.whole_k = -1;
  frames.push_back(f);
  return frames.size() - 1;
endfunction

task automatic drive_tx();
  if (tx_drv_valid && sw_tx_ready === 1'b1 && core_up) begin
    commit_tx();
  end
  tx_drv_valid = 0;
  if (core_up && nq != 0) begin
    next_tx();
  end
  tx_next_valid = tx_drv_valid;
  if (!tx_drv_valid) begin
    tx_next_data  = '0;
    tx_next_sop   = 1'b0;
    tx_next_eop   = 1'b0;
    tx_next_empty = '0;
  end
endtask

task automatic commit_tx();
  if (tx_drv_credit) begin
    credits[tx_drv_queue]--;
    row_half[tx_drv_queue] ^= 1'b1;
  end
  if (tx_drv_sop) begin
    bridge_frame_open = 1;
  end
  if (tx_drv_eop) begin
    bridge_frame_open = 0;
  end
  if (tx_drv_frame >= 0 && tx_drv_sop && frames[tx_drv_frame].expect_sent) begin
    expect_q[tx_drv_queue].push_back(tx_drv_frame);
  end
  if (tx_drv_frame >= 0 && tx_drv_eop) begin
    frames[tx_drv_frame].whole_k = k_now + 4;
  end
  if (tx_drv_from_gen) begin
    gen_index++;
    if (tx_drv_eop) begin
      gen_frame_active = 0;
      gen_remaining--;
      gen_gap_left = (gen_gap_max > 0) ? random_range(0, gen_gap_max) : 0;
    end
  end else begin
    tx_ptr++;
  end
endtask

task automatic put_tx(input int frame, input int index, input bit sop, input bit eop,
                      input int empty, input bit use_credit, input int queue);
  frame_t f;
  f = frames[frame];
  tx_drv_valid  = 1;
  tx_drv_sop    = sop;
  tx_drv_eop    = eop;
  tx_drv_credit = use_credit;
  tx_drv_queue  = queue;
  tx_drv_frame  = frame;
  tx_next_data  = segment_data(f.tag, index, f.length, f.traffic_class, f.handle, f.segments,
                               f.empty);
  tx_next_sop   = sop;
  tx_next_eop   = eop;
  tx_next_empty = eop ? 6'(empty) : 6'd0;
endtask

task automatic next_tx();
  logic [127:0] op;
  bit           again;
  if (!gen_frame_active && gen_active && gen_remaining > 0) begin
    if (gen_gap_left > 0) begin
      gen_gap_left--;
      return;
    end
    new_generated_frame();
  end
  if (gen_frame_active) begin
    send_generated_segment();
    return;
  end
  gen_active = 0;
  tx_drv_from_gen = 0;
  again = 1;
  while (again) begin
    op = tx_ops[tx_ptr];
    again = 0;
    case (op[127:120])
      T_END: tx_script_done = 1;
      T_WAIT_K: begin
        if (k_now + 1 >= longint'(op[39:0])) begin
          tx_ptr++;
          again = 1;
        end
      end
      T_WAIT_REL: begin
        if (anchor_reached(int'(op[47:40]), longint'(op[39:0]), k_now + 1)) begin
          tx_ptr++;
          again = 1;
        end
      end
      T_WAIT_SIGNAL: begin
        if (signals[op[7:0]]) begin
          tx_ptr++;
          again = 1;
        end
      end
      T_SIGNAL: begin
        signals[op[7:0]] = 1;
        tx_ptr++;
        again = 1;
      end
      T_WAIT_DRAIN: begin
        if (drain_deadline < 0) begin
          drain_deadline = k_now + longint'(op[39:0]);
        end
        if (tx_drained()) begin
          drain_deadline = -1;
          tx_ptr++;
          again = 1;
        end else if (k_now > drain_deadline) begin
          fail($sformatf("transmit queues not drained by k=%0d", drain_deadline));
          report_outstanding();
          drain_deadline = -1;
          tx_ptr++;
        end
      end
      T_CREDITS: begin
        if (credits_full()) begin
          tx_ptr++;
          again = 1;
        end
      end
      T_CREDIT_WAIT: begin
        if (drain_deadline < 0) begin
          drain_deadline = k_now + longint'(op[39:16]);
        end
        if (credits[op[2:0]] >= int'(op[15:8])) begin
          drain_deadline = -1;
          tx_ptr++;
          again = 1;
        end else if (k_now > drain_deadline) begin
          fail($sformatf("queue %0d: %0d credits held, %0d expected by k=%0d", op[2:0],
                         credits[op[2:0]], op[15:8], drain_deadline));
          drain_deadline = -1;
          tx_ptr++;
          again = 1;
        end
      end
      T_RATE: begin
        tx_rate_start = k_now + longint'(op[39:0]);
        tx_rate_end   = tx_rate_start + longint'(op[79:40]);
        tx_rate_count = 0;
        tx_rate_name  = rate_name(int'(op[87:80]));
        tx_ptr++;
        again = 1;
      end
      T_GEN: begin
        gen_class_mode  = int'(op[7:0]);
        gen_length_low  = int'(op[23:8]);
        gen_length_high = int'(op[39:24]);
        gen_remaining   = int'(op[63:40]);
        gen_latency     = op[64];
        gen_gap_max     = int'(op[79:72]);
        gen_gap_left    = 0;
        gen_active      = 1;
        tx_ptr++;
        new_generated_frame();
        send_generated_segment();
      end
      T_SEG: script_segment(op);
      default: begin
        fail($sformatf("unknown transmit operation %h", op));
        tx_ptr++;
        again = 1;
      end
    endcase
  end
endtask

task automatic new_generated_frame();
  int length;
  int traffic_class;
  // Lengths in step with the class list
  if (gen_class_mode == 10 && gen_length_list.size() != 0) begin
    length = gen_length_list[gen_next_class];
  end else begin
    length = random_length(gen_length_low, gen_length_high);
  end
  if (gen_class_mode < 8) begin
    traffic_class = gen_class_mode;
  end else if (gen_class_mode == 9) begin
    traffic_class = gen_next_class;
    gen_next_class = (gen_next_class + 1) % 8;
  end else if (gen_class_mode == 10) begin
    traffic_class = gen_class_list[gen_next_class];
    gen_next_class = (gen_next_class + 1) % gen_class_list.size();
  end else begin
    traffic_class = int'(random32() % 8);
  end
  gen_tag++;
  gen_frame = new_frame(gen_tag, length, traffic_class, int'(gen_tag[6:0]),
                        segment_count(length), 64 * segment_count(length) - length, 1,
                        gen_latency);
  gen_frame_active = 1;
  gen_index = 0;
endtask

// The class of a frame not yet started moves to the next one in turn that
// holds credits for all its segments
function automatic bit take_class_with_credits();
  int first;
  int c;
  first = int'(frames[gen_frame].traffic_class);
  for (int step = 0; step < 8; step++) begin
    c = (first + step) % 8;
    if (credits[queue_of(c)] >= frames[gen_frame].segments) begin
      frames[gen_frame].traffic_class = 3'(c);
      gen_next_class = (c + 1) % 8;
      return 1;
    end
  end
  return 0;
endfunction

function automatic bit every_class_waiting();
  for (int c = 0; c < 8; c++) begin
    if (waiting_length[c].size() == 0) return 0;
  end
  return 1;
endfunction

task automatic clear_waiting();
  for (int c = 0; c < 8; c++) begin
    waiting_length[c].delete();
    waiting_order[c].delete();
  end
  waiting_next = 0;
  waiting_class = 0;
endtask

// The frame not yet started takes the length and class of the chosen
// waiting frame
function automatic bit take_most_credits();
  int traffic_class;
  int best;
  int most;
  int q;
  int length;
  while (!every_class_waiting()) begin
    if (waiting_in_turn) begin
      traffic_class = waiting_class;
      waiting_class = (waiting_class + 1) % 8;
    end else begin
      traffic_class = int'(random32() % 8);
    end
    waiting_length[traffic_class].push_back(random_length(gen_length_low, gen_length_high));
    waiting_order[traffic_class].push_back(waiting_next);
    waiting_next++;
  end
  best = -1;
  most = 0;
  for (int c = 0; c < 8; c++) begin
    q = queue_of(c);
    if (credits[q] < segment_count(waiting_length[c][0])) continue;
    if (best < 0 || credits[q] > most
        || (credits[q] == most && waiting_order[c][0] < waiting_order[best][0])) begin
      best = c;
      most = credits[q];
    end
  end
  if (best < 0) return 0;
  length = waiting_length[best].pop_front();
  void'(waiting_order[best].pop_front());
  frames[gen_frame].traffic_class = 3'(best);
  frames[gen_frame].length = 16'(length);
  frames[gen_frame].segments = segment_count(length);
  frames[gen_frame].empty = 64 * segment_count(length) - length;
  return 1;
endfunction

task automatic send_generated_segment();
  int q;
  if (gen_pass_short && gen_class_mode == 9 && gen_index == 0 && !take_class_with_credits()) begin
    return;
  end
  if (gen_most_credits && gen_index == 0 && !take_most_credits()) begin
    return;
  end
  q = queue_of(int'(frames[gen_frame].traffic_class));
  if (credits[q] > 0) begin
    tx_drv_from_gen = 1;
    put_tx(gen_frame, gen_index, gen_index == 0,
           gen_index == frames[gen_frame].segments - 1, frames[gen_frame].empty, 1, q);
  end
endtask

function automatic string rate_name(input int id);
  case (id)
    0: return "tx_gbps";
    1: return "short_frames_tx_gbps";
    2: return "long_frames_tx_gbps";
    3: return "interleaved_tx_gbps";
    4: return "short_entries_tx_gbps";
    default: return "other_tx_gbps";
  endcase
endfunction

// Segment line: 0 sop, 1 eop, 7:2 empty, 12:8 index, 13 forced, 14 frame is sent,
// 15 latency measured, 47:16 tag, 63:48 length, 66:64 class, 73:67 handle, 79:74
// segments, 85:80 frame empty.
//
// A forced segment goes without waiting for a credit. It still spends one that the
// switch holds, unless no frame is open, because the bridge takes every segment but
// a stray one against a credit whenever the switch has one.
task automatic script_segment(input logic [127:0] op);
  int q;
  bit use_credit;
  if (op[0]) begin
    q = queue_of(int'(op[66:64]));
  end else begin
    q = script_queue;
  end
  if (!op[13] && credits[q] == 0) begin
    return;
  end
  use_credit = !op[13] || (credits[q] > 0 && (op[0] || bridge_frame_open));
  if (op[0]) begin
    script_frame = new_frame(op[47:16], int'(op[63:48]), int'(op[66:64]), int'(op[73:67]),
                             int'(op[79:74]), int'(op[85:80]), op[14], op[15]);
    script_queue = q;
  end else if (script_frame < 0 || frames[script_frame].tag != op[47:16]) begin
    script_frame = new_frame(op[47:16], int'(op[63:48]), int'(op[66:64]), int'(op[73:67]),
                             int'(op[79:74]), int'(op[85:80]), 0, 0);
  end
  put_tx(script_frame, int'(op[12:8]), op[0], op[1], int'(op[7:2]), use_credit, q);
endtask

function automatic bit tx_drained();
  if (tx_in_frame) return 0;
  for (int q = 0; q < 8; q++) begin
    if (expect_q[q].size() != 0) return 0;
  end
  return 1;
endfunction

task automatic report_outstanding();
  for (int q = 0; q < 8; q++) begin
    foreach (expect_q[q][i]) begin
      $display("NOTE frame %h still expected in queue %0d", frames[expect_q[q][i]].tag, q);
    end
  end
endtask

// ----------------------------------------------------------------------------
// Receive side: PHY model
// ----------------------------------------------------------------------------

logic [127:0] rx_ops[65536];
longint       rx_line_k[65536];
int           rx_ptr = 0;
int           rx_idle_left = 0;
bit           rx_script_done = 0;

typedef struct {
  longint       out_k;
  logic [511:0] data;
  bit           sop;
  bit           eop;
  logic [5:0]   empty;
  bit           error;
  logic [31:0]  tag;
} rx_out_t;

rx_out_t      rx_expect[$];
bit           rx_gen_active = 0;
bit           rx_gen_in_frame = 0;
int           rx_gen_frame = -1;
int           rx_gen_index = 0;
logic [31:0]  rx_gen_tag = 32'h00200000;
bit           rx_gen_latency = 0;
int           rx_frames_sent = 0;
longint       rx_capture_of[logic [31:0]];

// Stream table as the bench expects the filter to see it. BLOCKED is set
// here when a blocking end of frame is driven, since every header captured
// after it is discarded.
int           tb_max_len[128];
int           tb_min_len[128];
bit           tb_valid[128];
bit           tb_block_oversize[128];
bit           tb_blocked[128];

// Handles that the generator leaves alone, and one that it takes next
bit           rx_hold[128];
int           rx_force_handle = -1;

// Frames discarded per handle and in all since the counts were cleared, with
// the capture edge of the last discarded header
int           rx_discards[128];
int           rx_discards_all = 0;
longint       rx_discard_k[128];

// Frames queued by a test, sent between generated frames. A stretched frame
// has two sync flits before every segment but its first.
typedef struct {
  int handle;
  int length;
  int segments;
  int empty;
  bit stretch;
  int idle_after;
  int id;
} rx_item_t;

rx_item_t     rx_direct[$];
longint       rx_item_sop_k[int];
longint       rx_item_eop_k[int];
bit           rx_item_passed[int];
bit           rx_item_blocks[int];
int           rx_item_next = 0;

int           rx_sync_run = 0;
int           rx_gen_idle_left = 0;
int           rx_gen_item = -1;
bit           rx_gen_stretch = 0;
bit           rx_gen_pass = 1;
bit           rx_gen_blocks = 0;

// Outcome of a header by sections 7.1 and 7.3, with the stream gate open
function automatic bit rx_passes(input int handle, input int length, input int segments,
                                 input int empty, output bit blocks);
  bit in_range;
  bit oversize;
  bit well_formed;
  in_range = length >= 80 && length <= 1538;
  oversize = (length > 1538 || (in_range && length > tb_max_len[handle]))
             && length >= tb_min_len[handle];
  well_formed = segments == (in_range ? segment_count(length) : 25)
                && empty == (64 * segment_count(length) - length) % 64;
  blocks = tb_valid[handle] && tb_block_oversize[handle] && !tb_blocked[handle] && oversize
           && well_formed;
  return tb_valid[handle] && !tb_blocked[handle] && in_range
         && length >= tb_min_len[handle] && length <= tb_max_len[handle];
endfunction

// Line of a receive script: 1:0 kind, 2 sop, 3 eop, 9:4 empty, 14:10 index, 46:15 tag,
// 62:47 length, 65:63 class, 72:66 handle, 78:73 segments, 84:79 frame empty,
// 100:85 sync table row.
function automatic logic [511:0] rx_line_data(input logic [127:0] op);
  if (op[1:0] == 2'd2) begin
    return {271'b0, sync_table[op[100:85]][240:0]};
  end
  if (op[1:0] != 2'd1) begin
    return '0;
  end
  return segment_data(op[46:15], int'(op[14:10]), op[62:47], op[65:63], op[72:66],
                      int'(op[78:73]), int'(op[84:79]));
endfunction

task automatic put_rx(input logic [1:0] kind, input logic [511:0] data, input bit sop,
                      input bit eop, input logic [5:0] empty);
  rx_next_kind  = kind;
  rx_next_data  = data;
  rx_next_sop   = sop;
  rx_next_eop   = eop;
  rx_next_empty = empty;
endtask

task automatic drive_rx();
  logic [127:0] op;
  bit           again;
  if (!core_up && !rx_drive_in_reset) begin
    put_rx(2'd0, '0, 0, 0, '0);
    return;
  end
  if (rx_flood && core_up) begin
    rx_flood_tag++;
    put_rx(2'd1, segment_data(rx_flood_tag, 0, 16'd80, 3'd0, 7'(rx_flood_handle), 2, 48), 1, 1,
           '0);
    rx_flood_count++;
    return;
  end
  if (rx_gen_active || rx_gen_in_frame || rx_direct.size() != 0 || rx_gen_idle_left > 0) begin
    drive_rx_generator();
    return;
  end
  if (rx_idle_left > 0) begin
    rx_idle_left--;
    put_rx(2'd0, '0, 0, 0, '0);
    return;
  end
  put_rx(2'd0, '0, 0, 0, '0);
  again = 1;
  while (again) begin
    op = rx_ops[rx_ptr];
    again = 0;
    case (op[127:120])
      P_END: rx_script_done = 1;
      P_WAIT_K: begin
        if (k_now + 1 >= longint'(op[39:0])) begin
          rx_ptr++;
          again = 1;
        end
      end
      P_IDLE: begin
        rx_idle_left = int'(op[39:0]) - 1;
        rx_ptr++;
      end
      P_FLIT: begin
        put_rx(op[1:0], rx_line_data(op), op[2], op[3], op[9:4]);
        rx_line_k[rx_ptr] = k_now + 1;
        if (op[1:0] == 2'd2) begin
          note_peer_sync(k_now + 1, sync_table[op[100:85]][79:0]);
        end
        rx_ptr++;
      end
      default: begin
        fail($sformatf("unknown receive operation %h", op));
        rx_ptr++;
        again = 1;
      end
    endcase
  end
endtask

task automatic note_peer_sync(input longint capture_k, input logic [79:0] tx_time);
  peer_capture_k = capture_k;
  peer_sent_time = tx_time;
endtask

// Back-to-back frames on the open handles, and a sync flit of the peer captured at every
// k of 512 modulo 1024.
task automatic drive_rx_generator();
  longint       capture_k;
  int           length;
  frame_t       f;
  logic [511:0] data;
  rx_out_t      out;
  logic [79:0]  peer_time;
  rx_item_t     item;
  capture_k = k_now + 1;
  if (!core_up) begin
    if (in_core_reset) begin
      put_rx(2'd1, {16{random32()}}, 0, 0, '0);
      return;
    end
    // First segment captured in the first cycle after R, which is predicted
    if (predicted_r < 0 || cycle != predicted_r || rx_gen_in_frame) begin
      put_rx(2'd0, '0, 0, 0, '0);
      return;
    end
    capture_k = 1;
  end
  // No third sync flit in a row, which would end a stretched frame
  if ((capture_k % 1024 == 512 && rx_sync_run < 2)
      || (rx_gen_in_frame && rx_gen_stretch && rx_gen_index > 0 && rx_sync_run < 2)) begin
    peer_time = 80'(capture_k + 64'd100000) << 16;
    put_rx(2'd2, {271'b0, 1'b0, 80'b0, 80'b0, peer_time}, 0, 0, '0);
    note_peer_sync(capture_k, peer_time);
    rx_sync_run++;
    return;
  end
  if (!rx_gen_in_frame) begin
    rx_sync_run = 0;
    if (rx_gen_idle_left > 0) begin
      rx_gen_idle_left--;
      put_rx(2'd0, '0, 0, 0, '0);
      return;
    end
    if (rx_direct.size() != 0) begin
      item = rx_direct.pop_front();
      rx_gen_tag++;
      rx_gen_frame = new_frame(rx_gen_tag, item.length, 0, item.handle, item.segments,
                               item.empty, 1, rx_gen_latency);
      rx_gen_item = item.id;
      rx_gen_stretch = item.stretch;
      rx_gen_idle_left = item.idle_after;
      rx_item_sop_k[item.id] = capture_k;
    end else if (!rx_gen_active) begin
      put_rx(2'd0, '0, 0, 0, '0);
      return;
    end else begin
      length = random_length(80, 1538);
      rx_gen_tag++;
      rx_gen_frame = new_frame(rx_gen_tag, length, int'(random32() % 8),
                               int'(random32() % 32'(RX_HANDLES)), segment_count(length),
                               64 * segment_count(length) - length, 1, rx_gen_latency);
      rx_gen_item = -1;
      rx_gen_stretch = 0;
      if (rx_force_handle >= 0) begin
        frames[rx_gen_frame].handle = 7'(rx_force_handle);
        rx_force_handle = -1;
      end
      for (int i = 0; i < RX_HANDLES && rx_hold[frames[rx_gen_frame].handle]; i++) begin
        frames[rx_gen_frame].handle = 7'((frames[rx_gen_frame].handle + 1) % RX_HANDLES);
      end
    end
    f = frames[rx_gen_frame];
    rx_gen_in_frame = 1;
    rx_gen_index = 0;
    rx_gen_pass = rx_passes(int'(f.handle), int'(f.length), f.segments, f.empty,
                            rx_gen_blocks);
    if (stream_gate_check) begin
      rx_gen_pass = rx_gen_pass && stream_open(capture_k, int'(f.handle));
    end
    if (rx_gen_item >= 0) begin
      rx_item_passed[rx_gen_item] = rx_gen_pass;
      rx_item_blocks[rx_gen_item] = rx_gen_blocks;
    end
    if (rx_gen_pass) begin
      rx_capture_of[rx_gen_tag] = capture_k;
      rx_frames_sent++;
    end else begin
      rx_discards[f.handle]++;
      rx_discards_all++;
      rx_discard_k[f.handle] = capture_k;
    end
  end
  rx_sync_run = 0;
  f = frames[rx_gen_frame];
  data = segment_data(f.tag, rx_gen_index, f.length, f.traffic_class, f.handle, f.segments,
                      f.empty);
  out.out_k = capture_k + 7;
  out.data = data;
  out.sop = (rx_gen_index == 0);
  out.eop = (rx_gen_index == f.segments - 1);
  out.empty = out.eop ? 6'(f.empty) : 6'd0;
  out.error = 0;
  out.tag = f.tag;
  if (rx_gen_pass) begin
    rx_expect.push_back(out);
  end
  put_rx(2'd1, data, out.sop, out.eop, out.empty);
  rx_gen_index++;
  if (out.eop) begin
    rx_gen_in_frame = 0;
    if (rx_gen_item >= 0) begin
      rx_item_eop_k[rx_gen_item] = capture_k;
    end
    if (rx_gen_blocks) begin
      tb_blocked[f.handle] = 1;
    end
  end
endtask

bit rx_drive_in_reset = 0;

// A header of LENGTH 80 with sop and eop on the same flit in every cycle
bit          rx_flood        = 0;
int          rx_flood_handle = 0;
int          rx_flood_count  = 0;
logic [31:0] rx_flood_tag    = 32'h00300000;

// ----------------------------------------------------------------------------
// Receive side: sw_rx checker
// ----------------------------------------------------------------------------

logic [127:0] rx_expect_ops[65536];
int           rx_expect_ptr = 0;
longint       rx_window_start = -1;
longint       rx_window_end = -1;
bit           rx_mute = 0;
int           rx_segments_seen = 0;

task automatic monitor_rx();
  longint k;
  if (!core_up) begin
    return;
  end
  k = k_now - 1;
  if (k < 1) begin
    return;
  end
  if (sw_rx_valid !== 1'b1) begin
    if (sw_rx_valid !== 1'b0) begin
      fail($sformatf("sw_rx_valid unknown at k=%0d", k));
    end else if (sw_rx_data !== '0 || sw_rx_sop !== 1'b0 || sw_rx_eop !== 1'b0
                 || sw_rx_empty !== '0 || sw_rx_error !== 1'b0) begin
      fail($sformatf("sw_rx fields not 0 while sw_rx_valid is low at k=%0d", k));
    end
  end else begin
    rx_segments_seen++;
    if (k >= rx_rate_start && k < rx_rate_end) begin
      rx_rate_count++;
    end
    if (sw_rx_sop === 1'b1 && rx_capture_of.exists(sw_rx_data[63:32])) begin
      if (frames[find_rx_frame(sw_rx_data[63:32])].latency) begin
        measure_rx_latency(int'(k - rx_capture_of[sw_rx_data[63:32]]), sw_rx_data[63:32]);
      end
    end
  end
  if (k == rx_rate_end - 1) begin
    report_rate("rx_gbps", rx_rate_count, rx_rate_end - rx_rate_start);
  end
  check_rx_delay_line(k);
  check_exact_rx(k);
endtask

function automatic int find_rx_frame(input logic [31:0] tag);
  for (int i = frames.size() - 1; i >= 0; i--) begin
    if (frames[i].tag == tag) return i;
  end
  return 0;
endfunction

task automatic check_rx_delay_line(input longint k);
  rx_out_t out;
  while (rx_expect.size() != 0 && rx_expect[0].out_k < k) begin
    if (!rx_mute) begin
      fail($sformatf("segment of frame %h due at k=%0d never seen", rx_expect[0].tag,
                     rx_expect[0].out_k));
    end
    void'(rx_expect.pop_front());
  end
  if (rx_expect.size() == 0 || rx_expect[0].out_k != k) begin
    if (rx_gen_active_check && sw_rx_valid === 1'b1 && !rx_mute) begin
      fail($sformatf("segment on sw_rx at k=%0d where none was due", k));
    end
    return;
  end
  out = rx_expect.pop_front();
  if (rx_mute && sw_rx_valid !== 1'b1) begin
    return;
  end
  if (sw_rx_valid !== 1'b1 || sw_rx_data !== out.data || sw_rx_sop !== out.sop
      || sw_rx_eop !== out.eop || sw_rx_empty !== out.empty || sw_rx_error !== out.error) begin
    fail($sformatf("sw_rx at k=%0d: valid %0d sop %0d eop %0d empty %0d error %0d, frame %h sop %0d eop %0d empty %0d due",
                   k, sw_rx_valid, sw_rx_sop, sw_rx_eop, sw_rx_empty, sw_rx_error, out.tag,
                   out.sop, out.eop, out.empty));
  end
endtask

bit rx_gen_active_check = 0;

task automatic check_exact_rx(input longint k);
  logic [127:0] op;
  logic [127:0] line;
  bit           have;
  longint       at;
  logic [511:0] data;
  have = 0;
  forever begin
    op = rx_expect_ops[rx_expect_ptr];
    if (op[127:120] == Q_END) break;
    at = longint'(op[39:0]);
    if (at > k) break;
    if (op[127:120] == Q_WINDOW) begin
      rx_window_start = at;
      rx_window_end = longint'(op[79:40]);
    end else if (op[127:120] == Q_OUT) begin
      if (at == k) begin
        have = 1;
        line = op;
      end else begin
        fail($sformatf("expected sw_rx segment at k=%0d passed unchecked", at));
      end
    end
    rx_expect_ptr++;
  end
  if (k < rx_window_start || k > rx_window_end) begin
    return;
  end
  if (!have) begin
    if (sw_rx_valid !== 1'b0) begin
      fail($sformatf("segment on sw_rx at k=%0d where the model has none", k));
    end
    return;
  end
  data = rx_line_data(rx_ops[line[68:49]]);
  if (line[40] && sw_rx_valid === 1'b1 && sw_rx_sop === 1'b1) begin
    measure_rx_latency(int'(k - rx_line_k[line[68:49]]), rx_ops[line[68:49]][46:15]);
  end
  if (sw_rx_valid !== 1'b1 || sw_rx_data !== data || sw_rx_sop !== line[40]
      || sw_rx_eop !== line[41] || sw_rx_error !== line[42] || sw_rx_empty !== line[48:43]) begin
    fail($sformatf("sw_rx at k=%0d: valid %0d sop %0d eop %0d empty %0d error %0d data %s; model: sop %0d eop %0d empty %0d error %0d from rx line %0d",
                   k, sw_rx_valid, sw_rx_sop, sw_rx_eop, sw_rx_empty, sw_rx_error,
                   (sw_rx_data === data) ? "equal" : "differs", line[40], line[41],
                   line[48:43], line[42], line[68:49]));
  end
endtask
