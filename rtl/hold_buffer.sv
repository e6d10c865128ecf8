// ============================================================================
// hold_buffer.sv    Hold buffer macros, row reads, residues and segment select
// ============================================================================

module hold_buffer #(
  parameter int NUM_QUEUES = 8,
  parameter int WQ_DEPTH   = 5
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
  input  logic [NUM_QUEUES-1:0][511:0]         stage_data,
  input  logic [NUM_QUEUES-1:0][7:0]           wr_row,
  input  logic [NUM_QUEUES-1:0]                wr_half,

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

  // Residue use
  input  logic                                 res_clear,
  input  logic [2:0]                           res_clear_queue,
  input  logic                                 res_push,
  input  logic [2:0]                           res_push_queue,

  output logic [NUM_QUEUES-1:0]                residue_valid,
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
  end

  // --------------------------------------------------------------------------
  // Row source
  // --------------------------------------------------------------------------

  // In the cycle before a read edge, the row is compared with the rows still
  // in the write queue and with the staged half of its queue. Those rows have
  // not reached the macros at that edge, so a match takes its data from the
  // register instead. A staged half only stands in for a tail, when the read
  // needs the first half.
  logic [WQ_DEPTH-1:0] hit_queue;
  logic                hit_stage;
  logic                pair_seen;
  logic                complete;

  for (genvar k = 0; k < WQ_DEPTH; k++) begin : g_hit
    assign hit_queue[k] = wq_live[k] && (wq_row[k] == s1_row);
  end

  assign hit_stage = s1_push_h0 && wr_half[s1_queue[QW-1:0]]
                     && (wr_row[s1_queue[QW-1:0]] == s1_row);
  assign complete  = !hit_stage;
  assign pair_seen = store_valid && store_half && (store_queue == s1_queue)
                     && (store_row == s1_row);

  assign last_read       = s1_valid && s1_last;
  assign last_read_queue = s1_queue;

  // Source selects, one copy per slice because each fans out to 128 bits
  logic [SLICES-1:0]                          sel_sram;
  logic [SLICES-1:0][WQ_DEPTH-1:0]            sel_queue;
  logic [SLICES-1:0][NUM_QUEUES-1:0]          sel_stage;

  for (genvar i = 0; i < SLICES; i++) begin : g_select
    always_ff @(posedge clk) begin
      sel_sram[i]  <= complete && (hit_queue == '0);
      sel_queue[i] <= complete ? hit_queue : '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        sel_stage[i][q] <= hit_stage && (s1_queue == 3'(q));
      end
    end
  end

  logic       s2_valid;
  logic [2:0] s2_queue;
  logic       s2_push_h0;
  logic       s2_push_h1;
  logic       s2_keep;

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
    s2_keep    <= s1_keep_h1 && complete;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_keep  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_keep  <= s2_valid && s2_keep;
    end
  end

  always_ff @(posedge clk) begin
    s3_queue   <= s2_queue;
    s3_push_h0 <= s2_push_h0;
    s3_push_h1 <= s2_push_h1;
  end

  // --------------------------------------------------------------------------
  // Residues
  // --------------------------------------------------------------------------

  // A residue is the second half of a frame's last row, which starts the
  // queue's next frame. When the last row was only a staged tail, the segment
  // that completes the row is captured from the input as it is stored.
  // Captures share the residue input with row data, which has priority. A
  // lost capture leaves the residue empty, and the next frame then reads its
  // row again. The first read of a frame that starts from the residue takes
  // no capture at its own edge, because the old residue leaves one edge
  // later. A second half is always stored at its queue's write position, so
  // a capture compares that register rather than the store row, and each
  // queue repeats the staged-half match on its own registers. Both keep the
  // residue gates' enable short.
  logic [NUM_QUEUES-1:0][511:0] residue;
  logic [NUM_QUEUES-1:0]        capture_wait;
  logic [NUM_QUEUES-1:0][7:0]   capture_row;
  logic [NUM_QUEUES-1:0]        capture_hit;
  logic                         row_load;
  logic                         capture;
  logic [511:0]                 residue_in;

  assign row_load   = s3_keep;
  assign residue_in = row_load ? row_h1 : in_seg;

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

    assign decided        = s1_valid && s1_keep_h1 && (s1_queue == 3'(q));
    assign settle         = decided && complete;
    assign start_wait     = decided && !complete && !pair_seen;
    assign staged         = s1_push_h0 && wr_half[q] && (wr_row[q] == s1_row);
    assign wait_match     = capture_wait[q] && (wr_row[q] == capture_row[q]);
    assign capture_hit[q] = store_valid && store_half && (store_queue == 3'(q))
                            && (wait_match || (decided && staged && !s1_res_first));
    assign loaded         = (row_load && (s3_queue == 3'(q))) || (capture_hit[q] && !row_load);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        residue_valid[q] <= 1'b0;
        capture_wait[q]  <= 1'b0;
      end else begin
        if (res_clear && (res_clear_queue == 3'(q))) begin
          residue_valid[q] <= 1'b0;
        end else if (settle || (capture_hit[q] && !row_load)) begin
          residue_valid[q] <= 1'b1;
        end
        if (start_wait) begin
          capture_wait[q] <= 1'b1;
        end else if (capture_hit[q] || (res_clear && (res_clear_queue == 3'(q)))) begin
          capture_wait[q] <= 1'b0;
        end
      end
    end

    // Row of a waiting capture
    assign wait_load = start_wait || !rst_n;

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
        wait_row <= s1_row;
      end
    end

    assign capture_row[q] = wait_row;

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
        data <= residue_in[64*i +: 64];
      end

      assign residue[q][64*i +: 64] = data;
    end
  end

  assign capture = |capture_hit;

  // --------------------------------------------------------------------------
  // Segment select
  // --------------------------------------------------------------------------

  // Row data enters the flit FIFO at odd edges and residues at even edges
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
    end else if (res_push) begin
      push_count = 2'd1;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (res_push_queue == 3'(q)) begin
          push_first    = residue[q];
          free_count[q] = 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Captures rely on the store position of a second half
  a_store_position : assert property (@(posedge clk) disable iff (!rst_n)
    store_valid && store_half |-> wr_half[store_queue[QW-1:0]]
                                  && (wr_row[store_queue[QW-1:0]] == store_row));

  // A staged half only ever supplies a tail
  a_stage_tail : assert property (@(posedge clk) disable iff (!rst_n)
    s1_valid && hit_stage |-> !s1_push_h1);

  a_push_phase : assert property (@(posedge clk) disable iff (!rst_n)
    !(s3_valid && res_push));

  // A residue is set and cleared for one queue never at the same edge
  a_residue_order : assert property (@(posedge clk) disable iff (!rst_n)
    res_clear && s1_valid && s1_keep_h1 && (s1_queue == res_clear_queue) |-> 1'b0);

  // Reads use the macros only at odd edges
  a_read_phase : assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid |-> load_read);

  // A capture waits for exactly one row of its queue
  a_capture_single : assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> $onehot(capture_hit));

endmodule
