// Register ring node. Frames are registered in and out on RING_CLK. A request
// for this node is held on the ring side and carried into CK_CORE by a
// four-phase request and acknowledge, and the core side performs it and returns
// the read data in a held register. The response waits for the first ring cycle
// with no frame to pass. Ring overruns reach the core status through a level
// handshake, so a ring reset cannot set the bit on its own.
module rrb_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  output logic        scrub_enable,
  output logic [7:0]  threshold,
  output logic        clear_counts,
  output logic [7:0]  count_index,
  input  logic [7:0]  count_value,

  input  logic        ev_threshold,
  input  logic        ev_overflow_a,
  input  logic        ev_overflow_b,
  input  logic        ev_framing_a,
  input  logic        ev_framing_b,
  input  logic        ev_drop_a,
  input  logic        ev_drop_b,
  input  logic        ev_scrub_dropped,
  input  logic        ev_reissue,
  input  logic        ev_poisoned,
  input  logic        ev_corrected_a,
  input  logic        ev_corrected_b
);

  localparam logic [31:0] NODE_ID = 32'h5252_4201;
  localparam logic [7:0] COUNT_BASE = 8'h20;

  // ring input register
  logic in_clk;
  logic in_valid;
  logic [47:0] in_frame;

  rrb_clock_gate u_in_gate (
    .clk        (ring_clk),
    .enable     (ring_in_valid),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_frame <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // frame decode
  logic for_node;
  logic pass;
  logic [47:0] pass_frame;

  assign for_node = in_valid && !in_frame[47] && (in_frame[45:40] == 6'd0);
  assign pass = in_valid && !for_node;
  assign pass_frame = in_frame[47] ? in_frame
                                   : {in_frame[47:46], in_frame[45:40] - 6'd1, in_frame[39:0]};

  // held request and handshake, ring side
  logic held;
  logic request;
  logic response_ready;
  logic acknowledge;
  logic acknowledge_ring;
  logic take;
  logic answered;
  logic send_response;
  logic held_write;
  logic [7:0] held_addr;
  logic [31:0] held_data;
  logic [31:0] read_data;
  logic overrun_flag;
  logic overrun_seen;
  logic overrun_seen_ring;

  assign take = for_node && !held && !response_ready;
  assign answered = request && acknowledge_ring;
  assign send_response = response_ready && !pass;

  rrb_sync #(.WIDTH(2)) u_ring_side_sync (
    .clk(ring_clk),
    .d  ({overrun_seen, acknowledge}),
    .q  ({overrun_seen_ring, acknowledge_ring})
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held <= 1'b0;
      request <= 1'b0;
      response_ready <= 1'b0;
      overrun_flag <= 1'b0;
    end else begin
      if (take) begin
        held <= 1'b1;
      end else if (answered) begin
        held <= 1'b0;
      end
      if (answered) begin
        request <= 1'b0;
      end else if (held && !acknowledge_ring) begin
        request <= 1'b1;
      end
      if (answered) begin
        response_ready <= 1'b1;
      end else if (send_response) begin
        response_ready <= 1'b0;
      end
      if (for_node && !take) begin
        overrun_flag <= 1'b1;
      end else if (overrun_seen_ring) begin
        overrun_flag <= 1'b0;
      end
    end
  end

  logic held_clk;
  logic held_data_clk;

  rrb_clock_gate u_held_gate (
    .clk        (ring_clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  rrb_clock_gate u_held_data_gate (
    .clk        (ring_clk),
    .enable     (take || (answered && !held_write)),
    .test_enable(scan_en),
    .gated_clk  (held_data_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= in_frame[46];
    held_addr <= in_frame[39:32];
  end

  always_ff @(posedge held_data_clk) begin
    held_data <= take ? in_frame[31:0] : read_data;
  end

  // ring output register
  logic out_clk;

  rrb_clock_gate u_out_gate (
    .clk        (ring_clk),
    .enable     (pass || send_response),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= pass ? pass_frame : {1'b1, held_write, 6'd0, held_addr, held_data};
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass || send_response;
    end
  end

  // handshake, core side
  logic request_core;
  logic overrun_core;
  logic active;
  logic [1:0] wait_count;
  logic start;
  logic finish;

  rrb_sync #(.WIDTH(2)) u_core_side_sync (
    .clk(core_clk),
    .d  ({overrun_flag, request}),
    .q  ({overrun_core, request_core})
  );

  assign start = request_core && !active && !acknowledge;
  assign finish = active && (wait_count == 2'd2);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active <= 1'b0;
      acknowledge <= 1'b0;
      wait_count <= 2'd0;
      overrun_seen <= 1'b0;
    end else begin
      overrun_seen <= overrun_core;
      if (start) begin
        active <= 1'b1;
        wait_count <= 2'd0;
      end else if (finish) begin
        active <= 1'b0;
      end else if (active) begin
        wait_count <= wait_count + 2'd1;
      end
      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // count index, taken with the request
  logic index_clk;

  rrb_clock_gate u_index_gate (
    .clk        (core_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (index_clk)
  );

  always_ff @(posedge index_clk) begin
    count_index <= held_addr - COUNT_BASE;
  end

  // event registers
  logic [11:0] events;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      events <= '0;
    end else begin
      events <= {ev_corrected_b, ev_corrected_a, ev_poisoned, ev_reissue, ev_scrub_dropped,
                 ev_drop_b, ev_drop_a, ev_framing_b, ev_framing_a, ev_overflow_b,
                 ev_overflow_a, ev_threshold};
    end
  end

  // control, threshold and status
  logic write_control;
  logic write_threshold;
  logic write_status;
  logic [5:0] status;
  logic [5:0] status_set;

  assign write_control = start && held_write && (held_addr == 8'h01);
  assign write_threshold = start && held_write && (held_addr == 8'h02);
  assign write_status = start && held_write && (held_addr == 8'h03);
  assign status_set = {overrun_core && !overrun_seen, events[4:0]};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      scrub_enable <= 1'b1;
      clear_counts <= 1'b0;
      status <= 6'd0;
    end else begin
      if (write_control) begin
        scrub_enable <= held_data[0];
      end
      clear_counts <= write_control && held_data[1];
      status <= (write_status ? (status & ~held_data[5:0]) : status) | status_set;
    end
  end

  logic threshold_clk;

  rrb_clock_gate u_threshold_gate (
    .clk        (core_clk),
    .enable     (write_threshold || core_rst),
    .test_enable(scan_en),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold <= core_rst ? 8'd16 : held_data[7:0];
  end

  // saturating event counters
  logic [15:0] counter [6];
  logic [1:0] counter_step [6];

  assign counter_step[0] = {1'b0, events[5]};
  assign counter_step[1] = {1'b0, events[6]};
  assign counter_step[2] = {1'b0, events[7]};
  assign counter_step[3] = {1'b0, events[8]};
  assign counter_step[4] = {1'b0, events[9]};
  assign counter_step[5] = {events[10] && events[11], events[10] ^ events[11]};

  for (genvar index = 0; index < 6; index++) begin : g_counter
    logic counter_clk;
    logic [16:0] sum;
    logic [15:0] counter_q;

    assign sum = {1'b0, counter_q} + {15'd0, counter_step[index]};

    rrb_clock_gate u_counter_gate (
      .clk        (core_clk),
      .enable     (core_rst || (counter_step[index] != 2'd0)),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst) begin
        counter_q <= 16'd0;
      end else begin
        counter_q <= sum[16] ? 16'hffff : sum[15:0];
      end
    end

    assign counter[index] = counter_q;
  end

  // read data, held for the ring side
  logic [31:0] read_value;
  logic read_clk;
  logic [7:0] count_number;

  assign count_number = held_addr - COUNT_BASE;

  always_comb begin
    case (held_addr)
      8'h00: read_value = NODE_ID;
      8'h01: read_value = {31'd0, scrub_enable};
      8'h02: read_value = {24'd0, threshold};
      8'h03: read_value = {26'd0, status};
      8'h04: read_value = {16'd0, counter[0]};
      8'h05: read_value = {16'd0, counter[1]};
      8'h06: read_value = {16'd0, counter[2]};
      8'h07: read_value = {16'd0, counter[3]};
      8'h08: read_value = {16'd0, counter[4]};
      8'h09: read_value = {16'd0, counter[5]};
      default: begin
        if (held_addr >= COUNT_BASE && count_number < 8'd160) begin
          read_value = {24'd0, count_value};
        end else begin
          read_value = 32'd0;
        end
      end
    endcase
  end

  rrb_clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (finish),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
