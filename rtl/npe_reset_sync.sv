// Reset synchronizer

module npe_reset_sync (
  input logic clk,
  input logic rst_n_pin,
  input logic test_mode,
  output logic rst
);

  logic [2:0] stage;
  logic test_mode_n;
  logic rst_n_selected;

  // Sample the pin with plain flops, because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_pin};
  end

  // Pass the pin straight through in test mode so that scan controls the reset.
  // The select is built from two library cells so that synthesis keeps it as a
  // plain AND-OR: with test_mode held at 0 the pin's term is then blocked by a
  // constant, and the raw pin reaches no register but the first stage. A mux
  // written as an expression was mapped to a three-term gate whose redundant
  // term joined the pin and the last stage.
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(rst_n_pin),
    .B1(test_mode_n),
    .B2(stage[2]),
    .Y(rst_n_selected)
  );

  // The inversion is left to synthesis, which takes whichever polarity each register needs.
  assign rst = !rst_n_selected;

endmodule
