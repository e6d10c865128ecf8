// ============================================================================
// tod_port.sv    Time-of-day snapshot and pulse per second
// ============================================================================

module tod_port (
  input  logic        clk_tod,
  input  logic        tod_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        tod_req,
  input  logic [79:0] tod_time,
  output logic        tod_ack,
  input  logic        tod_pps,

  output logic        pps_event,
  output logic [79:0] pps_time,
  output logic        pps_time_valid
);

  // --------------------------------------------------------------------------
  // clk_tod side
  // --------------------------------------------------------------------------

  logic [79:0] snapshot;
  logic        xfer_req;
  logic        xfer_ack;
  logic        xfer_ack_sync;
  logic        pps_sample;
  logic        tod_alive;
  logic        take;

  sync_cell u_ack_sync (
    .clk   (clk_tod),
    .rst_n (tod_rst_n),
    .d     (xfer_ack),
    .q     (xfer_ack_sync)
  );

  // A new snapshot is taken only once the previous hand-off has fully closed
  assign take = tod_req && !tod_ack && !xfer_req && !xfer_ack_sync;

  always_ff @(posedge clk_tod) begin
    if (!tod_rst_n) begin
      tod_ack    <= 1'b0;
      xfer_req   <= 1'b0;
      pps_sample <= 1'b0;
      tod_alive  <= 1'b0;
    end else begin
      tod_alive  <= 1'b1;
      pps_sample <= tod_pps;

      if (take) begin
        tod_ack <= 1'b1;
      end else if (!tod_req) begin
        tod_ack <= 1'b0;
      end

      if (take) begin
        xfer_req <= 1'b1;
      end else if (xfer_ack_sync) begin
        xfer_req <= 1'b0;
      end
    end
  end

  logic snapshot_gclk;

  clock_gate u_snapshot_gate (
    .clk     (clk_tod),
    .en      (take | !tod_rst_n),
    .test_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    snapshot <= tod_time;
  end

  // --------------------------------------------------------------------------
  // clk_core side
  // --------------------------------------------------------------------------

  logic xfer_req_sync;
  logic tod_alive_sync;
  logic pps_sync;
  logic pps_last;
  logic capture;

  sync_cell u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (xfer_req),
    .q     (xfer_req_sync)
  );

  sync_cell u_alive_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (tod_alive),
    .q     (tod_alive_sync)
  );

  sync_cell u_pps_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (pps_sample),
    .q     (pps_sync)
  );

  assign capture   = xfer_req_sync && !xfer_ack;
  assign pps_event = pps_sync && !pps_last;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      xfer_ack       <= 1'b0;
      pps_last       <= 1'b0;
      pps_time_valid <= 1'b0;
    end else begin
      xfer_ack <= xfer_req_sync;
      pps_last <= pps_sync;

      // A reset of clk_tod drops the held snapshot
      if (!tod_alive_sync) begin
        pps_time_valid <= 1'b0;
      end else if (capture) begin
        pps_time_valid <= 1'b1;
      end else if (pps_event) begin
        pps_time_valid <= 1'b0;
      end
    end
  end

  // Held data, stable while xfer_req_sync is high
  logic pps_time_gclk;

  clock_gate u_pps_time_gate (
    .clk     (clk_core),
    .en      (capture | !core_rst_n),
    .test_en (scan_en),
    .gclk    (pps_time_gclk)
  );

  always_ff @(posedge pps_time_gclk) begin
    pps_time <= snapshot;
  end

endmodule
