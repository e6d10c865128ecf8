// ============================================================================
// hold_buffer.sv    Hold buffer macros, row reads, residues and segment select
// ============================================================================

module hold_buffer #(
  parameter int NUM_QUEUES = 8,
  parameter int WQ_DEPTH   = 5,
  parameter int TAIL_DEPTH = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 write_next,

  // Row write queue and staging
  input  logic [1023:0]                        wq_head_data,
  input  logic                                 wq_next_valid,
  input  logic [7:0]                           wq_next_row,
  input  logic [WQ_DEPTH-1:0]                  wq_live,
  input  logic [WQ_DEPTH-1:0][7:0]             wq_row,
  input  logic [WQ_DEPTH-1:0][1023:0]          wq_data,
  input  logic [WQ_DEPTH-1:0]                  wq_push_slot,
  input  logic [NUM_QUEUES-1:0][511:0]         stage_data,
  input  logic [NUM_QUEUES-1:0][7:0]           wr_row,
  input  logic [NUM_QUEUES-1:0]                wr_half,
  input  logic [NUM_QUEUES-1:0]                tail_open,
  input  logic [NUM_QUEUES-1:0]                tail_back,
  input  logic [7:0]                           back_tail_row,

  // Segment stored at the coming edge
  input  logic                                 store_valid,
  input  logic [2:0]                           store_queue,
  input  logic [7:0]                           store_row,
  input  logic                                 store_half,
  input  logic [511:0]                         in_seg,

  // Row reads, two edges ahead of the macros
  input  logic                                 rd_valid,
  input  logic [2:0]                           rd_queue,
  input  logic [7:0]                           rd_row,
  input  logic                                 rd_push_h0,
  input  logic                                 rd_push_h1,
  input  logic                                 rd_keep_h1,
  input  logic                                 rd_last,
  input  logic                                 rd_res_first,
  input  logic                                 rd_tail,

  // Selected frames with a staged tail
  input  logic                                 commit_fire,
  input  logic [2:0]                           commit_queue,
  input  logic                                 commit_tail,
  input  logic                                 commit_pair,
  input  logic [NUM_QUEUES-1:0]                pair_arm,
  input  logic [NUM_QUEUES-1:0]                tail_last,
  input  logic [NUM_QUEUES-1:0]                residue_owned,
  output logic                                 tail_room,

  // Residue use
  input  logic                                 res_clear,
  input  logic [2:0]                           res_clear_queue,
  input  logic                                 res_push,
  input  logic [2:0]                           res_push_queue,

  output logic [NUM_QUEUES-1:0]                residue_valid,
  output logic [NUM_QUEUES-1:0]                row_skip,
  output logic                                 last_read,
  output logic [2:0]                           last_read_queue,

  // Flit FIFO
  output logic [1:0]                           push_count,
  output logic [511:0]                         push_first,
  output logic [511:0]                         push_second,
  output logic [NUM_QUEUES-1:0][1:0]           free_count
);

  localparam int SLICES = 8;
  localparam int QW     = $clog2(NUM_QUEUES);

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  // Odd edges read and even edges write. The registers beside each macro
  // load a read at even edges and a write at odd ones. Write data comes
  // straight from the head slot of the row write queue.
  logic                            load_read;
  logic [SLICES-1:0]               macro_en;
  logic [SLICES-1:0]               macro_we;
  logic [SLICES-1:0][7:0]          macro_addr;
  logic [SLICES-1:0][127:0]        macro_rdata;
  logic [511:0]                    sram_h0;
  logic [511:0]                    sram_h1;

  assign load_read = write_next;

  for (genvar i = 0; i < SLICES; i++) begin : g_macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_en[i] <= 1'b0;
        macro_we[i] <= 1'b0;
      end else if (load_read) begin
        macro_en[i] <= rd_valid;
        macro_we[i] <= 1'b0;
      end else begin
        macro_en[i] <= wq_next_valid;
        macro_we[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      macro_addr[i] <= load_read ? rd_row : wq_next_row;
    end

    sram_256x128 u_slice (
      .clk   (clk),
      .en    (macro_en[i]),
      .we    (macro_we[i]),
      .addr  (macro_addr[i]),
      .wdata ({wq_head_data[512 + 64*i +: 64], wq_head_data[64*i +: 64]}),
      .rdata (macro_rdata[i])
    );

    assign sram_h0[64*i +: 64] = macro_rdata[i][63:0];
    assign sram_h1[64*i +: 64] = macro_rdata[i][127:64];
  end

  // --------------------------------------------------------------------------
  // Read plan beside the macros
  // --------------------------------------------------------------------------

  logic       s1_valid;
  logic [2:0] s1_queue;
  logic [7:0] s1_row;
  logic       s1_push_h0;
  logic       s1_push_h1;
  logic       s1_keep_h1;
  logic       s1_last;
  logic       s1_res_first;
  logic       s1_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_queue         <= rd_queue;
    s1_row           <= rd_row;
    s1_push_h0       <= rd_push_h0;
    s1_push_h1       <= rd_push_h1;
    s1_keep_h1       <= rd_keep_h1;
    s1_last          <= rd_last;
    s1_res_first     <= rd_res_first;
    s1_tail          <= rd_tail;
  end

  // --------------------------------------------------------------------------
  // Row source
  // --------------------------------------------------------------------------

  // In the cycle before a read edge, the row is compared with the rows still
  // in the write queue and with the staged half of its queue. Those rows have
  // not reached the macros at that edge, so a match takes its data from the
  // register instead. A staged half only stands in for a tail, when the read
  // needs the first half.
  //
  // The first read of a frame that starts from its residue cannot capture a
  // pair stored in that cycle, because the old residue leaves one edge later.
  // The second half is then taken from the write queue slot that the row
  // enters at that edge and loaded like the residue of a complete row. The
  // same holds for a row whose second half a rollback returns at that edge
  // to a new frame of the queue, which the saved tail completes again. A
  // rollback that returns the second half of the row being read takes the
  // row out of the write queue, so such a read takes its first half, the
  // tail staged again, from the staging register.
  logic [WQ_DEPTH-1:0] hit_queue;
  logic                hit_stage;
  logic                pair_seen;
  logic                complete;
  logic                late_pair;
  logic                late_back;
  logic                keep_ready;
  logic                s1_back;

  for (genvar k = 0; k < WQ_DEPTH; k++) begin : g_hit
    assign hit_queue[k] = wq_live[k] && (wq_row[k] == s1_row);
  end

  assign hit_stage = s1_push_h0 && wr_half[s1_queue[QW-1:0]]
                     && (wr_row[s1_queue[QW-1:0]] == s1_row);
  assign complete   = !hit_stage;
  assign pair_seen  = store_valid && store_half && (store_queue == s1_queue)
                      && (store_row == s1_row);
  assign late_pair  = pair_seen && s1_res_first;
  assign late_back  = pair_seen && s1_back;
  assign keep_ready = complete || late_pair;

  assign last_read       = s1_valid && s1_last;
  assign last_read_queue = s1_queue;

  // Source selects, one copy per slice because each fans out to 128 bits
  logic [SLICES-1:0]                          sel_sram;
  logic [SLICES-1:0][WQ_DEPTH-1:0]            sel_queue;
  logic [SLICES-1:0][NUM_QUEUES-1:0]          sel_stage;

  for (genvar i = 0; i < SLICES; i++) begin : g_select
    always_ff @(posedge clk) begin
      sel_sram[i]  <= complete && !s1_back && (hit_queue == '0);
      sel_queue[i] <= late_back ? wq_push_slot
                      : ((complete && !s1_back) ? hit_queue : (late_pair ? wq_push_slot : '0));
      for (int q = 0; q < NUM_QUEUES; q++) begin
        sel_stage[i][q] <= (hit_stage || (s1_back && !late_back)) && (s1_queue == 3'(q));
      end
    end
  end

  logic       s2_valid;
  logic [2:0] s2_queue;
  logic       s2_push_h0;
  logic       s2_push_h1;
  logic       s2_keep;
  logic       s2_tail;
  logic [7:0] s2_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_queue   <= s1_queue;
    s2_push_h0 <= s1_push_h0;
    s2_push_h1 <= s1_push_h1;
    s2_keep    <= s1_keep_h1 && keep_ready && !(s1_back && !pair_seen);
    s2_tail    <= s1_tail;
    s2_row     <= s1_row;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [511:0] row_h0;
  logic [511:0] row_h1;
  logic         row_take;

  assign row_take = s2_valid || !rst_n;

  // One gate per half of each slice
  for (genvar i = 0; i < SLICES; i++) begin : g_data
    logic [63:0] pick_h0;
    logic [63:0] pick_h1;
    logic        h0_gclk;
    logic        h1_gclk;
    logic [63:0] h0;
    logic [63:0] h1;

    always_comb begin
      pick_h0 = sel_sram[i] ? sram_h0[64*i +: 64] : 64'd0;
      pick_h1 = sel_sram[i] ? sram_h1[64*i +: 64] : 64'd0;
      for (int k = 0; k < WQ_DEPTH; k++) begin
        if (sel_queue[i][k]) begin
          pick_h0 = pick_h0 | wq_data[k][64*i +: 64];
          pick_h1 = pick_h1 | wq_data[k][512 + 64*i +: 64];
        end
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (sel_stage[i][q]) begin
          pick_h0 = pick_h0 | stage_data[q][64*i +: 64];
        end
      end
    end

    clock_gate u_h0_gate (
      .clk     (clk),
      .en      (row_take),
      .test_en (scan_en),
      .gclk    (h0_gclk)
    );

    clock_gate u_h1_gate (
      .clk     (clk),
      .en      (row_take),
      .test_en (scan_en),
      .gclk    (h1_gclk)
    );

    always_ff @(posedge h0_gclk) begin
      h0 <= pick_h0;
    end

    always_ff @(posedge h1_gclk) begin
      h1 <= pick_h1;
    end

    assign row_h0[64*i +: 64] = h0;
    assign row_h1[64*i +: 64] = h1;
  end

  logic       s3_valid;
  logic [2:0] s3_queue;
  logic       s3_push_h0;
  logic       s3_push_h1;
  logic       s3_keep;
  logic       s3_tail;
  logic [7:0] s3_row;
  logic       s2_back;
  logic       s3_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_keep  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_keep  <= s2_valid && s2_keep && !s2_back;
    end
  end

  always_ff @(posedge clk) begin
    s3_queue   <= s2_queue;
    s3_push_h0 <= s2_push_h0;
    s3_push_h1 <= s2_push_h1;
    s3_tail    <= s2_tail;
    s3_row     <= s2_row;
  end

  // --------------------------------------------------------------------------
  // Residues
  // --------------------------------------------------------------------------

  // A residue is the second half of a frame's last row, which starts the
  // queue's next frame. When the last row was only a staged tail, the segment
  // that completes the row is captured from the input as it is stored. Each
  // queue selects its own residue input, because a capture can fall at the
  // edge that loads another queue's residue from a row. A lost capture would
  // make the next frame read its row again, and a reader that is busy at line
  // rate would then start a later frame one slot late. The first read of a
  // frame that starts from the residue takes no capture at its own edge,
  // because the old residue leaves one edge later. A second half is always
  // stored at its queue's write position, so a capture compares that register
  // rather than the store row, and each queue repeats the staged-half match on
  // its own registers. Both keep the residue gates' enable short.
  //
  // A rollback to the second half of a row whose residue is already held, or
  // on its way from a read, takes the residue back: the half is awaited again
  // and captured from the next frame's first segment, or at once when that
  // segment completes the row at the rollback's edge. A row taken back that
  // way has been read for good, so the capture that completes it again is
  // not written, which keeps the writes of rolled-back rows within the write
  // slots.
  logic [NUM_QUEUES-1:0][511:0] residue;
  logic [NUM_QUEUES-1:0]        capture_wait;
  logic [NUM_QUEUES-1:0][7:0]   capture_row;
  logic [NUM_QUEUES-1:0]        capture_hit;
  logic [NUM_QUEUES-1:0]        tail_wait;
  logic [NUM_QUEUES-1:0]        arm_wait;
  logic [NUM_QUEUES-1:0]        tail_hit;
  logic [NUM_QUEUES-1:0][7:0]   residue_row;
  logic [NUM_QUEUES-1:0]        revert_hit;
  logic                         row_load;
  logic [NUM_QUEUES-1:0]        row_here;
  logic                         capture;

  assign row_load = s3_keep;

  // Reads on their way whose residue a rollback takes back
  assign s1_back = tail_back[s1_queue[QW-1:0]] && (s1_row == back_tail_row);
  assign s2_back = tail_back[s2_queue[QW-1:0]] && (s2_row == back_tail_row);
  assign s3_back = tail_back[s3_queue[QW-1:0]] && (s3_row == back_tail_row);

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_residue
    logic       settle;
    logic       start_wait;
    logic       decided;
    logic       staged;
    logic       wait_match;
    logic       loaded;
    logic       wait_load;
    logic       wait_gclk;
    logic [7:0] wait_row;
    logic       residue_load;
    logic       pair;
    logic       arm;
    logic       back_here;

    // The pair of a staged tail that is not read is captured as it is
    // stored, from the commit on. A pair stored before the commit is lost,
    // and the next frame then reads its row again. A tail open at its commit
    // belongs to a later frame. A rollback to the second half of the tail's
    // row opens the tail again at its edge.
    logic open_now;

    assign open_now    = tail_open[q] || tail_back[q];
    assign pair        = store_valid && store_half && (store_queue == 3'(q)) && open_now;
    assign arm         = commit_fire && commit_tail && commit_pair && (commit_queue == 3'(q));

    // A frame that starts from its residue arms the capture of its tail's
    // pair only once that residue has left, and only if the pair has not
    // been stored since its commit
    logic arm_late;

    assign arm_late = commit_fire && commit_tail && !commit_pair && (commit_queue == 3'(q));

    // A rollback to the second half of a selected staged tail's row arms the
    // capture again when the pair was stored before its commit and lost, so
    // that the next frame starts from its residue instead of reading the row
    logic rearm;
    logic rearm_now;
    logic rearm_late;

    assign rearm       = tail_back[q] && tail_last[q] && !back_here && !residue_valid[q]
                         && !capture_wait[q] && !tail_wait[q];
    assign rearm_now   = rearm && !residue_owned[q];
    assign rearm_late  = rearm && residue_owned[q];
    assign tail_hit[q] = pair && (tail_wait[q] || arm || rearm_now);

    assign decided        = s1_valid && s1_keep_h1 && (s1_queue == 3'(q));
    assign settle         = decided && keep_ready;
    assign start_wait     = decided && !complete && !pair_seen;
    assign staged         = s1_push_h0 && wr_half[q] && (wr_row[q] == s1_row);
    assign wait_match     = capture_wait[q] && (wr_row[q] == capture_row[q]);

    // Rollback over a held or coming residue. A kept half is valid from
    // the edge after its read decision, but its row is loaded with the data
    // two edges later, so the held row is compared only with no load on its
    // way.
    logic load_coming;

    assign load_coming    = (s2_valid && s2_keep && (s2_queue == 3'(q)))
                            || (row_load && (s3_queue == 3'(q)));
    assign back_here      = tail_back[q]
                            && ((residue_valid[q] && !load_coming && (residue_row[q] == back_tail_row))
                                || (settle && s1_back && !pair_seen)
                                || (s2_valid && s2_keep && (s2_queue == 3'(q)) && s2_back)
                                || (row_load && (s3_queue == 3'(q)) && s3_back));
    assign revert_hit[q]  = back_here && store_valid && store_half && (store_queue == 3'(q));

    assign capture_hit[q] = (store_valid && store_half && (store_queue == 3'(q))
                             && (wait_match || (decided && staged && !s1_res_first)))
                            || tail_hit[q] || revert_hit[q];
    assign row_here[q]    = row_load && (s3_queue == 3'(q)) && !revert_hit[q];
    assign loaded         = row_here[q] || capture_hit[q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        residue_valid[q] <= 1'b0;
        capture_wait[q]  <= 1'b0;
        tail_wait[q]     <= 1'b0;
        arm_wait[q]      <= 1'b0;
        row_skip[q]      <= 1'b0;
      end else begin
        if ((back_here && !revert_hit[q]) || (rearm_now && !pair)) begin
          row_skip[q] <= 1'b1;
        end else if (store_valid && (store_queue == 3'(q))) begin
          row_skip[q] <= 1'b0;
        end
        if ((arm_late || rearm_late) && open_now && !pair) begin
          arm_wait[q] <= 1'b1;
        end else if (pair || pair_arm[q]) begin
          arm_wait[q] <= 1'b0;
        end
        if (res_clear && (res_clear_queue == 3'(q))) begin
          residue_valid[q] <= 1'b0;
        end else if (back_here) begin
          residue_valid[q] <= revert_hit[q];
        end else if (settle || capture_hit[q]) begin
          residue_valid[q] <= 1'b1;
        end
        if ((arm || rearm_now || (pair_arm[q] && arm_wait[q])) && open_now && !pair) begin
          tail_wait[q] <= 1'b1;
        end else if (pair || (res_clear && (res_clear_queue == 3'(q)))) begin
          tail_wait[q] <= 1'b0;
        end
        if (back_here) begin
          capture_wait[q] <= !revert_hit[q];
        end else if (start_wait) begin
          capture_wait[q] <= 1'b1;
        end else if (capture_hit[q] || (res_clear && (res_clear_queue == 3'(q)))) begin
          capture_wait[q] <= 1'b0;
        end
      end
    end

    // Row of a waiting capture
    assign wait_load = start_wait || back_here || !rst_n;

    clock_gate u_wait_gate (
      .clk     (clk),
      .en      (wait_load),
      .test_en (scan_en),
      .gclk    (wait_gclk)
    );

    always_ff @(posedge wait_gclk) begin
      if (!rst_n) begin
        wait_row <= '0;
      end else begin
        wait_row <= back_here ? back_tail_row : s1_row;
      end
    end

    assign capture_row[q] = wait_row;

    // Row of the held residue
    always_ff @(posedge clk) begin
      if (loaded) begin
        residue_row[q] <= row_here[q] ? s3_row : store_row;
      end
    end

    // Residue data, one gate per 64-bit slice
    assign residue_load = loaded || !rst_n;

    for (genvar i = 0; i < SLICES; i++) begin : g_slice
      logic        gclk;
      logic [63:0] data;

      clock_gate u_gate (
        .clk     (clk),
        .en      (residue_load),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        data <= row_here[q] ? row_h1[64*i +: 64] : in_seg[64*i +: 64];
      end

      assign residue[q][64*i +: 64] = data;
    end
  end

  assign capture = |capture_hit;

  // --------------------------------------------------------------------------
  // Staged tails
  // --------------------------------------------------------------------------

  // The staging register keeps a tail only until the next first half of its
  // queue is stored, which can come one edge after the pair. A copy is
  // therefore taken at the commit, at most two edges after the selection saw
  // the tail staged, and it enters the flit FIFO at the even edge after the
  // job's last row.
  localparam int TW = (TAIL_DEPTH > 1) ? $clog2(TAIL_DEPTH) : 1;

  logic [TAIL_DEPTH-1:0][511:0] tail_data;
  logic [TW-1:0]                tail_write;
  logic [TW-1:0]                tail_read;
  logic [TW:0]                  tail_stored;
  logic                         tail_take;
  logic                         tail_push;
  logic [2:0]                   tail_push_queue;
  logic [511:0]                 tail_copy;
  logic [511:0]                 tail_out;
  logic [511:0]                 res_out;

  assign tail_take = commit_fire && commit_tail;

  always_comb begin
    tail_copy = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (commit_queue == 3'(q)) begin
        tail_copy = stage_data[q];
      end
    end
  end

  // Residue select
  always_comb begin
    res_out = residue[0];
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (res_push_queue == 3'(q)) begin
        res_out = residue[q];
      end
    end
  end

  for (genvar e = 0; e < TAIL_DEPTH; e++) begin : g_tail
    logic tail_load;

    assign tail_load = (tail_take && (tail_write == TW'(e))) || !rst_n;

    for (genvar i = 0; i < SLICES; i++) begin : g_slice
      logic        gclk;
      logic [63:0] data;

      clock_gate u_gate (
        .clk     (clk),
        .en      (tail_load),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        data <= tail_copy[64*i +: 64];
      end

      assign tail_data[e][64*i +: 64] = data;
    end
  end

  always_comb begin
    tail_out = tail_data[0];
    for (int e = 0; e < TAIL_DEPTH; e++) begin
      if (tail_read == TW'(e)) begin
        tail_out = tail_data[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_write      <= '0;
      tail_read       <= '0;
      tail_stored     <= '0;
      tail_push       <= 1'b0;
      tail_push_queue <= '0;
    end else begin
      if (tail_take) begin
        tail_write <= (int'(tail_write) == TAIL_DEPTH - 1) ? '0 : tail_write + 1'b1;
      end
      if (tail_push) begin
        tail_read <= (int'(tail_read) == TAIL_DEPTH - 1) ? '0 : tail_read + 1'b1;
      end
      tail_stored     <= tail_stored + (TW+1)'(tail_take) - (TW+1)'(tail_push);
      tail_push       <= s3_valid && s3_tail;
      tail_push_queue <= s3_queue;
    end
  end

  assign tail_room = tail_stored < (TW+1)'(TAIL_DEPTH);

  // --------------------------------------------------------------------------
  // Segment select
  // --------------------------------------------------------------------------

  // Row data enters the flit FIFO at odd edges. Tails and residues enter at
  // even edges, a tail ahead of a residue, which starts a later frame.
  always_comb begin
    push_count  = 2'd0;
    push_first  = row_h1;
    push_second = row_h1;
    free_count  = '0;
    if (s3_valid) begin
      push_count = 2'(s3_push_h0) + 2'(s3_push_h1);
      if (s3_push_h0) begin
        push_first = row_h0;
      end
      free_count[s3_queue[QW-1:0]] = push_count;
    end else begin
      push_count = 2'(tail_push) + 2'(res_push);
      if (tail_push) begin
        push_first  = tail_out;
        push_second = res_out;
      end else begin
        push_first  = res_out;
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        free_count[q] = 2'(tail_push && (tail_push_queue == 3'(q)))
                        + 2'(res_push && (res_push_queue == 3'(q)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Captures rely on the store position of a second half, apart from a new
  // frame that completes the row of a rollback of its queue at the same edge
  a_store_position : assert property (@(posedge clk) disable iff (!rst_n)
    store_valid && store_half |-> (wr_half[store_queue[QW-1:0]]
                                   && (wr_row[store_queue[QW-1:0]] == store_row))
                                  || tail_back[store_queue[QW-1:0]]);

  // A staged half only ever supplies a tail
  a_stage_tail : assert property (@(posedge clk) disable iff (!rst_n)
    s1_valid && hit_stage |-> !s1_push_h1);

  a_push_phase : assert property (@(posedge clk) disable iff (!rst_n)
    !(s3_valid && (res_push || tail_push)));

  a_tail_room : assert property (@(posedge clk) disable iff (!rst_n)
    tail_take |-> tail_room || tail_push);

  a_tail_held : assert property (@(posedge clk) disable iff (!rst_n)
    tail_push |-> tail_stored != '0);

  // A tail's pair finds the residue free
  a_tail_capture : assert property (@(posedge clk) disable iff (!rst_n)
    (tail_hit & (residue_valid | capture_wait)) == '0);

  // A residue is set and cleared for one queue never at the same edge
  a_residue_order : assert property (@(posedge clk) disable iff (!rst_n)
    res_clear && s1_valid && s1_keep_h1 && (s1_queue == res_clear_queue) |-> 1'b0);

  // Reads use the macros only at odd edges
  a_read_phase : assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid |-> load_read);

  // A capture waits for exactly one row of its queue
  a_capture_single : assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> $onehot(capture_hit));

  // A row that is not written again is captured
  a_skip_capture : assert property (@(posedge clk) disable iff (!rst_n)
    store_valid && row_skip[store_queue[QW-1:0]] |-> store_half && capture_hit[store_queue[QW-1:0]]);

  // A residue has one source at a time
  a_residue_source : assert property (@(posedge clk) disable iff (!rst_n)
    (row_here & capture_hit) == '0);

endmodule
