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
  // reset to end before it fails. The status synchronizer releases two
  // clk_reg edges after the reset pin, so without this wait an access in the
  // first cycle after a core reset would fail. An access that sees the core
  // running when it starts gets no such wait.
  localparam logic [1:0] RESET_GRACE = 2'd2;

  // --------------------------------------------------------------------------
  // Domain status in clk_reg
  // --------------------------------------------------------------------------

  // Both raw resets assert these at once and release them after two clk_reg
  // edges, so a core access never waits on a domain that is in reset.
  logic core_up;
  logic tod_up;

  reset_sync u_core_status (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_up)
  );

  reset_sync u_tod_status (
    .clk       (clk_reg),
    .rst_in_n  (rst_tod_n),
    .rst_out_n (tod_up)
  );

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
      local_rdata = {30'd0, !tod_up, !core_up};
    end else begin
      local_err = 1'b1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      state     <= PORT_IDLE;
      grace     <= '0;
      xfer_req  <= 1'b0;
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req && local_access) begin
            state     <= PORT_ACK;
            reg_ack   <= 1'b1;
            reg_err   <= local_err;
            reg_rdata <= local_rdata;
          end else if (reg_req) begin
            state <= PORT_START;
            grace <= core_up ? 2'd0 : RESET_GRACE;
          end
        end

        // Wait for the previous hand-off to close and for the core to run
        PORT_START: begin
          if (core_up && !xfer_ack_sync) begin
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

        PORT_CORE: begin
          if (!core_up) begin
            state    <= PORT_ACK;
            xfer_req <= 1'b0;
            reg_ack  <= 1'b1;
            reg_err  <= 1'b1;
          end else if (xfer_ack_sync) begin
            state     <= PORT_ACK;
            xfer_req  <= 1'b0;
            reg_ack   <= 1'b1;
            reg_err   <= result_err;
            reg_rdata <= (held_write || result_err) ? 32'd0 : result_rdata;
          end
        end

        default: begin
          if (!reg_req) begin
            state     <= PORT_IDLE;
            reg_ack   <= 1'b0;
            reg_err   <= 1'b0;
            reg_rdata <= '0;
          end
        end
      endcase
    end
  end

  // Held data of the crossing, stable while xfer_req is high
  always_ff @(posedge clk_reg) begin
    if (state == PORT_IDLE && reg_req) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // clk_core side
  // --------------------------------------------------------------------------

  logic xfer_req_sync;
  logic taken;
  logic busy;
  logic start;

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

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      taken    <= 1'b1;
      busy     <= 1'b0;
      xfer_ack <= 1'b0;
      core_req <= 1'b0;
    end else begin
      core_req <= start;

      if (start) begin
        taken <= 1'b1;
      end else if (!xfer_req_sync) begin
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

  always_ff @(posedge clk_core) begin
    if (start) begin
      core_write <= held_write;
      core_addr  <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  // Held data back to clk_reg, stable while xfer_ack is high
  always_ff @(posedge clk_core) begin
    if (busy && core_done) begin
      result_err   <= core_err;
      result_rdata <= core_rdata;
    end
  end

endmodule
