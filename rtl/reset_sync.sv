// ============================================================================
// reset_sync.sv    Reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In shift this output carries chain data. A register that takes it as a
  // synchronous reset needs no bypass, since its scan multiplexer ignores
  // it, but an asynchronous clear from it must be held off with scan_en.
  assign rst_out_n = stage2;

endmodule
