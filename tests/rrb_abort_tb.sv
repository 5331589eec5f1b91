// Maoming-RRB directed bench: subchannel abort, its start, cancelled reissues and a full tracker
`timescale 1ns/1ps

module rrb_abort_tb;
  import rrb_tb_pkg::*;

  localparam int FIRST_TAG = 32;
  localparam real RDCLK_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real LAUNCH_NS = 0.3;
  localparam real RETURN_LATENCY_NS = 15.0;

  string test_name;
  real core_period_ns;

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
  bit clocks_started = 0;

  logic [319:0] phy_data [2];
  logic [9:0] phy_valid [2];

  logic host_valid;
  logic host_ready = 1'b1;
  logic [511:0] host_data;
  logic [7:0] host_status;
  logic [11:0] host_tag;

  logic rd_valid [2];
  logic rd_ready [2];
  logic rt_ready [2];
  logic done_valid [2];
  logic [11:0] done_tag [2];

  logic sch_cmd_valid;
  logic sch_cmd_ready = 1'b1;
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

  bit offer_active [2];
  logic [1:0] offer_kind [2];
  logic [11:0] offer_tag [2];
  logic [33:0] offer_addr [2];
  bit offer_active_q [2];
  logic [1:0] offer_kind_q [2];
  logic [11:0] offer_tag_q [2];
  logic [33:0] offer_addr_q [2];

  // a read of one kind is never shown while only the other ready is high
  for (genvar s = 0; s < 2; s++) begin : g_offer
    assign rd_valid[s] = offer_active_q[s]
                         && !(offer_kind_q[s] == KIND_RETRY ? (rd_ready[s] && !rt_ready[s])
                                                            : (rt_ready[s] && !rd_ready[s]));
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

  // ---------------------------------------------------------------------
  // Failures

  int errors = 0;

  // The simulator stops at the first $error, so misses are listed first and
  // $error is called once, at the end of the run.
  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Clocks

  localparam real CORE_START_NS = 0.137;

  real rdclk_offset_ns [2] = '{0.291, 0.853};
  real rdclk_stretch_ns [2] = '{0.0, 0.0};

  initial begin
    wait (clocks_started);
    #(CORE_START_NS);
    forever begin
      #(core_period_ns / 2.0);
      ck_core = ~ck_core;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_rdclk
    real half_ns;
    initial begin
      wait (clocks_started);
      #(rdclk_offset_ns[s]);
      forever begin
        half_ns = RDCLK_PERIOD_NS / 2.0 + rdclk_stretch_ns[s];
        rdclk_stretch_ns[s] = 0.0;
        #(half_ns);
        if (s == 0)
          rdclk_a = ~rdclk_a;
        else
          rdclk_b = ~rdclk_b;
      end
    end
  end

  // Lengthens one low phase of RDCLK so that its next rising edge comes
  // offset_ns after a rising edge of CK_CORE. Returns just after the rising
  // edge before it.
  task automatic align_rdclk(input int sub, input real offset_ns);
    real base_ns;
    real first_rise_ns;
    int periods;
    if (sub == 0)
      @(posedge rdclk_a);
    else
      @(posedge rdclk_b);
    base_ns = $realtime + RDCLK_PERIOD_NS;
    first_rise_ns = CORE_START_NS + core_period_ns / 2.0;
    periods = int'($ceil((base_ns - first_rise_ns - offset_ns) / core_period_ns));
    rdclk_stretch_ns[sub] = first_rise_ns + offset_ns + periods * core_period_ns - base_ns;
  endtask

  initial begin
    wait (clocks_started);
    #1.71;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------
  // Lines and bursts

  logic [31:0] content_seed = 32'h1d2c_3b4a;

  function automatic logic [511:0] content(input int sub, input logic [33:0] addr);
    return line_code::line_hash(content_seed, sub[0], addr);
  endfunction

  function automatic logic [639:0] device_error(input int lane, input int salt);
    logic [639:0] mask;
    mask = '0;
    for (int k = 0; k < codewords; k++)
      mask[64 * lane + 8 * k +: 8] = 8'(1 + ((salt * 37 + k * 11) % 255));
    return mask;
  endfunction

  typedef struct {
    logic [1:0] kind;
    logic [11:0] tag;
    logic [33:0] addr;
    logic [639:0] burst;
    logic [9:0] valid0;
    logic [9:0] valid1;
    bit idle_before;
  } read_t;

  typedef struct {
    logic [639:0] burst;
    logic [9:0] valid0;
    logic [9:0] valid1;
    bit idle_before;
    real ready_ns;
  } burst_t;

  int next_tag = FIRST_TAG;

  function automatic read_t demand(input int sub, input logic [33:0] addr);
    read_t read;
    read.kind = KIND_DEMAND;
    read.tag = 12'(next_tag);
    next_tag = (next_tag == 4095) ? FIRST_TAG : next_tag + 1;
    read.addr = addr;
    read.burst = line_code::encode_line(content(sub, addr));
    read.valid0 = '1;
    read.valid1 = '1;
    read.idle_before = 0;
    return read;
  endfunction

  function automatic read_t corrected_read(input int sub, input logic [33:0] addr, input int lane);
    read_t read;
    read = demand(sub, addr);
    read.burst ^= device_error(lane, int'(read.tag));
    return read;
  endfunction

  function automatic read_t uncorrectable_read(input int sub, input logic [33:0] addr);
    read_t read;
    read = demand(sub, addr);
    read.burst ^= device_error(2, int'(read.tag)) ^ device_error(6, int'(read.tag) + 5);
    return read;
  endfunction

  // a lone beat followed by an idle cycle
  function automatic read_t lone_beat_read(input int sub, input logic [33:0] addr);
    read_t read;
    read = demand(sub, addr);
    read.valid1 = '0;
    return read;
  endfunction

  // five valids high in the first beat
  function automatic read_t count_error_read(input int sub, input logic [33:0] addr);
    read_t read;
    read = demand(sub, addr);
    read.valid0 = 10'b1100101001;
    return read;
  endfunction

  // ---------------------------------------------------------------------
  // PHY: bursts launched after the rising edge, in push order. While
  // phy_hold is set the returns wait, and on release they go back to back.

  burst_t phy_queue [2][$];
  bit phy_hold [2];
  bit phy_busy [2];
  int bursts_sent [2];

  function automatic logic [319:0] beat_data(input logic [639:0] burst, input int beat);
    logic [319:0] data;
    for (int lane = 0; lane < lanes; lane++)
      data[32 * lane +: 32] = burst[64 * lane + 32 * beat +: 32];
    return data;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_phy
    wire rdclk = (s == 0) ? rdclk_a : rdclk_b;
    burst_t current;
    bit second_beat;
    bit idle_served;
    logic [319:0] next_data;
    logic [9:0] next_valid;

    initial begin
      phy_data[s] = '0;
      phy_valid[s] = '0;
      second_beat = 0;
      idle_served = 0;
      forever begin
        @(posedge rdclk);
        next_data = {10{32'hdead_0000 | 32'(bursts_sent[s])}};
        next_valid = '0;
        if (second_beat) begin
          next_data = beat_data(current.burst, 1);
          next_valid = current.valid1;
          second_beat = 0;
          phy_busy[s] = 0;
        end else if (!phy_hold[s] && phy_queue[s].size() > 0 && phy_queue[s][0].ready_ns <= $realtime) begin
          if (phy_queue[s][0].idle_before && !idle_served) begin
            idle_served = 1;
          end else begin
            idle_served = 0;
            current = phy_queue[s].pop_front();
            bursts_sent[s]++;
            next_data = beat_data(current.burst, 0);
            next_valid = current.valid0;
            second_beat = 1;
            phy_busy[s] = 1;
          end
        end
        #(LAUNCH_NS);
        phy_data[s] = next_data;
        phy_valid[s] = next_valid;
      end
    end
  end

  function automatic bit phy_quiet(input int sub);
    return phy_queue[sub].size() == 0 && !phy_busy[sub];
  endfunction

  // ---------------------------------------------------------------------
  // Scheduler read ports: reads are offered in order, and each taken read
  // queues its burst in the PHY model.

  read_t to_push [2][$];
  int pushed [2];
  longint cycle = 0;

  always @(posedge ck_core) begin
    burst_t entry;
    cycle++;
    for (int s = 0; s < 2; s++) begin
      if (offer_active[s] && rd_valid[s] === 1'b1
          && (offer_kind[s] == KIND_RETRY ? rt_ready[s] : rd_ready[s]) === 1'b1) begin
        entry.burst = to_push[s][0].burst;
        entry.valid0 = to_push[s][0].valid0;
        entry.valid1 = to_push[s][0].valid1;
        entry.idle_before = to_push[s][0].idle_before;
        entry.ready_ns = $realtime + RETURN_LATENCY_NS;
        phy_queue[s].push_back(entry);
        void'(to_push[s].pop_front());
        pushed[s]++;
        offer_active[s] = 0;
      end
      if (!offer_active[s] && to_push[s].size() > 0) begin
        offer_active[s] = 1;
        offer_kind[s] = to_push[s][0].kind;
        offer_tag[s] = to_push[s][0].tag;
        offer_addr[s] = to_push[s][0].addr;
      end
    end
  end

  // Inputs change half a cycle away from the edges that sample them, because
  // a gated clock edge in the design comes a step later than its root.
  always @(negedge ck_core)
    for (int s = 0; s < 2; s++) begin
      offer_active_q[s] = offer_active[s];
      offer_kind_q[s] = offer_kind[s];
      offer_tag_q[s] = offer_tag[s];
      offer_addr_q[s] = offer_addr[s];
    end

  task automatic push_read(input int sub, input read_t read);
    to_push[sub].push_back(read);
  endtask

  task automatic wait_pushed(input int sub, input string step, input int limit = 2000);
    int waited;
    waited = 0;
    while ((to_push[sub].size() > 0 || offer_active[sub]) && waited < limit) begin
      @(posedge ck_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: subchannel %0d did not take its reads in %0d cycles", step, sub, limit));
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------
  // Host, done and sch_cmd monitors

  typedef struct {
    logic [11:0] tag;
    logic [7:0] status;
    logic [511:0] data;
    longint cycle;
  } answer_t;

  typedef struct {
    logic [1:0] op;
    logic sub;
    logic [11:0] tag;
    logic [33:0] addr;
    longint shown;
    longint taken;
  } command_t;

  answer_t answers [$];
  longint done_cycle [2][int];
  int done_twice = 0;
  command_t commands [$];
  bit cmd_was_valid = 0;
  longint cmd_shown = 0;

  always @(posedge ck_core) begin
    answer_t answer;
    command_t command;
    if (core_rst_n) begin
      if (host_valid === 1'b1 && host_ready) begin
        answer.tag = host_tag;
        answer.status = host_status;
        answer.data = host_data;
        answer.cycle = cycle;
        answers.push_back(answer);
      end
      for (int s = 0; s < 2; s++)
        if (done_valid[s] === 1'b1) begin
          if (done_cycle[s].exists(int'(done_tag[s])))
            done_twice++;
          done_cycle[s][int'(done_tag[s])] = cycle;
        end
      if (sch_cmd_valid === 1'b1 && !cmd_was_valid)
        cmd_shown = cycle;
      if (sch_cmd_valid === 1'b1 && sch_cmd_ready) begin
        command.op = sch_cmd_op;
        command.sub = sch_cmd_sub;
        command.tag = sch_cmd_tag;
        command.addr = sch_cmd_addr;
        command.shown = cmd_shown;
        command.taken = cycle;
        commands.push_back(command);
      end
      cmd_was_valid = (sch_cmd_valid === 1'b1) && !sch_cmd_ready;
    end
  end

  function automatic int answer_index(input logic [11:0] tag);
    foreach (answers[i])
      if (answers[i].tag == tag)
        return i;
    return -1;
  endfunction

  function automatic int answer_count(input logic [11:0] tag);
    int count;
    count = 0;
    foreach (answers[i])
      if (answers[i].tag == tag)
        count++;
    return count;
  endfunction

  task automatic wait_answers(input logic [11:0] tags [$], input string step, input int limit = 3000);
    int waited;
    bit all_in;
    waited = 0;
    do begin
      all_in = 1;
      foreach (tags[i])
        if (answer_index(tags[i]) < 0)
          all_in = 0;
      if (!all_in) begin
        @(posedge ck_core);
        waited++;
      end
    end while (!all_in && waited < limit);
    if (!all_in) begin
      foreach (tags[i])
        if (answer_index(tags[i]) < 0)
          fail($sformatf("%s: tag %0h never answered (every demand read is answered exactly once)",
                         step, tags[i]));
    end
  endtask

  // each tag exactly once on the host port, then once on the done port
  task automatic check_answered_once(input int sub, input logic [11:0] tags [$], input string step);
    bit known;
    foreach (answers[i]) begin
      known = 0;
      foreach (tags[j])
        if (answers[i].tag == tags[j])
          known = 1;
      if (!known)
        fail($sformatf("%s: host answer with tag %0h, which was not read", step, answers[i].tag));
      else if (answers[i].status[SUBCHANNEL] != sub[0])
        fail($sformatf("%s: tag %0h answered with the subchannel bit of the other subchannel",
                       step, answers[i].tag));
    end
    foreach (tags[i]) begin
      if (answer_count(tags[i]) > 1)
        fail($sformatf("%s: tag %0h answered %0d times", step, tags[i], answer_count(tags[i])));
      if (!done_cycle[sub].exists(int'(tags[i])))
        fail($sformatf("%s: tag %0h not reported on the done port", step, tags[i]));
      else if (answer_index(tags[i]) >= 0 && done_cycle[sub][int'(tags[i])] < answers[answer_index(tags[i])].cycle)
        fail($sformatf("%s: tag %0h reported done before the host took it", step, tags[i]));
    end
    if (done_twice != 0)
      fail($sformatf("%s: %0d tags reported done twice", step, done_twice));
  endtask

  function automatic void expect_status(input logic [11:0] tag, input logic [7:0] expected,
                                        input string what, input string rule);
    int index;
    index = answer_index(tag);
    if (index < 0)
      return;
    if (answers[index].status !== expected)
      fail($sformatf("%s (tag %0h): status %02h, expected %02h. %s", what, tag,
                     answers[index].status, expected, rule));
  endfunction

  function automatic void expect_data(input logic [11:0] tag, input int sub, input logic [33:0] addr,
                                      input string what);
    int index;
    index = answer_index(tag);
    if (index < 0)
      return;
    if (answers[index].data !== content(sub, addr))
      fail($sformatf("%s (tag %0h, status %02h): host_data is not the line of address %0h",
                     what, tag, answers[index].status, addr));
  endfunction

  function automatic string status_list(input logic [11:0] tags [$]);
    string text;
    int index;
    text = "";
    foreach (tags[i]) begin
      index = answer_index(tags[i]);
      if (index < 0)
        text = {text, " --"};
      else
        text = {text, $sformatf(" %02h", answers[index].status)};
    end
    return text;
  endfunction

  function automatic string verdict(input bit failed);
    string text;
    text = "ok";
    if (failed)
      text = "FAIL";
    return text;
  endfunction

  function automatic string sub_name(input int sub);
    string text;
    text = "a";
    if (sub == 1)
      text = "b";
    return text;
  endfunction

  // ---------------------------------------------------------------------
  // Register ring, requests for this node only

  bit ring_waiting = 0;
  logic [7:0] ring_address;
  bit ring_answered = 0;
  logic [31:0] ring_result;

  always @(posedge ring_clk) begin
    if (ring_waiting && ring_out_valid === 1'b1 && ring_out_data[47]
        && ring_out_data[46] == 1'b0 && ring_out_data[39:32] == ring_address) begin
      ring_result = ring_out_data[31:0];
      ring_answered = 1;
      ring_waiting = 0;
    end
  end

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge ring_clk);
    ring_address = address;
    ring_answered = 0;
    ring_waiting = 1;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b0, 6'd0, address, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int waited = 0; waited < 100 && !ring_answered; waited++)
      @(posedge ring_clk);
    if (!ring_answered) begin
      fail($sformatf("no ring response to the read of register %02h", address));
      finish_run();
    end
    value = ring_result;
  endtask

  // ---------------------------------------------------------------------
  // Resets and waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge ck_core);
  endtask

  task automatic wait_ready(input int sub, input string step, input int limit = 3000);
    int waited;
    waited = 0;
    while (rd_ready[sub] !== 1'b1 && waited < limit) begin
      @(posedge ck_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: sch_%s_rd_ready did not rise after the abort guard", step,
                     sub_name(sub)));
      finish_run();
    end
  endtask

  task automatic wait_phy_quiet(input int sub, input int limit = 2000);
    int waited;
    waited = 0;
    while (!phy_quiet(sub) && waited < limit) begin
      @(posedge ck_core);
      waited++;
    end
  endtask

  task automatic core_reset();
    #0.21;
    core_rst_n = 1'b0;
    wait_cycles(34);
    #0.17;
    core_rst_n = 1'b1;
    wait_cycles(4);
    answers.delete();
    commands.delete();
    done_cycle[0].delete();
    done_cycle[1].delete();
    done_twice = 0;
  endtask

  task automatic rdclk_a_reset();
    #0.33;
    rdclk_a_rst_n = 1'b0;
    #(16 * RDCLK_PERIOD_NS + 0.05);
    rdclk_a_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Fault 1: a clean or corrected line held behind a head keeps its data
  // and status when an abort sweep ends the head.

  task automatic held_after_abort_trial(input int held, input real offset_ns, input int trial,
                                        inout int failed_trials);
    logic [33:0] x;
    logic [33:0] y;
    read_t head;
    read_t corrected;
    read_t marked;
    read_t clean [$];
    logic [11:0] tags [$];
    logic [11:0] chain [$];
    int errors_before;
    int index;
    int taken;
    int reissue_index;
    string step;

    step = $sformatf("held_after_abort, %0d clean reads behind, RDCLK_B %0.3f ns after CK_CORE",
                     held, offset_ns);
    errors_before = errors;
    x = {3'd1, 31'(32'h0040_0000 + 64 * trial)};
    y = {3'd2, 31'(32'h0080_0000 + 64 * trial)};
    answers.delete();
    commands.delete();

    // T0 fails and its reissue is taken, the retry is held back
    head = uncorrectable_read(1, x);
    push_read(1, head);
    reissue_index = -1;
    for (int waited = 0; waited < 400 && reissue_index < 0; waited++) begin
      @(posedge ck_core);
      foreach (commands[i])
        if (commands[i].op == OP_REISSUE && commands[i].tag == head.tag)
          reissue_index = i;
    end
    if (reissue_index < 0) begin
      fail($sformatf("%s: T0's reissue was never taken", step));
      return;
    end

    // T1 corrected, T2 of another line framing-marked, then clean reads of X
    phy_hold[1] = 1;
    corrected = corrected_read(1, x, 4);
    marked = lone_beat_read(1, y);
    push_read(1, corrected);
    push_read(1, marked);
    for (int i = 0; i < held; i++) begin
      clean.push_back(demand(1, x));
      push_read(1, clean[i]);
    end
    wait_pushed(1, step);
    wait_cycles(int'(RETURN_LATENCY_NS / core_period_ns) + 4);
    align_rdclk(1, offset_ns);
    phy_hold[1] = 0;

    tags = {head.tag, corrected.tag, marked.tag};
    chain = {head.tag, corrected.tag};
    foreach (clean[i]) begin
      tags.push_back(clean[i].tag);
      chain.push_back(clean[i].tag);
    end
    wait_answers(tags, step);
    wait_cycles(20);
    check_answered_once(1, tags, step);

    expect_status(marked.tag, 8'h29, {step, ": T2, the framing-marked burst"},
                  "A marked burst is delivered poisoned with the framing bit.");
    expect_status(head.tag, 8'h71, {step, ": T0, the head"},
                  "The sweep ends a head with poison and abort, one reissue sent.");
    expect_status(corrected.tag, 8'h22, {step, ": T1, corrected and held"},
                  "Only an uncorrectable held return is ended like a head (Subchannel abort).");
    expect_data(corrected.tag, 1, x, {step, ": T1, corrected and held"});
    foreach (clean[i])
      expect_status(clean[i].tag, 8'h31, $sformatf("%s: T%0d, queued at the abort", step, i + 3),
                    "A queued demand read ends with poison and the abort bit.");

    // same-line order on X: T0, T1, T3 and on
    taken = -1;
    foreach (chain[i]) begin
      index = answer_index(chain[i]);
      if (index >= 0 && index < taken)
        fail($sformatf("%s: tag %0h of line X left before an earlier read of X", step, chain[i]));
      if (index > taken)
        taken = index;
    end

    if (errors != errors_before) begin
      failed_trials++;
      $display("  %s: FAIL, statuses T0..T%0d:%s", step, held + 2, status_list(tags));
    end else begin
      $display("  %s: ok, statuses T0..T%0d:%s", step, held + 2, status_list(tags));
    end

    // the guard runs out before the next trial
    wait_phy_quiet(1);
    wait_ready(1, step);
    wait_cycles(8);
  endtask

  task automatic run_held_after_abort();
    int held_counts [] = '{6, 8, 9, 10, 14, 20};
    real offsets [] = '{0.05, 0.27, 0.49};
    int trial;
    int failed_trials;
    wait_ready(1, "power-up");
    trial = 0;
    failed_trials = 0;
    foreach (offsets[p])
      foreach (held_counts[n]) begin
        held_after_abort_trial(held_counts[n], offsets[p], trial, failed_trials);
        trial++;
      end
    $display("held_after_abort: %0d of %0d trials failed", failed_trials, trial);
  endtask

  // ---------------------------------------------------------------------
  // Fault 3: every burst after the framing-marked one is dropped and counted

  localparam int BEHIND_CLEAN = 0;
  localparam int BEHIND_LONE_BEAT = 1;
  localparam int BEHIND_COUNT_ERROR = 2;

  logic [31:0] dropped_a;

  task automatic abort_start_trial(input int behind, input int second, input real offset_ns,
                                   input int trial, inout int failed_trials);
    read_t first;
    read_t rest [$];
    read_t read;
    logic [11:0] tags [$];
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int errors_before;
    int rise;
    string variant;
    string step;

    variant = "";
    if (second == BEHIND_LONE_BEAT)
      variant = ", R1 a lone beat";
    else if (second == BEHIND_COUNT_ERROR)
      variant = ", R1 a count error";
    step = $sformatf("abort_start, %0d reads behind%s, RDCLK_A %0.3f ns after CK_CORE", behind,
                     variant, offset_ns);
    errors_before = errors;
    answers.delete();
    dropped_before = dropped_a;

    phy_hold[0] = 1;
    first = lone_beat_read(0, {3'd3, 31'(32'h0100_0000 + 64 * trial)});
    push_read(0, first);
    for (int i = 0; i < behind; i++) begin
      if (i == 0 && second == BEHIND_LONE_BEAT)
        read = lone_beat_read(0, {3'd3, 31'(32'h0100_0000 + 64 * trial + i + 1)});
      else if (i == 0 && second == BEHIND_COUNT_ERROR)
        read = count_error_read(0, {3'd3, 31'(32'h0100_0000 + 64 * trial + i + 1)});
      else
        read = demand(0, {3'd3, 31'(32'h0100_0000 + 64 * trial + i + 1)});
      // the count error disarms the framing until an idle cycle
      if (i == 1 && second == BEHIND_COUNT_ERROR)
        read.idle_before = 1;
      rest.push_back(read);
      push_read(0, read);
    end
    wait_pushed(0, step);
    wait_cycles(int'(RETURN_LATENCY_NS / core_period_ns) + 4);
    align_rdclk(0, offset_ns);
    phy_hold[0] = 0;

    tags = {first.tag};
    foreach (rest[i])
      tags.push_back(rest[i].tag);
    wait_answers(tags, step);
    wait_phy_quiet(0);
    wait_cycles(16);
    ring_read(REG_DROPPED_A, dropped_after);
    wait_ready(0, step);
    wait_cycles(8);
    check_answered_once(0, tags, step);

    expect_status(first.tag, 8'h09, {step, ": R0, the framing-marked burst"},
                  "A marked burst pairs with its command and is delivered poisoned with the framing bit.");
    foreach (rest[i])
      expect_status(rest[i].tag, 8'h11, $sformatf("%s: R%0d, queued behind the marked burst", step, i + 1),
                    "Every later burst is dropped, and a queued demand read ends with poison and the abort bit.");

    dropped_a = dropped_after;
    rise = int'(dropped_after[15:0]) - int'(dropped_before[15:0]);
    if (rise != behind)
      fail($sformatf("%s: DROPPED_A rose by %0d, expected %0d. Every burst after the marked one is dropped and counted.",
                     step, rise, behind));

    if (errors != errors_before)
      failed_trials++;
    $display("  %s: %s, DROPPED_A +%0d, statuses R0..R%0d:%s", step,
             verdict(errors != errors_before), rise, behind, status_list(tags));
  endtask

  task automatic run_abort_start();
    int trial;
    int failed_trials;
    real offset_ns;
    wait_ready(0, "power-up");
    ring_read(REG_DROPPED_A, dropped_a);
    trial = 0;
    failed_trials = 0;
    for (int step = 0; step < 6; step++) begin
      offset_ns = 0.02 + step * core_period_ns / 6.0;
      abort_start_trial(2, BEHIND_CLEAN, offset_ns, trial, failed_trials);
      trial++;
      abort_start_trial(4, BEHIND_CLEAN, offset_ns, trial, failed_trials);
      trial++;
      abort_start_trial(4, BEHIND_LONE_BEAT, offset_ns, trial, failed_trials);
      trial++;
      if (step % 2 == 0) begin
        abort_start_trial(3, BEHIND_COUNT_ERROR, offset_ns, trial, failed_trials);
        trial++;
      end
    end
    $display("abort_start: %0d of %0d trials failed", failed_trials, trial);
  endtask

  // ---------------------------------------------------------------------
  // Fault 4: reissues not yet on sch_cmd are cancelled by the abort

  task automatic cancelled_reissue_trial(input bit by_reset, input int heads, input int trial,
                                         inout int failed_trials);
    read_t head [$];
    read_t marked;
    logic [11:0] tags [$];
    logic [31:0] reissues_before;
    logic [31:0] reissues_after;
    longint shown;
    longint abort_cycle;
    longint ready_cycle;
    longint first_taken;
    int reissues_a;
    int errors_before;
    int index;
    string step;

    step = $sformatf("cancelled_reissue, %0d heads, abort by a framing error", heads);
    if (by_reset)
      step = $sformatf("cancelled_reissue, %0d heads, abort by rdclk_a_rst_n", heads);
    errors_before = errors;
    @(negedge ck_core);
    sch_cmd_ready = 1'b0;
    core_reset();
    wait_ready(0, step);
    ring_read(REG_REISSUES, reissues_before);

    for (int i = 0; i < heads; i++) begin
      head.push_back(uncorrectable_read(0, {3'd5, 31'(32'h0200_0000 + 256 * trial + 16 * i)}));
      push_read(0, head[i]);
      tags.push_back(head[i].tag);
    end
    wait_pushed(0, step);

    // H1's reissue waits in the sch_cmd register
    shown = -1;
    for (int waited = 0; waited < 400 && shown < 0; waited++) begin
      @(posedge ck_core);
      if (sch_cmd_valid === 1'b1 && sch_cmd_op == OP_REISSUE && sch_cmd_tag == head[0].tag)
        shown = cycle;
    end
    if (shown < 0) begin
      fail($sformatf("%s: H1's reissue never shown on sch_cmd", step));
      @(negedge ck_core);
      sch_cmd_ready = 1'b1;
      return;
    end
    wait_cycles(60);

    abort_cycle = cycle;
    if (by_reset) begin
      rdclk_a_reset();
    end else begin
      marked = lone_beat_read(0, {3'd5, 31'(32'h0200_0000 + 256 * trial + 200)});
      push_read(0, marked);
      tags.push_back(marked.tag);
    end
    while (cycle < abort_cycle + 200)
      @(posedge ck_core);
    @(negedge ck_core);
    sch_cmd_ready = 1'b1;
    ready_cycle = cycle + 1;

    wait_answers(tags, step);
    wait_phy_quiet(0);
    wait_ready(0, step);
    wait_cycles(8);
    check_answered_once(0, tags, step);

    // only H1's reissue reaches the scheduler
    reissues_a = 0;
    first_taken = -1;
    foreach (commands[i])
      if (commands[i].op == OP_REISSUE && commands[i].sub == 1'b0) begin
        reissues_a++;
        if (commands[i].tag == head[0].tag)
          first_taken = commands[i].taken;
        else
          fail($sformatf("%s: reissue of tag %0h sent %0d cycles after the abort. A reissue not yet sent is cancelled.",
                         step, commands[i].tag, commands[i].taken - abort_cycle));
      end
    if (first_taken < 0)
      fail($sformatf("%s: H1's reissue, already in the sch_cmd register, was never taken", step));

    // H1 waits for its reissue to be taken, the other heads do not
    index = answer_index(head[0].tag);
    if (index >= 0 && first_taken >= 0 && answers[index].cycle <= first_taken)
      fail($sformatf("%s: H1 delivered in cycle %0d, before the scheduler took its reissue in cycle %0d",
                     step, answers[index].cycle - abort_cycle, first_taken - abort_cycle));
    expect_status(head[0].tag, 8'h51, {step, ": H1"},
                  "A head whose reissue was sent ends with poison, abort and a reissue count of 1.");
    for (int i = 1; i < heads; i++) begin
      index = answer_index(head[i].tag);
      if (index >= 0 && answers[index].cycle >= ready_cycle)
        fail($sformatf("%s: H%0d delivered %0d cycles after the abort, after sch_cmd_ready rose. The sweep does not wait for a cancelled reissue.",
                       step, i + 1, answers[index].cycle - abort_cycle));
      expect_status(head[i].tag, 8'h11, $sformatf("%s: H%0d", step, i + 1),
                    "A cancelled reissue is not sent, so the head ends with poison, abort and a reissue count of 0.");
    end
    if (!by_reset)
      expect_status(marked.tag, 8'h09, {step, ": the framing-marked read"},
                    "A marked burst is delivered poisoned with the framing bit.");

    ring_read(REG_REISSUES, reissues_after);
    if (int'(reissues_after[15:0]) - int'(reissues_before[15:0]) != reissues_a)
      fail($sformatf("%s: REISSUES rose by %0d while %0d reissues were sent", step,
                     int'(reissues_after[15:0]) - int'(reissues_before[15:0]), reissues_a));

    if (errors != errors_before)
      failed_trials++;
    $display("  %s: %s, %0d reissues sent for A, REISSUES +%0d, heads delivered at abort +%s",
             step, verdict(errors != errors_before), reissues_a,
             int'(reissues_after[15:0]) - int'(reissues_before[15:0]),
             cycle_list(tags, abort_cycle));
    $display("    statuses:%s, sch_cmd_ready rose at abort +%0d", status_list(tags),
             ready_cycle - abort_cycle);
  endtask

  function automatic string cycle_list(input logic [11:0] tags [$], input longint origin);
    string text;
    int index;
    text = "";
    foreach (tags[i]) begin
      index = answer_index(tags[i]);
      if (index < 0)
        text = {text, " --"};
      else
        text = {text, $sformatf(" %0d", answers[index].cycle - origin)};
    end
    return text;
  endfunction

  task automatic run_cancelled_reissue();
    int trial;
    int failed_trials;
    trial = 0;
    failed_trials = 0;
    cancelled_reissue_trial(0, 3, trial++, failed_trials);
    cancelled_reissue_trial(1, 3, trial++, failed_trials);
    cancelled_reissue_trial(0, 2, trial++, failed_trials);
    cancelled_reissue_trial(1, 4, trial++, failed_trials);
    $display("cancelled_reissue: %0d of %0d trials failed", failed_trials, trial);
  endtask

  // ---------------------------------------------------------------------
  // Deep tracker: chains on both subchannels fill the tracker past entry 23
  // and are released in parts, and abort sweeps end up to six heads at once.

  // how each read must end
  localparam int END_OWN = 0;
  localparam int END_RETRIED = 1;
  localparam int END_SWEPT_HEAD = 2;
  localparam int END_ABORTED = 3;
  localparam int END_MARKED = 4;

  bit deep_running = 0;
  int deep_sub [int];
  logic [33:0] deep_addr [int];
  int deep_outcome [int];
  int deep_end [int];
  logic [511:0] deep_data [int];
  int retry_first [int];
  int retry_second [int];
  bit retry_open [int];
  int retries_sent [int];
  int retry_outcome [int];
  logic [511:0] retry_data [int];
  int reissues_seen [int];
  bit in_round [int];
  logic [11:0] round_tags [$];

  typedef struct {
    int sub;
    logic [11:0] tag;
    logic [33:0] addr;
  } reissue_t;

  reissue_t retries_due [$];

  // Every burst carries data of its own, so a line delivered with the data
  // of another read of the same address is caught.
  function automatic logic [511:0] read_content(input int sub, input logic [33:0] addr,
                                               input int tag, input int attempt);
    return line_code::line_hash(content_seed ^ 32'(4 * tag + attempt), sub[0], addr);
  endfunction

  function automatic logic [639:0] line_burst(input logic [511:0] data, input int outcome,
                                              input int salt);
    logic [639:0] burst;
    burst = line_code::encode_line(data);
    if (outcome == CORRECTED)
      burst ^= device_error(salt % lanes, salt);
    else if (outcome == UNCORRECTABLE)
      burst ^= device_error(2, salt) ^ device_error(6, salt + 5);
    return burst;
  endfunction

  function automatic logic [33:0] deep_line(input int round, input int line);
    return {3'd6, 31'(32'h0300_0000 + 32'h1_0000 * round + 64 * line)};
  endfunction

  task automatic deep_read(input int sub, input logic [33:0] addr, input int outcome,
                           input int end_kind, input bit open, input int first,
                           input int second, output logic [11:0] tag);
    read_t read;
    int key;
    read = demand(sub, addr);
    key = int'(read.tag);
    deep_data[key] = read_content(sub, addr, key, 0);
    read.burst = line_burst(deep_data[key], outcome, 3 * key);
    deep_sub[key] = sub;
    deep_addr[key] = addr;
    deep_outcome[key] = outcome;
    deep_end[key] = end_kind;
    retry_first[key] = first;
    retry_second[key] = second;
    retry_open[key] = open;
    retries_sent[key] = 0;
    reissues_seen[key] = 0;
    in_round[key] = 1;
    round_tags.push_back(read.tag);
    push_read(sub, read);
    tag = read.tag;
  endtask

  task automatic deep_marked_read(input int sub, input logic [33:0] addr, output logic [11:0] tag);
    read_t read;
    int key;
    read = lone_beat_read(sub, addr);
    key = int'(read.tag);
    deep_sub[key] = sub;
    deep_addr[key] = addr;
    deep_outcome[key] = CLEAN;
    deep_end[key] = END_MARKED;
    retry_open[key] = 0;
    retries_sent[key] = 0;
    reissues_seen[key] = 0;
    in_round[key] = 1;
    round_tags.push_back(read.tag);
    push_read(sub, read);
    tag = read.tag;
  endtask

  // Scheduler side of reissues: each taken reissue is checked against its
  // read, and its retry is pushed once the test lets that head's retry return.
  always @(posedge ck_core) begin
    reissue_t due;
    reissue_t kept [$];
    read_t retry;
    int key;
    int attempt;
    int outcome;
    kept.delete();
    if (deep_running && core_rst_n) begin
      if (sch_cmd_valid === 1'b1 && sch_cmd_ready && sch_cmd_op == OP_REISSUE) begin
        key = int'(sch_cmd_tag);
        if (!in_round.exists(key))
          fail($sformatf("reissue of tag %0h, which is no read of this round", sch_cmd_tag));
        else if (deep_sub[key] != int'(sch_cmd_sub) || deep_addr[key] != sch_cmd_addr)
          fail($sformatf("reissue of tag %0h for subchannel %0d address %0h, the read was of %0d address %0h",
                         sch_cmd_tag, sch_cmd_sub, sch_cmd_addr, deep_sub[key], deep_addr[key]));
        else if (deep_outcome[key] != UNCORRECTABLE)
          fail($sformatf("reissue of tag %0h, whose burst was not uncorrectable", sch_cmd_tag));
        else begin
          reissues_seen[key]++;
          due.sub = deep_sub[key];
          due.tag = sch_cmd_tag;
          due.addr = sch_cmd_addr;
          retries_due.push_back(due);
        end
      end

      foreach (retries_due[i]) begin
        key = int'(retries_due[i].tag);
        if (!retry_open[key]) begin
          kept.push_back(retries_due[i]);
        end else begin
          attempt = retries_sent[key];
          outcome = (attempt == 0) ? retry_first[key] : retry_second[key];
          retry.kind = KIND_RETRY;
          retry.tag = retries_due[i].tag;
          retry.addr = retries_due[i].addr;
          retry_data[key] = read_content(retries_due[i].sub, retry.addr, key, attempt + 1);
          retry.burst = line_burst(retry_data[key], outcome, 3 * key + attempt + 1);
          retry.valid0 = '1;
          retry.valid1 = '1;
          retry.idle_before = 0;
          retries_sent[key] = attempt + 1;
          retry_outcome[key] = outcome;
          push_read(retries_due[i].sub, retry);
        end
      end
      retries_due = kept;
    end
  end

  // reissues a retried head needs: one, or two when the first retry fails
  function automatic int planned_reissues(input int key);
    return (retry_first[key] == UNCORRECTABLE) ? 2 : 1;
  endfunction

  function automatic logic [7:0] own_status(input int outcome);
    return (outcome == CORRECTED) ? 8'h02 : 8'h00;
  endfunction

  logic [31:0] deep_reissues_before;

  task automatic deep_start();
    answers.delete();
    commands.delete();
    round_tags.delete();
    in_round.delete();
    retries_due.delete();
    ring_read(REG_REISSUES, deep_reissues_before);
  endtask

  // A held line is released only when its predecessor leaves.
  function automatic void expect_waiting(input logic [11:0] tags [$], input string step,
                                         input string reason);
    foreach (tags[i])
      if (answer_index(tags[i]) >= 0)
        fail($sformatf("%s: tag %0h answered with status %02h while %s. A held line leaves only after its predecessor.",
                       step, tags[i], answers[answer_index(tags[i])].status, reason));
  endfunction

  // Every read of the round answered once on its own subchannel, with its own
  // data and status, in same-line order, and REISSUES counting the reissues.
  task automatic deep_check(input string step);
    logic [31:0] reissues_after;
    logic [7:0] expected;
    logic [511:0] data;
    bit check_data;
    int key;
    int other;
    int index;
    int index_other;
    int count;
    int reissues;

    foreach (answers[i]) begin
      key = int'(answers[i].tag);
      if (!in_round.exists(key))
        fail($sformatf("%s: host answer with tag %0h, which was not read", step, answers[i].tag));
      else if (answers[i].status[SUBCHANNEL] != deep_sub[key][0])
        fail($sformatf("%s: tag %0h answered with the subchannel bit of the other subchannel",
                       step, answers[i].tag));
    end

    reissues = 0;
    foreach (round_tags[i]) begin
      key = int'(round_tags[i]);
      reissues += reissues_seen[key];
      count = answer_count(round_tags[i]);
      if (count > 1)
        fail($sformatf("%s: tag %0h answered %0d times", step, round_tags[i], count));
      if (count == 0)
        continue;
      index = answer_index(round_tags[i]);
      if (!done_cycle[deep_sub[key]].exists(key))
        fail($sformatf("%s: tag %0h not reported on the done port", step, round_tags[i]));
      else if (done_cycle[deep_sub[key]][key] < answers[index].cycle)
        fail($sformatf("%s: tag %0h reported done before the host took it", step, round_tags[i]));

      check_data = 0;
      data = deep_data[key];
      case (deep_end[key])
        END_OWN: begin
          expected = own_status(deep_outcome[key]);
          check_data = 1;
          if (reissues_seen[key] != 0)
            fail($sformatf("%s: tag %0h got %0d reissues, a clean or corrected line gets none",
                           step, round_tags[i], reissues_seen[key]));
        end
        END_RETRIED: begin
          if (reissues_seen[key] != planned_reissues(key))
            fail($sformatf("%s: tag %0h got %0d reissues, expected %0d from its retries' outcomes",
                           step, round_tags[i], reissues_seen[key], planned_reissues(key)));
          if (retries_sent[key] == 0) begin
            expected = 8'h00;
          end else if (retry_outcome[key] == UNCORRECTABLE) begin
            expected = {2'(retries_sent[key]), 6'b000101};
          end else begin
            expected = {2'(retries_sent[key]), 6'b0} | own_status(retry_outcome[key]);
            data = retry_data[key];
            check_data = 1;
          end
        end
        END_SWEPT_HEAD: begin
          expected = {2'(reissues_seen[key]), 6'b010001};
          if (reissues_seen[key] > 1)
            fail($sformatf("%s: aborted head %0h got %0d reissues with no retry returned",
                           step, round_tags[i], reissues_seen[key]));
        end
        END_ABORTED: begin
          expected = 8'h11;
          if (reissues_seen[key] != 0)
            fail($sformatf("%s: tag %0h got a reissue, but an uncorrectable held line is ended by the abort",
                           step, round_tags[i]));
        end
        default: expected = 8'h09;
      endcase
      expected[SUBCHANNEL] = deep_sub[key][0];
      if (answers[index].status !== expected)
        fail($sformatf("%s: tag %0h of address %0h: status %02h, expected %02h", step,
                       round_tags[i], deep_addr[key], answers[index].status, expected));
      else if (check_data && answers[index].data !== data)
        fail($sformatf("%s: tag %0h of address %0h (status %02h) delivered with data that is not its own burst's",
                       step, round_tags[i], deep_addr[key], answers[index].status));
    end

    // same-line order
    foreach (round_tags[j]) begin
      key = int'(round_tags[j]);
      index = answer_index(round_tags[j]);
      for (int i = 0; i < j; i++) begin
        other = int'(round_tags[i]);
        index_other = answer_index(round_tags[i]);
        if (deep_sub[other] == deep_sub[key] && deep_addr[other] == deep_addr[key]
            && index >= 0 && index_other > index)
          fail($sformatf("%s: tag %0h of address %0h answered before tag %0h, an earlier read of its line",
                         step, round_tags[j], deep_addr[key], round_tags[i]));
      end
    end

    if (done_twice != 0)
      fail($sformatf("%s: %0d tags reported done twice", step, done_twice));

    ring_read(REG_REISSUES, reissues_after);
    if (int'(reissues_after[15:0]) - int'(deep_reissues_before[15:0]) != reissues)
      fail($sformatf("%s: REISSUES rose by %0d while %0d reissues were taken", step,
                     int'(reissues_after[15:0]) - int'(deep_reissues_before[15:0]), reissues));
  endtask

  function automatic string tag_list(input logic [11:0] tags [$]);
    string text;
    text = "";
    foreach (tags[i])
      text = {text, $sformatf(" %0h", tags[i])};
    return text;
  endfunction

  // answers of the round by address, in the order the host took them
  function automatic string line_orders();
    string text;
    logic [33:0] seen [$];
    bit known;
    foreach (answers[i]) begin
      known = 0;
      foreach (seen[j])
        if (seen[j] == deep_addr[int'(answers[i].tag)])
          known = 1;
      if (!known && in_round.exists(int'(answers[i].tag)))
        seen.push_back(deep_addr[int'(answers[i].tag)]);
    end
    text = "";
    foreach (seen[j]) begin
      text = {text, $sformatf("\n    %0h:", seen[j])};
      foreach (answers[i])
        if (in_round.exists(int'(answers[i].tag)) && deep_addr[int'(answers[i].tag)] == seen[j])
          text = {text, $sformatf(" %0h/%02h", answers[i].tag, answers[i].status)};
    end
    return text;
  endfunction

  task automatic deep_finish(input string step, input int errors_before, inout int failed_rounds);
    wait_answers(round_tags, step);
    wait_phy_quiet(0);
    wait_phy_quiet(1);
    wait_cycles(20);
    deep_check(step);
    if (errors != errors_before)
      failed_rounds++;
    $display("  %s: %s, %0d reads, tag/status by address in host order:%s", step,
             verdict(errors != errors_before), round_tags.size(), line_orders());
  endtask

  // Round 1. B: head W0 in entry 31 with six held lines in 30..25, head Y0 in
  // 24 and Y1 held in 23. A: head Z0 in entry 0 with eight held lines in 1..8.
  // Z's chain leaves, through entry 8, while W0 and Y0 still wait for retries.
  task automatic deep_round_b23(input int round, inout int failed_rounds);
    logic [11:0] tag;
    logic [11:0] w_head;
    logic [11:0] y_head;
    logic [11:0] z_head;
    logic [11:0] waiting [$];
    logic [11:0] z_chain [$];
    int z_outcomes [] = '{CLEAN, CORRECTED, CLEAN, UNCORRECTABLE, CLEAN, CORRECTED, CLEAN, CLEAN};
    int errors_before;
    string step;

    step = "deep_tracker round 1, B fills entries 31..23, A's chain leaves through entry 8";
    errors_before = errors;
    deep_start();

    deep_read(1, deep_line(round, 0), UNCORRECTABLE, END_RETRIED, 0, UNCORRECTABLE, CLEAN, w_head);
    waiting.push_back(w_head);
    for (int i = 1; i <= 6; i++) begin
      deep_read(1, deep_line(round, 0), (i % 3 == 1) ? CORRECTED : CLEAN, END_OWN, 0, CLEAN, CLEAN, tag);
      waiting.push_back(tag);
    end
    deep_read(1, deep_line(round, 1), UNCORRECTABLE, END_RETRIED, 0, CORRECTED, CLEAN, y_head);
    waiting.push_back(y_head);
    deep_read(1, deep_line(round, 1), CLEAN, END_OWN, 0, CLEAN, CLEAN, tag);
    waiting.push_back(tag);

    deep_read(0, deep_line(round, 2), UNCORRECTABLE, END_RETRIED, 0, CLEAN, CLEAN, z_head);
    z_chain.push_back(z_head);
    foreach (z_outcomes[i]) begin
      deep_read(0, deep_line(round, 2), z_outcomes[i],
                (z_outcomes[i] == UNCORRECTABLE) ? END_RETRIED : END_OWN, 1, CORRECTED, CLEAN, tag);
      z_chain.push_back(tag);
    end

    wait_pushed(0, step);
    wait_pushed(1, step);
    wait_phy_quiet(0);
    wait_phy_quiet(1);
    wait_cycles(30);

    retry_open[int'(z_head)] = 1;
    wait_answers(z_chain, step);
    wait_cycles(30);
    expect_waiting(waiting, step, "W0 and Y0 wait for their retries");

    retry_open[int'(w_head)] = 1;
    retry_open[int'(y_head)] = 1;
    deep_finish(step, errors_before, failed_rounds);
  endtask

  // Round 2. A: head Z0 in entry 0 with fifteen held lines in 1..15, head U0
  // in 16 with held lines in 17..19, 21 and 22, head Y0 in 20 and Y1 held in
  // 23. Z's chain leaves, through entry 4 (20 xor 16), while U0 and Y0 wait.
  // B runs a short chain of its own meanwhile.
  task automatic deep_round_a23(input int round, inout int failed_rounds);
    logic [11:0] tag;
    logic [11:0] z_head;
    logic [11:0] u_head;
    logic [11:0] y_head;
    logic [11:0] waiting [$];
    logic [11:0] z_chain [$];
    int z_outcomes [] = '{CORRECTED, CLEAN, CLEAN, CORRECTED, CLEAN, CLEAN, CORRECTED, CLEAN,
                          UNCORRECTABLE, CLEAN, CORRECTED, CLEAN, CLEAN, CLEAN, CORRECTED};
    int errors_before;
    string step;

    step = "deep_tracker round 2, A fills entries 0..23, its chain leaves through entry 4";
    errors_before = errors;
    deep_start();

    deep_read(0, deep_line(round, 0), UNCORRECTABLE, END_RETRIED, 0, CLEAN, CLEAN, z_head);
    z_chain.push_back(z_head);
    foreach (z_outcomes[i]) begin
      deep_read(0, deep_line(round, 0), z_outcomes[i],
                (z_outcomes[i] == UNCORRECTABLE) ? END_RETRIED : END_OWN, 1,
                UNCORRECTABLE, CORRECTED, tag);
      z_chain.push_back(tag);
    end
    deep_read(0, deep_line(round, 1), UNCORRECTABLE, END_RETRIED, 0, CORRECTED, CLEAN, u_head);
    waiting.push_back(u_head);
    for (int i = 0; i < 3; i++) begin
      deep_read(0, deep_line(round, 1), (i == 1) ? CORRECTED : CLEAN, END_OWN, 0, CLEAN, CLEAN, tag);
      waiting.push_back(tag);
    end
    deep_read(0, deep_line(round, 2), UNCORRECTABLE, END_RETRIED, 0, CLEAN, CLEAN, y_head);
    waiting.push_back(y_head);
    deep_read(0, deep_line(round, 1), CLEAN, END_OWN, 0, CLEAN, CLEAN, tag);
    waiting.push_back(tag);
    deep_read(0, deep_line(round, 1), UNCORRECTABLE, END_RETRIED, 1, CLEAN, CLEAN, tag);
    waiting.push_back(tag);
    deep_read(0, deep_line(round, 2), CORRECTED, END_OWN, 0, CLEAN, CLEAN, tag);
    waiting.push_back(tag);

    deep_read(1, deep_line(round, 3), UNCORRECTABLE, END_RETRIED, 1, UNCORRECTABLE, UNCORRECTABLE, tag);
    deep_read(1, deep_line(round, 3), CORRECTED, END_OWN, 0, CLEAN, CLEAN, tag);

    wait_pushed(0, step);
    wait_pushed(1, step);
    wait_phy_quiet(0);
    wait_phy_quiet(1);
    wait_cycles(30);

    retry_open[int'(z_head)] = 1;
    wait_answers(z_chain, step);
    wait_cycles(30);
    expect_waiting(waiting, step, "U0 and Y0 wait for their retries");

    retry_open[int'(u_head)] = 1;
    retry_open[int'(y_head)] = 1;
    deep_finish(step, errors_before, failed_rounds);
  endtask

  // Sweep rounds: no retry returns, so every chain waits on its head when the
  // subchannel aborts. Lines start with an uncorrectable head. On A the heads
  // sit in entries 0, 1, 4, 5, 17 and 18, on B in 31, 30, 19 and 18. The reset
  // variant is run on A only.
  task automatic deep_round_sweep(input int sub, input bit by_reset, input bit hold_cmd,
                                  input int round, inout int failed_rounds);
    int lines_a [] = '{0, 1, 0, 1, 4, 5, 4, 4, 5, 5, 5, 5, 5, 5, 5, 5, 5, 17, 18, 18, 17};
    int outcomes_a [] = '{UNCORRECTABLE, UNCORRECTABLE, CLEAN, CORRECTED, UNCORRECTABLE,
                          UNCORRECTABLE, UNCORRECTABLE, CLEAN, CLEAN, CORRECTED, CLEAN,
                          CORRECTED, CLEAN, CORRECTED, CLEAN, CORRECTED, CLEAN, UNCORRECTABLE,
                          UNCORRECTABLE, CLEAN, CORRECTED};
    int lines_b [] = '{0, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 3, 2};
    int outcomes_b [] = '{UNCORRECTABLE, UNCORRECTABLE, CORRECTED, CLEAN, CORRECTED, CLEAN,
                          UNCORRECTABLE, CLEAN, CORRECTED, CLEAN, CLEAN, CORRECTED,
                          UNCORRECTABLE, UNCORRECTABLE, CLEAN};
    int lines [$];
    int outcomes [$];
    bit has_head [int];
    logic [11:0] tag;
    logic [11:0] heads [$];
    logic [11:0] held_tag;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    longint abort_cycle;
    longint ready_cycle;
    longint taken;
    int queued;
    int rise;
    int index;
    int errors_before;
    string step;

    step = $sformatf("deep_tracker round %0d, sweep of subchannel %s, abort by a framing error",
                     round, (sub == 0) ? "A" : "B");
    if (by_reset)
      step = $sformatf("deep_tracker round %0d, sweep of subchannel %s, abort by RDCLK reset",
                       round, (sub == 0) ? "A" : "B");
    if (hold_cmd)
      step = {step, ", sch_cmd_ready low"};
    errors_before = errors;
    deep_start();
    if (!by_reset)
      ring_read((sub == 0) ? REG_DROPPED_A : REG_DROPPED_B, dropped_before);
    if (hold_cmd) begin
      @(negedge ck_core);
      sch_cmd_ready = 1'b0;
    end

    if (sub == 0)
      foreach (lines_a[i]) begin
        lines.push_back(lines_a[i]);
        outcomes.push_back(outcomes_a[i]);
      end
    else
      foreach (lines_b[i]) begin
        lines.push_back(lines_b[i]);
        outcomes.push_back(outcomes_b[i]);
      end

    foreach (lines[i]) begin
      if (!has_head.exists(lines[i])) begin
        has_head[lines[i]] = 1;
        deep_read(sub, deep_line(round, lines[i]), outcomes[i], END_SWEPT_HEAD, 0, CLEAN, CLEAN, tag);
        heads.push_back(tag);
      end else begin
        deep_read(sub, deep_line(round, lines[i]), outcomes[i],
                  (outcomes[i] == UNCORRECTABLE) ? END_ABORTED : END_OWN, 0, CLEAN, CLEAN, tag);
      end
    end

    // a framing-marked read, then two reads still queued at the abort
    queued = 0;
    if (!by_reset) begin
      deep_marked_read(sub, deep_line(round, 30), tag);
      deep_read(sub, deep_line(round, lines[lines.size() - 2]), CLEAN, END_ABORTED, 0, CLEAN, CLEAN, tag);
      deep_read(sub, deep_line(round, 31), CORRECTED, END_ABORTED, 0, CLEAN, CLEAN, tag);
      queued = 2;
    end
    wait_pushed(sub, step);

    held_tag = '0;
    if (by_reset) begin
      wait_phy_quiet(sub);
      wait_cycles(40);
      if (hold_cmd && sch_cmd_valid === 1'b1 && sch_cmd_op == OP_REISSUE)
        held_tag = sch_cmd_tag;
      abort_cycle = cycle;
      rdclk_a_reset();
    end else begin
      abort_cycle = cycle;
    end

    if (hold_cmd) begin
      while (cycle < abort_cycle + 200)
        @(posedge ck_core);
      @(negedge ck_core);
      sch_cmd_ready = 1'b1;
      ready_cycle = cycle + 1;
    end

    wait_answers(round_tags, step);
    wait_phy_quiet(sub);
    wait_ready(sub, step);
    wait_cycles(8);

    // the head whose reissue waited in sch_cmd ends after it is taken, the others at once
    if (hold_cmd) begin
      taken = -1;
      foreach (commands[i])
        if (commands[i].op == OP_REISSUE && commands[i].sub == sub[0]) begin
          if (commands[i].tag == held_tag)
            taken = commands[i].taken;
          else
            fail($sformatf("%s: reissue of tag %0h taken %0d cycles after the abort. A reissue not yet in the sch_cmd register is cancelled.",
                           step, commands[i].tag, commands[i].taken - abort_cycle));
        end
      if (held_tag == '0 || taken < 0)
        fail($sformatf("%s: no reissue waited in the sch_cmd register, or it was never taken", step));
      foreach (heads[i]) begin
        index = answer_index(heads[i]);
        if (index < 0)
          continue;
        if (heads[i] == held_tag && taken >= 0 && answers[index].cycle <= taken)
          fail($sformatf("%s: head %0h ended in cycle %0d, before the scheduler took its reissue in cycle %0d",
                         step, heads[i], answers[index].cycle - abort_cycle, taken - abort_cycle));
        if (heads[i] != held_tag && answers[index].cycle >= ready_cycle)
          fail($sformatf("%s: head %0h ended %0d cycles after the abort, after sch_cmd_ready rose. Only the head in sch_cmd waits.",
                         step, heads[i], answers[index].cycle - abort_cycle));
      end
    end

    if (!by_reset) begin
      ring_read((sub == 0) ? REG_DROPPED_A : REG_DROPPED_B, dropped_after);
      rise = int'(dropped_after[15:0]) - int'(dropped_before[15:0]);
      if (rise != queued)
        fail($sformatf("%s: DROPPED_%s rose by %0d, expected %0d for the bursts behind the marked one",
                       step, (sub == 0) ? "A" : "B", rise, queued));
    end

    if (hold_cmd)
      $display("  %s: heads%s, %0h waited in sch_cmd", step, tag_list(heads), held_tag);
    else
      $display("  %s: heads%s", step, tag_list(heads));
    deep_finish(step, errors_before, failed_rounds);
  endtask

  task automatic run_deep_tracker();
    int failed_rounds;
    fork
      begin
        #(12000.0);
        fail("watchdog: deep_tracker still running after 12 us");
        finish_run();
      end
    join_none
    deep_running = 1;
    failed_rounds = 0;
    wait_ready(0, "power-up");
    wait_ready(1, "power-up");
    deep_round_b23(1, failed_rounds);
    deep_round_a23(2, failed_rounds);
    deep_round_sweep(0, 0, 0, 3, failed_rounds);
    deep_round_sweep(0, 1, 1, 4, failed_rounds);
    deep_round_sweep(1, 0, 0, 5, failed_rounds);
    $display("deep_tracker: %0d of 5 rounds failed", failed_rounds);
  endtask

  // ---------------------------------------------------------------------
  // Run control

  initial begin
    #(40000.0);
    fail($sformatf("watchdog: %s still running", test_name));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.666;
    line_code::init();
    for (int s = 0; s < 2; s++) begin
      offer_active[s] = 0;
      offer_active_q[s] = 0;
      offer_kind[s] = KIND_DEMAND;
      offer_kind_q[s] = KIND_DEMAND;
      offer_tag[s] = '0;
      offer_tag_q[s] = '0;
      offer_addr[s] = '0;
      offer_addr_q[s] = '0;
      phy_hold[s] = 0;
      phy_busy[s] = 0;
      bursts_sent[s] = 0;
      pushed[s] = 0;
    end

    // power-up reset, every clock running
    clocks_started = 1;
    #(8 * RING_PERIOD_NS + 3.3);
    rdclk_a_rst_n = 1'b1;
    #0.71;
    rdclk_b_rst_n = 1'b1;
    #1.13;
    ring_rst_n = 1'b1;
    #0.37;
    core_rst_n = 1'b1;
    wait_cycles(4);

    case (test_name)
      "held_after_abort": run_held_after_abort();
      "abort_start": run_abort_start();
      "cancelled_reissue": run_cancelled_reissue();
      "deep_tracker": run_deep_tracker();
      default: fail($sformatf("no run named '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
