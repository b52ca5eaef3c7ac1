// Kit cell models for the proofs

// A latch that is open while the clock is low, so the gated clock rises only
// after a cycle that ended with the enable high.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q = 1'b0;

  always_latch begin
    if (!CLK) begin
      open_q = ENA || SE;
    end
  end

  assign GCLK = CLK && open_q;

endmodule

// Frontier macro, cut out so that its pins become ports of the unit
(* blackbox *)
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
