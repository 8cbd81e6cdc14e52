// Self-checking testbench of ldpc_top

module ldpc_tb;

  localparam int CODEWORD_WORDS = 289;
  localparam int RESULT_WORDS = 65;
  localparam int MAX_CODEWORDS = 32;
  localparam int TABLE_WORDS = 64;
  localparam int ENGINES = 8;
  localparam int COUNTERS = 7;
  localparam int SETS = 8;
  localparam int USER_BITS = 8160;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam realtime REG_PERIOD = 5.0;
  localparam int OUTPUT_STAGES = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_DECODED = 12'h003;
  localparam logic [11:0] ADDR_FAILED = 12'h004;
  localparam logic [11:0] ADDR_CRC_ERRORS = 12'h005;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h006;
  localparam logic [11:0] ADDR_ACTIVITY_CONTROL = 12'h007;
  localparam logic [11:0] ADDR_ACTIVITY = 12'h100;
  localparam logic [11:0] ADDR_TABLE = 12'h400;

  // The workload folder feeds two sets: its first half is the sustained workload and its second half the power virus.
  // The quick set repeats the basic codewords that decode in one iteration.
  localparam int SET_WORKLOAD = 0;
  localparam int SET_VIRUS = 1;
  localparam int SET_QUICK = 2;
  localparam int SET_SYNDROME = 3;
  localparam int SET_SATURATION = 4;
  localparam int SET_CANCELLER = 5;
  localparam int SET_BASIC = 6;
  localparam int SET_LLR_MAP = 7;
  localparam int SET_CODEWORDS = 16;

  localparam int STATE_IDLE = 0;
  localparam int STATE_QUEUED = 1;
  localparam int STATE_ACCEPTED = 2;
  localparam int STATE_DONE = 3;
  localparam int STATE_LOST = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  realtime period_ns = 0.941;
  longint cycle = 0;

  // input link
  logic [127:0] in_data = '0;
  logic in_first = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;

  // output link
  logic [127:0] out_data;
  logic out_first;
  logic out_valid;
  logic out_ready = 1'b0;

  // register port
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  // test and BIST
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [275:0] scan_in = '0;
  logic [275:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  ldpc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // test cases
  string set_names [SETS] = '{"workload", "virus", "quick", "syndrome", "saturation", "canceller", "basic", "llr_map"};
  logic [127:0] input_words [SETS][MAX_CODEWORDS*CODEWORD_WORDS];
  logic [127:0] result_words [SETS][MAX_CODEWORDS*RESULT_WORDS];
  logic [27:0] table_words [SETS][TABLE_WORDS];
  int codeword_count [SETS] = '{default: 0};
  logic [127:0] file_input [MAX_CODEWORDS*CODEWORD_WORDS];
  logic [127:0] file_result [MAX_CODEWORDS*RESULT_WORDS];
  logic [27:0] file_table [TABLE_WORDS];
  logic [31:0] file_count [1];
  int file_codewords = 0;

  // codeword tracking
  int codeword_state [SETS][MAX_CODEWORDS];
  longint header_cycle [SETS][MAX_CODEWORDS];
  longint last_word_cycle [SETS][MAX_CODEWORDS];
  longint finish_cycle [SETS][MAX_CODEWORDS];
  int finish_engine [SETS][MAX_CODEWORDS];
  int finish_order [SETS][MAX_CODEWORDS];
  longint engine_last_out [ENGINES];

  // Loop bounds kept in variables, because Verilator unrolls a constant loop and each pass then carries its own copy
  // of the register access inside, which multiplies the build time.
  int engine_total = ENGINES;
  int counter_total = COUNTERS;
  int table_total = TABLE_WORDS;
  int transfer_total = 4;
  int traffic_phases = 3;
  int random_episodes = 2;

  // bench state
  string test_name = "";
  int error_count = 0;
  string first_error = "";
  bit monitors_on = 1'b0;
  longint watchdog_cycles = 100000;
  bit dispatch_allowed = 1'b1;
  bit bist_mode = 1'b0;
  bit loaded_expected = 1'b0;

  // result counters as the bench expects them since the last core reset
  int expected_decoded = 0;
  int expected_failed = 0;
  int expected_crc_errors = 0;

  // source state
  logic [128:0] source_queue [$];
  int source_meta [$];
  int current_meta = -1;
  int source_gap_percent = 0;
  bit source_drop = 1'b0;
  int headers_accepted = 0;
  int codewords_loaded = 0;
  longint first_header_cycle = -1;

  // sink state
  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  logic [127:0] result_buffer [RESULT_WORDS];
  int result_position = -1;
  int results_received = 0;
  longint last_result_cycle = 0;
  longint output_words_taken = 0;
  bit previous_offer = 1'b0;
  logic [128:0] previous_word = '0;

  // register host state
  longint host_raise_cycle = 0;
  longint host_ack_cycle = 0;
  longint host_done_cycle = 0;
  int transfers_since_reset = 0;
  bit last_reg_ack = 1'b0;
  int reg_reset_edges = 0;
  int core_reset_edges = 0;
  longint reg_edges = 0;
  longint ack_rise_edge = -1;
  bit mbist_steady = 1'b0;

  // reset sweep
  int sweep_offset = 0;
  bit sweep_core = 1'b0;
  bit sweep_regs = 1'b0;
  bit sweep_reset_done = 1'b0;

  // reporting

  function automatic void error(input string text);
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    if (error_count <= 30) begin
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // clocks

  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low);
      clk = 1'b1;
      cycle = cycle + 1;
      #(high);
      clk = 1'b0;
    end
  end

  // The register clock starts at an odd offset, so that its phase against the core clock drifts through every value.
  initial begin
    #(1.313);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // case files

  task automatic read_folder(input string folder);
    string base;
    string names [4] = '{"count.hex", "table.hex", "input.hex", "expected.hex"};
    int file;
    base = {"tests/cases/", folder, "/"};
    foreach (names[i]) begin
      file = $fopen({base, names[i]}, "r");
      if (file == 0) begin
        error({"cannot open ", base, names[i]});
        finish_run();
      end
      $fclose(file);
    end
    file_count[0] = '0;
    foreach (file_table[i]) begin
      file_table[i] = '1;
    end
    $readmemh({base, "count.hex"}, file_count);
    $readmemh({base, "table.hex"}, file_table);
    $readmemh({base, "input.hex"}, file_input);
    $readmemh({base, "expected.hex"}, file_result);
    file_codewords = int'(file_count[0]);
    if (file_codewords < 1 || file_codewords > MAX_CODEWORDS) begin
      error($sformatf("%scount.hex gives %0d codewords", base, file_codewords));
      finish_run();
    end
    if (file_table[TABLE_WORDS - 1] === '1) begin
      error({"fewer than 64 words in ", base, "table.hex"});
      finish_run();
    end
    $display("read %s: %0d codewords", base, file_codewords);
  endtask

  task automatic install_table(input int set);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      table_words[set][word] = file_table[word];
    end
  endtask

  task automatic install(input int set, input int slot, input int index);
    for (int word = 0; word < CODEWORD_WORDS; word++) begin
      input_words[set][slot * CODEWORD_WORDS + word] = file_input[index * CODEWORD_WORDS + word];
    end
    for (int word = 0; word < RESULT_WORDS; word++) begin
      result_words[set][slot * RESULT_WORDS + word] = file_result[index * RESULT_WORDS + word];
    end
    if (codeword_count[set] <= slot) begin
      codeword_count[set] = slot + 1;
    end
    codeword_state[set][slot] = STATE_IDLE;
  endtask

  task automatic load_set(input int set);
    int picked [$];
    case (set)
      SET_WORKLOAD, SET_VIRUS: begin
        read_folder("workload");
        if (file_codewords < 2 * SET_CODEWORDS) begin
          error($sformatf("the workload folder has %0d codewords, %0d needed", file_codewords, 2 * SET_CODEWORDS));
          finish_run();
        end
        install_table(set);
        for (int index = 0; index < SET_CODEWORDS; index++) begin
          install(set, index, (set == SET_VIRUS) ? SET_CODEWORDS + index : index);
        end
      end
      SET_QUICK: begin
        read_folder("basic");
        install_table(set);
        for (int index = 0; index < file_codewords; index++) begin
          if (file_result[index * RESULT_WORDS + 64][23:18] == {4'd1, 2'd1}) begin
            picked.push_back(index);
          end
        end
        if (picked.size() == 0) begin
          error("the basic folder has no codeword that decodes in one iteration");
          finish_run();
        end
        for (int slot = 0; slot < ENGINES; slot++) begin
          install(set, slot, picked[slot % picked.size()]);
        end
      end
      default: begin
        read_folder(set_names[set]);
        install_table(set);
        for (int index = 0; index < file_codewords; index++) begin
          install(set, index, index);
        end
      end
    endcase
    $display("%s set: %0d codewords", set_names[set], codeword_count[set]);
  endtask

  function automatic logic [15:0] tag_of(input int set, input int index);
    return input_words[set][index * CODEWORD_WORDS][15:0];
  endfunction

  function automatic logic [127:0] expected_status(input int set, input int index);
    return result_words[set][index * RESULT_WORDS + 64];
  endfunction

  function automatic int pass_limit_of(input int set, input int index);
    int limit;
    limit = int'(input_words[set][index * CODEWORD_WORDS][75:74]);
    return (limit == 0) ? 3 : limit;
  endfunction

  // Codewords that ran every pass to the end: the ones the throughput limit is about.
  function automatic bit runs_all_passes(input int set, input int index);
    logic [127:0] status;
    status = expected_status(set, index);
    return int'(status[19:18]) == pass_limit_of(set, index) && int'(status[23:20]) == 4 * int'(status[19:18]);
  endfunction

  // input source

  function automatic int meta_of(input int set, input int index, input int word);
    return (set << 20) | (index << 10) | word;
  endfunction

  task automatic queue_codeword(input int set, input int index);
    for (int word = 0; word < CODEWORD_WORDS; word++) begin
      source_queue.push_back({word == 0, input_words[set][index * CODEWORD_WORDS + word]});
      source_meta.push_back(meta_of(set, index, word));
    end
    codeword_state[set][index] = STATE_QUEUED;
  endtask

  // A second slot with the same codeword, for a run that needs it in flight twice.
  task automatic make_copy(input int set, input int index, input int slot);
    for (int word = 0; word < CODEWORD_WORDS; word++) begin
      input_words[set][slot * CODEWORD_WORDS + word] = input_words[set][index * CODEWORD_WORDS + word];
    end
    for (int word = 0; word < RESULT_WORDS; word++) begin
      result_words[set][slot * RESULT_WORDS + word] = result_words[set][index * RESULT_WORDS + word];
    end
    if (codeword_count[set] <= slot) begin
      codeword_count[set] = slot + 1;
    end
    codeword_state[set][slot] = STATE_IDLE;
  endtask

  task automatic queue_stray(input logic [127:0] data, input logic first);
    source_queue.push_back({first, data});
    source_meta.push_back(-1);
  endtask

  function automatic void note_input_taken(input int meta);
    int set;
    int index;
    int word;
    if (bist_mode) begin
      error("input word taken in BIST mode");
    end
    if (meta < 0) begin
      return;
    end
    set = meta >> 20;
    index = (meta >> 10) & 1023;
    word = meta & 1023;
    if (word == 0) begin
      if (!dispatch_allowed) begin
        error($sformatf("header of %s codeword %0d taken while dispatch must be stopped", set_names[set], index));
      end
      codeword_state[set][index] = STATE_ACCEPTED;
      header_cycle[set][index] = cycle;
      headers_accepted++;
      if (first_header_cycle < 0) begin
        first_header_cycle = cycle;
      end
    end
    if (word == CODEWORD_WORDS - 1) begin
      last_word_cycle[set][index] = cycle;
      codewords_loaded++;
    end
  endfunction

  always @(posedge clk) begin
    bit free;
    free = !in_valid;
    if (in_valid && in_ready) begin
      if (monitors_on) begin
        note_input_taken(current_meta);
      end
      free = 1'b1;
    end
    if (source_drop) begin
      source_queue.delete();
      source_meta.delete();
      source_drop = 1'b0;
      current_meta = -1;
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else if (free) begin
      if (source_queue.size() > 0 && $urandom_range(99) >= source_gap_percent) begin
        {in_first, in_data} <= source_queue.pop_front();
        current_meta = source_meta.pop_front();
        in_valid <= 1'b1;
      end else begin
        in_valid <= 1'b0;
        in_first <= 1'b0;
        current_meta = -1;
      end
    end
  end

  // output sink

  function automatic void check_result();
    logic [127:0] status;
    logic [127:0] mask;
    logic [15:0] tag;
    int engine;
    int found_set;
    int found_index;
    int mismatch;
    int best_mismatch;
    status = result_buffer[64];
    tag = status[15:0];
    engine = int'(status[26:24]);
    mask = ~(128'h7 << 24);
    found_set = -1;
    found_index = -1;
    best_mismatch = RESULT_WORDS + 1;

    // Pick the accepted codeword with this tag that matches best, so that a wrong result is reported against its own case.
    // Copies of one codeword match equally, and the one that went in first is taken.
    for (int set = 0; set < SETS; set++) begin
      for (int index = 0; index < codeword_count[set]; index++) begin
        if (codeword_state[set][index] == STATE_ACCEPTED && tag_of(set, index) == tag) begin
          mismatch = 0;
          for (int word = 0; word < 64; word++) begin
            if (result_buffer[word] !== result_words[set][index * RESULT_WORDS + word]) begin
              mismatch++;
            end
          end
          if ((status & mask) !== (expected_status(set, index) & mask)) begin
            mismatch++;
          end
          if (mismatch < best_mismatch || (mismatch == best_mismatch && header_cycle[set][index] < header_cycle[found_set][found_index])) begin
            best_mismatch = mismatch;
            found_set = set;
            found_index = index;
          end
        end
      end
    end
    if (found_set < 0) begin
      error($sformatf("result with tag %04h matches no codeword in flight (status %032h)", tag, status));
      return;
    end

    for (int word = 0; word < 64; word++) begin
      if (result_buffer[word] !== result_words[found_set][found_index * RESULT_WORDS + word]) begin
        error($sformatf("%s codeword %0d (tag %04h) data word %0d: expected %032h, got %032h", set_names[found_set], found_index,
                        tag, word, result_words[found_set][found_index * RESULT_WORDS + word], result_buffer[word]));
        break;
      end
    end
    if ((status & mask) !== (expected_status(found_set, found_index) & mask)) begin
      error($sformatf("%s codeword %0d (tag %04h) status: expected %032h, got %032h (engine field not compared)",
                      set_names[found_set], found_index, tag, expected_status(found_set, found_index), status));
    end

    // An engine holds its result until it has left, so it cannot have taken this codeword before then. The last words
    // of a result may still sit in the output registers of the top once they have left the engine, hence the margin.
    if (header_cycle[found_set][found_index] + OUTPUT_STAGES < engine_last_out[engine]) begin
      error($sformatf("engine %0d took %s codeword %0d at cycle %0d, before its previous result left at cycle %0d",
                      engine, set_names[found_set], found_index, header_cycle[found_set][found_index], engine_last_out[engine]));
    end
    engine_last_out[engine] = cycle;

    codeword_state[found_set][found_index] = STATE_DONE;
    finish_cycle[found_set][found_index] = cycle;
    finish_engine[found_set][found_index] = engine;
    finish_order[found_set][found_index] = results_received;
    results_received++;
    last_result_cycle = cycle;
    if (expected_status(found_set, found_index)[16]) begin
      expected_decoded++;
    end else begin
      expected_failed++;
    end
    if (!expected_status(found_set, found_index)[17]) begin
      expected_crc_errors++;
    end
  endfunction

  function automatic void take_output_word(input logic [127:0] data, input logic first);
    output_words_taken++;
    if (first) begin
      if (result_position > 0) begin
        error($sformatf("out_first after only %0d words of a result", result_position));
      end
      result_position = 0;
    end else if (result_position < 0) begin
      error("output word without out_first outside a result");
      return;
    end
    result_buffer[result_position] = data;
    result_position++;
    if (result_position == RESULT_WORDS) begin
      check_result();
      result_position = -1;
    end
  endfunction

  always @(posedge clk) begin
    if (monitors_on && rst_n) begin
      if (out_valid && out_ready) begin
        take_output_word(out_data, out_first);
      end

      // A word on offer stays on offer, unchanged, until it is taken.
      if (previous_offer && (!out_valid || {out_first, out_data} !== previous_word)) begin
        error("output word withdrawn or changed before it was taken");
      end
    end
    previous_offer = rst_n && out_valid && !out_ready;
    previous_word = {out_first, out_data};
    out_ready <= !sink_hold && $urandom_range(99) < sink_ready_percent;
  end

  // reset monitors

  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;

    // Resets reach the registers at once but clear them on a clock edge, so outputs are judged from the second edge.
    if (monitors_on && core_reset_edges >= 2) begin
      if (in_ready) begin
        error("in_ready high during core reset");
      end
      if (out_valid) begin
        error("out_valid high during core reset");
      end
      if (mbist_done || mbist_fail) begin
        error("mbist_done or mbist_fail high during core reset");
      end
    end
    if (monitors_on && bist_mode && in_ready) begin
      error("in_ready high in BIST mode");
    end
    if (mbist_steady && (mbist_done !== 1'b1 || mbist_fail !== 1'b0)) begin
      error($sformatf("mbist_done %b, mbist_fail %b after a passed BIST run, expected 1 and 0 until the next reset",
                      mbist_done, mbist_fail));
      mbist_steady = 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    bit resetting;
    resetting = !rst_n || !reg_rst_n;
    reg_reset_edges = resetting ? reg_reset_edges + 1 : 0;
    if (monitors_on) begin
      if (reg_reset_edges >= 2 && reg_ack) begin
        error("reg_ack high during reset");
      end
      if (reg_ack && !last_reg_ack && !reg_req) begin
        error("reg_ack rose without a request");
      end
      if (!reg_ack && last_reg_ack && reg_req && !resetting && reg_reset_edges == 0) begin
        error("reg_ack fell while the request was still high");
      end
    end
    last_reg_ack = reg_ack;
  end

  // register host

  // reg_clk edges are numbered, and the first rise of reg_ack in an access is noted with the number of the last
  // edge at or before it, so an access can be timed from the edge that samples reg_req to the edge after which
  // reg_ack is high.
  always @(posedge reg_clk) begin
    reg_edges++;
  end

  always @(posedge reg_ack) begin
    if (ack_rise_edge < 0) begin
      ack_rise_edge = reg_edges;
    end
  end

  // One process carries out every register access, so that callers stay small.
  bit host_request = 1'b0;
  bit host_write = 1'b0;
  logic [11:0] host_address = '0;
  logic [31:0] host_data = '0;
  int host_timeout = 400;
  bit host_acked = 1'b0;
  logic [31:0] host_read_data = '0;

  // The host drives the port 1 ns after the reg_clk edge and samples it on the edge, so it never races the design.
  initial begin
    int waited;
    forever begin
      wait (host_request);
      host_acked = 1'b0;
      host_read_data = '0;
      @(posedge reg_clk);
      #(1.0);
      reg_write = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
      reg_req = 1'b1;
      host_raise_cycle = cycle;
      waited = 0;
      while (!host_acked) begin
        @(posedge reg_clk);
        if (reg_ack) begin
          host_acked = 1'b1;
          host_read_data = reg_rdata;
        end else if (!rst_n || !reg_rst_n) begin
          break;
        end else if (waited >= host_timeout) begin
          error($sformatf("no reg_ack for %s of address %03h after %0d reg_clk cycles", host_write ? "write" : "read",
                          host_address, host_timeout));
          break;
        end
        waited++;
      end
      if (host_acked) begin
        transfers_since_reset++;
        host_ack_cycle = cycle;
      end
      #(1.0);
      reg_req = 1'b0;
      waited = 0;
      while (host_acked) begin
        @(posedge reg_clk);
        if (!reg_ack || !rst_n || !reg_rst_n) begin
          break;
        end
        waited++;
        if (waited > 40) begin
          error("reg_ack stays high after the request fell");
          break;
        end
      end
      host_done_cycle = cycle;
      host_request = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            output bit acked, input int timeout = 400);
    wait (!host_request);
    host_write = write;
    host_address = address;
    host_data = data;
    host_timeout = timeout;
    host_request = 1'b1;
    wait (!host_request);
    read_data = host_read_data;
    acked = host_acked;
  endtask

  task automatic reg_store(input logic [11:0] address, input logic [31:0] data, input int timeout = 400);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, address, data, unused, acked, timeout);
    if (!acked) begin
      error($sformatf("write of %08h to %03h was not acknowledged", data, address));
    end
  endtask

  task automatic reg_fetch(input logic [11:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked);
    if (!acked) begin
      error($sformatf("read of %03h was not acknowledged", address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_fetch(address, data);
    if ((data & mask) !== (expected & mask)) begin
      error($sformatf("%s (%03h): expected %08h under mask %08h, read %08h", name, address, expected, mask, data));
    end
  endtask

  // A register access that must be acknowledged within bound reg_clk cycles, counted from the edge that samples
  // reg_req high to the edge after which reg_ack is high. An access without that acknowledge ends the run, so a
  // request that is never acknowledged cannot hang it.
  task automatic reg_access_within(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int bound, input string what, output logic [31:0] read_data);
    longint sample_edge;
    string kind;
    kind = write ? string'("write") : string'("read");
    wait (!host_request);
    ack_rise_edge = -1;
    host_write = write;
    host_address = address;
    host_data = data;
    host_timeout = bound + 10;
    host_request = 1'b1;
    @(posedge reg_req);
    sample_edge = reg_edges + 1;
    // By the second edge after the last one allowed, a rise of reg_ack at any allowed edge has been noted.
    repeat (bound + 2) @(posedge reg_clk);
    if (ack_rise_edge < sample_edge || ack_rise_edge - sample_edge > bound) begin
      error($sformatf("%s: no reg_ack for the %s of %03h within %0d reg_clk cycles of the edge that sampled reg_req",
                      what, kind, address, bound));
      finish_run();
    end
    wait (!host_request);
    read_data = host_read_data;
    $display("%s: %s of %03h acknowledged %0d reg_clk cycles after the edge that sampled reg_req", what, kind, address,
             ack_rise_edge - sample_edge);
  endtask

  task automatic load_table(input int set, input bit commit);
    for (int word = 0; word < table_total; word++) begin
      reg_store(ADDR_TABLE + 12'(word), {4'h0, table_words[set][word]});
    end
    loaded_expected = 1'b0;
    if (commit) begin
      dispatch_allowed = 1'b1;
      reg_store(ADDR_CONTROL, 32'h1);
      loaded_expected = 1'b1;
    end
  endtask

  task automatic check_loaded(input bit expected, input string when);
    logic [31:0] data;
    reg_fetch(ADDR_STATUS, data);
    if (data[8] !== expected) begin
      error($sformatf("STATUS.loaded is %0d %s, expected %0d", data[8], when, expected));
    end
  endtask

  task automatic check_result_counters(input string when);
    reg_expect(ADDR_DECODED, 32'(expected_decoded), '1, {"DECODED ", when});
    reg_expect(ADDR_FAILED, 32'(expected_failed), '1, {"FAILED ", when});
    reg_expect(ADDR_CRC_ERRORS, 32'(expected_crc_errors), '1, {"CRC_ERRORS ", when});
  endtask

  // resets

  event core_reset_event;

  always @(core_reset_event) begin
    note_core_reset();
  end

  function automatic void note_core_reset();
    result_position = -1;
    previous_offer = 1'b0;
    for (int set = 0; set < SETS; set++) begin
      for (int index = 0; index < MAX_CODEWORDS; index++) begin
        if (codeword_state[set][index] == STATE_ACCEPTED) begin
          codeword_state[set][index] = STATE_LOST;
        end
      end
    end
    foreach (engine_last_out[e]) begin
      engine_last_out[e] = 0;
    end
    expected_decoded = 0;
    expected_failed = 0;
    expected_crc_errors = 0;
    loaded_expected = 1'b0;
  endfunction

  function automatic realtime minimum_reset_ns();
    realtime core_length;
    core_length = 16.0 * period_ns;
    return (core_length > 4.0 * REG_PERIOD) ? core_length : 4.0 * REG_PERIOD;
  endfunction

  // Assert the chosen resets a fraction of a cycle after the current time and hold them for the given length.
  task automatic apply_reset(input bit core, input bit regs, input realtime length);
    #(0.2);
    if (core) begin
      rst_n = 1'b0;
      -> core_reset_event;
    end
    if (regs) begin
      reg_rst_n = 1'b0;
    end
    transfers_since_reset = 0;
    #(length);
    if (core) begin
      rst_n = 1'b1;
    end
    if (regs) begin
      reg_rst_n = 1'b1;
    end
  endtask

  // Assertions of the RTL are held off until rst_n has been asserted for the
  // minimum reset length of the interface document (section Resets), the
  // time by which the reset must have cleared its distribution into the
  // engines. The engines take the reset through pipeline registers that have
  // no reset of their own, so from a random start an engine can see a
  // released reset for its first cycles while the state its assertions judge
  // is still random. rst_n is asserted from time 0 (power_on).
  initial begin
    $assertoff;
    #(minimum_reset_ns());
    $asserton;
  end

  task automatic power_on(input bit bist);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    mbist_en = bist;
    repeat (40) @(posedge clk);
    -> core_reset_event;
    monitors_on = 1'b1;
    repeat (20) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge clk);
  endtask

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_results(input int count, input int limit, input string what);
    longint deadline;
    deadline = cycle + limit;
    while (results_received < count && cycle < deadline) begin
      @(posedge clk);
    end
    if (results_received < count) begin
      error($sformatf("%s: %0d of %0d results after %0d cycles", what, results_received, count, limit));
    end
  endtask

  task automatic wait_headers(input int count, input int limit, input string what);
    longint deadline;
    deadline = cycle + limit;
    while (headers_accepted < count && cycle < deadline) begin
      @(posedge clk);
    end
    if (headers_accepted < count) begin
      error($sformatf("%s: %0d of %0d headers taken after %0d cycles", what, headers_accepted, count, limit));
    end
  endtask

  task automatic wait_source_empty(input int limit, input string what);
    longint deadline;
    deadline = cycle + limit;
    while ((source_queue.size() > 0 || in_valid) && cycle < deadline) begin
      @(posedge clk);
    end
    if (source_queue.size() > 0 || in_valid) begin
      error($sformatf("%s: input words still waiting after %0d cycles", what, limit));
    end
  endtask

  task automatic check_all_done(input int set, input int count, input string what);
    for (int index = 0; index < count; index++) begin
      if (codeword_state[set][index] != STATE_DONE) begin
        error($sformatf("%s: %s codeword %0d has no result (state %0d)", what, set_names[set], index, codeword_state[set][index]));
      end
    end
  endtask

  task automatic decode_set(input int set, input int count, input int limit, input string what);
    int target;
    target = results_received + count;
    for (int index = 0; index < count; index++) begin
      queue_codeword(set, index);
    end
    wait_results(target, limit, what);
    check_all_done(set, count, what);
  endtask

  // workload

  task automatic run_workload();
    longint longest;
    longint total;
    longint span;
    int counted;
    realtime user_gbps;
    realtime engine_gbps;
    watchdog_cycles = 160000;
    power_on(1'b0);
    load_table(SET_WORKLOAD, 1'b1);
    sink_ready_percent = 70;

    for (int index = 0; index < codeword_count[SET_WORKLOAD]; index++) begin
      queue_codeword(SET_WORKLOAD, index);
    end
    wait_results(codeword_count[SET_WORKLOAD], 150000, "workload");
    check_all_done(SET_WORKLOAD, codeword_count[SET_WORKLOAD], "workload");
    sink_ready_percent = 100;
    check_result_counters("after the workload");
    reg_expect(ADDR_FRAMING_ERRORS, 32'h0, '1, "FRAMING_ERRORS after the workload");

    longest = 0;
    total = 0;
    counted = 0;
    for (int index = 0; index < codeword_count[SET_WORKLOAD]; index++) begin
      if (codeword_state[SET_WORKLOAD][index] == STATE_DONE) begin
        span = finish_cycle[SET_WORKLOAD][index] - header_cycle[SET_WORKLOAD][index];
        $display("codeword %2d tag %04h engine %0d passes %0d iterations %2d: %0d cycles", index, tag_of(SET_WORKLOAD, index),
                 finish_engine[SET_WORKLOAD][index], expected_status(SET_WORKLOAD, index)[19:18],
                 expected_status(SET_WORKLOAD, index)[23:20], span);
        total += span;
        if (runs_all_passes(SET_WORKLOAD, index)) begin
          counted++;
          if (span > longest) begin
            longest = span;
          end
        end
      end
    end
    if (counted == 0) begin
      error("no workload codeword ran all its passes, so codeword_cycles cannot be measured");
    end else begin
      $display("FIGURE codeword_cycles %0d", longest);
      if (longest > 44000) begin
        error($sformatf("codeword_cycles %0d exceeds 44000", longest));
      end
    end
    span = last_result_cycle - first_header_cycle;
    user_gbps = real'(USER_BITS * codeword_count[SET_WORKLOAD]) / (real'(span) * period_ns);
    engine_gbps = real'(USER_BITS * codeword_count[SET_WORKLOAD]) / (real'(total) * period_ns);
    $display("workload: %0d codewords in %0d cycles, %0.3f Gb/s of user data in all, %0.3f Gb/s per busy engine",
             codeword_count[SET_WORKLOAD], span, user_gbps, engine_gbps);
  endtask

  // power virus

  task automatic run_virus();
    logic [31:0] counters [ENGINES][COUNTERS];
    string kinds [COUNTERS] = '{"cycles", "P0", "P1", "CN0", "CN1", "CN2", "CN3"};
    // per mille: engine 7's expected rate less one point, and the bound of engines 0 to 5
    int rate_floor [COUNTERS] = '{0, 637, 631, 329, 313, 329, 313};
    int rate_bound [COUNTERS] = '{1000, 733, 727, 398, 379, 398, 379};
    longint start_raise;
    longint start_ack;
    longint stop_raise;
    longint stop_ack;
    longint end_cycle;
    int access_cycles;
    int minimum_posterior;
    int minimum_check_node;
    int rate;
    int misses;
    string line;
    watchdog_cycles = 21000;
    power_on(1'b0);
    reg_expect(ADDR_ACTIVITY, 32'h0, '1, "ACTIVITY after reset");
    access_cycles = int'(host_done_cycle - host_raise_cycle) + 11;
    load_table(SET_VIRUS, 1'b1);
    for (int index = 0; index < codeword_count[SET_VIRUS]; index++) begin
      queue_codeword(SET_VIRUS, index);
    end

    // window opens when the eighth engine has its codeword
    while (codewords_loaded < ENGINES && cycle < 12000) begin
      @(posedge clk);
    end
    if (codewords_loaded < ENGINES) begin
      error($sformatf("only %0d codewords loaded by cycle %0d", codewords_loaded, cycle));
      finish_run();
    end
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h3);
    start_raise = host_raise_cycle;
    start_ack = host_ack_cycle;
    $display("FIGURE virus_start_ns %0d", longint'($ceil($realtime)));

    // Close the window early enough that the 56 counter reads still end under 20,000 cycles.
    end_cycle = 19800 - longint'(COUNTERS * ENGINES + 2) * longint'(access_cycles);
    while (cycle < end_cycle) begin
      @(posedge clk);
    end
    $display("FIGURE virus_end_ns %0d", longint'($floor($realtime)));
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h0);
    stop_raise = host_raise_cycle;
    stop_ack = host_ack_cycle;

    for (int engine = 0; engine < engine_total; engine++) begin
      for (int kind = 0; kind < counter_total; kind++) begin
        reg_fetch(ADDR_ACTIVITY + 12'(8 * engine + kind), counters[engine][kind]);
      end
    end
    $display("FIGURE virus_cycles %0d", cycle);
    if (cycle >= 20000) begin
      error($sformatf("the virus run took %0d cycles, not under 20000", cycle));
    end

    minimum_posterior = 1000;
    minimum_check_node = 1000;
    misses = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (counters[engine][0] < 32'(stop_raise - start_ack) || counters[engine][0] > 32'(stop_ack - start_raise)) begin
        error($sformatf("engine %0d counted %0d cycles in a window of %0d to %0d", engine, counters[engine][0],
                        stop_raise - start_ack, stop_ack - start_raise));
        continue;
      end
      line = $sformatf("engine %0d over %0d cycles:", engine, counters[engine][0]);
      for (int kind = 1; kind < COUNTERS; kind++) begin
        rate = int'((longint'(counters[engine][kind]) * 1000) / longint'(counters[engine][0]));
        line = {line, $sformatf(" %s %0d.%0d%%", kinds[kind], rate / 10, rate % 10)};
        if (counters[engine][kind] > counters[engine][0]) begin
          error($sformatf("engine %0d %s counted %0d accesses in %0d cycles", engine, kinds[kind], counters[engine][kind],
                          counters[engine][0]));
        end
        // Specification, section Macro access: no macro exceeds the bound of
        // engines 0 to 5, and none falls more than a point under the rate that
        // engine 7 is expected to reach at 2.17 cycles per edge-slice.
        if (rate < rate_floor[kind] || rate > rate_bound[kind]) begin
          error($sformatf("engine %0d %s access rate %0d.%0d%% outside %0d.%0d%% to %0d.%0d%%", engine, kinds[kind],
                          rate / 10, rate % 10, rate_floor[kind] / 10, rate_floor[kind] % 10,
                          rate_bound[kind] / 10, rate_bound[kind] % 10));
        end
        if (kind <= 2 && rate < minimum_posterior) begin
          minimum_posterior = rate;
        end
        if (kind >= 3 && rate < minimum_check_node) begin
          minimum_check_node = rate;
        end
        if (rate < 800) begin
          misses++;
          $display("MISS engine %0d %s access rate %0d.%0d%% under 80%%", engine, kinds[kind], rate / 10, rate % 10);
        end
      end
      $display("%s", line);
    end
    $display("virus: lowest posterior bank rate %0d.%0d%%, lowest check-node macro rate %0d.%0d%%, %0d macros under 80%%",
             minimum_posterior / 10, minimum_posterior % 10, minimum_check_node / 10, minimum_check_node % 10, misses);
    $display("FIGURE virus_posterior_rate_pct %0d.%0d", minimum_posterior / 10, minimum_posterior % 10);
    $display("FIGURE virus_check_node_rate_pct %0d.%0d", minimum_check_node / 10, minimum_check_node % 10);
  endtask

  // activity counters past bit 20 (a long run, outside the sign-off's list of runs)

  // Specification, section Activity counters: a running counter never falls back
  // before it wraps at 2^24, and it counts at most one access a cycle. The run
  // keeps all eight engines decoding the virus codewords until every engine's
  // CN0 counter has passed 2^20 + 2^16, and reads the CN0 counters every
  // 100,000 cycles. About 3.3 million cycles; a bit of a counter that never
  // sets shows as a read that falls. An engine whose counter fell counts as
  // done, so that a fault in every engine is shown in each.
  task automatic run_counters_long();
    logic [31:0] previous [ENGINES];
    logic [31:0] data;
    longint read_cycle [ENGINES];
    longint deadline;
    longint next_read;
    bit fell [ENGINES];
    int below;
    int open_count;
    watchdog_cycles = 4500000;
    power_on(1'b0);
    load_table(SET_VIRUS, 1'b1);
    for (int index = 0; index < codeword_count[SET_VIRUS]; index++) begin
      queue_codeword(SET_VIRUS, index);
    end
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h3);
    for (int engine = 0; engine < ENGINES; engine++) begin
      previous[engine] = 32'h0;
      read_cycle[engine] = cycle;
      fell[engine] = 1'b0;
    end
    deadline = cycle + 4400000;
    next_read = cycle + 100000;
    below = ENGINES;
    while (below > 0 && cycle < deadline) begin
      // every codeword that has its result goes back on the link
      for (int index = 0; index < codeword_count[SET_VIRUS]; index++) begin
        if (codeword_state[SET_VIRUS][index] == STATE_DONE) begin
          queue_codeword(SET_VIRUS, index);
        end
      end
      wait_cycles(500);
      if (cycle >= next_read) begin
        next_read = cycle + 100000;
        below = 0;
        for (int engine = 0; engine < ENGINES; engine++) begin
          reg_fetch(ADDR_ACTIVITY + 12'(8 * engine + 3), data);
          if (data < previous[engine]) begin
            error($sformatf("ACTIVITY CN0 of engine %0d fell from %0d to %0d", engine, previous[engine], data));
            fell[engine] = 1'b1;
          end else if (longint'(data - previous[engine]) > cycle - read_cycle[engine]) begin
            error($sformatf("ACTIVITY CN0 of engine %0d rose by %0d in %0d cycles", engine, data - previous[engine],
                            cycle - read_cycle[engine]));
          end else if (data == previous[engine]) begin
            error($sformatf("ACTIVITY CN0 of engine %0d stood at %0d over %0d cycles of decoding", engine, data,
                            cycle - read_cycle[engine]));
          end
          previous[engine] = data;
          read_cycle[engine] = cycle;
          if (data <= 32'h0011_0000 && !fell[engine]) begin
            below++;
          end
        end
      end
    end
    if (below > 0) begin
      error($sformatf("%0d engines had not passed 2^20 + 2^16 CN0 accesses by cycle %0d", below, cycle));
    end
    // the codewords in flight end before the run does
    deadline = cycle + 200000;
    open_count = codeword_count[SET_VIRUS];
    while (open_count > 0 && cycle < deadline) begin
      wait_cycles(100);
      open_count = 0;
      for (int index = 0; index < codeword_count[SET_VIRUS]; index++) begin
        if (codeword_state[SET_VIRUS][index] != STATE_DONE) begin
          open_count++;
        end
      end
    end
    check_all_done(SET_VIRUS, codeword_count[SET_VIRUS], "counters_long");
    $display("counters_long: CN0 of engines 0 to 7 read %0d %0d %0d %0d %0d %0d %0d %0d at cycle %0d, %0d results",
             previous[0], previous[1], previous[2], previous[3], previous[4], previous[5], previous[6], previous[7],
             cycle, results_received);
  endtask

  // memory BIST and table loading after it

  // Interface, sections Register port and Memory BIST: every engine counts as idle in BIST mode, so a TABLE write
  // must be acknowledged in the normal 4 to 8 reg_clk cycles and STATUS.busy reads 0.
  task automatic check_access_after_bist();
    logic [31:0] data;
    reg_access_within(1'b1, ADDR_TABLE, 32'h0, 8, "TABLE write after BIST", data);
    reg_access_within(1'b0, ADDR_STATUS, 32'h0, 8, "STATUS read after BIST", data);
    if (data[10:9] !== 2'b01) begin
      error($sformatf("STATUS after BIST: mbist_fail, mbist_done read %02b, expected 01 (STATUS %08h)", data[10:9],
                      data));
    end
    if (data[7:0] !== 8'h00) begin
      error($sformatf("STATUS.busy after BIST read %02h, expected 00 in BIST mode", data[7:0]));
    end
  endtask

  task automatic run_bist();
    logic [31:0] data;
    longint deadline;
    int earlier;
    watchdog_cycles = 100000;
    bist_mode = 1'b1;
    power_on(1'b1);

    // A header waits on the link for the whole BIST run and must never be taken.
    queue_codeword(SET_QUICK, 0);
    dispatch_allowed = 1'b0;
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID in BIST mode");
    // Specification, section Activity counters: the counters take the decoder's
    // chip enables, so the BIST's accesses leave counters 1 to 6 at 0 while
    // counter 0 counts cycles.
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h3);
    deadline = cycle + 10000;
    while (!mbist_done && cycle < deadline) begin
      @(posedge clk);
    end
    if (!mbist_done) begin
      error("mbist_done did not rise within 10000 cycles");
    end else begin
      $display("mbist_done after %0d cycles", cycle);
    end
    check_access_after_bist();

    reg_store(ADDR_ACTIVITY_CONTROL, 32'h0);
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int kind = 0; kind < 7; kind++) begin
        reg_fetch(ADDR_ACTIVITY + 12'(8 * engine + kind), data);
        if (kind == 0 && data < 32'd2000) begin
          error($sformatf("ACTIVITY cycles of engine %0d read %0d over the BIST run, expected at least 2000", engine, data));
        end
        if (kind != 0 && data != 32'h0) begin
          error($sformatf("ACTIVITY counter %0d of engine %0d read %0d over the BIST run, expected 0 (BIST accesses are not counted)", kind, engine, data));
        end
      end
    end
    if (mbist_fail) begin
      error("mbist_fail is high with fault-free memories");
    end
    reg_fetch(ADDR_STATUS, data);
    if (data[10:8] !== 3'b010) begin
      error($sformatf("STATUS after BIST: mbist_fail, mbist_done, loaded read %03b, expected 010", data[10:8]));
    end
    wait_cycles(200);
    if (!mbist_done || mbist_fail) begin
      error("mbist_done or mbist_fail changed before the next reset");
    end

    // back to the functional mode without a table
    #(0.2);
    rst_n = 1'b0;
    -> core_reset_event;
    wait_cycles(10);
    mbist_en = 1'b0;
    bist_mode = 1'b0;
    wait_cycles(20);
    #(0.2);
    rst_n = 1'b1;
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_07FF, "STATUS after the reset that leaves BIST");
    earlier = headers_accepted;
    wait_cycles(3000);
    if (headers_accepted != earlier || results_received != 0) begin
      error("a codeword was taken before the table was loaded after BIST");
    end
    if (mbist_done || mbist_fail) begin
      error("mbist_done or mbist_fail high in the functional mode");
    end
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_01FF, "STATUS with the codeword waiting");

    load_table(SET_QUICK, 1'b1);
    wait_results(1, 40000, "first codeword after BIST");
    check_all_done(SET_QUICK, 1, "after BIST");

    // every basic case: pass limits, a wrong sector CRC, a word beyond correction and stray header bits
    sink_ready_percent = 80;
    decode_set(SET_BASIC, codeword_count[SET_BASIC], 80000, "basic cases after BIST");
    check_result_counters("after BIST");
  endtask

  // memory BIST with a planted fault

  // The run's plusargs plant a coupling fault from a higher word of one macro to a lower one. Only the descending
  // March elements can find it, so an address step that skips words there lets it through.
  task automatic run_bist_fault();
    string macro;
    logic [31:0] data;
    logic failed;
    longint released;
    longint deadline;
    watchdog_cycles = 12000;
    if (!$value$plusargs("sram_fault=%s", macro) || !$test$plusargs("sram_aggressor=") || !$test$plusargs("sram_victim=")) begin
      error("bist_fault needs +sram_fault, +sram_aggressor and +sram_victim");
      finish_run();
    end
    bist_mode = 1'b1;
    power_on(1'b1);

    for (int session = 0; session < 2; session++) begin
      if (session > 0) begin
        apply_reset(1'b1, 1'b0, minimum_reset_ns());
        @(posedge clk);
      end
      released = cycle;
      deadline = cycle + 5000;
      while (!mbist_done && cycle < deadline) begin
        @(posedge clk);
      end
      if (!mbist_done) begin
        error($sformatf("mbist_done did not rise within 5000 cycles (BIST run %0d)", session + 1));
        continue;
      end
      $display("BIST run %0d: mbist_done %0d cycles after reset, mbist_fail %0d", session + 1, cycle - released, mbist_fail);
      if (cycle - released < 2560) begin
        error($sformatf("mbist_done %0d cycles after reset, too soon for 2560 March operations", cycle - released));
      end
      if (!mbist_fail) begin
        error($sformatf("mbist_fail is low with a fault planted in %s (BIST run %0d)", macro, session + 1));
      end
      failed = mbist_fail;

      // flags hold until the next reset
      reg_fetch(ADDR_STATUS, data);
      if (data[10:8] !== 3'b110) begin
        error($sformatf("STATUS after BIST: mbist_fail, mbist_done, loaded read %03b, expected 110", data[10:8]));
      end
      wait_cycles(200);
      if (!mbist_done || mbist_fail !== failed) begin
        error("mbist_done or mbist_fail changed before the next reset");
      end
    end
  endtask

  // register accesses after memory BIST

  task automatic run_bist_table();
    longint released;
    longint deadline;
    watchdog_cycles = 20000;
    bist_mode = 1'b1;
    power_on(1'b1);

    // a core reset of the minimum length with the register port out of reset, BIST mode kept
    apply_reset(1'b1, 1'b0, minimum_reset_ns());
    released = cycle;
    deadline = cycle + 10000;
    while (!mbist_done && cycle < deadline) begin
      @(posedge clk);
    end
    if (!mbist_done) begin
      error("mbist_done did not rise within 10000 cycles of the core reset");
      finish_run();
    end
    $display("mbist_done %0d cycles after the core reset, mbist_fail %0d", cycle - released, mbist_fail);
    if (mbist_fail) begin
      error("mbist_fail is high with fault-free memories");
    end
    mbist_steady = 1'b1;

    check_access_after_bist();
    wait_cycles(20);
    mbist_steady = 1'b0;
  endtask

  // register map and table loading

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] again;
    logic [11:0] unmapped [$] = '{12'h008, 12'h009, 12'h0FF, 12'h107, 12'h10F, 12'h13F, 12'h140, 12'h3FF, 12'h440,
                                   12'h7FF, 12'h800, 12'hFFF};
    logic [11:0] read_only [$] = '{ADDR_ID, ADDR_STATUS, ADDR_DECODED, ADDR_FAILED, ADDR_CRC_ERRORS, ADDR_FRAMING_ERRORS, 12'h100};
    int earlier;
    int engine;
    bit write_done;
    longint write_ack;
    longint hold_release;
    watchdog_cycles = 90000;
    power_on(1'b0);

    // values after reset
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_07FF, "STATUS after reset");
    reg_expect(ADDR_CONTROL, 32'h0, '1, "CONTROL");
    reg_expect(ADDR_ACTIVITY_CONTROL, 32'h0, '1, "ACTIVITY_CONTROL after reset");
    check_result_counters("after reset");
    reg_expect(ADDR_FRAMING_ERRORS, 32'h0, '1, "FRAMING_ERRORS after reset");
    for (int kind = 0; kind < counter_total; kind++) begin
      reg_expect(ADDR_ACTIVITY + 12'(kind), 32'h0, '1, "ACTIVITY of engine 0 after reset");
      reg_expect(ADDR_ACTIVITY + 12'(56 + kind), 32'h0, '1, "ACTIVITY of engine 7 after reset");
    end
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, '1, "unmapped address");
    end

    // first table word alone must not release a waiting codeword
    queue_codeword(SET_QUICK, 0);
    dispatch_allowed = 1'b0;
    wait_cycles(100);
    reg_store(ADDR_TABLE, {4'h0, table_words[SET_QUICK][0]});
    wait_cycles(600);
    check_loaded(1'b0, "after the first table word");
    for (int word = 1; word < table_total; word++) begin
      reg_store(ADDR_TABLE + 12'(word), {4'h0, table_words[SET_QUICK][word]});
    end
    wait_cycles(300);
    check_loaded(1'b0, "after 64 table words without commit");
    reg_expect(ADDR_TABLE, 32'h0, '1, "TABLE read");
    reg_expect(ADDR_TABLE + 12'h03F, 32'h0, '1, "TABLE read");
    if (headers_accepted != 0) begin
      error("a codeword was taken before commit");
    end
    dispatch_allowed = 1'b1;
    reg_store(ADDR_CONTROL, 32'h1);
    loaded_expected = 1'b1;
    reg_expect(ADDR_CONTROL, 32'h0, '1, "CONTROL after commit");
    wait_headers(1, 2000, "codeword after commit");

    // activity counters around one decode
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h3);
    reg_expect(ADDR_ACTIVITY_CONTROL, 32'h1, '1, "ACTIVITY_CONTROL with run");
    reg_fetch(ADDR_STATUS, data);
    if (data[7:0] == 8'h0) begin
      error($sformatf("STATUS.busy is 0 while a codeword is in an engine (STATUS %08h)", data));
    end
    if (data[8] !== 1'b1) begin
      error("STATUS.loaded is 0 after commit");
    end
    wait_results(1, 40000, "first register-test codeword");
    check_all_done(SET_QUICK, 1, "first register-test codeword");
    wait_cycles(20);
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h0);
    engine = finish_engine[SET_QUICK][0];
    reg_fetch(ADDR_ACTIVITY + 12'(8 * engine), data);
    for (int kind = 1; kind < counter_total; kind++) begin
      reg_fetch(ADDR_ACTIVITY + 12'(8 * engine + kind), again);
      if (again == 0 || again > data) begin
        error($sformatf("ACTIVITY counter %0d of engine %0d reads %0d after a decode of %0d counted cycles", kind, engine, again, data));
      end
    end
    reg_fetch(ADDR_ACTIVITY + 12'(8 * engine), again);
    if (again !== data) begin
      error($sformatf("cycle counter moved from %0d to %0d with run at 0", data, again));
    end
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h1);
    reg_fetch(ADDR_ACTIVITY + 12'(8 * engine), again);
    if (again <= data) begin
      error($sformatf("cycle counter did not move on from %0d with run at 1 (read %0d)", data, again));
    end
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h2);
    reg_expect(ADDR_ACTIVITY_CONTROL, 32'h0, '1, "ACTIVITY_CONTROL after clear without run");
    for (int kind = 0; kind < counter_total; kind++) begin
      reg_expect(ADDR_ACTIVITY + 12'(8 * engine + kind), 32'h0, '1, "ACTIVITY after clear");
    end
    reg_expect(ADDR_STATUS, 32'h100, 32'h0000_07FF, "STATUS when idle and loaded");

    // writes to read-only and unmapped addresses change nothing
    foreach (read_only[i]) begin
      reg_store(read_only[i], 32'hFFFF_FFFF);
    end
    foreach (unmapped[i]) begin
      reg_store(unmapped[i], 32'hFFFF_FFFF);
    end
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after writes");
    reg_expect(ADDR_STATUS, 32'h100, 32'h0000_07FF, "STATUS after writes to read-only addresses");
    check_result_counters("after writes to read-only addresses");
    reg_expect(ADDR_FRAMING_ERRORS, 32'h0, '1, "FRAMING_ERRORS after writes");
    reg_expect(ADDR_ACTIVITY, 32'h0, '1, "ACTIVITY after writes");
    reg_expect(ADDR_ACTIVITY_CONTROL, 32'h0, '1, "ACTIVITY_CONTROL after writes elsewhere");
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, '1, "unmapped address after writes");
    end

    // a table write clears loaded and stops dispatch until commit
    reg_store(ADDR_TABLE + 12'd5, {4'h0, table_words[SET_QUICK][5]});
    check_loaded(1'b0, "after a table write");
    dispatch_allowed = 1'b0;
    earlier = headers_accepted;
    queue_codeword(SET_QUICK, 1);
    wait_cycles(800);
    dispatch_allowed = 1'b1;
    reg_store(ADDR_CONTROL, 32'h1);
    wait_results(2, 40000, "codeword after a table rewrite");
    check_all_done(SET_QUICK, 2, "codeword after a table rewrite");

    // A table write waits for every engine to go idle, which includes a result held by out_ready.
    sink_hold = 1'b1;
    queue_codeword(SET_QUICK, 2);
    wait_headers(earlier + 2, 2000, "codeword before the held table write");
    write_done = 1'b0;
    fork
      begin
        reg_store(ADDR_TABLE + 12'd9, {4'h0, table_words[SET_QUICK][9]}, 20000);
        write_ack = host_ack_cycle;
        write_done = 1'b1;
      end
    join_none
    wait_cycles(200);
    dispatch_allowed = 1'b0;
    queue_codeword(SET_QUICK, 3);
    wait_cycles(6000);
    if (write_done) begin
      error("a table write finished while an engine held a result");
    end
    hold_release = cycle;
    sink_hold = 1'b0;
    wait_results(3, 6000, "held result");
    while (!write_done && cycle < hold_release + 8000) begin
      @(posedge clk);
    end
    if (!write_done) begin
      error("the table write did not finish after the engines went idle");
    end else if (write_ack < finish_cycle[SET_QUICK][2]) begin
      error("the table write was acknowledged before the held result left");
    end
    check_loaded(1'b0, "after a table write that waited");
    wait_cycles(200);
    dispatch_allowed = 1'b1;
    reg_store(ADDR_CONTROL, 32'h1);
    wait_results(4, 40000, "codeword held back by a table write");
    check_all_done(SET_QUICK, 4, "codeword held back by a table write");

    // reload with the other table
    load_table(SET_CANCELLER, 1'b1);
    decode_set(SET_CANCELLER, 2, 60000, "alternative table");
    load_table(SET_QUICK, 1'b1);
    queue_codeword(SET_QUICK, 4);
    wait_results(results_received + 1, 40000, "after switching back");
    check_result_counters("at the end");
    reg_expect(ADDR_FRAMING_ERRORS, 32'h0, '1, "FRAMING_ERRORS at the end");
  endtask

  // framing on the input link

  task automatic run_framing();
    logic [127:0] sample;
    int framing;
    int offered;
    watchdog_cycles = 60000;
    power_on(1'b0);
    load_table(SET_QUICK, 1'b1);

    // words ahead of the first header after reset are dropped without a count
    for (int i = 0; i < 3; i++) begin
      queue_stray(input_words[SET_QUICK][CODEWORD_WORDS + 1 + i], 1'b0);
    end
    wait_source_empty(200, "words ahead of the first header");
    reg_expect(ADDR_FRAMING_ERRORS, 32'h0, '1, "FRAMING_ERRORS after words ahead of the first header");
    decode_set(SET_QUICK, 1, 40000, "first framing codeword");
    framing = 0;

    // words between codewords are dropped and counted
    for (int i = 0; i < 3; i++) begin
      queue_stray(input_words[SET_QUICK][5 + i], 1'b0);
    end
    framing += 3;

    // a header marker inside a codeword is a sample and a count
    for (int word = 0; word < CODEWORD_WORDS; word++) begin
      source_queue.push_back({word == 0 || word == 77, input_words[SET_QUICK][CODEWORD_WORDS + word]});
      source_meta.push_back(meta_of(SET_QUICK, 1, word));
    end
    codeword_state[SET_QUICK][1] = STATE_QUEUED;
    framing += 1;
    wait_results(2, 40000, "codeword with a marker inside");
    check_all_done(SET_QUICK, 2, "codeword with a marker inside");
    reg_expect(ADDR_FRAMING_ERRORS, 32'(framing), '1, "FRAMING_ERRORS after stray and misplaced words");

    // core reset in the middle of a codeword, with the next sample left on offer
    queue_codeword(SET_QUICK, 2);
    offered = 0;
    while (offered < 100) begin
      @(posedge clk);
      if (in_valid && in_ready && !in_first) begin
        offered++;
      end
    end
    for (int i = 0; i < source_meta.size(); i++) begin
      source_meta[i] = -1;
    end
    current_meta = -1;
    apply_reset(1'b1, 1'b0, minimum_reset_ns());
    load_table(SET_QUICK, 1'b1);
    wait_source_empty(1000, "rest of the cut codeword after reset");
    reg_expect(ADDR_FRAMING_ERRORS, 32'h0, '1, "FRAMING_ERRORS after the cut codeword");
    decode_set(SET_QUICK, 1, 40000, "first codeword after a cut one");
    for (int i = 0; i < 2; i++) begin
      sample = input_words[SET_QUICK][3 * CODEWORD_WORDS + 9];
      queue_stray(sample, 1'b0);
    end
    wait_source_empty(200, "words between codewords");
    reg_expect(ADDR_FRAMING_ERRORS, 32'h2, '1, "FRAMING_ERRORS after the reset");
    queue_codeword(SET_QUICK, 3);
    wait_results(results_received + 1, 40000, "last framing codeword");
    check_all_done(SET_QUICK, 2, "framing");
    if (codeword_state[SET_QUICK][3] != STATE_DONE) begin
      error("framing: the codeword after the reset has no result");
    end
  endtask

  // output back-pressure

  task automatic run_backpressure();
    int order [ENGINES];
    int seen;
    int count;
    int earlier;
    watchdog_cycles = 80000;
    power_on(1'b0);
    load_table(SET_QUICK, 1'b1);
    count = codeword_count[SET_QUICK];
    if (count > ENGINES) begin
      count = ENGINES;
    end

    // every engine ends up holding a result
    sink_hold = 1'b1;
    source_gap_percent = 10;
    for (int index = 0; index < count; index++) begin
      queue_codeword(SET_QUICK, index);
    end
    wait_headers(count, 8000, "filling the engines");
    wait_cycles(12000);
    if (results_received != 0 || output_words_taken != 0) begin
      error("output taken while out_ready was low");
    end

    // With every engine holding a result, the next codeword must wait.
    earlier = headers_accepted;
    if (count == ENGINES) begin
      make_copy(SET_QUICK, 0, ENGINES);
      queue_codeword(SET_QUICK, ENGINES);
      wait_cycles(500);
      if (headers_accepted != earlier) begin
        error("a codeword was taken while every engine held a result");
      end
    end

    // release with random back-pressure
    sink_ready_percent = 50;
    sink_hold = 1'b0;
    wait_results(count, 8000, "held results");
    seen = 0;
    for (int index = 0; index < count; index++) begin
      order[finish_order[SET_QUICK][index]] = index;
    end
    for (int position = 0; position < count; position++) begin
      $display("result %0d: codeword %0d from engine %0d", position, order[position], finish_engine[SET_QUICK][order[position]]);

      // The first result may already have been on offer when the others finished.
      if (position > 1 && finish_engine[SET_QUICK][order[position]] <= finish_engine[SET_QUICK][order[position - 1]]) begin
        error("held results did not leave lowest engine first");
      end
      seen = seen | (1 << finish_engine[SET_QUICK][order[position]]);
    end
    if (count == ENGINES && seen != 8'hFF) begin
      error($sformatf("eight held results came from engines %08b, not from all eight", seen[7:0]));
    end

    // the waiting codeword goes in only once a result has left
    if (count == ENGINES) begin
      wait_results(count + 1, 40000, "codeword after the held results");
      if (codeword_state[SET_QUICK][ENGINES] != STATE_DONE) begin
        error("codeword taken after the held results has no result");
      end
    end

    // a second round with gaps on the input and random back-pressure
    source_gap_percent = 20;
    sink_ready_percent = 40;
    earlier = results_received;
    for (int index = 1; index < count; index++) begin
      queue_codeword(SET_QUICK, index);
    end
    wait_results(earlier + count - 1, 40000, "second round");
    check_all_done(SET_QUICK, count, "second round");
    check_result_counters("after back-pressure");
  endtask

  // saturated posteriors (R1) and the stop rule (R2)

  task automatic run_r2();
    watchdog_cycles = 120000;
    power_on(1'b0);
    load_table(SET_SYNDROME, 1'b1);
    decode_set(SET_SYNDROME, codeword_count[SET_SYNDROME], 60000, "R2 cases");
    load_table(SET_SATURATION, 1'b1);
    decode_set(SET_SATURATION, codeword_count[SET_SATURATION], 60000, "R1 cases");
    load_table(SET_LLR_MAP, 1'b1);
    decode_set(SET_LLR_MAP, codeword_count[SET_LLR_MAP], 60000, "weak map entry");
    check_result_counters("after the review cases");
  endtask

  // one codeword in every engine

  // Eight copies of one codeword go in back to back and engine e takes copy e. Identical engines must show the same
  // access counts, and engines with equally deep links the same latency.
  task automatic run_engines();
    logic [31:0] counters [ENGINES][COUNTERS];
    longint latency [ENGINES];
    int picked;
    int first_slot;
    int slot;
    int peer;
    watchdog_cycles = 40000;
    power_on(1'b0);
    load_table(SET_BASIC, 1'b1);
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h3);

    // A codeword of two passes keeps every engine busy until the last copy is in.
    picked = -1;
    for (int index = codeword_count[SET_BASIC] - 1; index >= 0; index--) begin
      if (expected_status(SET_BASIC, index)[19:18] == 2'd2) begin
        picked = index;
      end
    end
    if (picked < 0) begin
      error("the basic folder has no codeword that runs two passes");
      finish_run();
    end
    first_slot = codeword_count[SET_BASIC];
    for (int engine = 0; engine < ENGINES; engine++) begin
      make_copy(SET_BASIC, picked, first_slot + engine);
      queue_codeword(SET_BASIC, first_slot + engine);
    end
    wait_results(ENGINES, 30000, "one copy in every engine");
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h0);
    for (int engine = 0; engine < engine_total; engine++) begin
      for (int kind = 0; kind < counter_total; kind++) begin
        reg_fetch(ADDR_ACTIVITY + 12'(8 * engine + kind), counters[engine][kind]);
      end
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      slot = first_slot + engine;
      latency[engine] = finish_cycle[SET_BASIC][slot] - last_word_cycle[SET_BASIC][slot];
      $display("copy %0d: engine %0d, %0d cycles from the last sample word to the status word, activity %0d %0d %0d %0d %0d %0d %0d",
               engine, finish_engine[SET_BASIC][slot], latency[engine], counters[engine][0], counters[engine][1],
               counters[engine][2], counters[engine][3], counters[engine][4], counters[engine][5], counters[engine][6]);
      if (codeword_state[SET_BASIC][slot] != STATE_DONE) begin
        error($sformatf("copy %0d has no result", engine));
      end else if (finish_engine[SET_BASIC][slot] != engine) begin
        error($sformatf("copy %0d was decoded by engine %0d", engine, finish_engine[SET_BASIC][slot]));
      end
    end

    // Engines 2 to 5 have one link stage each way, the others two.
    for (int engine = 0; engine < ENGINES; engine++) begin
      peer = (engine >= 2 && engine <= 5) ? 2 : 0;
      if (latency[engine] != latency[peer]) begin
        error($sformatf("engine %0d took %0d cycles from the last sample word to the status word, engine %0d took %0d", engine,
                        latency[engine], peer, latency[peer]));
      end
      for (int kind = 0; kind < COUNTERS; kind++) begin
        if (counters[engine][kind] != counters[0][kind] || counters[engine][kind] == 0) begin
          error($sformatf("ACTIVITY counter %0d of engine %0d reads %0d, engine 0 reads %0d", kind, engine, counters[engine][kind],
                          counters[0][kind]));
        end
      end
    end
    check_result_counters("after one copy in every engine");
  endtask

  // reset runs

  bit background_stop = 1'b0;

  // Register traffic that a reset may cut at any point: only completed reads are judged.
  task automatic background_accesses();
    logic [31:0] data;
    bit acked;
    while (!background_stop) begin
      case ($urandom_range(3))
        0: reg_access(1'b0, ADDR_STATUS, 32'h0, data, acked);
        1: reg_access(1'b0, ADDR_ACTIVITY + 12'($urandom_range(63)), 32'h0, data, acked);
        2: reg_access(1'b1, ADDR_ACTIVITY_CONTROL, 32'($urandom_range(3)), data, acked);
        default: begin
          reg_access(1'b0, ADDR_ID, 32'h0, data, acked);
          if (acked && data !== ID_VALUE) begin
            error($sformatf("ID read %08h in random traffic", data));
          end
        end
      endcase
      if (!acked && rst_n && reg_rst_n) begin
        error("register access lost in random traffic without a reset");
      end
    end
  endtask

  // Swept register transfers and the state a repeated or lost access would leave.
  localparam int TRANSFER_STOP = 0;
  localparam int TRANSFER_COMMIT = 1;
  localparam int TRANSFER_READ = 2;
  localparam int TRANSFER_TABLE = 3;

  task automatic start_transfer(input int kind, output logic [31:0] data, output bit acked);
    case (kind)
      TRANSFER_STOP: reg_access(1'b1, ADDR_ACTIVITY_CONTROL, 32'h0, data, acked);
      TRANSFER_COMMIT: reg_access(1'b1, ADDR_CONTROL, 32'h1, data, acked);
      TRANSFER_READ: reg_access(1'b0, ADDR_ID, 32'h0, data, acked);
      default: reg_access(1'b1, ADDR_TABLE, {4'h0, table_words[SET_QUICK][0]}, data, acked);
    endcase
  endtask

  // After a reset: an access in the first reg_clk cycle, then reads that show any phantom or lost access.
  // The cycle counter of an engine is a clock that the first write starts, so its readings place that write in time.
  task automatic check_after_reset(input bit core, input bit loaded_before, input bit loaded_other, input string what,
                                  input bit read_id = 1'b1);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] status;
    longint clear_raise;
    longint clear_ack;
    longint first_raise;
    longint first_ack;
    int engine;
    engine = $urandom_range(ENGINES - 1);
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h3);
    clear_raise = host_raise_cycle;
    clear_ack = host_ack_cycle;
    reg_fetch(ADDR_ACTIVITY + 12'(8 * engine), first);
    first_raise = host_raise_cycle;
    first_ack = host_ack_cycle;
    if (first + 3 < 32'(first_raise - clear_ack) || first > 32'(first_ack - clear_raise) + 3) begin
      error($sformatf("%s: cycle counter of engine %0d reads %0d, expected %0d to %0d after the clear", what, engine, first,
                      first_raise - clear_ack, first_ack - clear_raise));
    end
    if (read_id) begin
      reg_expect(ADDR_ID, ID_VALUE, '1, {"ID ", what});
    end
    reg_fetch(ADDR_STATUS, status);
    if (core && status[8] !== 1'b0) begin
      error($sformatf("%s: STATUS.loaded is 1 after a core reset", what));
    end
    if (!core && status[8] !== loaded_before && status[8] !== loaded_other) begin
      error($sformatf("%s: STATUS.loaded is %0d, expected %0d", what, status[8], loaded_before));
    end
    if (status[10:9] !== 2'b00) begin
      error($sformatf("%s: STATUS BIST bits set (%08h)", what, status));
    end
    loaded_expected = status[8];
    reg_fetch(ADDR_ACTIVITY + 12'(8 * engine), second);
    if (second + 3 < first + 32'(host_raise_cycle - first_ack) || second > first + 32'(host_ack_cycle - first_raise) + 3) begin
      error($sformatf("%s: cycle counter of engine %0d went from %0d to %0d over %0d to %0d cycles", what, engine, first, second,
                      host_raise_cycle - first_ack, host_ack_cycle - first_raise));
    end
  endtask

  // A reset while the port is idle, after a clear of the activity counters. If the crossing came out of the reset
  // with its toggles unequal, the core would repeat that clear, so the cycle counter is read first, before anything
  // else can touch it. Reads ahead of the clear make the number of transfers since the last reset odd or even.
  task automatic idle_reset(input bit core, input bit regs, input int parity);
    logic [31:0] data;
    longint clear_raise;
    longint clear_ack;
    int engine;
    engine = $urandom_range(ENGINES - 1);
    while ((transfers_since_reset + 1) % 2 != parity) begin
      reg_fetch(ADDR_ID, data);
    end
    reg_store(ADDR_ACTIVITY_CONTROL, 32'h3);
    clear_raise = host_raise_cycle;
    clear_ack = host_ack_cycle;
    wait_cycles(300);
    apply_reset(core, regs, minimum_reset_ns());
    reg_fetch(ADDR_ACTIVITY + 12'(8 * engine), data);
    if (core && data != 0) begin
      error($sformatf("idle core reset after %0s transfers: cycle counter of engine %0d reads %0d, expected 0",
                      parity ? "odd" : "even", engine, data));
    end
    if (!core && (data + 3 < 32'(host_raise_cycle - clear_ack) || data > 32'(host_ack_cycle - clear_raise) + 3)) begin
      error($sformatf("idle register reset after %0s transfers: cycle counter of engine %0d reads %0d, expected %0d to %0d",
                      parity ? "odd" : "even", engine, data, host_raise_cycle - clear_ack, host_ack_cycle - clear_raise));
    end
    check_after_reset(core, loaded_expected, loaded_expected, $sformatf("idle reset after %0s transfers", parity ? "odd" : "even"));
  endtask

  task automatic sweep_reset(input bit core, input bit regs, input int kind, input int offset);
    logic [31:0] data;
    bit acked;
    bit loaded_before;
    bit loaded_other;

    // set up the state in which a phantom of this transfer shows
    if (kind == TRANSFER_COMMIT && loaded_expected) begin
      reg_store(ADDR_TABLE, {4'h0, table_words[SET_QUICK][0]});
      loaded_expected = 1'b0;
    end
    if (kind == TRANSFER_TABLE && !loaded_expected) begin
      reg_store(ADDR_CONTROL, 32'h1);
      loaded_expected = 1'b1;
    end
    loaded_before = loaded_expected;
    loaded_other = (kind == TRANSFER_COMMIT) ? 1'b1 : (kind == TRANSFER_TABLE) ? 1'b0 : loaded_before;

    sweep_offset = offset;
    sweep_core = core;
    sweep_regs = regs;
    sweep_reset_done = 1'b0;
    fork
      begin
        wait (reg_req);
        repeat (sweep_offset) @(posedge clk);
        apply_reset(sweep_core, sweep_regs, minimum_reset_ns());
        sweep_reset_done = 1'b1;
      end
    join_none
    start_transfer(kind, data, acked);
    if (acked && kind == TRANSFER_READ && data !== ID_VALUE) begin
      error($sformatf("ID read cut by a reset at offset %0d returned %08h", offset, data));
    end
    if (acked && !core) begin
      loaded_before = loaded_other;
    end
    wait (sweep_reset_done);
    check_after_reset(core, loaded_before, loaded_other, $sformatf("transfer %0d, reset %0d cycles after reg_req", kind, offset),
                      1'b0);
  endtask

  // Random traffic on both ports, a reset at a random moment, and then the checks above.
  task automatic random_episode(input bit core, input bit regs, input int index);
    int length;
    int first_result;
    length = $urandom_range(2000, 300);
    sink_ready_percent = $urandom_range(100, 30);
    first_result = results_received;
    queue_codeword(SET_QUICK, index % codeword_count[SET_QUICK]);
    queue_codeword(SET_QUICK, (index + 1) % codeword_count[SET_QUICK]);
    background_stop = 1'b0;
    fork
      background_accesses();
    join_none
    wait_cycles(length);
    background_stop = 1'b1;
    if (core) begin
      source_drop = 1'b1;
    end
    apply_reset(core, regs, minimum_reset_ns());
    wait (!host_request);
    check_after_reset(core, loaded_expected, loaded_expected, $sformatf("random episode %0d", index));
    if (core) begin
      load_table(SET_QUICK, 1'b1);
    end else begin
      wait_results(first_result + 2, 60000, "traffic across a register reset");
    end
    sink_ready_percent = 100;
  endtask

  // Core reset while a codeword loads, decodes or leaves, then an input word in the first cycle after it.
  task automatic traffic_reset(input bit core, input bit regs, input int phase);
    int first_result;
    longint deadline;
    first_result = results_received;
    sink_ready_percent = 100;
    queue_codeword(SET_QUICK, phase % codeword_count[SET_QUICK]);
    case (phase)
      0: begin
        deadline = cycle + 2000;
        while (source_queue.size() > CODEWORD_WORDS - 150 && cycle < deadline) begin
          @(posedge clk);
        end
      end
      1: begin
        wait_source_empty(2000, "codeword before a reset in decoding");
        wait_cycles(700);
      end
      default: begin
        sink_ready_percent = 50;
        deadline = cycle + 40000;
        while (!(result_position >= 30) && cycle < deadline) begin
          @(posedge clk);
        end
        if (result_position < 30) begin
          error("no result on the output to cut with a reset");
        end
      end
    endcase
    if (core) begin
      source_drop = 1'b1;
    end
    apply_reset(core, regs, minimum_reset_ns());

    // a sample word offered in the first cycle after the reset is dropped without a count
    if (core) begin
      queue_stray(input_words[SET_QUICK][40], 1'b0);
    end
    check_after_reset(core, loaded_expected, loaded_expected, $sformatf("reset in traffic phase %0d", phase));

    // The top may hold in_ready low between codewords until a header could go to an engine, so the word waits for
    // the commit.
    if (core) begin
      load_table(SET_QUICK, 1'b1);
      wait_source_empty(200, "sample word after reset");
      reg_expect(ADDR_FRAMING_ERRORS, 32'h0, '1, "FRAMING_ERRORS after a word ahead of the first header");
      queue_codeword(SET_QUICK, (phase + 3) % codeword_count[SET_QUICK]);
      wait_results(first_result + 1, 40000, "codeword after a core reset");
    end else begin
      wait_results(first_result + 1, 40000, "codeword across a register reset");
    end
    sink_ready_percent = 100;
  endtask

  task automatic run_reset(input bit core, input bit regs);
    int duration;
    logic [31:0] data;
    bit acked;
    watchdog_cycles = 400000;
    power_on(1'b0);
    load_table(SET_QUICK, 1'b1);
    decode_set(SET_QUICK, 1, 40000, "codeword before the resets");

    for (int phase = 0; phase < traffic_phases; phase++) begin
      traffic_reset(core, regs, phase);
    end
    for (int index = 0; index < random_episodes; index++) begin
      random_episode(core, regs, index);
    end

    for (int parity = 0; parity < 2; parity++) begin
      idle_reset(core, regs, parity);
    end

    // every cycle of each kind of transfer
    if (core) begin
      source_drop = 1'b1;
    end
    for (int kind = 0; kind < transfer_total; kind++) begin
      start_transfer(kind, data, acked);
      duration = int'(host_done_cycle - host_raise_cycle) + 2;
      if (kind == TRANSFER_TABLE || kind == TRANSFER_COMMIT) begin
        loaded_expected = (kind == TRANSFER_COMMIT);
      end
      for (int offset = 0; offset <= duration; offset++) begin
        sweep_reset(core, regs, kind, offset);
      end
      $display("transfer %0d: %0d cycles from reg_req to reg_ack low, a reset started in each", kind, duration - 2);
    end

    // The core still decodes. After register resets alone the table is only committed, so that a table write the
    // sweep corrupted shows in the results.
    if (core) begin
      load_table(SET_QUICK, 1'b1);
    end else begin
      dispatch_allowed = 1'b1;
      reg_store(ADDR_CONTROL, 32'h1);
      loaded_expected = 1'b1;
    end
    decode_set(SET_QUICK, 2, 40000, "codewords after the sweep");
    check_result_counters("after the sweep");
  endtask

  // main

  initial begin
    foreach (engine_last_out[e]) begin
      engine_last_out[e] = 0;
    end
    for (int set = 0; set < SETS; set++) begin
      for (int index = 0; index < MAX_CODEWORDS; index++) begin
        codeword_state[set][index] = STATE_IDLE;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int set = 0; set < SETS; set++) begin
      load_set(set);
    end
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "counters_long": run_counters_long();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "bist_table": run_bist_table();
      "registers": run_registers();
      "reset_core": run_reset(1'b1, 1'b0);
      "reset_reg": run_reset(1'b0, 1'b1);
      "reset_both": run_reset(1'b1, 1'b1);
      "framing": run_framing();
      "backpressure": run_backpressure();
      "r2": run_r2();
      "engines": run_engines();
      default: error({"unknown test ", test_name});
    endcase
    if (result_position > 0) begin
      error($sformatf("run ended inside a result (%0d words)", result_position));
    end
    finish_run();
  end

endmodule
