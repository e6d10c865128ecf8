// ============================================================================
// reg_bank.sv    Core registers, counters and memory windows
// ============================================================================

module reg_bank #(
  parameter int NUM_QUEUES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        err,

  output logic        tx_sched_en,
  output logic        rx_sched_en,
  output logic        servo_en,
  output logic        role_slave,
  output logic        sync_en,
  output logic [15:0] sync_interval,

  output logic [63:0] tx_admin_base,
  output logic [31:0] tx_admin_cycle,
  output logic [8:0]  tx_admin_length,
  output logic [63:0] tx_swap_time,
  output logic        tx_swap_req,
  input  logic        tx_swap_pending,
  input  logic        tx_running,
  input  logic [63:0] tx_oper_base,
  input  logic [31:0] tx_oper_cycle,
  input  logic [8:0]  tx_oper_length,

  output logic [63:0] rx_admin_base,
  output logic [31:0] rx_admin_cycle,
  output logic [8:0]  rx_admin_length,
  output logic [63:0] rx_swap_time,
  output logic        rx_swap_req,
  input  logic        rx_swap_pending,
  input  logic        rx_running,
  input  logic [63:0] rx_oper_base,
  input  logic [31:0] rx_oper_cycle,
  input  logic [8:0]  rx_oper_length,

  output logic        trim_write,
  output logic [31:0] trim_wdata,
  input  logic [31:0] rate_trim,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic [31:0] step_threshold,
  input  logic [31:0] offset_ns,
  input  logic [31:0] path_delay_ns,
  input  logic        time_valid,
  input  logic [79:0] time_now,

  input  logic        cnt_tx_frame,
  input  logic        cnt_tx_drop,
  input  logic        cnt_tx_length_error,
  input  logic        cnt_rx_frame,
  input  logic        cnt_rx_discard,
  input  logic        cnt_rx_error,
  input  logic        cnt_sync_tx,
  input  logic        cnt_sync_rx,
  input  logic        cnt_time_step,

  output logic        txl_req,
  output logic        txl_write,
  output logic [7:0]  txl_addr,
  output logic [31:0] txl_wdata,
  input  logic        txl_done,
  input  logic [31:0] txl_rdata,

  output logic        rxl_req,
  output logic        rxl_write,
  output logic [7:0]  rxl_addr,
  output logic [63:0] rxl_wdata,
  input  logic        rxl_done,
  input  logic [63:0] rxl_rdata,

  output logic        stt_req,
  output logic        stt_write,
  output logic [6:0]  stt_handle,
  output logic        stt_word,
  output logic [31:0] stt_wdata,
  input  logic        stt_done,
  input  logic [63:0] stt_rdata
);

  localparam logic [1:0]  STATE_IDLE    = 2'd0;
  localparam logic [1:0]  STATE_DECODE  = 2'd1;
  localparam logic [1:0]  STATE_EXECUTE = 2'd2;
  localparam logic [1:0]  STATE_WAIT    = 2'd3;

  localparam logic [4:0]  TARGET_NONE           = 5'd0;
  localparam logic [4:0]  TARGET_CTRL           = 5'd1;
  localparam logic [4:0]  TARGET_STATUS         = 5'd2;
  localparam logic [4:0]  TARGET_SYNC_INTERVAL  = 5'd3;
  localparam logic [4:0]  TARGET_ADMIN_BASE_LO  = 5'd4;
  localparam logic [4:0]  TARGET_ADMIN_BASE_HI  = 5'd5;
  localparam logic [4:0]  TARGET_ADMIN_CYCLE    = 5'd6;
  localparam logic [4:0]  TARGET_ADMIN_LENGTH   = 5'd7;
  localparam logic [4:0]  TARGET_SWAP_TIME_LO   = 5'd8;
  localparam logic [4:0]  TARGET_SWAP_TIME_HI   = 5'd9;
  localparam logic [4:0]  TARGET_SWAP           = 5'd10;
  localparam logic [4:0]  TARGET_OPER_BASE_LO   = 5'd11;
  localparam logic [4:0]  TARGET_OPER_BASE_HI   = 5'd12;
  localparam logic [4:0]  TARGET_OPER_CYCLE     = 5'd13;
  localparam logic [4:0]  TARGET_OPER_LENGTH    = 5'd14;
  localparam logic [4:0]  TARGET_TIME_NS_LO     = 5'd15;
  localparam logic [4:0]  TARGET_TIME_NS_HI     = 5'd16;
  localparam logic [4:0]  TARGET_TIME_FRAC      = 5'd17;
  localparam logic [4:0]  TARGET_RATE_TRIM      = 5'd18;
  localparam logic [4:0]  TARGET_SERVO_GAINS    = 5'd19;
  localparam logic [4:0]  TARGET_STEP_THRESHOLD = 5'd20;
  localparam logic [4:0]  TARGET_OFFSET         = 5'd21;
  localparam logic [4:0]  TARGET_PATH_DELAY     = 5'd22;
  localparam logic [4:0]  TARGET_COUNTER        = 5'd23;
  localparam logic [4:0]  TARGET_EGRESS_LIST    = 5'd24;
  localparam logic [4:0]  TARGET_STREAM_LIST    = 5'd25;
  localparam logic [4:0]  TARGET_STREAM_TABLE   = 5'd26;

  localparam int          COUNTERS = 9;

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  logic [1:0]  state;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        memory_access;
  logic        memory_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (req) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          state <= memory_access ? STATE_WAIT : STATE_IDLE;
        end
        default: begin
          if (memory_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Held until the next request, so the memory ports and the trim value
  // read them directly
  logic command_gclk;

  clock_gate u_command_gate (
    .clk     (clk),
    .en      ((state == STATE_IDLE && req) | !rst_n),
    .test_en (scan_en),
    .gclk    (command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_addr  <= '0;
    end else begin
      cmd_write <= write;
      cmd_addr  <= addr;
    end
  end

  always_ff @(posedge command_gclk) begin
    cmd_wdata <= wdata;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [4:0] decode_target;
  logic [3:0] decode_counter;
  logic       decode_value_ok;

  always_comb begin
    decode_target  = TARGET_NONE;
    decode_counter = 4'd0;
    if (cmd_addr[1:0] == 2'd0) begin
      case (cmd_addr)
        16'h0100: decode_target = TARGET_CTRL;
        16'h0104: decode_target = TARGET_STATUS;
        16'h0108: decode_target = TARGET_SYNC_INTERVAL;
        16'h0110, 16'h0140: decode_target = TARGET_ADMIN_BASE_LO;
        16'h0114, 16'h0144: decode_target = TARGET_ADMIN_BASE_HI;
        16'h0118, 16'h0148: decode_target = TARGET_ADMIN_CYCLE;
        16'h011C, 16'h014C: decode_target = TARGET_ADMIN_LENGTH;
        16'h0120, 16'h0150: decode_target = TARGET_SWAP_TIME_LO;
        16'h0124, 16'h0154: decode_target = TARGET_SWAP_TIME_HI;
        16'h0128, 16'h0158: decode_target = TARGET_SWAP;
        16'h0130, 16'h0160: decode_target = TARGET_OPER_BASE_LO;
        16'h0134, 16'h0164: decode_target = TARGET_OPER_BASE_HI;
        16'h0138, 16'h0168: decode_target = TARGET_OPER_CYCLE;
        16'h013C, 16'h016C: decode_target = TARGET_OPER_LENGTH;
        16'h0180: decode_target = TARGET_TIME_NS_LO;
        16'h0184: decode_target = TARGET_TIME_NS_HI;
        16'h0188: decode_target = TARGET_TIME_FRAC;
        16'h018C: decode_target = TARGET_RATE_TRIM;
        16'h0190: decode_target = TARGET_SERVO_GAINS;
        16'h0194: decode_target = TARGET_STEP_THRESHOLD;
        16'h0198: decode_target = TARGET_OFFSET;
        16'h019C: decode_target = TARGET_PATH_DELAY;
        16'h01C0: begin
          decode_target  = TARGET_COUNTER;
          decode_counter = 4'd0;
        end
        16'h01C4: begin
          decode_target  = TARGET_COUNTER;
          decode_counter = 4'd1;
        end
        16'h01C8: begin
          decode_target  = TARGET_COUNTER;
          decode_counter = 4'd2;
        end
        16'h01D0: begin
          decode_target  = TARGET_COUNTER;
          decode_counter = 4'd3;
        end
        16'h01D4: begin
          decode_target  = TARGET_COUNTER;
          decode_counter = 4'd4;
        end
        16'h01D8: begin
          decode_target  = TARGET_COUNTER;
          decode_counter = 4'd5;
        end
        16'h01DC: begin
          decode_target  = TARGET_COUNTER;
          decode_counter = 4'd6;
        end
        16'h01E0: begin
          decode_target  = TARGET_COUNTER;
          decode_counter = 4'd7;
        end
        16'h01E4: begin
          decode_target  = TARGET_COUNTER;
          decode_counter = 4'd8;
        end
        default: begin
          if (cmd_addr[15:10] == 6'h04) begin
            decode_target = TARGET_EGRESS_LIST;
          end else if (cmd_addr[15:11] == 5'h04) begin
            decode_target = TARGET_STREAM_LIST;
          end else if (cmd_addr[15:10] == 6'h0C) begin
            decode_target = TARGET_STREAM_TABLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    case (decode_target)
      TARGET_SYNC_INTERVAL: decode_value_ok = (cmd_wdata >= 32'd64) && (cmd_wdata <= 32'd65535);
      TARGET_ADMIN_CYCLE:   decode_value_ok = (cmd_wdata >= 32'd64);
      TARGET_ADMIN_LENGTH:  decode_value_ok = (cmd_wdata >= 32'd1) && (cmd_wdata <= 32'd256);
      default:              decode_value_ok = 1'b1;
    endcase
  end

  logic [4:0] target;
  logic [3:0] target_counter;
  logic       target_schedule;
  logic       target_value_ok;

  logic target_gclk;

  clock_gate u_target_gate (
    .clk     (clk),
    .en      ((state == STATE_DECODE) | !rst_n),
    .test_en (scan_en),
    .gclk    (target_gclk)
  );

  always_ff @(posedge target_gclk) begin
    target          <= decode_target;
    target_counter  <= decode_counter;
    target_schedule <= cmd_addr[6];
    target_value_ok <= decode_value_ok;
  end

  // ==========================================================================
  // Access checks
  // ==========================================================================

  logic [1:0] swap_pending;
  logic [1:0] swap_lock;
  logic [1:0] swap_wait [2];
  logic       schedule_lock;
  logic       target_read_only;
  logic       target_locked;
  logic       execute_error;

  assign swap_pending = {rx_swap_pending, tx_swap_pending};

  // The lock also covers the few cycles before the walker raises its pending
  // flag, so a write right behind the swap request is refused as well.
  for (genvar schedule = 0; schedule < 2; schedule++) begin : g_swap_lock
    assign swap_lock[schedule] = swap_pending[schedule] | (swap_wait[schedule] != 2'd0);
  end

  assign schedule_lock = swap_lock[target_schedule];

  always_comb begin
    case (target)
      TARGET_STATUS,
      TARGET_OPER_BASE_LO,
      TARGET_OPER_BASE_HI,
      TARGET_OPER_CYCLE,
      TARGET_OPER_LENGTH,
      TARGET_TIME_NS_LO,
      TARGET_TIME_NS_HI,
      TARGET_TIME_FRAC,
      TARGET_OFFSET,
      TARGET_PATH_DELAY: target_read_only = 1'b1;
      default:           target_read_only = 1'b0;
    endcase
  end

  always_comb begin
    case (target)
      TARGET_ADMIN_BASE_LO,
      TARGET_ADMIN_BASE_HI,
      TARGET_ADMIN_CYCLE,
      TARGET_ADMIN_LENGTH,
      TARGET_SWAP_TIME_LO,
      TARGET_SWAP_TIME_HI: target_locked = schedule_lock;
      TARGET_EGRESS_LIST:  target_locked = swap_lock[0];
      TARGET_STREAM_LIST:  target_locked = swap_lock[1];
      default:             target_locked = 1'b0;
    endcase
  end

  assign execute_error = (target == TARGET_NONE)
                       | (cmd_write & (target_read_only | target_locked | ~target_value_ok));

  logic execute;
  logic execute_write;

  assign execute       = (state == STATE_EXECUTE) & ~execute_error;
  assign execute_write = execute & cmd_write;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [4:0]  ctrl;

  // Every word of the schedule parameters has its own gated clock. The
  // arrays are packed, so that they stay registers rather than a memory
  // with several write clocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][63:0] admin_base;
  logic [1:0][31:0] admin_cycle;
  logic [1:0][8:0]  admin_length;
  logic [1:0][63:0] swap_time;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]  swap_request;

  assign tx_sched_en = ctrl[0];
  assign rx_sched_en = ctrl[1];
  assign servo_en    = ctrl[2];
  assign role_slave  = ctrl[3];
  assign sync_en     = ctrl[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl       <= 5'b10000;
      trim_write <= 1'b0;
    end else begin
      trim_write <= execute_write & (target == TARGET_RATE_TRIM);
      if (execute_write & (target == TARGET_CTRL)) begin
        ctrl <= cmd_wdata[4:0];
      end
    end
  end

  assign trim_wdata = cmd_wdata;

  // Sync interval
  logic sync_interval_gclk;

  clock_gate u_sync_interval_gate (
    .clk     (clk),
    .en      ((execute_write & (target == TARGET_SYNC_INTERVAL)) | !rst_n),
    .test_en (scan_en),
    .gclk    (sync_interval_gclk)
  );

  always_ff @(posedge sync_interval_gclk) begin
    if (!rst_n) begin
      sync_interval <= 16'd1024;
    end else begin
      sync_interval <= cmd_wdata[15:0];
    end
  end

  // Servo gains
  logic servo_gains_gclk;

  clock_gate u_servo_gains_gate (
    .clk     (clk),
    .en      ((execute_write & (target == TARGET_SERVO_GAINS)) | !rst_n),
    .test_en (scan_en),
    .gclk    (servo_gains_gclk)
  );

  always_ff @(posedge servo_gains_gclk) begin
    if (!rst_n) begin
      kp_shift <= 5'd4;
      ki_shift <= 5'd8;
    end else begin
      kp_shift <= cmd_wdata[4:0];
      ki_shift <= cmd_wdata[12:8];
    end
  end

  // Step threshold
  logic step_threshold_gclk;

  clock_gate u_step_threshold_gate (
    .clk     (clk),
    .en      ((execute_write & (target == TARGET_STEP_THRESHOLD)) | !rst_n),
    .test_en (scan_en),
    .gclk    (step_threshold_gclk)
  );

  always_ff @(posedge step_threshold_gclk) begin
    if (!rst_n) begin
      step_threshold <= 32'd1000;
    end else begin
      step_threshold <= cmd_wdata;
    end
  end

  // Schedule parameters, index 0 egress and 1 stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int schedule = 0; schedule < 2; schedule++) begin
        swap_wait[schedule] <= '0;
      end
      swap_request <= '0;
    end else begin
      swap_request <= '0;
      for (int schedule = 0; schedule < 2; schedule++) begin
        if (swap_wait[schedule] != 2'd0) begin
          swap_wait[schedule] <= swap_wait[schedule] - 2'd1;
        end
      end
      if (execute_write & (target == TARGET_SWAP) & cmd_wdata[0] & ~schedule_lock) begin
        swap_request[target_schedule] <= 1'b1;
        swap_wait[target_schedule]    <= 2'd3;
      end
    end
  end

  for (genvar schedule = 0; schedule < 2; schedule++) begin : g_schedule_word
    logic       word_write;
    logic [5:0] word_load;
    logic [5:0] gclk;

    assign word_write = execute_write & (target_schedule == schedule[0]);
    assign word_load  = {word_write & (target == TARGET_SWAP_TIME_HI),
                         word_write & (target == TARGET_SWAP_TIME_LO),
                         word_write & (target == TARGET_ADMIN_LENGTH),
                         word_write & (target == TARGET_ADMIN_CYCLE),
                         word_write & (target == TARGET_ADMIN_BASE_HI),
                         word_write & (target == TARGET_ADMIN_BASE_LO)};

    for (genvar word = 0; word < 6; word++) begin : g_word
      clock_gate u_gate (
        .clk     (clk),
        .en      (word_load[word] | !rst_n),
        .test_en (scan_en),
        .gclk    (gclk[word])
      );
    end

    always_ff @(posedge gclk[0]) begin
      if (!rst_n) begin
        admin_base[schedule][31:0] <= '0;
      end else begin
        admin_base[schedule][31:0] <= cmd_wdata;
      end
    end

    always_ff @(posedge gclk[1]) begin
      if (!rst_n) begin
        admin_base[schedule][63:32] <= '0;
      end else begin
        admin_base[schedule][63:32] <= cmd_wdata;
      end
    end

    always_ff @(posedge gclk[2]) begin
      if (!rst_n) begin
        admin_cycle[schedule] <= '0;
      end else begin
        admin_cycle[schedule] <= cmd_wdata;
      end
    end

    always_ff @(posedge gclk[3]) begin
      if (!rst_n) begin
        admin_length[schedule] <= '0;
      end else begin
        admin_length[schedule] <= cmd_wdata[8:0];
      end
    end

    always_ff @(posedge gclk[4]) begin
      if (!rst_n) begin
        swap_time[schedule][31:0] <= '0;
      end else begin
        swap_time[schedule][31:0] <= cmd_wdata;
      end
    end

    always_ff @(posedge gclk[5]) begin
      if (!rst_n) begin
        swap_time[schedule][63:32] <= '0;
      end else begin
        swap_time[schedule][63:32] <= cmd_wdata;
      end
    end
  end

  assign tx_admin_base   = admin_base[0];
  assign tx_admin_cycle  = admin_cycle[0];
  assign tx_admin_length = admin_length[0];
  assign tx_swap_time    = swap_time[0];
  assign tx_swap_req     = swap_request[0];
  assign rx_admin_base   = admin_base[1];
  assign rx_admin_cycle  = admin_cycle[1];
  assign rx_admin_length = admin_length[1];
  assign rx_swap_time    = swap_time[1];
  assign rx_swap_req     = swap_request[1];

  // Time capture. The low word is returned straight from time_now in the
  // same cycle, so the three words come from one edge.
  logic [31:0] time_capture_high;
  logic [15:0] time_capture_fraction;
  logic        time_capture_gclk;

  clock_gate u_time_capture_gate (
    .clk     (clk),
    .en      ((execute & ~cmd_write & (target == TARGET_TIME_NS_LO)) | !rst_n),
    .test_en (scan_en),
    .gclk    (time_capture_gclk)
  );

  always_ff @(posedge time_capture_gclk) begin
    if (!rst_n) begin
      time_capture_high     <= '0;
      time_capture_fraction <= '0;
    end else begin
      time_capture_high     <= time_now[79:48];
      time_capture_fraction <= time_now[15:0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  /* verilator lint_off MULTIDRIVEN */
  logic [COUNTERS-1:0][31:0] counter;
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_event <= '0;
    end else begin
      counter_event <= {cnt_time_step,
                        cnt_sync_rx,
                        cnt_sync_tx,
                        cnt_rx_error,
                        cnt_rx_discard,
                        cnt_rx_frame,
                        cnt_tx_length_error,
                        cnt_tx_drop,
                        cnt_tx_frame};
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter_clear
    assign counter_clear[index] = execute_write & (target == TARGET_COUNTER) & (target_counter == 4'(index));
  end

  // An event in the cycle of a clear is kept
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (counter_clear[index] | counter_event[index] | !rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_clear[index]) begin
        counter[index] <= {31'd0, counter_event[index]};
      end else begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  logic [31:0] counter_value;

  always_comb begin
    case (target_counter)
      4'd0:    counter_value = counter[0];
      4'd1:    counter_value = counter[1];
      4'd2:    counter_value = counter[2];
      4'd3:    counter_value = counter[3];
      4'd4:    counter_value = counter[4];
      4'd5:    counter_value = counter[5];
      4'd6:    counter_value = counter[6];
      4'd7:    counter_value = counter[7];
      default: counter_value = counter[8];
    endcase
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [63:0] oper_base [2];
  logic [31:0] oper_cycle [2];
  logic [8:0]  oper_length [2];
  logic [1:0]  running;
  logic [31:0] read_value;

  assign oper_base[0]   = tx_oper_base;
  assign oper_base[1]   = rx_oper_base;
  assign oper_cycle[0]  = tx_oper_cycle;
  assign oper_cycle[1]  = rx_oper_cycle;
  assign oper_length[0] = tx_oper_length;
  assign oper_length[1] = rx_oper_length;
  assign running        = {rx_running, tx_running};

  always_comb begin
    case (target)
      TARGET_CTRL:           read_value = {27'd0, ctrl};
      TARGET_STATUS:         read_value = {20'd0, 4'(NUM_QUEUES), 3'd0, time_valid, running, swap_lock};
      TARGET_SYNC_INTERVAL:  read_value = {16'd0, sync_interval};
      TARGET_ADMIN_BASE_LO:  read_value = admin_base[target_schedule][31:0];
      TARGET_ADMIN_BASE_HI:  read_value = admin_base[target_schedule][63:32];
      TARGET_ADMIN_CYCLE:    read_value = admin_cycle[target_schedule];
      TARGET_ADMIN_LENGTH:   read_value = {23'd0, admin_length[target_schedule]};
      TARGET_SWAP_TIME_LO:   read_value = swap_time[target_schedule][31:0];
      TARGET_SWAP_TIME_HI:   read_value = swap_time[target_schedule][63:32];
      TARGET_OPER_BASE_LO:   read_value = oper_base[target_schedule][31:0];
      TARGET_OPER_BASE_HI:   read_value = oper_base[target_schedule][63:32];
      TARGET_OPER_CYCLE:     read_value = oper_cycle[target_schedule];
      TARGET_OPER_LENGTH:    read_value = {23'd0, oper_length[target_schedule]};
      TARGET_TIME_NS_LO:     read_value = time_now[47:16];
      TARGET_TIME_NS_HI:     read_value = time_capture_high;
      TARGET_TIME_FRAC:      read_value = {16'd0, time_capture_fraction};
      TARGET_RATE_TRIM:      read_value = rate_trim;
      TARGET_SERVO_GAINS:    read_value = {19'd0, ki_shift, 3'd0, kp_shift};
      TARGET_STEP_THRESHOLD: read_value = step_threshold;
      TARGET_OFFSET:         read_value = offset_ns;
      TARGET_PATH_DELAY:     read_value = path_delay_ns;
      TARGET_COUNTER:        read_value = counter_value;
      default:               read_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Memory windows
  // ==========================================================================

  // A stream admin entry is written as a pair: the low word waits in
  // list_low until the high word arrives. A read of the low word leaves the
  // high word in list_high for the read that follows.
  logic        window_word;
  logic [31:0] list_low;
  logic [31:0] list_high;
  logic        list_held_word;
  logic [31:0] memory_rdata;

  assign window_word    = cmd_addr[2];
  assign list_held_word = (target == TARGET_STREAM_LIST) & (cmd_write ^ window_word);

  always_comb begin
    case (target)
      TARGET_EGRESS_LIST,
      TARGET_STREAM_LIST,
      TARGET_STREAM_TABLE: memory_access = ~execute_error & ~list_held_word;
      default:             memory_access = 1'b0;
    endcase
  end

  always_comb begin
    case (target)
      TARGET_EGRESS_LIST: begin
        memory_done  = txl_done;
        memory_rdata = txl_rdata;
      end
      TARGET_STREAM_LIST: begin
        memory_done  = rxl_done;
        memory_rdata = rxl_rdata[31:0];
      end
      default: begin
        memory_done  = stt_done;
        memory_rdata = window_word ? stt_rdata[63:32] : stt_rdata[31:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txl_req <= 1'b0;
      rxl_req <= 1'b0;
      stt_req <= 1'b0;
    end else begin
      txl_req <= execute & memory_access & (target == TARGET_EGRESS_LIST);
      rxl_req <= execute & memory_access & (target == TARGET_STREAM_LIST);
      stt_req <= execute & memory_access & (target == TARGET_STREAM_TABLE);
    end
  end

  assign txl_write  = cmd_write;
  assign txl_addr   = cmd_addr[9:2];
  assign txl_wdata  = cmd_wdata;
  assign rxl_write  = cmd_write;
  assign rxl_addr   = cmd_addr[10:3];
  assign rxl_wdata  = {cmd_wdata, list_low};
  assign stt_write  = cmd_write;
  assign stt_handle = cmd_addr[9:3];
  assign stt_word   = window_word;
  assign stt_wdata  = cmd_wdata;

  logic list_low_gclk;
  logic list_high_gclk;

  clock_gate u_list_low_gate (
    .clk     (clk),
    .en      ((execute_write & (target == TARGET_STREAM_LIST) & ~window_word) | !rst_n),
    .test_en (scan_en),
    .gclk    (list_low_gclk)
  );

  clock_gate u_list_high_gate (
    .clk     (clk),
    .en      ((state == STATE_WAIT & rxl_done & ~cmd_write) | !rst_n),
    .test_en (scan_en),
    .gclk    (list_high_gclk)
  );

  always_ff @(posedge list_low_gclk) begin
    if (!rst_n) begin
      list_low <= '0;
    end else begin
      list_low <= cmd_wdata;
    end
  end

  always_ff @(posedge list_high_gclk) begin
    if (!rst_n) begin
      list_high <= '0;
    end else begin
      list_high <= rxl_rdata[63:32];
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  logic answer;
  logic answer_gclk;

  assign answer = (state == STATE_EXECUTE && !memory_access) || (state == STATE_WAIT && memory_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= answer;
    end
  end

  clock_gate u_answer_gate (
    .clk     (clk),
    .en      (answer | !rst_n),
    .test_en (scan_en),
    .gclk    (answer_gclk)
  );

  always_ff @(posedge answer_gclk) begin
    if (!rst_n) begin
      err   <= 1'b0;
      rdata <= '0;
    end else if (state == STATE_EXECUTE) begin
      err <= execute_error;
      if (execute_error | cmd_write) begin
        rdata <= '0;
      end else if (list_held_word) begin
        rdata <= list_high;
      end else begin
        rdata <= read_value;
      end
    end else begin
      err   <= 1'b0;
      rdata <= cmd_write ? 32'd0 : memory_rdata;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_one_request : assert property (@(posedge clk) disable iff (!rst_n)
    req |-> state == STATE_IDLE);

endmodule
