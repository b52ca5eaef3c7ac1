// Synchronizer

module npe_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input logic clk,
  input logic rst,
  input logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Keep the array name, because constraints and scan find the first stage as stage[0]
  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= '0;
      end
    end
    else begin
      stage[0] <= d;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  assign q = stage[STAGES-1];

  // Check parameters
  initial begin
    assert (STAGES >= 2);
  end

endmodule
