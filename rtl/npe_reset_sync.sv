// Reset synchronizer

module npe_reset_sync (
  input logic clk,
  input logic rst_n_pin,
  input logic test_mode,
  output logic rst
);

  logic [2:0] stage;

  // Sample the pin with plain flops, because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_pin};
  end

  // Pass the pin straight through in test mode so that scan controls the reset
  assign rst = test_mode ? !rst_n_pin : !stage[2];

endmodule
