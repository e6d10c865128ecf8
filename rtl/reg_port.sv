// ============================================================================
// reg_port.sv    Register port front end and core handshake
// ============================================================================

module reg_port (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        rst_core_n,
  input  logic        rst_tod_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        core_req,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  localparam logic [31:0] ID_VALUE = 32'h4854_5342;

  // Cycles that a core access raised during a core reset waits for the
  // reset to end before it fails. core_up rises two clk_reg edges after the
  // reset pin, so without this wait an access in the first cycle after a core
  // reset would fail. An access that sees the core running when it starts
  // gets no such wait.
  localparam logic [1:0] RESET_GRACE = 2'd2;

  // --------------------------------------------------------------------------
  // Domain status in clk_reg
  // --------------------------------------------------------------------------

  // The raw resets clear these flags at once and release them after two
  // clk_reg edges. They feed RESET_STATUS, whose read data bits and the
  // first stage of u_core_alive are the only clk_reg registers that sample
  // them.
  logic core_running;
  logic tod_running;

  reset_sync u_core_running (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_running)
  );

  reset_sync u_tod_running (
    .clk       (clk_reg),
    .rst_in_n  (rst_tod_n),
    .rst_out_n (tod_running)
  );

  // Core status of the state machine, the reset pin synchronized at both
  // edges. An asynchronous fall inside a capture window could otherwise
  // resolve differently in each register that reads it.
  logic core_up;

  sync_cell u_core_status (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (rst_core_n),
    .q     (core_up)
  );

  // Running flag synchronized at both edges. Any core reset pulse clears the
  // flag until the second clk_reg edge after its release, so a pulse between
  // two edges that core_up misses still reaches the state machine. The flag
  // rises two edges after core_up, so an access starts when both are high
  // and ends with reg_err when either falls.
  logic core_alive;
  logic core_ready;

  sync_cell u_core_alive (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (core_running),
    .q     (core_alive)
  );

  assign core_ready = core_up && core_alive;

  // --------------------------------------------------------------------------
  // clk_reg side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_START,
    PORT_CORE,
    PORT_ACK
  } port_state_t;

  port_state_t state;
  logic [1:0]  grace;
  logic        xfer_req;
  logic        xfer_ack;
  logic        xfer_ack_sync;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        result_err;
  logic [31:0] result_rdata;

  logic        local_access;
  logic        local_err;
  logic [31:0] local_rdata;

  sync_cell u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (xfer_ack),
    .q     (xfer_ack_sync)
  );

  // Local registers and address checks
  assign local_access = (reg_addr[1:0] != 2'b00) || (reg_addr[15:8] == 8'h00);

  always_comb begin
    local_err   = 1'b0;
    local_rdata = '0;
    if (reg_addr[1:0] != 2'b00 || reg_write) begin
      local_err = 1'b1;
    end else if (reg_addr[7:0] == 8'h00) begin
      local_rdata = ID_VALUE;
    end else if (reg_addr[7:0] == 8'h04) begin
      local_rdata = {30'd0, !tod_running, !core_running};
    end else begin
      local_err = 1'b1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      state    <= PORT_IDLE;
      grace    <= '0;
      xfer_req <= 1'b0;
      reg_ack  <= 1'b0;
      reg_err  <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req && local_access) begin
            state   <= PORT_ACK;
            reg_ack <= 1'b1;
            reg_err <= local_err;
          end else if (reg_req) begin
            state <= PORT_START;
            grace <= core_up ? 2'd0 : RESET_GRACE;
          end
        end

        // Wait for the previous hand-off to close and for the core to run
        PORT_START: begin
          if (core_ready && !xfer_ack_sync) begin
            state    <= PORT_CORE;
            xfer_req <= 1'b1;
          end else if (!core_up && grace == 2'd0) begin
            state   <= PORT_ACK;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
          end else if (!core_up) begin
            grace <= grace - 2'd1;
          end
        end

        // A result that came back before the core reset is still answered
        PORT_CORE: begin
          if (xfer_ack_sync) begin
            state    <= PORT_ACK;
            xfer_req <= 1'b0;
            reg_ack  <= 1'b1;
            reg_err  <= result_err;
          end else if (!core_ready) begin
            state    <= PORT_ACK;
            xfer_req <= 1'b0;
            reg_ack  <= 1'b1;
            reg_err  <= 1'b1;
          end
        end

        default: begin
          if (!reg_req) begin
            state   <= PORT_IDLE;
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data, loaded where the sequence above answers or closes an access
  logic read_load;
  logic read_gclk;

  assign read_load = (state == PORT_IDLE && reg_req && local_access)
                   || (state == PORT_CORE && xfer_ack_sync)
                   || (state == PORT_ACK && !reg_req);

  clock_gate u_read_gate (
    .clk     (clk_reg),
    .en      (read_load | !reg_rst_n),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (state == PORT_IDLE) begin
      reg_rdata <= local_rdata;
    end else if (state == PORT_CORE) begin
      reg_rdata <= (held_write || result_err) ? 32'd0 : result_rdata;
    end else begin
      reg_rdata <= '0;
    end
  end

  // Held data of the crossing, stable while xfer_req is high
  logic held_gclk;

  clock_gate u_held_gate (
    .clk     (clk_reg),
    .en      ((state == PORT_IDLE && reg_req) | !reg_rst_n),
    .test_en (scan_en),
    .gclk    (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_write <= reg_write;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // --------------------------------------------------------------------------
  // clk_core side
  // --------------------------------------------------------------------------

  logic       xfer_req_sync;
  logic       taken;
  logic       busy;
  logic       start;
  logic [4:0] reset_hold;

  // This synchronizer has no reset, so that it still shows a request left
  // over from before a core reset. taken comes out of reset set and clears
  // only when the request drops, so such a request is never started. The
  // clear also marks an access whose requester gave up while the core was busy.
  sync_cell u_req_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (xfer_req),
    .q     (xfer_req_sync)
  );

  assign start = xfer_req_sync && !taken && !busy && !xfer_ack;

  // A request raised up to two clk_reg edges after a short core reset was
  // raised before core_alive showed the reset, and the port ends it with
  // reg_err. taken stays set for the first 31 cycles after the reset, so such
  // a request is not started and writes nothing. The port raises no request
  // until 40 ns after the release, when the hold is over.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      taken      <= 1'b1;
      busy       <= 1'b0;
      xfer_ack   <= 1'b0;
      core_req   <= 1'b0;
      reset_hold <= '1;
    end else begin
      core_req <= start;

      if (reset_hold != '0) begin
        reset_hold <= reset_hold - 5'd1;
      end

      if (start) begin
        taken <= 1'b1;
      end else if (!xfer_req_sync && reset_hold == '0) begin
        taken <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (core_done) begin
        busy <= 1'b0;
      end

      if (busy && core_done && taken && xfer_req_sync) begin
        xfer_ack <= 1'b1;
      end else if (!xfer_req_sync) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  logic core_gclk;

  clock_gate u_core_gate (
    .clk     (clk_core),
    .en      (start | !core_rst_n),
    .test_en (scan_en),
    .gclk    (core_gclk)
  );

  always_ff @(posedge core_gclk) begin
    core_write <= held_write;
    core_addr  <= held_addr;
    core_wdata <= held_wdata;
  end

  // Held data back to clk_reg. The core reset clears xfer_ack two clk_reg
  // edges before the port can see it, so these registers keep their value
  // through the reset and change only with the next completed access.
  logic result_gclk;

  clock_gate u_result_gate (
    .clk     (clk_core),
    .en      (busy && core_done),
    .test_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_err   <= core_err;
    result_rdata <= core_rdata;
  end

endmodule
