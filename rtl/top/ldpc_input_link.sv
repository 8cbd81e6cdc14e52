// Input link capture and framing.
// The pin stage registers every in_ port. Behind it the framer sorts each
// word into header, sample or discard: words before the first header after
// reset are dropped silently, and every later stray word is dropped and
// counted, as is a header that arrives where a sample is expected.

module ldpc_input_link
  import ldpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  hold,
  input  logic                  header_open,

  // pins
  input  logic [LINK_WIDTH-1:0] in_data,
  input  logic                  in_first,
  input  logic                  in_valid,
  output logic                  in_ready,

  // codeword words towards the dispatcher
  output logic [LINK_WIDTH-1:0] word_data,
  output logic                  word_header,
  output logic                  word_last,
  output logic                  word_valid,
  input  logic                  word_ready,

  output logic                  framing_error
);

  logic [LINK_WIDTH-1:0] pin_data;
  logic                  pin_first;
  logic                  pin_valid;
  logic                  pin_ready;
  logic                  pin_hold;

  // framing state
  logic       synced;
  logic       in_codeword;
  logic [8:0] sample_count;
  logic       discard;
  logic       accept;
  logic       codeword_next;

  ldpc_link_stage #(
    .WIDTH (LINK_WIDTH + 1),
    .GATED (1'b0)
  ) u_pin_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .hold        (pin_hold),
    .in_data     ({in_first, in_data}),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .out_data    ({pin_first, pin_data}),
    .out_valid   (pin_valid),
    .out_ready   (pin_ready)
  );

  // A word between codewords is taken only while a header could be
  // dispatched at once, so a header never waits inside the block.
  assign codeword_next = (accept && !in_codeword) || (in_codeword && !(accept && word_last));
  assign pin_hold = hold || (!codeword_next && !header_open);

  assign discard = pin_valid && !in_codeword && !pin_first;
  assign word_data = pin_data;
  assign word_header = !in_codeword;
  assign word_last = in_codeword && (sample_count == 9'(SAMPLE_WORDS - 1));
  assign word_valid = pin_valid && (in_codeword || pin_first);
  assign accept = word_valid && word_ready;
  assign pin_ready = discard || word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      in_codeword <= 1'b0;
      sample_count <= '0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= (discard && synced) || (accept && in_codeword && pin_first);
      if (accept && !in_codeword) begin
        synced <= 1'b1;
        in_codeword <= 1'b1;
        sample_count <= '0;
      end else if (accept) begin
        sample_count <= sample_count + 9'd1;
        if (word_last) begin
          in_codeword <= 1'b0;
        end
      end
    end
  end

endmodule
