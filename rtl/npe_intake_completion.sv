// Completion output of intake

module npe_intake_completion (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // decoder completions
  input  logic        dcpl_valid,
  output logic        dcpl_ready,
  input  logic [31:0] dcpl_data,

  // answers of intake itself
  input  logic        answer_valid,
  output logic        answer_ready,
  input  logic [31:0] answer_data,

  // SM completion channel
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [31:0] cpl_data
);

  // buffer two words behind the pin register
  logic [1:0]  buffer_count;
  logic        buffer_write;
  logic        buffer_read;
  logic [31:0] buffer_data [2];
  logic        room;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_fire;
  logic        take;
  logic        from_buffer;
  logic        out_load;
  logic        buffer_push;
  logic        buffer_pop;

  // Serve the decoder first, because an answer of intake only stalls the channel head
  assign room = buffer_count != 2'd2;
  assign dcpl_ready = room;
  assign answer_ready = room && !dcpl_valid;
  assign in_valid = dcpl_valid || answer_valid;
  assign in_data = dcpl_valid ? dcpl_data : answer_data;
  assign in_fire = in_valid && room;

  assign take = !cpl_valid || cpl_ready;
  assign from_buffer = buffer_count != 2'd0;
  assign out_load = take && (from_buffer || in_fire);
  assign buffer_push = in_fire && (from_buffer || !take);
  assign buffer_pop = take && from_buffer;

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic        gclk;
    logic [31:0] word;

    npe_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_push && (buffer_write == 1'(entry))),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= in_data;
    end

    assign buffer_data[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end
    else begin
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
      if (buffer_push) begin
        buffer_write <= !buffer_write;
      end
      if (buffer_pop) begin
        buffer_read <= !buffer_read;
      end
    end
  end

  // drive the pins from a register
  logic out_gclk;

  npe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || rst),
    .test_enable (test_enable),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (rst) begin
      cpl_data <= '0;
    end
    else if (from_buffer) begin
      cpl_data <= buffer_data[buffer_read];
    end
    else begin
      cpl_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end
    else begin
      cpl_valid <= out_load || !take;
    end
  end

  // check the buffer and the channel rule
  assert property (@(posedge clk) disable iff (rst !== 1'b0) buffer_count <= 2'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(buffer_push && !buffer_pop && (buffer_count == 2'd2)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(dcpl_valid && answer_valid && answer_ready));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) cpl_valid && !cpl_ready |=> cpl_valid && $stable(cpl_data));

endmodule
