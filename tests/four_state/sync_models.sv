// ============================================================================
// sync_models.sv    Four-state synchronizer models for the core fall case
// ============================================================================

// Data synchronizer. An unknown input at the first stage settles to a random
// 0 or 1, as a metastable flop does, so only a proper synchronizer keeps an
// input that changes inside the capture window from spreading as X.
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q    <= 1'b0;
    end else begin
      meta <= $isunknown(d) ? 1'($urandom_range(1)) : d;
      q    <= meta;
    end
  end

endmodule

// Reset synchronizer. An unknown reset input makes every stage that is not
// already 0 unknown, as the kit's flops with asynchronous clear do, where a
// plain if statement would take the unknown reset as released.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always @(posedge clk or negedge rst_in_n) begin
    if (rst_in_n === 1'b0) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else if (rst_in_n === 1'b1) begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end else begin
      stage1 <= (stage1 === 1'b0) ? 1'b0 : 1'bx;
      stage2 <= (stage2 === 1'b0 && stage1 === 1'b0) ? 1'b0 : 1'bx;
    end
  end

  assign rst_out_n = stage2;

endmodule
