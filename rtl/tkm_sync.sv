// Two-flop synchronizer for a level that crosses from another clock domain.
module tkm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset, so the output shows the true input level as soon as a reset ends
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
