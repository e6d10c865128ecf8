// ============================================================================
// time_servo.sv    Time counter, offset measurement and PI servo
// ============================================================================

module time_servo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        servo_en,
  input  logic        role_slave,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic [31:0] step_threshold,
  input  logic        trim_write,
  input  logic [31:0] trim_wdata,

  input  logic        pps_event,
  input  logic [79:0] pps_time,
  input  logic        pps_time_valid,

  input  logic        sync_event,
  input  logic [79:0] sync_t1,
  input  logic [79:0] sync_t2,
  input  logic [79:0] sync_t3,
  input  logic [79:0] sync_t4,

  output logic [79:0] time_now,
  output logic [15:0] time_fine,
  output logic        time_jump,
  output logic        time_valid,
  output logic [31:0] rate_trim,
  output logic        trim_update,
  output logic [31:0] offset_ns,
  output logic [31:0] path_delay_ns,
  output logic        cnt_time_step
);

  // Fixed delay of the pulse synchronizer, 3 ns in units of 2^-16 ns
  localparam logic [79:0] PPS_DELAY = 80'h3_0000;

  function automatic logic [31:0] saturate_ns(input logic [62:0] value);
    if (value[62:31] == {32{value[62]}}) begin
      return value[31:0];
    end
    return value[62] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  endfunction

  // --------------------------------------------------------------------------
  // Time counter
  // --------------------------------------------------------------------------

  logic        rst_d_n;
  logic [95:0] time_count;
  logic [95:0] count_add;
  logic        step_ready;
  logic        step_go;
  logic [95:0] step_word;
  logic [95:0] step_target;

  // Released one cycle after the rest of the domain, so that the time is 0
  // from the first edge that samples the reset released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_d_n <= 1'b0;
    end else begin
      rst_d_n <= 1'b1;
    end
  end

  // One cycle of 1 ns plus the trim. The upper word of 2^32 plus the
  // sign-extended rate_trim is just the inverted sign.
  assign count_add = {63'd0, !rate_trim[31], rate_trim};

  // A step loads the value prepared in step_target, selected after the adder
  // so that only this select enters the loop from outside the counter.
  always_ff @(posedge clk) begin
    if (!rst_d_n) begin
      time_count <= '0;
    end else if (step_go) begin
      time_count <= step_target;
    end else begin
      time_count <= time_count + count_add;
    end
  end

  assign time_now  = time_count[95:16];
  assign time_fine = time_count[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_jump     <= 1'b0;
      time_valid    <= 1'b0;
      cnt_time_step <= 1'b0;
    end else begin
      time_jump     <= step_go;
      cnt_time_step <= step_go;
      if (step_go) begin
        time_valid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sync exchange, offset and path delay
  // --------------------------------------------------------------------------

  logic        forward_valid;
  logic [79:0] forward_delay;
  logic [79:0] backward_delay;
  logic        sum_valid;
  logic [79:0] offset_half;
  logic [62:0] delay_whole;

  /* verilator lint_off UNUSEDSIGNAL */
  // The halving drops bit 0 of the offset and the display drops the fraction
  // of the path delay
  logic [79:0] offset_twice;
  logic [79:0] delay_twice;
  /* verilator lint_on UNUSEDSIGNAL */

  assign offset_twice = forward_delay - backward_delay;
  assign delay_twice  = forward_delay + backward_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      forward_valid <= sync_event;
      sum_valid     <= forward_valid;
    end
  end

  // One gate per register
  logic forward_gclk;
  logic backward_gclk;
  logic offset_half_gclk;
  logic delay_whole_gclk;
  logic offset_gclk;
  logic path_delay_gclk;

  clock_gate u_forward_gate (
    .clk     (clk),
    .en      (sync_event | !rst_n),
    .test_en (scan_en),
    .gclk    (forward_gclk)
  );

  clock_gate u_backward_gate (
    .clk     (clk),
    .en      (sync_event | !rst_n),
    .test_en (scan_en),
    .gclk    (backward_gclk)
  );

  clock_gate u_offset_half_gate (
    .clk     (clk),
    .en      (forward_valid | !rst_n),
    .test_en (scan_en),
    .gclk    (offset_half_gclk)
  );

  clock_gate u_delay_whole_gate (
    .clk     (clk),
    .en      (forward_valid | !rst_n),
    .test_en (scan_en),
    .gclk    (delay_whole_gclk)
  );

  clock_gate u_offset_gate (
    .clk     (clk),
    .en      (sum_valid | !rst_n),
    .test_en (scan_en),
    .gclk    (offset_gclk)
  );

  clock_gate u_path_delay_gate (
    .clk     (clk),
    .en      (sum_valid | !rst_n),
    .test_en (scan_en),
    .gclk    (path_delay_gclk)
  );

  always_ff @(posedge forward_gclk) begin
    forward_delay <= sync_t2 - sync_t1;
  end

  always_ff @(posedge backward_gclk) begin
    backward_delay <= sync_t4 - sync_t3;
  end

  always_ff @(posedge offset_half_gclk) begin
    offset_half <= {offset_twice[79], offset_twice[79:1]};
  end

  always_ff @(posedge delay_whole_gclk) begin
    delay_whole <= delay_twice[79:17];
  end

  always_ff @(posedge offset_gclk) begin
    if (!rst_n) begin
      offset_ns <= '0;
    end else begin
      offset_ns <= saturate_ns(offset_half[78:16]);
    end
  end

  always_ff @(posedge path_delay_gclk) begin
    if (!rst_n) begin
      path_delay_ns <= '0;
    end else begin
      path_delay_ns <= saturate_ns(delay_whole);
    end
  end

  // --------------------------------------------------------------------------
  // Time-of-day measurement
  // --------------------------------------------------------------------------

  logic        pps_ready;
  logic [79:0] pps_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pps_ready <= 1'b0;
    end else begin
      pps_ready <= pps_event && pps_time_valid;
    end
  end

  logic pps_error_gclk;

  clock_gate u_pps_error_gate (
    .clk     (clk),
    .en      ((pps_event && pps_time_valid) | !rst_n),
    .test_en (scan_en),
    .gclk    (pps_error_gclk)
  );

  // time_now shows the time at edge D while pps_event is high
  always_ff @(posedge pps_error_gclk) begin
    pps_error <= time_now - pps_time - PPS_DELAY;
  end

  // --------------------------------------------------------------------------
  // Servo
  // --------------------------------------------------------------------------

  logic               measure_valid;
  logic [79:0]        measure;
  logic signed [80:0] measure_wide;
  logic signed [80:0] limit_wide;
  logic               measure_big;

  assign measure_valid = servo_en && (role_slave ? sum_valid : pps_ready);
  assign measure       = role_slave ? offset_half : pps_error;
  assign measure_wide  = {measure[79], measure};
  assign limit_wide    = {33'd0, step_threshold, 16'd0};
  assign measure_big   = (measure_wide > limit_wide) || (measure_wide < -limit_wide);

  // Decision
  logic        error_valid;
  logic        error_step;
  logic [79:0] error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_step  <= 1'b0;
    end else begin
      error_valid <= measure_valid;
      error_step  <= !time_valid || measure_big;
    end
  end

  logic error_gclk;

  clock_gate u_error_gate (
    .clk     (clk),
    .en      (measure_valid | !rst_n),
    .test_en (scan_en),
    .gclk    (error_gclk)
  );

  always_ff @(posedge error_gclk) begin
    error <= measure;
  end

  // Step, or integral and proportional term. Below the threshold the error
  // fits in 49 bits, because the threshold is at most 2^48 - 2^16.
  logic               pi_go;
  logic signed [48:0] error_small;
  logic signed [48:0] proportional;
  logic signed [47:0] integral;
  logic signed [49:0] integral_sum;

  assign error_small  = error[48:0];
  assign integral_sum = 50'(integral) + 50'(error_small);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_ready <= 1'b0;
      step_go    <= 1'b0;
      pi_go      <= 1'b0;
    end else begin
      step_ready <= error_valid && error_step;
      step_go    <= step_ready;
      pi_go      <= error_valid && !error_step;
    end
  end

  // Two increments at this cycle's trim less the error, added to the counter
  // in the next cycle, give the value that the step loads. A trim written in
  // the next two cycles therefore takes effect up to two cycles late.
  logic step_word_gclk;
  logic step_target_gclk;
  logic integral_gclk;
  logic proportional_gclk;

  clock_gate u_step_word_gate (
    .clk     (clk),
    .en      ((error_valid && error_step) | !rst_n),
    .test_en (scan_en),
    .gclk    (step_word_gclk)
  );

  clock_gate u_step_target_gate (
    .clk     (clk),
    .en      (step_ready | !rst_n),
    .test_en (scan_en),
    .gclk    (step_target_gclk)
  );

  clock_gate u_integral_gate (
    .clk     (clk),
    .en      (error_valid | !rst_n),
    .test_en (scan_en),
    .gclk    (integral_gclk)
  );

  clock_gate u_proportional_gate (
    .clk     (clk),
    .en      ((error_valid && !error_step) | !rst_n),
    .test_en (scan_en),
    .gclk    (proportional_gclk)
  );

  always_ff @(posedge step_word_gclk) begin
    step_word <= {62'd0, !rate_trim[31], rate_trim, 1'b0} - {error, 16'd0};
  end

  always_ff @(posedge step_target_gclk) begin
    step_target <= time_count + step_word;
  end

  always_ff @(posedge integral_gclk) begin
    if (!rst_n || error_step) begin
      integral <= '0;
    end else if (integral_sum[49:47] == {3{integral_sum[49]}}) begin
      integral <= integral_sum[47:0];
    end else begin
      integral <= integral_sum[49] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
    end
  end

  always_ff @(posedge proportional_gclk) begin
    proportional <= error_small >>> kp_shift;
  end

  // Rate word, negated early so that only the saturation sits in front of
  // rate_trim, which is clocked early with the counter
  logic               shift_go;
  logic               rate_go;
  logic signed [49:0] proportional_term;
  logic signed [47:0] integral_term;
  logic signed [50:0] rate_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_go <= 1'b0;
      rate_go  <= 1'b0;
    end else begin
      shift_go <= pi_go;
      rate_go  <= shift_go;
    end
  end

  logic proportional_term_gclk;
  logic integral_term_gclk;
  logic rate_sum_gclk;

  clock_gate u_proportional_term_gate (
    .clk     (clk),
    .en      (pi_go | !rst_n),
    .test_en (scan_en),
    .gclk    (proportional_term_gclk)
  );

  clock_gate u_integral_term_gate (
    .clk     (clk),
    .en      (pi_go | !rst_n),
    .test_en (scan_en),
    .gclk    (integral_term_gclk)
  );

  clock_gate u_rate_sum_gate (
    .clk     (clk),
    .en      (shift_go | !rst_n),
    .test_en (scan_en),
    .gclk    (rate_sum_gclk)
  );

  always_ff @(posedge proportional_term_gclk) begin
    proportional_term <= -50'(proportional);
  end

  always_ff @(posedge integral_term_gclk) begin
    integral_term <= integral >>> ki_shift;
  end

  always_ff @(posedge rate_sum_gclk) begin
    rate_sum <= 51'(proportional_term) - 51'(integral_term);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_update <= 1'b0;
    end else begin
      trim_update <= trim_write || rate_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_trim <= '0;
    end else if (trim_write) begin
      rate_trim <= trim_wdata;
    end else if (rate_go) begin
      if (rate_sum[50:31] == {20{rate_sum[50]}}) begin
        rate_trim <= rate_sum[31:0];
      end else begin
        rate_trim <= rate_sum[50] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end
    end
  end

endmodule
