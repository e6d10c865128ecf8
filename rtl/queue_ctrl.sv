// ============================================================================
// queue_ctrl.sv    Frame-length FIFOs, read pointers and row read sequencer
// ============================================================================

module queue_ctrl #(
  parameter int NUM_QUEUES = 8,
  parameter int JOB_DEPTH  = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [5:0]                    cycle,

  // Whole frames from the transmit port
  input  logic                          len_push,
  input  logic [2:0]                    len_queue,
  input  logic [4:0]                    len_count,
  input  logic                          len_pad,

  // Head frames and read state, to the scheduler
  output logic [NUM_QUEUES-1:0]         head_valid,
  output logic [NUM_QUEUES-1:0][4:0]    head_count,
  output logic [NUM_QUEUES-1:0]         head_pad,
  output logic [NUM_QUEUES-1:0]         head_half,
  output logic [NUM_QUEUES-1:0]         residue_ready,

  // Selected frame
  input  logic                          commit_fire,
  input  logic [2:0]                    commit_queue,
  input  logic [4:0]                    commit_count,
  input  logic                          commit_pad,
  input  logic [1:0]                    commit_kind,
  input  logic [5:0]                    commit_first,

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

  // Residue use
  output logic                          res_clear,
  output logic [2:0]                    res_clear_queue,
  output logic                          res_push,
  output logic [2:0]                    res_push_queue,

  // Pads left by malformed frames
  input  logic [NUM_QUEUES-1:0]         pad_wait,
  output logic [NUM_QUEUES-1:0]         pad_free,
  output logic [NUM_QUEUES-1:0]         pad_skip
);

  localparam int QUEUE_ROWS  = 256 / NUM_QUEUES;
  localparam int LEN_STORE   = QUEUE_ROWS - 1;
  localparam int LEN_WIDTH   = $clog2(LEN_STORE);
  localparam int LEN_COUNT_W = $clog2(LEN_STORE + 1);
  localparam int JOB_WIDTH   = $clog2(JOB_DEPTH);
  localparam int KIND_NORMAL  = 0;
  localparam int KIND_RESIDUE = 1;
  localparam int QW           = $clog2(NUM_QUEUES);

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
  logic [NUM_QUEUES-1:0] len_full;
  logic [NUM_QUEUES-1:0] pop_empty;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_length
    logic [5:0]             entry [LEN_STORE];
    logic [LEN_WIDTH-1:0]   write_ptr;
    logic [LEN_WIDTH-1:0]   read_ptr;
    logic [LEN_COUNT_W-1:0] stored;
    logic                   push_here;
    logic                   pop_here;
    logic                   to_store;
    logic [5:0]             incoming;
    logic [5:0]             oldest;

    assign push_here = len_push && (len_queue == 3'(q));
    assign pop_here  = commit_fire && (commit_queue == 3'(q));
    assign incoming  = {len_pad, len_count};
    assign to_store  = push_here && head_valid[q] && !(pop_here && (stored == '0));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[q] <= 1'b0;
        head_count[q] <= '0;
        head_pad[q]   <= 1'b0;
        write_ptr     <= '0;
        read_ptr      <= '0;
        stored        <= '0;
      end else begin
        if (pop_here && (stored != '0)) begin
          {head_pad[q], head_count[q]} <= oldest;
          read_ptr <= (int'(read_ptr) == LEN_STORE - 1) ? '0 : read_ptr + 1'b1;
        end else if (push_here && (!head_valid[q] || pop_here)) begin
          {head_pad[q], head_count[q]} <= incoming;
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

    for (genvar i = 0; i < LEN_STORE; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (to_store && (write_ptr == LEN_WIDTH'(i))) begin
          entry[i] <= incoming;
        end
      end
    end

    assign len_full[q]  = to_store && !pop_here && (int'(stored) == LEN_STORE);
    assign pop_empty[q] = pop_here && !head_valid[q];
  end

  // --------------------------------------------------------------------------
  // Read state seen by the scheduler
  // --------------------------------------------------------------------------

  // head_half is the half of the next segment once every selected frame has
  // been read. A queue's residue will be ready for its next frame if one of
  // its frames still waits for its last row read, because the next frame is
  // whole and the row that holds its first segment is complete by then.
  logic [NUM_QUEUES-1:0][2:0] outstanding;
  logic [NUM_QUEUES-1:0]      lone;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_state
    logic selected;
    logic finished;

    assign selected = commit_fire && (commit_queue == 3'(q));
    assign finished = last_read && (last_read_queue == 3'(q));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_half[q]   <= 1'b0;
        outstanding[q] <= '0;
      end else begin
        if (selected) begin
          head_half[q] <= (head_half[q] && !commit_pad) ^ commit_count[0];
        end else if (lone[q]) begin
          head_half[q] <= 1'b0;
        end
        outstanding[q] <= outstanding[q] + 3'(selected) - 3'(finished);
      end
    end

    assign residue_ready[q] = (outstanding[q] != 3'd0) || residue_valid[q];
  end

  // --------------------------------------------------------------------------
  // Read jobs
  // --------------------------------------------------------------------------

  // Job fields: queue, segment count, pad, kind and the edge of its first read
  localparam int JOB_BITS = 17;

  logic [JOB_BITS-1:0]  job_entry [JOB_DEPTH];
  logic [JOB_WIDTH-1:0] job_write;
  logic [JOB_WIDTH-1:0] job_read;
  logic [JOB_WIDTH:0]   job_stored;
  logic                 job_take;

  logic [2:0] head_queue;
  logic [4:0] head_segments;
  logic       head_skip_pad;
  logic [1:0] head_kind;
  logic [5:0] head_first;

  always_comb begin
    {head_queue, head_segments, head_skip_pad, head_kind, head_first} = '0;
    for (int i = 0; i < JOB_DEPTH; i++) begin
      if (job_read == JOB_WIDTH'(i)) begin
        {head_queue, head_segments, head_skip_pad, head_kind, head_first} = job_entry[i];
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

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_job
    always_ff @(posedge clk) begin
      if (commit_fire && (job_write == JOB_WIDTH'(i))) begin
        job_entry[i] <= {commit_queue, commit_count, commit_pad, commit_kind, commit_first};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row read sequencer
  // --------------------------------------------------------------------------

  // Reads are issued at odd edges, two edges before the macros take them. A
  // job starts at the edge its scheduled first read asks for, which the
  // scheduler leaves free of the previous job's reads.
  logic [NUM_QUEUES-1:0][7:0] read_row;
  logic [NUM_QUEUES-1:0]      read_half;

  logic       active;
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

  assign issue_slot = !cycle[0];
  assign job_due    = issue_slot && (job_stored != '0) && (head_first == cycle + 6'd3);
  assign job_take   = job_due && !active;
  assign issue      = job_take || (issue_slot && active);
  assign issue_queue = active ? active_queue : head_queue;
  assign skip       = job_take && (head_skip_pad || (head_kind == 2'(KIND_RESIDUE)));

  always_comb begin
    at_row  = read_row[issue_queue[QW-1:0]];
    at_half = read_half[issue_queue[QW-1:0]];
    left    = active ? active_left : head_segments;
    if (skip) begin
      at_row  = next_row(at_row, issue_queue);
      at_half = 1'b0;
    end
    if (job_take && (head_kind == 2'(KIND_RESIDUE))) begin
      left = head_segments - 5'd1;
    end
  end

  assign both = !at_half && (left >= 5'd2);
  assign last = (left == (both ? 5'd2 : 5'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      active_queue     <= '0;
      active_left      <= '0;
      rd_valid         <= 1'b0;
      rd_queue         <= '0;
      rd_row           <= '0;
      rd_push_h0       <= 1'b0;
      rd_push_h1       <= 1'b0;
      rd_keep_h1       <= 1'b0;
      rd_last          <= 1'b0;
      rd_res_first     <= 1'b0;
    end else begin
      rd_valid <= issue;
      if (issue) begin
        active           <= !last;
        active_queue     <= issue_queue;
        active_left      <= left - (both ? 5'd2 : 5'd1);
        rd_queue         <= issue_queue;
        rd_row           <= at_row;
        rd_push_h0       <= !at_half;
        rd_push_h1       <= at_half || both;
        rd_keep_h1       <= !at_half && !both;
        rd_last          <= last;
        rd_res_first     <= job_take && (head_kind == 2'(KIND_RESIDUE));
      end
    end
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_row[q]  <= 8'(q * QUEUE_ROWS);
        read_half[q] <= 1'b0;
      end else if (lone[q]) begin
        read_row[q]  <= next_row(read_row[q], 3'(q));
        read_half[q] <= 1'b0;
      end else if (issue && (issue_queue == 3'(q))) begin
        if (at_half || both) begin
          read_row[q]  <= next_row(at_row, 3'(q));
          read_half[q] <= 1'b0;
        end else begin
          read_row[q]  <= at_row;
          read_half[q] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lone pads
  // --------------------------------------------------------------------------

  // A pad that no whole frame follows yet is skipped as soon as its queue has
  // nothing else to read, so that its credit comes back. The reader then
  // stands on the pad. An entry pushed at the same edge takes the pad along
  // instead, and a job start owns the residue clear of that edge.
  logic       lone_found;
  logic [2:0] lone_queue;

  always_comb begin
    lone_found = 1'b0;
    lone_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!lone_found && pad_wait[q] && !head_valid[q] && (outstanding[q] == 3'd0)
          && !(len_push && (len_queue == 3'(q))) && !job_take) begin
        lone_found = 1'b1;
        lone_queue = 3'(q);
      end
    end
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_lone
    assign lone[q] = lone_found && (lone_queue == 3'(q));
  end

  assign pad_skip = lone;

  // --------------------------------------------------------------------------
  // Residue use and pad credits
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
      pad_free        <= '0;
    end else begin
      res_clear          <= skip || lone_found;
      res_clear_queue    <= skip ? head_queue : lone_queue;
      res_stage[0]       <= job_take && (head_kind == 2'(KIND_RESIDUE));
      res_stage_queue[0] <= head_queue;
      res_stage[1]       <= res_stage[0];
      res_stage_queue[1] <= res_stage_queue[0];
      res_push           <= res_stage[1];
      res_push_queue     <= res_stage_queue[1];
      for (int q = 0; q < NUM_QUEUES; q++) begin
        pad_free[q] <= (job_take && head_skip_pad && (head_queue == 3'(q))) || lone[q];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_lone_pad : assert property (@(posedge clk) disable iff (!rst_n)
    lone_found |-> read_half[lone_queue[QW-1:0]]);

  a_length_room : assert property (@(posedge clk) disable iff (!rst_n) len_full == '0);

  a_length_head : assert property (@(posedge clk) disable iff (!rst_n) pop_empty == '0);

  a_job_room : assert property (@(posedge clk) disable iff (!rst_n)
    commit_fire |-> job_stored < (JOB_WIDTH+1)'(JOB_DEPTH) || job_take);

  // A job is never due while the previous one still reads
  a_reader_free : assert property (@(posedge clk) disable iff (!rst_n)
    job_due |-> !active);

  // The job's first row starts in the half the scheduler planned for
  a_start_half : assert property (@(posedge clk) disable iff (!rst_n)
    job_take |-> read_half[head_queue[QW-1:0]]
                 == (head_skip_pad || (head_kind != 2'(KIND_NORMAL))));

  // A residue job finds its residue, possibly set at this very edge by the
  // last read of the previous frame, and a job that reads again finds none
  a_residue_kind : assert property (@(posedge clk) disable iff (!rst_n)
    job_take && !head_skip_pad && head_kind != 2'(KIND_NORMAL)
      |-> (head_kind == 2'(KIND_RESIDUE))
          == (residue_valid[head_queue[QW-1:0]] || (last_read && last_read_queue == head_queue)));

endmodule
