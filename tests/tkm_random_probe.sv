// Probe bound into the locked bench that follows one of its random states through the bench's inout function.
module tkm_random_probe #(
  parameter string NAME = "state"
) (
  input logic [31:0] state
);

  // STEPS OF THE BENCH'S GENERATOR
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // One edge of the bench draws up to eight times from one state, so a change may span several steps.
  function automatic int steps_between(input logic [31:0] from, input logic [31:0] to);
    logic [31:0] value;
    value = from;
    for (int step = 1; step <= 64; step++) begin
      value = xorshift(value);
      if (value == to) return step;
    end
    return -1;
  endfunction

  // FOLLOWING
  // The bench mixes its seed into the state at 0.1 ns, so it is followed from 1 ns on.
  bit following = 0;
  logic [31:0] last;
  longint steps = 0;
  int failures = 0;

  initial begin
    #1;
    last = state;
    following = 1;
  end

  always @(state) begin
    int count;
    if (following) begin
      count = steps_between(last, state);
      if (count < 0) begin
        failures++;
        $display("PROBE FAIL %s went from %h to %h, no step of the generator", NAME, last, state);
      end else begin
        steps += count;
      end
      last = state;
    end
  end

  final begin
    if (steps == 0) failures++;
    $display("PROBE %s %s %0d steps, %0d failures", failures == 0 ? "PASS" : "FAIL", NAME, steps, failures);
  end

endmodule

bind tkm_tb tkm_random_probe #(.NAME("lane_random")) u_lane_probe (.state(lane_random));
bind tkm_tb tkm_random_probe #(.NAME("result_random")) u_result_probe (.state(result_random));
