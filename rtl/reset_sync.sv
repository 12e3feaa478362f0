// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_async_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage <= 2'b00;
    else        stage <= {stage[0], 1'b1};
  end

  // In test mode the tester drives reset straight from the pin
  assign rst_async_n = test_mode ? rst_n : stage[1];

  // The block's synchronous reset leaves a plain flop, so the fall of rst_n reaches only clear pins
  // and the reset network is timed as one ordinary clock cycle.
  always_ff @(posedge clk) begin
    rst <= ~rst_async_n;
  end

endmodule
