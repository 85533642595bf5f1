// Insertion sorter that keeps the best SORT_DEPTH candidates and drains them highest first.
module tkm_sorter #(
  parameter int SORT_DEPTH = 24
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        query_start,
  input  logic        query_abort,

  input  logic        cand_valid,       // taken in every cycle
  input  logic [23:0] cand_score,
  input  logic [23:0] cand_doc,
  output logic        cand_empty,

  output logic [23:0] threshold_next,   // loads the prune stage's threshold copies
  output logic [23:0] threshold_check,  // read by assertions only

  input  logic        drain_start,
  output logic        drain_active,
  output logic        drain_done,
  output logic [7:0]  result_count,

  output logic        res_valid,
  output logic        res_last,
  output logic [47:0] res_data,
  input  logic        res_ready
);

  localparam int INDEX_WIDTH = $clog2(SORT_DEPTH + 1);

  logic flush;

  assign flush = query_start | query_abort;

  // CANDIDATE REGISTER
  // An empty candidate register holds score 0, which is above no entry and no threshold.
  logic        candidate_valid;
  logic [23:0] candidate_score;
  logic [23:0] candidate_doc;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      candidate_valid <= 1'b0;
      candidate_score <= '0;
    end else begin
      candidate_valid <= cand_valid;
      candidate_score <= cand_valid ? cand_score : '0;
    end
  end

  always_ff @(posedge clk) begin
    candidate_doc <= cand_doc;
  end

  assign cand_empty = ~candidate_valid;

  // ENTRY ARRAY
  logic [SORT_DEPTH-1:0][23:0] entry_score;
  logic [SORT_DEPTH-1:0][23:0] entry_doc;
  logic [SORT_DEPTH-1:0]       above;         // candidate strictly above the entry
  logic                        array_enable;
  logic                        array_clk;

  always_comb begin
    for (int i = 0; i < SORT_DEPTH; i++) begin
      above[i] = candidate_score > entry_score[i];
    end
  end

  // The gate stays open in reset so that the synchronous clear reaches the array.
  assign array_enable = candidate_valid | flush | ~reset_n;

  tkm_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (test_mode),
    .gated_clk   (array_clk)
  );

  // Entries are sorted, so above[] is a thermometer: the entry where it turns on takes the candidate and
  // every entry below it takes its upper neighbour.
  for (genvar i = 0; i < SORT_DEPTH; i++) begin : g_entry
    if (i == 0) begin : g_top
      always_ff @(posedge array_clk) begin
        if (!reset_n || flush) begin
          entry_score[i] <= '0;
        end else if (above[i]) begin
          entry_score[i] <= candidate_score;
        end
      end

      always_ff @(posedge array_clk) begin
        if (above[i]) begin
          entry_doc[i] <= candidate_doc;
        end
      end
    end else begin : g_lower
      always_ff @(posedge array_clk) begin
        if (!reset_n || flush) begin
          entry_score[i] <= '0;
        end else if (above[i]) begin
          entry_score[i] <= above[i-1] ? entry_score[i-1] : candidate_score;
        end
      end

      always_ff @(posedge array_clk) begin
        if (above[i]) begin
          entry_doc[i] <= above[i-1] ? entry_doc[i-1] : candidate_doc;
        end
      end
    end
  end

  // THRESHOLD LOOP
  // The threshold register drives only its compare and its select, so that the loop stays a few cells long.
  // Its next value also loads the four copies in the prune stage.
  (* keep *) logic [23:0] threshold;
  logic                   threshold_above;
  logic                   second_above;

  assign threshold_above = candidate_score > threshold;
  assign second_above = above[SORT_DEPTH-2];

  always_comb begin
    if (flush) begin
      threshold_next = '0;
    end else if (!threshold_above) begin
      threshold_next = threshold;
    end else if (second_above) begin
      threshold_next = entry_score[SORT_DEPTH-2];
    end else begin
      threshold_next = candidate_score;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold <= '0;
    end else begin
      threshold <= threshold_next;
    end
  end

  assign threshold_check = threshold;

  // ENTRY COUNT AT DRAIN START
  logic [SORT_DEPTH:0]      occupied;
  logic [INDEX_WIDTH-1:0]   occupied_count;

  always_comb begin
    occupied[SORT_DEPTH] = 1'b0;
    for (int i = 0; i < SORT_DEPTH; i++) begin
      occupied[i] = entry_score[i] != '0;
    end
  end

  always_comb begin
    occupied_count = '0;
    for (int i = 0; i < SORT_DEPTH; i++) begin
      if (occupied[i] && !occupied[i+1]) begin
        occupied_count = occupied_count | INDEX_WIDTH'(i + 1);
      end
    end
  end

  // DRAIN CONTROL
  logic [INDEX_WIDTH-1:0] entry_count;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   abort_final;      // an abort has ended the fetches
  logic                   next_valid;
  logic                   next_last;
  logic [47:0]            next_data;
  logic                   beat_valid;
  logic                   beat_last;
  logic [47:0]            beat_data;
  logic                   beat_ready;
  logic                   slice_idle;
  logic                   port_accepted;
  logic                   fetch_more;
  logic                   beat_free;
  logic                   load_beat;
  logic                   load_next;
  logic                   finish;

  assign fetch_more = read_index < entry_count;
  assign beat_free = ~beat_valid | beat_ready;
  assign load_beat = next_valid & beat_free & ~query_abort;
  assign load_next = drain_active & fetch_more & ~abort_final & ~query_abort & (~next_valid | load_beat);
  assign finish = drain_active & ~next_valid & ~beat_valid & slice_idle & (~fetch_more | abort_final);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_active <= 1'b0;
      drain_done <= 1'b0;
      abort_final <= 1'b0;
      entry_count <= '0;
      read_index <= '0;
    end else begin
      drain_done <= finish;
      if (drain_start) begin
        drain_active <= 1'b1;
        abort_final <= 1'b0;
        entry_count <= occupied_count;
        read_index <= '0;
      end else if (finish) begin
        drain_active <= 1'b0;
        abort_final <= 1'b0;
      end else begin
        if (query_abort && drain_active) begin
          abort_final <= 1'b1;
        end
        if (load_next) begin
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  // NEXT BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n || query_abort) begin
      next_valid <= 1'b0;
    end else if (load_next) begin
      next_valid <= 1'b1;
    end else if (load_beat) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      next_data <= {entry_score[read_index], entry_doc[read_index]};
      next_last <= (read_index + 1'b1) == entry_count;
    end
  end

  // BEAT REGISTER
  // An abort empties this register. The slice takes its beat on that edge only when the packet needs one more.
  always_ff @(posedge clk) begin
    if (!reset_n || query_abort) begin
      beat_valid <= 1'b0;
    end else if (load_beat) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      beat_last <= next_last;
      beat_data <= next_data;
    end
  end

  // RESULT SLICE
  tkm_result_slice u_result_slice (
    .clk         (clk),
    .reset_n     (reset_n),
    .query_abort (query_abort),
    .in_valid    (beat_valid),
    .in_last     (beat_last),
    .in_data     (beat_data),
    .in_ready    (beat_ready),
    .idle        (slice_idle),
    .accepted    (port_accepted),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

  // RESULT COUNT
  // The count follows the registered accept, one edge after the port. It is final before drain_done rises, because
  // the drain finishes only with the slice empty.
  always_ff @(posedge clk) begin
    if (!reset_n || query_start) begin
      result_count <= '0;
    end else if (port_accepted) begin
      result_count <= result_count + 1'b1;
    end
  end

  // CHECKS
  // Synthesis reads the checks as frozen, because any other text here, even an unused flag, reorders the elaborated
  // logic and so changes the mapped netlist. Simulation checks only after the first reset of the domain, since its
  // reset flop holds a power-up value until then.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (threshold == entry_score[SORT_DEPTH-1]);
      assert (!(drain_active && candidate_valid));
      assert (!(drain_active && beat_valid && !beat_last) || next_valid);
      assert (!(abort_final && (beat_valid || next_valid)));
      assert (!(drain_done && port_accepted));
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
      assert (threshold == entry_score[SORT_DEPTH-1]);
      assert (!(drain_active && candidate_valid));
      assert (!(drain_active && beat_valid && !beat_last) || next_valid);
      assert (!(abort_final && (beat_valid || next_valid)));
      assert (!(drain_done && port_accepted));
    end
  end
`endif

endmodule
