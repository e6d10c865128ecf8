// ============================================================================
// gate_list_walker.sv    Gate list walker with admin and operational lists
// ============================================================================

module gate_list_walker #(
  parameter int GATES      = 8,
  parameter int ENTRY_BITS = 32,
  parameter int LEAD       = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [79:0]           time_now,
  input  logic [15:0]           time_fine,
  input  logic [31:0]           rate_trim,
  input  logic                  trim_update,
  input  logic                  time_jump,

  input  logic                  sched_en,
  input  logic [63:0]           admin_base,
  input  logic [31:0]           admin_cycle,
  input  logic [8:0]            admin_length,
  input  logic [63:0]           swap_time,
  input  logic                  swap_req,
  output logic                  swap_pending,
  output logic                  running,
  output logic [63:0]           oper_base,
  output logic [31:0]           oper_cycle,
  output logic [8:0]            oper_length,

  input  logic                  mem_req,
  input  logic                  mem_write,
  input  logic [7:0]            mem_addr,
  input  logic [ENTRY_BITS-1:0] mem_wdata,
  output logic                  mem_done,
  output logic [ENTRY_BITS-1:0] mem_rdata,

  output logic [GATES-1:0]      gates,
  output logic                  gates_flush
);

  // The interval field starts right above the gate bits in both formats
  localparam int INTERVAL_LSB = GATES;

  // An end time T is kept as the target T - LEAD - 2 and a cycle start S as
  // S - LEAD - 6, and each is compared with a look-ahead time over as many
  // edges. The expiry is registered one cycle ahead and shows from the next
  // edge. A start fires four cycles ahead, to fetch entries 0 and 1 in time,
  // from a compare registered one cycle before.
  localparam int          EXPIRE_EDGES = LEAD + 2;
  localparam int          FIRE_EDGES   = LEAD + 6;
  localparam logic [63:0] TARGET_LEAD  = 64'(EXPIRE_EDGES);
  localparam logic [63:0] FIRE_LEAD    = 64'(FIRE_EDGES);
  localparam logic [63:0] MARGIN       = 64'd256;

  logic [63:0] now_ns;
  assign now_ns = time_now[79:16];

  // --------------------------------------------------------------------------
  // Look-ahead time
  // --------------------------------------------------------------------------

  // expire_ns is the time that the edge EXPIRE_EDGES ahead will have at the
  // present trim, less EXPIRE_EDGES ns, and fire_ns the same over FIRE_EDGES.
  // Both equal the time while the trim is 0. Each is registered from the
  // count of the cycle before plus 1 ns and edges + 1 trims, so the fraction
  // below the time enters the carry. A new trim reaches them from the second
  // edge after it is written.
  logic [95:0]      time_full;
  logic [1:0][63:0] ahead_ns;
  logic [63:0]      expire_ns;
  logic [63:0]      fire_ns;
  logic             trim_settle;

  assign time_full = {time_now, time_fine};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_settle <= 1'b0;
    end else begin
      trim_settle <= trim_update;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_ahead
    localparam int                 EDGES      = (i == 0) ? EXPIRE_EDGES : FIRE_EDGES;
    localparam logic signed [39:0] TRIM_TIMES = 40'(EDGES + 1);

    logic signed [39:0] step_sum;
    logic               step_gclk;
    // The fraction of the sum only carries into the ns
    /* verilator lint_off UNUSEDSIGNAL */
    logic [95:0]        sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]         low;
    logic [55:0]        high;
    logic               high_load;
    logic               high_gclk;

    clock_gate u_step_gate (
      .clk     (clk),
      .en      (trim_update | !rst_n),
      .test_en (scan_en),
      .gclk    (step_gclk)
    );

    always_ff @(posedge step_gclk) begin
      step_sum <= 40'sh1_0000_0000 + 40'(signed'(rate_trim)) * TRIM_TIMES;
    end

    assign sum = time_full + {{56{step_sum[39]}}, step_sum};

    always_ff @(posedge clk) begin
      low <= sum[39:32];
    end

    // A steady trim moves the sum by at most 2 ns a cycle, so the upper bits
    // can change only after a low byte of 254 or more. A step of the time or
    // of step_sum can move them anywhere, and they are loaded then as well.
    assign high_load = low[7:1] == 7'h7F || time_jump || trim_settle;

    clock_gate u_high_gate (
      .clk     (clk),
      .en      (high_load | !rst_n),
      .test_en (scan_en),
      .gclk    (high_gclk)
    );

    always_ff @(posedge high_gclk) begin
      high <= sum[95:40];
    end

    assign ahead_ns[i] = {high, low};
  end

  assign expire_ns = ahead_ns[0];
  assign fire_ns   = ahead_ns[1];

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_HALT,
    WALK_MARGIN,
    WALK_OFFSET,
    WALK_DIVIDE,
    WALK_ROUND,
    WALK_ALIGN,
    WALK_AHEAD,
    WALK_RUN
  } walk_state_t;

  walk_state_t        state;
  logic               enable_last;
  logic               relaunch;
  logic               restart;
  logic               list_valid;
  logic               swap_now;
  logic               swap_due;
  logic               swap_at_start;
  logic               flip;
  logic               bank;
  logic               bank_next;
  logic               started;

  // Cycle start pipeline: start_in[k] marks a start that takes effect at the
  // (k + 1)th edge from now
  logic [3:0]         start_in;
  logic               fire_reached;
  logic               fire;

  logic [63:0]        fire_time;
  logic [63:0]        start_target;
  logic signed [64:0] swap_limit;
  logic signed [64:0] fire_signed;
  logic [31:0]        remainder;
  logic [5:0]         divide_count;
  logic [64:0]        base_offset;
  logic [32:0]        remainder_shifted;
  logic               remainder_over;
  logic [63:0]        fire_addend;
  logic [31:0]        next_cycle;

  assign list_valid = (oper_length != 9'd0) && (oper_cycle[31:6] != 26'd0);
  assign restart    = sched_en && (!enable_last || time_jump || relaunch);

  // A list that cannot run is replaced at once, as is any list while disabled
  assign swap_now = swap_pending && (!sched_en || state == WALK_HALT);
  assign flip     = swap_now || (start_in[3] && swap_at_start);

  assign bank_next = bank ^ flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_last   <= 1'b0;
      relaunch      <= 1'b0;
      gates_flush   <= 1'b0;
      bank          <= 1'b0;
      swap_pending  <= 1'b0;
      swap_due      <= 1'b0;
      swap_at_start <= 1'b0;
    end else begin
      enable_last <= sched_en;
      relaunch    <= swap_now && sched_en;
      gates_flush <= restart || (enable_last && !sched_en);
      bank        <= bank_next;
      swap_due    <= swap_pending && state == WALK_RUN && fire_signed >= swap_limit;

      if (swap_req) begin
        swap_pending <= 1'b1;
      end else if (flip) begin
        swap_pending <= 1'b0;
      end

      if (fire) begin
        swap_at_start <= swap_due;
      end
    end
  end

  // SWAP_TIME is held while a swap is pending. The limit is signed, so a
  // swap time within FIRE_LEAD of zero takes the next start.
  assign fire_signed = {1'b0, fire_time};

  always_ff @(posedge clk) begin
    swap_limit <= {1'b0, swap_time} - {1'b0, FIRE_LEAD};
  end

  // Operational parameters, one gate per register
  logic oper_load;
  logic oper_base_gclk;
  logic oper_cycle_gclk;
  logic oper_length_gclk;

  assign oper_load = swap_now || (start_in[3] && swap_at_start);

  clock_gate u_oper_base_gate (
    .clk     (clk),
    .en      (oper_load | !rst_n),
    .test_en (scan_en),
    .gclk    (oper_base_gclk)
  );

  clock_gate u_oper_cycle_gate (
    .clk     (clk),
    .en      (oper_load | !rst_n),
    .test_en (scan_en),
    .gclk    (oper_cycle_gclk)
  );

  clock_gate u_oper_length_gate (
    .clk     (clk),
    .en      (oper_load | !rst_n),
    .test_en (scan_en),
    .gclk    (oper_length_gclk)
  );

  always_ff @(posedge oper_base_gclk) begin
    if (!rst_n) begin
      oper_base <= '0;
    end else if (swap_now) begin
      oper_base <= admin_base;
    end else begin
      oper_base <= start_target + TARGET_LEAD;
    end
  end

  always_ff @(posedge oper_cycle_gclk) begin
    if (!rst_n) begin
      oper_cycle <= '0;
    end else begin
      oper_cycle <= admin_cycle;
    end
  end

  always_ff @(posedge oper_length_gclk) begin
    if (!rst_n) begin
      oper_length <= '0;
    end else begin
      oper_length <= admin_length;
    end
  end

  // --------------------------------------------------------------------------
  // Restart search
  // --------------------------------------------------------------------------

  // The first start at or after X = T + 256 is B when X <= B, else
  // X + (C - r) mod C with r = (X - B) mod C. The remainder is found one bit
  // a cycle while the gates stay closed.
  assign base_offset       = {1'b0, fire_time} - {1'b0, oper_base};
  assign remainder_shifted = {remainder, start_target[63]};
  assign remainder_over    = remainder_shifted >= {1'b0, oper_cycle};

  always_ff @(posedge clk) begin
    if (!rst_n || !sched_en) begin
      state <= WALK_IDLE;
    end else if (restart) begin
      state <= list_valid ? WALK_MARGIN : WALK_HALT;
    end else begin
      case (state)
        WALK_MARGIN: begin
          state <= WALK_OFFSET;
        end
        WALK_OFFSET: begin
          state <= base_offset[64] ? WALK_AHEAD : WALK_DIVIDE;
        end
        WALK_DIVIDE: begin
          if (divide_count == 6'd63) begin
            state <= WALK_ROUND;
          end
        end
        WALK_ROUND: begin
          state <= (remainder == 32'd0) ? WALK_AHEAD : WALK_ALIGN;
        end
        WALK_ALIGN: begin
          state <= WALK_AHEAD;
        end
        WALK_AHEAD: begin
          state <= WALK_RUN;
        end
        default: begin
        end
      endcase
    end
  end

  // High while the state is WALK_OFFSET or WALK_DIVIDE, set from the state
  // of the cycle before. The gate of start_target takes it in place of a
  // decode of the state, whose nets also drive the wide data selects.
  logic searching;

  always_ff @(posedge clk) begin
    if (!rst_n || !sched_en || restart) begin
      searching <= 1'b0;
    end else begin
      searching <= state == WALK_MARGIN
                   || (state == WALK_OFFSET && !base_offset[64])
                   || (state == WALK_DIVIDE && divide_count != 6'd63);
    end
  end

  assign next_cycle = swap_due ? admin_cycle : oper_cycle;

  always_comb begin
    if (state == WALK_MARGIN) begin
      fire_addend = MARGIN;
    end else if (state == WALK_ALIGN) begin
      fire_addend = {32'd0, remainder};
    end else if (state == WALK_AHEAD) begin
      fire_addend = -FIRE_LEAD;
    end else begin
      fire_addend = {32'd0, next_cycle};
    end
  end

  // fire_time holds T and then X during the search, then the fire time of
  // the next start. The gate opens for the whole offset state and the sign
  // of the offset only picks the data, so that the wide subtraction stays
  // off the enable.
  logic fire_time_load;
  logic fire_time_add;
  logic fire_time_gclk;

  assign fire_time_add  = state == WALK_MARGIN || state == WALK_ALIGN || state == WALK_AHEAD || fire;
  assign fire_time_load = restart || state == WALK_OFFSET || fire_time_add;

  clock_gate u_fire_time_gate (
    .clk     (clk),
    .en      (fire_time_load | !rst_n),
    .test_en (scan_en),
    .gclk    (fire_time_gclk)
  );

  always_ff @(posedge fire_time_gclk) begin
    if (restart) begin
      fire_time <= now_ns;
    end else if (state == WALK_OFFSET && base_offset[64]) begin
      fire_time <= oper_base;
    end else if (fire_time_add) begin
      fire_time <= fire_time + fire_addend;
    end
  end

  // start_target holds X - B during the search, then the target form of the
  // start that has fired
  logic start_target_gclk;

  clock_gate u_start_target_gate (
    .clk     (clk),
    .en      (searching || fire || !rst_n),
    .test_en (scan_en),
    .gclk    (start_target_gclk)
  );

  always_ff @(posedge start_target_gclk) begin
    if (state == WALK_OFFSET) begin
      start_target <= base_offset[63:0];
    end else if (state == WALK_DIVIDE) begin
      start_target <= {start_target[62:0], 1'b0};
    end else begin
      start_target <= fire_time + (FIRE_LEAD - TARGET_LEAD);
    end
  end

  logic remainder_gclk;

  clock_gate u_remainder_gate (
    .clk     (clk),
    .en      (state == WALK_OFFSET || state == WALK_DIVIDE || state == WALK_ROUND || !rst_n),
    .test_en (scan_en),
    .gclk    (remainder_gclk)
  );

  always_ff @(posedge remainder_gclk) begin
    if (state == WALK_OFFSET) begin
      remainder <= '0;
    end else if (state == WALK_DIVIDE) begin
      remainder <= remainder_over ? 32'(remainder_shifted - {1'b0, oper_cycle}) : remainder_shifted[31:0];
    end else begin
      remainder <= oper_cycle - remainder;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_OFFSET) begin
      divide_count <= '0;
    end else if (state == WALK_DIVIDE) begin
      divide_count <= divide_count + 6'd1;
    end
  end

  // Cycle starts. The compare that has just fired is stale for one cycle.
  assign fire = fire_reached && !start_in[3] && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n || !sched_en || restart) begin
      fire_reached <= 1'b0;
      start_in     <= '0;
      started      <= 1'b0;
    end else begin
      fire_reached <= state == WALK_RUN && fire_ns >= fire_time;
      start_in     <= {fire, start_in[3:1]};
      if (start_in[0]) begin
        started <= 1'b1;
      end
    end
  end

  assign running = started;

  // --------------------------------------------------------------------------
  // List memories
  // --------------------------------------------------------------------------

  logic [1:0]                 ram_en;
  logic [1:0]                 ram_we;
  logic [1:0][7:0]            ram_addr;
  logic [ENTRY_BITS-1:0]      ram_wdata;
  logic [1:0][ENTRY_BITS-1:0] ram_rdata;
  logic                       read_en_next;
  logic [7:0]                 read_addr_next;
  logic                       read_bank;
  logic                       mem_issued;
  logic                       mem_bank;

  for (genvar m = 0; m < 2; m++) begin : g_bank
    if (ENTRY_BITS == 32) begin : g_egress
      sram_256x32 u_list (
        .clk   (clk),
        .en    (ram_en[m]),
        .we    (ram_we[m]),
        .addr  (ram_addr[m]),
        .wdata (ram_wdata),
        .rdata (ram_rdata[m])
      );
    end else begin : g_stream
      sram_256x64 u_list (
        .clk   (clk),
        .en    (ram_en[m]),
        .we    (ram_we[m]),
        .addr  (ram_addr[m]),
        .wdata (ram_wdata),
        .rdata (ram_rdata[m])
      );
    end
  end

  // The walker reads the operational macro, the register port the other one.
  // Both are selected by the bank after this edge, so they never collide.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_en <= '0;
      ram_we <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (bank_next == m[0]) begin
          ram_en[m] <= read_en_next;
          ram_we[m] <= 1'b0;
        end else begin
          ram_en[m] <= mem_req;
          ram_we[m] <= mem_req && mem_write;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (bank_next == m[0]) begin
        ram_addr[m] <= read_addr_next;
      end else if (mem_req) begin
        ram_addr[m] <= mem_addr;
      end
    end
    read_bank <= bank;
  end

  logic access_gclk;

  clock_gate u_access_gate (
    .clk     (clk),
    .en      (mem_req | !rst_n),
    .test_en (scan_en),
    .gclk    (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    ram_wdata <= mem_wdata;
    mem_bank  <= !bank_next;
  end

  // Register access answer, two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_issued <= 1'b0;
      mem_done   <= 1'b0;
    end else begin
      mem_issued <= mem_req;
      mem_done   <= mem_issued;
    end
  end

  assign mem_rdata = ram_rdata[mem_bank];

  // --------------------------------------------------------------------------
  // Entry walk
  // --------------------------------------------------------------------------

  logic [GATES-1:0]      read_gates;
  logic [23:0]           read_interval;
  logic [63:0]           read_base;
  logic [63:0]           read_base_next;
  logic [39:0]           read_base_carry;
  logic [24:0]           read_low;
  logic [63:0]           read_target;

  logic [GATES-1:0]      current_gates;
  logic [63:0]           current_target;
  logic                  current_last;
  logic [GATES-1:0]      next_gates;
  logic [63:0]           next_target;
  logic                  next_last;
  logic [7:0]            next_index;
  logic                  expire;
  logic                  expire_next;
  logic                  advance;
  logic                  current_last_next;
  logic [7:0]            index_after;

  // The data on the read port is always the entry after next_*, except in the
  // cycle before a start, when it is entry 0
  assign read_gates    = ram_rdata[read_bank][GATES-1:0];
  assign read_interval = ram_rdata[read_bank][INTERVAL_LSB +: 24];

  // The end time is base + interval, or base + 1 for an interval of 0. Only
  // the low 24 bits wait for the macro; the rest is prepared from registers.
  assign read_base       = start_in[1] ? start_target : next_target;
  assign read_base_next  = read_base + 64'd1;
  assign read_base_carry = read_base[63:24] + 40'd1;
  assign read_low        = {1'b0, read_base[23:0]} + {1'b0, read_interval};

  always_comb begin
    if (read_interval == 24'd0) begin
      read_target = read_base_next;
    end else if (read_low[24]) begin
      read_target = {read_base_carry, read_low[23:0]};
    end else begin
      read_target = {read_base[63:24], read_low[23:0]};
    end
  end

  assign advance = expire || start_in[0];

  // The one-cycle loop: compare against both registered targets and pick by
  // the registered advance, so an entry of 1 ns still lasts exactly one cycle
  assign expire_next = advance ? (!next_last && expire_ns >= next_target)
                               : (!current_last && expire_ns >= current_target);

  always_ff @(posedge clk) begin
    if (!rst_n || !sched_en) begin
      current_gates <= '1;
      current_last  <= 1'b1;
      expire        <= 1'b0;
    end else if (restart) begin
      current_gates <= '0;
      current_last  <= 1'b1;
      expire        <= 1'b0;
    end else begin
      expire <= expire_next;
      if (advance) begin
        current_gates <= next_gates;
        current_last  <= next_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_target <= next_target;
    end
  end

  // Entry 0 is loaded into next_* in the cycle before its start
  always_ff @(posedge clk) begin
    if (start_in[1] || advance) begin
      next_gates  <= read_gates;
      next_target <= read_target;
    end
    if (start_in[1]) begin
      next_index <= 8'd0;
      next_last  <= (oper_length == 9'd1);
    end else if (advance) begin
      next_index <= next_index + 8'd1;
      next_last  <= ({1'b0, next_index} + 9'd2 == oper_length);
    end
  end

  assign gates = current_gates;

  // Read address for the edge after next, so that the entry after next_* is
  // on the read port whenever next_* is promoted
  assign index_after       = next_index + {7'd0, advance};
  assign current_last_next = advance ? next_last : current_last;

  always_comb begin
    if (start_in[3]) begin
      read_addr_next = 8'd0;
    end else if (start_in[2]) begin
      read_addr_next = 8'd1;
    end else if (start_in[1]) begin
      read_addr_next = 8'd2;
    end else if (expire_next) begin
      read_addr_next = index_after + 8'd2;
    end else begin
      read_addr_next = index_after + 8'd1;
    end
  end

  // Read every cycle while the list runs, since the macro output is not
  // trusted to hold between reads
  assign read_en_next = sched_en && !restart
                        && ((|start_in[3:1]) || ((started || start_in[0]) && !current_last_next));

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // At most one cycle start in flight
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(start_in));

  // The registered search flag follows the state
  assert property (@(posedge clk) disable iff (!rst_n)
    searching == (state == WALK_OFFSET || state == WALK_DIVIDE));

  // One register access at a time
  assert property (@(posedge clk) disable iff (!rst_n) mem_req |-> !mem_issued);

  // An entry is promoted only when it is a real entry of the list
  assert property (@(posedge clk) disable iff (!rst_n) expire |-> !current_last);

endmodule
