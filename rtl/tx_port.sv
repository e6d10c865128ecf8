// ============================================================================
// tx_port.sv    Switch input, credits, write staging and row write queue
// ============================================================================

module tx_port #(
  parameter int NUM_QUEUES = 8,
  parameter int WQ_DEPTH   = 5
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 write_next,

  // Switch pipeline
  input  logic                                 sw_tx_valid,
  output logic                                 sw_tx_ready,
  input  logic [511:0]                         sw_tx_data,
  input  logic                                 sw_tx_sop,
  input  logic                                 sw_tx_eop,
  input  logic [5:0]                           sw_tx_empty,
  output logic                                 sw_tx_credit_valid,
  output logic [2:0]                           sw_tx_credit_queue,

  // Row write queue
  output logic [1023:0]                        wq_head_data,
  output logic                                 wq_next_valid,
  output logic [7:0]                           wq_next_row,
  output logic [WQ_DEPTH-1:0]                  wq_live,
  output logic [WQ_DEPTH-1:0][7:0]             wq_row,
  output logic [WQ_DEPTH-1:0][1023:0]          wq_data,
  output logic [WQ_DEPTH-1:0]                  wq_push_slot,

  // Write staging
  output logic [NUM_QUEUES-1:0][511:0]         stage_data,
  output logic [NUM_QUEUES-1:0][7:0]           wr_row,
  output logic [NUM_QUEUES-1:0]                wr_half,
  output logic [NUM_QUEUES-1:0]                tail_open,

  // Segment stored at the coming edge
  output logic                                 store_valid,
  output logic [2:0]                           store_queue,
  output logic [7:0]                           store_row,
  output logic                                 store_half,
  output logic [511:0]                         in_seg,

  // Whole frames
  output logic                                 len_push,
  output logic [2:0]                           len_queue,
  output logic [4:0]                           len_count,

  // Segments that left the queues, and second halves that need no write
  input  logic [NUM_QUEUES-1:0][1:0]           free_count,
  input  logic [NUM_QUEUES-1:0]                row_skip,

  // Rollbacks to the second half of the row that holds a tail
  output logic [NUM_QUEUES-1:0]                tail_back,
  output logic [7:0]                           back_tail_row,

  output logic                                 cnt_tx_drop,
  output logic                                 cnt_tx_length_error
);

  localparam int QUEUE_ROWS     = 256 / NUM_QUEUES;
  localparam int QUEUE_SEGMENTS = 2 * QUEUE_ROWS;
  localparam int CLASS_BASE     = 8 - NUM_QUEUES;
  localparam int MAX_SEGMENTS   = 25;
  localparam int QW             = $clog2(NUM_QUEUES);
  localparam int SLICES         = 8;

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
  // Input registers
  // --------------------------------------------------------------------------

  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_empty;
  logic [511:0] in_data;

  // Ready clears with the assertion of the core reset, so that the switch
  // never counts a segment at the first edge of the reset. The clear is held
  // off in shift, where the reset synchronizer's output carries chain data.
  logic ready_clear_n;

  assign ready_clear_n = rst_n || scan_en;

  always_ff @(posedge clk or negedge ready_clear_n) begin
    if (!ready_clear_n) begin
      sw_tx_ready <= 1'b0;
    end else begin
      sw_tx_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sop   <= 1'b0;
      in_eop   <= 1'b0;
      in_empty <= '0;
    end else begin
      in_valid <= sw_tx_valid && sw_tx_ready;
      in_sop   <= sw_tx_sop;
      in_eop   <= sw_tx_eop;
      in_empty <= sw_tx_empty;
    end
  end

  // Input data, one gate per 64-bit slice
  logic in_load;

  assign in_load = sw_tx_valid || !rst_n;

  for (genvar s = 0; s < SLICES; s++) begin : g_in_slice
    logic        gclk;
    logic [63:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .en      (in_load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= sw_tx_data[64*s +: 64];
    end

    assign in_data[64*s +: 64] = data;
  end

  assign in_seg = in_data;

  // --------------------------------------------------------------------------
  // Header of a first segment
  // --------------------------------------------------------------------------

  logic [15:0] hdr_length;
  logic [2:0]  hdr_queue;
  logic        hdr_length_ok;
  logic [4:0]  hdr_segments;
  logic [5:0]  hdr_empty;
  logic [2:0]  sw_class;
  logic [2:0]  sw_queue;

  assign hdr_length    = in_data[15:0];
  assign hdr_length_ok = (hdr_length >= 16'd80) && (hdr_length <= 16'd1538);
  assign hdr_segments  = hdr_length[10:6] + 5'(hdr_length[5:0] != 6'd0);
  assign hdr_empty     = 6'd0 - hdr_length[5:0];

  // The lowest classes share queue 0
  assign sw_class = sw_tx_data[18:16];

  if (CLASS_BASE == 0) begin : g_all_classes
    assign sw_queue = sw_class;
  end else begin : g_merged_classes
    assign sw_queue = (sw_class < 3'(CLASS_BASE)) ? 3'd0 : sw_class - 3'(CLASS_BASE);
  end

  // The queue is decoded ahead of the input register and loaded with the
  // input data, because the store decision and every gate enable behind it
  // start from the queue.
  always_ff @(posedge clk) begin
    if (in_load) begin
      hdr_queue <= sw_queue;
    end
  end

  // --------------------------------------------------------------------------
  // Open frame
  // --------------------------------------------------------------------------

  logic       open;
  logic       open_drop;
  logic [2:0] open_queue;
  logic [4:0] open_count;
  logic       open_length_ok;
  logic [4:0] open_segments;
  logic [5:0] open_empty;
  logic [7:0] open_row;
  logic       open_half;

  logic [NUM_QUEUES-1:0][7:0] held;
  logic [NUM_QUEUES-1:0][7:0] freed;
  logic [NUM_QUEUES-1:0]      credit_ok;

  logic       first;
  logic       later;
  logic       has_credit;
  logic       old_bad;
  logic       new_store;
  logic       new_single;
  logic       new_cut;
  logic       stray;
  logic       over;
  logic       cut;
  logic       more;
  logic       quiet;
  logic       drop_paid;
  logic       well_formed;
  logic       end_good;
  logic       end_bad;
  logic       rollback;
  logic       rewind;
  logic       staging_clash;
  logic       use_saved;
  logic       restore_wait;
  logic [2:0] restore_queue;
  logic       restore_now;
  logic [4:0] back_count;
  logic [7:0] back_row;

  assign first      = in_valid && in_sop;
  assign later      = in_valid && !in_sop;
  assign has_credit = in_sop ? credit_ok[hdr_queue[QW-1:0]] : credit_ok[open_queue[QW-1:0]];

  assign old_bad    = first && open && !open_drop;
  assign new_store  = first && has_credit && !in_eop;
  assign new_single = first && has_credit && in_eop;
  assign new_cut    = first && !has_credit;
  assign stray      = later && !open;
  assign over       = later && open && !open_drop && (open_count == 5'(MAX_SEGMENTS));
  assign cut        = later && open && !open_drop && !over && !has_credit;
  assign more       = later && open && !open_drop && !over && has_credit;
  assign quiet      = later && open && open_drop;

  // A segment dropped inside a frame still uses a credit when the switch
  // holds one, and the credit is returned at once
  assign drop_paid  = (over || quiet) && has_credit;

  assign well_formed = open_length_ok && (open_count + 5'd1 == open_segments)
                       && (in_empty == open_empty);
  assign end_good    = more && in_eop && well_formed;
  assign end_bad     = more && in_eop && !well_formed;

  // A malformed frame leaves its queue at once. The write position goes back
  // to its first segment and its credits are returned, so the length FIFOs
  // only ever hold whole frames and no row holds a pad. A frame that started
  // in the second half of a row goes back to that half. The tail in the
  // first half returns to the staging register from the copy saved at the
  // frame's first segment, and the next frame completes the row. A new first
  // segment of another queue that loads its own staging register at the
  // same edge owns the staging input, so the restore then waits for the
  // next edge without a first-half store, and until then the saved copy
  // stands in for the staging register.
  assign rollback      = old_bad || over || cut || end_bad;
  assign rewind        = rollback && open_half;
  assign staging_clash = rewind && store_valid && !put_half;
  assign use_saved     = old_bad && new_store && (hdr_queue == open_queue) && rewind;
  assign back_tail_row = open_row;
  assign back_count    = end_bad ? open_count + 5'd1 : open_count;
  assign back_row      = open_half ? next_row(open_row, open_queue) : open_row;

  // --------------------------------------------------------------------------
  // Store position
  // --------------------------------------------------------------------------

  logic [2:0] put_queue;
  logic [7:0] put_row;
  logic       put_half;
  logic       put;

  always_comb begin
    put_queue = in_sop ? hdr_queue : open_queue;
    put_row   = wr_row[put_queue[QW-1:0]];
    put_half  = wr_half[put_queue[QW-1:0]];
    if (new_store && old_bad && (open_queue == hdr_queue)) begin
      put_row  = rewind ? open_row : back_row;
      put_half = rewind;
    end
  end

  assign put = new_store || more;

  // The last segment of a frame that ends malformed is never stored, so that
  // it completes no row
  assign store_valid = put && !end_bad;
  assign store_queue = put_queue;
  assign store_row   = put_row;
  assign store_half  = put_half;

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open       <= 1'b0;
      open_drop  <= 1'b0;
      open_count <= '0;
    end else if (first) begin
      open       <= !in_eop;
      open_drop  <= !has_credit;
      open_count <= 5'd1;
    end else if (later && open) begin
      if (in_eop) begin
        open <= 1'b0;
      end
      if (over || cut) begin
        open_drop <= 1'b1;
      end
      if (more) begin
        open_count <= open_count + 5'd1;
      end
    end
  end

  // Header fields, loaded by a first segment
  logic frame_load;
  logic frame_gclk;

  assign frame_load = first || !rst_n;

  clock_gate u_frame_gate (
    .clk     (clk),
    .en      (frame_load),
    .test_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk) begin
    if (!rst_n) begin
      open_queue     <= '0;
      open_length_ok <= 1'b0;
      open_segments  <= '0;
      open_empty     <= '0;
      open_row       <= '0;
      open_half      <= 1'b0;
    end else begin
      open_queue     <= hdr_queue;
      open_length_ok <= hdr_length_ok;
      open_segments  <= hdr_segments;
      open_empty     <= hdr_empty;
      open_row       <= put_row;
      open_half      <= put_half;
    end
  end

  // --------------------------------------------------------------------------
  // Write positions and staging
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0][511:0] staging;
  logic [511:0]                 saved_tail;
  logic [511:0]                 staged_first;
  logic [511:0]                 pair_first;
  logic [511:0]                 stage_in;

  // First half of a row that a second half completes: the staging register,
  // or the saved tail when a new frame of the same queue completes the row
  // of a rollback at the same edge
  assign staged_first = stage_data[put_queue[QW-1:0]];
  assign pair_first   = use_saved ? saved_tail : staged_first;

  // A restore is the one staging load of its edge
  assign restore_now = restore_wait && !(store_valid && !put_half);
  assign stage_in    = ((rewind && !staging_clash) || restore_now) ? saved_tail : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_wait  <= 1'b0;
      restore_queue <= '0;
    end else if (staging_clash) begin
      restore_wait  <= 1'b1;
      restore_queue <= open_queue;
    end else if (restore_now) begin
      restore_wait  <= 1'b0;
    end
  end

  // Tail saved when a first segment is stored in a second half, one gate per
  // 64-bit slice. Only one frame is open at a time, so one copy serves every
  // queue. A new frame that completes the row of a rollback keeps the copy,
  // so the register has no hold path behind its gate. A waiting restore
  // leaves the copy at the same edge.
  logic save_load;
  logic keep_saved;

  assign keep_saved = use_saved || (restore_wait && (restore_queue == put_queue));
  assign save_load  = (new_store && put_half && !keep_saved) || !rst_n;

  for (genvar s = 0; s < SLICES; s++) begin : g_saved_slice
    logic        gclk;
    logic [63:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .en      (save_load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= staged_first[64*s +: 64];
    end

    assign saved_tail[64*s +: 64] = data;
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic       mine_back;
    logic       mine_put;
    logic       position_load;
    logic       position_gclk;
    logic [7:0] position_row;
    logic       position_half;
    logic       stage_load;
    logic       mine_rewind;
    logic       mine_restore;

    assign mine_back   = rollback && (open_queue == 3'(q));
    assign mine_rewind  = rewind && (open_queue == 3'(q));
    assign mine_restore = (mine_rewind && !staging_clash)
                          || (restore_now && (restore_queue == 3'(q)));
    assign mine_put    = put && (put_queue == 3'(q)) && !end_bad;
    assign tail_back[q] = mine_rewind;

    // Last stored segment is the first-half tail of a whole frame
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_open[q] <= 1'b0;
      end else if (mine_put) begin
        tail_open[q] <= end_good && !put_half;
      end else if (mine_back) begin
        tail_open[q] <= mine_rewind;
      end
    end

    // Write position
    assign position_load = mine_put || mine_back || !rst_n;

    clock_gate u_position_gate (
      .clk     (clk),
      .en      (position_load),
      .test_en (scan_en),
      .gclk    (position_gclk)
    );

    always_ff @(posedge position_gclk) begin
      if (!rst_n) begin
        position_row  <= 8'(q * QUEUE_ROWS);
        position_half <= 1'b0;
      end else if (mine_put) begin
        position_row  <= put_half ? next_row(put_row, 3'(q)) : put_row;
        position_half <= !put_half;
      end else if (mine_rewind) begin
        position_row  <= open_row;
        position_half <= 1'b1;
      end else begin
        position_row  <= back_row;
        position_half <= 1'b0;
      end
    end

    assign wr_row[q]  = position_row;
    assign wr_half[q] = position_half;

    // First half of a row, one gate per 64-bit slice
    assign stage_load = (store_valid && (put_queue == 3'(q)) && !put_half) || mine_restore || !rst_n;

    for (genvar s = 0; s < SLICES; s++) begin : g_stage_slice
      logic        gclk;
      logic [63:0] data;

      clock_gate u_gate (
        .clk     (clk),
        .en      (stage_load),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        data <= stage_in[64*s +: 64];
      end

      assign staging[q][64*s +: 64] = data;
    end

    assign stage_data[q] = (restore_wait && (restore_queue == 3'(q))) ? saved_tail : staging[q];
  end

  // --------------------------------------------------------------------------
  // Whole frames
  // --------------------------------------------------------------------------

  assign len_push  = end_good;
  assign len_queue = open_queue;
  assign len_count = open_count + 5'd1;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [2:0]            round;
  logic                  freed_found;
  logic [2:0]            freed_queue;
  logic                  owed_any;
  logic [2:0]            owed_queue;
  logic [6:0]            owed_left;
  logic                  owed_pick;
  logic                  pick_found;
  logic [2:0]            pick_queue;
  logic [NUM_QUEUES-1:0] pick;
  logic [NUM_QUEUES-1:0] consume;

  // Freed credits go back to their own queue, round robin from the queue
  // after the last one served
  always_comb begin
    freed_found = 1'b0;
    freed_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!freed_found && (3'(q) >= round) && (freed[q] != 8'd0)) begin
        freed_found = 1'b1;
        freed_queue = 3'(q);
      end
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!freed_found && (freed[q] != 8'd0)) begin
        freed_found = 1'b1;
        freed_queue = 3'(q);
      end
    end
  end

  // The initial credits take only the cycles without a freed credit. They
  // fill one queue at a time, from queue 0 up, because credits spread over
  // every queue leave the switch too few of any class to keep the link busy
  // while they are still owed.
  assign owed_pick  = !freed_found && owed_any;
  assign pick_found = freed_found || owed_any;
  assign pick_queue = freed_found ? freed_queue : owed_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_any   <= 1'b1;
      owed_queue <= '0;
      owed_left  <= 7'(QUEUE_SEGMENTS - 1);
    end else if (owed_pick) begin
      if (owed_left == 7'd0) begin
        owed_any   <= int'(owed_queue) != NUM_QUEUES - 1;
        owed_queue <= owed_queue + 3'd1;
        owed_left  <= 7'(QUEUE_SEGMENTS - 1);
      end else begin
        owed_left  <= owed_left - 7'd1;
      end
    end
  end

  // A segment can use the credits returned before the cycle in which the
  // switch drives it, so credit_ok leaves out the credit shown in that cycle
  // and the one picked at the edge that takes the segment.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_credit
    logic [7:0] back_add;
    logic [7:0] held_next;

    assign pick[q]    = pick_found && (pick_queue == 3'(q));
    assign consume[q] = (new_store || new_single || more || drop_paid) && (put_queue == 3'(q));
    assign back_add   = (rollback && (open_queue == 3'(q))) ? 8'(back_count) : 8'd0;
    assign held_next  = held[q] + 8'(pick[q]) - 8'(consume[q]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[q]      <= '0;
        credit_ok[q] <= 1'b0;
        freed[q]     <= '0;
      end else begin
        held[q]      <= held_next;
        credit_ok[q] <= held_next > 8'(pick[q]) + 8'(sw_tx_credit_valid && (sw_tx_credit_queue == 3'(q)));
        freed[q]     <= freed[q] - 8'(freed_found && (freed_queue == 3'(q))) + back_add
                        + 8'((new_single || drop_paid) && (put_queue == 3'(q)))
                        + 8'(free_count[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round              <= '0;
      sw_tx_credit_valid <= 1'b0;
      sw_tx_credit_queue <= '0;
    end else begin
      sw_tx_credit_valid <= pick_found;
      sw_tx_credit_queue <= pick_queue;
      if (freed_found) begin
        round <= (int'(freed_queue) == NUM_QUEUES - 1) ? 3'd0 : freed_queue + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row write queue
  // --------------------------------------------------------------------------

  // Slot 0 is the head and drives the macros' write data directly. It is
  // written at the even edge that pops it.
  //
  // The rows that the open frame completed are the newest ones, from slot
  // keep_count up. A rollback takes them out at once, so that a removed
  // frame's rows never wait for a write slot. A tail in the first half of
  // such a row is staged again by the rollback and read from the staging
  // register until its row completes again.
  localparam int CW = $clog2(WQ_DEPTH + 1);

  logic [WQ_DEPTH-1:0]         slot_valid;
  logic [WQ_DEPTH-1:0]         slot_live;
  logic [WQ_DEPTH-1:0][7:0]    slot_row;
  logic [WQ_DEPTH-1:0][1023:0] slot_data;
  logic [CW-1:0]               slot_count;
  logic [CW-1:0]               keep_count;

  logic                        pop;
  logic                        push;
  logic [CW-1:0]               count_popped;
  logic [CW-1:0]               keep_popped;
  logic [CW-1:0]               push_index;
  logic [CW-1:0]               count_next;
  logic [1023:0]               push_data;

  assign pop          = write_next && slot_valid[0];
  assign push         = store_valid && put_half && !row_skip[put_queue[QW-1:0]];
  assign count_popped = slot_count - CW'(pop);
  assign keep_popped  = keep_count - CW'(pop && (keep_count != '0));
  assign push_index   = rollback ? keep_popped : count_popped;
  assign count_next   = push_index + CW'(push);
  assign push_data    = {in_data, pair_first};

  // Rows of a frame that ends whole are kept from its last segment on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      keep_count <= '0;
    end else begin
      slot_count <= count_next;
      keep_count <= end_good ? count_next : keep_popped;
    end
  end

  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_slot
    logic       from_live;
    logic [7:0] from_row;
    logic       load;
    logic       take_push;
    logic       move;
    logic       slot_load;
    logic       row_gclk;
    logic [7:0] row;
    logic       stays;

    if (i + 1 < WQ_DEPTH) begin : g_shift
      assign move      = pop;
      assign from_live = pop ? slot_live[i+1] : slot_live[i];
      assign from_row  = pop ? slot_row[i+1] : slot_row[i];
    end else begin : g_last
      assign move      = 1'b0;
      assign from_live = slot_live[i];
      assign from_row  = slot_row[i];
    end

    assign take_push = push_index == CW'(i);
    assign load      = push && take_push;
    assign slot_load = load || move || !rst_n;
    assign stays     = push_index > CW'(i);

    assign wq_push_slot[i] = take_push;

    // A newer row at the same address hides an older one from the readers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
        slot_live[i]  <= 1'b0;
      end else if (load) begin
        slot_valid[i] <= 1'b1;
        slot_live[i]  <= 1'b1;
      end else begin
        slot_valid[i] <= stays;
        slot_live[i]  <= stays && from_live && !(push && (from_row == put_row));
      end
    end

    // Row address
    clock_gate u_row_gate (
      .clk     (clk),
      .en      (slot_load),
      .test_en (scan_en),
      .gclk    (row_gclk)
    );

    always_ff @(posedge row_gclk) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= load ? put_row : from_row;
      end
    end

    assign slot_row[i] = row;

    // Row data, one gate per 64-bit slice. The data select leaves out push,
    // so that its 1024 pins hang on registers only and not on the late store
    // decision. Without a push, the slot at push_index is empty after the
    // edge, and what it takes then is never read.
    for (genvar s = 0; s < 2 * SLICES; s++) begin : g_data_slice
      logic        gclk;
      logic [63:0] data;

      clock_gate u_gate (
        .clk     (clk),
        .en      (slot_load),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      if (i + 1 < WQ_DEPTH) begin : g_data_shift
        always_ff @(posedge gclk) begin
          data <= take_push ? push_data[64*s +: 64] : slot_data[i+1][64*s +: 64];
        end
      end else begin : g_data_last
        always_ff @(posedge gclk) begin
          data <= push_data[64*s +: 64];
        end
      end

      assign slot_data[i][64*s +: 64] = data;
    end
  end

  assign wq_head_data = slot_data[0];
  assign wq_live      = slot_live;
  assign wq_row       = slot_row;
  assign wq_data      = slot_data;

  // Head after the coming edge, for the write address beside the macros
  always_comb begin
    wq_next_valid = (push_index != '0) || push;
    wq_next_row   = (push_index == '0) ? put_row
                    : (pop ? slot_row[1 % WQ_DEPTH] : slot_row[0]);
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A first segment can end a malformed frame and be one itself, so length
  // errors wait in a small backlog for their one-cycle pulses.
  logic [1:0] error_backlog;
  logic [2:0] error_total;

  assign error_total = 3'(error_backlog) + 3'(old_bad) + 3'(new_single) + 3'(over)
                       + 3'(end_bad);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_backlog       <= '0;
      cnt_tx_length_error <= 1'b0;
      cnt_tx_drop         <= 1'b0;
    end else begin
      error_backlog       <= (error_total != 3'd0) ? 2'(error_total - 3'd1) : 2'd0;
      cnt_tx_length_error <= error_total != 3'd0;
      cnt_tx_drop         <= new_cut || stray || cut;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A restore waits only while first halves are stored, so no new rollback
  // needs the saved copy in the meantime
  a_restore_alone : assert property (@(posedge clk) disable iff (!rst_n)
    restore_wait |-> !rewind);

  a_write_queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> push_index < $bits(push_index)'(WQ_DEPTH));

  // Valid slots sit at the head, as many as slot_count, and the open frame's
  // rows follow the kept ones
  a_write_queue_order : assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, slot_valid} == (WQ_DEPTH+1)'((1 << slot_count) - 1) && keep_count <= slot_count);

  // Only the open frame has rows to take back
  a_write_queue_kept : assert property (@(posedge clk) disable iff (!rst_n)
    !open || open_drop |-> keep_count == slot_count);

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_check
    // Credits never negative
    a_credit_held : assert property (@(posedge clk) disable iff (!rst_n)
      consume[q] |-> held[q] != 8'd0);

    a_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
      held[q] <= 8'(QUEUE_SEGMENTS) && freed[q] <= 8'(QUEUE_SEGMENTS));
  end

endmodule
