// ============================================================================
// gate_scheduler.sv    Gate look-ahead, fit check and strict-priority selection
// ============================================================================

module gate_scheduler #(
  parameter int NUM_QUEUES = 8,
  parameter int LEAD       = 40,
  parameter int K_MAX      = 1,
  parameter int BANK       = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [5:0]                    cycle,

  input  logic [7:0]                    gates_ahead,
  input  logic                          gates_flush,

  // Head frames and read state
  input  logic [NUM_QUEUES-1:0]         head_valid,
  input  logic [NUM_QUEUES-1:0][4:0]    head_count,
  input  logic [NUM_QUEUES-1:0]         head_half,
  input  logic [NUM_QUEUES-1:0]         residue_ready,
  input  logic [NUM_QUEUES-1:0]         head_last,
  input  logic [NUM_QUEUES-1:0]         residue_free,
  input  logic [NUM_QUEUES-1:0]         tail_open,
  input  logic                          tail_room,

  // Edges from the next one to the next sync flit, 63 for none in sight
  input  logic [5:0]                    sync_dist,

  // Selected frame
  output logic                          commit_fire,
  output logic [2:0]                    commit_queue,
  output logic [4:0]                    commit_count,
  output logic [1:0]                    commit_kind,
  output logic [5:0]                    commit_first,
  output logic [5:0]                    commit_start,
  output logic                          commit_tail,
  output logic                          commit_late
);

  localparam int CLASS_BASE  = 8 - NUM_QUEUES;
  localparam int RUN         = 26;
  localparam int FIRST_STAGE = 3;
  localparam int DIST_TOP    = FIRST_STAGE + K_MAX;
  localparam int SCAN        = DIST_TOP + 1;
  localparam int SYNC_NONE   = 63;
  localparam int KIND_NORMAL  = 0;
  localparam int KIND_RESIDUE = 1;
  localparam int KIND_REREAD  = 2;
  localparam int QW           = $clog2(NUM_QUEUES);
  localparam logic signed [7:0] BANK_EDGES = 8'(BANK);

  // For decision edge V the selection stage runs in the cycle before V-2 and
  // the commit is at edge V-1, so the first flit leaves from edge V+8+k. The
  // first row read is at an odd edge from V+2 on, and its data can leave
  // delta edges later (1 from a residue, 2 from a row start, 3 when the first
  // segment has to be read again), since a segment pushed at the edge that
  // sends it passes the empty flit FIFO.

  // --------------------------------------------------------------------------
  // Gate look-ahead
  // --------------------------------------------------------------------------

  // Stage j holds the gate state for the time j ns ahead of the edge that
  // loaded it. Below SCAN only the run of open stages is kept, as a count
  // that shifts along with the stages.
  logic [NUM_QUEUES-1:0][LEAD-1:SCAN]       ahead;
  logic [NUM_QUEUES-1:0][DIST_TOP:FIRST_STAGE][4:0] open_run;

  function automatic logic [4:0] run_length(input logic [RUN-1:0] bits);
    run_length = 5'(RUN);
    for (int i = RUN - 1; i >= 0; i--) begin
      if (!bits[i]) begin
        run_length = 5'(i);
      end
    end
  endfunction

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_ahead
    logic gate;

    assign gate = gates_ahead[q + CLASS_BASE];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead[q]    <= '1;
        open_run[q] <= {(K_MAX+1){5'(RUN)}};
      end else if (gates_flush) begin
        ahead[q]    <= {(LEAD-SCAN){gate}};
        open_run[q] <= {(K_MAX+1){gate ? 5'(RUN) : 5'd0}};
      end else begin
        ahead[q]              <= {gate, ahead[q][LEAD-1:SCAN+1]};
        open_run[q][DIST_TOP] <= run_length(ahead[q][SCAN+RUN-1:SCAN]);
        for (int j = FIRST_STAGE; j < DIST_TOP; j++) begin
          open_run[q][j] <= open_run[q][j+1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output and reader horizons
  // --------------------------------------------------------------------------

  // For the V under selection, out_rem counts the edges by which committed
  // flits reach past V+8, and read_rem those by which the reader is busy
  // past V+2.
  logic [5:0] out_rem;
  logic [5:0] read_rem;
  logic [5:0] read_off;

  assign read_off = (read_rem != 6'd0) ? read_rem : {5'd0, cycle[0]};

  // --------------------------------------------------------------------------
  // Selection stage
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0]      cand;
  logic [NUM_QUEUES-1:0]      waiting;
  logic [NUM_QUEUES-1:0][1:0] cand_kind;
  logic [NUM_QUEUES-1:0][4:0] cand_count;
  logic [NUM_QUEUES-1:0][5:0] cand_out;
  logic [NUM_QUEUES-1:0][5:0] cand_read;
  logic [NUM_QUEUES-1:0][5:0] cand_first;
  logic [NUM_QUEUES-1:0][5:0] cand_start;
  logic [NUM_QUEUES-1:0]      cand_tail;
  logic [NUM_QUEUES-1:0]      cand_late;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_select
    logic [1:0]        kind;
    logic [2:0]        delta;
    logic [4:0]        rows;
    logic              staged;
    logic [4:0]        reads;
    logic [6:0]        need;
    logic [6:0]        slot0;
    logic              bump;
    logic [6:0]        slot;
    logic              sync_inside;
    logic              fits;
    logic signed [7:0] throttle;
    logic signed [7:0] latest;
    logic signed [7:0] read_at;
    logic [7:0]        read_end;
    logic [4:0]        count;

    assign count = head_count[q];

    // Kind of first read
    always_comb begin
      if (!head_half[q]) begin
        kind  = 2'(KIND_NORMAL);
        delta = 3'd2;
        rows  = (count + 5'd1) >> 1;
      end else if (residue_ready[q]) begin
        kind  = 2'(KIND_RESIDUE);
        delta = 3'd1;
        rows  = count >> 1;
      end else begin
        kind  = 2'(KIND_REREAD);
        delta = 3'd3;
        rows  = (count >> 1) + 5'd1;
      end
    end

    // A tail that still waits in the write staging for its pair goes to the
    // flit FIFO from a copy taken at the commit, without a row read. The
    // tail's pair is captured as the next residue. When the queue's residue
    // is free of earlier frames, the capture is armed from the commit. A
    // frame that starts from its residue, or whose queue still holds the
    // residue of an earlier frame that waits for its reads, arms the capture
    // only once its own job has started, since by then every earlier residue
    // of the queue has been taken. A pair stored before then is lost and the
    // next frame reads its first row again, which costs no more than the
    // tail row read that the copy saves. A frame that starts from its
    // residue takes the copy when a row lies between them.
    assign staged = tail_open[q] && head_last[q]
                    && ((kind != 2'(KIND_RESIDUE)) || (count >= 5'd4))
                    && tail_room;
    assign reads  = rows - 5'(staged);

    // Slot offset k of the first flit beyond V+8, past a sync flit
    assign need   = ({1'b0, read_off} + 7'(delta) > 7'd6) ? {1'b0, read_off} + 7'(delta) - 7'd6 : 7'd0;
    assign slot0  = ({1'b0, out_rem} > need) ? {1'b0, out_rem} : need;
    assign bump   = ({1'b0, sync_dist} == slot0 + 7'd10) && (sync_dist != 6'(SYNC_NONE));
    assign slot   = slot0 + 7'(bump);
    assign sync_inside = ({1'b0, sync_dist} >= slot + 7'd11) && ({1'b0, sync_dist} <= slot + 7'd9 + 7'(count));

    // Gate open from the first flit through n slots later
    always_comb begin
      fits = 1'b0;
      for (int k = 0; k <= K_MAX; k++) begin
        if (slot == 7'(k)) begin
          fits = open_run[q][FIRST_STAGE+k] > count;
        end
      end
    end

    // The first row read comes as early as the reader allows, but no more
    // than BANK edges ahead of the latest odd edge that still meets the first
    // flit. Offsets count from edge V+2.
    assign throttle = 8'sd6 + signed'({1'b0, slot}) - signed'({5'd0, delta}) - BANK_EDGES;
    assign latest   = (cycle[0] ^ throttle[0]) ? throttle - 8'sd1 : throttle;
    assign read_at  = (latest > signed'({2'b0, read_off})) ? latest : signed'({2'b0, read_off});
    assign read_end = 8'(read_at) + {2'b0, reads, 1'b0};

    // A whole frame that is only too far out to commit yet holds back every
    // lower queue. Its offset can exceed K_MAX through its own first read
    // alone, and a lower queue that starts from a residue would otherwise
    // overtake it. Its fit is checked at offset K_MAX, which errs towards
    // waiting, and the wait ends as the horizons run down.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cand[q]    <= 1'b0;
        waiting[q] <= 1'b0;
      end else begin
        cand[q]    <= head_valid[q] && (slot <= 7'(K_MAX)) && fits;
        waiting[q] <= head_valid[q] && (slot > 7'(K_MAX)) && (open_run[q][DIST_TOP] > count);
      end
    end

    // Horizons and schedule if this queue is committed
    always_ff @(posedge clk) begin
      cand_kind[q]  <= kind;
      cand_count[q] <= count;
      cand_out[q]   <= 6'(slot) + 6'(count) + 6'(sync_inside) - 6'd2;
      cand_read[q]  <= (read_end > 8'd2) ? 6'(read_end - 8'd2) : 6'd0;
      cand_first[q] <= cycle + 6'd5 + 6'(read_at);
      cand_start[q] <= cycle + 6'd11 + 6'(slot);
      cand_tail[q]  <= staged;
      cand_late[q]  <= staged && (kind != 2'(KIND_RESIDUE)) && !residue_free[q];
    end
  end

  // --------------------------------------------------------------------------
  // Commit stage
  // --------------------------------------------------------------------------

  // A commit changes the horizons that the next cycle's selection has not
  // seen, so the cycle after a commit commits nothing.
  logic       fired;
  logic [2:0] pick;
  logic       pick_found;
  logic       pick_ready;

  always_comb begin
    pick_found = 1'b0;
    pick_ready = 1'b0;
    pick       = '0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
      if (!pick_found && (cand[q] || waiting[q])) begin
        pick_found = 1'b1;
        pick_ready = cand[q];
        pick       = 3'(q);
      end
    end
  end

  assign commit_fire  = pick_found && pick_ready && !fired;
  assign commit_queue = pick;
  assign commit_count = cand_count[pick[QW-1:0]];
  assign commit_kind  = cand_kind[pick[QW-1:0]];
  assign commit_first = cand_first[pick[QW-1:0]];
  assign commit_start = cand_start[pick[QW-1:0]];
  assign commit_tail  = cand_tail[pick[QW-1:0]];
  assign commit_late  = cand_late[pick[QW-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fired    <= 1'b0;
      out_rem  <= '0;
      read_rem <= '0;
    end else begin
      fired <= commit_fire;
      if (commit_fire) begin
        out_rem  <= cand_out[pick[QW-1:0]];
        read_rem <= cand_read[pick[QW-1:0]];
      end else begin
        out_rem  <= (out_rem != 6'd0) ? out_rem - 6'd1 : 6'd0;
        read_rem <= (read_rem != 6'd0) ? read_rem - 6'd1 : 6'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // No queue is committed below a higher one that holds an eligible frame
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_check
    a_strict_priority : assert property (@(posedge clk) disable iff (!rst_n)
      commit_fire && commit_queue < 3'(q) |-> !cand[q] && !waiting[q]);
  end

endmodule
