// ============================================================================
// transmit_path.sv    Transmit port, hold buffer, scheduler and framer
// ============================================================================

module transmit_path #(
  parameter int NUM_QUEUES = 8,
  parameter int LEAD       = 40
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Switch pipeline
  input  logic          sw_tx_valid,
  output logic          sw_tx_ready,
  input  logic [511:0]  sw_tx_data,
  input  logic          sw_tx_sop,
  input  logic          sw_tx_eop,
  input  logic [5:0]    sw_tx_empty,
  output logic          sw_tx_credit_valid,
  output logic [2:0]    sw_tx_credit_queue,

  // PHY
  output logic [1:0]    phy_tx_kind,
  output logic [511:0]  phy_tx_data,
  output logic          phy_tx_sop,
  output logic          phy_tx_eop,
  output logic [5:0]    phy_tx_empty,

  // Gates, time and sync
  input  logic [7:0]    gates_ahead,
  input  logic          gates_flush,
  input  logic [79:0]   time_now,
  input  logic [79:0]   peer_tx_time,
  input  logic [79:0]   peer_rx_time,
  input  logic          peer_ok,
  input  logic          sync_en,
  input  logic [15:0]   sync_interval,

  // Counter pulses
  output logic          cnt_tx_frame,
  output logic          cnt_tx_drop,
  output logic          cnt_tx_length_error,
  output logic          cnt_sync_tx
);

  // Frames are selected up to K_MAX slots ahead of the earliest one, and the
  // reader may run BANK edges ahead of need, which absorbs the half rows that
  // odd frames of several queues leave unread for a while. More queues leave
  // more of them at once. The flit FIFO holds what the reader can run ahead,
  // plus four. The row write queue holds NUM_QUEUES/2 + 1 rows, since a
  // rollback takes the rows of a removed frame out of it.
  localparam int WQ_DEPTH   = NUM_QUEUES / 2 + 1;
  localparam int K_MAX      = (NUM_QUEUES <= 4) ? 2 : 4;
  localparam int BANK       = (NUM_QUEUES <= 4) ? 4 : 6;
  localparam int FIFO_DEPTH = BANK + 4;
  localparam int READ_JOBS  = 4 + K_MAX / 2;
  localparam int FLIT_JOBS  = (11 + K_MAX) / 2 + 1;
  localparam int TAIL_DEPTH = 2;

  // --------------------------------------------------------------------------
  // Edge count
  // --------------------------------------------------------------------------

  // Odd edges read the hold buffer and even edges write it. Schedules are
  // kept as edge numbers modulo 64.
  logic [5:0] cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Transmit port
  // --------------------------------------------------------------------------

  logic [1023:0]                  wq_head_data;
  logic                           wq_next_valid;
  logic [7:0]                     wq_next_row;
  logic [WQ_DEPTH-1:0]            wq_live;
  logic [WQ_DEPTH-1:0][7:0]       wq_row;
  logic [WQ_DEPTH-1:0][1023:0]    wq_data;
  logic [WQ_DEPTH-1:0]            wq_push_slot;
  logic [NUM_QUEUES-1:0][511:0]   stage_data;
  logic [NUM_QUEUES-1:0][7:0]     wr_row;
  logic [NUM_QUEUES-1:0]          wr_half;
  logic [NUM_QUEUES-1:0]          tail_open;
  logic [NUM_QUEUES-1:0]          tail_back;
  logic [7:0]                     back_tail_row;
  logic [NUM_QUEUES-1:0]          head_valid;
  logic                           store_valid;
  logic [2:0]                     store_queue;
  logic [7:0]                     store_row;
  logic                           store_half;
  logic [511:0]                   in_seg;
  logic                           len_push;
  logic [2:0]                     len_queue;
  logic [4:0]                     len_count;
  logic [NUM_QUEUES-1:0][1:0]     free_count;
  logic [NUM_QUEUES-1:0]          row_skip;

  tx_port #(
    .NUM_QUEUES (NUM_QUEUES),
    .WQ_DEPTH   (WQ_DEPTH)
  ) u_tx_port (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .write_next          (cycle[0]),
    .sw_tx_valid         (sw_tx_valid),
    .sw_tx_ready         (sw_tx_ready),
    .sw_tx_data          (sw_tx_data),
    .sw_tx_sop           (sw_tx_sop),
    .sw_tx_eop           (sw_tx_eop),
    .sw_tx_empty         (sw_tx_empty),
    .sw_tx_credit_valid  (sw_tx_credit_valid),
    .sw_tx_credit_queue  (sw_tx_credit_queue),
    .wq_head_data        (wq_head_data),
    .wq_next_valid       (wq_next_valid),
    .wq_next_row         (wq_next_row),
    .wq_live             (wq_live),
    .wq_row              (wq_row),
    .wq_data             (wq_data),
    .wq_push_slot        (wq_push_slot),
    .stage_data          (stage_data),
    .wr_row              (wr_row),
    .wr_half             (wr_half),
    .tail_open           (tail_open),
    .store_valid         (store_valid),
    .store_queue         (store_queue),
    .store_row           (store_row),
    .store_half          (store_half),
    .in_seg              (in_seg),
    .len_push            (len_push),
    .len_queue           (len_queue),
    .len_count           (len_count),
    .free_count          (free_count),
    .row_skip            (row_skip),
    .tail_back           (tail_back),
    .back_tail_row       (back_tail_row),
    .cnt_tx_drop         (cnt_tx_drop),
    .cnt_tx_length_error (cnt_tx_length_error)
  );

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0][4:0]     head_count;
  logic [NUM_QUEUES-1:0]          head_half;
  logic [NUM_QUEUES-1:0]          residue_ready;
  logic [NUM_QUEUES-1:0]          residue_valid;
  logic [NUM_QUEUES-1:0]          head_last;
  logic [NUM_QUEUES-1:0]          residue_free;
  logic                           tail_room;
  logic                           last_read;
  logic [2:0]                     last_read_queue;

  logic                           commit_fire;
  logic [2:0]                     commit_queue;
  logic [4:0]                     commit_count;
  logic [1:0]                     commit_kind;
  logic [5:0]                     commit_first;
  logic [5:0]                     commit_start;
  logic                           commit_tail;
  logic                           commit_late;
  logic [NUM_QUEUES-1:0]          pair_arm;
  logic [NUM_QUEUES-1:0]          tail_last;
  logic [NUM_QUEUES-1:0]          residue_owned;

  logic                           rd_valid;
  logic [2:0]                     rd_queue;
  logic [7:0]                     rd_row;
  logic                           rd_push_h0;
  logic                           rd_push_h1;
  logic                           rd_keep_h1;
  logic                           rd_last;
  logic                           rd_res_first;
  logic                           rd_tail;
  logic                           res_clear;
  logic [2:0]                     res_clear_queue;
  logic                           res_push;
  logic [2:0]                     res_push_queue;

  queue_ctrl #(
    .NUM_QUEUES (NUM_QUEUES),
    .JOB_DEPTH  (READ_JOBS)
  ) u_queue_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cycle           (cycle),
    .len_push        (len_push),
    .len_queue       (len_queue),
    .len_count       (len_count),
    .head_valid      (head_valid),
    .head_count      (head_count),
    .head_half       (head_half),
    .residue_ready   (residue_ready),
    .head_last       (head_last),
    .residue_free    (residue_free),
    .commit_fire     (commit_fire),
    .commit_queue    (commit_queue),
    .commit_count    (commit_count),
    .commit_kind     (commit_kind),
    .commit_first    (commit_first),
    .commit_tail     (commit_tail),
    .commit_late     (commit_late),
    .residue_valid   (residue_valid),
    .last_read       (last_read),
    .last_read_queue (last_read_queue),
    .rd_valid        (rd_valid),
    .rd_queue        (rd_queue),
    .rd_row          (rd_row),
    .rd_push_h0      (rd_push_h0),
    .rd_push_h1      (rd_push_h1),
    .rd_keep_h1      (rd_keep_h1),
    .rd_last         (rd_last),
    .rd_res_first    (rd_res_first),
    .rd_tail         (rd_tail),
    .res_clear       (res_clear),
    .res_clear_queue (res_clear_queue),
    .res_push        (res_push),
    .res_push_queue  (res_push_queue),
    .pair_arm        (pair_arm),
    .tail_last       (tail_last),
    .residue_owned   (residue_owned)
  );

  // --------------------------------------------------------------------------
  // Gate scheduler
  // --------------------------------------------------------------------------

  logic [5:0] sync_dist;

  gate_scheduler #(
    .NUM_QUEUES (NUM_QUEUES),
    .LEAD       (LEAD),
    .K_MAX      (K_MAX),
    .BANK       (BANK)
  ) u_gate_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .gates_ahead   (gates_ahead),
    .gates_flush   (gates_flush),
    .head_valid    (head_valid),
    .head_count    (head_count),
    .head_half     (head_half),
    .residue_ready (residue_ready),
    .head_last     (head_last),
    .residue_free  (residue_free),
    .tail_open     (tail_open),
    .tail_room     (tail_room),
    .sync_dist     (sync_dist),
    .commit_fire   (commit_fire),
    .commit_queue  (commit_queue),
    .commit_count  (commit_count),
    .commit_kind   (commit_kind),
    .commit_first  (commit_first),
    .commit_start  (commit_start),
    .commit_tail   (commit_tail),
    .commit_late   (commit_late)
  );

  // --------------------------------------------------------------------------
  // Hold buffer
  // --------------------------------------------------------------------------

  // A selected frame that starts from its residue, or whose queue's residue
  // still waits for an earlier frame, arms no pair capture at its commit
  logic         commit_pair;

  assign commit_pair = (commit_kind != 2'd1) && !commit_late;

  logic [1:0]   push_count;
  logic [511:0] push_first;
  logic [511:0] push_second;

  hold_buffer #(
    .NUM_QUEUES (NUM_QUEUES),
    .WQ_DEPTH   (WQ_DEPTH),
    .TAIL_DEPTH (TAIL_DEPTH)
  ) u_hold_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_next      (cycle[0]),
    .wq_head_data    (wq_head_data),
    .wq_next_valid   (wq_next_valid),
    .wq_next_row     (wq_next_row),
    .wq_live         (wq_live),
    .wq_row          (wq_row),
    .wq_data         (wq_data),
    .wq_push_slot    (wq_push_slot),
    .stage_data      (stage_data),
    .wr_row          (wr_row),
    .wr_half         (wr_half),
    .tail_open       (tail_open),
    .tail_back       (tail_back),
    .back_tail_row   (back_tail_row),
    .store_valid     (store_valid),
    .store_queue     (store_queue),
    .store_row       (store_row),
    .store_half      (store_half),
    .in_seg          (in_seg),
    .rd_valid        (rd_valid),
    .rd_queue        (rd_queue),
    .rd_row          (rd_row),
    .rd_push_h0      (rd_push_h0),
    .rd_push_h1      (rd_push_h1),
    .rd_keep_h1      (rd_keep_h1),
    .rd_last         (rd_last),
    .rd_res_first    (rd_res_first),
    .rd_tail         (rd_tail),
    .res_clear       (res_clear),
    .res_clear_queue (res_clear_queue),
    .res_push        (res_push),
    .res_push_queue  (res_push_queue),
    .commit_fire     (commit_fire),
    .commit_queue    (commit_queue),
    .commit_tail     (commit_tail),
    .commit_pair     (commit_pair),
    .pair_arm        (pair_arm),
    .tail_last       (tail_last),
    .residue_owned   (residue_owned),
    .tail_room       (tail_room),
    .residue_valid   (residue_valid),
    .row_skip        (row_skip),
    .last_read       (last_read),
    .last_read_queue (last_read_queue),
    .push_count      (push_count),
    .push_first      (push_first),
    .push_second     (push_second),
    .free_count      (free_count)
  );

  // --------------------------------------------------------------------------
  // Flit framer
  // --------------------------------------------------------------------------

  flit_framer #(
    .FIFO_DEPTH (FIFO_DEPTH),
    .JOB_DEPTH  (FLIT_JOBS)
  ) u_flit_framer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cycle         (cycle),
    .push_count    (push_count),
    .push_first    (push_first),
    .push_second   (push_second),
    .commit_fire   (commit_fire),
    .commit_count  (commit_count),
    .commit_start  (commit_start),
    .time_now      (time_now),
    .peer_tx_time  (peer_tx_time),
    .peer_rx_time  (peer_rx_time),
    .peer_ok       (peer_ok),
    .sync_en       (sync_en),
    .sync_interval (sync_interval),
    .sync_dist     (sync_dist),
    .phy_tx_kind   (phy_tx_kind),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_sop    (phy_tx_sop),
    .phy_tx_eop    (phy_tx_eop),
    .phy_tx_empty  (phy_tx_empty),
    .cnt_tx_frame  (cnt_tx_frame),
    .cnt_sync_tx   (cnt_sync_tx)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A row read never reaches past the write position of its queue. Distances
  // count in segments around the queue's ring, where 0 stands for a full one.
  localparam int QUEUE_ROWS = 256 / NUM_QUEUES;

  logic [8:0] read_pos;
  logic [8:0] write_pos;
  logic [8:0] written;
  logic [8:0] taken;

  always_comb begin
    read_pos  = '0;
    write_pos = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (rd_queue == 3'(q)) begin
        read_pos  = {rd_row - 8'(q * QUEUE_ROWS), !rd_push_h0};
        write_pos = {wr_row[q] - 8'(q * QUEUE_ROWS), wr_half[q]};
      end
    end
    written = (write_pos >= read_pos) ? write_pos - read_pos
                                      : write_pos + 9'(2 * QUEUE_ROWS) - read_pos;
    taken   = 9'(rd_push_h0) + 9'(rd_push_h1);
  end

  a_read_written : assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid |-> written == '0 || written >= taken);

endmodule
