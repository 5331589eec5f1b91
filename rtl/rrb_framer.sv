// Burst framing of one subchannel. The ten captured valids are classed as a
// beat, an idle cycle or a framing error and registered. We then act on the
// registered class: a beat 0 (or a framing error) while armed writes a burst at
// the next edge, and the burst's flags follow with the pointer move one cycle
// later, when the class of the beat after it is known.
module rrb_framer (
  input  logic       rdclk,
  input  logic       rst,
  input  logic [9:0] lane_valid,
  input  logic       full,
  output logic       data_write,
  output logic       commit,
  output logic [1:0] commit_flags
);

  // valid count class
  function automatic logic at_most_one(input logic [9:0] bits);
    logic seen;
    logic several;
    seen = 1'b0;
    several = 1'b0;
    for (int position = 0; position < 10; position++) begin
      several = several || (seen && bits[position]);
      seen = seen || bits[position];
    end
    return !several;
  endfunction

  logic class_beat;
  logic class_idle;
  logic class_error;

  always_ff @(posedge rdclk) begin
    if (rst) begin
      class_beat <= 1'b0;
      class_idle <= 1'b0;
    end else begin
      class_beat <= at_most_one(~lane_valid);
      class_idle <= at_most_one(lane_valid);
    end
  end

  assign class_error = !class_beat && !class_idle;

  // framing state
  logic armed;
  logic second_beat;
  logic write_request;
  logic write_was_error;
  logic overflow_pending;

  assign write_request = armed && !second_beat && !class_idle;
  assign data_write = write_request && !full;

  always_ff @(posedge rdclk) begin
    if (rst) begin
      armed <= 1'b0;
      second_beat <= 1'b0;
    end else if (!armed) begin
      armed <= class_idle;
    end else if (class_error) begin
      armed <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      second_beat <= !second_beat && class_beat;
    end
  end

  // flags and pointer move
  always_ff @(posedge rdclk) begin
    if (rst) begin
      commit <= 1'b0;
      write_was_error <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      commit <= data_write;
      if (write_request) begin
        write_was_error <= class_error;
      end
      if (write_request && full) begin
        overflow_pending <= 1'b1;
      end else if (commit) begin
        overflow_pending <= 1'b0;
      end
    end
  end

  assign commit_flags[0] = write_was_error || !class_beat || overflow_pending;
  assign commit_flags[1] = overflow_pending;

endmodule
