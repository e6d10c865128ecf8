// ============================================================================
// rx_filter.sv    Receive stream filter and sync flit capture
// ============================================================================

module rx_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  localparam int          GATE_SLICES  = 8;
  localparam int          GATE_BITS    = 512 / GATE_SLICES;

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

  logic in_exchange;

  assign in_exchange = in_flit_sync & in_payload[240];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_event  <= 1'b0;
      cnt_sync_rx <= 1'b0;
    end else begin
      sync_event  <= in_exchange;
      cnt_sync_rx <= in_flit_sync;
    end
  end

  // Peer times
  logic peer_tx_gclk;
  logic peer_rx_gclk;

  clock_gate u_peer_tx_gate (
    .clk     (clk),
    .en      (in_flit_sync | !rst_n),
    .test_en (scan_en),
    .gclk    (peer_tx_gclk)
  );

  clock_gate u_peer_rx_gate (
    .clk     (clk),
    .en      (in_flit_sync | !rst_n),
    .test_en (scan_en),
    .gclk    (peer_rx_gclk)
  );

  always_ff @(posedge peer_tx_gclk) begin
    if (!rst_n) begin
      peer_ok      <= 1'b0;
      peer_tx_time <= '0;
    end else begin
      peer_ok      <= 1'b1;
      peer_tx_time <= in_payload[79:0];
    end
  end

  // time_now in the cycle after the capture edge shows the time at that
  // edge, which is the receive stamp.
  always_ff @(posedge peer_rx_gclk) begin
    if (!rst_n) begin
      peer_rx_time <= '0;
    end else begin
      peer_rx_time <= time_now;
    end
  end

  // The servo takes the times with sync_event, when the peer registers hold
  // the same flit's TX_TIME and stamp
  assign sync_t1 = peer_tx_time;
  assign sync_t2 = peer_rx_time;

  // Peer stamps of the exchange
  logic sync_t3_gclk;
  logic sync_t4_gclk;

  clock_gate u_sync_t3_gate (
    .clk     (clk),
    .en      (in_exchange | !rst_n),
    .test_en (scan_en),
    .gclk    (sync_t3_gclk)
  );

  clock_gate u_sync_t4_gate (
    .clk     (clk),
    .en      (in_exchange | !rst_n),
    .test_en (scan_en),
    .gclk    (sync_t4_gclk)
  );

  always_ff @(posedge sync_t3_gclk) begin
    sync_t3 <= in_payload[159:80];
  end

  always_ff @(posedge sync_t4_gclk) begin
    sync_t4 <= in_payload[239:160];
  end

  // ==========================================================================
  // Register access to the stream table
  // ==========================================================================

  logic        access_pending;
  logic        access_write;
  logic [6:0]  access_handle;
  logic        access_word;
  logic [31:0] access_wdata;
  logic        access_read_share;
  logic        access_read_grant;
  logic        access_write_grant;
  logic        lookup_yield;
  logic        s2_header;
  logic        s3_header;
  logic [6:0]  s3_handle;
  logic        s4_first;
  logic        count_due;
  logic        count_yield;
  logic        count_merge;
  logic        count_write;
  logic        block_issue;

  // Lookups own the read port, and count updates and blocking writes the
  // write port. A register access takes the first cycle that none of them
  // needs. Well-formed frames leave every other cycle free. Of two headers in
  // consecutive cycles only the first is sure to be damaged, by one flit or by
  // the second sop, so the first gives up its port to a pending access and
  // the second keeps it.

  // The next flit is taken from phy_rx ahead of the input register, because
  // the first header's read is issued before the second header is captured.
  logic rx_next_header;

  assign rx_next_header = (phy_rx_kind == KIND_DATA) & phy_rx_sop;

  // A register read of the header's own entry shares the lookup's read
  assign access_read_share = in_header & (in_payload[25:19] == access_handle);
  assign access_read_grant = access_pending & ~access_write & (~in_header | access_read_share | rx_next_header);
  assign lookup_yield      = access_read_grant & in_header & ~access_read_share;

  // A header in stage 3 with a header behind it in stage 2 gives up its count
  // update to a pending register write. A write of the low word of its own
  // entry goes into the same table write instead, so that count is kept.
  assign count_yield = access_pending & access_write & s2_header & count_due;
  assign count_merge = count_yield & ~access_word & (access_handle == s3_handle);
  assign count_write = count_due & (~count_yield | count_merge);

  assign access_write_grant = access_pending & access_write & ~block_issue & (~count_due | count_yield);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (stt_req) begin
      access_pending <= 1'b1;
    end else if (access_read_grant | access_write_grant) begin
      access_pending <= 1'b0;
    end
  end

  logic access_gclk;

  clock_gate u_access_gate (
    .clk     (clk),
    .en      (stt_req | !rst_n),
    .test_en (scan_en),
    .gclk    (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    access_write  <= stt_write;
    access_handle <= stt_handle;
    access_word   <= stt_word;
    access_wdata  <= stt_wdata;
  end

  // ==========================================================================
  // Stage 1: header fields and table address
  // ==========================================================================

  logic         s1_flit_data;
  logic         s1_flit_sync;
  logic         s1_sop;
  logic         s1_eop;
  logic [5:0]   s1_empty;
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

  logic s1_header_gclk;

  clock_gate u_s1_header_gate (
    .clk     (clk),
    .en      (in_header | !rst_n),
    .test_en (scan_en),
    .gclk    (s1_header_gclk)
  );

  // The gate state sampled here is the one for the time at the capture edge
  always_ff @(posedge s1_header_gclk) begin
    s1_length <= in_payload[15:0];
    s1_gates  <= gates;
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
  logic       s1_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ren          <= 1'b0;
      table_rdata_ready  <= 1'b0;
      access_read_issued <= 1'b0;
      access_read_landed <= 1'b0;
      s1_skip            <= 1'b0;
    end else begin
      table_ren          <= in_header | access_read_grant;
      table_rdata_ready  <= table_ren;
      access_read_issued <= access_read_grant;
      access_read_landed <= access_read_issued;
      s1_skip            <= lookup_yield;
    end
  end

  always_ff @(posedge clk) begin
    if (in_header & ~lookup_yield) begin
      table_raddr <= in_payload[25:19];
    end else if (access_read_grant) begin
      table_raddr <= access_handle;
    end
  end

  // ==========================================================================
  // Stage 2: table read, segment count and length check
  // ==========================================================================

  logic        s1_length_ok;
  logic        s1_long;
  logic [4:0]  s1_segments;

  assign s1_length_ok = (s1_length >= MIN_LENGTH) && (s1_length <= MAX_LENGTH);
  assign s1_long      = (s1_length > MAX_LENGTH);
  assign s1_segments  = s1_length_ok ? s1_length[10:6] + {4'd0, |s1_length[5:0]} : MAX_SEGMENTS;

  logic         s2_flit_data;
  logic         s2_flit_sync;
  logic         s2_sop;
  logic         s2_eop;
  logic [5:0]   s2_empty;
  logic         s2_length_ok;
  logic         s2_long;
  logic [11:0]  s2_length;
  logic [4:0]   s2_segments;
  logic [5:0]   s2_tail_empty;
  logic [6:0]   s2_handle;
  logic [31:0]  s2_gates;
  logic         s2_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_flit_data <= 1'b0;
      s2_flit_sync <= 1'b0;
      s2_sop       <= 1'b0;
      s2_eop       <= 1'b0;
      s2_empty     <= '0;
      s2_skip      <= 1'b0;
    end else begin
      s2_flit_data <= s1_flit_data;
      s2_flit_sync <= s1_flit_sync;
      s2_sop       <= s1_sop;
      s2_eop       <= s1_eop;
      s2_empty     <= s1_empty;
      s2_skip      <= s1_skip;
    end
  end

  logic s2_header_gclk;

  clock_gate u_s2_header_gate (
    .clk     (clk),
    .en      (s1_header | !rst_n),
    .test_en (scan_en),
    .gclk    (s2_header_gclk)
  );

  // A length outside 80 to 1538 fails the filter, so 12 bits suffice for the
  // table compare. The read address still holds the header's handle here.
  always_ff @(posedge s2_header_gclk) begin
    s2_length_ok  <= s1_length_ok;
    s2_long       <= s1_long;
    s2_length     <= s1_length[11:0];
    s2_segments   <= s1_segments;
    s2_tail_empty <= 6'd0 - s1_length[5:0];
    s2_handle     <= table_raddr;
    s2_gates      <= s1_gates;
  end

  logic s2_continues;

  assign s2_header    = s2_flit_data & s2_sop;
  assign s2_continues = s2_flit_data & ~s2_sop;

  // ==========================================================================
  // Table write port and count history
  // ==========================================================================

  // update0 drives the write port, and update1 and update2 hold the two
  // writes before it. A lookup read on the edge of any of these writes or
  // earlier takes its count from them instead of the table, and BLOCKED
  // from any of them that sets it.
  logic        update0_enable;
  logic        update0_low;
  logic        update0_clear;
  logic        update0_high;
  logic        update0_block;
  logic [6:0]  update0_handle;
  logic [31:0] update0_value;
  logic [30:0] update0_low_value;
  logic        update1_count;
  logic        update1_block;
  logic [6:0]  update1_handle;
  logic [31:0] update1_value;
  logic [31:0] update2_value;

  logic [63:0] table_rdata;
  logic [63:0] table_wdata;
  logic [63:0] table_wmask;
  logic        table_wmask_blocked;

  // BLOCKED is written as 1 by a blocking write alone, and as 0 by a register
  // write of the low word with bit 31 at 1. A register write with bit 31 at 0
  // leaves it out of the mask.
  //
  // The low word has a register of its own, because a count update may
  // share this write with a register write of the low word.
  assign table_wmask_blocked = update0_block | (update0_low & update0_clear);
  assign table_wdata         = {update0_value, update0_block, update0_low_value};
  assign table_wmask         = {{32{update0_high}}, table_wmask_blocked, {31{update0_low}}};

  sram_128x64_2p u_stream_table (
    .clk   (clk),
    .ren   (table_ren),
    .raddr (table_raddr),
    .rdata (table_rdata),
    .wen   (update0_enable),
    .waddr (update0_handle),
    .wdata (table_wdata),
    .wmask (table_wmask)
  );

  // Matches against the writes that stage 3 will see as history, qualified
  // here so that the count select in stage 3 comes straight from registers.
  // The handle compares come from registers, and only the late grant and
  // discard are combined behind them.
  logic       s3_hit0;
  logic       s3_hit1;
  logic       s3_hit2;
  logic       s3_block_hit;

  // The header fields of stage 3 share this gate
  logic s3_header_gclk;

  clock_gate u_s3_header_gate (
    .clk     (clk),
    .en      (s2_header | !rst_n),
    .test_en (scan_en),
    .gclk    (s3_header_gclk)
  );

  always_ff @(posedge s3_header_gclk) begin
    s3_hit0 <= (access_write_grant & access_word & (access_handle == s2_handle))
             | (count_write & (s3_handle == s2_handle));
    s3_hit1 <= update0_enable & update0_high & (update0_handle == s2_handle);
    s3_hit2 <= update1_count & (update1_handle == s2_handle);
  end

  always_ff @(posedge s3_header_gclk) begin
    s3_block_hit <= (block_issue & (s3_handle == s2_handle))
                  | (update0_enable & update0_block & (update0_handle == s2_handle))
                  | (update1_block & (update1_handle == s2_handle));
  end

  // ==========================================================================
  // Stage 3: table data, filter compare and frame tracking
  // ==========================================================================

  logic         s3_flit_data;
  logic         s3_flit_sync;
  logic         s3_sop;
  logic         s3_eop;
  logic [5:0]   s3_empty;
  logic         s3_length_ok;
  logic         s3_long;
  logic [11:0]  s3_length;
  logic [4:0]   s3_segments;
  logic [5:0]   s3_tail_empty;
  logic [31:0]  s3_gates;
  logic         s3_skip;
  logic [63:0]  table_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_flit_data <= 1'b0;
      s3_flit_sync <= 1'b0;
      s3_sop       <= 1'b0;
      s3_eop       <= 1'b0;
      s3_empty     <= '0;
      s3_skip      <= 1'b0;
    end else begin
      s3_flit_data <= s2_flit_data;
      s3_flit_sync <= s2_flit_sync;
      s3_sop       <= s2_sop;
      s3_eop       <= s2_eop;
      s3_empty     <= s2_empty;
      s3_skip      <= s2_skip;
    end
  end

  always_ff @(posedge s3_header_gclk) begin
    s3_length_ok  <= s2_length_ok;
    s3_long       <= s2_long;
    s3_length     <= s2_length;
    s3_segments   <= s2_segments;
    s3_tail_empty <= s2_tail_empty;
    s3_handle     <= s2_handle;
    s3_gates      <= s2_gates;
  end

  logic table_data_gclk;

  clock_gate u_table_data_gate (
    .clk     (clk),
    .en      (table_rdata_ready | !rst_n),
    .test_en (scan_en),
    .gclk    (table_data_gclk)
  );

  always_ff @(posedge table_data_gclk) begin
    table_data <= table_rdata;
  end

  assign s3_header = s3_flit_data & s3_sop;
  assign stt_rdata = table_data;

  // Filter compare
  logic stream_blocked;
  logic stream_oversize;
  logic stream_block;
  logic stream_pass;
  logic stream_discard;

  assign stream_blocked  = table_data[31] | s3_block_hit;
  assign stream_oversize = s3_long | (s3_length_ok & (s3_length > table_data[11:0]));

  // A frame of a blocked stream sets no new block, so that each stream
  // takes the write port for blocking once until software clears it. A
  // header that gave its lookup to a register read has no table data and is
  // discarded without a count update or block.
  assign stream_block = ~s3_skip & table_data[29] & table_data[30] & ~stream_blocked & stream_oversize;

  assign stream_pass = ~s3_skip
                     & table_data[29]
                     & ~stream_blocked
                     & s3_length_ok
                     & (s3_length >= table_data[23:12])
                     & (s3_length <= table_data[11:0])
                     & s3_gates[table_data[28:24]];

  assign stream_discard = s3_header & ~stream_pass;
  assign count_due      = stream_discard & ~s3_skip;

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

  // Only the write enable of the table's write port is reset. A core reset
  // that is taken by some flops at its first edge and not by others then
  // leaves a write whole or absent, never a mix of two writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update0_enable <= 1'b0;
      update1_count  <= 1'b0;
      update1_block  <= 1'b0;
      stt_done       <= 1'b0;
    end else begin
      update0_enable <= access_write_grant | count_write | block_issue;
      update1_count  <= update0_enable & update0_high;
      update1_block  <= update0_enable & update0_block;
      stt_done       <= access_write_grant | access_read_landed;
    end
  end

  logic update0_gclk;

  clock_gate u_update0_gate (
    .clk     (clk),
    .en      (access_write_grant | count_write | block_issue),
    .test_en (scan_en),
    .gclk    (update0_gclk)
  );

  always_ff @(posedge update0_gclk) begin
    update0_low   <= access_write_grant & ~access_word;
    update0_high  <= (access_write_grant & access_word) | count_write;
    update0_block <= block_issue;
  end

  always_ff @(posedge update0_gclk) begin
    if (access_write_grant) begin
      update0_handle <= access_handle;
    end else begin
      update0_handle <= s3_handle;
    end
    update0_clear     <= access_wdata[31];
    update0_low_value <= access_wdata[30:0];
    if (access_write_grant & access_word) begin
      update0_value <= access_wdata;
    end else begin
      update0_value <= count_next;
    end
  end

  always_ff @(posedge clk) begin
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
  logic       frame_block;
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
  logic       block_expected;

  assign segment_in_frame    = s3_flit_data & (s3_sop | frame_open);
  assign segment_number      = s3_sop ? 5'd1 : frame_count + 5'd1;
  assign segments_expected   = s3_sop ? s3_segments : frame_segments;
  assign tail_empty_expected = s3_sop ? s3_tail_empty : frame_tail_empty;
  assign segment_last        = (segment_number == segments_expected);
  assign segment_end         = s3_eop | segment_last | ~next_continues;
  assign segment_error       = ~s3_eop | ~segment_last | (s3_empty != tail_empty_expected);
  assign segment_stray       = s3_flit_data & ~s3_sop & ~frame_open & ~frame_dropping;

  // A frame that its header marks for blocking blocks its stream only if it
  // ends as the header says, so a corrupted LENGTH costs one frame alone.
  assign block_expected = s3_sop ? stream_block : frame_block;
  assign block_issue    = segment_in_frame & segment_end & ~segment_error & block_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open     <= 1'b0;
      frame_dropping <= 1'b0;
    end else if (segment_in_frame) begin
      frame_open     <= ~segment_end;
      frame_dropping <= segment_last & ~s3_eop;
    end else if (s3_flit_data) begin
      if (s3_eop) begin
        frame_dropping <= 1'b0;
      end
    end else if (!s3_flit_sync) begin
      frame_open <= 1'b0;
    end
  end

  logic frame_gclk;

  clock_gate u_frame_gate (
    .clk     (clk),
    .en      (segment_in_frame | !rst_n),
    .test_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk) begin
    if (!rst_n) begin
      frame_count      <= '0;
      frame_segments   <= '0;
      frame_tail_empty <= '0;
      frame_block      <= 1'b0;
    end else begin
      frame_count      <= segment_number;
      frame_segments   <= segments_expected;
      frame_tail_empty <= tail_empty_expected;
      frame_block      <= block_expected;
    end
  end

  // ==========================================================================
  // Stage 4: decision
  // ==========================================================================

  logic         s4_segment;
  logic         s4_end;
  logic         s4_error;
  logic [5:0]   s4_empty;
  logic         s4_stray;
  logic         s4_pass;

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

  // ==========================================================================
  // Payload delay line
  // ==========================================================================

  // Each stage loads on the valid flit of the stage before it, through one
  // gate per 64-bit slice
  /* verilator lint_off MULTIDRIVEN */
  logic [511:0] s1_payload;
  logic [511:0] s2_payload;
  logic [511:0] s3_payload;
  logic [511:0] s4_payload;
  logic [511:0] s5_payload;
  logic [511:0] s6_payload;
  /* verilator lint_on MULTIDRIVEN */
  logic [5:0]   payload_load;

  assign payload_load = {s5_valid, s4_segment, s3_flit_data, s2_flit_data, s1_flit_data, in_flit_data};

  for (genvar slice = 0; slice < GATE_SLICES; slice++) begin : g_payload_slice
    logic [5:0] gclk;

    for (genvar stage = 0; stage < 6; stage++) begin : g_stage
      clock_gate u_gate (
        .clk     (clk),
        .en      (payload_load[stage] | !rst_n),
        .test_en (scan_en),
        .gclk    (gclk[stage])
      );
    end

    always_ff @(posedge gclk[0]) begin
      s1_payload[slice*GATE_BITS +: GATE_BITS] <= in_payload[slice*GATE_BITS +: GATE_BITS];
    end

    always_ff @(posedge gclk[1]) begin
      s2_payload[slice*GATE_BITS +: GATE_BITS] <= s1_payload[slice*GATE_BITS +: GATE_BITS];
    end

    always_ff @(posedge gclk[2]) begin
      s3_payload[slice*GATE_BITS +: GATE_BITS] <= s2_payload[slice*GATE_BITS +: GATE_BITS];
    end

    always_ff @(posedge gclk[3]) begin
      s4_payload[slice*GATE_BITS +: GATE_BITS] <= s3_payload[slice*GATE_BITS +: GATE_BITS];
    end

    always_ff @(posedge gclk[4]) begin
      s5_payload[slice*GATE_BITS +: GATE_BITS] <= s4_payload[slice*GATE_BITS +: GATE_BITS];
    end

    always_ff @(posedge gclk[5]) begin
      s6_payload[slice*GATE_BITS +: GATE_BITS] <= s5_payload[slice*GATE_BITS +: GATE_BITS];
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

  a_read_wait : assert property (@(posedge clk) disable iff (!rst_n)
    access_pending & ~access_write & ~access_read_grant |=> access_read_grant);

endmodule
