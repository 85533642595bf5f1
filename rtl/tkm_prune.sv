// Prune stage: tests each group of 16 swept scores against the threshold and picks survivors in document order.
module tkm_prune (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_mode,
  input  logic                flush,

  input  logic [7:0]          sweep_valid,
  input  logic [7:0][47:0]    sweep_scores,
  input  logic [19:0]         sweep_tag,
  output logic                sweep_pop,

  input  logic [23:0]         threshold_next,
  input  logic [23:0]         threshold_check,   // read by assertions only

  output logic                cand_push,
  output logic [23:0]         cand_score,
  output logic [23:0]         cand_doc,
  output logic                idle
);

  // THRESHOLD COPIES
  // One copy per bank-pair channel (banks 0-1, 2-3, 4-5, 6-7), loaded with the sorter's next threshold. The
  // keep on the process stops synthesis from merging the copies with each other and with the sorter's register,
  // so that each copy sits beside its four comparators.
  (* keep *) logic [23:0] threshold_copy0;
  (* keep *) logic [23:0] threshold_copy1;
  (* keep *) logic [23:0] threshold_copy2;
  (* keep *) logic [23:0] threshold_copy3;
  logic [3:0][23:0]       threshold_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold_copy0 <= '0;
      threshold_copy1 <= '0;
      threshold_copy2 <= '0;
      threshold_copy3 <= '0;
    end else begin
      threshold_copy0 <= threshold_next;
      threshold_copy1 <= threshold_next;
      threshold_copy2 <= threshold_next;
      threshold_copy3 <= threshold_next;
    end
  end

  assign threshold_copy = {threshold_copy3, threshold_copy2, threshold_copy1, threshold_copy0};

  // INCOMING GROUP
  // Score j of a group is document 16w + j, so it sits in bank j[2:0], slot j[3].
  logic [15:0][23:0] incoming_score;
  logic [15:0]       incoming_above;
  logic              group_load;

  for (genvar j = 0; j < 16; j++) begin : g_incoming
    assign incoming_score[j] = sweep_scores[j % 8][24 * (j / 8) +: 24];
    assign incoming_above[j] = incoming_score[j] > threshold_copy[(j % 8) / 2];
  end

  // GROUP REGISTER
  logic [15:0]       group_alive;
  logic [15:0][23:0] group_score;
  logic [19:0]       group_tag;
  logic [15:0]       survivor;
  logic [15:0]       pick;
  logic [15:0]       earlier;        // a survivor below document j

  assign idle = group_alive == '0;
  assign group_load = idle & (&sweep_valid) & ~flush;
  assign sweep_pop = group_load;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      survivor[j] = group_alive[j] & (group_score[j] > threshold_copy[(j % 8) / 2]);
    end
  end

  // LOWEST SURVIVOR
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      earlier[j] = (survivor & ((16'd1 << j) - 16'd1)) != '0;
    end
  end

  assign pick = survivor & ~earlier;

  assign cand_push = (survivor != '0) & ~flush;

  always_comb begin
    cand_score = '0;
    cand_doc = '0;
    for (int j = 0; j < 16; j++) begin
      if (pick[j]) begin
        cand_score = cand_score | group_score[j];
        cand_doc = cand_doc | {group_tag, 4'(j)};
      end
    end
  end

  // A score that fails once fails for the rest of the query, since the threshold only rises.
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      group_alive <= '0;
    end else if (group_load) begin
      group_alive <= incoming_above;
    end else begin
      group_alive <= survivor & ~pick;
    end
  end

  // The group registers are clocked only when a group loads.
  logic group_enable;
  logic group_clk;
  logic group_gate_test;

  assign group_enable = group_load | ~reset_n;
  assign group_gate_test = test_mode;

  tkm_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (group_gate_test),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (group_load) begin
      group_score <= incoming_score;
      group_tag <= sweep_tag;
    end
  end

  // CHECKS
  // Synthesis reads the checks as frozen, because any other text here, even an unused flag, reorders the elaborated
  // logic and so changes the mapped netlist. Simulation checks only after the first reset of the domain, since its
  // reset flop holds a power-up value until then.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (threshold_copy0 == threshold_check);
      assert (threshold_copy1 == threshold_check);
      assert (threshold_copy2 == threshold_check);
      assert (threshold_copy3 == threshold_check);
    end
  end

  // The group gate is open in reset and follows test_mode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assert (group_enable);
    end
    assert (group_gate_test == test_mode);
  end
`else
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (threshold_copy0 == threshold_check);
      assert (threshold_copy1 == threshold_check);
      assert (threshold_copy2 == threshold_check);
      assert (threshold_copy3 == threshold_check);
    end
  end

  // The group gate is open in reset and follows test_mode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assert (group_enable);
    end
    assert (group_gate_test == test_mode);
  end
`endif

endmodule
