// Line code and status fields for the Maoming-RRB testbench
`timescale 1ns/1ps

package rrb_tb_pkg;

  localparam int LANES = 10;
  localparam int CODEWORDS = 8;

  localparam int CLEAN = 0;
  localparam int CORRECTED = 1;
  localparam int UNCORRECTABLE = 2;
  localparam int NO_LANE = 15;

  // host status bits
  localparam int POISON = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int EXHAUSTED = 2;
  localparam int FRAMING = 3;
  localparam int ABORT = 4;
  localparam int SUBCHANNEL = 5;

  // read kinds and scheduler operations
  localparam logic [1:0] KIND_DEMAND = 2'd0;
  localparam logic [1:0] KIND_RETRY = 2'd1;
  localparam logic [1:0] KIND_SCRUB = 2'd2;
  localparam logic [1:0] OP_REISSUE = 2'd0;
  localparam logic [1:0] OP_SCRUB_READ = 2'd1;
  localparam logic [1:0] OP_SCRUB_WRITE = 2'd2;
  localparam logic [1:0] OP_SCRUB_DONE = 2'd3;

  // ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_DROPPED_A = 8'h04;
  localparam logic [7:0] REG_DROPPED_B = 8'h05;
  localparam logic [7:0] REG_SCRUB_DROPPED = 8'h06;
  localparam logic [7:0] REG_REISSUES = 8'h07;
  localparam logic [7:0] REG_POISONED = 8'h08;
  localparam logic [7:0] REG_CORRECTED = 8'h09;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h20;
  localparam int ERROR_COUNTS = 160;
  localparam logic [31:0] ID_VALUE = 32'h5252_4201;

  typedef struct packed {
    logic [1:0]   outcome;
    logic [3:0]   lane;
    logic [511:0] data;
  } decoded_t;

  // Loop bounds are variables and the code sits in a class, so that the
  // simulator neither unrolls nor inlines it; otherwise the bench took half an
  // hour to build.
  int lanes = 10;
  int codewords = 8;
  int data_lanes = 8;

  // 1 / (alpha^8 + alpha^9)
  localparam logic [7:0] CHECK_SCALE = 8'h8a;

  class line_code;

    // GF(2^8), x^8 + x^4 + x^3 + x^2 + 1
    static logic [7:0] exp_table [0:511];
    static int log_table [0:255];

    static function void init();
      logic [8:0] value;
      value = 9'd1;
      for (int power = 0; power < 511; power++) begin
        exp_table[power] = value[7:0];
        if (power < 255)
          log_table[value[7:0]] = power;
        value = {value[7:0], 1'b0};
        if (value[8])
          value = value ^ 9'h11d;
      end
      log_table[0] = 0;
    endfunction

    static function logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
      if (a == 8'd0 || b == 8'd0)
        return 8'd0;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function logic [639:0] encode_line(input logic [511:0] data);
      logic [639:0] burst;
      logic [7:0] symbol;
      logic [7:0] sum;
      logic [7:0] weighted;
      logic [7:0] check8;
      burst = {128'd0, data};
      for (int k = 0; k < codewords; k++) begin
        sum = 8'h00;
        weighted = 8'h00;
        for (int lane = 0; lane < data_lanes; lane++) begin
          symbol = data[64 * lane + 8 * k +: 8];
          sum ^= symbol;
          weighted ^= gf_mul(symbol, exp_table[lane]);
        end
        check8 = gf_mul(weighted ^ gf_mul(sum, exp_table[9]), CHECK_SCALE);
        burst[512 + 8 * k +: 8] = check8;
        burst[576 + 8 * k +: 8] = sum ^ check8;
      end
      return burst;
    endfunction

    static function decoded_t decode_line(input logic [639:0] burst);
      decoded_t result;
      logic [639:0] fixed;
      logic [7:0] s0;
      logic [7:0] s1;
      logic [7:0] symbol;
      bit uncorrectable;
      int lane_found;
      int position;
      fixed = burst;
      uncorrectable = 0;
      lane_found = -1;
      for (int k = 0; k < codewords; k++) begin
        s0 = 8'h00;
        s1 = 8'h00;
        for (int lane = 0; lane < lanes; lane++) begin
          symbol = burst[64 * lane + 8 * k +: 8];
          s0 ^= symbol;
          s1 ^= gf_mul(symbol, exp_table[lane]);
        end
        if (s0 != 0 || s1 != 0) begin
          position = -1;
          if (s0 != 0 && s1 != 0)
            position = (log_table[s1] - log_table[s0] + 255) % 255;
          if (position < 0 || position >= lanes)
            uncorrectable = 1;
          else begin
            fixed[64 * position + 8 * k +: 8] ^= s0;
            if (lane_found >= 0 && lane_found != position)
              uncorrectable = 1;
            lane_found = position;
          end
        end
      end
      result.data = fixed[511:0];
      if (uncorrectable) begin
        result.outcome = UNCORRECTABLE;
        result.lane = NO_LANE;
      end else if (lane_found >= 0) begin
        result.outcome = CORRECTED;
        result.lane = lane_found[3:0];
      end else begin
        result.outcome = CLEAN;
        result.lane = NO_LANE;
      end
      return result;
    endfunction

    static function logic [63:0] mix64(input logic [63:0] value);
      logic [63:0] z;
      z = value + 64'h9e37_79b9_7f4a_7c15;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    // DRAM content of a line that no test has set
    static function logic [511:0] line_hash(input logic [31:0] seed, input logic sub,
                                               input logic [33:0] addr);
      logic [511:0] data;
      for (int word = 0; word < data_lanes; word++)
        data[64 * word +: 64] = mix64({seed[19:0], sub, addr, word[2:0], 6'd0});
      return data;
    endfunction

  endclass

  function automatic logic [7:0] status_byte(input logic sub, input int reissues,
                                             input logic [5:0] flags);
    logic [7:0] status;
    status = {reissues[1:0], flags};
    status[SUBCHANNEL] = sub;
    return status;
  endfunction

endpackage
