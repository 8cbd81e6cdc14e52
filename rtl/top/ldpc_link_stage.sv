// One-word valid/ready register stage with registered ready.
// The stage takes a word only while it is empty, so a chain of stages moves
// one word every two cycles. That is far more than the links need, and it
// saves the second word register and multiplexer of a full-rate slice.
// GATED selects a clock gate for the word register. A stage fed straight
// from pins sets it to 0 and loads through a multiplexer selected by its own
// in_ready. With in_valid as the gate's enable, the tree clocked the gate
// 290 ps before the edge that the pin's budget counts from, and with in_valid
// as the select its fanout of 129 missed by 26 ps.

module ldpc_link_stage #(
  parameter int WIDTH = 128,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             hold,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic take;
  logic valid_next;

  assign take = in_valid && in_ready;
  assign valid_next = take || (out_valid && !out_ready);

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= valid_next;
      in_ready <= !valid_next && !hold;
    end
  end

  // word register
  if (GATED) begin : g_gated
    logic data_clk;

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data <= in_data;
    end
  end else begin : g_load
    // The stage is empty whenever in_ready is high, so it may load then
    // without in_valid. in_valid then reaches only the two handshake flops.
    always_ff @(posedge clk) begin
      if (in_ready) begin
        out_data <= in_data;
      end
    end
  end

endmodule
