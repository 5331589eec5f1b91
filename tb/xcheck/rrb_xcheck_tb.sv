// Four-state reset check of rrb
`timescale 1ns/1ps

module rrb_xcheck_tb;

  import rrb_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 0.666;
  localparam real RDCLK_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real PHY_LAUNCH_NS = 0.56;
  localparam real DRAM_LATENCY_NS = 40.0;
  localparam int IDLE_CYCLES = 400;
  localparam int QUIET_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int SHOWN_UNKNOWNS = 20;

  // Minimum low times in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RDCLK_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  // Ports
  logic         ck_core = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         rdclk_a = 1'b0;
  logic         rdclk_a_rst_n = 1'b1;
  logic [319:0] phy_a_data = '0;
  logic [9:0]   phy_a_valid = '0;
  logic         rdclk_b = 1'b0;
  logic         rdclk_b_rst_n = 1'b1;
  logic [319:0] phy_b_data = '0;
  logic [9:0]   phy_b_valid = '0;
  wire          host_valid;
  logic         host_ready = 1'b1;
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
  logic         sch_cmd_ready = 1'b1;
  wire  [1:0]   sch_cmd_op;
  wire          sch_cmd_sub;
  wire  [11:0]  sch_cmd_tag;
  wire  [33:0]  sch_cmd_addr;
  wire  [639:0] sch_cmd_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;

  rrb dut (.*);

  // Clocks, each with its own phase
  initial begin
    #0.1;
    forever #(CORE_PERIOD_NS / 2) ck_core = ~ck_core;
  end

  initial begin
    #0.27;
    forever #(RDCLK_PERIOD_NS / 2) rdclk_a = ~rdclk_a;
  end

  initial begin
    #0.61;
    forever #(RDCLK_PERIOD_NS / 2) rdclk_b = ~rdclk_b;
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Resets
  // Every reset falls at the start and rises once it has been low for its minimum time. A bad run
  // names one reset with +short_reset (one cycle less) or +no_reset (never asserted).
  string short_reset;
  string no_reset;
  bit core_released;
  bit rdclk_a_released;
  bit rdclk_b_released;
  bit ring_released;

  function automatic real low_time(string name, int cycles, real period);
    return (short_reset == name ? cycles - 1 : cycles) * period;
  endfunction

  initial begin
    if (!$value$plusargs("short_reset=%s", short_reset)) short_reset = "";
    if (!$value$plusargs("no_reset=%s", no_reset)) no_reset = "";
    if (short_reset != "") $display("reset %s is one cycle short", short_reset);
    if (no_reset != "") $display("reset %s is never asserted", no_reset);

    fork
      begin
        if (no_reset != "core") begin
          core_rst_n = 1'b0;
          #(low_time("core", CORE_RESET_CYCLES, CORE_PERIOD_NS));
          core_rst_n = 1'b1;
          check_low_in_reset();
        end
        core_released = 1;
      end
      begin
        if (no_reset != "rdclk_a") begin
          rdclk_a_rst_n = 1'b0;
          #(low_time("rdclk_a", RDCLK_RESET_CYCLES, RDCLK_PERIOD_NS));
          rdclk_a_rst_n = 1'b1;
        end
        rdclk_a_released = 1;
      end
      begin
        if (no_reset != "rdclk_b") begin
          rdclk_b_rst_n = 1'b0;
          #(low_time("rdclk_b", RDCLK_RESET_CYCLES, RDCLK_PERIOD_NS));
          rdclk_b_rst_n = 1'b1;
        end
        rdclk_b_released = 1;
      end
      begin
        if (no_reset != "ring") begin
          ring_rst_n = 1'b0;
          #(low_time("ring", RING_RESET_CYCLES, RING_PERIOD_NS));
          ring_rst_n = 1'b1;
          if (ring_out_valid !== 1'b0)
            report_unknown($sformatf("ring_out_valid is %b at the end of the ring reset", ring_out_valid));
        end
        ring_released = 1;
      end
    join
  end

  // Handshake outputs must be low at the end of a core reset of minimum length.
  function automatic void check_low_in_reset();
    if (host_valid !== 1'b0)
      report_unknown($sformatf("host_valid is %b at the end of the core reset", host_valid));
    if (sch_cmd_valid !== 1'b0)
      report_unknown($sformatf("sch_cmd_valid is %b at the end of the core reset", sch_cmd_valid));
    if ({sch_a_rd_ready, sch_a_rt_ready, sch_b_rd_ready, sch_b_rt_ready} !== 4'b0)
      report_unknown($sformatf("read readies are %b at the end of the core reset",
                               {sch_a_rd_ready, sch_a_rt_ready, sch_b_rd_ready, sch_b_rt_ready}));
  endfunction

  // Unknown outputs
  int unknowns;
  int core_cycles_checked;
  int ring_cycles_checked;

  function automatic void report_unknown(string message);
    if (unknowns < SHOWN_UNKNOWNS) $display("%0.3f ns: %s", $realtime, message);
    unknowns++;
  endfunction

  function automatic void check_known(string name, logic [1023:0] value);
    int count;
    if (!$isunknown(value)) return;
    count = 0;
    for (int bit_index = 0; bit_index < 1024; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    report_unknown($sformatf("%s has %0d unknown bits", name, count));
  endfunction

  // A data output may be unknown only while its valid is low.
  function automatic void check_qualified(string name, logic valid, logic [1023:0] value);
    if (valid === 1'b1) check_known(name, value);
  endfunction

  // Core outputs are registered on ck_core, so they are sampled at the falling edge.
  always @(negedge ck_core) begin
    if (core_released && rdclk_a_released && rdclk_b_released) begin
      core_cycles_checked++;
      check_known("host_valid", 1024'(host_valid));
      check_known("host_status", 1024'(host_status));
      check_known("sch_a_rd_ready", 1024'(sch_a_rd_ready));
      check_known("sch_a_rt_ready", 1024'(sch_a_rt_ready));
      check_known("sch_a_done", 1024'(sch_a_done));
      check_known("sch_b_rd_ready", 1024'(sch_b_rd_ready));
      check_known("sch_b_rt_ready", 1024'(sch_b_rt_ready));
      check_known("sch_b_done", 1024'(sch_b_done));
      check_known("sch_cmd_valid", 1024'(sch_cmd_valid));
      check_known("sch_cmd_sub", 1024'(sch_cmd_sub));
      check_known("scan_out", 1024'(scan_out));
      check_qualified("host_data", host_valid, 1024'(host_data));
      check_qualified("host_tag", host_valid, 1024'(host_tag));
      check_qualified("sch_a_done_tag", sch_a_done, 1024'(sch_a_done_tag));
      check_qualified("sch_b_done_tag", sch_b_done, 1024'(sch_b_done_tag));
      check_qualified("sch_cmd_op", sch_cmd_valid, 1024'(sch_cmd_op));
      check_qualified("sch_cmd_tag", sch_cmd_valid, 1024'(sch_cmd_tag));
      check_qualified("sch_cmd_addr", sch_cmd_valid, 1024'(sch_cmd_addr));
      check_qualified("sch_cmd_data", sch_cmd_valid, 1024'(sch_cmd_data));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_cycles_checked++;
      check_known("ring_out_valid", 1024'(ring_out_valid));
      check_qualified("ring_out_data", ring_out_valid, 1024'(ring_out_data));
    end
  end

  // DRAM and PHY
  // Each subchannel returns its reads in push order, DRAM_LATENCY_NS after the push.
  typedef struct {
    logic [639:0] burst;
    real ready_ns;
  } dram_entry_t;

  dram_entry_t dram [2][$];

  function automatic logic [319:0] beat_data(logic [639:0] burst, int beat);
    logic [319:0] data;
    for (int lane = 0; lane < LANES; lane++) data[32 * lane +: 32] = burst[64 * lane + 32 * beat +: 32];
    return data;
  endfunction

  task automatic drive_phy(int sub, logic [319:0] data, logic [9:0] valid);
    if (sub == 0) begin
      phy_a_data = data;
      phy_a_valid = valid;
    end else begin
      phy_b_data = data;
      phy_b_valid = valid;
    end
  endtask

  for (genvar s = 0; s < 2; s++) begin : g_phy
    wire rdclk = (s == 0) ? rdclk_a : rdclk_b;
    logic [639:0] burst;
    dram_entry_t entry;
    bit second_beat;

    initial begin
      second_beat = 0;
      forever begin
        @(posedge rdclk);
        #(PHY_LAUNCH_NS);
        if (second_beat) begin
          drive_phy(s, beat_data(burst, 1), '1);
          second_beat = 0;
        end else if (dram[s].size() > 0 && dram[s][0].ready_ns <= $realtime) begin
          entry = dram[s].pop_front();
          burst = entry.burst;
          drive_phy(s, beat_data(burst, 0), '1);
          second_beat = 1;
        end else begin
          drive_phy(s, '0, '0);
        end
      end
    end
  end

  // Lines
  int unsigned seed = 32'h1234_5678;
  logic [511:0] line_data [logic [34:0]];

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic logic [639:0] clean_burst(int sub, logic [33:0] addr);
    logic [511:0] data;
    if (!line_data.exists({sub[0], addr})) begin
      for (int word = 0; word < 16; word++) data[32 * word +: 32] = next_random();
      line_data[{sub[0], addr}] = data;
    end
    return line_code::encode_line(line_data[{sub[0], addr}]);
  endfunction

  // One device wrong in every codeword, so the decoder corrects it
  function automatic logic [639:0] corrected_burst(int sub, logic [33:0] addr, int lane);
    logic [639:0] burst = clean_burst(sub, addr);
    for (int k = 0; k < CODEWORDS; k++) burst[64 * lane + 8 * k +: 8] ^= 8'h5a;
    return burst;
  endfunction

  // Two devices wrong in different codewords, which no single correction covers
  function automatic logic [639:0] uncorrectable_burst(int sub, logic [33:0] addr);
    logic [639:0] burst = clean_burst(sub, addr);
    burst[64 * 1 + 8 * 0 +: 8] ^= 8'h21;
    burst[64 * 6 + 8 * 3 +: 8] ^= 8'h84;
    return burst;
  endfunction

  // Scheduler
  typedef struct {
    logic [11:0] tag;
    logic [33:0] addr;
    logic [1:0] kind;
    logic [639:0] burst;
  } read_t;

  read_t reads [2][$];
  int pushed [2];

  task automatic push_reads(int sub);
    read_t read;
    forever begin
      @(negedge ck_core);
      if (reads[sub].size() == 0) continue;
      read = reads[sub].pop_front();
      if (sub == 0) begin
        sch_a_rd_valid = 1'b1;
        sch_a_rd_tag = read.tag;
        sch_a_rd_addr = read.addr;
        sch_a_rd_kind = read.kind;
      end else begin
        sch_b_rd_valid = 1'b1;
        sch_b_rd_tag = read.tag;
        sch_b_rd_addr = read.addr;
        sch_b_rd_kind = read.kind;
      end
      forever begin
        @(posedge ck_core);
        if (read.kind == KIND_RETRY ? (sub == 0 ? sch_a_rt_ready : sch_b_rt_ready) === 1'b1
                                    : (sub == 0 ? sch_a_rd_ready : sch_b_rd_ready) === 1'b1) break;
      end
      dram[sub].push_back('{burst: read.burst, ready_ns: $realtime + DRAM_LATENCY_NS});
      pushed[sub]++;
      #0.05;
      if (sub == 0) begin
        sch_a_rd_valid = 1'b0;
        sch_a_rd_tag = '0;
        sch_a_rd_addr = '0;
        sch_a_rd_kind = '0;
      end else begin
        sch_b_rd_valid = 1'b0;
        sch_b_rd_tag = '0;
        sch_b_rd_addr = '0;
        sch_b_rd_kind = '0;
      end
    end
  endtask

  initial fork
    push_reads(0);
    push_reads(1);
  join_none

  // Scheduler commands
  // A reissue comes back clean. A scrub read comes back corrected, so that it ends in a scrub write.
  localparam int DEMAND_READS = 4;

  int reissues;
  int scrub_reads;
  int scrub_ends;
  int delivered [DEMAND_READS + 1];
  int reported [DEMAND_READS + 1];
  int ring_responses;
  logic [31:0] ring_id;

  function automatic void count_tag(ref int counts [DEMAND_READS + 1], input logic [11:0] tag);
    if (!$isunknown(tag) && tag >= 1 && tag <= DEMAND_READS) counts[tag]++;
  endfunction

  always @(posedge ck_core) begin
    if (sch_cmd_valid === 1'b1 && sch_cmd_ready) begin
      case (sch_cmd_op)
        OP_REISSUE: begin
          reissues++;
          reads[sch_cmd_sub].push_back('{tag: sch_cmd_tag, addr: sch_cmd_addr, kind: KIND_RETRY,
                                         burst: clean_burst(sch_cmd_sub, sch_cmd_addr)});
        end
        OP_SCRUB_READ: begin
          scrub_reads++;
          reads[sch_cmd_sub].push_back('{tag: sch_cmd_tag, addr: sch_cmd_addr, kind: KIND_SCRUB,
                                         burst: corrected_burst(sch_cmd_sub, sch_cmd_addr, 2)});
        end
        default: scrub_ends++;
      endcase
    end
    if (host_valid === 1'b1 && host_ready) count_tag(delivered, host_tag);
    if (sch_a_done === 1'b1) count_tag(reported, sch_a_done_tag);
    if (sch_b_done === 1'b1) count_tag(reported, sch_b_done_tag);
  end

  function automatic bit all_answered();
    for (int tag = 1; tag <= DEMAND_READS; tag++) begin
      if (delivered[tag] == 0 || reported[tag] == 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit answered_once();
    for (int tag = 1; tag <= DEMAND_READS; tag++) begin
      if (delivered[tag] != 1 || reported[tag] != 1) return 0;
    end
    return 1;
  endfunction

  // Ring node
  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[47]) begin
      ring_responses++;
      ring_id = ring_out_data[31:0];
    end
  end

  task automatic ring_frame(logic write, logic [5:0] hops, logic [7:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, write, hops, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Run
  initial begin
    line_code::init();
    wait (core_released && rdclk_a_released && rdclk_b_released && ring_released);
    $display("%0.3f ns: resets released, inputs idle for %0d cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge ck_core);

    $display("%0.3f ns: transactions", $realtime);
    reads[0].push_back('{tag: 12'd1, addr: 34'h0_1234_5640, kind: KIND_DEMAND,
                         burst: clean_burst(0, 34'h0_1234_5640)});
    reads[1].push_back('{tag: 12'd2, addr: 34'h1_0000_0080, kind: KIND_DEMAND,
                         burst: uncorrectable_burst(1, 34'h1_0000_0080)});
    reads[0].push_back('{tag: 12'd3, addr: 34'h2_8765_4300, kind: KIND_DEMAND,
                         burst: corrected_burst(0, 34'h2_8765_4300, 4)});
    reads[1].push_back('{tag: 12'd4, addr: 34'h3_0f0f_0f00, kind: KIND_DEMAND,
                         burst: clean_burst(1, 34'h3_0f0f_0f00)});
    fork
      begin
        ring_frame(1'b0, 6'd0, REG_ID, 32'd0);
        ring_frame(1'b0, 6'd3, REG_ID, 32'd0);
      end
      begin
        // Host back-pressure, so that lines wait with host_valid high
        @(negedge ck_core);
        host_ready = 1'b0;
        repeat (150) @(negedge ck_core);
        host_ready = 1'b1;
      end
    join

    fork
      wait (all_answered() && scrub_ends >= 1 && ring_responses >= 1);
      begin
        repeat (WATCHDOG_CYCLES) @(posedge ck_core);
        $display("%0.3f ns: watchdog", $realtime);
      end
    join_any
    disable fork;
    repeat (QUIET_CYCLES) @(posedge ck_core);

    $display("checked %0d CK_CORE and %0d RING_CLK cycles after the resets", core_cycles_checked,
             ring_cycles_checked);
    $display("pushed %0d and %0d reads, %0d reissues, %0d scrub reads, %0d scrub ends, ring responses %0d (ID %h)",
             pushed[0], pushed[1], reissues, scrub_reads, scrub_ends, ring_responses, ring_id);
    for (int tag = 1; tag <= DEMAND_READS; tag++) begin
      $display("tag %0d: delivered %0d, reported done %0d", tag, delivered[tag], reported[tag]);
    end

    if (unknowns != 0) begin
      $error("%0d unknown output values", unknowns);
      $display("XCHECK FAIL");
    end else if (!answered_once() || reissues != 1 || scrub_reads != 1 || scrub_ends != 1
                 || ring_responses != 1 || ring_id !== ID_VALUE) begin
      $error("the transactions did not complete as expected");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
