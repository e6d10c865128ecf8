// ============================================================================
// rx_filter.sv    Receive stream filter and sync flit capture
// ============================================================================

module rx_filter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   phy_rx_kind,
  input  logic [511:0] phy_rx_data,
  input  logic         phy_rx_sop,
  input  logic         phy_rx_eop,
  input  logic [5:0]   phy_rx_empty,

  output logic         sw_rx_valid,
  output logic [511:0] sw_rx_data,
  output logic         sw_rx_sop,
  output logic         sw_rx_eop,
  output logic [5:0]   sw_rx_empty,
  output logic         sw_rx_error,

  input  logic [31:0]  gates,
  input  logic [79:0]  time_now,

  input  logic         stt_req,
  input  logic         stt_write,
  input  logic [6:0]   stt_handle,
  input  logic         stt_word,
  input  logic [31:0]  stt_wdata,
  output logic         stt_done,
  output logic [63:0]  stt_rdata,

  output logic         sync_event,
  output logic [79:0]  sync_t1,
  output logic [79:0]  sync_t2,
  output logic [79:0]  sync_t3,
  output logic [79:0]  sync_t4,
  output logic [79:0]  peer_tx_time,
  output logic [79:0]  peer_rx_time,
  output logic         peer_ok,

  output logic         cnt_rx_frame,
  output logic         cnt_rx_discard,
  output logic         cnt_rx_error,
  output logic         cnt_sync_rx
);

  localparam logic [1:0]  KIND_DATA    = 2'd1;
  localparam logic [1:0]  KIND_SYNC    = 2'd2;

  localparam logic [15:0] MIN_LENGTH   = 16'd80;
  localparam logic [15:0] MAX_LENGTH   = 16'd1538;
  localparam logic [4:0]  MAX_SEGMENTS = 5'd25;

  localparam int          SLICES       = 16;
  localparam int          SLICE_BITS   = 512 / SLICES;

  // Registers named sN_ hold the flit captured N edges earlier. A segment
  // captured at edge E leaves the output register from edge E + 7.

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [1:0]   in_kind;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_empty;
  logic [511:0] in_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_kind  <= '0;
      in_sop   <= 1'b0;
      in_eop   <= 1'b0;
      in_empty <= '0;
    end else begin
      in_kind  <= phy_rx_kind;
      in_sop   <= phy_rx_sop;
      in_eop   <= phy_rx_eop;
      in_empty <= phy_rx_empty;
    end
  end

  always_ff @(posedge clk) begin
    in_payload <= phy_rx_data;
  end

  logic in_flit_data;
  logic in_flit_sync;
  logic in_header;
  logic in_continues;

  assign in_flit_data = (in_kind == KIND_DATA);
  assign in_flit_sync = (in_kind == KIND_SYNC);
  assign in_header    = in_flit_data & in_sop;
  assign in_continues = in_flit_data & ~in_sop;

  // ==========================================================================
  // Sync flit capture
  // ==========================================================================

  // time_now in the cycle after the capture edge shows the time at that
  // edge, which is the receive stamp.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_event   <= 1'b0;
      cnt_sync_rx  <= 1'b0;
      peer_ok      <= 1'b0;
      peer_tx_time <= '0;
      peer_rx_time <= '0;
    end else begin
      sync_event  <= in_flit_sync & in_payload[240];
      cnt_sync_rx <= in_flit_sync;
      if (in_flit_sync) begin
        peer_ok      <= 1'b1;
        peer_tx_time <= in_payload[79:0];
        peer_rx_time <= time_now;
      end
    end
  end

  // The servo takes the times with sync_event, when the peer registers hold
  // the same flit's TX_TIME and stamp
  assign sync_t1 = peer_tx_time;
  assign sync_t2 = peer_rx_time;

  always_ff @(posedge clk) begin
    if (in_flit_sync & in_payload[240]) begin
      sync_t3 <= in_payload[159:80];
      sync_t4 <= in_payload[239:160];
    end
  end

  // ==========================================================================
  // Register access to the stream table
  // ==========================================================================

  logic        access_pending;
  logic        access_write;
  logic [6:0]  access_handle;
  logic        access_word;
  logic [31:0] access_wdata;
  logic        access_read_grant;
  logic        access_write_grant;
  logic        s3_header;

  // Lookups own the read port and count updates the write port. A register
  // access takes the first cycle that neither needs, which is at most one
  // cycle away while headers are two or more flits apart.
  assign access_read_grant  = access_pending & ~access_write & ~in_header;
  assign access_write_grant = access_pending & access_write & ~s3_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (stt_req) begin
      access_pending <= 1'b1;
    end else if (access_read_grant | access_write_grant) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stt_req) begin
      access_write  <= stt_write;
      access_handle <= stt_handle;
      access_word   <= stt_word;
      access_wdata  <= stt_wdata;
    end
  end

  // ==========================================================================
  // Stage 1: header fields and table address
  // ==========================================================================

  logic         s1_flit_data;
  logic         s1_flit_sync;
  logic         s1_sop;
  logic         s1_eop;
  logic [5:0]   s1_empty;
  logic [511:0] s1_payload;
  logic [15:0]  s1_length;
  logic [31:0]  s1_gates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_flit_data <= 1'b0;
      s1_flit_sync <= 1'b0;
      s1_sop       <= 1'b0;
      s1_eop       <= 1'b0;
      s1_empty     <= '0;
    end else begin
      s1_flit_data <= in_flit_data;
      s1_flit_sync <= in_flit_sync;
      s1_sop       <= in_sop;
      s1_eop       <= in_eop;
      s1_empty     <= in_empty;
    end
  end

  // The gate state sampled here is the one for the time at the capture edge
  always_ff @(posedge clk) begin
    if (in_flit_data) begin
      s1_payload <= in_payload;
    end
    if (in_header) begin
      s1_length <= in_payload[15:0];
      s1_gates  <= gates;
    end
  end

  logic s1_header;
  logic s1_continues;

  assign s1_header    = s1_flit_data & s1_sop;
  assign s1_continues = s1_flit_data & ~s1_sop;

  // Table read port
  logic       table_ren;
  logic [6:0] table_raddr;
  logic       table_rdata_ready;
  logic       access_read_issued;
  logic       access_read_landed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ren          <= 1'b0;
      table_rdata_ready  <= 1'b0;
      access_read_issued <= 1'b0;
      access_read_landed <= 1'b0;
    end else begin
      table_ren          <= in_header | access_read_grant;
      table_rdata_ready  <= table_ren;
      access_read_issued <= access_read_grant;
      access_read_landed <= access_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (in_header) begin
      table_raddr <= in_payload[25:19];
    end else if (access_read_grant) begin
      table_raddr <= access_handle;
    end
  end

  // ==========================================================================
  // Stage 2: table read, segment count and length check
  // ==========================================================================

  logic        s1_length_ok;
  logic [4:0]  s1_segments;

  assign s1_length_ok = (s1_length >= MIN_LENGTH) && (s1_length <= MAX_LENGTH);
  assign s1_segments  = s1_length_ok ? s1_length[10:6] + {4'd0, |s1_length[5:0]} : MAX_SEGMENTS;

  logic         s2_flit_data;
  logic         s2_flit_sync;
  logic         s2_sop;
  logic         s2_eop;
  logic [5:0]   s2_empty;
  logic [511:0] s2_payload;
  logic         s2_length_ok;
  logic [11:0]  s2_length;
  logic [4:0]   s2_segments;
  logic [5:0]   s2_tail_empty;
  logic [6:0]   s2_handle;
  logic [31:0]  s2_gates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_flit_data <= 1'b0;
      s2_flit_sync <= 1'b0;
      s2_sop       <= 1'b0;
      s2_eop       <= 1'b0;
      s2_empty     <= '0;
    end else begin
      s2_flit_data <= s1_flit_data;
      s2_flit_sync <= s1_flit_sync;
      s2_sop       <= s1_sop;
      s2_eop       <= s1_eop;
      s2_empty     <= s1_empty;
    end
  end

  // A length outside 80 to 1538 fails the filter, so 12 bits suffice for the
  // table compare. The read address still holds the header's handle here.
  always_ff @(posedge clk) begin
    if (s1_flit_data) begin
      s2_payload <= s1_payload;
    end
    if (s1_header) begin
      s2_length_ok  <= s1_length_ok;
      s2_length     <= s1_length[11:0];
      s2_segments   <= s1_segments;
      s2_tail_empty <= 6'd0 - s1_length[5:0];
      s2_handle     <= table_raddr;
      s2_gates      <= s1_gates;
    end
  end

  logic s2_header;
  logic s2_continues;

  assign s2_header    = s2_flit_data & s2_sop;
  assign s2_continues = s2_flit_data & ~s2_sop;

  // ==========================================================================
  // Table write port and count history
  // ==========================================================================

  // update0 drives the write port, and update1 and update2 hold the two
  // writes before it. A lookup read on the edge of any of these writes or
  // earlier takes its count from them instead of the table.
  logic        update0_enable;
  logic        update0_high;
  logic [6:0]  update0_handle;
  logic [31:0] update0_value;
  logic        update1_count;
  logic [6:0]  update1_handle;
  logic [31:0] update1_value;
  logic [31:0] update2_value;

  logic [63:0] table_rdata;

  sram_128x64_2p u_stream_table (
    .clk   (clk),
    .ren   (table_ren),
    .raddr (table_raddr),
    .rdata (table_rdata),
    .wen   (update0_enable),
    .waddr (update0_handle),
    .wdata ({update0_value, update0_value}),
    .wmask ({{32{update0_high}}, {32{~update0_high}}})
  );

  // Matches against the writes that stage 3 will see as history, qualified
  // here so that the count select in stage 3 comes straight from registers
  logic       next_update_count;
  logic [6:0] next_update_handle;
  logic [6:0] s3_handle;
  logic       s3_hit0;
  logic       s3_hit1;
  logic       s3_hit2;
  logic       stream_discard;

  assign next_update_count  = (access_write_grant & access_word) | stream_discard;
  assign next_update_handle = access_write_grant ? access_handle : s3_handle;

  always_ff @(posedge clk) begin
    if (s2_header) begin
      s3_hit0 <= next_update_count & (next_update_handle == s2_handle);
      s3_hit1 <= update0_enable & update0_high & (update0_handle == s2_handle);
      s3_hit2 <= update1_count & (update1_handle == s2_handle);
    end
  end

  // ==========================================================================
  // Stage 3: table data, filter compare and frame tracking
  // ==========================================================================

  logic         s3_flit_data;
  logic         s3_flit_sync;
  logic         s3_sop;
  logic         s3_eop;
  logic [5:0]   s3_empty;
  logic [511:0] s3_payload;
  logic         s3_length_ok;
  logic [11:0]  s3_length;
  logic [4:0]   s3_segments;
  logic [5:0]   s3_tail_empty;
  logic [31:0]  s3_gates;
  logic [63:0]  table_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_flit_data <= 1'b0;
      s3_flit_sync <= 1'b0;
      s3_sop       <= 1'b0;
      s3_eop       <= 1'b0;
      s3_empty     <= '0;
    end else begin
      s3_flit_data <= s2_flit_data;
      s3_flit_sync <= s2_flit_sync;
      s3_sop       <= s2_sop;
      s3_eop       <= s2_eop;
      s3_empty     <= s2_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_flit_data) begin
      s3_payload <= s2_payload;
    end
    if (s2_header) begin
      s3_length_ok  <= s2_length_ok;
      s3_length     <= s2_length;
      s3_segments   <= s2_segments;
      s3_tail_empty <= s2_tail_empty;
      s3_handle     <= s2_handle;
      s3_gates      <= s2_gates;
    end
    if (table_rdata_ready) begin
      table_data <= table_rdata;
    end
  end

  assign s3_header = s3_flit_data & s3_sop;
  assign stt_rdata = table_data;

  // Filter compare
  logic stream_pass;

  assign stream_pass = table_data[29]
                     & s3_length_ok
                     & (s3_length >= table_data[23:12])
                     & (s3_length <= table_data[11:0])
                     & s3_gates[table_data[28:24]];

  assign stream_discard = s3_header & ~stream_pass;

  // Discard count, one more than the latest write of the same handle. Each
  // candidate is incremented before the select to keep the adder off the
  // select path.
  logic [31:0] count_next;

  always_comb begin
    if (s3_hit0) begin
      count_next = update0_value + 32'd1;
    end else if (s3_hit1) begin
      count_next = update1_value + 32'd1;
    end else if (s3_hit2) begin
      count_next = update2_value + 32'd1;
    end else begin
      count_next = table_data[63:32] + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update0_enable <= 1'b0;
      update0_high   <= 1'b0;
      update1_count  <= 1'b0;
      stt_done       <= 1'b0;
    end else begin
      update0_enable <= access_write_grant | stream_discard;
      update0_high   <= ~access_write_grant | access_word;
      update1_count  <= update0_enable & update0_high;
      stt_done       <= access_write_grant | access_read_landed;
    end
  end

  always_ff @(posedge clk) begin
    if (access_write_grant) begin
      update0_handle <= access_handle;
      update0_value  <= access_wdata;
    end else if (stream_discard) begin
      update0_handle <= s3_handle;
      update0_value  <= count_next;
    end
    update1_handle <= update0_handle;
    update1_value  <= update0_value;
    update2_value  <= update1_value;
  end

  // Frame tracking. The end of a segment is decided by the next flit that is
  // not a sync flit, seen up to three flits ahead. A frame interrupted by
  // three or more sync flits in a row is ended with an error before them.
  // After a frame is cut at its last segment, its remaining segments are
  // dropped up to their eop, across idle flits, or up to the next sop.
  logic next_continues;

  always_comb begin
    if (!s2_flit_sync) begin
      next_continues = s2_continues;
    end else if (!s1_flit_sync) begin
      next_continues = s1_continues;
    end else if (!in_flit_sync) begin
      next_continues = in_continues;
    end else begin
      next_continues = 1'b0;
    end
  end

  logic       frame_open;
  logic       frame_dropping;
  logic [4:0] frame_count;
  logic [4:0] frame_segments;
  logic [5:0] frame_tail_empty;

  logic       segment_in_frame;
  logic [4:0] segment_number;
  logic [4:0] segments_expected;
  logic [5:0] tail_empty_expected;
  logic       segment_last;
  logic       segment_end;
  logic       segment_error;
  logic       segment_stray;

  assign segment_in_frame    = s3_flit_data & (s3_sop | frame_open);
  assign segment_number      = s3_sop ? 5'd1 : frame_count + 5'd1;
  assign segments_expected   = s3_sop ? s3_segments : frame_segments;
  assign tail_empty_expected = s3_sop ? s3_tail_empty : frame_tail_empty;
  assign segment_last        = (segment_number == segments_expected);
  assign segment_end         = s3_eop | segment_last | ~next_continues;
  assign segment_error       = ~s3_eop | ~segment_last | (s3_empty != tail_empty_expected);
  assign segment_stray       = s3_flit_data & ~s3_sop & ~frame_open & ~frame_dropping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open       <= 1'b0;
      frame_dropping   <= 1'b0;
      frame_count      <= '0;
      frame_segments   <= '0;
      frame_tail_empty <= '0;
    end else if (segment_in_frame) begin
      frame_open       <= ~segment_end;
      frame_dropping   <= segment_last & ~s3_eop;
      frame_count      <= segment_number;
      frame_segments   <= segments_expected;
      frame_tail_empty <= tail_empty_expected;
    end else if (s3_flit_data) begin
      if (s3_eop) begin
        frame_dropping <= 1'b0;
      end
    end else if (!s3_flit_sync) begin
      frame_open <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 4: decision
  // ==========================================================================

  logic         s4_segment;
  logic         s4_first;
  logic         s4_end;
  logic         s4_error;
  logic [5:0]   s4_empty;
  logic         s4_stray;
  logic         s4_pass;
  logic [511:0] s4_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_segment     <= 1'b0;
      s4_first       <= 1'b0;
      s4_end         <= 1'b0;
      s4_error       <= 1'b0;
      s4_empty       <= '0;
      s4_stray       <= 1'b0;
      s4_pass        <= 1'b0;
      cnt_rx_discard <= 1'b0;
    end else begin
      s4_segment     <= segment_in_frame;
      s4_first       <= s3_header;
      s4_end         <= segment_in_frame & segment_end;
      s4_error       <= segment_in_frame & segment_end & segment_error;
      s4_empty       <= (segment_in_frame & s3_eop) ? s3_empty : '0;
      s4_stray       <= segment_stray;
      s4_pass        <= stream_pass;
      cnt_rx_discard <= stream_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_flit_data) begin
      s4_payload <= s3_payload;
    end
  end

  // Later segments follow the decision taken on their header
  logic frame_pass;
  logic segment_pass;

  assign segment_pass = s4_first ? s4_pass : frame_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pass <= 1'b0;
    end else if (s4_first) begin
      frame_pass <= s4_pass;
    end
  end

  // ==========================================================================
  // Stage 5: segment outcome and counts
  // ==========================================================================

  logic         s5_valid;
  logic         s5_sop;
  logic         s5_eop;
  logic         s5_error;
  logic [5:0]   s5_empty;
  logic [511:0] s5_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid     <= 1'b0;
      s5_sop       <= 1'b0;
      s5_eop       <= 1'b0;
      s5_error     <= 1'b0;
      s5_empty     <= '0;
      cnt_rx_frame <= 1'b0;
      cnt_rx_error <= 1'b0;
    end else begin
      s5_valid     <= s4_segment & segment_pass;
      s5_sop       <= s4_first & s4_pass;
      s5_eop       <= s4_end & segment_pass;
      s5_error     <= s4_error & segment_pass;
      s5_empty     <= segment_pass ? s4_empty : '0;
      cnt_rx_frame <= s4_end & ~s4_error & segment_pass;
      cnt_rx_error <= (s4_error & segment_pass) | s4_stray;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_segment) begin
      s5_payload <= s4_payload;
    end
  end

  // ==========================================================================
  // Stage 6: decision fan-out to the slices
  // ==========================================================================

  // One copy of the valid bit per 32-bit slice, placed beside the output
  // register. Synthesis must keep the copies apart.
  logic               s6_valid;
  logic               s6_sop;
  logic               s6_eop;
  logic               s6_error;
  logic [5:0]         s6_empty;
  logic [SLICES-1:0]  s6_slice_valid;
  logic [511:0]       s6_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid       <= 1'b0;
      s6_sop         <= 1'b0;
      s6_eop         <= 1'b0;
      s6_error       <= 1'b0;
      s6_empty       <= '0;
      s6_slice_valid <= '0;
    end else begin
      s6_valid       <= s5_valid;
      s6_sop         <= s5_sop;
      s6_eop         <= s5_eop;
      s6_error       <= s5_error;
      s6_empty       <= s5_empty;
      s6_slice_valid <= {SLICES{s5_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_payload <= s5_payload;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_rx_valid <= 1'b0;
      sw_rx_sop   <= 1'b0;
      sw_rx_eop   <= 1'b0;
      sw_rx_error <= 1'b0;
      sw_rx_empty <= '0;
    end else begin
      sw_rx_valid <= s6_valid;
      sw_rx_sop   <= s6_sop;
      sw_rx_eop   <= s6_eop;
      sw_rx_error <= s6_error;
      sw_rx_empty <= s6_empty;
    end
  end

  logic [511:0] s6_payload_masked;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_output_slice
    assign s6_payload_masked[slice*SLICE_BITS +: SLICE_BITS] =
      s6_payload[slice*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{s6_slice_valid[slice]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_rx_data <= '0;
    end else begin
      sw_rx_data <= s6_payload_masked;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_one_access : assert property (@(posedge clk) disable iff (!rst_n)
    stt_req |-> !access_pending);

endmodule
