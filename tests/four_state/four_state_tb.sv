// ============================================================================
// four_state_tb.sv    Control outputs known after reset, from X
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_reg    = 1'b0;
  logic clk_tod    = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_reg_n  = 1'bx;
  logic rst_tod_n  = 1'bx;

  // The resets fall from unknown before the first clock edge, so that the
  // synchronizers see the asynchronous assertion that power-up gives them.
  initial begin
    #0.05;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    rst_tod_n  = 1'b0;
  end

  // Odd start phases keep the three clocks apart, as they are asynchronous
  initial begin
    #0.13;
    forever #0.5 clk_core = ~clk_core;
  end

  localparam realtime REG_HALF_NS = 5.0;

  initial begin
    #1.7;
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  initial begin
    #2.9;
    forever #3.2 clk_tod = ~clk_tod;
  end

  // --------------------------------------------------------------------------
  // Bridge
  // --------------------------------------------------------------------------

  // Control inputs stay idle and every data input stays unknown unless an
  // access needs it, so no control output may take its value from data.
  logic         sw_tx_valid  = 1'b0;
  logic         sw_tx_sop    = 1'b0;
  logic         sw_tx_eop    = 1'b0;
  logic [511:0] sw_tx_data   = 'x;
  logic [5:0]   sw_tx_empty  = 'x;
  logic [1:0]   phy_rx_kind  = 2'd0;
  logic         phy_rx_sop   = 1'b0;
  logic         phy_rx_eop   = 1'b0;
  logic [511:0] phy_rx_data  = 'x;
  logic [5:0]   phy_rx_empty = 'x;
  logic         reg_req      = 1'b0;
  logic         reg_write    = 1'bx;
  logic [15:0]  reg_addr     = 'x;
  logic [31:0]  reg_wdata    = 'x;
  logic         tod_req      = 1'b0;
  logic [79:0]  tod_time     = 'x;
  logic         tod_pps      = 1'b0;

  logic         sw_tx_ready;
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
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         tod_ack;
  logic [19:0]  scan_out;

  harmonium_tsb dut (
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
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 15;

  string names [OUTPUTS] = '{
    "sw_tx_ready", "sw_tx_credit_valid", "sw_tx_credit_queue", "sw_rx_valid",
    "sw_rx_sop", "sw_rx_eop", "sw_rx_empty", "sw_rx_error", "phy_tx_kind",
    "phy_tx_sop", "phy_tx_eop", "phy_tx_empty", "reg_ack", "reg_err", "tod_ack"
  };

  function automatic bit unknown(input int index);
    case (index)
      0:       return $isunknown(sw_tx_ready);
      1:       return $isunknown(sw_tx_credit_valid);
      2:       return $isunknown(sw_tx_credit_queue);
      3:       return $isunknown(sw_rx_valid);
      4:       return $isunknown(sw_rx_sop);
      5:       return $isunknown(sw_rx_eop);
      6:       return $isunknown(sw_rx_empty);
      7:       return $isunknown(sw_rx_error);
      8:       return $isunknown(phy_tx_kind);
      9:       return $isunknown(phy_tx_sop);
      10:      return $isunknown(phy_tx_eop);
      11:      return $isunknown(phy_tx_empty);
      12:      return $isunknown(reg_ack);
      13:      return $isunknown(reg_err);
      default: return $isunknown(tod_ack);
    endcase
  endfunction

  // Outputs are judged from the point where every domain has spent at least
  // eight of its clock edges in reset, and on every edge of each clock after.
  bit      judging = 1'b0;
  int      samples = 0;
  int      unknown_samples [OUTPUTS];
  realtime first_unknown   [OUTPUTS];

  task automatic sample();
    if (judging) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(index)) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
      end
    end
  endtask

  always @(negedge clk_core) sample();
  always @(negedge clk_reg)  sample();
  always @(negedge clk_tod)  sample();

  // --------------------------------------------------------------------------
  // Port activity
  // --------------------------------------------------------------------------

  int missing_acknowledges = 0;
  int credits = 0;

  always @(posedge clk_core) begin
    credits += judging && sw_tx_credit_valid === 1'b1;
  end

  task automatic register_read(input logic [15:0] address);
    @(negedge clk_reg);
    reg_addr  = address;
    reg_write = 1'b0;
    reg_req   = 1'b1;
    for (int cycle = 0; cycle < 40 && reg_ack !== 1'b1; cycle++) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b1) begin
      $display("NOTE reg_ack did not rise for address 0x%04h", address);
      missing_acknowledges++;
    end else begin
      $display("ACCESS register read of 0x%04h at %0.1f ns: reg_err %b, reg_rdata 0x%08h",
               address, $realtime, reg_err, reg_rdata);
    end
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 40 && reg_ack !== 1'b0; cycle++) begin
      @(negedge clk_reg);
    end
    reg_addr  = 'x;
    reg_write = 1'bx;
  endtask

  task automatic time_of_day_load();
    @(negedge clk_tod);
    tod_time = 80'h0000_0000_0000_1000_0000;
    tod_req  = 1'b1;
    for (int cycle = 0; cycle < 40 && tod_ack !== 1'b1; cycle++) begin
      @(negedge clk_tod);
    end
    if (tod_ack !== 1'b1) begin
      $display("NOTE tod_ack did not rise");
      missing_acknowledges++;
    end
    tod_req = 1'b0;
    for (int cycle = 0; cycle < 40 && tod_ack !== 1'b0; cycle++) begin
      @(negedge clk_tod);
    end
    tod_time = 'x;
    repeat (4) @(negedge clk_tod);
    tod_pps = 1'b1;
    repeat (2) @(negedge clk_tod);
    tod_pps = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Core reset falling inside the capture window of a clk_reg edge
  // --------------------------------------------------------------------------

  localparam logic [15:0] ID_ADDRESS             = 16'h0000;
  localparam logic [15:0] RESET_STATUS_ADDRESS   = 16'h0004;
  localparam logic [15:0] CTRL_ADDRESS           = 16'h0100;
  localparam logic [15:0] STEP_THRESHOLD_ADDRESS = 16'h0194;

  int          access_failures = 0;
  bit          answered;
  logic        answer_err;
  logic [31:0] answer_rdata;

  // One access, answered when reg_ack rises within `limit` clk_reg cycles
  task automatic timed_access(input logic [15:0] address, input bit write, input int limit);
    answered = 1'b0;
    reg_addr  = address;
    reg_write = write;
    reg_wdata = write ? 32'd1234 : 'x;
    reg_req   = 1'b1;
    for (int cycle = 0; cycle < limit && !answered; cycle++) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0) begin
        answered = 1'b1;
        answer_err = reg_err;
        answer_rdata = reg_rdata;
      end
    end
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 40 && reg_ack !== 1'b0; cycle++) begin
      @(negedge clk_reg);
    end
    reg_addr  = 'x;
    reg_write = 1'bx;
    reg_wdata = 'x;
    @(negedge clk_reg);
  endtask

  task automatic expect_answer(input string what, input logic [15:0] address, input bit err,
                               input logic [31:0] mask = '0, input logic [31:0] value = '0);
    if (!answered) begin
      $display("NOTE %s: 0x%04h not answered", what, address);
    end else if ($isunknown({answer_err, answer_rdata})) begin
      $display("NOTE %s: 0x%04h answered with reg_err %b, reg_rdata 0x%08h", what, address,
               answer_err, answer_rdata);
    end else if (answer_err !== err || (answer_rdata & mask) !== value) begin
      $display("NOTE %s: 0x%04h answered with reg_err %b, reg_rdata 0x%08h, expected reg_err %b",
               what, address, answer_err, answer_rdata, err);
    end else begin
      return;
    end
    access_failures++;
  endtask

  // The core reset falls while a core access waits, unknown for 0.2 ns either
  // side of clk_reg edge `edge_index` counted from the request. The access
  // must end within four clk_reg cycles of that edge with reg_err, and the
  // port must answer every later access.
  task automatic core_fall(input logic [15:0] address, input bit write, input int edge_index);
    string what;
    what = $sformatf("core reset at clk_reg edge %0d of a %s of 0x%04h", edge_index,
                     write ? "write" : "read", address);
    @(negedge clk_reg);
    fork
      begin
        #(REG_HALF_NS * (2 * edge_index + 1) - 0.2);
        // Outputs that follow the core reset at once are unknown with it, so
        // they are not sampled in the window.
        judging = 1'b0;
        rst_core_n = 1'bx;
        #0.4;
        rst_core_n = 1'b0;
        #0.05;
        judging = 1'b1;
      end
    join_none
    timed_access(address, write, edge_index + 5);
    expect_answer(what, address, 1'b1);
    if (answered) begin
      $display("ACCESS %s: answered with reg_err %b", what, answer_err);
    end

    // In reset
    timed_access(ID_ADDRESS, 1'b0, 4);
    expect_answer({what, ", then"}, ID_ADDRESS, 1'b0, '1, 32'h48545342);
    timed_access(RESET_STATUS_ADDRESS, 1'b0, 4);
    expect_answer({what, ", then"}, RESET_STATUS_ADDRESS, 1'b0, 32'h1, 32'h1);
    timed_access(CTRL_ADDRESS, 1'b0, 4);
    expect_answer({what, ", then"}, CTRL_ADDRESS, 1'b1);

    // Out of reset
    @(negedge clk_core);
    rst_core_n = 1'b1;
    #200;
    timed_access(CTRL_ADDRESS, 1'b0, 20);
    expect_answer({what, ", after the release"}, CTRL_ADDRESS, 1'b0, '1, 32'h10);
  endtask

  task automatic core_fall_sequence();
    for (int round = 0; round < 3; round++) begin
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        core_fall(CTRL_ADDRESS, 1'b0, edge_index);
        core_fall(STEP_THRESHOLD_ADDRESS, 1'b1, edge_index);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------


  initial begin
    int failed;

    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
    end

    // All three resets from the start, then released apart
    #100;
    judging = 1'b1;
    #200;
    rst_core_n = 1'b1;
    #10;
    rst_reg_n = 1'b1;
    #10;
    rst_tod_n = 1'b1;

    // Idle long enough for the credits of every queue to return
    #2000;
    register_read(ID_ADDRESS);
    register_read(CTRL_ADDRESS);
    time_of_day_load();
    #200;

    // Each reset alone, with an access to its port in the first cycle after
    rst_core_n = 1'b0;
    register_read(CTRL_ADDRESS);
    #100;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    #1000;
    rst_reg_n = 1'b0;
    #100;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    register_read(ID_ADDRESS);
    rst_tod_n = 1'b0;
    #100;
    @(negedge clk_tod);
    rst_tod_n = 1'b1;
    time_of_day_load();
    #500;

    if ($test$plusargs("core_fall")) begin
      core_fall_sequence();
    end

    $display("ACCESS %0d credits returned after the core resets", credits);
    failed = missing_acknowledges + access_failures;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s unknown %0d of %0d first %0.3f ns", names[index], unknown_samples[index],
               samples, unknown_samples[index] ? first_unknown[index] : -1.0);
      failed += unknown_samples[index] != 0;
    end
    if (failed != 0) begin
      $error("%0d control outputs were unknown or an access went unanswered", failed);
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("watchdog: the sequence did not end");
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
