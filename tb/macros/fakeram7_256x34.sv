// Model of the fakeram7_256x34 macro
// Assumption: rd_out holds its last value in every cycle with ce_in low

module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [33:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [33:0] memory [256];

  always_ff @(posedge clk) begin
    // Corrupt the whole array when a write may go to an unknown word
    if ((ce_in !== 1'b0) && (we_in !== 1'b0) && ((^{ce_in, we_in, addr_in}) === 1'bx)) begin
      for (int index = 0; index < 256; index++) begin
        memory[index] <= 'x;
      end
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end

    // Read the old word, also in a write cycle
    if (((^ce_in) === 1'bx) || (ce_in && ((^addr_in) === 1'bx))) begin
      rd_out <= 'x;
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
