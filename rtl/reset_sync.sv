// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan controls the reset directly from the pin in test mode.
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
