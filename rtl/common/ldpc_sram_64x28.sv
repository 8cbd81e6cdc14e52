// fakeram7_64x28 behind its memory BIST multiplexer
//
// The BIST select and the BIST command are registered here, beside the macro. From one
// engine-wide register the select reached every input multiplexer of all eleven macros and
// set the routed engine's worst path (eight buffers to a far data pin). The select changes
// only in reset, and the BIST controller allows for the extra cycle of the command.

module ldpc_sram_64x28 (
  input  logic clk,

  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,

  input  logic bist_en,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [5:0] bist_addr,
  input  logic bist_pattern
);

  logic macro_ce;
  logic macro_we;
  logic [5:0] macro_addr;
  logic [27:0] macro_wdata;

  logic bist_sel;
  logic bist_ce_q;
  logic bist_we_q;
  logic [5:0] bist_addr_q;
  logic bist_pattern_q;

  // keep: flat synthesis would merge the eleven equal copies back into one register
  (* keep *) always_ff @(posedge clk) begin
    bist_sel <= bist_en;
    bist_ce_q <= bist_ce;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  assign macro_ce = bist_sel ? bist_ce_q : ce;
  assign macro_we = bist_sel ? bist_we_q : we;
  assign macro_addr = bist_sel ? bist_addr_q : addr;
  assign macro_wdata = bist_sel ? {28{bist_pattern_q}} : wdata;

  fakeram7_64x28 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
