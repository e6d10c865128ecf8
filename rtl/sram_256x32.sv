// ============================================================================
// sram_256x32.sv    256x32 single-port SRAM for the egress gate lists
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
