// Lane multipliers: weight times impact, partial products registered, sum formed ahead of the crossbar register.
module tkm_mul (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              flush,
  input  logic [63:0]       weight,        // lane l at bits 8l+7:8l

  input  logic [7:0]        head_release,
  input  logic              head_half,
  input  logic [7:0][7:0]   head_impact,
  input  logic [7:0][9:0]   head_doc,      // document bits 9:0
  input  logic [7:0][3:0]   head_stamp,    // read by assertions only
  input  logic [7:0]        head_wait,     // read by assertions only
  output logic [7:0]        ready,

  input  logic [7:0]        grant,
  output logic [7:0]        stage_valid,
  output logic [7:0]        stage_half,
  output logic [7:0][9:0]   stage_doc,
  output logic [7:0][15:0]  stage_product,
  output logic [7:0][3:0]   stage_stamp,
  output logic [7:0]        stage_wait,
  output logic [1:0]        pending
);

  // PARTIAL PRODUCTS
  // Impact times the low and the high weight nibble, added in the next cycle.
  logic [7:0][11:0] partial_low;
  logic [7:0][11:0] partial_high;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      stage_valid <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (head_release[l]) begin
          stage_valid[l] <= 1'b1;
        end else if (grant[l]) begin
          stage_valid[l] <= 1'b0;
        end
      end
    end
  end

  // A posting that loses its grant stays here and stalls its lane.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (head_release[l]) begin
        stage_half[l] <= head_half;
        stage_doc[l] <= head_doc[l];
        partial_low[l] <= head_impact[l] * weight[8 * l +: 4];
        partial_high[l] <= head_impact[l] * weight[8 * l + 4 +: 4];
        stage_stamp[l] <= head_stamp[l];
        stage_wait[l] <= head_wait[l];
      end else if (stage_valid[l]) begin
        stage_wait[l] <= 1'b1;
      end
    end
  end

  // PRODUCT
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      stage_product[l] = {4'b0000, partial_low[l]} + {partial_high[l], 4'b0000};
      ready[l] = ~stage_valid[l] | grant[l];
    end
  end

  // HALF TAGS IN FLIGHT
  always_comb begin
    pending = '0;
    for (int l = 0; l < 8; l++) begin
      if (stage_valid[l]) begin
        pending[stage_half[l]] = 1'b1;
      end
    end
  end

endmodule
