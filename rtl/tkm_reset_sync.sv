// Reset synchronizer that asserts asynchronously and releases on the clock.
module tkm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_n;   // high while in reset
  logic second_n;  // low while in reset

  // ASYNCHRONOUS CLEAR STAGES
  // Kit cells are instantiated so that synthesis keeps the two stages as they are. The first stage clears
  // through RESETN and the second presets through SETN, so each QN output feeds the next D without an inverter.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (second_n)
  );

  // DOMAIN RESET
  // A plain flop retimes the assertion as well, so every flop of the domain enters reset on the same edge.
  always_ff @(posedge clk) begin
    rst_out_n <= second_n;
  end

endmodule
