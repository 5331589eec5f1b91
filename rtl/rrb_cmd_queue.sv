// Read command queue of one subchannel. The scheduler's push is registered at
// the edge, qualified with the readies, then written at the tail of a 32-entry
// ring. A burst pairs with the head at cycle 0, and the head's fields follow
// the burst through two registers, so that the key register holds them when
// the burst leaves the decoder. During an abort no burst pairs, and once the
// bursts paired before it have left the decoder, the head moves one entry a
// cycle through the same registers as a flush, which the tracker answers.
// Pairing stops in the cycle after a burst marked with a framing error has
// paired, so every later burst is dropped, until the abort that the burst
// starts in the tracker takes over.
module rrb_cmd_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rd_valid,
  input  logic [11:0] rd_tag,
  input  logic [33:0] rd_addr,
  input  logic [1:0]  rd_kind,
  input  logic        rd_ready,
  input  logic        rt_ready,

  input  logic        aborting,
  input  logic        flush_enable,
  input  logic        line_pop,
  input  logic        line_framing,

  output logic        key_flush,
  output logic        key_has_cmd,
  output logic [1:0]  key_kind,
  output logic [11:0] key_tag,
  output logic [33:0] key_addr,
  output logic [33:0] key_addr_next,
  output logic [11:0] key_tag_next,

  output logic        demand_pushed,
  output logic [1:0]  queue_room,
  output logic        queue_idle
);

  localparam int DEPTH = 32;

  // edge registers
  logic        in_request;
  logic        in_rd_ready;
  logic        in_rt_ready;
  logic        in_valid;
  logic [11:0] in_tag;
  logic [33:0] in_addr;
  logic [1:0]  in_kind;

  // The scheduler's inputs go straight into registers with no logic in
  // front, because in shift mode these paths need hold delay that a decode
  // would have to share with the functional setup. The push is qualified
  // after the registers with copies of the readies, in the same cycle as a
  // push register would give it.
  always_ff @(posedge clk) begin
    in_request <= rd_valid;
    in_tag <= rd_tag;
    in_addr <= rd_addr;
    in_kind <= rd_kind;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_rd_ready <= 1'b0;
      in_rt_ready <= 1'b0;
    end else begin
      in_rd_ready <= rd_ready;
      in_rt_ready <= rt_ready;
    end
  end

  assign in_valid = in_request && ((in_kind == 2'd1) ? in_rt_ready : in_rd_ready);
  assign demand_pushed = in_valid && (in_kind[0] == in_kind[1]);

  // ring storage
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] count;
  logic [6:0] queue_next;
  logic [6:0] queue_kept;
  logic [6:0] queue_popped;
  logic [47:0] entry [DEPTH];
  logic head_valid;
  logic [11:0] head_tag;
  logic [33:0] head_addr;
  logic [1:0] head_kind;
  logic pop;
  logic flush_load;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    rrb_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid && (write_pointer == index)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [47:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {in_kind, in_tag, in_addr};
    end

    assign entry[index] = stored;
  end

  assign head_valid = (count != 6'd0);
  assign {head_kind, head_tag, head_addr} = entry[read_pointer];

  // pairing stop after a marked burst
  logic pair_open;
  logic framing_stop;

  assign pair_open = head_valid && !aborting && !framing_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_stop <= 1'b0;
    end else begin
      framing_stop <= !aborting && (framing_stop || (line_pop && line_framing && pair_open));
    end
  end

  assign flush_load = flush_enable && head_valid;
  assign pop = (line_pop && pair_open) || flush_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= queue_next[5:0];
    end
  end

  // key registers: the paired head or the flushed head, then the key the
  // tracker compares. A flush takes the same two steps as a burst, so the
  // key's next value always comes from a register.
  logic        line_key_clk;
  logic        line_key_next;
  logic        flush_next;
  logic [48:0] line_key;
  logic        key_clk;

  rrb_clock_gate u_line_key_gate (
    .clk        (clk),
    .enable     (line_pop || flush_load),
    .test_enable(scan_en),
    .gated_clk  (line_key_clk)
  );

  always_ff @(posedge line_key_clk) begin
    line_key <= {pair_open || flush_load, head_kind, head_tag, head_addr};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_key_next <= 1'b0;
      flush_next <= 1'b0;
      key_flush <= 1'b0;
    end else begin
      line_key_next <= line_pop;
      flush_next <= flush_load;
      key_flush <= flush_next;
    end
  end

  rrb_clock_gate u_key_gate (
    .clk        (clk),
    .enable     (line_key_next || flush_next),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge key_clk) begin
    {key_has_cmd, key_kind, key_tag, key_addr} <= line_key;
  end

  // key fields in the next cycle
  assign key_addr_next = (line_key_next || flush_next) ? line_key[33:0] : key_addr;
  assign key_tag_next = (line_key_next || flush_next) ? line_key[45:34] : key_tag;

  // Room after this edge, without (bit 0) and with (bit 1) a push at it;
  // the readies pick one with the push itself.
  // The pop comes late from the line pipeline, so both sums and compares
  // are made from registers and the pop only picks among them.
  assign queue_kept = {1'b0, count} + {6'd0, in_valid};
  assign queue_popped = queue_kept - 7'd1;
  assign queue_next = pop ? queue_popped : queue_kept;
  assign queue_room[0] = pop ? (queue_kept < 7'd33) : (queue_kept < 7'd32);
  assign queue_room[1] = pop ? (queue_kept < 7'd32) : (queue_kept < 7'd31);
  assign queue_idle = !head_valid && !in_valid && !flush_next && !key_flush;

endmodule
