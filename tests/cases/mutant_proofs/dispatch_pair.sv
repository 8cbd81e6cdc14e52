// Input link and dispatcher wired as in ldpc_top, once with the top's dispatch condition and
// once with the condition of mutant 109. Both conditions come from the generated header.

`include "dispatch_allow.svh"

module dispatch_pair
  import ldpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       mbist_mode,
  input  logic [LINK_WIDTH-1:0]      in_data,
  input  logic                       in_first,
  input  logic                       in_valid,
  input  logic                       loaded,
  input  logic                       table_pending,
  input  logic [ENGINES-1:0]         load_ready,
  input  logic [ENGINES-1:0]         engine_idle,
  input  logic                       result_done,
  input  logic [$clog2(ENGINES)-1:0] result_engine
);

  logic [1:0]                  in_ready;
  logic [1:0]                  framing_error;
  logic [1:0][LINK_WIDTH-1:0]  load_data;
  logic [1:0][ENGINES-1:0]     load_valid;
  logic [1:0][ENGINES-1:0]     claimed;

  logic [1:0][LINK_WIDTH-1:0]  word_data;
  logic [1:0]                  word_header;
  logic [1:0]                  word_last;
  logic [1:0]                  word_valid;
  logic [1:0]                  word_ready;
  logic [1:0]                  open;
  logic [1:0]                  allow;

  assign allow[0] = `ALLOW_WRITTEN;
  assign allow[1] = `ALLOW_MUTANT;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    ldpc_input_link u_input (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .hold          (mbist_mode),
      .header_open   (open[copy]),
      .in_data       (in_data),
      .in_first      (in_first),
      .in_valid      (in_valid),
      .in_ready      (in_ready[copy]),
      .word_data     (word_data[copy]),
      .word_header   (word_header[copy]),
      .word_last     (word_last[copy]),
      .word_valid    (word_valid[copy]),
      .word_ready    (word_ready[copy]),
      .framing_error (framing_error[copy])
    );

    ldpc_dispatcher u_dispatcher (
      .clk           (clk),
      .rst_n         (rst_n),
      .allow         (allow[copy]),
      .word_data     (word_data[copy]),
      .word_header   (word_header[copy]),
      .word_last     (word_last[copy]),
      .word_valid    (word_valid[copy]),
      .word_ready    (word_ready[copy]),
      .load_data     (load_data[copy]),
      .load_valid    (load_valid[copy]),
      .load_ready    (load_ready),
      .engine_idle   (engine_idle),
      .result_done   (result_done),
      .result_engine (result_engine),
      .claimed       (claimed[copy]),
      .open          (open[copy])
    );
  end

  // mode changes
  // The mode pin may change only in reset, and the core reset lasts more than two cycles.
  logic started = 1'b0;
  logic mode_before;
  logic reset_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    mode_before <= mbist_mode;
    reset_before <= rst_n;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
`ifdef STATIC_MODE
      if (mbist_mode != mode_before) begin
        assume (!rst_n && !reset_before);
      end
`endif
      assert (in_ready[0] == in_ready[1]);
      assert (framing_error[0] == framing_error[1]);
      assert (load_data[0] == load_data[1]);
      assert (load_valid[0] == load_valid[1]);
      assert (claimed[0] == claimed[1]);
      cover (load_valid[0] != '0 && load_valid[1] != '0);
      cover (mbist_mode && rst_n && loaded && !table_pending && in_valid);
    end
  end

endmodule
