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

  // Write staging
  output logic [NUM_QUEUES-1:0][511:0]         stage_data,
  output logic [NUM_QUEUES-1:0][7:0]           wr_row,
  output logic [NUM_QUEUES-1:0]                wr_half,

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
  output logic                                 len_pad,

  // Segments that left the queues, and pads that wait for a skip
  input  logic [NUM_QUEUES-1:0][1:0]           free_count,
  input  logic [NUM_QUEUES-1:0]                pad_free,
  input  logic [NUM_QUEUES-1:0]                pad_skip,
  output logic [NUM_QUEUES-1:0]                pad_wait,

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_tx_ready <= 1'b0;
      in_valid    <= 1'b0;
      in_sop      <= 1'b0;
      in_eop      <= 1'b0;
      in_empty    <= '0;
    end else begin
      sw_tx_ready <= 1'b1;
      in_valid    <= sw_tx_valid && sw_tx_ready;
      in_sop      <= sw_tx_sop;
      in_eop      <= sw_tx_eop;
      in_empty    <= sw_tx_empty;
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
  logic [2:0]  hdr_class;
  logic [2:0]  hdr_queue;
  logic        hdr_length_ok;
  logic [4:0]  hdr_segments;
  logic [5:0]  hdr_empty;

  assign hdr_length    = in_data[15:0];
  assign hdr_class     = in_data[18:16];
  assign hdr_length_ok = (hdr_length >= 16'd80) && (hdr_length <= 16'd1538);
  assign hdr_segments  = hdr_length[10:6] + 5'(hdr_length[5:0] != 6'd0);
  assign hdr_empty     = 6'd0 - hdr_length[5:0];

  // The lowest classes share queue 0
  if (CLASS_BASE == 0) begin : g_all_classes
    assign hdr_queue = hdr_class;
  end else begin : g_merged_classes
    assign hdr_queue = (hdr_class < 3'(CLASS_BASE)) ? 3'd0 : hdr_class - 3'(CLASS_BASE);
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
  logic [NUM_QUEUES-1:0][7:0] pending;
  logic [NUM_QUEUES-1:0]      credit_ok;
  logic [NUM_QUEUES-1:0]      pad_pending;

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
  // only ever hold whole frames. A frame that started in the second half of
  // a row leaves that half as a pad, whose credit comes back when the reader
  // skips it.
  assign rollback   = old_bad || over || cut || end_bad;
  assign back_count = end_bad ? open_count + 5'd1 : open_count;
  assign back_row   = open_half ? next_row(open_row, open_queue) : open_row;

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
      put_row  = back_row;
      put_half = 1'b0;
    end
  end

  assign put = new_store || more;

  assign store_valid = put;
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

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic       mine_back;
    logic       mine_put;
    logic       position_load;
    logic       position_gclk;
    logic [7:0] position_row;
    logic       position_half;
    logic       stage_load;

    assign mine_back = rollback && (open_queue == 3'(q));
    assign mine_put  = put && (put_queue == 3'(q)) && !end_bad;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pad_pending[q] <= 1'b0;
      end else if (mine_back && open_half) begin
        pad_pending[q] <= 1'b1;
      end else if ((end_good && (open_queue == 3'(q))) || pad_skip[q]) begin
        pad_pending[q] <= 1'b0;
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
      end else begin
        position_row  <= back_row;
        position_half <= 1'b0;
      end
    end

    assign wr_row[q]  = position_row;
    assign wr_half[q] = position_half;

    // First half of a row, one gate per 64-bit slice
    assign stage_load = (put && (put_queue == 3'(q)) && !put_half) || !rst_n;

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
        data <= in_data[64*s +: 64];
      end

      assign staging[q][64*s +: 64] = data;
    end
  end

  assign stage_data = staging;
  assign pad_wait   = pad_pending;

  // --------------------------------------------------------------------------
  // Whole frames
  // --------------------------------------------------------------------------

  assign len_push  = end_good;
  assign len_queue = open_queue;
  assign len_count = open_count + 5'd1;
  assign len_pad   = pad_pending[open_queue[QW-1:0]];

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [2:0]            round;
  logic                  pick_found;
  logic [2:0]            pick_queue;
  logic [NUM_QUEUES-1:0] pick;
  logic [NUM_QUEUES-1:0] consume;

  // Round robin from the queue after the last one served
  always_comb begin
    pick_found = 1'b0;
    pick_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!pick_found && (3'(q) >= round) && (pending[q] != 8'd0)) begin
        pick_found = 1'b1;
        pick_queue = 3'(q);
      end
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!pick_found && (pending[q] != 8'd0)) begin
        pick_found = 1'b1;
        pick_queue = 3'(q);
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
    assign back_add   = (rollback && (open_queue == 3'(q)))
                        ? 8'(back_count) - 8'(open_half) : 8'd0;
    assign held_next  = held[q] + 8'(pick[q]) - 8'(consume[q]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[q]      <= '0;
        credit_ok[q] <= 1'b0;
        pending[q]   <= 8'(QUEUE_SEGMENTS);
      end else begin
        held[q]      <= held_next;
        credit_ok[q] <= held_next > 8'(pick[q]) + 8'(sw_tx_credit_valid && (sw_tx_credit_queue == 3'(q)));
        pending[q]   <= pending[q] - 8'(pick[q]) + back_add
                        + 8'((new_single || drop_paid) && (put_queue == 3'(q)))
                        + 8'(free_count[q]) + 8'(pad_free[q]);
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
      if (pick_found) begin
        round <= (int'(pick_queue) == NUM_QUEUES - 1) ? 3'd0 : pick_queue + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row write queue
  // --------------------------------------------------------------------------

  // Slot 0 is the head and drives the macros' write data directly. It is
  // written at the even edge that pops it.
  logic [WQ_DEPTH-1:0]         slot_valid;
  logic [WQ_DEPTH-1:0]         slot_live;
  logic [WQ_DEPTH-1:0][7:0]    slot_row;
  logic [WQ_DEPTH-1:0][1023:0] slot_data;
  logic [$clog2(WQ_DEPTH+1)-1:0] slot_count;

  logic                        pop;
  logic                        push;
  logic [$clog2(WQ_DEPTH+1)-1:0] push_index;
  logic [1023:0]               push_data;

  assign pop        = write_next && slot_valid[0];
  assign push       = put && put_half;
  assign push_index = slot_count - $bits(slot_count)'(pop);
  assign push_data  = {in_data, staging[put_queue[QW-1:0]]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count - $bits(slot_count)'(pop) + $bits(slot_count)'(push);
    end
  end

  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_slot
    logic       from_valid;
    logic       from_live;
    logic [7:0] from_row;
    logic       load;
    logic       move;
    logic       slot_load;
    logic       row_gclk;
    logic [7:0] row;

    if (i + 1 < WQ_DEPTH) begin : g_shift
      assign move       = pop;
      assign from_valid = pop ? slot_valid[i+1] : slot_valid[i];
      assign from_live  = pop ? slot_live[i+1] : slot_live[i];
      assign from_row   = pop ? slot_row[i+1] : slot_row[i];
    end else begin : g_last
      assign move       = 1'b0;
      assign from_valid = !pop && slot_valid[i];
      assign from_live  = slot_live[i];
      assign from_row   = slot_row[i];
    end

    assign load      = push && (push_index == $bits(push_index)'(i));
    assign slot_load = load || move || !rst_n;

    // A newer row at the same address hides an older one from the readers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
        slot_live[i]  <= 1'b0;
      end else if (load) begin
        slot_valid[i] <= 1'b1;
        slot_live[i]  <= 1'b1;
      end else begin
        slot_valid[i] <= from_valid;
        slot_live[i]  <= from_valid && from_live && !(push && (from_row == put_row));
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

    // Row data, one gate per 64-bit slice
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
          data <= load ? push_data[64*s +: 64] : slot_data[i+1][64*s +: 64];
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
    if (pop) begin
      wq_next_valid = (WQ_DEPTH > 1) && slot_valid[1 % WQ_DEPTH];
      wq_next_row   = slot_row[1 % WQ_DEPTH];
    end else begin
      wq_next_valid = slot_valid[0];
      wq_next_row   = slot_row[0];
    end
    if (!wq_next_valid && push) begin
      wq_next_valid = 1'b1;
      wq_next_row   = put_row;
    end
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

  a_write_queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> push_index < $bits(push_index)'(WQ_DEPTH));

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_check
    // Credits never negative
    a_credit_held : assert property (@(posedge clk) disable iff (!rst_n)
      consume[q] |-> held[q] != 8'd0);

    a_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
      held[q] <= 8'(QUEUE_SEGMENTS) && pending[q] <= 8'(QUEUE_SEGMENTS));
  end

endmodule
