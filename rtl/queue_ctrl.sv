// ============================================================================
// queue_ctrl.sv    Frame-length FIFOs, read pointers and row read sequencer
// ============================================================================

module queue_ctrl #(
  parameter int NUM_QUEUES = 8,
  parameter int JOB_DEPTH  = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [5:0]                    cycle,

  // Whole frames from the transmit port
  input  logic                          len_push,
  input  logic [2:0]                    len_queue,
  input  logic [4:0]                    len_count,

  // Head frames and read state, to the scheduler
  output logic [NUM_QUEUES-1:0]         head_valid,
  output logic [NUM_QUEUES-1:0][4:0]    head_count,
  output logic [NUM_QUEUES-1:0]         head_half,
  output logic [NUM_QUEUES-1:0]         residue_ready,
  output logic [NUM_QUEUES-1:0]         head_last,
  output logic [NUM_QUEUES-1:0]         residue_free,

  // Selected frame
  input  logic                          commit_fire,
  input  logic [2:0]                    commit_queue,
  input  logic [4:0]                    commit_count,
  input  logic [1:0]                    commit_kind,
  input  logic [5:0]                    commit_first,
  input  logic                          commit_tail,
  input  logic                          commit_late,

  // Residue state from the hold buffer
  input  logic [NUM_QUEUES-1:0]         residue_valid,
  input  logic                          last_read,
  input  logic [2:0]                    last_read_queue,

  // Row reads, two edges ahead of the macros
  output logic                          rd_valid,
  output logic [2:0]                    rd_queue,
  output logic [7:0]                    rd_row,
  output logic                          rd_push_h0,
  output logic                          rd_push_h1,
  output logic                          rd_keep_h1,
  output logic                          rd_last,
  output logic                          rd_res_first,
  output logic                          rd_tail,

  // Residue use
  output logic                          res_clear,
  output logic [2:0]                    res_clear_queue,
  output logic                          res_push,
  output logic [2:0]                    res_push_queue,

  // Pair captures for staged tails of frames that start from their residue,
  // armed at the edge that pushes that residue
  output logic [NUM_QUEUES-1:0]         pair_arm,

  // Queues whose last frame is selected with a staged tail, and residues
  // still owned by their frame until they are pushed
  output logic [NUM_QUEUES-1:0]         tail_last,
  output logic [NUM_QUEUES-1:0]         residue_owned
);

  localparam int QUEUE_ROWS  = 256 / NUM_QUEUES;
  localparam int LEN_STORE   = QUEUE_ROWS - 1;
  localparam int LEN_WIDTH   = $clog2(LEN_STORE);
  localparam int LEN_COUNT_W = $clog2(LEN_STORE + 1);
  localparam int JOB_WIDTH   = $clog2(JOB_DEPTH);
  localparam int KIND_NORMAL  = 0;
  localparam int KIND_RESIDUE = 1;
  localparam int QW           = $clog2(NUM_QUEUES);
  localparam int GROUP        = 8;
  localparam int GROUPS       = (LEN_STORE + GROUP - 1) / GROUP;

  function automatic logic [7:0] next_row(input logic [7:0] row, input logic [2:0] queue);
    logic [7:0] last;
    last = 8'(QUEUE_ROWS - 1);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 3'(q)) begin
        last = 8'(q * QUEUE_ROWS + QUEUE_ROWS - 1);
      end
    end
    next_row = (row == last) ? row - 8'(QUEUE_ROWS - 1) : row + 8'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Frame-length FIFOs
  // --------------------------------------------------------------------------

  // Only well-formed frames get an entry, each of two segments or more, so a
  // queue holds at most QUEUE_ROWS of them. The head sits in its own register.
  // An entry has only five bits, so one gate serves a group of eight entries
  // and the entries inside a group keep their own write select.
  logic [NUM_QUEUES-1:0] len_full;
  logic [NUM_QUEUES-1:0] pop_empty;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_length
    logic [4:0]             entry [LEN_STORE];
    logic [LEN_WIDTH-1:0]   write_ptr;
    logic [LEN_WIDTH-1:0]   read_ptr;
    logic [LEN_COUNT_W-1:0] stored;
    logic                   push_here;
    logic                   pop_here;
    logic                   to_store;
    logic [4:0]             incoming;
    logic [4:0]             oldest;

    assign push_here = len_push && (len_queue == 3'(q));
    assign pop_here  = commit_fire && (commit_queue == 3'(q));
    assign incoming  = len_count;
    assign to_store  = push_here && head_valid[q] && !(pop_here && (stored == '0));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[q] <= 1'b0;
        head_count[q] <= '0;
        write_ptr     <= '0;
        read_ptr      <= '0;
        stored        <= '0;
      end else begin
        if (pop_here && (stored != '0)) begin
          head_count[q] <= oldest;
          read_ptr <= (int'(read_ptr) == LEN_STORE - 1) ? '0 : read_ptr + 1'b1;
        end else if (push_here && (!head_valid[q] || pop_here)) begin
          head_count[q] <= incoming;
        end
        if (pop_here && (stored == '0) && !push_here) begin
          head_valid[q] <= 1'b0;
        end else if (push_here) begin
          head_valid[q] <= 1'b1;
        end
        if (to_store) begin
          write_ptr <= (int'(write_ptr) == LEN_STORE - 1) ? '0 : write_ptr + 1'b1;
        end
        stored <= stored + LEN_COUNT_W'(to_store) - LEN_COUNT_W'(pop_here && (stored != '0));
      end
    end

    always_comb begin
      oldest = '0;
      for (int i = 0; i < LEN_STORE; i++) begin
        if (read_ptr == LEN_WIDTH'(i)) begin
          oldest = entry[i];
        end
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int FIRST = g * GROUP;
      localparam int LAST  = (FIRST + GROUP < LEN_STORE) ? FIRST + GROUP : LEN_STORE;

      logic group_load;
      logic gclk;

      assign group_load = (to_store && (int'(write_ptr) >= FIRST) && (int'(write_ptr) < LAST))
                          || !rst_n;

      clock_gate u_gate (
        .clk     (clk),
        .en      (group_load),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      for (genvar i = FIRST; i < LAST; i++) begin : g_entry
        logic [4:0] value;

        always_ff @(posedge gclk) begin
          if (to_store && (write_ptr == LEN_WIDTH'(i))) begin
            value <= incoming;
          end
        end

        assign entry[i] = value;
      end
    end

    assign head_last[q]   = (stored == '0);
    assign len_full[q]    = to_store && !pop_here && (int'(stored) == LEN_STORE);
    assign pop_empty[q]   = pop_here && !head_valid[q];
  end

  // --------------------------------------------------------------------------
  // Read state seen by the scheduler
  // --------------------------------------------------------------------------

  // head_half is the half of the next segment once every selected frame has
  // been read. A queue's residue will be ready for its next frame if one of
  // its frames still waits for its last row read, because the next frame is
  // whole and the row that holds its first segment is complete by then. That
  // does not hold when the last frame selected has a staged tail, whose row
  // is never read. Its residue comes only from a capture, which sets
  // residue_valid.
  //
  // The residue is free for a staged tail's pair while every frame still to
  // be read starts and ends a row, since such a frame never loads, pushes or
  // clears the residue. Waiting for those reads to pass would charge the tail
  // a row read and put a reader busy at line rate one edge behind.
  logic [NUM_QUEUES-1:0][2:0] outstanding;
  logic [NUM_QUEUES-1:0]      last_tail;
  logic [NUM_QUEUES-1:0]      res_own;
  logic [NUM_QUEUES-1:0]      res_taken;
  logic [NUM_QUEUES-1:0]      res_pushing;
  logic [NUM_QUEUES-1:0][3:0] take_jobs;
  logic [NUM_QUEUES-1:0][3:0] arm_jobs;
  logic [NUM_QUEUES-1:0]      arm_last;
  logic [NUM_QUEUES-1:0]      residue_busy;
  logic                       commit_whole_rows;

  assign commit_whole_rows = (commit_kind == 2'(KIND_NORMAL)) && !commit_count[0];

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_state
    logic selected;
    logic finished;
    logic drained;

    assign selected = commit_fire && (commit_queue == 3'(q));
    assign finished = last_read && (last_read_queue == 3'(q));
    assign drained  = finished && (outstanding[q] == 3'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_half[q]    <= 1'b0;
        outstanding[q]  <= '0;
        last_tail[q]    <= 1'b0;
        residue_busy[q] <= 1'b0;
      end else begin
        if (selected) begin
          head_half[q] <= head_half[q] ^ commit_count[0];
          last_tail[q] <= commit_tail;
        end
        if (selected) begin
          residue_busy[q] <= (residue_busy[q] && !drained) || !commit_whole_rows;
        end else if (drained) begin
          residue_busy[q] <= 1'b0;
        end
        outstanding[q] <= outstanding[q] + 3'(selected) - 3'(finished);
      end
    end

    // A frame selected with a staged tail from its residue, or while the
    // residue waits for an earlier frame, owns the residue until its job
    // takes it, and no pair is captured behind it. Several such frames can
    // wait at once, so the residue is free again only when the job of the
    // last one takes it, and only that job arms a late capture.
    logic owner;

    assign owner = selected && commit_tail
                   && ((commit_kind == 2'(KIND_RESIDUE)) || commit_late);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_own[q]   <= 1'b0;
        take_jobs[q] <= '0;
        arm_jobs[q]  <= '0;
      end else begin
        if (selected) begin
          res_own[q] <= owner;
        end else if (res_taken[q] && (take_jobs[q] == 4'd1)) begin
          res_own[q] <= 1'b0;
        end
        take_jobs[q] <= take_jobs[q] + 4'(owner) - 4'(res_taken[q]);
        arm_jobs[q]  <= arm_jobs[q] + 4'(owner) - 4'(res_pushing[q]);
      end
    end

    assign arm_last[q] = res_pushing[q] && (arm_jobs[q] == 4'd1) && !owner;

    assign residue_ready[q] = ((outstanding[q] != 3'd0) && !last_tail[q])
                              || (residue_valid[q] && !res_own[q]);
    assign residue_free[q]  = !residue_busy[q] && !residue_valid[q];
    assign tail_last[q]     = last_tail[q] && !head_valid[q];
    assign residue_owned[q] = res_own[q] || res_taken[q] || res_pushing[q];
  end

  // --------------------------------------------------------------------------
  // Read jobs
  // --------------------------------------------------------------------------

  // Job fields: late pair capture, staged tail, queue, segment count, kind
  // and the edge of its first read
  localparam int JOB_BITS = 18;

  logic [JOB_BITS-1:0]  job_entry [JOB_DEPTH];
  logic [JOB_DEPTH-1:0] job_first_due;
  logic [JOB_WIDTH-1:0] job_write;
  logic [JOB_WIDTH-1:0] job_read;
  logic [JOB_WIDTH:0]   job_stored;
  logic                 job_take;

  logic       head_late;
  logic       head_tail;
  logic [2:0] head_queue;
  logic [4:0] head_segments;
  logic [1:0] head_kind;
  logic [5:0] head_first;
  logic       head_due;

  always_comb begin
    {head_late, head_tail, head_queue, head_segments, head_kind, head_first} = '0;
    head_due = 1'b0;
    for (int i = 0; i < JOB_DEPTH; i++) begin
      if (job_read == JOB_WIDTH'(i)) begin
        {head_late, head_tail, head_queue, head_segments, head_kind, head_first} = job_entry[i];
        head_due = job_first_due[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write  <= '0;
      job_read   <= '0;
      job_stored <= '0;
    end else begin
      if (commit_fire) begin
        job_write <= (int'(job_write) == JOB_DEPTH - 1) ? '0 : job_write + 1'b1;
      end
      if (job_take) begin
        job_read <= (int'(job_read) == JOB_DEPTH - 1) ? '0 : job_read + 1'b1;
      end
      job_stored <= job_stored + (JOB_WIDTH+1)'(commit_fire) - (JOB_WIDTH+1)'(job_take);
    end
  end

  // Each entry's first read edge is compared with the edge count one cycle
  // ahead, so that a job start waits only for the select of one flag. The
  // read positions are gated on that start.
  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_job
    logic                job_write_here;
    logic                job_load;
    logic                gclk;
    logic [JOB_BITS-1:0] value;
    logic [5:0]          first_next;

    assign job_write_here = commit_fire && (job_write == JOB_WIDTH'(i));
    assign job_load       = job_write_here || !rst_n;
    assign first_next     = job_write_here ? commit_first : value[5:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_first_due[i] <= 1'b0;
      end else begin
        job_first_due[i] <= first_next == cycle + 6'd4;
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (job_load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= {commit_late, commit_tail, commit_queue, commit_count, commit_kind, commit_first};
    end

    assign job_entry[i] = value;
  end

  // --------------------------------------------------------------------------
  // Row read sequencer
  // --------------------------------------------------------------------------

  // Reads are issued at odd edges, two edges before the macros take them. A
  // job starts at the edge its scheduled first read asks for, which the
  // scheduler leaves free of the previous job's reads. A staged tail is not
  // read. The job ends with the row before it and leaves the read position
  // behind the tail.
  logic [NUM_QUEUES-1:0][7:0] read_row;
  logic [NUM_QUEUES-1:0]      read_half;

  logic       active;
  logic       active_tail;
  logic [2:0] active_queue;
  logic [4:0] active_left;

  logic       issue_slot;
  logic       job_due;
  logic       issue;
  logic [2:0] issue_queue;
  logic       skip;
  logic [7:0] at_row;
  logic       at_half;
  logic [4:0] left;
  logic       both;
  logic       last;
  logic       tail;

  assign issue_slot = !cycle[0];
  assign job_due    = issue_slot && (job_stored != '0) && head_due;
  assign job_take   = job_due && !active;
  assign issue      = job_take || (issue_slot && active);
  assign issue_queue = active ? active_queue : head_queue;
  assign skip       = job_take && (head_kind == 2'(KIND_RESIDUE));

  always_comb begin
    at_row  = read_row[issue_queue[QW-1:0]];
    at_half = read_half[issue_queue[QW-1:0]];
    left    = active ? active_left : head_segments - 5'(head_tail);
    if (skip) begin
      at_row  = next_row(at_row, issue_queue);
      at_half = 1'b0;
    end
    if (job_take && (head_kind == 2'(KIND_RESIDUE))) begin
      left = head_segments - 5'd1 - 5'(head_tail);
    end
  end

  assign both = !at_half && (left >= 5'd2);
  assign last = (left == (both ? 5'd2 : 5'd1));
  assign tail = last && (active ? active_tail : head_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  // Read fields, loaded by an issue
  logic issue_load;
  logic issue_gclk;

  assign issue_load = issue || !rst_n;

  clock_gate u_issue_gate (
    .clk     (clk),
    .en      (issue_load),
    .test_en (scan_en),
    .gclk    (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      active_tail  <= 1'b0;
      active_queue <= '0;
      active_left  <= '0;
      rd_queue     <= '0;
      rd_row       <= '0;
      rd_push_h0   <= 1'b0;
      rd_push_h1   <= 1'b0;
      rd_keep_h1   <= 1'b0;
      rd_last      <= 1'b0;
      rd_res_first <= 1'b0;
      rd_tail      <= 1'b0;
    end else begin
      active       <= !last;
      active_tail  <= active ? active_tail : head_tail;
      active_queue <= issue_queue;
      active_left  <= left - (both ? 5'd2 : 5'd1);
      rd_queue     <= issue_queue;
      rd_row       <= at_row;
      rd_push_h0   <= !at_half;
      rd_push_h1   <= at_half || both;
      rd_keep_h1   <= !at_half && !both;
      rd_last      <= last;
      rd_res_first <= job_take && (head_kind == 2'(KIND_RESIDUE));
      rd_tail      <= tail;
    end
  end

  // Read positions
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_pointer
    logic       mine_issue;
    logic       position_load;
    logic       gclk;
    logic [7:0] row;
    logic       half;

    assign mine_issue    = issue && (issue_queue == 3'(q));
    assign position_load = mine_issue || !rst_n;

    clock_gate u_gate (
      .clk     (clk),
      .en      (position_load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        row  <= 8'(q * QUEUE_ROWS);
        half <= 1'b0;
      end else if (at_half || both) begin
        row  <= next_row(at_row, 3'(q));
        half <= tail;
      end else begin
        row  <= at_row;
        half <= 1'b1;
      end
    end

    assign read_row[q]  = row;
    assign read_half[q] = half;
  end

  // --------------------------------------------------------------------------
  // Residue use
  // --------------------------------------------------------------------------

  // A residue segment enters the flit FIFO at the even edge just before the
  // job's first row, three edges after the job starts.
  logic [1:0]      res_stage;
  logic [1:0][2:0] res_stage_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_clear       <= 1'b0;
      res_clear_queue <= '0;
      res_stage       <= '0;
      res_stage_queue <= '0;
      res_push        <= 1'b0;
      res_push_queue  <= '0;
      res_taken       <= '0;
      res_pushing     <= '0;
      pair_arm        <= '0;
    end else begin
      res_pushing        <= res_taken;
      pair_arm           <= arm_last;
      res_clear          <= skip;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        res_taken[q] <= job_take && head_tail
                        && ((head_kind == 2'(KIND_RESIDUE)) || head_late)
                        && (head_queue == 3'(q));
      end
      res_clear_queue    <= head_queue;
      res_stage[0]       <= job_take && (head_kind == 2'(KIND_RESIDUE));
      res_stage_queue[0] <= head_queue;
      res_stage[1]       <= res_stage[0];
      res_stage_queue[1] <= res_stage_queue[0];
      res_push           <= res_stage[1];
      res_push_queue     <= res_stage_queue[1];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every job that takes a residue was counted at its commit
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_owner_check
    a_owner_count : assert property (@(posedge clk) disable iff (!rst_n)
      (!res_taken[q] || take_jobs[q] != '0) && (!res_pushing[q] || arm_jobs[q] != '0)
      && take_jobs[q] != 4'hf && arm_jobs[q] != 4'hf);
  end

  a_length_room : assert property (@(posedge clk) disable iff (!rst_n) len_full == '0);

  a_length_head : assert property (@(posedge clk) disable iff (!rst_n) pop_empty == '0);

  a_job_room : assert property (@(posedge clk) disable iff (!rst_n)
    commit_fire |-> job_stored < (JOB_WIDTH+1)'(JOB_DEPTH) || job_take);

  a_job_due : assert property (@(posedge clk) disable iff (!rst_n)
    job_stored != '0 |-> head_due == (head_first == cycle + 6'd3));

  // A staged tail follows a read that ends with its row
  a_tail_row : assert property (@(posedge clk) disable iff (!rst_n)
    issue && tail |-> at_half || both);

  // A job is never due while the previous one still reads
  a_reader_free : assert property (@(posedge clk) disable iff (!rst_n)
    job_due |-> !active);

  // The job's first row starts in the half the scheduler planned for
  a_start_half : assert property (@(posedge clk) disable iff (!rst_n)
    job_take |-> read_half[head_queue[QW-1:0]] == (head_kind != 2'(KIND_NORMAL)));

  // A residue job finds its residue, possibly set at this very edge by the
  // last read of the previous frame, and a job that reads again finds none.
  // The last read before a staged tail sets no residue. A job with a staged
  // tail can find the residue of the next frame, captured from its pair.
  logic tail_read;

  always_ff @(posedge clk) begin
    tail_read <= rd_tail;
  end

  a_tail_kind : assert property (@(posedge clk) disable iff (!rst_n)
    job_take && head_tail && head_kind == 2'(KIND_RESIDUE) |-> head_segments >= 5'd4);

  a_residue_kind : assert property (@(posedge clk) disable iff (!rst_n)
    job_take && !head_tail && head_kind != 2'(KIND_NORMAL)
      |-> (head_kind == 2'(KIND_RESIDUE))
          == (residue_valid[head_queue[QW-1:0]]
              || (last_read && !tail_read && last_read_queue == head_queue)));

endmodule
