// Directed runs for the release walk, the sch_cmd priority order and the host drain rate
`timescale 1ns/1ps

module rrb_order_tb;
  import rrb_tb_pkg::*;

  localparam real RDCLK_NS = 1.25;
  localparam real RING_NS = 10.0;
  localparam real LINE_NS = 2.0 * RDCLK_NS;
  localparam int SUBS = 2;

  string test_name;
  real core_ns;
  real watchdog_ns;
  int errors = 0;
  longint cycle = 0;

  // ---------------------------------------------------------------------
  // Clocks, resets and the design

  logic ck_core = 1'b0;
  logic rdclk_a = 1'b0;
  logic rdclk_b = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rdclk_a_rst_n = 1'b0;
  logic rdclk_b_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clocks_on = 1'b0;

  logic [319:0] phy_data [SUBS];
  logic [9:0] phy_valid [SUBS];

  logic host_valid;
  logic host_ready = 1'b0;
  logic [511:0] host_data;
  logic [7:0] host_status;
  logic [11:0] host_tag;

  logic rd_valid [SUBS];
  logic rd_ready [SUBS];
  logic rt_ready [SUBS];
  logic done_valid [SUBS];
  logic [11:0] done_tag [SUBS];

  logic sch_cmd_valid;
  logic sch_cmd_ready = 1'b0;
  logic [1:0] sch_cmd_op;
  logic sch_cmd_sub;
  logic [11:0] sch_cmd_tag;
  logic [33:0] sch_cmd_addr;
  logic [639:0] sch_cmd_data;

  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [31:0] scan_out;

  typedef struct {
    logic [1:0] kind;
    logic [11:0] tag;
    logic [33:0] addr;
    logic [639:0] burst;
    real latency_ns;
    longint not_before;
  } read_t;

  read_t offer [SUBS];
  bit offer_on [SUBS];
  bit offer_on_q [SUBS];
  logic [1:0] offer_kind_q [SUBS];
  logic [11:0] offer_tag_q [SUBS];
  logic [33:0] offer_addr_q [SUBS];

  for (genvar s = 0; s < SUBS; s++) begin : g_offer
    assign rd_valid[s] = offer_on_q[s] && (offer_kind_q[s] == KIND_RETRY ? rt_ready[s] : rd_ready[s]);
  end

  rrb dut (
    .ck_core        (ck_core),
    .core_rst_n     (core_rst_n),
    .rdclk_a        (rdclk_a),
    .rdclk_a_rst_n  (rdclk_a_rst_n),
    .phy_a_data     (phy_data[0]),
    .phy_a_valid    (phy_valid[0]),
    .rdclk_b        (rdclk_b),
    .rdclk_b_rst_n  (rdclk_b_rst_n),
    .phy_b_data     (phy_data[1]),
    .phy_b_valid    (phy_valid[1]),
    .host_valid     (host_valid),
    .host_ready     (host_ready),
    .host_data      (host_data),
    .host_status    (host_status),
    .host_tag       (host_tag),
    .sch_a_rd_valid (rd_valid[0]),
    .sch_a_rd_ready (rd_ready[0]),
    .sch_a_rt_ready (rt_ready[0]),
    .sch_a_rd_tag   (offer_tag_q[0]),
    .sch_a_rd_addr  (offer_addr_q[0]),
    .sch_a_rd_kind  (offer_kind_q[0]),
    .sch_a_done     (done_valid[0]),
    .sch_a_done_tag (done_tag[0]),
    .sch_b_rd_valid (rd_valid[1]),
    .sch_b_rd_ready (rd_ready[1]),
    .sch_b_rt_ready (rt_ready[1]),
    .sch_b_rd_tag   (offer_tag_q[1]),
    .sch_b_rd_addr  (offer_addr_q[1]),
    .sch_b_rd_kind  (offer_kind_q[1]),
    .sch_b_done     (done_valid[1]),
    .sch_b_done_tag (done_tag[1]),
    .sch_cmd_valid  (sch_cmd_valid),
    .sch_cmd_ready  (sch_cmd_ready),
    .sch_cmd_op     (sch_cmd_op),
    .sch_cmd_sub    (sch_cmd_sub),
    .sch_cmd_tag    (sch_cmd_tag),
    .sch_cmd_addr   (sch_cmd_addr),
    .sch_cmd_data   (sch_cmd_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  initial begin
    wait (clocks_on);
    #0.137;
    forever #(core_ns / 2.0) ck_core = ~ck_core;
  end

  initial begin
    wait (clocks_on);
    #0.41;
    forever #(RDCLK_NS / 2.0) rdclk_a = ~rdclk_a;
  end

  initial begin
    wait (clocks_on);
    #0.97;
    forever #(RDCLK_NS / 2.0) rdclk_b = ~rdclk_b;
  end

  initial begin
    wait (clocks_on);
    #1.71;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------
  // Failures

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t cycle %0d %s: %s", $realtime, cycle, test_name, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Line contents and error masks

  function automatic logic [511:0] content(input int sub, input logic [33:0] addr);
    return line_code::line_hash(32'h0ade_5eed, sub[0], addr);
  endfunction

  function automatic logic [639:0] clean_burst(input int sub, input logic [33:0] addr);
    return line_code::encode_line(content(sub, addr));
  endfunction

  function automatic logic [639:0] random_lanes(input logic [9:0] lanes_hit);
    logic [639:0] mask;
    mask = '0;
    for (int lane = 0; lane < 10; lane++)
      if (lanes_hit[lane])
        for (int k = 0; k < 8; k++)
          mask[64 * lane + 8 * k +: 8] = 8'($urandom_range(255, 1));
    return mask;
  endfunction

  // one device wrong in every codeword
  function automatic logic [639:0] corrected_burst(input int sub, input logic [33:0] addr,
                                                   input int lane);
    logic [639:0] burst;
    burst = clean_burst(sub, addr) ^ random_lanes(10'(1 << lane));
    if (line_code::decode_line(burst).outcome != CORRECTED)
      fail("bench: single-device burst does not decode as corrected");
    return burst;
  endfunction

  function automatic logic [639:0] uncorrectable_burst(input int sub, input logic [33:0] addr);
    logic [639:0] burst;
    int first;
    do begin
      first = $urandom_range(9);
      burst = clean_burst(sub, addr)
              ^ random_lanes(10'((1 << first) | (1 << ((first + 1 + $urandom_range(8)) % 10))));
    end while (line_code::decode_line(burst).outcome != UNCORRECTABLE);
    return burst;
  endfunction

  // ---------------------------------------------------------------------
  // DRAM and PHY: bursts return in push order, the first beat launched at
  // the first RDCLK edge at or after the push time plus the read's latency

  typedef struct {
    logic [639:0] burst;
    real ready_ns;
  } dram_t;

  dram_t dram [SUBS][$];
  real dram_last_ns [SUBS];
  bit beat1_due [SUBS];
  logic [639:0] beat_burst [SUBS];

  function automatic logic [319:0] beat_data(input logic [639:0] burst, input int beat);
    logic [319:0] data;
    for (int lane = 0; lane < 10; lane++)
      data[32 * lane +: 32] = burst[64 * lane + 32 * beat +: 32];
    return data;
  endfunction

  for (genvar s = 0; s < SUBS; s++) begin : g_phy
    wire rdclk = (s == 0) ? rdclk_a : rdclk_b;
    logic [319:0] next_data;
    logic [9:0] next_valid;

    initial begin
      phy_data[s] = '0;
      phy_valid[s] = '0;
      forever begin
        @(posedge rdclk);
        next_data = {10{32'hdead_0000 | 32'(s)}};
        next_valid = '0;
        if (beat1_due[s]) begin
          next_data = beat_data(beat_burst[s], 1);
          next_valid = '1;
          beat1_due[s] = 0;
        end else if (dram[s].size() > 0 && dram[s][0].ready_ns <= $realtime) begin
          beat_burst[s] = dram[s].pop_front().burst;
          next_data = beat_data(beat_burst[s], 0);
          next_valid = '1;
          beat1_due[s] = 1;
        end
        #0.3;
        phy_data[s] = next_data;
        phy_valid[s] = next_valid;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Scheduler read ports. Retries go first, then scrub reads, then demand
  // reads, each no earlier than its not_before cycle.

  read_t retry_queue [SUBS][$];
  read_t scrub_queue [SUBS][$];
  read_t demand_queue [SUBS][$];
  longint retry_push_cycle [int];
  int pushes [SUBS];

  function automatic void dram_push(input int sub, input read_t read);
    dram_t entry;
    entry.burst = read.burst;
    entry.ready_ns = $realtime + read.latency_ns;
    if (entry.ready_ns < dram_last_ns[sub])
      entry.ready_ns = dram_last_ns[sub];
    dram_last_ns[sub] = entry.ready_ns;
    dram[sub].push_back(entry);
  endfunction

  function automatic void read_taken(input int sub);
    read_t read;
    read = offer[sub];
    dram_push(sub, read);
    pushes[sub]++;
    if (read.kind == KIND_RETRY && !retry_push_cycle.exists(int'(read.tag)))
      retry_push_cycle[int'(read.tag)] = cycle;
    offer_on[sub] = 0;
  endfunction

  function automatic void pick_offer(input int sub);
    if (offer_on[sub] && offer[sub].kind != KIND_RETRY && retry_queue[sub].size() > 0
        && retry_queue[sub][0].not_before <= cycle) begin
      if (offer[sub].kind == KIND_SCRUB)
        scrub_queue[sub].push_front(offer[sub]);
      else
        demand_queue[sub].push_front(offer[sub]);
      offer_on[sub] = 0;
    end
    if (offer_on[sub])
      return;
    if (retry_queue[sub].size() > 0 && retry_queue[sub][0].not_before <= cycle) begin
      offer[sub] = retry_queue[sub].pop_front();
      offer_on[sub] = 1;
    end else if (scrub_queue[sub].size() > 0 && scrub_queue[sub][0].not_before <= cycle) begin
      offer[sub] = scrub_queue[sub].pop_front();
      offer_on[sub] = 1;
    end else if (demand_queue[sub].size() > 0 && demand_queue[sub][0].not_before <= cycle) begin
      offer[sub] = demand_queue[sub].pop_front();
      offer_on[sub] = 1;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Expected lines

  typedef struct {
    int sub;
    logic [33:0] addr;
    logic [7:0] status;
    bit answered;
    bit done;
    longint taken;
  } line_t;

  line_t lines [int];
  int host_order [SUBS][$];
  int next_tag = 16;
  int lines_taken = 0;
  int corrected_lines = 0;

  real read_latency_ns = 20.0;
  int retry_delay = 20;
  longint retry_hold_until = 0;

  function automatic int new_tag();
    next_tag++;
    return next_tag - 1;
  endfunction

  function automatic read_t demand(input int sub, input int tag, input logic [33:0] addr,
                                   input logic [639:0] burst, input logic [7:0] status,
                                   input longint not_before);
    read_t read;
    line_t line;
    read.kind = KIND_DEMAND;
    read.tag = 12'(tag);
    read.addr = addr;
    read.burst = burst;
    read.latency_ns = read_latency_ns;
    read.not_before = not_before;
    line.sub = sub;
    line.addr = addr;
    line.status = status_byte(sub[0], int'(status[7:6]), status[5:0]);
    line.answered = 0;
    line.done = 0;
    line.taken = -1;
    lines[tag] = line;
    return read;
  endfunction

  function automatic void queue_demand(input int sub, input int tag, input logic [33:0] addr,
                                       input logic [639:0] burst, input logic [7:0] status,
                                       input longint not_before);
    demand_queue[sub].push_back(demand(sub, tag, addr, burst, status, not_before));
  endfunction

  function automatic void host_take();
    int tag;
    tag = int'(host_tag);
    lines_taken++;
    if (!lines.exists(tag)) begin
      fail($sformatf("host line with tag %0h, which was never pushed", tag));
      return;
    end
    if (lines[tag].answered) begin
      fail($sformatf("tag %0h delivered twice", tag));
      return;
    end
    lines[tag].answered = 1;
    lines[tag].taken = cycle;
    host_order[lines[tag].sub].push_back(tag);
    if (host_status !== lines[tag].status)
      fail($sformatf("tag %0h: host_status %02h, expected %02h", tag, host_status, lines[tag].status));
    if (host_data !== content(lines[tag].sub, lines[tag].addr))
      fail($sformatf("tag %0h: host_data is not the line of address %0h", tag, lines[tag].addr));
  endfunction

  function automatic void done_take(input int sub, input int tag);
    if (!lines.exists(tag) || !lines[tag].answered)
      fail($sformatf("sch done of tag %0h on %0d before the host took it", tag, sub));
    else if (lines[tag].sub != sub)
      fail($sformatf("sch done of tag %0h on the wrong subchannel", tag));
    else if (lines[tag].done)
      fail($sformatf("sch done of tag %0h twice", tag));
    else
      lines[tag].done = 1;
  endfunction

  function automatic bit all_answered();
    foreach (lines[tag])
      if (!lines[tag].done)
        return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------
  // Scheduler commands

  typedef struct {
    logic [1:0] op;
    logic sub;
    logic [11:0] tag;
    logic [33:0] addr;
    logic [639:0] data;
    longint cycle;
  } command_t;

  command_t commands [$];
  longint reissue_shown [int];
  int reissues_taken = 0;
  bit scrub_busy [4];
  logic scrub_sub [4];
  logic [33:0] scrub_addr [4];
  int scrub_expect [4];
  logic [639:0] scrub_burst [logic [34:0]];
  real scrub_latency_ns = 20.0;
  int cmd_ready_period = 1;
  bit host_ready_set = 0;
  bit cmd_fresh = 1;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_WRITE = 1;
  localparam int EXPECT_DONE = 2;

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_REISSUE: return "reissue";
      OP_SCRUB_READ: return "scrub read";
      OP_SCRUB_WRITE: return "scrub write";
      default: return "scrub done";
    endcase
  endfunction

  function automatic string command_text(input command_t command);
    return $sformatf("%s %s tag %0h", op_name(command.op), command.sub ? "B" : "A", command.tag);
  endfunction

  function automatic void command_take();
    command_t command;
    read_t read;
    int id;
    logic [34:0] key;
    command.op = sch_cmd_op;
    command.sub = sch_cmd_sub;
    command.tag = sch_cmd_tag;
    command.addr = sch_cmd_addr;
    command.data = sch_cmd_data;
    command.cycle = cycle;
    commands.push_back(command);
    key = {sch_cmd_sub, sch_cmd_addr};
    if (sch_cmd_op != OP_SCRUB_WRITE && sch_cmd_data !== '0)
      fail($sformatf("%s carries non-zero data", op_name(sch_cmd_op)));

    case (sch_cmd_op)
      OP_REISSUE: begin
        reissues_taken++;
        if (!lines.exists(int'(sch_cmd_tag)) || lines[int'(sch_cmd_tag)].answered
            || lines[int'(sch_cmd_tag)].addr != sch_cmd_addr
            || lines[int'(sch_cmd_tag)].sub != int'(sch_cmd_sub)) begin
          fail($sformatf("reissue of tag %0h, which has no such read waiting", sch_cmd_tag));
          return;
        end
        read.kind = KIND_RETRY;
        read.tag = sch_cmd_tag;
        read.addr = sch_cmd_addr;
        read.burst = clean_burst(int'(sch_cmd_sub), sch_cmd_addr);
        read.latency_ns = read_latency_ns;
        read.not_before = cycle + retry_delay;
        if (read.not_before < retry_hold_until)
          read.not_before = retry_hold_until;
        retry_queue[int'(sch_cmd_sub)].push_back(read);
      end
      OP_SCRUB_READ: begin
        id = int'(sch_cmd_tag);
        if (id > 3 || scrub_busy[id]) begin
          fail($sformatf("scrub read with id %0d, which is out of range or busy", id));
          return;
        end
        scrub_busy[id] = 1;
        scrub_sub[id] = sch_cmd_sub;
        scrub_addr[id] = sch_cmd_addr;
        read.kind = KIND_SCRUB;
        read.tag = sch_cmd_tag;
        read.addr = sch_cmd_addr;
        if (scrub_burst.exists(key)) begin
          read.burst = scrub_burst[key];
          scrub_expect[id] = line_code::decode_line(read.burst).outcome == CORRECTED ? EXPECT_WRITE
                                                                                   : EXPECT_DONE;
        end else begin
          read.burst = clean_burst(int'(sch_cmd_sub), sch_cmd_addr);
          scrub_expect[id] = EXPECT_DONE;
        end
        read.latency_ns = scrub_latency_ns;
        read.not_before = cycle;
        scrub_queue[int'(sch_cmd_sub)].push_back(read);
      end
      default: begin
        id = int'(sch_cmd_tag);
        if (id > 3 || !scrub_busy[id]) begin
          fail($sformatf("%s of scrub id %0d, which is not outstanding", op_name(sch_cmd_op), id));
          return;
        end
        if (scrub_sub[id] != sch_cmd_sub || scrub_addr[id] != sch_cmd_addr)
          fail($sformatf("%s of scrub id %0d names the wrong line", op_name(sch_cmd_op), id));
        if (scrub_expect[id] == EXPECT_WRITE && sch_cmd_op != OP_SCRUB_WRITE)
          fail($sformatf("scrub id %0d: scrub done where its corrected return needs a write", id));
        if (scrub_expect[id] == EXPECT_DONE && sch_cmd_op != OP_SCRUB_DONE)
          fail($sformatf("scrub id %0d: scrub write where scrub done is due", id));
        if (sch_cmd_op == OP_SCRUB_WRITE
            && sch_cmd_data !== clean_burst(int'(sch_cmd_sub), sch_cmd_addr))
          fail($sformatf("scrub write of id %0d carries the wrong codeword", id));
        scrub_busy[id] = 0;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Core-clock monitors and drivers

  bit monitors_on = 0;
  bit host_hold = 0;
  bit host_fresh = 1;
  longint presented [int];
  logic [511:0] held_data;
  logic [7:0] held_status;
  logic [11:0] held_tag;
  bit cmd_hold = 0;
  logic [1:0] held_op;
  logic [11:0] held_cmd_tag;

  always @(posedge ck_core) begin
    cycle++;
    if (monitors_on) begin
      if (host_hold && (host_valid !== 1'b1 || host_data !== held_data || host_status !== held_status
                        || host_tag !== held_tag))
        fail("host output changed while host_ready was low");
      if (host_valid === 1'b1 && host_fresh && !presented.exists(int'(host_tag)))
        presented[int'(host_tag)] = cycle - 1;
      if (host_valid === 1'b1 && host_ready)
        host_take();
      host_fresh = host_valid !== 1'b1 || host_ready;
      host_hold = host_valid === 1'b1 && !host_ready;
      held_data = host_data;
      held_status = host_status;
      held_tag = host_tag;
      for (int s = 0; s < SUBS; s++)
        if (done_valid[s] === 1'b1)
          done_take(s, int'(done_tag[s]));

      // The register was loaded at the previous edge when it shows a new command.
      if (cmd_hold && (sch_cmd_valid !== 1'b1 || sch_cmd_op !== held_op || sch_cmd_tag !== held_cmd_tag))
        fail("sch_cmd changed while sch_cmd_ready was low");
      if (sch_cmd_valid === 1'b1 && cmd_fresh && sch_cmd_op == OP_REISSUE
          && !reissue_shown.exists(int'(sch_cmd_tag)))
        reissue_shown[int'(sch_cmd_tag)] = cycle - 1;
      if (sch_cmd_valid === 1'b1 && sch_cmd_ready)
        command_take();
      cmd_hold = sch_cmd_valid === 1'b1 && !sch_cmd_ready;
      cmd_fresh = sch_cmd_valid !== 1'b1 || sch_cmd_ready;
      held_op = sch_cmd_op;
      held_cmd_tag = sch_cmd_tag;

      for (int s = 0; s < SUBS; s++)
        if (offer_on_q[s] && rd_valid[s] === 1'b1)
          read_taken(s);
    end

    for (int s = 0; s < SUBS; s++) begin
      pick_offer(s);
      offer_on_q[s] <= offer_on[s];
      offer_kind_q[s] <= offer[s].kind;
      offer_tag_q[s] <= offer[s].tag;
      offer_addr_q[s] <= offer[s].addr;
    end
    host_ready <= host_ready_set;
    if (cmd_ready_period == 0)
      sch_cmd_ready <= 1'b0;
    else
      sch_cmd_ready <= (cycle % cmd_ready_period) == 0;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge ck_core);
  endtask

  task automatic wait_answered(input string step, input int limit = 6000);
    int waited;
    waited = 0;
    while (!all_answered() && waited < limit) begin
      @(posedge ck_core);
      waited++;
    end
    if (!all_answered()) begin
      foreach (lines[tag])
        if (!lines[tag].done)
          fail($sformatf("%s: tag %0h of line %0h not answered in %0d cycles (host %0d)", step,
                         tag, lines[tag].addr, limit, lines[tag].answered));
      finish_run();
    end
  endtask

  task automatic wait_scrubs_idle(input string step, input int limit = 3000);
    int waited;
    waited = 0;
    while ((scrub_busy[0] || scrub_busy[1] || scrub_busy[2] || scrub_busy[3]) && waited < limit) begin
      @(posedge ck_core);
      waited++;
    end
    for (int id = 0; id < 4; id++)
      if (scrub_busy[id])
        fail($sformatf("%s: scrub id %0d never completed", step, id));
  endtask

  task automatic wait_ports_open(input int limit = 3000);
    int waited;
    waited = 0;
    while (!(rd_ready[0] === 1'b1 && rd_ready[1] === 1'b1) && waited < limit) begin
      @(posedge ck_core);
      waited++;
    end
    if (waited >= limit) begin
      fail("read ports did not open");
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------
  // Register ring

  logic [47:0] ring_send [$];

  always @(posedge ring_clk) begin
    if (ring_send.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_send.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    int waited;
    ring_send.push_back({1'b0, write, 6'd0, address, write ? data : 32'd0});
    waited = 0;
    result = 'x;
    while (waited < 100) begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1 && ring_out_data[47] && ring_out_data[46] == write
          && ring_out_data[39:32] == address) begin
        result = ring_out_data[31:0];
        break;
      end
    end
    if (waited >= 100)
      fail($sformatf("no ring response for register %02h", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1, address, data, ignored);
  endtask

  task automatic ring_expect(input logic [7:0] address, input int expected, input string name);
    logic [31:0] value;
    ring_access(0, address, 32'd0, value);
    $display("%s %s %0d", test_name, name, value[15:0]);
    if (value[15:0] !== 16'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, value[15:0], expected));
  endtask

  // ---------------------------------------------------------------------
  // Release walk

  // The second head's reissue may show on sch_cmd at most held + C cycles
  // after the first retry is pushed. C is the retry's own return latency,
  // from its push to its line on host_valid (cycle 9, six cycles after the
  // tracker acts in cycle 3), plus four cycles for passing the chain on to
  // the second head and loading its reissue into sch_cmd. Measuring the
  // latency in the run keeps the RDCLK phase and the decoder depth out of
  // the bound, so only the walk's own rate is judged.
  localparam int PASS_ON_CYCLES = 4;

  function automatic longint slot_cycle(input longint start, input int slot);
    return start + longint'($ceil(real'(slot) * LINE_NS / core_ns));
  endfunction

  task automatic release_sweep(input int held, input logic [33:0] addr);
    int head;
    int second;
    int tags [$];
    longint start;
    int measured;
    int return_latency;
    int margin;
    start = cycle + 4;
    head = new_tag();
    tags.push_back(head);
    queue_demand(0, head, addr, uncorrectable_burst(0, addr), 8'h40, slot_cycle(start, 0));
    for (int i = 1; i <= held; i++) begin
      tags.push_back(new_tag());
      queue_demand(0, tags[i], addr, clean_burst(0, addr), 8'h00, slot_cycle(start, i));
    end
    second = new_tag();
    tags.push_back(second);
    queue_demand(0, second, addr, uncorrectable_burst(0, addr), 8'h40, slot_cycle(start, held + 1));

    // the head's retry follows the last demand read, so every line is held
    retry_hold_until = slot_cycle(start, held + 2);
    wait_answered($sformatf("release walk with %0d held", held));
    retry_hold_until = 0;

    foreach (tags[i])
      if (host_order[0].size() <= i || host_order[0][i] != tags[i]) begin
        fail($sformatf("%0d held: line %0d of the chain (tag %0h) left out of order", held, i,
                       tags[i]));
        break;
      end
    host_order[0].delete();

    if (!retry_push_cycle.exists(head) || !presented.exists(head) || !reissue_shown.exists(second)) begin
      fail($sformatf("%0d held: the head's retry or the second head's reissue never came", held));
      return;
    end
    return_latency = int'(presented[head] - retry_push_cycle[head]);
    margin = return_latency + PASS_ON_CYCLES;
    measured = int'(reissue_shown[second] - retry_push_cycle[head]);
    $display("release_walk: %0d held lines, second reissue %0d cycles after the first retry push, bound %0d (C %0d = retry return %0d + %0d)",
             held, measured, held + margin, margin, return_latency, PASS_ON_CYCLES);
    if (measured > held + margin)
      fail($sformatf("%0d held lines took %0d cycles from the retry push to the next head's reissue, above %0d: the walk releases less than one held line per cycle",
                     held, measured, held + margin));
  endtask

  task automatic run_release_walk();
    int held_counts [4] = '{1, 4, 12, 24};
    int stream [$];
    int count;
    int window;
    longint start;
    logic [33:0] addr;
    real interval;
    real phy_interval;

    host_ready_set = 1;
    cmd_ready_period = 1;
    read_latency_ns = 20.0;
    retry_delay = 20;
    wait_ports_open();

    foreach (held_counts[i]) begin
      release_sweep(held_counts[i], {3'd1, 31'(32'h4000 + 64 * i)});
      wait_cycles(40);
    end

    // a long stream of one line, measured over its last half
    count = 320;
    window = 160;
    addr = {3'd2, 31'h0000_7a40};
    start = cycle + 4;
    for (int i = 0; i < count; i++) begin
      stream.push_back(new_tag());
      if (i == 0)
        queue_demand(0, stream[i], addr, uncorrectable_burst(0, addr), 8'h40, slot_cycle(start, i));
      else
        queue_demand(0, stream[i], addr, clean_burst(0, addr), 8'h00, slot_cycle(start, i));
    end
    wait_answered("stream", 8000);
    foreach (stream[i])
      if (host_order[0].size() <= i || host_order[0][i] != stream[i]) begin
        fail($sformatf("stream: line %0d (tag %0h) left out of order", i, stream[i]));
        break;
      end
    interval = real'(lines[stream[count - 1]].taken - lines[stream[count - window]].taken)
               / real'(window - 1);
    phy_interval = LINE_NS / core_ns;
    $display("release_walk: line interval A %0.3f cycles over the last %0d of %0d lines, PHY rate %0.3f",
             interval, window, count, phy_interval);
    if (interval > phy_interval * 1.01)
      fail($sformatf("line interval on A %0.3f cycles after the chain should have drained, PHY rate %0.3f",
                     interval, phy_interval));
    ring_expect(REG_REISSUES, reissues_taken, "REISSUES");
    ring_expect(REG_DROPPED_A, 0, "DROPPED_A");
  endtask

  // ---------------------------------------------------------------------
  // sch_cmd order

  // Expected commands in groups: the commands taken from the first index
  // must match the groups in turn, in any order within a group. A tag of -1
  // matches any tag.
  typedef struct {
    int group;
    logic [1:0] op;
    int sub;
    int tag;
  } pattern_t;

  function automatic pattern_t pattern(input int group, input logic [1:0] op, input int sub,
                                       input int tag);
    pattern_t item;
    item.group = group;
    item.op = op;
    item.sub = sub;
    item.tag = tag;
    return item;
  endfunction

  function automatic string pattern_text(input pattern_t item);
    return $sformatf("%s %s tag %s", op_name(item.op), item.sub ? "B" : "A",
                     item.tag < 0 ? "any" : $sformatf("%0h", item.tag));
  endfunction

  function automatic bit fits(input pattern_t item, input command_t command);
    return command.op == item.op && int'(command.sub) == item.sub
           && (item.tag < 0 || int'(command.tag) == item.tag);
  endfunction

  function automatic void expect_commands(input string step, input int first,
                                          input pattern_t patterns [$]);
    string seen;
    string expected;
    int index;
    int group;
    bit used [$];
    seen = "";
    expected = "";
    for (int i = 0; i < patterns.size(); i++)
      expected = {expected, i == 0 ? "" : (patterns[i].group != patterns[i - 1].group ? " | " : ", "),
                  pattern_text(patterns[i])};
    for (int i = first; i < commands.size() && i < first + patterns.size(); i++)
      seen = {seen, i == first ? "" : ", ", command_text(commands[i])};
    $display("cmd_order %s: taken    %s", step, seen);
    $display("cmd_order %s: expected %s", step, expected);
    foreach (patterns[i])
      used.push_back(0);
    index = first;
    for (int i = 0; i < patterns.size(); i++) begin
      bit found;
      found = 0;
      group = patterns[i].group;
      if (index < commands.size())
        foreach (patterns[j])
          if (!found && !used[j] && patterns[j].group == group && fits(patterns[j], commands[index])) begin
            used[j] = 1;
            found = 1;
          end
      if (!found) begin
        fail($sformatf("%s: command %0d on sch_cmd is %s, out of the order reissues, then scrub writes and dones, then scrub reads",
                       step, index - first,
                       index < commands.size() ? command_text(commands[index]) : "missing"));
        return;
      end
      index++;
    end
  endfunction

  function automatic int scrub_id_of(input int sub, input logic [33:0] addr);
    for (int id = 0; id < 4; id++)
      if (scrub_busy[id] && scrub_sub[id] == sub[0] && scrub_addr[id] == addr)
        return id;
    return -1;
  endfunction

  task automatic wait_until_sch_cmd(input string step, input int count, input int limit = 2000);
    int waited;
    waited = 0;
    while (commands.size() < count && waited < limit) begin
      @(posedge ck_core);
      waited++;
    end
    if (commands.size() < count)
      fail($sformatf("%s: only %0d commands on sch_cmd, %0d expected", step, commands.size(), count));
  endtask

  // Case (a): with sch_cmd_ready low, a scrub done waits in the register, a
  // scrub write, two scrub reads and three reissues wait behind it.
  task automatic order_case_a(input int ready_period, input int base);
    logic [33:0] scrub_line [2];
    logic [33:0] line;
    int first;
    int id_done;
    int id_write;
    int unc [3];
    string step;
    step = $sformatf("case (a), sch_cmd_ready every %0d cycles", ready_period);
    read_latency_ns = 20.0;
    scrub_latency_ns = 20.0;
    cmd_ready_period = 1;

    // two corrected demand reads on A give the two scrub reads, taken and pushed
    first = commands.size();
    for (int i = 0; i < 2; i++) begin
      scrub_line[i] = {3'd3, 31'(base + 16 * i)};
      if (i == 0)
        scrub_burst[{1'b0, scrub_line[i]}] = clean_burst(0, scrub_line[i]);
      else
        scrub_burst[{1'b0, scrub_line[i]}] = corrected_burst(0, scrub_line[i], 3 + i);
      queue_demand(0, new_tag(), scrub_line[i], corrected_burst(0, scrub_line[i], i), 8'h02,
                   cycle + 1 + 4 * i);
    end
    wait_until_sch_cmd(step, first + 2);
    cmd_ready_period = 0;
    id_done = scrub_id_of(0, scrub_line[0]);
    id_write = scrub_id_of(0, scrub_line[1]);

    // wait for the done to load and the write to become pending
    wait_cycles(80);
    if (!(sch_cmd_valid === 1'b1 && sch_cmd_op == OP_SCRUB_DONE))
      fail($sformatf("%s: the first scrub's done is not waiting in the sch_cmd register", step));

    // two more scrub reads, one from each subchannel
    for (int s = 0; s < SUBS; s++) begin
      line = {3'd4, 31'(base + 64 + s)};
      queue_demand(s, new_tag(), line, corrected_burst(s, line, 7), 8'h02, cycle + 1);
    end
    wait_cycles(60);

    // three uncorrectable demand reads, two on B and one on A
    for (int i = 0; i < 3; i++) begin
      line = {3'd5, 31'(base + 128 + i)};
      unc[i] = new_tag();
      queue_demand(i == 2 ? 0 : 1, unc[i], line, uncorrectable_burst(i == 2 ? 0 : 1, line), 8'h40,
                   cycle + 1 + 2 * i);
    end
    wait_cycles(300);

    first = commands.size();
    cmd_ready_period = ready_period;
    wait_until_sch_cmd(step, first + 7);
    expect_commands(step, first, '{
      pattern(0, OP_SCRUB_DONE, 0, id_done),
      pattern(1, OP_REISSUE, 1, unc[0]),
      pattern(1, OP_REISSUE, 1, unc[1]),
      pattern(1, OP_REISSUE, 0, unc[2]),
      pattern(2, OP_SCRUB_WRITE, 0, id_write),
      pattern(3, OP_SCRUB_READ, 0, -1),
      pattern(3, OP_SCRUB_READ, 1, -1)});
    wait_answered(step);
    wait_scrubs_idle(step);
    cmd_ready_period = 1;
    wait_cycles(40);
  endtask

  // Case (b): scrub read S1 of B waits in the register and S2 of B behind
  // it. Scrub S0 of A, pushed earlier, then completes or is swept by an
  // abort of A, so its done must leave between S1 and S2.
  task automatic order_case_b(input bit by_abort, input int ready_period, input int base);
    logic [33:0] line;
    int first;
    int id_zero;
    string step;
    if (by_abort)
      step = $sformatf("case (b), S0 swept by an abort of A, sch_cmd_ready every %0d cycles", ready_period);
    else
      step = $sformatf("case (b), S0 completes, sch_cmd_ready every %0d cycles", ready_period);
    cmd_ready_period = 1;
    read_latency_ns = 20.0;

    first = commands.size();
    line = {3'd6, 31'(base)};
    scrub_latency_ns = by_abort ? 280.0 : 150.0;
    queue_demand(0, new_tag(), line, corrected_burst(0, line, 5), 8'h02, cycle + 1);
    wait_until_sch_cmd(step, first + 1);
    cmd_ready_period = 0;
    scrub_latency_ns = 20.0;
    id_zero = scrub_id_of(0, line);
    if (id_zero < 0)
      fail($sformatf("%s: scrub read S0 of A did not come", step));

    for (int i = 0; i < 2; i++) begin
      line = {3'd6, 31'(base + 16 + i)};
      queue_demand(1, new_tag(), line, corrected_burst(1, line, 2 + i), 8'h02, cycle + 1 + 4 * i);
    end
    wait_cycles(70);
    if (!(sch_cmd_valid === 1'b1 && sch_cmd_op == OP_SCRUB_READ && sch_cmd_sub == 1'b1))
      fail($sformatf("%s: scrub read S1 of B is not waiting in the sch_cmd register", step));

    if (by_abort) begin
      #0.29;
      rdclk_a_rst_n = 1'b0;
      #(16 * RDCLK_NS);
      rdclk_a_rst_n = 1'b1;
      wait_cycles(120);
    end else begin
      wait_cycles(240);
    end

    first = commands.size();
    cmd_ready_period = ready_period;
    wait_until_sch_cmd(step, first + 3);
    expect_commands(step, first, '{
      pattern(0, OP_SCRUB_READ, 1, -1),
      pattern(1, OP_SCRUB_DONE, 0, id_zero),
      pattern(2, OP_SCRUB_READ, 1, -1)});
    wait_answered(step);
    wait_scrubs_idle(step);
    cmd_ready_period = 1;
    wait_cycles(40);
  endtask

  task automatic run_cmd_order();
    host_ready_set = 1;
    cmd_ready_period = 1;
    ring_write(REG_CONTROL, 32'h1);
    ring_write(REG_THRESHOLD, 32'd255);
    wait_ports_open();
    order_case_a(1, 32'h1000);
    order_case_a(2, 32'h2000);
    order_case_a(3, 32'h3000);
    order_case_b(0, 1, 32'h4000);
    order_case_b(0, 2, 32'h5000);
    order_case_b(1, 1, 32'h6000);
    wait_cycles(400);
    ring_expect(REG_REISSUES, reissues_taken, "REISSUES");
    ring_expect(REG_DROPPED_A, 1, "DROPPED_A");
  endtask

  // ---------------------------------------------------------------------
  // Host drain

  // With scrubbing off, the staging backlog is the only source of host lines.
  task automatic run_host_drain();
    int per_sub = 200;
    int window = 200;
    logic [33:0] line;
    bit corrected;
    int waited;
    int drained;
    longint first_take;

    host_ready_set = 0;
    cmd_ready_period = 1;
    read_latency_ns = 20.0;
    ring_write(REG_CONTROL, 32'h0);
    wait_ports_open();
    for (int i = 0; i < per_sub; i++)
      for (int s = 0; s < SUBS; s++) begin
        line = {3'(i % 8), 31'(32'h9000 + 4 * i + s)};
        corrected = (i % 9) == 4;
        if (corrected) begin
          corrected_lines++;
          queue_demand(s, new_tag(), line, corrected_burst(s, line, i % 10), 8'h02, 0);
        end else
          queue_demand(s, new_tag(), line, clean_burst(s, line), 8'h00, 0);
      end

    // every burst in, then time for the last lines to reach staging
    waited = 0;
    while (waited < 4000 && (pushes[0] < per_sub || pushes[1] < per_sub || dram[0].size() > 0
                             || dram[1].size() > 0 || beat1_due[0] || beat1_due[1])) begin
      @(posedge ck_core);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("only %0d and %0d reads pushed with host_ready low", pushes[0], pushes[1]));
      finish_run();
    end
    wait_cycles(40);
    if (lines_taken != 0)
      fail("a line was taken with host_ready low");
    host_ready_set = 1;

    wait_answered("host drain");
    first_take = -1;
    foreach (lines[tag])
      if (first_take < 0 || lines[tag].taken < first_take)
        first_take = lines[tag].taken;
    drained = 0;
    foreach (lines[tag])
      if (lines[tag].taken < first_take + window)
        drained++;
    $display("drain lines %0d cycles %0d", drained, window);
    if (drained != window)
      fail($sformatf("host port drained %0d lines in %0d cycles from a staging backlog of %0d lines, below one line per cycle",
                     drained, window, 2 * per_sub));
    ring_expect(REG_CORRECTED, corrected_lines, "CORRECTED");
    ring_expect(REG_POISONED, 0, "POISONED");
  endtask

  // ---------------------------------------------------------------------
  // Run control

  initial begin
    watchdog_ns = 60000.0;
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "release_walk";
    if (!$value$plusargs("period_ns=%f", core_ns))
      core_ns = 0.666;
    void'($urandom(24));
    line_code::init();
    for (int s = 0; s < SUBS; s++) begin
      offer_on[s] = 0;
      offer_on_q[s] = 0;
      offer_kind_q[s] = KIND_DEMAND;
      offer_tag_q[s] = '0;
      offer_addr_q[s] = '0;
      dram_last_ns[s] = 0.0;
      beat1_due[s] = 0;
      pushes[s] = 0;
    end
    for (int id = 0; id < 4; id++) begin
      scrub_busy[id] = 0;
      scrub_expect[id] = EXPECT_NONE;
    end

    clocks_on = 1'b1;
    #(8 * RING_NS + 3.3);
    rdclk_a_rst_n = 1'b1;
    #0.71;
    rdclk_b_rst_n = 1'b1;
    #1.13;
    ring_rst_n = 1'b1;
    #0.37;
    core_rst_n = 1'b1;
    wait_cycles(4);
    monitors_on = 1;

    case (test_name)
      "release_walk": run_release_walk();
      "cmd_order": run_cmd_order();
      "host_drain": run_host_drain();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
