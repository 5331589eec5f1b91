// One PHY lane: falling-edge capture, beat-0 hold register and a four-entry
// asynchronous FIFO into CK_CORE. The hold register takes every captured beat,
// so at a burst write it holds beat 0 while the capture flops still hold beat 1.
// Data is written one cycle before its flags and the pointer move, which gives
// the framer a full cycle to decide. Pointers cross in Gray code.
module rrb_lane #(
  parameter bit FLAGS = 1'b1
) (
  input  logic        rdclk,
  input  logic        write_rst,
  input  logic [31:0] phy_data,
  input  logic        phy_valid,
  output logic        beat_valid,
  input  logic        data_write,
  input  logic        commit,
  input  logic [1:0]  commit_flags,
  output logic        full,

  input  logic        core_clk,
  input  logic        read_rst,
  input  logic        scan_en,
  input  logic        pop,
  output logic        available,
  output logic [63:0] read_data,
  output logic [1:0]  read_flags
);

  // capture and hold
  logic [31:0] capture_data;
  logic [31:0] hold_data;

  always_ff @(negedge rdclk) begin
    capture_data <= phy_data;
    beat_valid <= phy_valid;
  end

  always_ff @(posedge rdclk) begin
    hold_data <= capture_data;
  end

  // write pointer
  logic [2:0] write_pointer;
  logic [2:0] write_gray;
  logic [2:0] write_next;
  logic [2:0] read_gray;
  logic [2:0] read_gray_synced;

  assign write_next = write_pointer + 3'd1;

  always_ff @(posedge rdclk) begin
    if (write_rst) begin
      write_pointer <= 3'd0;
      write_gray <= 3'd0;
    end else if (commit) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  rrb_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk(rdclk),
    .d  (read_gray),
    .q  (read_gray_synced)
  );

  assign full = (write_gray == {~read_gray_synced[2:1], read_gray_synced[0]});

  // entries
  logic [63:0] entry_data [4];
  logic [1:0] entry_flags [4];

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clk;

    rrb_clock_gate u_entry_gate (
      .clk        (rdclk),
      .enable     (data_write && (write_pointer[1:0] == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {capture_data, hold_data};
    end

    assign entry_data[entry] = stored;

    if (FLAGS) begin : g_flags
      always_ff @(posedge rdclk) begin
        if (commit && (write_pointer[1:0] == 2'(entry))) begin
          entry_flags[entry] <= commit_flags;
        end
      end
    end else begin : g_no_flags
      assign entry_flags[entry] = 2'b00;
    end
  end

  // read pointer
  logic [2:0] read_pointer;
  logic [2:0] read_next;
  logic [2:0] write_gray_synced;

  assign read_next = read_pointer + 3'd1;

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      read_pointer <= 3'd0;
      read_gray <= 3'd0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  rrb_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk(core_clk),
    .d  (write_gray),
    .q  (write_gray_synced)
  );

  assign available = (read_gray != write_gray_synced);
  assign read_data = entry_data[read_pointer[1:0]];
  assign read_flags = entry_flags[read_pointer[1:0]];

endmodule
