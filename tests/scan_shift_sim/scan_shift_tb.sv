// ============================================================================
// scan_shift_tb.sv    Shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and probes on every chain flop, written for each netlist
  `include "scan_chains.svh"

  localparam int LOAD_CYCLES = LONGEST + 8;
  localparam int CYCLES      = 2 * LOAD_CYCLES;

  // --------------------------------------------------------------------------
  // Bridge in shift mode
  // --------------------------------------------------------------------------

  logic                   clock   = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  // Every clock port shifts at 100 MHz
  always #5 clock = ~clock;

  harmonium_tsb dut (
    .clk_core           (clock),
    .clk_reg            (clock),
    .clk_tod            (clock),
    .rst_core_n         (1'b1),
    .rst_reg_n          (1'b1),
    .rst_tod_n          (1'b1),
    .sw_tx_valid        (1'b0),
    .sw_tx_ready        (),
    .sw_tx_data         ('0),
    .sw_tx_sop          (1'b0),
    .sw_tx_eop          (1'b0),
    .sw_tx_empty        ('0),
    .sw_tx_credit_valid (),
    .sw_tx_credit_queue (),
    .sw_rx_valid        (),
    .sw_rx_data         (),
    .sw_rx_sop          (),
    .sw_rx_eop          (),
    .sw_rx_empty        (),
    .sw_rx_error        (),
    .phy_tx_kind        (),
    .phy_tx_data        (),
    .phy_tx_sop         (),
    .phy_tx_eop         (),
    .phy_tx_empty       (),
    .phy_rx_kind        ('0),
    .phy_rx_data        ('0),
    .phy_rx_sop         (1'b0),
    .phy_rx_eop         (1'b0),
    .phy_rx_empty       ('0),
    .reg_req            (1'b0),
    .reg_write          (1'b0),
    .reg_addr           ('0),
    .reg_wdata          ('0),
    .reg_ack            (),
    .reg_err            (),
    .reg_rdata          (),
    .tod_req            (1'b0),
    .tod_time           ('0),
    .tod_ack            (),
    .tod_pps            (1'b0),
    .scan_en            (1'b1),
    .scan_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // pattern[k][n] enters chain k at clock edge n + 1, and response[k][n] is
  // scan_out[k] after edge n.
  bit   pattern  [CHAIN_COUNT][CYCLES + 1];
  logic response [CHAIN_COUNT][CYCLES + 1];

  localparam int CHECKS = 32;

  bit flop_wrong [CHAIN_COUNT][LONGEST];

  // Each flop holds its scan data inverted on QN, and every link runs from
  // QN to SI, so the flop at position p shows the bit that entered p + 1
  // edges ago, inverted once for each flop up to and including itself. Two
  // swapped neighbours agree with that whenever their bits are equal, so the
  // contents are checked after CHECKS edges in a row.
  task automatic check_contents(input int edges);
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      for (int p = 0; p < CHAIN_LENGTH[k]; p++) begin
        if (chain_state[k][p] !== (pattern[k][edges - 1 - p] ^ 1'((p + 1) % 2))) begin
          flop_wrong[k][p] = 1'b1;
        end
      end
    end
  endtask

  function automatic int wrong_flops(input int k);
    int count = 0;
    for (int p = 0; p < CHAIN_LENGTH[k]; p++) begin
      count += flop_wrong[k][p];
    end
    return count;
  endfunction

  function automatic int first_wrong(input int k);
    for (int p = 0; p < CHAIN_LENGTH[k]; p++) begin
      if (flop_wrong[k][p]) begin
        return p;
      end
    end
    return -1;
  endfunction

  // Shortest delay from scan_in to scan_out that explains every known and
  // unknown bit seen after it, or -1
  function automatic int measured_length(input int k);
    for (int delay = 1; delay <= CYCLES - 32; delay++) begin
      bit fits = 1'b1;
      for (int n = delay; n <= CYCLES && fits; n++) begin
        fits = response[k][n] === (pattern[k][n - delay] ^ 1'(delay % 2));
      end
      if (fits) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int length;

    for (int k = 0; k < CHAIN_COUNT; k++) begin
      for (int n = 0; n <= CYCLES; n++) begin
        pattern[k][n] = 1'($urandom);
      end
      scan_in[k] = pattern[k][0];
    end

    for (int n = 1; n <= CYCLES; n++) begin
      @(negedge clock);
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        response[k][n] = scan_out[k];
        scan_in[k]     = pattern[k][n];
      end
      if (n >= LOAD_CYCLES && n < LOAD_CYCLES + CHECKS) begin
        check_contents(n);
      end
    end

    failed = 0;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      length = measured_length(k);
      $display("CHAIN %0d expected %0d shifted %0d wrong_flops %0d first_wrong %0d",
               k, CHAIN_LENGTH[k], length, wrong_flops(k), first_wrong(k));
      if (length != CHAIN_LENGTH[k] || wrong_flops(k) != 0) begin
        failed++;
      end
    end

    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAIN_COUNT);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
