// Synchronizer model with sampling uncertainty

`timescale 1ns/1ps

// Replaces npe_sync in the jitter runs. A bit that changed shortly before the
// sampling edge is taken at random before or after its change, as a real first
// stage may resolve either way.
module npe_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input logic clk,
  input logic rst,
  input logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam realtime WINDOW = 0.25;

  logic [WIDTH-1:0] stage [STAGES];
  realtime changed_at [WIDTH];
  logic [WIDTH-1:0] previous;

  // Record each bit's last change
  initial begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      changed_at[bit_index] = -100.0;
    end
  end

  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== previous[bit_index]) begin
        changed_at[bit_index] = $realtime;
      end
    end
    previous = d;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] sample;

    // Resolve recent changes at random
    sample = d;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if ((($realtime - changed_at[bit_index]) < WINDOW) && ($urandom_range(1) == 1)) begin
        sample[bit_index] = ~d[bit_index];
      end
    end

    if (rst) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= '0;
      end
    end
    else begin
      stage[0] <= sample;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
