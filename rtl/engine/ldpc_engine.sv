// One decoding engine: loader, canceller, decoder core, output stage and memory BIST around
// eleven SRAMs. The control's phase decides who owns the sample and posterior stores, and the
// decoder alone uses the check-node store. With mbist_en set at reset the engine only runs BIST.

module ldpc_engine
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LINK_WIDTH-1:0] ld_data,
  input  logic ld_valid,
  output logic ld_ready,

  output logic [LINK_WIDTH-1:0] res_data,
  output logic res_valid,
  input  logic res_ready,

  input  logic cfg_valid,
  input  logic [5:0] cfg_addr,
  input  logic [TABLE_WIDTH-1:0] cfg_data,

  output logic st_idle,
  input  logic st_count_enable,
  input  logic st_count_clear,
  input  logic [2:0] st_counter_select,
  output logic [23:0] st_counter,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out,

  input  logic mbist_en,
  output logic mbist_done,
  output logic mbist_fail
);

  // Reset and mode

  logic reset_pin_n;
  logic reset_n;
  logic mbist_pin;
  logic bist_mode;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    reset_n <= reset_pin_n;
    mbist_pin <= mbist_en;
  end

  // mbist_en may change only in reset, so it is sampled there and held
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_mode <= mbist_pin;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Table write port

  logic cfg_valid_pin;
  logic [5:0] cfg_addr_pin;
  logic [TABLE_WIDTH-1:0] cfg_data_pin;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_pin <= 1'b0;
    end else begin
      cfg_valid_pin <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_pin <= cfg_addr;
    cfg_data_pin <= cfg_data;
  end

  // Units

  logic loader_enable;
  logic header_valid;
  logic [LINK_WIDTH-1:0] header;
  logic samples_done;
  logic [1:0] loader_s_ce;
  logic [7:0] loader_s_addr;
  logic [LINK_WIDTH-1:0] loader_s_wdata;

  logic cancel_start;
  logic cancel_first;
  logic cancel_done;
  logic [1:0] cancel_s_ce;
  logic [1:0][7:0] cancel_s_addr;
  logic [1:0] cancel_p_ce;
  logic [1:0] cancel_p_we;
  logic [1:0][7:0] cancel_p_addr;
  logic [POSTERIOR_WIDTH-1:0] cancel_p_wdata;
  logic cancel_t_ce;
  logic [5:0] cancel_t_addr;

  logic decode_start;
  logic decode_done;
  logic decode_clean;
  logic [2:0] decode_iterations;
  logic decode_busy;
  logic [1:0] decode_p_ce;
  logic [1:0] decode_p_we;
  logic [1:0][7:0] decode_p_addr;
  logic [1:0][POSTERIOR_WIDTH-1:0] decode_p_wdata;
  logic [3:0] cn_ce;
  logic [3:0] cn_we;
  logic [3:0][7:0] cn_addr;
  logic [3:0][63:0] cn_wdata;
  logic [3:0][63:0] cn_rdata;

  logic output_start;
  logic output_done;
  logic [LINK_WIDTH-1:0] status;
  logic [1:0] output_p_ce;
  logic [1:0][7:0] output_p_addr;

  logic phase_cancel;
  logic phase_decode;
  logic phase_output;

  logic [1:0] s_ce;
  logic [1:0] s_we;
  logic [1:0][7:0] s_addr;
  logic [1:0][LINK_WIDTH-1:0] s_rdata;
  logic [1:0] p_ce;
  logic [1:0] p_we;
  logic [1:0][7:0] p_addr;
  logic [1:0][POSTERIOR_WIDTH-1:0] p_wdata;
  logic [1:0][POSTERIOR_WIDTH-1:0] p_rdata;
  logic t_ce;
  logic t_we;
  logic [5:0] t_addr;
  logic [TABLE_WIDTH-1:0] t_rdata;

  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_pattern;
  logic bist_table_ce;

  ldpc_control u_control (
    .clk(clk),
    .rst_n(reset_n),
    .bist_mode(bist_mode),
    .header_valid(header_valid),
    .header(header),
    .samples_done(samples_done),
    .loader_enable(loader_enable),
    .cancel_start(cancel_start),
    .cancel_first(cancel_first),
    .cancel_done(cancel_done),
    .decode_start(decode_start),
    .decode_done(decode_done),
    .decode_clean(decode_clean),
    .decode_iterations(decode_iterations),
    .output_start(output_start),
    .status(status),
    .output_done(output_done),
    .phase_cancel(phase_cancel),
    .phase_decode(phase_decode),
    .phase_output(phase_output),
    .st_idle(st_idle)
  );

  ldpc_loader u_loader (
    .clk(clk),
    .rst_n(reset_n),
    .enable(loader_enable),
    .header_valid(header_valid),
    .header(header),
    .samples_done(samples_done),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .s_ce(loader_s_ce),
    .s_addr(loader_s_addr),
    .s_wdata(loader_s_wdata)
  );

  ldpc_canceller u_canceller (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(cancel_start),
    .first_pass(cancel_first),
    .done(cancel_done),
    .s_ce(cancel_s_ce),
    .s_addr(cancel_s_addr),
    .s_rdata(s_rdata),
    .p_ce(cancel_p_ce),
    .p_we(cancel_p_we),
    .p_addr(cancel_p_addr),
    .p_wdata(cancel_p_wdata),
    .p_rdata(p_rdata),
    .t_ce(cancel_t_ce),
    .t_addr(cancel_t_addr),
    .t_rdata(t_rdata)
  );

  ldpc_decoder u_decoder (
    .clk(clk),
    .rst_n(reset_n),
    .start(decode_start),
    .done(decode_done),
    .clean(decode_clean),
    .iterations(decode_iterations),
    .busy(decode_busy),
    .p_ce(decode_p_ce),
    .p_we(decode_p_we),
    .p_addr(decode_p_addr),
    .p_wdata(decode_p_wdata),
    .p_rdata(p_rdata),
    .cn_ce(cn_ce),
    .cn_we(cn_we),
    .cn_addr(cn_addr),
    .cn_wdata(cn_wdata),
    .cn_rdata(cn_rdata)
  );

  ldpc_output u_output (
    .clk(clk),
    .rst_n(reset_n),
    .start(output_start),
    .status(status),
    .done(output_done),
    .p_ce(output_p_ce),
    .p_addr(output_p_addr),
    .p_rdata(p_rdata),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready)
  );

  ldpc_mbist u_mbist (
    .clk(clk),
    .rst_n(reset_n),
    .enable(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .table_ce(bist_table_ce),
    .sample_rdata(s_rdata),
    .post_hi_rdata({p_rdata[1][191:64], p_rdata[0][191:64]}),
    .post_lo_rdata({p_rdata[1][63:0], p_rdata[0][63:0]}),
    .cn_rdata(cn_rdata),
    .table_rdata(t_rdata),
    .done(mbist_done),
    .fail(mbist_fail)
  );

  ldpc_activity u_activity (
    .clk(clk),
    .rst_n(reset_n),
    .post_access(p_ce),
    .cn_access(cn_ce),
    .st_count_enable(st_count_enable),
    .st_count_clear(st_count_clear),
    .st_counter_select(st_counter_select),
    .st_counter(st_counter)
  );

  // Store ownership

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (loader_enable) begin
        s_ce[bank] = loader_s_ce[bank];
        s_we[bank] = 1'b1;
        s_addr[bank] = loader_s_addr;
      end else begin
        s_ce[bank] = cancel_s_ce[bank];
        s_we[bank] = 1'b0;
        s_addr[bank] = cancel_s_addr[bank];
      end

      if (phase_decode) begin
        p_ce[bank] = decode_p_ce[bank];
        p_we[bank] = decode_p_we[bank];
        p_addr[bank] = decode_p_addr[bank];
        p_wdata[bank] = decode_p_wdata[bank];
      end else if (phase_cancel) begin
        p_ce[bank] = cancel_p_ce[bank];
        p_we[bank] = cancel_p_we[bank];
        p_addr[bank] = cancel_p_addr[bank];
        p_wdata[bank] = cancel_p_wdata;
      end else begin
        p_ce[bank] = phase_output && output_p_ce[bank];
        p_we[bank] = 1'b0;
        p_addr[bank] = output_p_addr[bank];
        p_wdata[bank] = cancel_p_wdata;
      end
    end
  end

  // Table writes arrive only while the engine is idle, but win over a canceller read anyway.
  assign t_ce = cfg_valid_pin || cancel_t_ce;
  assign t_we = cfg_valid_pin;
  assign t_addr = cfg_valid_pin ? cfg_addr_pin : cancel_t_addr;

  // Memories

  ldpc_sram_256x128 u_sample_0 (
    .clk(clk),
    .ce(s_ce[0]),
    .we(s_we[0]),
    .addr(s_addr[0]),
    .wdata(loader_s_wdata),
    .rdata(s_rdata[0]),
    .bist_en(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern)
  );

  ldpc_sram_256x128 u_sample_1 (
    .clk(clk),
    .ce(s_ce[1]),
    .we(s_we[1]),
    .addr(s_addr[1]),
    .wdata(loader_s_wdata),
    .rdata(s_rdata[1]),
    .bist_en(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern)
  );

  ldpc_sram_256x128 u_post_0_hi (
    .clk(clk),
    .ce(p_ce[0]),
    .we(p_we[0]),
    .addr(p_addr[0]),
    .wdata(p_wdata[0][191:64]),
    .rdata(p_rdata[0][191:64]),
    .bist_en(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern)
  );

  ldpc_sram_256x64 u_post_0_lo (
    .clk(clk),
    .ce(p_ce[0]),
    .we(p_we[0]),
    .addr(p_addr[0]),
    .wdata(p_wdata[0][63:0]),
    .rdata(p_rdata[0][63:0]),
    .bist_en(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern)
  );

  ldpc_sram_256x128 u_post_1_hi (
    .clk(clk),
    .ce(p_ce[1]),
    .we(p_we[1]),
    .addr(p_addr[1]),
    .wdata(p_wdata[1][191:64]),
    .rdata(p_rdata[1][191:64]),
    .bist_en(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern)
  );

  ldpc_sram_256x64 u_post_1_lo (
    .clk(clk),
    .ce(p_ce[1]),
    .we(p_we[1]),
    .addr(p_addr[1]),
    .wdata(p_wdata[1][63:0]),
    .rdata(p_rdata[1][63:0]),
    .bist_en(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern)
  );

  ldpc_sram_256x64 u_cn_0 (
    .clk(clk),
    .ce(cn_ce[0]),
    .we(cn_we[0]),
    .addr(cn_addr[0]),
    .wdata(cn_wdata[0]),
    .rdata(cn_rdata[0]),
    .bist_en(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern)
  );

  ldpc_sram_256x64 u_cn_1 (
    .clk(clk),
    .ce(cn_ce[1]),
    .we(cn_we[1]),
    .addr(cn_addr[1]),
    .wdata(cn_wdata[1]),
    .rdata(cn_rdata[1]),
    .bist_en(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern)
  );

  ldpc_sram_256x64 u_cn_2 (
    .clk(clk),
    .ce(cn_ce[2]),
    .we(cn_we[2]),
    .addr(cn_addr[2]),
    .wdata(cn_wdata[2]),
    .rdata(cn_rdata[2]),
    .bist_en(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern)
  );

  ldpc_sram_256x64 u_cn_3 (
    .clk(clk),
    .ce(cn_ce[3]),
    .we(cn_we[3]),
    .addr(cn_addr[3]),
    .wdata(cn_wdata[3]),
    .rdata(cn_rdata[3]),
    .bist_en(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern)
  );

  ldpc_sram_64x28 u_table (
    .clk(clk),
    .ce(t_ce),
    .we(t_we),
    .addr(t_addr),
    .wdata(cfg_data_pin),
    .rdata(t_rdata),
    .bist_en(bist_mode),
    .bist_ce(bist_table_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_pattern(bist_pattern)
  );

endmodule
