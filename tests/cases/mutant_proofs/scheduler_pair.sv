// The layer scheduler as written beside a mutant copy, run side by side in simulation.
//
// The scheduler's only inputs are start and dirty, and dirty is read only at the end of
// an iteration, so from a restart it follows one fixed trajectory whose only branch is
// the stop after iteration 1, 2, 3 or 4. The passes below therefore walk every state
// that either copy can reach, and copies that agree here agree in every use.

module scheduler_pair;

  typedef struct packed {
    logic done;
    logic clean;
    logic [2:0] iterations;
    logic busy;
    logic [1:0] p_ce;
    logic [1:0] p_we;
    logic [1:0][7:0] p_addr;
    logic [3:0] cn_ce;
    logic [3:0] cn_we;
    logic [3:0][7:0] cn_addr;
    logic bank_s2;
    logic [4:0] rotation_s2;
    logic [1:0] macro_s2;
    logic load_min1;
    logic load_min2;
    logic load_sign;
    logic load_set;
    logic load_pair;
    logic set_s3;
    logic slice_valid_s3;
    logic update_valid_s4;
    logic update_first_s4;
    logic scan_accumulate;
    logic scan_first;
    logic handover;
    logic [4:0] update_rotation_s5;
    logic update_valid_s5;
    logic update_first_s5;
    logic update_last_s5;
    logic write_edge_word;
    logic write_state_word;
    logic [2:0] state_word;
    logic syndrome_clear;
  } outputs_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic dirty;
  outputs_t written;
  outputs_t mutant;

  `define SCHEDULER_PORTS(side) \
    .clk (clk), .rst_n (rst_n), .start (start), .dirty (dirty), \
    .done (side.done), .clean (side.clean), .iterations (side.iterations), .busy (side.busy), \
    .p_ce (side.p_ce), .p_we (side.p_we), .p_addr (side.p_addr), \
    .cn_ce (side.cn_ce), .cn_we (side.cn_we), .cn_addr (side.cn_addr), \
    .bank_s2 (side.bank_s2), .rotation_s2 (side.rotation_s2), .macro_s2 (side.macro_s2), \
    .load_min1 (side.load_min1), .load_min2 (side.load_min2), .load_sign (side.load_sign), \
    .load_set (side.load_set), .load_pair (side.load_pair), .set_s3 (side.set_s3), \
    .slice_valid_s3 (side.slice_valid_s3), .update_valid_s4 (side.update_valid_s4), \
    .update_first_s4 (side.update_first_s4), .scan_accumulate (side.scan_accumulate), \
    .scan_first (side.scan_first), .handover (side.handover), \
    .update_rotation_s5 (side.update_rotation_s5), .update_valid_s5 (side.update_valid_s5), \
    .update_first_s5 (side.update_first_s5), .update_last_s5 (side.update_last_s5), \
    .write_edge_word (side.write_edge_word), .write_state_word (side.write_state_word), \
    .state_word (side.state_word), .syndrome_clear (side.syndrome_clear)

  ldpc_layer_scheduler u_written (`SCHEDULER_PORTS(written));
  ldpc_layer_scheduler_mutant u_mutant (`SCHEDULER_PORTS(mutant));

  always #1 clk = !clk;

  // stop rule
  int stop_after = 4;
  int laps_seen = 0;

  assign dirty = (laps_seen < stop_after - 1) || (stop_after == 4);

  always @(posedge clk) begin
    if (start && !u_written.running) begin
      laps_seen <= 0;
    end else if (u_written.lap_end && !u_written.stopping) begin
      laps_seen <= laps_seen + 1;
    end
  end

  // comparison
  longint cycle = 0;
  longint compared = 0;
  longint mismatches = 0;
  longint first_mismatch = -1;
  int last_edges = 0;
  int last_edge_waits = 0;
  int errors = 0;
  string first_error = "";

  `define COMPARE(field) \
    if (written.field !== mutant.field) begin \
      $display("cycle %0d: %s written %0h, mutant %0h", cycle, `"field`", written.field, mutant.field); \
    end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 4) begin
      compared <= compared + 1;
      if (written !== mutant || u_written.u_scan_cursor.slice !== u_mutant.u_scan_cursor.slice) begin
        if (mismatches < 4) begin
          `COMPARE(done) `COMPARE(clean) `COMPARE(iterations) `COMPARE(busy)
          `COMPARE(p_ce) `COMPARE(p_we) `COMPARE(p_addr) `COMPARE(cn_ce) `COMPARE(cn_we) `COMPARE(cn_addr)
          `COMPARE(bank_s2) `COMPARE(rotation_s2) `COMPARE(macro_s2) `COMPARE(load_min1) `COMPARE(load_min2)
          `COMPARE(load_sign) `COMPARE(load_set) `COMPARE(load_pair) `COMPARE(set_s3) `COMPARE(slice_valid_s3)
          `COMPARE(update_valid_s4) `COMPARE(update_first_s4) `COMPARE(scan_accumulate) `COMPARE(scan_first)
          `COMPARE(handover) `COMPARE(update_rotation_s5) `COMPARE(update_valid_s5) `COMPARE(update_first_s5)
          `COMPARE(update_last_s5) `COMPARE(write_edge_word) `COMPARE(write_state_word) `COMPARE(state_word)
          `COMPARE(syndrome_clear)
          if (u_written.u_scan_cursor.slice !== u_mutant.u_scan_cursor.slice) begin
            $display("cycle %0d: scan cursor slice written %0d, mutant %0d", cycle, u_written.u_scan_cursor.slice,
                     u_mutant.u_scan_cursor.slice);
          end
        end
        if (first_mismatch < 0) begin
          first_mismatch <= cycle;
        end
        mismatches <= mismatches + 1;
      end
    end

    // last edges of the written copy, issued and waiting for any cause
    if (u_written.scan_valid && u_written.scan_last_edge) begin
      if (u_written.scan_take) begin
        last_edges <= last_edges + 1;
      end else begin
        last_edge_waits <= last_edge_waits + 1;
      end
    end
  end

  // stimulus
  task automatic error(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  task automatic run_pass(input int limit, input int reset_at);
    longint began;
    stop_after = limit;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    began = cycle;

    // A start while busy must be ignored by both copies.
    repeat (100) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    while (!written.done && cycle - began < 40000) begin
      if (reset_at > 0 && cycle - began == reset_at) begin
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        $display("pass cut by a reset after %0d cycles", reset_at);
        return;
      end
      @(negedge clk);
    end
    if (!written.done) begin
      error($sformatf("pass with stop after iteration %0d did not end", limit));
    end else if (int'(written.iterations) != limit) begin
      error($sformatf("pass with stop after iteration %0d ran %0d iterations", limit, written.iterations));
    end else begin
      $display("pass with stop after iteration %0d: %0d cycles, clean %0d", limit, cycle - began, written.clean);
    end
    repeat (20) @(negedge clk);
  endtask

  initial begin
    string status_file;
    int file;
    if (!$value$plusargs("status=%s", status_file)) begin
      status_file = "status";
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    run_pass(4, 0);
    run_pass(1, 0);
    run_pass(2, 0);
    run_pass(3, 0);
    run_pass(4, 3000);
    run_pass(4, 0);

    $display("%0d cycles compared, %0d with a difference, %0d last edges issued, %0d cycles with a last edge waiting",
             compared, mismatches, last_edges, last_edge_waits);
    file = $fopen(status_file, "w");
    if (errors > 0) begin
      $display("ERROR: %s", first_error);
      $fdisplay(file, "ERROR %s", first_error);
    end else if (mismatches > 0) begin
      $display("FAIL: the copies differ from cycle %0d", first_mismatch);
      $fdisplay(file, "FAIL the copies differ from cycle %0d", first_mismatch);
    end else begin
      $display("PASS: outputs and scan cursor slice equal in every cycle");
      $fdisplay(file, "PASS outputs and scan cursor slice equal in every cycle");
    end
    $fclose(file);
    $finish;
  end

endmodule
