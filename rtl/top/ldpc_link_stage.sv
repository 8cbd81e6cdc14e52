// One-word valid/ready register stage with registered ready.
// The stage takes a word only while it is empty, so a chain of stages moves
// one word every two cycles. That is far more than the links need, and it
// saves the second word register and multiplexer of a full-rate slice.
// GATED selects a clock gate for the word register. A stage whose take comes
// straight from a pin sets it to 0 and loads the word through a multiplexer:
// the tree clocks a gate ahead of the flops it drives, and the gate's enable
// check then came 290 ps before the clock edge that the pin's budget counts
// from (top after the clock tree, routed engine views).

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
    always_ff @(posedge clk) begin
      if (take) begin
        out_data <= in_data;
      end
    end
  end

endmodule
