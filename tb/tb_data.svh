// ============================================================================
// tb_data.svh    Segment data, registers and script encodings
// ============================================================================

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------

localparam logic [15:0] A_ID               = 16'h0000;
localparam logic [15:0] A_RESET_STATUS     = 16'h0004;
localparam logic [15:0] A_CTRL             = 16'h0100;
localparam logic [15:0] A_STATUS           = 16'h0104;
localparam logic [15:0] A_SYNC_INTERVAL    = 16'h0108;
localparam logic [15:0] A_TX_ADMIN_BASE_LO = 16'h0110;
localparam logic [15:0] A_TX_ADMIN_BASE_HI = 16'h0114;
localparam logic [15:0] A_TX_ADMIN_CYCLE   = 16'h0118;
localparam logic [15:0] A_TX_ADMIN_LENGTH  = 16'h011C;
localparam logic [15:0] A_TX_SWAP_TIME_LO  = 16'h0120;
localparam logic [15:0] A_TX_SWAP_TIME_HI  = 16'h0124;
localparam logic [15:0] A_TX_SWAP          = 16'h0128;
localparam logic [15:0] A_TX_OPER_BASE_LO  = 16'h0130;
localparam logic [15:0] A_TX_OPER_BASE_HI  = 16'h0134;
localparam logic [15:0] A_TX_OPER_CYCLE    = 16'h0138;
localparam logic [15:0] A_TX_OPER_LENGTH   = 16'h013C;
localparam logic [15:0] A_RATE_TRIM        = 16'h018C;
localparam logic [15:0] A_SERVO_GAINS      = 16'h0190;
localparam logic [15:0] A_STEP_THRESHOLD   = 16'h0194;
localparam logic [15:0] A_OFFSET           = 16'h0198;
localparam logic [15:0] A_PATH_DELAY       = 16'h019C;
localparam logic [15:0] A_TX_FRAMES        = 16'h01C0;
localparam logic [15:0] A_TX_DROPS         = 16'h01C4;
localparam logic [15:0] A_TX_LENGTH_ERRORS = 16'h01C8;
localparam logic [15:0] A_RX_FRAMES        = 16'h01D0;
localparam logic [15:0] A_RX_DISCARDS      = 16'h01D4;
localparam logic [15:0] A_RX_ERRORS        = 16'h01D8;
localparam logic [15:0] A_SYNC_TX          = 16'h01DC;
localparam logic [15:0] A_SYNC_RX          = 16'h01E0;
localparam logic [15:0] A_TIME_STEPS       = 16'h01E4;
localparam logic [15:0] A_TX_LIST          = 16'h1000;
localparam logic [15:0] A_RX_LIST          = 16'h2000;
localparam logic [15:0] A_TABLE            = 16'h3000;

// Stream schedule registers sit this far above the egress ones
localparam logic [15:0] RX_SCHEDULE_SHIFT  = 16'h0030;

localparam logic [31:0] ID_VALUE   = 32'h48545342;
localparam logic [31:0] CTRL_RESET = 32'h00000010;

localparam logic [31:0] CTRL_TX_SCHED_EN = 32'h00000001;
localparam logic [31:0] CTRL_RX_SCHED_EN = 32'h00000002;
localparam logic [31:0] CTRL_SERVO_EN    = 32'h00000004;
localparam logic [31:0] CTRL_ROLE_SLAVE  = 32'h00000008;
localparam logic [31:0] CTRL_SYNC_EN     = 32'h00000010;

// ----------------------------------------------------------------------------
// Script operations
// ----------------------------------------------------------------------------

// Register channel
localparam logic [7:0] R_END            = 8'h00;
localparam logic [7:0] R_WAIT_K         = 8'h01;
localparam logic [7:0] R_WRITE          = 8'h02;
localparam logic [7:0] R_WRITE_ERR      = 8'h03;
localparam logic [7:0] R_READ           = 8'h04;
localparam logic [7:0] R_READ_ERR       = 8'h05;
localparam logic [7:0] R_READ_SET       = 8'h06;
localparam logic [7:0] R_DEADLINE       = 8'h07;
localparam logic [7:0] R_SIGNAL         = 8'h08;
localparam logic [7:0] R_WAIT_SIGNAL    = 8'h09;
localparam logic [7:0] R_POLL           = 8'h0A;
localparam logic [7:0] R_READ_RANGE     = 8'h0B;
localparam logic [7:0] R_WAIT_REL       = 8'h0C;
localparam logic [7:0] R_READ_ANY       = 8'h0D;
localparam logic [7:0] R_WRITE_ANY      = 8'h0E;
localparam logic [7:0] R_FAST_ERR       = 8'h0F;
localparam logic [7:0] R_FAST_WRITE_ERR = 8'h10;

