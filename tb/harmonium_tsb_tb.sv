// ============================================================================
// harmonium_tsb_tb.sv    Self-checking testbench of the bridge
// ============================================================================

`timescale 1ns/1ps

module harmonium_tsb_tb;

  `include "tb_data.svh"

  // --------------------------------------------------------------------------
  // Ports of the bridge
  // --------------------------------------------------------------------------

  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         clk_tod    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         rst_tod_n  = 1'b0;

  logic         sw_tx_valid = 1'b0;
  logic         sw_tx_ready;
  logic [511:0] sw_tx_data  = '0;
  logic         sw_tx_sop   = 1'b0;
  logic         sw_tx_eop   = 1'b0;
  logic [5:0]   sw_tx_empty = '0;
  logic         sw_tx_credit_valid;
  logic [2:0]   sw_tx_credit_queue;

  logic         sw_rx_valid;
  logic [511:0] sw_rx_data;
  logic         sw_rx_sop;
  logic         sw_rx_eop;
  logic [5:0]   sw_rx_empty;
  logic         sw_rx_error;

  logic [1:0]   phy_tx_kind;
  logic [511:0] phy_tx_data;
  logic         phy_tx_sop;
  logic         phy_tx_eop;
  logic [5:0]   phy_tx_empty;

  logic [1:0]   phy_rx_kind  = '0;
  logic [511:0] phy_rx_data  = '0;
  logic         phy_rx_sop   = 1'b0;
  logic         phy_rx_eop   = 1'b0;
  logic [5:0]   phy_rx_empty = '0;

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;

  logic         tod_req  = 1'b0;
  logic [79:0]  tod_time = '0;
  logic         tod_ack;
  logic         tod_pps  = 1'b0;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in   = '0;
  logic [19:0]  scan_out;

  // Empty in the sign-off build, which keeps the design's own parameters
`ifndef TB_DUT_PARAMETERS
`define TB_DUT_PARAMETERS
`endif

  harmonium_tsb `TB_DUT_PARAMETERS dut (
    .clk_core           (clk_core),
    .clk_reg            (clk_reg),
    .clk_tod            (clk_tod),
    .rst_core_n         (rst_core_n),
    .rst_reg_n          (rst_reg_n),
    .rst_tod_n          (rst_tod_n),
    .sw_tx_valid        (sw_tx_valid),
    .sw_tx_ready        (sw_tx_ready),
    .sw_tx_data         (sw_tx_data),
    .sw_tx_sop          (sw_tx_sop),
    .sw_tx_eop          (sw_tx_eop),
    .sw_tx_empty        (sw_tx_empty),
    .sw_tx_credit_valid (sw_tx_credit_valid),
    .sw_tx_credit_queue (sw_tx_credit_queue),
    .sw_rx_valid        (sw_rx_valid),
    .sw_rx_data         (sw_rx_data),
    .sw_rx_sop          (sw_rx_sop),
    .sw_rx_eop          (sw_rx_eop),
    .sw_rx_empty        (sw_rx_empty),
    .sw_rx_error        (sw_rx_error),
    .phy_tx_kind        (phy_tx_kind),
    .phy_tx_data        (phy_tx_data),
    .phy_tx_sop         (phy_tx_sop),
    .phy_tx_eop         (phy_tx_eop),
    .phy_tx_empty       (phy_tx_empty),
    .phy_rx_kind        (phy_rx_kind),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_sop         (phy_rx_sop),
    .phy_rx_eop         (phy_rx_eop),
    .phy_rx_empty       (phy_rx_empty),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_err            (reg_err),
    .reg_rdata          (reg_rdata),
    .tod_req            (tod_req),
    .tod_time           (tod_time),
    .tod_ack            (tod_ack),
    .tod_pps            (tod_pps),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  string test          = "workload";
  real   period_ns     = 1.0;
  real   reg_period_ns = 10.0;
  real   tod_period_ns = 6.4;
  int    seed          = 1;
  int    errors        = 0;
  bit    in_core_reset = 1'b1;
  bit    tx_mute       = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  `include "tb_core.svh"
  `include "tb_ports.svh"
  `include "tb_tests.svh"
  `include "tb_blocking.svh"
  `include "tb_transmit.svh"

  // --------------------------------------------------------------------------
  // Clocks, not aligned with each other
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.5 * period_ns);
    forever begin
      clk_core = ~clk_core;
      #(0.5 * period_ns);
    end
  end

  initial begin
    #(3.37);
    forever begin
      clk_reg = ~clk_reg;
      #(0.5 * reg_period_ns);
    end
  end

  initial begin
    #(1.91);
    forever begin
      clk_tod = ~clk_tod;
      #(0.5 * tod_period_ns);
    end
  end

endmodule
