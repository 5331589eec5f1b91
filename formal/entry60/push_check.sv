// A push is announced: push_valid never rises without push_early
module push_check (
  input logic [1:0] push_early,
  input logic [1:0] push_valid
);
  always_comb begin
    assert (!push_valid[0] || push_early[0]);
    assert (!push_valid[1] || push_early[1]);
  end
endmodule

bind rrb_retry_tracker push_check u_push_check (
  .push_early(push_early),
  .push_valid(push_valid)
);
