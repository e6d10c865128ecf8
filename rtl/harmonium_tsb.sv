// ============================================================================
// harmonium_tsb.sv    Time-synchronized die-to-die bridge, top level
// ============================================================================

module harmonium_tsb #(
  parameter int NUM_QUEUES = 4
) (
  // Clocks and resets
  input  logic                     clk_core,
  input  logic                     clk_reg,
  input  logic                     clk_tod,
  input  logic                     rst_core_n,
  input  logic                     rst_reg_n,
  input  logic                     rst_tod_n,

  // Switch pipeline, transmit direction
  input  logic                     sw_tx_valid,
  output logic                     sw_tx_ready,
  input  logic [511:0]             sw_tx_data,
  input  logic                     sw_tx_sop,
  input  logic                     sw_tx_eop,
  input  logic [5:0]               sw_tx_empty,
  output logic                     sw_tx_credit_valid,
  output logic [2:0]               sw_tx_credit_queue,

  // Switch pipeline, receive direction
  output logic                     sw_rx_valid,
  output logic [511:0]             sw_rx_data,
  output logic                     sw_rx_sop,
  output logic                     sw_rx_eop,
  output logic [5:0]               sw_rx_empty,
  output logic                     sw_rx_error,

  // PHY, transmit direction
  output logic [1:0]               phy_tx_kind,
  output logic [511:0]             phy_tx_data,
  output logic                     phy_tx_sop,
  output logic                     phy_tx_eop,
  output logic [5:0]               phy_tx_empty,

  // PHY, receive direction
  input  logic [1:0]               phy_rx_kind,
  input  logic [511:0]             phy_rx_data,
  input  logic                     phy_rx_sop,
  input  logic                     phy_rx_eop,
  input  logic [5:0]               phy_rx_empty,

  // Register port
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic                     reg_err,
  output logic [31:0]              reg_rdata,

  // Time-of-day port
  input  logic                     tod_req,
  input  logic [79:0]              tod_time,
  output logic                     tod_ack,
  input  logic                     tod_pps,

  // Scan
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [19:0]              scan_in,
  output logic [19:0]              scan_out
);

  // Look-ahead of the egress walker in ns, shared with the scheduler
  localparam int TX_LEAD = 40;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic reg_rst_n;
  logic tod_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  reset_sync u_tod_reset_sync (
    .clk       (clk_tod),
    .rst_in_n  (rst_tod_n),
    .rst_out_n (tod_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register port and register bank
  // --------------------------------------------------------------------------

  logic        core_req;
  logic        core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_err;

  reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .reg_rst_n    (reg_rst_n),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rst_core_n   (rst_core_n),
    .rst_tod_n    (rst_tod_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .core_req     (core_req),
    .core_write   (core_write),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_done    (core_done),
    .core_rdata   (core_rdata),
    .core_err     (core_err)
  );

  logic        tx_sched_en;
  logic        rx_sched_en;
  logic        servo_en;
  logic        role_slave;
  logic        sync_en;
  logic [15:0] sync_interval;

  logic [63:0] tx_admin_base;
  logic [31:0] tx_admin_cycle;
  logic [8:0]  tx_admin_length;
  logic [63:0] tx_swap_time;
  logic        tx_swap_req;
  logic        tx_swap_pending;
  logic        tx_running;
  logic [63:0] tx_oper_base;
  logic [31:0] tx_oper_cycle;
  logic [8:0]  tx_oper_length;

  logic [63:0] rx_admin_base;
  logic [31:0] rx_admin_cycle;
  logic [8:0]  rx_admin_length;
  logic [63:0] rx_swap_time;
  logic        rx_swap_req;
  logic        rx_swap_pending;
  logic        rx_running;
  logic [63:0] rx_oper_base;
  logic [31:0] rx_oper_cycle;
  logic [8:0]  rx_oper_length;

  logic        trim_write;
  logic [31:0] trim_wdata;
  logic [31:0] rate_trim;
  logic        trim_update;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [31:0] step_threshold;
  logic [31:0] offset_ns;
  logic [31:0] path_delay_ns;
  logic        time_valid;
  logic [79:0] time_now;
  logic [15:0] time_fine;
  logic        time_jump;

  logic        cnt_tx_frame;
  logic        cnt_tx_drop;
  logic        cnt_tx_length_error;
  logic        cnt_rx_frame;
  logic        cnt_rx_discard;
  logic        cnt_rx_error;
  logic        cnt_sync_tx;
  logic        cnt_sync_rx;
  logic        cnt_time_step;

  logic        txl_req;
  logic        txl_write;
  logic [7:0]  txl_addr;
  logic [31:0] txl_wdata;
  logic        txl_done;
  logic [31:0] txl_rdata;

  logic        rxl_req;
  logic        rxl_write;
  logic [7:0]  rxl_addr;
  logic [63:0] rxl_wdata;
  logic        rxl_done;
  logic [63:0] rxl_rdata;

  logic        stt_req;
  logic        stt_write;
  logic [6:0]  stt_handle;
  logic        stt_word;
  logic [31:0] stt_wdata;
  logic        stt_done;
  logic [63:0] stt_rdata;

  reg_bank #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_reg_bank (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .req                 (core_req),
    .write               (core_write),
    .addr                (core_addr),
    .wdata               (core_wdata),
    .done                (core_done),
    .rdata               (core_rdata),
    .err                 (core_err),
    .tx_sched_en         (tx_sched_en),
    .rx_sched_en         (rx_sched_en),
    .servo_en            (servo_en),
    .role_slave          (role_slave),
    .sync_en             (sync_en),
    .sync_interval       (sync_interval),
    .tx_admin_base       (tx_admin_base),
    .tx_admin_cycle      (tx_admin_cycle),
    .tx_admin_length     (tx_admin_length),
    .tx_swap_time        (tx_swap_time),
    .tx_swap_req         (tx_swap_req),
    .tx_swap_pending     (tx_swap_pending),
    .tx_running          (tx_running),
    .tx_oper_base        (tx_oper_base),
    .tx_oper_cycle       (tx_oper_cycle),
    .tx_oper_length      (tx_oper_length),
    .rx_admin_base       (rx_admin_base),
    .rx_admin_cycle      (rx_admin_cycle),
    .rx_admin_length     (rx_admin_length),
    .rx_swap_time        (rx_swap_time),
    .rx_swap_req         (rx_swap_req),
    .rx_swap_pending     (rx_swap_pending),
    .rx_running          (rx_running),
    .rx_oper_base        (rx_oper_base),
    .rx_oper_cycle       (rx_oper_cycle),
    .rx_oper_length      (rx_oper_length),
    .trim_write          (trim_write),
    .trim_wdata          (trim_wdata),
    .rate_trim           (rate_trim),
    .kp_shift            (kp_shift),
    .ki_shift            (ki_shift),
    .step_threshold      (step_threshold),
    .offset_ns           (offset_ns),
    .path_delay_ns       (path_delay_ns),
    .time_valid          (time_valid),
    .time_now            (time_now),
    .cnt_tx_frame        (cnt_tx_frame),
    .cnt_tx_drop         (cnt_tx_drop),
    .cnt_tx_length_error (cnt_tx_length_error),
    .cnt_rx_frame        (cnt_rx_frame),
    .cnt_rx_discard      (cnt_rx_discard),
    .cnt_rx_error        (cnt_rx_error),
    .cnt_sync_tx         (cnt_sync_tx),
    .cnt_sync_rx         (cnt_sync_rx),
    .cnt_time_step       (cnt_time_step),
    .txl_req             (txl_req),
    .txl_write           (txl_write),
    .txl_addr            (txl_addr),
    .txl_wdata           (txl_wdata),
    .txl_done            (txl_done),
    .txl_rdata           (txl_rdata),
    .rxl_req             (rxl_req),
    .rxl_write           (rxl_write),
    .rxl_addr            (rxl_addr),
    .rxl_wdata           (rxl_wdata),
    .rxl_done            (rxl_done),
    .rxl_rdata           (rxl_rdata),
    .stt_req             (stt_req),
    .stt_write           (stt_write),
    .stt_handle          (stt_handle),
    .stt_word            (stt_word),
    .stt_wdata           (stt_wdata),
    .stt_done            (stt_done),
    .stt_rdata           (stt_rdata)
  );

  // --------------------------------------------------------------------------
  // Time of day and time servo
  // --------------------------------------------------------------------------

  logic        pps_event;
  logic [79:0] pps_time;
  logic        pps_time_valid;

  tod_port u_tod_port (
    .clk_tod        (clk_tod),
    .tod_rst_n      (tod_rst_n),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .tod_req        (tod_req),
    .tod_time       (tod_time),
    .tod_ack        (tod_ack),
    .tod_pps        (tod_pps),
    .pps_event      (pps_event),
    .pps_time       (pps_time),
    .pps_time_valid (pps_time_valid)
  );

  logic        sync_event;
  logic [79:0] sync_t1;
  logic [79:0] sync_t2;
  logic [79:0] sync_t3;
  logic [79:0] sync_t4;

  time_servo u_time_servo (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .servo_en       (servo_en),
    .role_slave     (role_slave),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .step_threshold (step_threshold),
    .trim_write     (trim_write),
    .trim_wdata     (trim_wdata),
    .pps_event      (pps_event),
    .pps_time       (pps_time),
    .pps_time_valid (pps_time_valid),
    .sync_event     (sync_event),
    .sync_t1        (sync_t1),
    .sync_t2        (sync_t2),
    .sync_t3        (sync_t3),
    .sync_t4        (sync_t4),
    .time_now       (time_now),
    .time_fine      (time_fine),
    .time_jump      (time_jump),
    .time_valid     (time_valid),
    .rate_trim      (rate_trim),
    .trim_update    (trim_update),
    .offset_ns      (offset_ns),
    .path_delay_ns  (path_delay_ns),
    .cnt_time_step  (cnt_time_step)
  );

  // --------------------------------------------------------------------------
  // Gate lists
  // --------------------------------------------------------------------------

  logic [7:0]  tx_gates;
  logic        tx_gates_flush;
  logic [31:0] rx_gates;
  logic        rx_gates_flush;

  gate_list_walker #(
    .GATES      (8),
    .ENTRY_BITS (32),
    .LEAD       (TX_LEAD)
  ) u_tx_walker (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_now     (time_now),
    .time_fine    (time_fine),
    .rate_trim    (rate_trim),
    .trim_update  (trim_update),
    .time_jump    (time_jump),
    .sched_en     (tx_sched_en),
    .admin_base   (tx_admin_base),
    .admin_cycle  (tx_admin_cycle),
    .admin_length (tx_admin_length),
    .swap_time    (tx_swap_time),
    .swap_req     (tx_swap_req),
    .swap_pending (tx_swap_pending),
    .running      (tx_running),
    .oper_base    (tx_oper_base),
    .oper_cycle   (tx_oper_cycle),
    .oper_length  (tx_oper_length),
    .mem_req      (txl_req),
    .mem_write    (txl_write),
    .mem_addr     (txl_addr),
    .mem_wdata    (txl_wdata),
    .mem_done     (txl_done),
    .mem_rdata    (txl_rdata),
    .gates        (tx_gates),
    .gates_flush  (tx_gates_flush)
  );

  gate_list_walker #(
    .GATES      (32),
    .ENTRY_BITS (64),
    .LEAD       (0)
  ) u_rx_walker (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .time_now     (time_now),
    .time_fine    (time_fine),
    .rate_trim    (rate_trim),
    .trim_update  (trim_update),
    .time_jump    (time_jump),
    .sched_en     (rx_sched_en),
    .admin_base   (rx_admin_base),
    .admin_cycle  (rx_admin_cycle),
    .admin_length (rx_admin_length),
    .swap_time    (rx_swap_time),
    .swap_req     (rx_swap_req),
    .swap_pending (rx_swap_pending),
    .running      (rx_running),
    .oper_base    (rx_oper_base),
    .oper_cycle   (rx_oper_cycle),
    .oper_length  (rx_oper_length),
    .mem_req      (rxl_req),
    .mem_write    (rxl_write),
    .mem_addr     (rxl_addr),
    .mem_wdata    (rxl_wdata),
    .mem_done     (rxl_done),
    .mem_rdata    (rxl_rdata),
    .gates        (rx_gates),
    .gates_flush  (rx_gates_flush)
  );

  // --------------------------------------------------------------------------
  // Transmit path
  // --------------------------------------------------------------------------

  logic [79:0] peer_tx_time;
  logic [79:0] peer_rx_time;
  logic        peer_ok;

  transmit_path #(
    .NUM_QUEUES (NUM_QUEUES),
    .LEAD       (TX_LEAD)
  ) u_transmit_path (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .sw_tx_valid         (sw_tx_valid),
    .sw_tx_ready         (sw_tx_ready),
    .sw_tx_data          (sw_tx_data),
    .sw_tx_sop           (sw_tx_sop),
    .sw_tx_eop           (sw_tx_eop),
    .sw_tx_empty         (sw_tx_empty),
    .sw_tx_credit_valid  (sw_tx_credit_valid),
    .sw_tx_credit_queue  (sw_tx_credit_queue),
    .phy_tx_kind         (phy_tx_kind),
    .phy_tx_data         (phy_tx_data),
    .phy_tx_sop          (phy_tx_sop),
    .phy_tx_eop          (phy_tx_eop),
    .phy_tx_empty        (phy_tx_empty),
    .gates_ahead         (tx_gates),
    .gates_flush         (tx_gates_flush),
    .time_now            (time_now),
    .peer_tx_time        (peer_tx_time),
    .peer_rx_time        (peer_rx_time),
    .peer_ok             (peer_ok),
    .sync_en             (sync_en),
    .sync_interval       (sync_interval),
    .cnt_tx_frame        (cnt_tx_frame),
    .cnt_tx_drop         (cnt_tx_drop),
    .cnt_tx_length_error (cnt_tx_length_error),
    .cnt_sync_tx         (cnt_sync_tx)
  );

  // --------------------------------------------------------------------------
  // Receive filter
  // --------------------------------------------------------------------------

  rx_filter u_rx_filter (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .phy_rx_kind    (phy_rx_kind),
    .phy_rx_data    (phy_rx_data),
    .phy_rx_sop     (phy_rx_sop),
    .phy_rx_eop     (phy_rx_eop),
    .phy_rx_empty   (phy_rx_empty),
    .sw_rx_valid    (sw_rx_valid),
    .sw_rx_data     (sw_rx_data),
    .sw_rx_sop      (sw_rx_sop),
    .sw_rx_eop      (sw_rx_eop),
    .sw_rx_empty    (sw_rx_empty),
    .sw_rx_error    (sw_rx_error),
    .gates          (rx_gates),
    .time_now       (time_now),
    .stt_req        (stt_req),
    .stt_write      (stt_write),
    .stt_handle     (stt_handle),
    .stt_word       (stt_word),
    .stt_wdata      (stt_wdata),
    .stt_done       (stt_done),
    .stt_rdata      (stt_rdata),
    .sync_event     (sync_event),
    .sync_t1        (sync_t1),
    .sync_t2        (sync_t2),
    .sync_t3        (sync_t3),
    .sync_t4        (sync_t4),
    .peer_tx_time   (peer_tx_time),
    .peer_rx_time   (peer_rx_time),
    .peer_ok        (peer_ok),
    .cnt_rx_frame   (cnt_rx_frame),
    .cnt_rx_discard (cnt_rx_discard),
    .cnt_rx_error   (cnt_rx_error),
    .cnt_sync_rx    (cnt_sync_rx)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
