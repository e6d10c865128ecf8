// ============================================================================
// tb_ports.svh    Register port and time-of-day models
// ============================================================================

// ----------------------------------------------------------------------------
// Register port
// ----------------------------------------------------------------------------

logic [127:0] reg_ops[4096];
logic [255:0] value_sets[256];
logic [127:0] reg_queue[$];
int           reg_done = 0;
logic [31:0]  reg_last_rdata = '0;
bit           reg_last_err = 0;
int           reg_state = 0;
int           reg_timer = 0;
int           reg_polls = 0;
bit           reg_script_done = 0;
bit           reg_engine_on = 1;
bit           reg_reset_seen = 1'b0;

localparam int REG_IDLE    = 0;
localparam int REG_ACK     = 1;
localparam int REG_RELEASE = 2;
localparam int REG_LIMIT   = 400;

logic        reg_next_req   = 1'b0;
logic        reg_next_write = 1'b0;
logic [15:0] reg_next_addr  = '0;
logic [31:0] reg_next_wdata = '0;

always @(posedge clk_reg) begin
  reg_edge();
  reg_req   <= reg_next_req;
  reg_write <= reg_next_write;
  reg_addr  <= reg_next_addr;
  reg_wdata <= reg_next_wdata;
end

function automatic bit reg_is_access(input logic [7:0] op);
  return op inside {R_WRITE, R_WRITE_ERR, R_READ, R_READ_ERR, R_READ_SET, R_POLL,
                    R_READ_RANGE, R_READ_ANY, R_WRITE_ANY, R_FAST_ERR, R_FAST_WRITE_ERR};
endfunction

