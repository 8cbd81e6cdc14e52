// Simulation model of the fakeram_256x128 macro: one port, registered read, plain write

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];

  // planted fault
  // With +sram_fault naming this instance (a dotted part of its path) and +sram_aggressor and +sram_victim naming two
  // words, a write that raises a bit of the aggressor raises the same bit of the victim. Without them the model is plain.
  // Gate-level benches prefix escaped instance names with u_ (u_u_engine_3, u_u_cn_1.u_macro), so the path is read
  // without that prefix.
  bit fault_planted = 1'b0;
  logic [7:0] fault_aggressor = '0;
  logic [7:0] fault_victim = '0;
  // Yosys reads these models for the four-state check, and its front end takes no string
  // methods or plusargs, so the fault setup is left out of that read.
`ifndef SYNTHESIS
  string fault_part;
  int aggressor_word;
  int victim_word;

  function automatic string plain_path(input string path);
    string result = "";
    int index = 0;
    while (index < path.len()) begin
      if (index + 5 <= path.len() && path.substr(index, index + 4) == ".u_u_") begin
        result = {result, "."};
        index += 3;
      end else begin
        result = {result, path.substr(index, index)};
        index++;
      end
    end
    return result;
  endfunction

  function automatic bit path_has(input string path, input string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("sram_fault=%s", fault_part) && path_has({plain_path($sformatf("%m")), "."}, {".", fault_part, "."})
        && $value$plusargs("sram_aggressor=%d", aggressor_word) && $value$plusargs("sram_victim=%d", victim_word)) begin
      fault_planted = 1'b1;
      fault_aggressor = 8'(aggressor_word);
      fault_victim = 8'(victim_word);
      $display("fault planted in %m: a write that raises a bit of word %0d raises it in word %0d", aggressor_word, victim_word);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (fault_planted && addr_in == fault_aggressor && addr_in != fault_victim) begin
          memory[fault_victim] <= memory[fault_victim] | (wd_in & ~memory[addr_in]);
        end
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
