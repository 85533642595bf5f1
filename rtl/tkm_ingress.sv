// Posting lanes, each with an ingress register and a skid register behind a registered ready.
module tkm_ingress (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0]       post_valid,
  input  logic [7:0]       post_last,
  input  logic [255:0]     post_data,
  output logic [7:0]       post_ready,

  input  logic             query_start,
  input  logic             query_abort,
  input  logic [7:0]       lane_mask,

  output logic [7:0]       lane_valid,
  output logic [7:0][31:0] lane_data,
  output logic [7:0]       lane_last,
  output logic [7:0][3:0]  lane_stamp,   // read by assertions only
  output logic [7:0]       lane_wait,    // read by assertions only
  input  logic [7:0]       lane_pop,

  output logic [7:0]       accepted,     // postings taken in the previous cycle, discards excluded
  output logic             discarding,
  output logic [3:0]       track_time    // read by assertions only
);

  logic flush;

  assign flush = query_start | query_abort;

  // LANE STATE
  // A lane is active from START until it takes post_last. An abort turns an active lane into a discarding
  // one, which keeps its ready high and drops everything up to and including post_last. A further abort leaves a
  // discarding lane as it is.
  logic [7:0]      active;
  logic [7:0]      discard;
  logic [7:0]      ready_q;
  logic [7:0]      transfer;
  logic [7:0]      push;
  logic [7:0]      last_taken;
  logic [7:0]      active_next;
  logic [7:0]      discard_next;
  logic [7:0][1:0] count;
  logic [7:0][1:0] count_next;

  assign post_ready = ready_q & {8{reset_n}};
  assign transfer = post_valid & post_ready;
  assign push = transfer & active;
  assign last_taken = transfer & post_last;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (query_start) begin
        active_next[l] = lane_mask[l];
        discard_next[l] = 1'b0;
      end else if (query_abort) begin
        active_next[l] = 1'b0;
        discard_next[l] = (active[l] | discard[l]) & ~last_taken[l];
      end else begin
        active_next[l] = active[l] & ~last_taken[l];
        discard_next[l] = discard[l] & ~last_taken[l];
      end
      if (flush) begin
        count_next[l] = '0;
      end else begin
        count_next[l] = count[l] + 2'(push[l]) - 2'(lane_pop[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= '0;
      discard <= '0;
      ready_q <= '0;
      count <= '0;
      accepted <= '0;
    end else begin
      active <= active_next;
      discard <= discard_next;
      count <= count_next;
      accepted <= push;
      for (int l = 0; l < 8; l++) begin
        ready_q[l] <= (active_next[l] & (count_next[l] != 2'd2)) | discard_next[l];
      end
    end
  end

  assign discarding = discard != '0;

  // INGRESS AND SKID REGISTERS
  // The ingress register is the lane's output. The skid register loads on every push, so that its enable does
  // not wait for lane_pop, and it is read only while the lane holds two postings.
  logic [7:0][31:0] skid_data;
  logic [7:0]       skid_last;
  logic [7:0][3:0]  skid_stamp;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (count[l] == 2'd2 && lane_pop[l]) begin
        lane_data[l] <= skid_data[l];
        lane_last[l] <= skid_last[l];
        lane_stamp[l] <= skid_stamp[l];
        lane_wait[l] <= 1'b1;
      end else if (push[l] && (count[l] == 2'd0 || lane_pop[l])) begin
        lane_data[l] <= post_data[32 * l +: 32];
        lane_last[l] <= post_last[l];
        lane_stamp[l] <= track_time;
        lane_wait[l] <= 1'b0;
      end else begin
        lane_wait[l] <= 1'b1;
      end
      if (push[l]) begin
        skid_data[l] <= post_data[32 * l +: 32];
        skid_last[l] <= post_last[l];
        skid_stamp[l] <= track_time;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_valid[l] = count[l] != 2'd0;
    end
  end

  // POSTING TIMESTAMP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_time <= '0;
    end else begin
      track_time <= track_time + 1'b1;
    end
  end

  // CHECKS
  // Synthesis reads the checks as frozen, because any other text here, even an unused flag, reorders the elaborated
  // logic and so changes the mapped netlist. Simulation checks only after the first reset of the domain, since its
  // reset flop holds a power-up value until then.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int l = 0; l < 8; l++) begin
        assert (!(push[l] && count[l] == 2'd2));
        assert (!(lane_pop[l] && count[l] == 2'd0));
        assert (!(active[l] && discard[l]));
      end
    end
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
      for (int l = 0; l < 8; l++) begin
        assert (!(push[l] && count[l] == 2'd2));
        assert (!(lane_pop[l] && count[l] == 2'd0));
        assert (!(active[l] && discard[l]));
      end
    end
  end
`endif

endmodule
