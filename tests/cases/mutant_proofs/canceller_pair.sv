// The canceller as written beside a mutant copy. The invariant reaches their registers by
// hierarchical names, so neither copy needs probe ports.

`define CANCELLER_REGISTERS(unit) {unit.state, unit.active, unit.done, unit.pass_first, unit.region, \
  unit.region_column, unit.step, unit.table_count, unit.fetch_pending, unit.fetch_bank, unit.fetch_addr, \
  unit.fetch_valid_1, unit.fetch_slot_1, unit.fetch_bank_1, unit.next_sign, unit.current_sign, unit.carry_sign, \
  unit.table_valid_1, unit.table_index_1, unit.table_valid_2, unit.table_index_2, unit.table_word, \
  unit.coefficients, unit.offset_active, unit.offset_group, unit.bin_offset, unit.llr_map, unit.stage_valid, \
  unit.step_1, unit.step_2, unit.step_3, unit.step_4, unit.first_column_1, unit.first_column_2, unit.sample, \
  unit.bin, unit.llr}

module canceller_pair
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic first_pass,
  input  logic [1:0][LINK_WIDTH-1:0] s_rdata,
  input  logic [1:0][POSTERIOR_WIDTH-1:0] p_rdata,
  input  logic [TABLE_WIDTH-1:0] t_rdata
);

  logic [1:0] done;
  logic [1:0][1:0] s_ce;
  logic [1:0][1:0][7:0] s_addr;
  logic [1:0][1:0] p_ce;
  logic [1:0][1:0] p_we;
  logic [1:0][1:0][7:0] p_addr;
  logic [1:0][POSTERIOR_WIDTH-1:0] p_wdata;
  logic [1:0] t_ce;
  logic [1:0][5:0] t_addr;

  ldpc_canceller u_written (
    .clk, .rst_n, .scan_en, .start, .first_pass, .s_rdata, .p_rdata, .t_rdata,
    .done (done[0]), .s_ce (s_ce[0]), .s_addr (s_addr[0]), .p_ce (p_ce[0]), .p_we (p_we[0]),
    .p_addr (p_addr[0]), .p_wdata (p_wdata[0]), .t_ce (t_ce[0]), .t_addr (t_addr[0])
  );

  ldpc_canceller_mutant u_mutant (
    .clk, .rst_n, .scan_en, .start, .first_pass, .s_rdata, .p_rdata, .t_rdata,
    .done (done[1]), .s_ce (s_ce[1]), .s_addr (s_addr[1]), .p_ce (p_ce[1]), .p_we (p_we[1]),
    .p_addr (p_addr[1]), .p_wdata (p_wdata[1]), .t_ce (t_ce[1]), .t_addr (t_addr[1])
  );

  always_comb begin
    // outputs
    assert (done[0] == done[1]);
    assert (s_ce[0] == s_ce[1]);
    assert (s_addr[0] == s_addr[1]);
    assert (p_ce[0] == p_ce[1]);
    assert (p_we[0] == p_we[1]);
    assert (p_addr[0] == p_addr[1]);
    assert (p_wdata[0] == p_wdata[1]);
    assert (t_ce[0] == t_ce[1]);
    assert (t_addr[0] == t_addr[1]);

    // invariant
    // The two column counters may read 71 and 72 only while idle or draining, where
    // nothing reads them. Pipeline fields after the counter may differ only in empty stages.
    assert (`CANCELLER_REGISTERS(u_written) == `CANCELLER_REGISTERS(u_mutant));
    assert (u_written.state <= 3'd4);
    assert (u_written.column <= 7'd71);
    assert (u_written.state == 3'd3 || u_written.step == 3'd0);
    assert (u_written.column == u_mutant.column
            || ((u_written.state == 3'd0 || u_written.state == 3'd4)
                && u_written.column == 7'd71 && u_mutant.column == 7'd72));
    assert (u_written.last_column_1 == u_mutant.last_column_1 || u_written.step_1 != 3'd7);
    assert (u_written.last_column_2 == u_mutant.last_column_2 || u_written.step_2 != 3'd7);
    assert (u_written.location_1 == u_mutant.location_1 || !u_written.stage_valid[1]);
    assert (u_written.location_2 == u_mutant.location_2 || !u_written.stage_valid[2]);
    assert (u_written.location_3 == u_mutant.location_3 || !u_written.stage_valid[3]);
    assert (u_written.location_4 == u_mutant.location_4 || !u_written.stage_valid[4]);
  end

endmodule
