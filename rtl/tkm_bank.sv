// Accumulator bank: transport stages, read-add-write on its SRAM, valid flops and the sweep of the finished half.
module tkm_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        flush,

  input  logic        request_valid,
  input  logic        request_half,
  input  logic [5:0]  request_word,
  input  logic        request_slot,
  input  logic [15:0] request_product,
  input  logic [3:0]  request_stamp,    // read by assertions only
  input  logic        request_wait,     // read by assertions only
  input  logic [3:0]  track_time,       // read by assertions only
  output logic [1:0]  pending,          // a posting of this half is not yet written
  output logic        saturated,

  input  logic        sweep_start,
  input  logic        sweep_half,
  input  logic [13:0] sweep_window,
  output logic        sweep_done,
  output logic        sweep_idle,
  output logic        sweep_valid,
  output logic [47:0] sweep_scores,     // slot 1 in 47:24, slot 0 in 23:0
  output logic [19:0] sweep_tag,        // document bits 23:4 of the word
  input  logic        sweep_pop
);

  localparam int FIFO_DEPTH = 4;

  // TRANSPORT REGISTERS
  logic        transport0_valid;
  logic        transport0_half;
  logic [5:0]  transport0_word;
  logic        transport0_slot;
  logic [15:0] transport0_product;
  logic [3:0]  transport0_stamp;
  logic        transport0_wait;
  logic        transport1_valid;
  logic        transport1_half;
  logic [5:0]  transport1_word;
  logic        transport1_slot;
  logic [15:0] transport1_product;
  logic [3:0]  transport1_stamp;
  logic        transport1_wait;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      transport0_valid <= 1'b0;
      transport1_valid <= 1'b0;
    end else begin
      transport0_valid <= request_valid;
      transport1_valid <= transport0_valid;
    end
  end

  always_ff @(posedge clk) begin
    transport0_half <= request_half;
    transport0_word <= request_word;
    transport0_slot <= request_slot;
    transport0_product <= request_product;
    transport0_stamp <= request_stamp;
    transport0_wait <= request_wait;
    transport1_half <= transport0_half;
    transport1_word <= transport0_word;
    transport1_slot <= transport0_slot;
    transport1_product <= transport0_product;
    transport1_stamp <= transport0_stamp;
    transport1_wait <= transport0_wait;
  end

  // READ STAGE
  logic [6:0]   access_address;
  logic [127:0] word_valid;
  logic         read_valid;
  logic         read_half;
  logic [5:0]   read_word;
  logic         read_slot;
  logic [15:0]  read_product;
  logic         read_forward;        // the word is written on the edge that reads it
  logic         read_word_valid;
  logic [3:0]   read_stamp;
  logic         read_wait;
  logic [6:0]   write_address;
  logic         forward_next;

  assign access_address = {transport1_half, transport1_word};
  assign write_address = {read_half, read_word};
  assign forward_next = read_valid & (access_address == write_address);

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= transport1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= transport1_half;
    read_word <= transport1_word;
    read_slot <= transport1_slot;
    read_product <= transport1_product;
    read_forward <= forward_next;
    read_word_valid <= word_valid[access_address];
    read_stamp <= transport1_stamp;
    read_wait <= transport1_wait;
  end

  // ADD AND SATURATE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;           // bits 31:24 of each slot are written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0] stored_scores;
  logic [47:0] write_scores;        // the write register, source of the forward
  logic [47:0] base_scores;
  logic [23:0] base_score;
  logic [24:0] sum;
  logic [23:0] new_score;
  logic [47:0] new_scores;
  logic [63:0] write_data;

  assign stored_scores = {read_data[55:32], read_data[23:0]};

  always_comb begin
    if (read_forward) begin
      base_scores = write_scores;
    end else if (read_word_valid) begin
      base_scores = stored_scores;
    end else begin
      base_scores = '0;
    end
  end

  assign base_score = read_slot ? base_scores[47:24] : base_scores[23:0];
  assign sum = {1'b0, base_score} + {9'b0, read_product};
  assign new_score = sum[24] ? 24'hffffff : sum[23:0];
  assign new_scores = read_slot ? {new_score, base_scores[23:0]} : {base_scores[47:24], new_score};
  assign write_data = {8'h00, new_scores[47:24], 8'h00, new_scores[23:0]};

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_scores <= new_scores;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      saturated <= 1'b0;
    end else begin
      saturated <= read_valid & (sum >= 25'hffffff);
    end
  end

  // SWEEP
  logic        sweep_active;
  logic        sweep_half_q;
  logic [5:0]  sweep_word;
  logic [13:0] sweep_window_q;
  logic [6:0]  sweep_address;
  logic        sweep_word_valid;
  logic        sweep_room;
  logic        sweep_advance;
  logic        sweep_read;
  logic        stage_valid;
  logic        stage_zero;         // the word was invalid and enters as zero
  logic [19:0] stage_tag;
  logic [2:0]  fifo_count;

  assign sweep_address = {sweep_half_q, sweep_word};
  assign sweep_word_valid = word_valid[sweep_address];
  assign sweep_room = (fifo_count + {2'b00, stage_valid}) < 3'(FIFO_DEPTH);
  assign sweep_advance = sweep_active & sweep_room & (~sweep_word_valid | ~transport1_valid);
  assign sweep_read = sweep_advance & sweep_word_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      sweep_active <= 1'b0;
      sweep_done <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      sweep_done <= sweep_advance & (sweep_word == 6'd63);
      stage_valid <= sweep_advance;
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end else if (sweep_advance && sweep_word == 6'd63) begin
        sweep_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_half_q <= sweep_half;
      sweep_window_q <= sweep_window;
      sweep_word <= '0;
    end else if (sweep_advance) begin
      sweep_word <= sweep_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_advance) begin
      stage_zero <= ~sweep_word_valid;
      stage_tag <= {sweep_window_q, sweep_word};
    end
  end

  // VALID FLOPS
  // The sweep and the accumulation work on different halves, so a set and a clear never meet on one word. Each group
  // of 16 flops has its own clock gate, open only when a write or the sweep reaches the group, or for the clear.
  logic [7:0] valid_group_enable;
  logic [7:0] valid_group_clk;
  logic       valid_gate_test;

  assign valid_gate_test = test_mode;

  for (genvar g = 0; g < 8; g++) begin : g_valid_group
    assign valid_group_enable[g] = ~reset_n | flush | (read_valid & (write_address[6:4] == 3'(g)))
                                 | (sweep_advance & (sweep_address[6:4] == 3'(g)));

    tkm_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_group_enable[g]),
      .test_enable (valid_gate_test),
      .gated_clk   (valid_group_clk[g])
    );

    logic [15:0] group_valid;

    always_ff @(posedge valid_group_clk[g]) begin
      for (int w = 0; w < 16; w++) begin
        if (!reset_n || flush) begin
          group_valid[w] <= 1'b0;
        end else if (read_valid && write_address == 7'(16 * g + w)) begin
          group_valid[w] <= 1'b1;
        end else if (sweep_advance && sweep_address == 7'(16 * g + w)) begin
          group_valid[w] <= 1'b0;
        end
      end
    end

    assign word_valid[16 * g +: 16] = group_valid;
  end

  // SRAM
  // Accumulation owns the read port; the sweep reads only when no posting is at the read stage.
  logic       read_enable;
  logic [6:0] read_address;

  assign read_enable = transport1_valid | sweep_read;
  assign read_address = transport1_valid ? access_address : sweep_address;

  tkm_sram_2p u_sram (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (read_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // SWEEP FIFO
  logic [FIFO_DEPTH-1:0][47:0] fifo_scores;
  logic [FIFO_DEPTH-1:0][19:0] fifo_tag;
  logic [1:0]                  fifo_write_pointer;
  logic [1:0]                  fifo_read_pointer;
  logic                        fifo_pop;

  assign fifo_pop = sweep_pop & (fifo_count != '0);

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      fifo_count <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
    end else begin
      fifo_count <= fifo_count + {2'b00, stage_valid} - {2'b00, fifo_pop};
      if (stage_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      end
    end
  end

  // Each entry has its own clock gate, open only in the cycle that writes the entry.
  logic [FIFO_DEPTH-1:0] fifo_entry_enable;
  logic [FIFO_DEPTH-1:0] fifo_entry_clk;
  logic                  fifo_gate_test;

  assign fifo_gate_test = test_mode;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo_entry
    assign fifo_entry_enable[e] = ~reset_n | (stage_valid & (fifo_write_pointer == 2'(e)));

    tkm_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_entry_enable[e]),
      .test_enable (fifo_gate_test),
      .gated_clk   (fifo_entry_clk[e])
    );

    logic [47:0] entry_scores;
    logic [19:0] entry_tag;

    always_ff @(posedge fifo_entry_clk[e]) begin
      if (stage_valid && fifo_write_pointer == 2'(e)) begin
        entry_scores <= stage_zero ? '0 : stored_scores;
        entry_tag <= stage_tag;
      end
    end

    assign fifo_scores[e] = entry_scores;
    assign fifo_tag[e] = entry_tag;
  end

  assign sweep_valid = fifo_count != '0;
  assign sweep_scores = fifo_scores[fifo_read_pointer];
  assign sweep_tag = fifo_tag[fifo_read_pointer];
  assign sweep_idle = ~sweep_active & ~stage_valid & (fifo_count == '0);

  // HALF TAGS IN FLIGHT
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pending[h] = (transport0_valid & (transport0_half == 1'(h)))
                 | (transport1_valid & (transport1_half == 1'(h)))
                 | (read_valid & (read_half == 1'(h)));
    end
  end

  // CHECKS
  // Synthesis reads the checks as frozen, because any other text here, even an unused flag, reorders the elaborated
  // logic and so changes the mapped netlist. Simulation checks only after the first reset of the domain, since its
  // reset flop holds a power-up value until then.
`ifdef SYNTHESIS
  // A posting that never waited is written exactly seven edges after the lane port accepted it.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(sweep_start && sweep_active));
      assert (!(stage_valid && fifo_count == 3'(FIFO_DEPTH)));
      assert (!(sweep_pop && fifo_count == '0));
      if (read_valid && !read_wait) begin
        assert (4'(track_time - read_stamp) == 4'd7);
      end
    end
  end

  // Every clock gate is open in reset and follows test_mode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assert (&valid_group_enable && &fifo_entry_enable);
    end
    assert (valid_gate_test == test_mode && fifo_gate_test == test_mode);
  end
`else
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A posting that never waited is written exactly seven edges after the lane port accepted it.
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(sweep_start && sweep_active));
      assert (!(stage_valid && fifo_count == 3'(FIFO_DEPTH)));
      assert (!(sweep_pop && fifo_count == '0));
      if (read_valid && !read_wait) begin
        assert (4'(track_time - read_stamp) == 4'd7);
      end
    end
  end

  // Every clock gate is open in reset and follows test_mode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assert (&valid_group_enable && &fifo_entry_enable);
    end
    assert (valid_gate_test == test_mode && fifo_gate_test == test_mode);
  end
`endif

endmodule