task automatic reg_edge();
  logic [127:0] op;
  if (!reg_engine_on) begin
    return;
  end

  // Read data and error are 0 whenever reg_ack is low, judged only once a
  // reset of the register domain has acted on them
  if (rst_reg_n === 1'b0) begin
    reg_reset_seen = 1'b1;
  end else if (reg_reset_seen && reg_ack === 1'b0 && (reg_rdata !== '0 || reg_err !== 1'b0)) begin
    fail($sformatf("reg_rdata %h and reg_err %b while reg_ack is low", reg_rdata, reg_err));
  end

  case (reg_state)
    REG_IDLE: begin
      while (reg_queue.size() != 0) begin
        op = reg_queue[0];
        if (reg_is_access(op[127:120])) begin
          reg_next_req   = 1'b1;
          reg_next_write = op[127:120] inside {R_WRITE, R_WRITE_ERR, R_WRITE_ANY,
                                               R_FAST_WRITE_ERR};
          reg_next_addr  = op[119:104];
          reg_next_wdata = reg_next_write ? op[103:72] : '0;
          reg_timer = 0;
          reg_state = REG_ACK;
          break;
        end
        if (!reg_control(op)) break;
        void'(reg_queue.pop_front());
        reg_done++;
      end
    end
    REG_ACK: begin
      reg_timer++;
      if (reg_ack === 1'b1) begin
        reg_last_rdata = reg_rdata;
        reg_last_err = reg_err;
        reg_next_req = 1'b0;
        reg_state = REG_RELEASE;
        reg_check(reg_queue[0]);
      end else if (reg_queue[0][127:120] inside {R_FAST_ERR, R_FAST_WRITE_ERR}
                   && reg_timer > 5) begin
        fail($sformatf("access to %h during core reset not answered within 4 clk_reg cycles",
                       reg_queue[0][119:104]));
        reg_state = REG_ACK;
        reg_queue[0][127:120] = R_READ_ERR;
      end else if (reg_timer > REG_LIMIT) begin
        fail($sformatf("no reg_ack for %s of %h", reg_queue[0][127:120] == R_WRITE ? "write" :
                       "access", reg_queue[0][119:104]));
        reg_next_req = 1'b0;
        reg_state = REG_RELEASE;
      end
    end
    REG_RELEASE: begin
      if (reg_ack === 1'b0) begin
        if (reg_queue[0][127:120] == R_POLL && reg_polls > 0) begin
          reg_state = REG_IDLE;
        end else begin
          void'(reg_queue.pop_front());
          reg_done++;
          reg_polls = 0;
          reg_state = REG_IDLE;
        end
      end
    end
    default: reg_state = REG_IDLE;
  endcase
endtask

// Operations that wait or signal. Returns 0 while the operation blocks.
function automatic bit reg_control(input logic [127:0] op);
  case (op[127:120])
    R_END: begin
      reg_script_done = 1;
      return 0;
    end
    R_WAIT_K: return k_now >= longint'(op[39:0]);
    R_WAIT_REL: return anchor_reached(int'(op[47:40]), longint'(op[39:0]), k_now);
    R_DEADLINE: begin
      if (k_now > longint'(op[39:0]) || k_now < 0) begin
        fail($sformatf("register set-up still running at k=%0d, planned to end by %0d", k_now,
                       op[39:0]));
      end
      return 1;
    end
    R_SIGNAL: begin
      signals[op[7:0]] = 1;
      return 1;
    end
    R_WAIT_SIGNAL: return signals[op[7:0]];
    default: begin
      fail($sformatf("unknown register operation %h", op));
      return 1;
    end
  endcase
endfunction

function automatic logic [31:0] set_value(input int set, input int index);
  return value_sets[set][32*index +: 32];
endfunction

task automatic reg_check(input logic [127:0] op);
  logic [15:0] address;
  logic [31:0] expected;
  logic [31:0] mask;
  bit          found;
  int          set;
  address = op[119:104];
  expected = op[103:72];
  mask = op[71:40];
  case (op[127:120])
    R_WRITE: begin
      if (reg_err !== 1'b0 || reg_rdata !== '0) begin
        fail($sformatf("write of %h to %h: reg_err %0d rdata %h", expected, address, reg_err,
                       reg_rdata));
      end
    end
    R_WRITE_ERR, R_READ_ERR, R_FAST_ERR, R_FAST_WRITE_ERR: begin
      if (reg_err !== 1'b1 || reg_rdata !== '0) begin
        fail($sformatf("access to %h should fail: reg_err %0d rdata %h", address, reg_err,
                       reg_rdata));
      end
    end
    R_READ: begin
      if (reg_err !== 1'b0 || (reg_rdata & mask) !== (expected & mask)) begin
        fail($sformatf("read of %h: %h (err %0d), expected %h under mask %h", address,
                       reg_rdata, reg_err, expected, mask));
      end
    end
    R_POLL: begin
      if (reg_err !== 1'b0 || (reg_rdata & mask) !== (expected & mask)) begin
        reg_polls++;
        if (reg_polls > int'(op[39:0])) begin
          fail($sformatf("register %h never reached %h under mask %h, last %h", address,
                         expected, mask, reg_rdata));
          reg_polls = 0;
        end
      end else begin
        reg_polls = 0;
      end
    end
    R_READ_SET: begin
      set = int'(op[47:40]);
      found = 0;
      for (int i = 0; i < int'(value_sets[set][255:248]); i++) begin
        if (reg_rdata === set_value(set, i)) found = 1;
      end
      if (reg_err !== 1'b0 || !found) begin
        fail($sformatf("read of %h: %h (err %0d), not one of set %0d", address, reg_rdata,
                       reg_err, set));
        for (int i = 0; i < int'(value_sets[set][255:248]); i++) begin
          $display("NOTE   set %0d value %h", set, set_value(set, i));
        end
      end
    end
    R_READ_RANGE: begin
      if (reg_err !== 1'b0 || $signed(reg_rdata) < $signed(expected)
          || $signed(reg_rdata) > $signed(mask)) begin
        fail($sformatf("read of %h: %0d (err %0d), outside %0d .. %0d", address,
                       $signed(reg_rdata), reg_err, $signed(expected), $signed(mask)));
      end
    end
    R_READ_ANY, R_WRITE_ANY: ;
    default: ;
  endcase
endtask

function automatic logic [127:0] reg_op(input logic [7:0] op, input logic [15:0] address,
                                        input logic [31:0] data, input logic [31:0] mask);
  return {op, address, data, mask, 40'b0};
endfunction

task automatic reg_run(input logic [127:0] op);
  int target;
  reg_queue.push_back(op);
  target = reg_done + reg_queue.size();
  while (reg_done < target) @(negedge clk_reg);
endtask

task automatic reg_write_ok(input logic [15:0] address, input logic [31:0] data);
  reg_run(reg_op(R_WRITE, address, data, '0));
endtask

task automatic reg_read_check(input logic [15:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = '1);
  reg_run(reg_op(R_READ, address, expected, mask));
endtask

task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
  reg_run(reg_op(R_READ_ANY, address, '0, '0));
  data = reg_last_rdata;
endtask

// ----------------------------------------------------------------------------
// Time-of-day port
// ----------------------------------------------------------------------------

logic [127:0] tod_ops[256];
int           tod_ptr = 0;
int           tod_state = 0;
int           tod_edges = 0;
int           tod_pps_edge = -1;
int           tod_pps_hold = 0;
bit           tod_script_done = 0;
bit           tod_engine_on = 1;
int           tod_timer = 0;

localparam int TOD_IDLE    = 0;
localparam int TOD_ACK     = 1;
localparam int TOD_RELEASE = 2;

logic        tod_next_req  = 1'b0;
logic [79:0] tod_next_time = '0;
logic        tod_next_pps  = 1'b0;

always @(posedge clk_tod) begin
  tod_edge();
  tod_req  <= tod_next_req;
  tod_time <= tod_next_time;
  tod_pps  <= tod_next_pps;
end

task automatic tod_edge();
  logic [127:0] op;
  bit           again;
  tod_edges++;
  if (tod_pps_hold > 0) begin
    tod_pps_hold--;
    if (tod_pps_hold == 0) tod_next_pps = 1'b0;
  end
  if (!tod_engine_on) begin
    return;
  end
  case (tod_state)
    TOD_IDLE: begin
      again = 1;
      while (again) begin
        op = tod_ops[tod_ptr];
        again = 0;
        case (op[127:120])
          D_END: tod_script_done = 1;
          D_WAIT_K: begin
            if (k_now >= longint'(op[39:0])) begin
              tod_ptr++;
              again = 1;
            end
          end
          D_OFFER: begin
            tod_next_req  = 1'b1;
            tod_next_time = op[79:0];
            tod_state = TOD_ACK;
            tod_timer = 0;
          end
          D_PPS_PHASE: begin
            if (pps_phase_ok()) begin
              raise_pps();
              tod_ptr++;
            end
          end
          D_PPS_TOD: begin
            if (tod_edges >= tod_pps_edge + int'(op[39:0])) begin
              raise_pps();
              tod_ptr++;
            end
          end
          default: begin
            fail($sformatf("unknown time-of-day operation %h", op));
            tod_ptr++;
            again = 1;
          end
        endcase
      end
    end
    TOD_ACK: begin
      tod_timer++;
      if (tod_ack === 1'b1) begin
        tod_next_req = 1'b0;
        tod_state = TOD_RELEASE;
      end else if (tod_timer > 100) begin
        fail("no tod_ack for an offered snapshot");
        tod_next_req = 1'b0;
        tod_state = TOD_RELEASE;
      end
    end
    TOD_RELEASE: begin
      if (tod_ack === 1'b0) begin
        tod_ptr++;
        tod_state = TOD_IDLE;
      end
    end
    default: tod_state = TOD_IDLE;
  endcase
endtask

// The pulse is raised now and first sampled at the next clk_tod edge, which must fall
// between 0.3 and 0.7 of a clk_core period after a clk_core edge.
function automatic bit pps_phase_ok();
  real sample;
  real phase;
  sample = $realtime + tod_period_ns;
  phase = (sample - core_edge_time) / period_ns;
  phase = phase - $floor(phase);
  return phase > 0.3 && phase < 0.7 && k_now > 0;
endfunction

task automatic raise_pps();
  real    sample;
  longint first;
  sample = $realtime + tod_period_ns;
  first = k_now + longint'($floor((sample - core_edge_time) / period_ns)) + 1;
  anchor_low = first + 1;
  anchor_high = first + 2;
  tod_next_pps = 1'b1;
  tod_pps_hold = 2;
  tod_pps_edge = tod_edges;
  $display("NOTE pps sampled by clk_tod at %0.3f ns, detection allowed at k=%0d or %0d",
           sample, anchor_low, anchor_high);
endtask
