// Memory BIST. After reset in BIST mode it runs March C- on all eleven macros at once, with a
// solid background of all zeros or all ones: up w0, up (r0, w1), up (r1, w0), down (r0, w1),
// down (r1, w0), up r0, one operation a cycle over 256 addresses (2,560 cycles). The 64-word table
// takes part only at addresses below 64, which still gives it the full March order.
// Each SRAM wrapper registers the command once more beside its macro, so read data returns two
// cycles after the command leaves here and is compared in the third.

module ldpc_mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  output logic bist_ce,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic bist_pattern,
  output logic table_ce,

  input  logic [1:0][127:0] sample_rdata,
  input  logic [1:0][127:0] post_hi_rdata,
  input  logic [1:0][63:0] post_lo_rdata,
  input  logic [3:0][63:0] cn_rdata,
  input  logic [27:0] table_rdata,

  output logic done,
  output logic fail
);

  localparam int MACROS = 11;
  localparam int TABLE_MACRO = 10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_FLUSH,
    STATE_DONE
  } state_t;

  state_t state;
  logic [2:0] element;
  logic [7:0] address;
  logic write_half;
  logic descending;
  logic last_address;
  logic read_op;
  logic expect_one;

  logic read_0;
  logic expect_0;
  logic table_0;
  logic read_1;
  logic expect_1;
  logic table_1;
  logic read_2;
  logic expect_2;
  logic table_2;
  logic [MACROS-1:0] all_zero;
  logic [MACROS-1:0] all_one;
  logic [MACROS-1:0] mismatch;
  logic error;

  // Sequencer

  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign read_op = element == 3'd5 || (element != 3'd0 && !write_half);
  assign expect_one = element == 3'd2 || element == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= '0;
      address <= '0;
      write_half <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (enable) begin
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (element != 3'd0 && element != 3'd5 && !write_half) begin
            write_half <= 1'b1;
          end else begin
            write_half <= 1'b0;
            if (last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              if (element == 3'd5) begin
                state <= STATE_FLUSH;
              end
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end

        STATE_FLUSH: begin
          if (!read_0 && !read_1 && !read_2) begin
            state <= STATE_DONE;
            done <= 1'b1;
            fail <= error;
          end
        end

        default: begin
          state <= STATE_DONE;
        end
      endcase
    end
  end

  assign bist_ce = state == STATE_RUN;
  assign bist_we = state == STATE_RUN && !read_op;
  assign bist_addr = address;
  assign bist_pattern = (element == 3'd1 || element == 3'd3) ? 1'b1 : 1'b0;
  assign table_ce = state == STATE_RUN && address[7:6] == 2'b00;

  // Compare

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_0 <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_0 <= state == STATE_RUN && read_op;
      read_1 <= read_0;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    expect_0 <= expect_one;
    table_0 <= address[7:6] == 2'b00;
    expect_1 <= expect_0;
    table_1 <= table_0;
    expect_2 <= expect_1;
    table_2 <= table_1;
  end

  // Reduced straight off the macro outputs: the AND/OR trees are shallow and only the two
  // flags per macro are registered, which saves registering 924 read bits.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      all_zero[bank] <= sample_rdata[bank] == '0;
      all_one[bank] <= sample_rdata[bank] == '1;
      all_zero[2 + bank] <= post_hi_rdata[bank] == '0;
      all_one[2 + bank] <= post_hi_rdata[bank] == '1;
      all_zero[4 + bank] <= post_lo_rdata[bank] == '0;
      all_one[4 + bank] <= post_lo_rdata[bank] == '1;
    end
    for (int macro = 0; macro < 4; macro++) begin
      all_zero[6 + macro] <= cn_rdata[macro] == '0;
      all_one[6 + macro] <= cn_rdata[macro] == '1;
    end
    all_zero[TABLE_MACRO] <= table_rdata == '0;
    all_one[TABLE_MACRO] <= table_rdata == '1;
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      mismatch[macro] = expect_2 ? !all_one[macro] : !all_zero[macro];
    end
    if (!table_2) begin
      mismatch[TABLE_MACRO] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (read_2 && mismatch != '0) begin
      error <= 1'b1;
    end
  end

endmodule