// Transmit channel
localparam logic [7:0] T_END            = 8'h00;
localparam logic [7:0] T_WAIT_K         = 8'h01;
localparam logic [7:0] T_SEG            = 8'h02;
localparam logic [7:0] T_WAIT_SIGNAL    = 8'h03;
localparam logic [7:0] T_SIGNAL         = 8'h04;
localparam logic [7:0] T_WAIT_DRAIN     = 8'h05;
localparam logic [7:0] T_WAIT_REL       = 8'h06;
localparam logic [7:0] T_GEN            = 8'h09;
localparam logic [7:0] T_RATE           = 8'h0A;
localparam logic [7:0] T_CREDITS        = 8'h0C;
localparam logic [7:0] T_CREDIT_WAIT    = 8'h0D;

// Expected transmit stream
localparam logic [7:0] X_END            = 8'h00;
localparam logic [7:0] X_WINDOW         = 8'h01;
localparam logic [7:0] X_FLIT           = 8'h02;
localparam logic [7:0] X_NO_DATA        = 8'h03;
localparam logic [7:0] X_ANCHOR         = 8'h04;
localparam logic [7:0] X_FIRST          = 8'h05;
localparam logic [7:0] X_TIME           = 8'h06;
localparam logic [7:0] X_TIME_OFF       = 8'h07;
localparam logic [7:0] X_ANCHOR_NEAR    = 8'h08;
localparam logic [7:0] X_SYNC           = 8'h09;
localparam logic [7:0] X_TRIM           = 8'h0A;

// Receive stimulus
localparam logic [7:0] P_END            = 8'h00;
localparam logic [7:0] P_WAIT_K         = 8'h01;
localparam logic [7:0] P_FLIT           = 8'h02;
localparam logic [7:0] P_IDLE           = 8'h03;

// Expected receive stream
localparam logic [7:0] Q_END            = 8'h00;
localparam logic [7:0] Q_WINDOW         = 8'h01;
localparam logic [7:0] Q_OUT            = 8'h02;

// Time-of-day channel
localparam logic [7:0] D_END            = 8'h00;
localparam logic [7:0] D_WAIT_K         = 8'h01;
localparam logic [7:0] D_OFFER          = 8'h02;
localparam logic [7:0] D_PPS_PHASE      = 8'h03;
localparam logic [7:0] D_PPS_TOD        = 8'h04;

// ----------------------------------------------------------------------------
// Segment data
// ----------------------------------------------------------------------------

function automatic logic [31:0] mix32(input logic [31:0] value);
  logic [31:0] h;
  h = value * 32'h9E3779B1;
  h = h ^ (h >> 16);
  h = h * 32'h85EBCA6B;
  h = h ^ (h >> 13);
  return h;
endfunction

function automatic logic [511:0] segment_data(
  input logic [31:0] tag,
  input int          index,
  input logic [15:0] length,
  input logic [2:0]  traffic_class,
  input logic [6:0]  handle,
  input int          segments,
  input int          frame_empty
);
  logic [511:0] data;
  logic [31:0]  word;
  for (int w = 0; w < 16; w++) begin
    if (index == 0 && w == 0) begin
      word = {6'b0, handle, traffic_class, length};
    end else if (index == 0 && w == 1) begin
      word = tag;
    end else begin
      word = mix32({tag[19:0], 12'b0} ^ (32'(index) << 4) ^ 32'(w));
    end
    data[32*w +: 32] = word;
  end
  // A switch drives the whole header, also on a one-segment frame whose
  // empty field would cover part of it
  if (index == segments - 1) begin
    for (int b = 0; b < 64; b++) begin
      if (b >= 64 - frame_empty && (index > 0 || b >= 16)) begin
        data[8*b +: 8] = 8'h00;
      end
    end
  end
  return data;
endfunction

function automatic int segment_count(input int length);
  return (length + 63) / 64;
endfunction
