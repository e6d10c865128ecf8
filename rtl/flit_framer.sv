// ============================================================================
// flit_framer.sv    Flit FIFO, sync flits and PHY transmit registers
// ============================================================================

module flit_framer #(
  parameter int FIFO_DEPTH = 7,
  parameter int JOB_DEPTH  = 7
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [5:0]    cycle,

  // Segments from segment select
  input  logic [1:0]    push_count,
  input  logic [511:0]  push_first,
  input  logic [511:0]  push_second,

  // Selected frames
  input  logic          commit_fire,
  input  logic [4:0]    commit_count,
  input  logic [5:0]    commit_start,

  // Sync flits
  input  logic [79:0]   time_now,
  input  logic [79:0]   peer_tx_time,
  input  logic [79:0]   peer_rx_time,
  input  logic          peer_ok,
  input  logic          sync_en,
  input  logic [15:0]   sync_interval,
  output logic [5:0]    sync_dist,

  // PHY
  output logic [1:0]    phy_tx_kind,
  output logic [511:0]  phy_tx_data,
  output logic          phy_tx_sop,
  output logic          phy_tx_eop,
  output logic [5:0]    phy_tx_empty,

  output logic          cnt_tx_frame,
  output logic          cnt_sync_tx
);

  localparam int SYNC_AHEAD = 48;
  localparam int SYNC_NONE  = 63;
  localparam int FIFO_WIDTH = $clog2(FIFO_DEPTH);
  localparam int JOB_WIDTH  = $clog2(JOB_DEPTH);
  localparam int SLICES     = 8;
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_SYNC = 2'd2;

  // --------------------------------------------------------------------------
  // Sync slots
  // --------------------------------------------------------------------------

  // The slot count runs SYNC_AHEAD edges ahead of the PHY registers, so that
  // the scheduler can leave room for each sync flit before it commits a frame.
  // SYNC_EN and SYNC_INTERVAL act at that point. sync_dist counts the edges
  // from the coming one to the next sync flit. An interval below 64 counts as
  // 64, which keeps every frame to one sync flit at most.
  logic [15:0] sync_phase;
  logic [15:0] interval;
  logic        sync_mark;
  logic        sync_now;

  assign interval  = (sync_interval < 16'd64) ? 16'd64 : sync_interval;
  assign sync_mark = sync_en && (sync_phase == 16'd0);
  assign sync_now  = sync_dist == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_phase <= 16'(SYNC_AHEAD);
      sync_dist  <= 6'(SYNC_NONE);
    end else begin
      sync_phase <= (sync_phase + 16'd1 >= interval) ? 16'd0 : sync_phase + 16'd1;
      if (sync_mark) begin
        sync_dist <= 6'(SYNC_AHEAD - 1);
      end else if (sync_now) begin
        sync_dist <= 6'(SYNC_NONE);
      end else if (sync_dist != 6'(SYNC_NONE)) begin
        sync_dist <= sync_dist - 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flit FIFO
  // --------------------------------------------------------------------------

  logic [511:0]          fifo [FIFO_DEPTH];
  logic [FIFO_WIDTH-1:0] fifo_write;
  logic [FIFO_WIDTH-1:0] fifo_read;
  logic [FIFO_WIDTH:0]   fifo_stored;
  logic [FIFO_WIDTH-1:0] fifo_second;
  logic                  pop;

  assign fifo_second = (int'(fifo_write) == FIFO_DEPTH - 1) ? '0 : fifo_write + 1'b1;

  // One gate per 64-bit slice of an entry
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic take_first;
    logic take_second;
    logic entry_load;

    assign take_first  = (push_count != 2'd0) && (fifo_write == FIFO_WIDTH'(i));
    assign take_second = (push_count == 2'd2) && (fifo_second == FIFO_WIDTH'(i));
    assign entry_load  = take_first || take_second || !rst_n;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic        gclk;
      logic [63:0] data;

      clock_gate u_gate (
        .clk     (clk),
        .en      (entry_load),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        data <= take_first ? push_first[64*s +: 64] : push_second[64*s +: 64];
      end

      assign fifo[i][64*s +: 64] = data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write  <= '0;
      fifo_read   <= '0;
      fifo_stored <= '0;
    end else begin
      if (push_count == 2'd1) begin
        fifo_write <= fifo_second;
      end else if (push_count == 2'd2) begin
        fifo_write <= (int'(fifo_second) == FIFO_DEPTH - 1) ? '0 : fifo_second + 1'b1;
      end
      if (pop) begin
        fifo_read <= (int'(fifo_read) == FIFO_DEPTH - 1) ? '0 : fifo_read + 1'b1;
      end
      fifo_stored <= fifo_stored + (FIFO_WIDTH+1)'(push_count) - (FIFO_WIDTH+1)'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Frame starts
  // --------------------------------------------------------------------------

  logic [10:0]          job_entry [JOB_DEPTH];
  logic [JOB_WIDTH-1:0] job_write;
  logic [JOB_WIDTH-1:0] job_read;
  logic [JOB_WIDTH:0]   job_stored;
  logic [4:0]           job_count;
  logic [5:0]           job_start;
  logic                 start_now;

  always_comb begin
    {job_count, job_start} = '0;
    for (int i = 0; i < JOB_DEPTH; i++) begin
      if (job_read == JOB_WIDTH'(i)) begin
        {job_count, job_start} = job_entry[i];
      end
    end
  end
  assign start_now = (job_stored != '0) && (job_start == cycle + 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write  <= '0;
      job_read   <= '0;
      job_stored <= '0;
    end else begin
      if (commit_fire) begin
        job_write <= (int'(job_write) == JOB_DEPTH - 1) ? '0 : job_write + 1'b1;
      end
      if (start_now) begin
        job_read <= (int'(job_read) == JOB_DEPTH - 1) ? '0 : job_read + 1'b1;
      end
      job_stored <= job_stored + (JOB_WIDTH+1)'(commit_fire) - (JOB_WIDTH+1)'(start_now);
    end
  end

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_job
    logic        job_load;
    logic        gclk;
    logic [10:0] value;

    assign job_load = (commit_fire && (job_write == JOB_WIDTH'(i))) || !rst_n;

    clock_gate u_gate (
      .clk     (clk),
      .en      (job_load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= {commit_count, commit_start};
    end

    assign job_entry[i] = value;
  end

  // --------------------------------------------------------------------------
  // Flit assembly
  // --------------------------------------------------------------------------

  // A frame started by the scheduler takes every slot but sync slots until
  // its last segment. The empty count of its last flit follows from the
  // header length in its first segment.
  logic         active;
  logic [4:0]   left;
  logic [5:0]   empty_last;
  logic         last_now;
  logic [511:0] head;
  logic [79:0]  tx_time;

  // A segment pushed at the edge that sends it passes the empty FIFO, which
  // lets a reader that runs one edge behind still meet the first flit
  // (interface specification 6.4).
  logic fifo_empty;

  assign fifo_empty = fifo_stored == '0;

  always_comb begin
    head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_read == FIFO_WIDTH'(i)) begin
        head = fifo[i];
      end
    end
    if (fifo_empty) begin
      head = push_first;
    end
  end

  assign pop      = !sync_now && (active || start_now);
  assign last_now = pop && active && (left == 5'd1);
  assign tx_time  = time_now + {64'd1, 16'd0};

  // Frame progress, loaded by a pop
  logic pop_load;
  logic pop_gclk;

  assign pop_load = pop || !rst_n;

  clock_gate u_pop_gate (
    .clk     (clk),
    .en      (pop_load),
    .test_en (scan_en),
    .gclk    (pop_gclk)
  );

  always_ff @(posedge pop_gclk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      left       <= '0;
      empty_last <= '0;
    end else if (start_now) begin
      active     <= 1'b1;
      left       <= job_count - 5'd1;
      empty_last <= 6'd0 - head[5:0];
    end else begin
      active <= left != 5'd1;
      left   <= left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_kind  <= KIND_IDLE;
      phy_tx_sop   <= 1'b0;
      phy_tx_eop   <= 1'b0;
      phy_tx_empty <= '0;
      cnt_tx_frame <= 1'b0;
      cnt_sync_tx  <= 1'b0;
    end else begin
      phy_tx_kind  <= sync_now ? KIND_SYNC : (pop ? KIND_DATA : KIND_IDLE);
      phy_tx_sop   <= pop && start_now;
      phy_tx_eop   <= last_now;
      phy_tx_empty <= last_now ? empty_last : 6'd0;
      cnt_tx_frame <= last_now;
      cnt_sync_tx  <= sync_now;
    end
  end

  // The payload follows the kind: a sync flit's fields, a segment or zeros.
  // Both selects take the reset, because at the first edge of a core reset
  // pop and sync_now still come from the state before it.
  always_ff @(posedge clk) begin
    if (sync_now && rst_n) begin
      phy_tx_data <= {271'd0, peer_ok, peer_rx_time, peer_tx_time, tx_time};
    end else if (pop && rst_n) begin
      phy_tx_data <= head;
    end else begin
      phy_tx_data <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_fifo_room : assert property (@(posedge clk) disable iff (!rst_n)
    int'(fifo_stored) + int'(push_count) - int'(pop) <= FIFO_DEPTH);

  a_fifo_data : assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> !fifo_empty || push_count != 2'd0);

  a_start_slot : assert property (@(posedge clk) disable iff (!rst_n)
    start_now |-> !sync_now && !active);

  a_job_room : assert property (@(posedge clk) disable iff (!rst_n)
    commit_fire |-> int'(job_stored) < JOB_DEPTH || start_now);

endmodule
