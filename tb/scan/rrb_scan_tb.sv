// Scan-shift flush of the final netlist of rrb
`timescale 1ns/1ps

module rrb_scan_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int CHECKED_BITS = 256;
  localparam int SHOWN_MISMATCHES = 4;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + CHECKED_BITS;

  // Ports
  logic         ck_core = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rdclk_a = 1'b0;
  logic         rdclk_a_rst_n = 1'b0;
  logic [319:0] phy_a_data = '0;
  logic [9:0]   phy_a_valid = '0;
  logic         rdclk_b = 1'b0;
  logic         rdclk_b_rst_n = 1'b0;
  logic [319:0] phy_b_data = '0;
  logic [9:0]   phy_b_valid = '0;
  wire          host_valid;
  logic         host_ready = 1'b0;
  wire  [511:0] host_data;
  wire  [7:0]   host_status;
  wire  [11:0]  host_tag;
  logic         sch_a_rd_valid = 1'b0;
  wire          sch_a_rd_ready;
  wire          sch_a_rt_ready;
  logic [11:0]  sch_a_rd_tag = '0;
  logic [33:0]  sch_a_rd_addr = '0;
  logic [1:0]   sch_a_rd_kind = '0;
  wire          sch_a_done;
  wire  [11:0]  sch_a_done_tag;
  logic         sch_b_rd_valid = 1'b0;
  wire          sch_b_rd_ready;
  wire          sch_b_rt_ready;
  logic [11:0]  sch_b_rd_tag = '0;
  logic [33:0]  sch_b_rd_addr = '0;
  logic [1:0]   sch_b_rd_kind = '0;
  wire          sch_b_done;
  wire  [11:0]  sch_b_done_tag;
  wire          sch_cmd_valid;
  logic         sch_cmd_ready = 1'b0;
  wire  [1:0]   sch_cmd_op;
  wire          sch_cmd_sub;
  wire  [11:0]  sch_cmd_tag;
  wire  [33:0]  sch_cmd_addr;
  wire  [639:0] sch_cmd_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;

  rrb dut (.*);

  // Shift patterns
  logic [31:0] pattern_state [CHAIN_COUNT];
  logic sent [CHAIN_COUNT][SHIFT_CYCLES];
  int mismatches [CHAIN_COUNT];
  int checked [CHAIN_COUNT];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Each cycle drives one bit into every chain just after the falling edge and samples scan_out just
  // before the next falling edge. The chains put their falling-edge flops first, so each ends on a
  // rising-edge flop, and a bit sent in cycle k leaves in cycle k + CHAIN_LENGTH.
  initial begin
    int failed_chains;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      pattern_state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS * 0.4);

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            if (mismatches[chain] < SHOWN_MISMATCHES) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain]);
            end
            mismatches[chain]++;
          end
        end
      end

      #(SCAN_PERIOD_NS * 0.1);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS * 0.1);

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        pattern_state[chain] = next_state(pattern_state[chain]);
        sent[chain][cycle] = pattern_state[chain][0];
        scan_in[chain] = pattern_state[chain][0];
      end

      #(SCAN_PERIOD_NS * 0.4);
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d: %4d flops, inverted %0d, %4d bits checked, %4d mismatches", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < CHECKED_BITS) failed_chains++;
    end

    if (failed_chains != 0) begin
      $error("scan flush: %0d of %0d chains fail", failed_chains, CHAIN_COUNT);
      $display("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
