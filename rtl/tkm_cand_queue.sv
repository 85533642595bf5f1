// Candidate queue from the prune stage to the sorter, two register stages across the middle band.
module tkm_cand_queue #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,
  input  logic        push,
  input  logic [23:0] push_score,
  input  logic [23:0] push_doc,
  output logic        out_valid,
  output logic [23:0] out_score,
  output logic [23:0] out_doc,
  output logic        empty
);

  // The sorter takes a candidate in every cycle and the prune stage offers at most one, so the queue never
  // fills and needs no back pressure.
  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][23:0] stage_score;
  logic [STAGES-1:0][23:0] stage_doc;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= push;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_score[0] <= push_score;
    stage_doc[0] <= push_doc;
    for (int s = 1; s < STAGES; s++) begin
      stage_score[s] <= stage_score[s-1];
      stage_doc[s] <= stage_doc[s-1];
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_score = stage_score[STAGES-1];
  assign out_doc = stage_doc[STAGES-1];
  assign empty = stage_valid == '0;

endmodule
