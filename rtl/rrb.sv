// Maoming-RRB, the read retry buffer of one DDR5 channel. Each subchannel's
// bursts are captured, decoded and paired with the oldest queued command; the
// retry tracker then decides, in the return's cycle 3, whether the line is
// delivered, held behind an earlier read of its line or reissued. Lines wait
// in the staging SRAM until the host port reads them out in ready order.
module rrb #(
  parameter int DECODER_SLICES = 8
) (
  input  logic         ck_core,
  input  logic         core_rst_n,

  input  logic         rdclk_a,
  input  logic         rdclk_a_rst_n,
  input  logic [319:0] phy_a_data,
  input  logic [9:0]   phy_a_valid,
  input  logic         rdclk_b,
  input  logic         rdclk_b_rst_n,
  input  logic [319:0] phy_b_data,
  input  logic [9:0]   phy_b_valid,

  output logic         host_valid,
  input  logic         host_ready,
  output logic [511:0] host_data,
  output logic [7:0]   host_status,
  output logic [11:0]  host_tag,

  input  logic         sch_a_rd_valid,
  output logic         sch_a_rd_ready,
  output logic         sch_a_rt_ready,
  input  logic [11:0]  sch_a_rd_tag,
  input  logic [33:0]  sch_a_rd_addr,
  input  logic [1:0]   sch_a_rd_kind,
  output logic         sch_a_done,
  output logic [11:0]  sch_a_done_tag,
  input  logic         sch_b_rd_valid,
  output logic         sch_b_rd_ready,
  output logic         sch_b_rt_ready,
  input  logic [11:0]  sch_b_rd_tag,
  input  logic [33:0]  sch_b_rd_addr,
  input  logic [1:0]   sch_b_rd_kind,
  output logic         sch_b_done,
  output logic [11:0]  sch_b_done_tag,

  output logic         sch_cmd_valid,
  input  logic         sch_cmd_ready,
  output logic [1:0]   sch_cmd_op,
  output logic         sch_cmd_sub,
  output logic [11:0]  sch_cmd_tag,
  output logic [33:0]  sch_cmd_addr,
  output logic [639:0] sch_cmd_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // The command fields travel in the command queue's own key registers,
  // so the decoder's side band is not used.
  localparam int SIDE_W = 1;

  assign scan_out = '0;

  // clocks
  logic core_clk;
  logic rdclk_a_clk;
  logic rdclk_b_clk;
  logic ring_clk_muxed;

  rrb_clock_mux u_ck_core_mux (
    .clk_func(ck_core),
    .clk_scan(scan_clk),
    .sel     (scan_mode),
    .clk     (core_clk)
  );

  rrb_clock_mux u_rdclk_a_mux (
    .clk_func(rdclk_a),
    .clk_scan(scan_clk),
    .sel     (scan_mode),
    .clk     (rdclk_a_clk)
  );

  rrb_clock_mux u_rdclk_b_mux (
    .clk_func(rdclk_b),
    .clk_scan(scan_clk),
    .sel     (scan_mode),
    .clk     (rdclk_b_clk)
  );

  rrb_clock_mux u_ring_clk_mux (
    .clk_func(ring_clk),
    .clk_scan(scan_clk),
    .sel     (scan_mode),
    .clk     (ring_clk_muxed)
  );

  // resets
  logic core_rst;
  logic rdclk_a_rst;
  logic rdclk_b_rst;
  logic ring_rst;

  rrb_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  rrb_reset_sync u_rdclk_a_rst_sync (
    .clk      (rdclk_a_clk),
    .rst_n    (rdclk_a_rst_n),
    .scan_mode(scan_mode),
    .rst      (rdclk_a_rst)
  );

  rrb_reset_sync u_rdclk_b_rst_sync (
    .clk      (rdclk_b_clk),
    .rst_n    (rdclk_b_rst_n),
    .scan_mode(scan_mode),
    .rst      (rdclk_b_rst)
  );

  rrb_reset_sync u_ring_rst_sync (
    .clk      (ring_clk_muxed),
    .rst_n    (ring_rst_n),
    .scan_mode(scan_mode),
    .rst      (ring_rst)
  );

  // per-subchannel nets, index 0 is A
  logic [1:0]              front_rst;
  logic [1:0]              c0_valid;
  logic [1:0]              c0_framing;
  logic [1:0][SIDE_W-1:0]  side_in;
  logic [1:0][SIDE_W-1:0]  side_out;
  logic [1:0]              dec_valid;
  logic [1:0][511:0]       dec_data;
  logic [1:0]              dec_clean;
  logic [1:0]              dec_corrected;
  logic [1:0]              dec_uncorr;
  logic [1:0][3:0]         dec_lane;
  logic [1:0]              dec_framing;
  logic [1:0]              dec_overflow;

  logic [1:0]              key_flush;
  logic [1:0]              key_has_cmd;
  logic [1:0][1:0]         key_kind;
  logic [1:0][11:0]        key_tag;
  logic [1:0][33:0]        key_addr;
  logic [1:0][33:0]        key_addr_next;
  logic [1:0][11:0]        key_tag_next;
  logic [1:0]              demand_pushed;
  logic [1:0][1:0]         queue_room;
  logic [1:0]              queue_idle;

  logic [1:0]              aborting;
  logic [1:0]              flush_enable;
  logic [1:0]              sweep;
  logic [1:0]              framing_event;
  logic [1:0]              rd_ready;
  logic [1:0]              rt_ready;
  logic [1:0][1:0]         slot_room;
  logic [2:0]              tracker_room;
  logic [1:0]              tracker_empty;
  logic [1:0]              reissue_held;

  logic [1:0][7:0]         free_slot;
  logic [1:0]              slot_take;
  logic [1:0]              write_valid;
  logic [1:0][7:0]         write_slot;
  logic [1:0][11:0]        write_tag;
  logic [1:0][7:0]         write_status;
  logic [1:0]              push_early;
  logic [1:0]              push_valid;
  logic [1:0][7:0]         push_slot;
  logic [1:0]              busy;

  logic [1:0]              ready_valid;
  logic [1:0]              ready_fresh;
  logic [1:0]              scrub_valid;
  logic [1:0]              read_issue;
  logic [1:0]              read_forward;
  logic [1:0]              scrub_issue;
  logic [1:0]              read_valid;
  logic [1:0][511:0]       read_data;
  logic [1:0][11:0]        read_tag;
  logic [1:0][7:0]         read_status;
  logic [1:0]              read_scrub;
  logic [1:0][1:0]         read_id;

  logic [1:0]              corr_valid;
  logic [1:0][3:0]         corr_lane;
  logic [1:0][33:0]        corr_addr;
  logic [1:0]              corr_scrub;
  logic [1:0]              ev_drop;
  logic [1:0]              ev_overflow;
  logic [1:0]              ev_framing;
  logic [1:0]              ev_corrected;

  // PHY fronts
  rrb_phy_front #(
    .SLICES(DECODER_SLICES),
    .SIDE_W(SIDE_W)
  ) u_front_a (
    .rdclk        (rdclk_a_clk),
    .rdclk_rst    (rdclk_a_rst),
    .phy_data     (phy_a_data),
    .phy_valid    (phy_a_valid),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .front_rst    (front_rst[0]),
    .c0_valid     (c0_valid[0]),
    .c0_framing   (c0_framing[0]),
    .side_in      (side_in[0]),
    .dec_valid    (dec_valid[0]),
    .dec_data     (dec_data[0]),
    .dec_clean    (dec_clean[0]),
    .dec_corrected(dec_corrected[0]),
    .dec_uncorr   (dec_uncorr[0]),
    .dec_lane     (dec_lane[0]),
    .dec_framing  (dec_framing[0]),
    .dec_overflow (dec_overflow[0]),
    .side_out     (side_out[0])
  );

  rrb_phy_front #(
    .SLICES(DECODER_SLICES),
    .SIDE_W(SIDE_W)
  ) u_front_b (
    .rdclk        (rdclk_b_clk),
    .rdclk_rst    (rdclk_b_rst),
    .phy_data     (phy_b_data),
    .phy_valid    (phy_b_valid),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .front_rst    (front_rst[1]),
    .c0_valid     (c0_valid[1]),
    .c0_framing   (c0_framing[1]),
    .side_in      (side_in[1]),
    .dec_valid    (dec_valid[1]),
    .dec_data     (dec_data[1]),
    .dec_clean    (dec_clean[1]),
    .dec_corrected(dec_corrected[1]),
    .dec_uncorr   (dec_uncorr[1]),
    .dec_lane     (dec_lane[1]),
    .dec_framing  (dec_framing[1]),
    .dec_overflow (dec_overflow[1]),
    .side_out     (side_out[1])
  );

  // command queues
  rrb_cmd_queue u_cmd_queue_a (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .rd_valid     (sch_a_rd_valid),
    .rd_tag       (sch_a_rd_tag),
    .rd_addr      (sch_a_rd_addr),
    .rd_kind      (sch_a_rd_kind),
    .rd_ready     (rd_ready[0]),
    .rt_ready     (rt_ready[0]),
    .aborting     (aborting[0]),
    .flush_enable (flush_enable[0]),
    .line_pop     (c0_valid[0]),
    .line_framing (c0_framing[0]),
    .key_flush    (key_flush[0]),
    .key_has_cmd  (key_has_cmd[0]),
    .key_kind     (key_kind[0]),
    .key_tag      (key_tag[0]),
    .key_addr     (key_addr[0]),
    .key_addr_next(key_addr_next[0]),
    .key_tag_next (key_tag_next[0]),
    .demand_pushed(demand_pushed[0]),
    .queue_room   (queue_room[0]),
    .queue_idle   (queue_idle[0])
  );

  rrb_cmd_queue u_cmd_queue_b (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .rd_valid     (sch_b_rd_valid),
    .rd_tag       (sch_b_rd_tag),
    .rd_addr      (sch_b_rd_addr),
    .rd_kind      (sch_b_rd_kind),
    .rd_ready     (rd_ready[1]),
    .rt_ready     (rt_ready[1]),
    .aborting     (aborting[1]),
    .flush_enable (flush_enable[1]),
    .line_pop     (c0_valid[1]),
    .line_framing (c0_framing[1]),
    .key_flush    (key_flush[1]),
    .key_has_cmd  (key_has_cmd[1]),
    .key_kind     (key_kind[1]),
    .key_tag      (key_tag[1]),
    .key_addr     (key_addr[1]),
    .key_addr_next(key_addr_next[1]),
    .key_tag_next (key_tag_next[1]),
    .demand_pushed(demand_pushed[1]),
    .queue_room   (queue_room[1]),
    .queue_idle   (queue_idle[1])
  );

  assign side_in = '0;

  assign sch_a_rd_ready = rd_ready[0];
  assign sch_a_rt_ready = rt_ready[0];
  assign sch_b_rd_ready = rd_ready[1];
  assign sch_b_rt_ready = rt_ready[1];

  // abort and guard
  rrb_sub_control u_control_a (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .front_rst         (front_rst[0]),
    .framing_event     (framing_event[0]),
    .queue_idle        (queue_idle[0]),
    .tracker_empty     (tracker_empty[0]),
    .other_rd_ready    (rd_ready[1]),
    .queue_room        (queue_room[0]),
    .slot_room         (slot_room[0]),
    .tracker_room      (tracker_room),
    .aborting          (aborting[0]),
    .flush_enable      (flush_enable[0]),
    .sweep             (sweep[0]),
    .rd_ready          (rd_ready[0]),
    .rt_ready          (rt_ready[0])
  );

  rrb_sub_control u_control_b (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .front_rst         (front_rst[1]),
    .framing_event     (framing_event[1]),
    .queue_idle        (queue_idle[1]),
    .tracker_empty     (tracker_empty[1]),
    .other_rd_ready    (rd_ready[0]),
    .queue_room        (queue_room[1]),
    .slot_room         (slot_room[1]),
    .tracker_room      (tracker_room),
    .aborting          (aborting[1]),
    .flush_enable      (flush_enable[1]),
    .sweep             (sweep[1]),
    .rd_ready          (rd_ready[1]),
    .rt_ready          (rt_ready[1])
  );

  // retry tracker
  logic        reissue_valid;
  logic        reissue_sub;
  logic [11:0] reissue_tag;
  logic [33:0] reissue_addr;
  logic        reissue_take;
  logic        reissue_waiting;

  rrb_retry_tracker u_tracker (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .line_valid    (dec_valid),
    .line_corrected(dec_corrected),
    .line_uncorr   (dec_uncorr),
    .line_framing  (dec_framing),
    .line_overflow (dec_overflow),
    .line_lane     (dec_lane),
    .key_flush     (key_flush),
    .key_has_cmd   (key_has_cmd),
    .key_kind      (key_kind),
    .key_tag       (key_tag),
    .key_addr      (key_addr),
    .key_addr_next (key_addr_next),
    .key_tag_next  (key_tag_next),
    .aborting      (aborting),
    .flush_enable  (flush_enable),
    .sweep         (sweep),
    .reissue_held  (reissue_held),
    .framing_event (framing_event),
    .sub_empty     (tracker_empty),
    .free_slot     (free_slot),
    .slot_take     (slot_take),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_tag     (write_tag),
    .write_status  (write_status),
    .push_early    (push_early),
    .push_valid    (push_valid),
    .push_slot     (push_slot),
    .busy          (busy),
    .push_pending  (demand_pushed),
    .tracker_room  (tracker_room),
    .reissue_valid (reissue_valid),
    .reissue_sub   (reissue_sub),
    .reissue_tag   (reissue_tag),
    .reissue_addr  (reissue_addr),
    .reissue_take  (reissue_take),
    .reissue_waiting(reissue_waiting),
    .corr_valid    (corr_valid),
    .corr_lane     (corr_lane),
    .corr_addr     (corr_addr),
    .corr_scrub    (corr_scrub),
    .ev_drop       (ev_drop),
    .ev_overflow   (ev_overflow),
    .ev_framing    (ev_framing),
    .ev_corrected  (ev_corrected)
  );

  // staging
  rrb_staging u_staging_a (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .push_pending(demand_pushed[0]),
    .slot_room   (slot_room[0]),
    .free_slot   (free_slot[0]),
    .slot_take   (slot_take[0]),
    .line_valid  (dec_valid[0]),
    .line_data   (dec_data[0]),
    .write_valid (write_valid[0]),
    .write_slot  (write_slot[0]),
    .write_tag   (write_tag[0]),
    .write_status(write_status[0]),
    .push_early  (push_early[0]),
    .push_valid  (push_valid[0]),
    .push_slot   (push_slot[0]),
    .ready_valid (ready_valid[0]),
    .ready_fresh (ready_fresh[0]),
    .scrub_valid (scrub_valid[0]),
    .read_issue  (read_issue[0]),
    .read_forward(read_forward[0]),
    .scrub_issue (scrub_issue[0]),
    .read_valid  (read_valid[0]),
    .read_data   (read_data[0]),
    .read_tag    (read_tag[0]),
    .read_status (read_status[0]),
    .read_scrub  (read_scrub[0]),
    .read_id     (read_id[0])
  );

  rrb_staging u_staging_b (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .push_pending(demand_pushed[1]),
    .slot_room   (slot_room[1]),
    .free_slot   (free_slot[1]),
    .slot_take   (slot_take[1]),
    .line_valid  (dec_valid[1]),
    .line_data   (dec_data[1]),
    .write_valid (write_valid[1]),
    .write_slot  (write_slot[1]),
    .write_tag   (write_tag[1]),
    .write_status(write_status[1]),
    .push_early  (push_early[1]),
    .push_valid  (push_valid[1]),
    .push_slot   (push_slot[1]),
    .ready_valid (ready_valid[1]),
    .ready_fresh (ready_fresh[1]),
    .scrub_valid (scrub_valid[1]),
    .read_issue  (read_issue[1]),
    .read_forward(read_forward[1]),
    .scrub_issue (scrub_issue[1]),
    .read_valid  (read_valid[1]),
    .read_data   (read_data[1]),
    .read_tag    (read_tag[1]),
    .read_status (read_status[1]),
    .read_scrub  (read_scrub[1]),
    .read_id     (read_id[1])
  );

  // host port
  logic         scrub_buf_free;
  logic         scrub_line_valid;
  logic [1:0]   scrub_line_id;
  logic         scrub_line_write;
  logic [511:0] scrub_line_data;
  logic         ev_poisoned;

  rrb_host_port u_host_port (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .ready_valid     (ready_valid),
    .ready_fresh     (ready_fresh),
    .scrub_valid     (scrub_valid),
    .busy            (busy),
    .read_issue      (read_issue),
    .read_forward    (read_forward),
    .scrub_issue     (scrub_issue),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_tag        (read_tag),
    .read_status     (read_status),
    .read_scrub      (read_scrub),
    .read_id         (read_id),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .host_data       (host_data),
    .host_status     (host_status),
    .host_tag        (host_tag),
    .sch_a_done      (sch_a_done),
    .sch_a_done_tag  (sch_a_done_tag),
    .sch_b_done      (sch_b_done),
    .sch_b_done_tag  (sch_b_done_tag),
    .scrub_buf_free  (scrub_buf_free),
    .scrub_line_valid(scrub_line_valid),
    .scrub_line_id   (scrub_line_id),
    .scrub_line_write(scrub_line_write),
    .scrub_line_data (scrub_line_data),
    .ev_poisoned     (ev_poisoned)
  );

  // error tracker
  logic         scrub_enable;
  logic [7:0]   threshold;
  logic         clear_counts;
  logic [7:0]   count_index;
  logic [7:0]   count_value;
  logic         ev_threshold;
  logic         ev_scrub_dropped;
  logic         scrub_rd_valid;
  logic         scrub_rd_ready;
  logic [1:0]   scrub_rd_id;
  logic         scrub_rd_sub;
  logic [33:0]  scrub_rd_addr;
  logic         scrub_cmp_valid;
  logic         scrub_cmp_ready;
  logic         scrub_cmp_write;
  logic [1:0]   scrub_cmp_id;
  logic         scrub_cmp_sub;
  logic [33:0]  scrub_cmp_addr;
  logic [639:0] scrub_cmp_data;

  rrb_error_tracker u_error_tracker (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .corr_a_valid    (corr_valid[0]),
    .corr_a_lane     (corr_lane[0]),
    .corr_a_addr     (corr_addr[0]),
    .corr_a_scrub    (corr_scrub[0]),
    .corr_b_valid    (corr_valid[1]),
    .corr_b_lane     (corr_lane[1]),
    .corr_b_addr     (corr_addr[1]),
    .corr_b_scrub    (corr_scrub[1]),
    .scrub_enable    (scrub_enable),
    .threshold       (threshold),
    .clear_counts    (clear_counts),
    .ev_threshold    (ev_threshold),
    .ev_scrub_dropped(ev_scrub_dropped),
    .count_index     (count_index),
    .count_value     (count_value),
    .scrub_rd_valid  (scrub_rd_valid),
    .scrub_rd_ready  (scrub_rd_ready),
    .scrub_rd_id     (scrub_rd_id),
    .scrub_rd_sub    (scrub_rd_sub),
    .scrub_rd_addr   (scrub_rd_addr),
    .scrub_buf_free  (scrub_buf_free),
    .scrub_line_valid(scrub_line_valid),
    .scrub_line_id   (scrub_line_id),
    .scrub_line_write(scrub_line_write),
    .scrub_line_data (scrub_line_data),
    .scrub_cmp_valid (scrub_cmp_valid),
    .scrub_cmp_ready (scrub_cmp_ready),
    .scrub_cmp_write (scrub_cmp_write),
    .scrub_cmp_id    (scrub_cmp_id),
    .scrub_cmp_sub   (scrub_cmp_sub),
    .scrub_cmp_addr  (scrub_cmp_addr),
    .scrub_cmp_data  (scrub_cmp_data)
  );

  // scheduler command port
  logic ev_reissue;

  rrb_sched_port u_sched_port (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .reissue_valid  (reissue_valid),
    .reissue_waiting(reissue_waiting),
    .reissue_sub    (reissue_sub),
    .reissue_tag    (reissue_tag),
    .reissue_addr   (reissue_addr),
    .reissue_take   (reissue_take),
    .reissue_held   (reissue_held),
    .scrub_cmp_valid(scrub_cmp_valid),
    .scrub_cmp_ready(scrub_cmp_ready),
    .scrub_cmp_write(scrub_cmp_write),
    .scrub_cmp_id   (scrub_cmp_id),
    .scrub_cmp_sub  (scrub_cmp_sub),
    .scrub_cmp_addr (scrub_cmp_addr),
    .scrub_cmp_data (scrub_cmp_data),
    .scrub_rd_valid (scrub_rd_valid),
    .scrub_rd_ready (scrub_rd_ready),
    .scrub_rd_id    (scrub_rd_id),
    .scrub_rd_sub   (scrub_rd_sub),
    .scrub_rd_addr  (scrub_rd_addr),
    .sch_cmd_valid  (sch_cmd_valid),
    .sch_cmd_ready  (sch_cmd_ready),
    .sch_cmd_op     (sch_cmd_op),
    .sch_cmd_sub    (sch_cmd_sub),
    .sch_cmd_tag    (sch_cmd_tag),
    .sch_cmd_addr   (sch_cmd_addr),
    .sch_cmd_data   (sch_cmd_data),
    .ev_reissue     (ev_reissue)
  );

  // register ring
  rrb_ring_node u_ring_node (
    .ring_clk        (ring_clk_muxed),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .scrub_enable    (scrub_enable),
    .threshold       (threshold),
    .clear_counts    (clear_counts),
    .count_index     (count_index),
    .count_value     (count_value),
    .ev_threshold    (ev_threshold),
    .ev_overflow_a   (ev_overflow[0]),
    .ev_overflow_b   (ev_overflow[1]),
    .ev_framing_a    (ev_framing[0]),
    .ev_framing_b    (ev_framing[1]),
    .ev_drop_a       (ev_drop[0]),
    .ev_drop_b       (ev_drop[1]),
    .ev_scrub_dropped(ev_scrub_dropped),
    .ev_reissue      (ev_reissue),
    .ev_poisoned     (ev_poisoned),
    .ev_corrected_a  (ev_corrected[0]),
    .ev_corrected_b  (ev_corrected[1])
  );

endmodule
