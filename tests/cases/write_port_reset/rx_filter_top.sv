// ============================================================================
// rx_filter_top.sv    Receive filter behind the core reset synchronizer
// ============================================================================

// Instance names match harmonium_tsb, so the flattened registers keep the
// names that the write-port check reports on the full design.
module rx_filter_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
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

  logic core_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  rx_filter u_rx_filter (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .*
  );

endmodule
