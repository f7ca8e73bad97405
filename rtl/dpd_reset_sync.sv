// Reset synchronizer

module dpd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Synchronize both reset edges, since no register of the block has an asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
