// Maoming-RRB top-level testbench
`timescale 1ns/1ps

module rrb_tb;
  import rrb_tb_pkg::*;

  localparam int QUEUE_ENTRIES = 32;
  localparam int STAGING_SLOTS = 252;
  localparam int TRACKER_ENTRIES = 32;
  localparam int GUARD_CYCLES = 512;
  localparam int SCRUB_IDS = 4;
  localparam int LATENCY_BOUND = 11;
  localparam real INTERVAL_BOUND = 3.75;
  localparam int FIRST_TAG = 16;
  localparam int RING_PASS_CYCLES = 2;
  localparam int CONTENTION_WINDOW = 12;

  // DDR5-6400 read from push to first beat, which is CL 52 at 3.2 GHz
  // (16.25 ns) plus the PHY read path. Bursts never pass each other, whatever
  // the jitter.
  localparam real FULL_RATE_LATENCY_NS = 25.0;
  localparam real FULL_RATE_JITTER_NS = 0.5;

  // ---------------------------------------------------------------------
  // Run settings

  string test_name;
  int seed;
  real core_period_ns;
  real rdclk_period_ns [2];
  real ring_period_ns;
  real launch_delay_ns [2];
  real dram_latency_min_ns;
  real dram_latency_max_ns;
  int host_ready_percent;
  int cmd_ready_percent;
  logic [31:0] content_seed;

  // ---------------------------------------------------------------------
  // Clocks, resets and the design

  logic ck_core = 1'b0;
  logic rdclk_a = 1'b0;
  logic rdclk_b = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rdclk_a_rst_n = 1'b0;
  logic rdclk_b_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clocks_started = 1'b0;

  logic [319:0] phy_data [2];
  logic [9:0] phy_valid [2];

  logic host_valid;
  logic host_ready = 1'b0;
  logic [511:0] host_data;
  logic [7:0] host_status;
  logic [11:0] host_tag;

  logic rd_valid [2];
  logic rd_ready [2];
  logic rt_ready [2];
  logic done_valid [2];
  logic [11:0] done_tag [2];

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

  // offers on the read ports, driven after each core edge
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
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------
  // Failures

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25)
      $display("ERROR %0t %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------
  // Scoreboard state

  typedef struct {
    logic [11:0] tag;
    logic [33:0] addr;
    logic [639:0] burst;
    logic [1:0][639:0] retry_mask;
    logic [9:0] valid0;
    logic [9:0] valid1;
    bit idle_before;
    bit expect_framing;
    bit latency_check;
    int gap;
  } request_t;

  typedef struct {
    logic sub;
    logic [33:0] addr;
    logic [1:0][639:0] retry_mask;
    int retries_pushed;
    int reissues_wanted;
    int reissues_total;
    int own_outcome;
    bit final_known;
    bit direct;
    logic [7:0] expected_status;
    bit answered;
    bit done;
    bit tolerant;
    bit expect_framing;
    bit latency_check;
    longint e3_cycle;
    real final_ns;
  } read_t;

  typedef struct {
    logic [1:0] kind;
    logic [11:0] tag;
    logic [33:0] addr;
    logic [639:0] burst;
    logic [9:0] valid0;
    logic [9:0] valid1;
    bit idle_before;
    bit framing_event;
    bit raw;
    real ready_ns;
    int epoch;
  } burst_t;

  typedef struct {
    int tag;
    logic [1:0] kind;
    bit contends;
    real write_ns;
  } crossing_t;

  class chain_c;
    int tags [$];
  endclass

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_WRITE = 1;
  localparam int EXPECT_DONE = 2;
  localparam int EXPECT_EITHER = 3;

  read_t reads [int];
  bit tag_busy [int];
  bit recently_aborted [int];
  longint done_cycle [int];
  bit retry_cancel [2];
  int next_tag = FIRST_TAG;
  request_t requests [2][$];
  request_t offer_request [2];
  int retry_pending [2][$];
  int scrub_push_pending [2][$];
  burst_t dram [2][$];
  real dram_last_ready_ns [2];
  int epoch [2];
  int in_queue [2];
  int demand_in_queue [2];
  int outstanding_demand [2];
  int max_outstanding_demand [2];
  longint last_accept_cycle [2];
  crossing_t crossings [2][$];

  // event model
  chain_c chains [logic [34:0]];
  int final_order [2][$];
  int entries_in_use = 0;
  logic [511:0] content_override [logic [34:0]];
  logic [639:0] scrub_mask [logic [34:0]];
  int scrub_candidates [logic [34:0]];
  bit scrub_possible [logic [34:0]];

  // scrubs by id
  bit scrub_busy [SCRUB_IDS];
  logic scrub_sub [SCRUB_IDS];
  logic [33:0] scrub_addr [SCRUB_IDS];
  bit scrub_pushed [SCRUB_IDS];
  int scrub_expect [SCRUB_IDS];
  bit scrub_tolerant [SCRUB_IDS];
  int scrub_epoch [SCRUB_IDS];
  int scrub_last_op [SCRUB_IDS];

  // register model
  bit scrub_enabled = 1;
  int threshold = 16;
  int error_count [ERROR_COUNTS];
  bit threshold_expected = 0;
  int corrected_model = 0;
  int scrub_corrected_model = 0;
  int corrected_demands = 0;

  // counts seen at the ports
  int answers [2];
  int poisoned_seen = 0;
  int reissues_seen = 0;
  int scrub_reads_seen = 0;
  int scrub_writes_seen = 0;
  int scrub_dones_seen = 0;
  int scrub_completions [2];
  int bursts_sent [2];
  real framing_launch_ns [2];

  // A command taken after a reset or framing error, but before the readies
  // have fallen, can be aborted as well, so we accept either answer for it.
  real disturbed_until_ns [2];
  int phy_starved [2];
  int ready_low_cycles [2];
  int ready_low_short_queue [2];
  int latency_histogram [64];
  int max_latency = -1;
  int latency_samples = 0;
  int max_latency_any = -1;
  int latency_samples_any = 0;
  longint contention_cycles [$];
  bit burst_contends [2];
  longint retry_e0_cycle [2];
  longint first_line_cycle [2];
  longint last_line_cycle [2];
  int lines_counted [2];
  int lines_at_last_answer [2];

  longint cycle = 0;

  // A clean direct line whose line register cycle is E0 and which is first
  // shown on the host port in cycle P met contention if any of these fell in
  // cycles E0 - CONTENTION_WINDOW to P: host_valid high with host_ready low, a
  // burst of either subchannel other than a clean demand return (corrected,
  // uncorrectable, retry, scrub or unexpected) entering its line register, a
  // scrub write or scrub done on sch_cmd, or a held or retried line taken by the
  // host. The window is the clean path from the line register to the host
  // output at four slices (10 cycles) plus the two spare cycles, so everything
  // that entered the pipeline ahead of the line is covered.
  localparam int CONTENTION_HISTORY = 4096;

  function automatic void note_contention(input longint at);
    contention_cycles.push_back(at);
    while (contention_cycles.size() > 0 && contention_cycles[0] < cycle - CONTENTION_HISTORY)
      void'(contention_cycles.pop_front());
  endfunction

  // a window older than the history kept counts as contended
  function automatic bit contended(input longint from, input longint to);
    if (from < cycle - CONTENTION_HISTORY)
      return 1;
    foreach (contention_cycles[i])
      if (contention_cycles[i] >= from && contention_cycles[i] <= to)
        return 1;
    return 0;
  endfunction

  function automatic logic [34:0] line_key(input logic sub, input logic [33:0] addr);
    return {sub, addr};
  endfunction

  function automatic logic [511:0] content(input logic sub, input logic [33:0] addr);
    if (content_override.exists(line_key(sub, addr)))
      return content_override[line_key(sub, addr)];
    return line_code::line_hash(content_seed, sub, addr);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'($urandom_range(10000)) / 10000.0;
  endfunction

  function automatic logic [639:0] random_burst();
    logic [639:0] value;
    for (int word = 0; word < 2 * lanes; word++)
      value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // Clock generators

  real core_offset_ns;
  real rdclk_offset_ns [2];
  real ring_offset_ns;

  initial begin
    wait (clocks_started);
    #(core_offset_ns);
    forever begin
      #(core_period_ns / 2.0);
      ck_core = ~ck_core;
    end
  end

  initial begin
    wait (clocks_started);
    #(rdclk_offset_ns[0]);
    forever begin
      #(rdclk_period_ns[0] / 2.0);
      rdclk_a = ~rdclk_a;
    end
  end

  initial begin
    wait (clocks_started);
    #(rdclk_offset_ns[1]);
    forever begin
      #(rdclk_period_ns[1] / 2.0);
      rdclk_b = ~rdclk_b;
    end
  end

  initial begin
    wait (clocks_started);
    #(ring_offset_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------
  // Event model of the tracker, fed in DRAM order

  function automatic void make_final(input int tag, input logic [7:0] status, input bit direct);
    reads[tag].final_known = 1;
    reads[tag].final_ns = $realtime;
    reads[tag].direct = direct;
    reads[tag].expected_status = status;
    final_order[reads[tag].sub].push_back(tag);
  endfunction

  function automatic void request_reissue(input int tag);
    reads[tag].reissues_wanted++;
    reads[tag].reissues_total++;
  endfunction

  function automatic logic [5:0] outcome_flags(input int outcome);
    logic [5:0] flags;
    flags = '0;
    flags[STATUS_CORRECTED] = (outcome == CORRECTED);
    return flags;
  endfunction

  function automatic void release_chain(input logic [34:0] key);
    int tag;
    void'(chains[key].tags.pop_front());
    entries_in_use--;
    while (chains[key].tags.size() > 0) begin
      tag = chains[key].tags[0];
      if (reads[tag].own_outcome == UNCORRECTABLE) begin
        request_reissue(tag);
        return;
      end
      make_final(tag, status_byte(reads[tag].sub, 0, outcome_flags(reads[tag].own_outcome)), 0);
      void'(chains[key].tags.pop_front());
      entries_in_use--;
    end
    chains.delete(key);
  endfunction

  function automatic void count_corrected(input logic sub, input logic [33:0] addr,
                                          input decoded_t decoded, input bit demand);
    int index;
    index = 20 * int'(addr[33:31]) + 10 * int'(sub) + int'(decoded.lane);
    if (error_count[index] < 255)
      error_count[index]++;
    if (error_count[index] >= threshold)
      threshold_expected = 1;
    corrected_model++;
    if (demand && scrub_enabled) begin
      corrected_demands++;
      if (scrub_candidates.exists(line_key(sub, addr)))
        scrub_candidates[line_key(sub, addr)]++;
      else
        scrub_candidates[line_key(sub, addr)] = 1;
    end
  endfunction

  // every read of sub not yet answered may now be aborted
  function automatic void disturb(input int sub);
    logic [34:0] keys [$];
    foreach (reads[tag])
      if (reads[tag].sub == sub && !reads[tag].answered) begin
        reads[tag].tolerant = 1;
        recently_aborted[tag] = 1;
      end
    foreach (chains[key])
      if (key[34] == sub)
        keys.push_back(key);
    foreach (keys[i]) begin
      entries_in_use -= chains[keys[i]].tags.size();
      chains.delete(keys[i]);
    end
    for (int id = 0; id < SCRUB_IDS; id++)
      if (scrub_busy[id] && scrub_sub[id] == sub && scrub_pushed[id]) begin
        scrub_tolerant[id] = 1;
        if (scrub_expect[id] == EXPECT_NONE)
          scrub_expect[id] = EXPECT_DONE;
        else if (scrub_expect[id] == EXPECT_WRITE)
          scrub_expect[id] = EXPECT_EITHER;
      end
    epoch[sub]++;
    in_queue[sub] = 0;
    demand_in_queue[sub] = 0;
    disturbed_until_ns[sub] = 1.0e9;
  endfunction

  // a core reset ends every read without an answer
  function automatic void void_all();
    int tags [$];
    foreach (reads[tag])
      tags.push_back(tag);
    foreach (tags[i]) begin
      reads.delete(tags[i]);
      tag_busy.delete(tags[i]);
    end
    chains.delete();
    entries_in_use = 0;
    for (int s = 0; s < 2; s++) begin
      final_order[s].delete();
      retry_pending[s].delete();
      scrub_push_pending[s].delete();
      if (offer_active[s] && offer_kind[s] != KIND_DEMAND)
        offer_active[s] = 0;
      epoch[s]++;
      in_queue[s] = 0;
      demand_in_queue[s] = 0;
      outstanding_demand[s] = 0;
    end
    for (int id = 0; id < SCRUB_IDS; id++)
      scrub_busy[id] = 0;
    scrub_candidates.delete();
    scrub_enabled = 1;
    threshold = 16;
    threshold_expected = 0;
    for (int n = 0; n < ERROR_COUNTS; n++)
      error_count[n] = 0;
  endfunction

  function automatic void process_return(input int sub, input burst_t entry,
                                         input logic [639:0] driven);
    decoded_t decoded;
    logic [34:0] key;
    int tag;
    chain_c chain;
    bursts_sent[sub]++;
    burst_contends[sub] = 1;
    if (entry.raw || entry.epoch != epoch[sub])
      return;
    in_queue[sub]--;
    if (entry.kind == KIND_DEMAND)
      demand_in_queue[sub]--;
    if (entry.framing_event) begin
      framing_launch_ns[sub] = $realtime;
      disturb(sub);
      return;
    end
    decoded = line_code::decode_line(driven);
    key = line_key(sub[0], entry.addr);
    tag = entry.tag;
    burst_contends[sub] = (entry.kind != KIND_DEMAND || decoded.outcome != CLEAN);

    if (entry.kind == KIND_SCRUB) begin
      if (!scrub_busy[tag] || scrub_epoch[tag] != epoch[sub])
        return;
      if (decoded.outcome == CORRECTED)
        scrub_corrected_model++;
      if (decoded.outcome != CORRECTED)
        scrub_expect[tag] = EXPECT_DONE;
      else
        scrub_expect[tag] = scrub_tolerant[tag] ? EXPECT_EITHER : EXPECT_WRITE;
      return;
    end

    if (!reads.exists(tag))
      return;
    if (reads[tag].tolerant) begin
      if (entry.kind == KIND_DEMAND && decoded.outcome == CORRECTED)
        scrub_possible[key] = 1;
      return;
    end

    if (decoded.outcome == CORRECTED)
      count_corrected(sub[0], entry.addr, decoded, entry.kind == KIND_DEMAND);

    if (entry.kind == KIND_DEMAND) begin
      reads[tag].own_outcome = decoded.outcome;
      if (chains.exists(key)) begin
        chains[key].tags.push_back(tag);
        entries_in_use++;
      end else if (decoded.outcome != UNCORRECTABLE) begin
        make_final(tag, status_byte(sub[0], 0, outcome_flags(decoded.outcome)), 1);
      end else begin
        chain = new;
        chain.tags.push_back(tag);
        chains[key] = chain;
        entries_in_use++;
        request_reissue(tag);
      end
      if (entries_in_use > TRACKER_ENTRIES)
        fail($sformatf("more than %0d tracker entries would be needed", TRACKER_ENTRIES));
      return;
    end

    // retry return
    if (!chains.exists(key) || chains[key].tags[0] != tag) begin
      fail($sformatf("bench: retry of tag %0h returned with no head", tag));
      return;
    end
    if (decoded.outcome != UNCORRECTABLE) begin
      make_final(tag, status_byte(sub[0], reads[tag].reissues_total,
                                  outcome_flags(decoded.outcome)), 0);
      release_chain(key);
    end else if (reads[tag].reissues_total < 2) begin
      request_reissue(tag);
    end else begin
      make_final(tag, status_byte(sub[0], 2, 6'b000101), 0);
      release_chain(key);
    end
  endfunction

  // ---------------------------------------------------------------------
  // PHY models: bursts launched after the rising edge, sampled by the block
  // on the falling edge

  burst_t phy_current [2];
  logic [639:0] phy_driven [2];
  bit phy_beat1 [2];
  bit phy_idle_served [2];
  logic [9:0] stuck_low [2];
  logic [9:0] stuck_high [2];
  logic [9:0] failed_lanes [2];

  function automatic logic [639:0] with_failed_lanes(input int sub, input logic [639:0] burst);
    logic [639:0] junk;
    junk = random_burst();
    for (int lane = 0; lane < lanes; lane++)
      if (failed_lanes[sub][lane])
        burst[64 * lane +: 64] = junk[64 * lane +: 64];
    return burst;
  endfunction

  function automatic logic [319:0] beat_data(input logic [639:0] burst, input int beat);
    logic [319:0] data;
    for (int lane = 0; lane < lanes; lane++)
      data[32 * lane +: 32] = burst[64 * lane + 32 * beat +: 32];
    return data;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_phy
    wire rdclk = (s == 0) ? rdclk_a : rdclk_b;
    logic [319:0] next_data;
    logic [9:0] next_valid;
    logic [639:0] idle_junk;
    crossing_t crossing;

    initial begin
      phy_data[s] = '0;
      phy_valid[s] = '0;
      forever begin
        @(posedge rdclk);
        idle_junk = random_burst();
        next_data = idle_junk[319:0];
        next_valid = '0;
        if (phy_beat1[s]) begin
          next_data = beat_data(phy_driven[s], 1);
          next_valid = phy_current[s].valid1;
          phy_beat1[s] = 0;
          if (!phy_current[s].raw) begin
            crossing.tag = int'(phy_current[s].tag);
            crossing.kind = phy_current[s].kind;
            crossing.contends = burst_contends[s];
            crossing.write_ns = $realtime + rdclk_period_ns[s];
            crossings[s].push_back(crossing);
          end
        end else if (dram[s].size() > 0 && dram[s][0].ready_ns <= $realtime) begin
          if (dram[s][0].idle_before && !phy_idle_served[s]) begin
            phy_idle_served[s] = 1;
          end else begin
            phy_idle_served[s] = 0;
            phy_current[s] = dram[s].pop_front();
            phy_driven[s] = with_failed_lanes(s, phy_current[s].burst);
            process_return(s, phy_current[s], phy_driven[s]);
            next_data = beat_data(phy_driven[s], 0);
            next_valid = phy_current[s].valid0;
            phy_beat1[s] = 1;
          end
        end else if (requests[s].size() > 0) begin
          phy_starved[s]++;
        end
        next_valid = (next_valid & ~stuck_low[s]) | stuck_high[s];
        #(launch_delay_ns[s]);
        phy_data[s] = next_data;
        phy_valid[s] = next_valid;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Requests

  function automatic int allocate_tag();
    int tag;
    do begin
      tag = next_tag;
      next_tag = (next_tag == 4095) ? FIRST_TAG : next_tag + 1;
    end while (tag_busy.exists(tag));
    tag_busy[tag] = 1;
    return tag;
  endfunction

  function automatic request_t line_request(input int sub, input logic [33:0] addr);
    request_t request;
    request.tag = allocate_tag();
    request.addr = addr;
    request.burst = line_code::encode_line(content(sub[0], addr));
    request.retry_mask = '0;
    request.valid0 = '1;
    request.valid1 = '1;
    request.idle_before = 0;
    request.expect_framing = 0;
    request.latency_check = 1;
    request.gap = 0;
    return request;
  endfunction

  function automatic logic [639:0] single_device_mask(input int lane);
    logic [639:0] mask;
    mask = '0;
    for (int k = 0; k < codewords; k++)
      if (k == 0 || $urandom_range(1) == 1)
        mask[64 * lane + 8 * k +: 8] = 8'(random_range(1, 255));
    return mask;
  endfunction

  function automatic logic [639:0] double_device_mask();
    logic [639:0] mask;
    int first;
    int second;
    first = random_range(0, 9);
    second = (first + random_range(1, 9)) % 10;
    mask = '0;
    for (int k = 0; k < codewords; k++) begin
      mask[64 * first + 8 * k +: 8] = 8'(random_range(1, 255));
      mask[64 * second + 8 * k +: 8] = 8'(random_range(1, 255));
    end
    return mask;
  endfunction

  function automatic void push_request(input int sub, input request_t request);
    requests[sub].push_back(request);
  endfunction

  function automatic void dram_push(input int sub, input burst_t entry);
    real ready;
    ready = $realtime + random_real(dram_latency_min_ns, dram_latency_max_ns);
    if (ready < dram_last_ready_ns[sub])
      ready = dram_last_ready_ns[sub];
    dram_last_ready_ns[sub] = ready;
    entry.ready_ns = ready;
    entry.epoch = epoch[sub];
    dram[sub].push_back(entry);
  endfunction

  // a burst with no command behind it, for the reset sweeps
  function automatic void raw_burst(input int sub);
    burst_t entry;
    entry.kind = KIND_DEMAND;
    entry.tag = 0;
    entry.addr = '0;
    entry.burst = line_code::encode_line(line_code::line_hash(content_seed ^ 32'h5a5a, sub[0], 34'(bursts_sent[sub])));
    entry.valid0 = '1;
    entry.valid1 = '1;
    entry.idle_before = 0;
    entry.framing_event = 0;
    entry.raw = 1;
    entry.ready_ns = $realtime;
    entry.epoch = epoch[sub];
    dram[sub].push_front(entry);
  endfunction

  // ---------------------------------------------------------------------
  // Core-clock monitors and the scheduler model

  bit monitors_on = 0;
  int core_edges_low = 0;
  int core_edges_high = 0;
  bit core_was_reset = 0;
  real ready_guard_from_ns [2];
  real ready_guard_to_ns [2];

  logic host_hold;
  logic host_idle_hold;
  logic [511:0] held_data;
  logic [7:0] held_status;
  logic [11:0] held_tag;
  logic host_fresh;
  longint presented_cycle;

  logic cmd_hold;
  logic [1:0] held_op;
  logic held_sub;
  logic [11:0] held_cmd_tag;
  logic [33:0] held_addr;
  logic [639:0] held_cmd_data;

  function automatic void drop_from_order(input int sub, input int tag);
    for (int i = 0; i < final_order[sub].size(); i++)
      if (final_order[sub][i] == tag) begin
        final_order[sub].delete(i);
        return;
      end
  endfunction

  function automatic void retire_if_complete(input int tag);
    if (reads[tag].answered && reads[tag].done) begin
      reads.delete(tag);
      tag_busy.delete(tag);
    end
  endfunction

  // Scrub returns take a burst slot like demand lines, so their completions
  // count as delivered lines in the line interval. The interval ends at the
  // last host answer, because scrubs that complete after it wait on their own
  // read latency and not on the line rate.
  function automatic void count_line(input int sub, input bit answer);
    if (lines_counted[sub] == 0)
      first_line_cycle[sub] = cycle;
    lines_counted[sub]++;
    if (answer) begin
      last_line_cycle[sub] = cycle;
      lines_at_last_answer[sub] = lines_counted[sub];
    end
  endfunction

  function automatic real line_interval(input int sub);
    return real'(last_line_cycle[sub] - first_line_cycle[sub]) / real'(lines_at_last_answer[sub] - 1);
  endfunction

  function automatic void host_take();
    int tag;
    int sub;
    int expected_front;
    int latency;
    read_t record;
    tag = int'(host_tag);
    sub = int'(host_status[SUBCHANNEL]);
    if (!reads.exists(tag)) begin
      fail($sformatf("host answer for tag %0h, which has no read outstanding", tag));
      return;
    end
    record = reads[tag];
    if (record.answered) begin
      fail($sformatf("tag %0h answered twice", tag));
      return;
    end
    if (int'(record.sub) != sub)
      fail($sformatf("tag %0h answered on subchannel %0d, read on %0d", tag, sub, record.sub));
    if (!host_status[POISON]) begin
      if (host_status[ABORT] || host_status[EXHAUSTED] || host_status[FRAMING])
        fail($sformatf("tag %0h: status %02h has abort, exhausted or framing without poison",
                       tag, host_status));
      if (host_data != content(record.sub, record.addr))
        fail($sformatf("tag %0h: data under good status is not the line of address %0h",
                       tag, record.addr));
    end
    if (host_status[7:6] == 2'd3)
      fail($sformatf("tag %0h: reissue count 3", tag));

    if (record.expect_framing) begin
      if (!(host_status[POISON] && host_status[FRAMING]))
        fail($sformatf("tag %0h: framing error not reported, status %02h", tag, host_status));
      ready_guard_from_ns[sub] = $realtime + 16 * core_period_ns;
      ready_guard_to_ns[sub] = framing_launch_ns[sub] + GUARD_CYCLES * core_period_ns;
      disturbed_until_ns[sub] = ready_guard_from_ns[sub];
    end else if (record.tolerant) begin
      if (host_status[POISON] && !(host_status[ABORT] || host_status[FRAMING] || host_status[EXHAUSTED]))
        fail($sformatf("tag %0h: poisoned without a cause, status %02h", tag, host_status));
    end else if (!record.final_known) begin
      fail($sformatf("tag %0h answered before its line is final (status %02h)", tag, host_status));
    end else begin
      if (host_status != record.expected_status)
        fail($sformatf("tag %0h: status %02h, expected %02h", tag, host_status,
                       record.expected_status));
      // Lines of different addresses may leave in any order. Lines of one
      // address on one subchannel must leave in the order they became final.
      expected_front = -1;
      for (int i = 0; i < final_order[sub].size(); i++) begin
        if (reads.exists(final_order[sub][i]) && !reads[final_order[sub][i]].tolerant
            && reads[final_order[sub][i]].addr == record.addr) begin
          expected_front = final_order[sub][i];
          break;
        end
      end
      if (expected_front != tag)
        fail($sformatf("subchannel %0d same-line order: tag %0h (line %0h%s) left before tag %0h (line %0h%s), which was final %0.1f ns earlier",
                       sub, tag, record.addr, record.direct ? ", direct" : ", released",
                       expected_front, reads[expected_front].addr,
                       reads[expected_front].direct ? ", direct" : ", released",
                       record.final_ns - reads[expected_front].final_ns));
    end
    drop_from_order(sub, tag);

    if (record.latency_check && record.direct && record.final_known && !record.tolerant
        && record.own_outcome == CLEAN && record.e3_cycle > 0) begin
      latency = int'(presented_cycle - 1 - record.e3_cycle);
      latency_samples_any++;
      if (latency > max_latency_any)
        max_latency_any = latency;
      if (!contended(record.e3_cycle - CONTENTION_WINDOW, presented_cycle)) begin
        latency_samples++;
        if (latency >= 0 && latency < 64)
          latency_histogram[latency]++;
        if (latency > max_latency)
          max_latency = latency;
      end
    end
    if (!record.direct)
      note_contention(cycle);

    if (host_status[POISON])
      poisoned_seen++;
    answers[sub]++;
    count_line(sub, 1);
    reads[tag].answered = 1;
    if (int'(record.sub) == sub)
      outstanding_demand[sub]--;
    retire_if_complete(tag);
  endfunction

  function automatic void done_take(input int sub, input int tag);
    if (!reads.exists(tag)) begin
      fail($sformatf("sch done for tag %0h, which has no read outstanding", tag));
      return;
    end
    if (int'(reads[tag].sub) != sub)
      fail($sformatf("sch done for tag %0h on the wrong subchannel", tag));
    if (!reads[tag].answered)
      fail($sformatf("sch done for tag %0h before the host took it", tag));
    if (reads[tag].done)
      fail($sformatf("sch done for tag %0h twice", tag));
    reads[tag].done = 1;
    done_cycle[tag] = cycle;

    // a reissue not yet pushed as a retry is dropped once its tag is done
    for (int i = retry_pending[sub].size() - 1; i >= 0; i--)
      if (retry_pending[sub][i] == tag)
        retry_pending[sub].delete(i);
    if (offer_active[sub] && offer_kind[sub] == KIND_RETRY && int'(offer_tag[sub]) == tag)
      retry_cancel[sub] = 1;
    retire_if_complete(tag);
  endfunction

  function automatic void command_take();
    int tag;
    int sub;
    logic [34:0] key;
    tag = int'(sch_cmd_tag);
    sub = int'(sch_cmd_sub);
    key = line_key(sch_cmd_sub, sch_cmd_addr);
    if (sch_cmd_op != OP_SCRUB_WRITE && sch_cmd_data != '0)
      fail($sformatf("sch_cmd op %0d carries non-zero data", sch_cmd_op));

    case (sch_cmd_op)
      OP_REISSUE: begin
        reissues_seen++;
        if (!reads.exists(tag)) begin
          if (!recently_aborted.exists(tag))
            fail($sformatf("reissue for tag %0h, which has no read outstanding", tag));
          return;
        end
        if (int'(reads[tag].sub) != sub || reads[tag].addr != sch_cmd_addr)
          fail($sformatf("reissue for tag %0h names the wrong line", tag));
        if (!reads[tag].tolerant) begin
          if (reads[tag].reissues_wanted == 0) begin
            fail($sformatf("reissue for tag %0h not expected (duplicate or early)", tag));
            return;
          end
          reads[tag].reissues_wanted--;
        end
        retry_pending[reads[tag].sub].push_back(tag);
      end
      OP_SCRUB_READ: begin
        scrub_reads_seen++;
        if (tag >= SCRUB_IDS) begin
          fail($sformatf("scrub read with id %0d", tag));
          return;
        end
        if (scrub_busy[tag])
          fail($sformatf("scrub id %0d reused while outstanding", tag));
        if (scrub_candidates.exists(key) && scrub_candidates[key] > 0)
          scrub_candidates[key]--;
        else if (!scrub_possible.exists(key))
          fail($sformatf("scrub read of line %0d:%0h, which had no corrected demand return",
                         sub, sch_cmd_addr));
        scrub_busy[tag] = 1;
        scrub_sub[tag] = sch_cmd_sub;
        scrub_addr[tag] = sch_cmd_addr;
        scrub_pushed[tag] = 0;
        scrub_expect[tag] = EXPECT_NONE;
        scrub_tolerant[tag] = 0;
        scrub_push_pending[sub].push_back(tag);
      end
      default: begin
        if (sch_cmd_op == OP_SCRUB_WRITE)
          scrub_writes_seen++;
        else
          scrub_dones_seen++;
        if (tag >= SCRUB_IDS || !scrub_busy[tag]) begin
          fail($sformatf("scrub completion op %0d for id %0d, which is not outstanding",
                         sch_cmd_op, tag));
          return;
        end
        if (scrub_sub[tag] != sch_cmd_sub || scrub_addr[tag] != sch_cmd_addr)
          fail($sformatf("scrub completion for id %0d names the wrong line", tag));
        case (scrub_expect[tag])
          EXPECT_NONE:
            fail($sformatf("scrub id %0d completed before its return", tag));
          EXPECT_WRITE:
            if (sch_cmd_op != OP_SCRUB_WRITE)
              fail($sformatf("scrub id %0d: scrub done where a corrected return needs a write", tag));
          EXPECT_DONE:
            if (sch_cmd_op != OP_SCRUB_DONE)
              fail($sformatf("scrub id %0d: scrub write where scrub done is due", tag));
          default: ;
        endcase
        if (sch_cmd_op == OP_SCRUB_WRITE
            && sch_cmd_data != line_code::encode_line(content(sch_cmd_sub, sch_cmd_addr)))
          fail($sformatf("scrub write for id %0d carries the wrong codeword", tag));
        scrub_busy[tag] = 0;
        scrub_last_op[tag] = int'(sch_cmd_op);
        scrub_completions[sub]++;
        count_line(sub, 0);
      end
    endcase
  endfunction

  function automatic void read_accept(input int sub);
    burst_t entry;
    request_t request;
    int tag;
    read_t record;
    in_queue[sub]++;
    if (in_queue[sub] > QUEUE_ENTRIES)
      fail($sformatf("subchannel %0d took a command with %0d already queued", sub, QUEUE_ENTRIES));
    last_accept_cycle[sub] = cycle;
    entry.kind = offer_kind[sub];
    entry.tag = offer_tag[sub];
    entry.addr = offer_addr[sub];
    entry.valid0 = '1;
    entry.valid1 = '1;
    entry.idle_before = 0;
    entry.framing_event = 0;
    entry.raw = 0;
    tag = int'(offer_tag[sub]);

    case (offer_kind[sub])
      KIND_DEMAND: begin
        request = offer_request[sub];
        if (entries_in_use + demand_in_queue[sub] >= TRACKER_ENTRIES)
          fail($sformatf("subchannel %0d took a demand read with %0d tracker entries and queued demand reads",
                         sub, entries_in_use + demand_in_queue[sub]));
        demand_in_queue[sub]++;
        outstanding_demand[sub]++;
        if (outstanding_demand[sub] > max_outstanding_demand[sub])
          max_outstanding_demand[sub] = outstanding_demand[sub];
        record.sub = sub[0];
        record.addr = request.addr;
        record.retry_mask = request.retry_mask;
        record.retries_pushed = 0;
        record.reissues_wanted = 0;
        record.reissues_total = 0;
        record.own_outcome = -1;
        record.final_known = 0;
        record.direct = 0;
        record.expected_status = '0;
        record.answered = 0;
        record.done = 0;
        record.tolerant = request.expect_framing || $realtime < disturbed_until_ns[sub];
        if (record.tolerant)
          recently_aborted[tag] = 1;
        record.expect_framing = request.expect_framing;
        record.latency_check = request.latency_check;
        record.e3_cycle = 0;
        reads[tag] = record;
        entry.burst = request.burst;
        entry.valid0 = request.valid0;
        entry.valid1 = request.valid1;
        entry.idle_before = request.idle_before;
        entry.framing_event = request.expect_framing;
      end
      KIND_RETRY: begin
        if (done_cycle.exists(tag) && done_cycle[tag] < cycle
            && (!reads.exists(tag) || reads[tag].done || reads[tag].addr != offer_addr[sub]))
          fail($sformatf("bench scheduler pushed a retry of tag %0h after its done", tag));
        entry.burst = line_code::encode_line(content(sub[0], offer_addr[sub]));
        if (reads.exists(tag)) begin
          if (reads[tag].retries_pushed < 2)
            entry.burst ^= reads[tag].retry_mask[reads[tag].retries_pushed];
          reads[tag].retries_pushed++;
        end
      end
      default: begin
        entry.burst = line_code::encode_line(content(sub[0], offer_addr[sub]));
        if (scrub_mask.exists(line_key(sub[0], offer_addr[sub])))
          entry.burst ^= scrub_mask[line_key(sub[0], offer_addr[sub])];
        scrub_pushed[tag] = 1;
        scrub_epoch[tag] = epoch[sub];
        if ($realtime < disturbed_until_ns[sub])
          scrub_tolerant[tag] = 1;
      end
    endcase
    dram_push(sub, entry);
    offer_active[sub] = 0;
  endfunction

  function automatic void schedule(input int sub);
    int tag;

    if (retry_cancel[sub] && offer_active[sub] && offer_kind[sub] == KIND_RETRY)
      offer_active[sub] = 0;
    retry_cancel[sub] = 0;

    // retries go ahead of a waiting demand or scrub read
    if (offer_active[sub] && offer_kind[sub] != KIND_RETRY && retry_pending[sub].size() > 0) begin
      if (offer_kind[sub] == KIND_DEMAND)
        requests[sub].push_front(offer_request[sub]);
      else
        scrub_push_pending[sub].push_front(int'(offer_tag[sub]));
      offer_active[sub] = 0;
    end
    if (offer_active[sub])
      return;

    while (retry_pending[sub].size() > 0) begin
      tag = retry_pending[sub].pop_front();
      if (reads.exists(tag) && !reads[tag].done) begin
        offer_active[sub] = 1;
        offer_kind[sub] = KIND_RETRY;
        offer_tag[sub] = 12'(tag);
        offer_addr[sub] = reads[tag].addr;
        return;
      end
    end
    if (scrub_push_pending[sub].size() > 0) begin
      tag = scrub_push_pending[sub].pop_front();
      offer_active[sub] = 1;
      offer_kind[sub] = KIND_SCRUB;
      offer_tag[sub] = 12'(tag);
      offer_addr[sub] = scrub_addr[tag];
      return;
    end
    if (requests[sub].size() > 0 && cycle >= last_accept_cycle[sub] + requests[sub][0].gap) begin
      offer_request[sub] = requests[sub].pop_front();
      offer_active[sub] = 1;
      offer_kind[sub] = KIND_DEMAND;
      offer_tag[sub] = offer_request[sub].tag;
      offer_addr[sub] = offer_request[sub].addr;
    end
  endfunction

  function automatic bit in_core_reset();
    return (!core_rst_n && core_edges_low >= 4) || (core_rst_n && core_was_reset && core_edges_high <= 2);
  endfunction

  always @(posedge ck_core) begin
    cycle++;

    // reset bookkeeping
    if (!core_rst_n) begin
      core_edges_low++;
      core_edges_high = 0;
      core_was_reset = 1;
      if (core_edges_low == 4 && monitors_on)
        void_all();
    end else begin
      core_edges_high++;
      core_edges_low = 0;
    end

    // crossing times to the first register after the synchronisers
    for (int s = 0; s < 2; s++)
      while (crossings[s].size() > 0 && crossings[s][0].write_ns < $realtime) begin
        if (crossings[s][0].kind == KIND_DEMAND && reads.exists(crossings[s][0].tag))
          reads[crossings[s][0].tag].e3_cycle = cycle + 2;
        if (crossings[s][0].kind == KIND_RETRY)
          retry_e0_cycle[s] = cycle + 2;
        if (crossings[s][0].contends)
          note_contention(cycle + 2);
        void'(crossings[s].pop_front());
      end

    if (monitors_on) begin
      if (in_core_reset()) begin
        if (host_valid !== 1'b0 || sch_cmd_valid !== 1'b0)
          fail("host_valid or sch_cmd_valid high during the core reset");
        for (int s = 0; s < 2; s++)
          if (rd_ready[s] !== 1'b0 || rt_ready[s] !== 1'b0)
            fail($sformatf("subchannel %0d ready high during the core reset", s));
      end
      for (int s = 0; s < 2; s++)
        if ($realtime >= ready_guard_from_ns[s] && $realtime <= ready_guard_to_ns[s]
            && (rd_ready[s] === 1'b1 || rt_ready[s] === 1'b1))
          fail($sformatf("subchannel %0d ready high inside the abort guard, %0.1f ns after it began and %0.1f ns before it ends",
                         s, $realtime - ready_guard_from_ns[s], ready_guard_to_ns[s] - $realtime));

      // host port, whose outputs fall when the core reset acts
      if (!core_rst_n || core_edges_high <= 2) begin
        host_hold = 0;
        host_idle_hold = 0;
        cmd_hold = 0;
      end
      if (host_hold && (host_valid !== 1'b1 || host_data !== held_data
                        || host_status !== held_status || host_tag !== held_tag))
        fail("host output changed while host_ready was low");

      // The host output register is loaded only with lines from the output
      // queue, so it also holds while host_valid is low.
      if (host_idle_hold && host_valid === 1'b0
          && (host_data !== held_data || host_status !== held_status || host_tag !== held_tag))
        fail($sformatf("host output changed while host_valid was low, tag %0h status %02h after tag %0h status %02h",
                       host_tag, host_status, held_tag, held_status));
      if (host_valid === 1'b1 && host_fresh) begin
        presented_cycle = cycle;
        if (sch_cmd_valid === 1'b1 && sch_cmd_op == OP_REISSUE && sch_cmd_tag == host_tag)
          fail($sformatf("tag %0h shown on the host port while its reissue still waits in sch_cmd",
                         host_tag));
      end
      if (host_valid === 1'b1 && !host_ready)
        note_contention(cycle);
      if (sch_cmd_valid === 1'b1 && sch_cmd_op[1])
        note_contention(cycle);
      if (host_valid === 1'b1 && host_ready)
        host_take();
      host_hold = (host_valid === 1'b1) && !host_ready;
      host_idle_hold = 1;
      host_fresh = !(host_valid === 1'b1) || host_ready;
      held_data = host_data;
      held_status = host_status;
      held_tag = host_tag;

      // completions
      for (int s = 0; s < 2; s++)
        if (done_valid[s] === 1'b1)
          done_take(s, int'(done_tag[s]));

      // scheduler command port
      if (cmd_hold && (sch_cmd_valid !== 1'b1 || sch_cmd_op !== held_op || sch_cmd_sub !== held_sub
                       || sch_cmd_tag !== held_cmd_tag || sch_cmd_addr !== held_addr
                       || sch_cmd_data !== held_cmd_data))
        fail("sch_cmd changed while sch_cmd_ready was low");
      if (sch_cmd_valid === 1'b1 && sch_cmd_ready)
        command_take();
      cmd_hold = (sch_cmd_valid === 1'b1) && !sch_cmd_ready;
      held_op = sch_cmd_op;
      held_sub = sch_cmd_sub;
      held_cmd_tag = sch_cmd_tag;
      held_addr = sch_cmd_addr;
      held_cmd_data = sch_cmd_data;

      // read ports
      for (int s = 0; s < 2; s++)
        if (offer_active[s] && offer_kind[s] == KIND_DEMAND && rd_ready[s] !== 1'b1) begin
          ready_low_cycles[s]++;
          if (in_queue[s] < QUEUE_ENTRIES / 2)
            ready_low_short_queue[s]++;
        end
      for (int s = 0; s < 2; s++)
        if (offer_active[s] && rd_valid[s] === 1'b1
            && (offer_kind[s] == KIND_RETRY ? rt_ready[s] : rd_ready[s]) === 1'b1)
          read_accept(s);
    end

    for (int s = 0; s < 2; s++) begin
      schedule(s);
      offer_active_q[s] <= offer_active[s];
      offer_kind_q[s] <= offer_kind[s];
      offer_tag_q[s] <= offer_tag[s];
      offer_addr_q[s] <= offer_addr[s];
    end
    host_ready <= ($urandom_range(99) < host_ready_percent);
    sch_cmd_ready <= ($urandom_range(99) < cmd_ready_percent);
  end

  // ---------------------------------------------------------------------
  // Ring master

  logic [47:0] ring_send [$];
  typedef struct {
    logic [47:0] frame;
    longint sent;
  } pass_t;
  pass_t ring_pass [$];
  longint ring_cycle = 0;
  int pass_latency = 0;
  int ring_edges_low = 0;
  int ring_edges_high = 0;
  bit ring_was_reset = 0;
  bit own_pending = 0;
  logic [47:0] own_request;
  bit own_answered = 0;
  logic [47:0] own_response;
  int own_responses = 0;
  bit ring_checks_on = 0;

  always @(posedge ring_clk) begin
    logic [47:0] frame;
    pass_t pass;
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_edges_low++;
      ring_edges_high = 0;
      ring_was_reset = 1;
      ring_pass.delete();
    end else begin
      ring_edges_high++;
      ring_edges_low = 0;
    end

    if (ring_checks_on) begin
      if (((!ring_rst_n && ring_edges_low >= 3) || (ring_rst_n && ring_was_reset && ring_edges_high <= 2))
          && ring_out_valid !== 1'b0)
        fail("ring_out_valid high during the ring reset");

      // A frame driven after edge k arrives in cycle k and must leave in
      // cycle k + 2, which this block samples at edge k + 3.
      if (ring_out_valid === 1'b1) begin
        if (ring_pass.size() > 0 && ring_out_data === ring_pass[0].frame) begin
          pass_latency = int'(ring_cycle - ring_pass[0].sent) - 1;
          if (pass_latency != RING_PASS_CYCLES)
            fail($sformatf("ring frame %012h passed in %0d RING_CLK cycles, expected %0d",
                           ring_pass[0].frame, pass_latency, RING_PASS_CYCLES));
          void'(ring_pass.pop_front());
        end else if (own_pending && ring_out_data[47] && ring_out_data[46:32] === own_request[46:32]
                     && (own_request[46] == 1'b0 || ring_out_data[31:0] === own_request[31:0])) begin
          own_pending = 0;
          own_answered = 1;
          own_response = ring_out_data;
          own_responses++;
        end else begin
          fail($sformatf("unexpected ring frame %012h", ring_out_data));
        end
      end
      if (ring_pass.size() > 0 && ring_cycle - ring_pass[0].sent > RING_PASS_CYCLES + 1) begin
        fail($sformatf("ring frame %012h for another node was not passed on", ring_pass[0].frame));
        void'(ring_pass.pop_front());
      end
    end

    if (ring_send.size() > 0) begin
      frame = ring_send.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= frame;
      pass.sent = ring_cycle;
      if (frame[47]) begin
        pass.frame = frame;
        ring_pass.push_back(pass);
      end else if (frame[45:40] != 0) begin
        pass.frame = {frame[47:46], frame[45:40] - 6'd1, frame[39:0]};
        ring_pass.push_back(pass);
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {16'd0, $urandom};
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result, input bit may_be_lost = 0);
    logic [47:0] frame;
    frame = {1'b0, write, 6'd0, address, write ? data : $urandom};
    own_request = frame;
    own_answered = 0;
    own_pending = 1;
    ring_send.push_back(frame);
    for (int wait_cycles = 0; wait_cycles < 200 && !own_answered; wait_cycles++)
      @(posedge ring_clk);
    if (!own_answered && !may_be_lost)
      fail($sformatf("no ring response to %s of register %02h", write ? "write" : "read", address));
    own_pending = 0;
    result = own_response[31:0];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] result);
    ring_access(0, address, 32'd0, result);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1, address, data, ignored);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string name);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %s reads %0h, expected %0h", name, value & mask, expected & mask));
  endtask

  // ---------------------------------------------------------------------
  // Resets at their minimum lengths, asserted off the clock edges

  task automatic core_reset();
    #(random_real(0.05, core_period_ns - 0.05));
    core_rst_n = 1'b0;
    for (int s = 0; s < 2; s++) begin
      ready_guard_from_ns[s] = $realtime + 5 * core_period_ns;
      ready_guard_to_ns[s] = 1.0e9;
    end
    #(32 * core_period_ns);
    core_rst_n = 1'b1;
    for (int s = 0; s < 2; s++)
      ready_guard_to_ns[s] = $realtime + GUARD_CYCLES * core_period_ns;
  endtask

  task automatic rdclk_reset_assert(input int sub);
    if (sub == 0)
      rdclk_a_rst_n = 1'b0;
    else
      rdclk_b_rst_n = 1'b0;
    disturb(sub);
    ready_guard_from_ns[sub] = $realtime + 3 * rdclk_period_ns[sub] + 10 * core_period_ns;
    ready_guard_to_ns[sub] = 1.0e9;
    disturbed_until_ns[sub] = ready_guard_from_ns[sub];
  endtask

  task automatic rdclk_reset_release(input int sub);
    if (sub == 0)
      rdclk_a_rst_n = 1'b1;
    else
      rdclk_b_rst_n = 1'b1;
    ready_guard_to_ns[sub] = $realtime + GUARD_CYCLES * core_period_ns;
  endtask

  task automatic rdclk_reset(input int sub);
    #(random_real(0.05, rdclk_period_ns[sub] - 0.05));
    rdclk_reset_assert(sub);
    #(16 * rdclk_period_ns[sub]);
    rdclk_reset_release(sub);
  endtask

  task automatic ring_reset();
    #(random_real(0.5, ring_period_ns - 0.5));
    ring_rst_n = 1'b0;
    #(8 * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge ck_core);
  endtask

  function automatic bit all_quiet();
    for (int s = 0; s < 2; s++)
      if (requests[s].size() > 0 || offer_active[s] || dram[s].size() > 0 || phy_beat1[s]
          || retry_pending[s].size() > 0 || scrub_push_pending[s].size() > 0)
        return 0;
    for (int id = 0; id < SCRUB_IDS; id++)
      if (scrub_busy[id])
        return 0;
    return reads.size() == 0;
  endfunction

  // after a stuck port the rest of the run only adds waiting
  task automatic stop_run();
    $display("BENCH FAIL %s: %0d errors, run stopped early", test_name, errors);
    $finish;
  endtask

  task automatic drain(input string step, input int limit = 40000);
    int waited;
    waited = 0;
    while (!all_quiet() && waited < limit) begin
      @(posedge ck_core);
      waited++;
    end
    if (!all_quiet()) begin
      fail($sformatf("%s: traffic did not finish in %0d cycles (%0d reads open)", step, limit,
                     reads.size()));
      foreach (reads[tag])
        if (errors < 25)
          $display("  open tag %0h sub %0d addr %0h answered %0d done %0d tolerant %0d final %0d",
                   tag, reads[tag].sub, reads[tag].addr, reads[tag].answered, reads[tag].done,
                   reads[tag].tolerant, reads[tag].final_known);
      for (int s = 0; s < 2; s++)
        $display("  subchannel %0d: %0d requests, %0d bursts in DRAM, offer %0d, rd_ready %b rt_ready %b",
                 s, requests[s].size(), dram[s].size(), offer_active[s], rd_ready[s], rt_ready[s]);
      stop_run();
    end
    wait_cycles(64);
  endtask

  // wait until both read ports are open again after an abort guard
  task automatic wait_ready(input int limit = 4000);
    int waited;
    waited = 0;
    while (!(rd_ready[0] === 1'b1 && rd_ready[1] === 1'b1) && waited < limit) begin
      @(posedge ck_core);
      waited++;
    end
    if (waited >= limit) begin
      fail("read ports did not open after the reset");
      stop_run();
    end
  endtask

  // ---------------------------------------------------------------------
  // Line vectors from the reference model

  logic [1159:0] clean_vectors [0:15];
  logic [1159:0] single_vectors [0:39];
  logic [1159:0] double_vectors [0:23];

  function automatic void check_vector(input logic [1159:0] vector, input string name);
    decoded_t decoded;
    decoded = line_code::decode_line(vector[639:0]);
    if (int'(decoded.outcome) != int'(vector[1159:1156]) || decoded.lane != vector[1155:1152]
        || (decoded.outcome != UNCORRECTABLE && decoded.data != vector[1151:640]))
      fail($sformatf("bench decoder disagrees with the model on %s", name));
    if (decoded.outcome == CLEAN && line_code::encode_line(vector[1151:640]) != vector[639:0])
      fail($sformatf("bench encoder disagrees with the model on %s", name));
  endfunction

  task automatic load_vectors();
    $readmemh("tests/cases/lines_clean.hex", clean_vectors);
    $readmemh("tests/cases/lines_single.hex", single_vectors);
    $readmemh("tests/cases/lines_double.hex", double_vectors);
    foreach (clean_vectors[i])
      check_vector(clean_vectors[i], $sformatf("clean vector %0d", i));
    foreach (single_vectors[i])
      check_vector(single_vectors[i], $sformatf("single vector %0d", i));
    foreach (double_vectors[i])
      check_vector(double_vectors[i], $sformatf("double vector %0d", i));
  endtask

  // a request that returns the vector's burst, at a line that holds its data
  function automatic request_t vector_request(input int sub, input logic [33:0] addr,
                                              input logic [1159:0] vector);
    request_t request;
    content_override[line_key(sub[0], addr)] = vector[1151:640];
    request = line_request(sub, addr);
    request.burst = vector[639:0];
    return request;
  endfunction

  // ---------------------------------------------------------------------
  // Runs

  function automatic logic [33:0] random_address();
    return {2'($urandom_range(3)), 32'($urandom)};
  endfunction

  task automatic run_workload();
    request_t request;
    rdclk_period_ns[0] = 1.2375;
    rdclk_period_ns[1] = 1.2375;
    dram_latency_min_ns = FULL_RATE_LATENCY_NS - FULL_RATE_JITTER_NS;
    dram_latency_max_ns = FULL_RATE_LATENCY_NS + FULL_RATE_JITTER_NS;
    host_ready_percent = 100;
    cmd_ready_percent = 100;
    wait_ready();
    for (int s = 0; s < 2; s++) begin
      lines_counted[s] = 0;
      scrub_completions[s] = 0;
    end
    for (int i = 0; i < 1100; i++)
      for (int s = 0; s < 2; s++) begin
        request = line_request(s, random_address());
        if ($urandom_range(99) < 4)
          request.burst ^= single_device_mask(random_range(0, 9));
        push_request(s, request);
      end
    drain("workload");

    $display("FIGURE line_interval_a %0.3f", line_interval(0));
    $display("FIGURE line_interval_b %0.3f", line_interval(1));
    $display("FIGURE clean_latency %0d", max_latency);
    $display("workload: worst clean latency %0d over all %0d clean lines, contention included",
             max_latency_any, latency_samples_any);
    $display("workload: %0d and %0d lines, %0d scrub completions, %0d clean lines without contention",
             answers[0], answers[1], scrub_completions[0] + scrub_completions[1], latency_samples);
    $display("workload: PHY idle for want of a read in %0d and %0d RDCLK cycles",
             phy_starved[0], phy_starved[1]);
    $display("workload: sch_*_rd_ready low under a waiting demand read in %0d and %0d cycles, %0d and %0d of them with fewer than %0d commands queued",
             ready_low_cycles[0], ready_low_cycles[1], ready_low_short_queue[0],
             ready_low_short_queue[1], QUEUE_ENTRIES / 2);
    for (int latency = 0; latency < 64; latency++)
      if (latency_histogram[latency] > 0)
        $display("workload: %0d clean lines without contention at latency %0d",
                 latency_histogram[latency], latency);
    for (int s = 0; s < 2; s++)
      if (line_interval(s) > INTERVAL_BOUND)
        fail($sformatf("subchannel %0d line interval above %0.2f cycles", s, INTERVAL_BOUND));
    if (max_latency > LATENCY_BOUND || latency_samples == 0)
      fail($sformatf("clean-line latency without contention %0d cycles, bound %0d", max_latency,
                     LATENCY_BOUND));
  endtask

  // random traffic over a small set of lines, readies random every cycle
  task automatic run_random_ready();
    request_t request;
    logic [33:0] pool [2][24];
    int choice;
    host_ready_percent = 50;
    cmd_ready_percent = 50;
    dram_latency_min_ns = 40.0;
    dram_latency_max_ns = 200.0;
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 24; i++)
        pool[s][i] = random_address();
    wait_ready();
    for (int i = 0; i < 400; i++)
      for (int s = 0; s < 2; s++) begin
        request = line_request(s, pool[s][random_range(0, 23)]);
        choice = random_range(0, 99);
        if (choice < 10) begin
          request.burst ^= single_device_mask(random_range(0, 9));
          if ($urandom_range(1) == 1)
            scrub_mask[line_key(s[0], request.addr)] = single_device_mask(random_range(0, 9));
          else
            scrub_mask.delete(line_key(s[0], request.addr));
        end else if (choice < 20) begin
          request.burst ^= double_device_mask();
          choice = random_range(0, 9);
          if (choice >= 6)
            request.retry_mask[0] = double_device_mask();
          if (choice >= 8)
            request.retry_mask[1] = double_device_mask();
          if (choice == 5)
            request.retry_mask[0] = single_device_mask(random_range(0, 9));
        end
        request.gap = random_range(0, 6);
        push_request(s, request);
      end
    drain("random readies", 80000);
    $display("random readies: %0d and %0d answers, %0d reissues, %0d scrub reads, %0d poisoned",
             answers[0], answers[1], reissues_seen, scrub_reads_seen, poisoned_seen);
    if (reissues_seen == 0 || scrub_reads_seen == 0)
      fail("random traffic produced no reissue or no scrub");
  endtask

  task automatic check_counters(input string step);
    logic [31:0] value;
    ring_expect(REG_REISSUES, 32'hffff, reissues_seen, "REISSUES");
    ring_expect(REG_POISONED, 32'hffff, poisoned_seen, "POISONED");
    ring_read(REG_CORRECTED, value);
    if (int'(value[15:0]) < corrected_model || int'(value[15:0]) > corrected_model + scrub_corrected_model)
      fail($sformatf("%s: CORRECTED reads %0d, expected %0d to %0d", step, value[15:0],
                     corrected_model, corrected_model + scrub_corrected_model));
    ring_read(REG_SCRUB_DROPPED, value);
    if (int'(value[15:0]) + scrub_reads_seen != corrected_demands)
      fail($sformatf("%s: %0d scrub reads and %0d dropped scrubs for %0d corrected demand returns",
                     step, scrub_reads_seen, value[15:0], corrected_demands));
    for (int n = 0; n < ERROR_COUNTS; n++)
      ring_expect(REG_ERROR_COUNT + 8'(n), 32'hff, error_count[n], $sformatf("ERROR_COUNT %0d", n));
    ring_expect(REG_STATUS, 32'h1, {31'd0, threshold_expected}, "STATUS threshold");
  endtask

  task automatic run_errors();
    request_t request;
    logic [33:0] addr;
    logic [31:0] value;
    host_ready_percent = 100;
    cmd_ready_percent = 100;
    dram_latency_min_ns = 40.0;
    dram_latency_max_ns = 120.0;
    wait_ready();
    ring_write(REG_THRESHOLD, 32'd3);
    threshold = 3;

    // a single-device error in every lane, spaced so that no scrub is dropped
    foreach (single_vectors[i])
      for (int s = 0; s < 2; s++) begin
        addr = {3'(i % 8), 31'(32'h100 + 16 * i + s)};
        request = vector_request(s, addr, single_vectors[i]);
        if (i % 3 == 0)
          scrub_mask[line_key(s[0], addr)] = single_device_mask(i % 10);
        else if (i % 3 == 1)
          scrub_mask[line_key(s[0], addr)] = double_device_mask();
        request.gap = 60;
        push_request(s, request);
      end
    drain("single-device errors", 60000);
    if (scrub_writes_seen == 0 || scrub_dones_seen == 0)
      fail("scrub path gave no scrub write or no scrub done");

    // double-device errors: fixed by a reissue, fixed by the second, exhausted
    foreach (double_vectors[i])
      for (int s = 0; s < 2; s++) begin
        addr = {3'(i % 6), 31'(32'h8000 + 16 * i + s)};
        request = vector_request(s, addr, double_vectors[i]);
        case (i % 4)
          1: request.retry_mask[0] = single_device_mask(i % 10);
          2: request.retry_mask[0] = double_device_mask();
          3: begin
            request.retry_mask[0] = double_device_mask();
            request.retry_mask[1] = double_device_mask();
          end
          default: ;
        endcase
        push_request(s, request);
      end
    foreach (clean_vectors[i])
      for (int s = 0; s < 2; s++)
        push_request(s, vector_request(s, {3'd1, 31'(32'h20000 + 16 * i + s)}, clean_vectors[i]));
    drain("double-device errors");

    // a burst of corrected lines overruns the scrub queue
    for (int i = 0; i < 12; i++) begin
      request = line_request(0, {3'd2, 31'(32'h30000 + i)});
      request.burst ^= single_device_mask(4);
      push_request(0, request);
    end
    drain("scrub queue overrun");

    // Many heads are held while the host stalls, so clean lines wait in the
    // slots around each head's slot. B takes tracker entries from the top and
    // needs nearly the whole budget to reach the low ones, and its last round
    // shifts the slots by two.
    for (int round = 0; round < 3; round++) begin
      cmd_ready_percent = 0;
      host_ready_percent = 0;
      if (round == 2)
        for (int j = 0; j < 2; j++)
          push_request(1, line_request(1, {3'd6, 31'(32'h50000 + 4 * j)}));
      for (int i = 0; i < (round == 0 ? 12 : 30); i++)
        for (int s = 0; s < 2; s++) begin
          if (s != (round == 0 ? 0 : 1))
            continue;
          request = line_request(s, {3'd4, 31'(32'h50000 + 1024 * round + 16 * i + s)});
          request.burst ^= double_device_mask();
          if (i % 3 == 2)
            request.retry_mask[0] = single_device_mask(i % 10);
          push_request(s, request);
          for (int j = 0; j < 3; j++)
            push_request(s, line_request(s, {3'd5, 31'(32'h50000 + 1024 * round + 16 * i + 4 * j + s)}));
        end
      wait_cycles(600);
      cmd_ready_percent = 100;
      wait_cycles(600);
      host_ready_percent = 100;
      drain($sformatf("many heads at once, round %0d", round));
    end

    $display("errors: %0d reissues, %0d poisoned, %0d scrub writes, %0d scrub dones, %0d scrub reads",
             reissues_seen, poisoned_seen, scrub_writes_seen, scrub_dones_seen, scrub_reads_seen);
    check_counters("errors");
    ring_expect(REG_DROPPED_A, 32'hffff, 0, "DROPPED_A");
    ring_expect(REG_DROPPED_B, 32'hffff, 0, "DROPPED_B");

    // clear the threshold bit and every count
    ring_write(REG_STATUS, 32'h1);
    ring_expect(REG_STATUS, 32'h1, 0, "STATUS after clear");
    ring_write(REG_CONTROL, 32'h3);
    for (int n = 0; n < ERROR_COUNTS; n++)
      error_count[n] = 0;
    threshold_expected = 0;
    for (int n = 0; n < ERROR_COUNTS; n++)
      ring_expect(REG_ERROR_COUNT + 8'(n), 32'hff, 0, $sformatf("ERROR_COUNT %0d after clear", n));
    ring_expect(REG_CONTROL, 32'h1, 1, "CONTROL scrub enable");

    // no scrub while scrubbing is off
    ring_write(REG_CONTROL, 32'h0);
    scrub_enabled = 0;
    value = scrub_reads_seen;
    for (int i = 0; i < 4; i++) begin
      request = line_request(1, {3'd3, 31'(32'h40000 + i)});
      request.burst ^= single_device_mask(7);
      push_request(1, request);
    end
    drain("scrubbing off");
    if (scrub_reads_seen != int'(value))
      fail("scrub read issued with scrubbing disabled");
    ring_expect(REG_ERROR_COUNT + 8'(20 * 3 + 10 + 7), 32'hff, 4, "ERROR_COUNT with scrubbing off");

    // one device's count saturates
    for (int i = 0; i < 260; i++) begin
      request = line_request(0, {3'd6, 31'(32'h60000 + i)});
      request.burst ^= single_device_mask(2);
      push_request(0, request);
    end
    drain("error count saturation");
    ring_expect(REG_ERROR_COUNT + 8'(20 * 6 + 2), 32'hff, 255, "ERROR_COUNT saturated");
  endtask

  task automatic wait_reissue(input int tag, input int limit = 2000);
    int waited;
    waited = 0;
    while (!(reads.exists(tag) && reads[tag].retries_pushed > 0) && waited < limit) begin
      @(posedge ck_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("no retry of tag %0h was pushed", tag));
  endtask

  task automatic run_same_line();
    request_t request;
    request_t follower;
    logic [33:0] x;
    logic [33:0] y;
    int head;
    int sub;
    int waited;
    int walk_hits;
    walk_hits = 0;
    host_ready_percent = 100;
    cmd_ready_percent = 100;
    dram_latency_min_ns = 50.0;
    dram_latency_max_ns = 50.0;
    wait_ready();

    // held lines behind their head, one of them uncorrectable (R7)
    for (int round = 0; round < 4; round++) begin
      x = random_address();
      y = random_address();
      for (int s = 0; s < 2; s++) begin
        request = line_request(s, x);
        request.burst ^= double_device_mask();
        push_request(s, request);
        push_request(s, line_request(s, x));
        push_request(s, line_request(s, y));
        request = line_request(s, x);
        request.burst ^= double_device_mask();
        if (round % 2 == 1)
          request.retry_mask[0] = double_device_mask();
        push_request(s, request);
        request = line_request(s, x);
        request.burst ^= single_device_mask(round);
        push_request(s, request);
        push_request(s, line_request(s, x));
      end
      drain("held lines");
    end

    // a demand read of the line right behind the retry that completes it (R6)
    for (int round = 0; round < 12; round++) begin
      x = random_address();
      request = line_request(0, x);
      request.burst ^= double_device_mask();
      head = request.tag;
      push_request(0, request);
      push_request(1, line_request(1, random_address()));
      wait_reissue(head);
      wait_cycles(round % 3);
      follower = line_request(0, x);
      if (round % 4 == 3)
        follower.burst ^= double_device_mask();
      requests[0].push_front(follower);
      drain("demand behind a retry");
    end

    // a demand read acting in the cycle the walk frees the last held line (M1)
    for (int held = 3; held <= 5; held++)
      for (int delay = 0; delay < 6; delay++) begin
        sub = (held + delay) % 2;
        y = random_address();
        request = line_request(sub, y);
        request.burst ^= double_device_mask();
        head = request.tag;
        push_request(sub, request);
        for (int i = 0; i < held; i++)
          push_request(sub, line_request(sub, y));
        wait_reissue(head);
        wait_cycles(delay);
        follower = line_request(sub, y);
        requests[sub].push_front(follower);
        waited = 0;
        while (!(reads.exists(follower.tag) && reads[follower.tag].e3_cycle > 0) && waited < 2000) begin
          @(posedge ck_core);
          waited++;
        end
        if (reads.exists(follower.tag) && reads[follower.tag].e3_cycle > 0
            && reads[follower.tag].e3_cycle - retry_e0_cycle[sub] == held)
          walk_hits++;
        drain("demand as the walk frees a held line");
      end
    if (walk_hits == 0)
      fail("no demand read acted in the cycle its line's last held entry was freed");

    // the same address on both subchannels, one uncorrectable (R8)
    max_latency_any = -1;
    for (int round = 0; round < 4; round++) begin
      x = random_address();
      request = line_request(round % 2, x);
      request.burst ^= double_device_mask();
      push_request(round % 2, request);
      request = line_request(1 - round % 2, x);
      push_request(1 - round % 2, request);
      drain("same address on both subchannels");
    end
    if (max_latency_any > LATENCY_BOUND)
      fail($sformatf("clean line held behind the other subchannel: latency %0d", max_latency_any));

    // 33 reads of one hot line, the first uncorrectable
    x = random_address();
    request = line_request(0, x);
    request.burst ^= double_device_mask();
    push_request(0, request);
    for (int i = 0; i < 32; i++)
      push_request(0, line_request(0, x));
    drain("hot line");
    if (poisoned_seen != 0)
      fail($sformatf("%0d lines poisoned in the same-line run", poisoned_seen));
    $display("same line: %0d and %0d answers, %0d reissues, worst clean latency %0d",
             answers[0], answers[1], reissues_seen, max_latency_any);
    $display("same line: %0d of 18 demand reads acted as the walk freed the last held line",
             walk_hits);
  endtask

  task automatic background_traffic(input int count, input int gap);
    request_t request;
    for (int i = 0; i < count; i++)
      for (int s = 0; s < 2; s++) begin
        request = line_request(s, random_address());
        if ($urandom_range(9) == 0)
          request.burst ^= single_device_mask(random_range(0, 9));
        request.gap = gap;
        push_request(s, request);
      end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    request_t request;
    logic [33:0] x;
    int head;
    int waited;
    host_ready_percent = 100;
    cmd_ready_percent = 100;
    dram_latency_min_ns = 40.0;
    dram_latency_max_ns = 160.0;
    wait_ready();
    ring_write(REG_THRESHOLD, 32'd7);

    // each RDCLK reset alone in mid-traffic
    for (int s = 0; s < 2; s++) begin
      background_traffic(120, 2);
      wait_cycles(150);
      rdclk_reset(s);
      wait_cycles(GUARD_CYCLES + 40);
      drain($sformatf("RDCLK reset %0d", s));
    end

    // a second RDCLK reset while the guard of the first runs
    for (int s = 0; s < 2; s++) begin
      background_traffic(40, 2);
      wait_cycles(100);
      rdclk_reset(s);
      wait_cycles(250);
      rdclk_reset(s);
      wait_cycles(GUARD_CYCLES + 40);
      drain($sformatf("RDCLK reset %0d inside the guard", s));
    end

    // a head's reissue held in sch_cmd across an RDCLK reset, then its tag reused (M2)
    for (int s = 0; s < 2; s++) begin
      x = random_address();
      request = line_request(s, x);
      request.burst ^= double_device_mask();
      head = int'(request.tag);
      cmd_ready_percent = 0;
      push_request(s, request);
      push_request(s, line_request(s, x));
      push_request(s, line_request(s, random_address()));
      waited = 0;
      while (!(sch_cmd_valid === 1'b1 && sch_cmd_op == OP_REISSUE && int'(sch_cmd_tag) == head)
             && waited < 3000) begin
        @(posedge ck_core);
        waited++;
      end
      if (waited >= 3000)
        fail($sformatf("no reissue of tag %0h reached sch_cmd", head));
      rdclk_reset(s);
      wait_cycles(300);
      if (reads.exists(head) && reads[head].answered)
        fail($sformatf("tag %0h answered while its reissue waits in sch_cmd", head));
      cmd_ready_percent = 100;
      waited = 0;
      while (reads.exists(head) && waited < 4000) begin
        @(posedge ck_core);
        waited++;
      end
      if (reads.exists(head))
        fail($sformatf("tag %0h not answered and done after its reissue was taken", head));

      // the scheduler reuses the tag at once for another line
      request = line_request(s, random_address());
      tag_busy.delete(int'(request.tag));
      request.tag = 12'(head);
      tag_busy[head] = 1;
      push_request(s, request);
      wait_ready();
      background_traffic(10, 0);
      drain($sformatf("reissue held across RDCLK reset %0d", s));
    end

    // core reset alone in mid-traffic
    background_traffic(120, 2);
    wait_cycles(150);
    core_reset();
    wait_cycles(3);
    ring_expect(REG_THRESHOLD, 32'hff, 16, "THRESHOLD after core reset");
    ring_expect(REG_CONTROL, 32'h1, 1, "CONTROL after core reset");
    wait_ready();
    drain("core reset");

    // ring reset alone while a request is in flight, then an access right after it
    ring_write(REG_THRESHOLD, 32'd7);
    background_traffic(60, 2);
    fork
      ring_access(1, REG_THRESHOLD, 32'd9, value, 1);
      begin
        repeat (2) @(posedge ring_clk);
        ring_reset();
      end
    join
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_read(REG_THRESHOLD, value);
    if (value[7:0] != 8'd7 && value[7:0] != 8'd9)
      fail($sformatf("THRESHOLD %0d after the ring reset, expected 7 or 9", value[7:0]));
    ring_expect(REG_ID, 32'hffffffff, ID_VALUE, "ID after ring reset");
    drain("ring reset");

    // every reset together
    background_traffic(120, 2);
    wait_cycles(150);
    fork
      core_reset();
      rdclk_reset(0);
      rdclk_reset(1);
      ring_reset();
    join
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_expect(REG_ID, 32'hffffffff, ID_VALUE, "ID right after all resets");
    wait_ready();
    background_traffic(60, 0);
    drain("all resets");
    $display("resets: %0d and %0d answers, %0d poisoned", answers[0], answers[1], poisoned_seen);
    ring_read(REG_DROPPED_A, value);
    $display("resets: DROPPED_A %0d", value[15:0]);
  endtask

  // release each reset at every point of a burst crossing
  task automatic run_reset_sweep();
    real step_ns;
    host_ready_percent = 100;
    cmd_ready_percent = 100;
    dram_latency_min_ns = 40.0;
    dram_latency_max_ns = 60.0;
    wait_ready();
    step_ns = rdclk_period_ns[0] / 4.0 + 0.013;
    for (int point = 0; point < 20; point++) begin
      background_traffic(8, 1);
      drain($sformatf("traffic before RDCLK_A release point %0d", point));

      // A alone, released from a period before a burst with no command to past its crossing
      @(posedge rdclk_a);
      #(0.05);
      rdclk_reset_assert(0);
      #(16 * rdclk_period_ns[0]);
      raw_burst(0);
      #(point * step_ns + 0.031);
      rdclk_reset_release(0);
      wait_cycles(GUARD_CYCLES + 20);
      background_traffic(6, 0);
      drain($sformatf("RDCLK_A release point %0d", point));
    end
    for (int point = 0; point < 20; point++) begin
      background_traffic(8, 1);
      wait_cycles(30);

      // the core alone in traffic, released across a burst on B
      #(0.21);
      core_rst_n = 1'b0;
      for (int s = 0; s < 2; s++) begin
        ready_guard_from_ns[s] = $realtime + 5 * core_period_ns;
        ready_guard_to_ns[s] = 1.0e9;
      end
      #(32 * core_period_ns);
      @(posedge rdclk_b);
      #(0.05);
      raw_burst(1);
      #(point * step_ns + 0.017);
      core_rst_n = 1'b1;
      for (int s = 0; s < 2; s++)
        ready_guard_to_ns[s] = $realtime + GUARD_CYCLES * core_period_ns;
      wait_ready();
      background_traffic(6, 0);
      drain($sformatf("core release point %0d", point));
    end
    $display("reset sweep: %0d and %0d answers, %0d poisoned", answers[0], answers[1], poisoned_seen);
  endtask

  task automatic run_framing();
    request_t request;
    logic [33:0] x;
    int scrub_id;
    int poisoned_before;
    real period_before;
    host_ready_percent = 100;
    cmd_ready_percent = 100;
    dram_latency_min_ns = 40.0;
    dram_latency_max_ns = 40.0;
    wait_ready();

    // one lane valid dropped for a beat is still a beat
    for (int i = 0; i < 10; i++) begin
      request = line_request(0, random_address());
      if (i % 2 == 0)
        request.valid0[i] = 1'b0;
      else
        request.valid1[i] = 1'b0;
      push_request(0, request);
      request = line_request(1, random_address());
      request.valid1[9 - i] = 1'b0;
      push_request(1, request);
    end
    drain("one valid dropped");
    if (poisoned_seen != 0)
      fail("a single dropped lane valid poisoned a line");

    // R0 to R4 back to back, a framing error in R0's first beat
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 5; i++) begin
        request = line_request(s, random_address());
        if (i == 0) begin
          request.valid0 = 10'b1110010011;
          request.expect_framing = 1;
        end
        if (i == 4)
          request.idle_before = 1;
        push_request(s, request);
      end
      drain($sformatf("framing error on %0d", s));
      background_traffic(20, 0);
      drain($sformatf("traffic after the framing error on %0d", s));
    end

    // A lone beat with up to 14 reads queued behind it on each subchannel.
    // The framing stays armed, so their bursts keep arriving while the queue
    // is answered, and the queue length moves the last answer across the
    // burst arrivals.
    dram_latency_min_ns = 120.0;
    dram_latency_max_ns = 120.0;
    for (int queued = 4; queued <= 14; queued++) begin
      for (int s = 0; s < 2; s++) begin
        request = line_request(s, random_address());
        request.valid1 = '0;
        request.expect_framing = 1;
        push_request(s, request);
        for (int i = 0; i < queued; i++)
          push_request(s, line_request(s, random_address()));
      end
      drain($sformatf("lone beat with %0d reads queued", queued));
      wait_ready();
    end
    dram_latency_min_ns = 40.0;
    dram_latency_max_ns = 40.0;

    // two dissenting lanes, the higher one on every lane index
    for (int lane = 1; lane < 10; lane++) begin
      for (int s = 0; s < 2; s++) begin
        request = line_request(s, random_address());
        request.valid0[lane] = 1'b0;
        request.valid0[random_range(0, lane - 1)] = 1'b0;
        request.expect_framing = 1;
        push_request(s, request);
      end
      drain($sformatf("two dissenting lanes up to %0d", lane));
    end

    // a lone beat followed by an idle cycle
    request = line_request(1, random_address());
    request.valid1 = '0;
    request.expect_framing = 1;
    push_request(1, request);
    push_request(1, line_request(1, random_address()));
    drain("lone beat");
    background_traffic(10, 0);
    drain("traffic after the lone beat");

    // a failed device: valid stuck low on A lane 3, stuck high on B lane 7, junk data
    poisoned_before = poisoned_seen;
    stuck_low[0][3] = 1'b1;
    failed_lanes[0][3] = 1'b1;
    stuck_high[1][7] = 1'b1;
    failed_lanes[1][7] = 1'b1;
    for (int i = 0; i < 40; i++)
      for (int s = 0; s < 2; s++)
        push_request(s, line_request(s, random_address()));
    drain("failed device");
    stuck_low[0] = '0;
    stuck_high[1] = '0;
    failed_lanes[0] = '0;
    failed_lanes[1] = '0;
    if (poisoned_seen != poisoned_before)
      fail($sformatf("%0d lines poisoned with one failed device", poisoned_seen - poisoned_before));

    // a scrub queued at an RDCLK reset ends with scrub done and no host answer
    x = random_address();
    request = line_request(0, x);
    request.burst ^= single_device_mask(2);
    scrub_mask[line_key(1'b0, x)] = single_device_mask(2);
    push_request(0, request);
    scrub_id = -1;
    for (int waited = 0; waited < 3000 && scrub_id < 0; waited++) begin
      @(posedge ck_core);
      for (int id = 0; id < SCRUB_IDS; id++)
        if (scrub_busy[id] && scrub_pushed[id] && scrub_addr[id] == x)
          scrub_id = id;
    end
    if (scrub_id < 0)
      fail("no scrub read reached subchannel A");
    rdclk_reset(0);
    wait_ready();
    drain("scrub at RDCLK reset");
    if (scrub_id >= 0 && scrub_last_op[scrub_id] != int'(OP_SCRUB_DONE))
      fail("scrub queued at the RDCLK reset did not end with scrub done");
    background_traffic(10, 0);
    drain("traffic after the scrub reset");

    // lane FIFOs on A overflow while the core clock runs slow
    ring_expect(REG_STATUS, 32'h2, 32'h0, "STATUS overflow A before");
    period_before = core_period_ns;
    core_period_ns = 4.0;
    wait_cycles(4);
    for (int i = 0; i < 24; i++)
      raw_burst(0);
    wait_cycles(200);
    core_period_ns = period_before;
    wait_cycles(40);

    // the burst after the overflow carries the framing mark, so it must have no command
    raw_burst(0);
    raw_burst(0);
    wait_cycles(GUARD_CYCLES + 20);
    ring_expect(REG_STATUS, 32'h2, 32'h2, "STATUS overflow A");
    ring_write(REG_STATUS, 32'h2);
    ring_expect(REG_STATUS, 32'h2, 32'h0, "STATUS overflow A after clear");
    wait_ready();
    background_traffic(10, 0);
    drain("traffic after the overflow on A");

    // the same on B
    ring_expect(REG_STATUS, 32'h4, 32'h0, "STATUS overflow B before");
    core_period_ns = 4.0;
    wait_cycles(4);
    for (int i = 0; i < 24; i++)
      raw_burst(1);
    wait_cycles(200);
    core_period_ns = period_before;
    wait_cycles(40);
    raw_burst(1);
    raw_burst(1);
    wait_cycles(GUARD_CYCLES + 20);
    ring_expect(REG_STATUS, 32'h4, 32'h4, "STATUS overflow B");
    ring_write(REG_STATUS, 32'h4);
    ring_expect(REG_STATUS, 32'h4, 32'h0, "STATUS overflow B after clear");
    wait_ready();
    background_traffic(10, 0);
    drain("traffic after the overflow on B");
    $display("framing: %0d and %0d answers, %0d poisoned", answers[0], answers[1], poisoned_seen);
  endtask

  task automatic run_core_stall();
    host_ready_percent = 0;
    cmd_ready_percent = 100;
    dram_latency_min_ns = 40.0;
    dram_latency_max_ns = 120.0;
    wait_ready();
    background_traffic(300, 0);
    wait_cycles(3000);
    $display("core stall: %0d and %0d demand reads held with the host stalled",
             max_outstanding_demand[0], max_outstanding_demand[1]);
    for (int s = 0; s < 2; s++)
      if (max_outstanding_demand[s] < STAGING_SLOTS - 8 || max_outstanding_demand[s] > STAGING_SLOTS + 8)
        fail($sformatf("subchannel %0d held %0d demand reads, staging has %0d slots", s,
                       max_outstanding_demand[s], STAGING_SLOTS));

    // release the stall, every staging slot and ready-queue entry has a line
    host_ready_percent = 100;
    drain("host release after the stall");
    host_ready_percent = 0;
    background_traffic(300, 0);
    wait_cycles(3000);
    core_reset();
    requests[0].delete();
    requests[1].delete();
    offer_active[0] = 0;
    offer_active[1] = 0;
    host_ready_percent = 100;
    wait_ready();

    // full rate afterwards
    rdclk_period_ns[0] = 1.2375;
    rdclk_period_ns[1] = 1.2375;
    dram_latency_min_ns = FULL_RATE_LATENCY_NS - FULL_RATE_JITTER_NS;
    dram_latency_max_ns = FULL_RATE_LATENCY_NS + FULL_RATE_JITTER_NS;
    for (int s = 0; s < 2; s++) begin
      lines_counted[s] = 0;
      answers[s] = 0;
    end
    background_traffic(300, 0);
    drain("full rate after the core reset");
    for (int s = 0; s < 2; s++) begin
      $display("core stall: subchannel %0d %0d lines at %0.3f cycles each", s, answers[s],
               line_interval(s));
      if (answers[s] != 300)
        fail($sformatf("subchannel %0d answered %0d of 300 reads after the core reset", s, answers[s]));
      if (line_interval(s) > INTERVAL_BOUND)
        fail($sformatf("subchannel %0d below full rate after the core reset", s));
    end
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [47:0] frame;
    host_ready_percent = 100;
    cmd_ready_percent = 100;
    dram_latency_min_ns = 40.0;
    dram_latency_max_ns = 80.0;

    // reset values and read-only registers
    ring_expect(REG_ID, 32'hffffffff, ID_VALUE, "ID");
    ring_expect(REG_CONTROL, 32'h1, 1, "CONTROL");
    ring_expect(REG_THRESHOLD, 32'hff, 16, "THRESHOLD");
    ring_expect(REG_STATUS, 32'h3f, 0, "STATUS");
    for (int address = 4; address < 10; address++)
      ring_expect(8'(address), 32'hffff, 0, $sformatf("counter %02h", address));
    ring_expect(8'h0a, 32'hffffffff, 0, "unused 0a");
    ring_expect(8'h1f, 32'hffffffff, 0, "unused 1f");
    ring_expect(REG_ERROR_COUNT + 8'(ERROR_COUNTS), 32'hffffffff, 0, "unused c0");
    ring_expect(8'hff, 32'hffffffff, 0, "unused ff");
    ring_write(REG_ID, 32'h1234);
    ring_expect(REG_ID, 32'hffffffff, ID_VALUE, "ID after a write");

    // read and write
    ring_write(REG_THRESHOLD, 32'h5a);
    ring_expect(REG_THRESHOLD, 32'hff, 32'h5a, "THRESHOLD");
    ring_write(REG_CONTROL, 32'h0);
    ring_expect(REG_CONTROL, 32'h1, 0, "CONTROL");
    ring_write(REG_CONTROL, 32'h1);
    ring_write(REG_THRESHOLD, 32'd16);

    // frames for other nodes pass, with and without traffic of our own
    wait_ready();
    background_traffic(40, 2);
    for (int i = 0; i < 24; i++) begin
      frame = {1'b0, 1'(i), 6'(1 + i % 63), 8'(i * 11), $urandom};
      ring_send.push_back(frame);
      if (i % 5 == 4)
        ring_send.push_back({1'b1, 1'(i), 6'(i % 4), 8'(i), $urandom});
    end
    ring_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail("ID read among passing frames");
    for (int i = 0; i < 12; i++) begin
      ring_send.push_back({1'b0, 1'b1, 6'd63, 8'hff, $urandom});
      ring_send.push_back({1'b1, 1'b0, 6'd0, 8'h03, $urandom});
    end
    ring_read(REG_THRESHOLD, value);
    if (value[7:0] !== 8'd16)
      fail("THRESHOLD read among passing frames");
    repeat (10) @(posedge ring_clk);

    // a second request while one is in flight is dropped
    own_responses = 0;
    frame = {1'b0, 1'b0, 6'd0, REG_ID, 32'd0};
    own_request = frame;
    own_answered = 0;
    own_pending = 1;
    ring_send.push_back(frame);
    ring_send.push_back({1'b0, 1'b1, 6'd0, REG_THRESHOLD, 32'd99});
    repeat (100) @(posedge ring_clk);
    if (own_responses != 1)
      fail($sformatf("%0d responses to two requests sent back to back", own_responses));
    own_pending = 0;
    ring_expect(REG_THRESHOLD, 32'hff, 16, "THRESHOLD after the dropped write");
    ring_expect(REG_STATUS, 32'h20, 32'h20, "STATUS ring overrun");
    ring_write(REG_STATUS, 32'h20);
    ring_expect(REG_STATUS, 32'h20, 0, "STATUS ring overrun after clear");
    drain("ring");
    $display("ring: pass latency %0d ring cycles", pass_latency);
  endtask

  // ---------------------------------------------------------------------
  // Run control

  real watchdog_ns;

  initial begin
    watchdog_ns = 300000.0;
    wait (clocks_started);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.666;
    void'($urandom(seed));
    content_seed = $urandom;

    rdclk_period_ns[0] = 1.25;
    rdclk_period_ns[1] = 1.25;
    ring_period_ns = 10.0;
    core_offset_ns = 0.137;
    rdclk_offset_ns[0] = 0.291 + random_real(0.0, 0.5);
    rdclk_offset_ns[1] = 0.853 + random_real(0.0, 0.5);
    ring_offset_ns = 1.71;
    launch_delay_ns[0] = random_real(0.06, 0.56);
    launch_delay_ns[1] = random_real(0.06, 0.56);
    dram_latency_min_ns = 40.0;
    dram_latency_max_ns = 100.0;
    host_ready_percent = 100;
    cmd_ready_percent = 100;
    // every bench variable starts known, whatever the simulator fills in
    host_hold = 0;
    host_idle_hold = 0;
    host_fresh = 1;
    presented_cycle = 0;
    held_data = '0;
    held_status = '0;
    held_tag = '0;
    cmd_hold = 0;
    held_op = '0;
    held_sub = 0;
    held_cmd_tag = '0;
    held_addr = '0;
    held_cmd_data = '0;
    for (int n = 0; n < ERROR_COUNTS; n++)
      error_count[n] = 0;
    for (int n = 0; n < 64; n++)
      latency_histogram[n] = 0;
    for (int id = 0; id < SCRUB_IDS; id++) begin
      scrub_busy[id] = 0;
      scrub_sub[id] = 0;
      scrub_addr[id] = '0;
      scrub_pushed[id] = 0;
      scrub_expect[id] = EXPECT_NONE;
      scrub_tolerant[id] = 0;
      scrub_epoch[id] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      dram_last_ready_ns[s] = 0.0;
      framing_launch_ns[s] = 0.0;
      disturbed_until_ns[s] = 0.0;
      epoch[s] = 0;
      in_queue[s] = 0;
      demand_in_queue[s] = 0;
      outstanding_demand[s] = 0;
      max_outstanding_demand[s] = 0;
      last_accept_cycle[s] = 0;
      answers[s] = 0;
      scrub_completions[s] = 0;
      bursts_sent[s] = 0;
      phy_starved[s] = 0;
      ready_low_cycles[s] = 0;
      ready_low_short_queue[s] = 0;
      first_line_cycle[s] = 0;
      last_line_cycle[s] = 0;
      lines_counted[s] = 0;
      lines_at_last_answer[s] = 0;
      phy_idle_served[s] = 0;
      phy_driven[s] = '0;
      offer_kind_q[s] = KIND_DEMAND;
      offer_tag_q[s] = '0;
      offer_addr_q[s] = '0;
    end
    for (int s = 0; s < 2; s++) begin
      offer_active[s] = 0;
      offer_active_q[s] = 0;
      offer_kind[s] = KIND_DEMAND;
      offer_tag[s] = '0;
      offer_addr[s] = '0;
      phy_beat1[s] = 0;
      stuck_low[s] = '0;
      stuck_high[s] = '0;
      failed_lanes[s] = '0;
      ready_guard_from_ns[s] = 1.0e9;
      ready_guard_to_ns[s] = 0.0;
    end
    for (int id = 0; id < SCRUB_IDS; id++)
      scrub_last_op[id] = -1;
    line_code::init();
    load_vectors();
    $display("run %s seed %0d: CK_CORE %0.3f ns, PHY launch %0.3f and %0.3f ns", test_name, seed,
             core_period_ns, launch_delay_ns[0], launch_delay_ns[1]);

    // power-up reset, every clock running
    clocks_started = 1'b1;
    #(8 * ring_period_ns + 3.3);
    rdclk_a_rst_n = 1'b1;
    #(0.71);
    rdclk_b_rst_n = 1'b1;
    #(1.13);
    ring_rst_n = 1'b1;
    #(0.37);
    core_rst_n = 1'b1;
    wait_cycles(4);
    monitors_on = 1;
    ring_checks_on = 1;
    for (int s = 0; s < 2; s++) begin
      ready_guard_from_ns[s] = $realtime;
      ready_guard_to_ns[s] = $realtime + (GUARD_CYCLES - 8) * core_period_ns;
    end

    case (test_name)
      "workload": run_workload();
      "random_ready": run_random_ready();
      "errors": run_errors();
      "same_line": run_same_line();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "framing": run_framing();
      "core_stall": run_core_stall();
      "ring": run_ring();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    drain("end of run");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
