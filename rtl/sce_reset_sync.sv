// Reset synchronizer that asserts and releases on a clock edge.
module sce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Scan test drives the internal reset straight from the port.
  assign rst = test_mode ? ~rst_n : ~stage2;

endmodule
