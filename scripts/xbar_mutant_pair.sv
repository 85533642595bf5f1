// Crossbar and bank 4 beside a copy with a mutated crossbar, for a sequential equivalence proof.
module xbar_mutant_pair #(
  parameter bit RELATE_REGISTERS = 1'b1    // assert the register relation as well, for the induction
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  input  logic              flush,
  input  logic [7:0]        lane_valid,
  input  logic [7:0]        lane_half,
  input  logic [7:0][9:0]   lane_doc,
  input  logic [7:0][15:0]  lane_product,
  input  logic [7:0][3:0]   lane_stamp,
  input  logic [7:0]        lane_wait,
  input  logic [3:0]        track_time,
  input  logic              sweep_start,
  input  logic              sweep_half,
  input  logic [13:0]       sweep_window,
  input  logic              sweep_pop,
  input  logic [63:0]       read_data        // joined to the SRAM of both banks by the proof script
);

  localparam int BANK = 4;

  // ORIGINAL
  logic [7:0]       original_lane_grant;
  logic [7:0]       original_bank_valid;
  logic [7:0]       original_bank_half;
  logic [7:0][5:0]  original_bank_word;
  logic [7:0]       original_bank_slot;
  logic [7:0][15:0] original_bank_product;
  logic [7:0][3:0]  original_bank_stamp;
  logic [7:0]       original_bank_wait;
  logic [1:0]       original_xbar_pending;
  logic [1:0]       original_bank_pending;
  logic             original_saturated;
  logic             original_sweep_done;
  logic             original_sweep_idle;
  logic             original_sweep_valid;
  logic [47:0]      original_sweep_scores;
  logic [19:0]      original_sweep_tag;

  tkm_xbar u_original_xbar (
    .clk          (clk),
    .reset_n      (reset_n),
    .flush        (flush),
    .lane_valid   (lane_valid),
    .lane_half    (lane_half),
    .lane_doc     (lane_doc),
    .lane_product (lane_product),
    .lane_stamp   (lane_stamp),
    .lane_wait    (lane_wait),
    .lane_grant   (original_lane_grant),
    .bank_valid   (original_bank_valid),
    .bank_half    (original_bank_half),
    .bank_word    (original_bank_word),
    .bank_slot    (original_bank_slot),
    .bank_product (original_bank_product),
    .bank_stamp   (original_bank_stamp),
    .bank_wait    (original_bank_wait),
    .pending      (original_xbar_pending)
  );

  tkm_bank u_original_bank (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .flush           (flush),
    .request_valid   (original_bank_valid[BANK]),
    .request_half    (original_bank_half[BANK]),
    .request_word    (original_bank_word[BANK]),
    .request_slot    (original_bank_slot[BANK]),
    .request_product (original_bank_product[BANK]),
    .request_stamp   (original_bank_stamp[BANK]),
    .request_wait    (original_bank_wait[BANK]),
    .track_time      (track_time),
    .pending         (original_bank_pending),
    .saturated       (original_saturated),
    .sweep_start     (sweep_start),
    .sweep_half      (sweep_half),
    .sweep_window    (sweep_window),
    .sweep_done      (original_sweep_done),
    .sweep_idle      (original_sweep_idle),
    .sweep_valid     (original_sweep_valid),
    .sweep_scores    (original_sweep_scores),
    .sweep_tag       (original_sweep_tag),
    .sweep_pop       (sweep_pop)
  );

  // MUTANT
  logic [7:0]       mutant_lane_grant;
  logic [7:0]       mutant_bank_valid;
  logic [7:0]       mutant_bank_half;
  logic [7:0][5:0]  mutant_bank_word;
  logic [7:0]       mutant_bank_slot;
  logic [7:0][15:0] mutant_bank_product;
  logic [7:0][3:0]  mutant_bank_stamp;
  logic [7:0]       mutant_bank_wait;
  logic [1:0]       mutant_xbar_pending;
  logic [1:0]       mutant_bank_pending;
  logic             mutant_saturated;
  logic             mutant_sweep_done;
  logic             mutant_sweep_idle;
  logic             mutant_sweep_valid;
  logic [47:0]      mutant_sweep_scores;
  logic [19:0]      mutant_sweep_tag;

  tkm_xbar_mutant u_mutant_xbar (
    .clk          (clk),
    .reset_n      (reset_n),
    .flush        (flush),
    .lane_valid   (lane_valid),
    .lane_half    (lane_half),
    .lane_doc     (lane_doc),
    .lane_product (lane_product),
    .lane_stamp   (lane_stamp),
    .lane_wait    (lane_wait),
    .lane_grant   (mutant_lane_grant),
    .bank_valid   (mutant_bank_valid),
    .bank_half    (mutant_bank_half),
    .bank_word    (mutant_bank_word),
    .bank_slot    (mutant_bank_slot),
    .bank_product (mutant_bank_product),
    .bank_stamp   (mutant_bank_stamp),
    .bank_wait    (mutant_bank_wait),
    .pending      (mutant_xbar_pending)
  );

  tkm_bank u_mutant_bank (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .flush           (flush),
    .request_valid   (mutant_bank_valid[BANK]),
    .request_half    (mutant_bank_half[BANK]),
    .request_word    (mutant_bank_word[BANK]),
    .request_slot    (mutant_bank_slot[BANK]),
    .request_product (mutant_bank_product[BANK]),
    .request_stamp   (mutant_bank_stamp[BANK]),
    .request_wait    (mutant_bank_wait[BANK]),
    .track_time      (track_time),
    .pending         (mutant_bank_pending),
    .saturated       (mutant_saturated),
    .sweep_start     (sweep_start),
    .sweep_half      (sweep_half),
    .sweep_window    (sweep_window),
    .sweep_done      (mutant_sweep_done),
    .sweep_idle      (mutant_sweep_idle),
    .sweep_valid     (mutant_sweep_valid),
    .sweep_scores    (mutant_sweep_scores),
    .sweep_tag       (mutant_sweep_tag),
    .sweep_pop       (sweep_pop)
  );

  // OTHER BANKS
  // The requests of the other seven banks leave the cut, so they must agree in every cycle.
  logic [7:0] other_equal;

  for (genvar b = 0; b < 8; b++) begin : g_other
    if (b == BANK) begin : g_cut
      assign other_equal[b] = 1'b1;
    end else begin : g_leaving
      assign other_equal[b] = {original_bank_half[b], original_bank_word[b], original_bank_slot[b],
                               original_bank_product[b], original_bank_stamp[b], original_bank_wait[b]}
                           == {mutant_bank_half[b], mutant_bank_word[b], mutant_bank_slot[b],
                               mutant_bank_product[b], mutant_bank_stamp[b], mutant_bank_wait[b]};
    end
  end

  // BANK CHECKS
  // The proof script removes the bank's own assertions, and their failure conditions are compared here instead.
  logic [5:0] original_check_fail;
  logic [5:0] mutant_check_fail;

  assign original_check_fail[0] = reset_n && u_original_bank.reset_seen && sweep_start && u_original_bank.sweep_active;
  assign original_check_fail[1] = reset_n && u_original_bank.reset_seen && u_original_bank.stage_valid
                                  && u_original_bank.fifo_count == 3'd4;
  assign original_check_fail[2] = reset_n && u_original_bank.reset_seen && sweep_pop
                                  && u_original_bank.fifo_count == 3'd0;
  assign original_check_fail[3] = reset_n && u_original_bank.reset_seen && u_original_bank.read_valid
                                  && !u_original_bank.read_wait && 4'(track_time - u_original_bank.read_stamp) != 4'd7;
  assign original_check_fail[4] = !reset_n && !(&u_original_bank.valid_group_enable && &u_original_bank.fifo_entry_enable);
  assign original_check_fail[5] = u_original_bank.valid_gate_test != test_mode || u_original_bank.fifo_gate_test != test_mode;

  assign mutant_check_fail[0] = reset_n && u_mutant_bank.reset_seen && sweep_start && u_mutant_bank.sweep_active;
  assign mutant_check_fail[1] = reset_n && u_mutant_bank.reset_seen && u_mutant_bank.stage_valid
                                && u_mutant_bank.fifo_count == 3'd4;
  assign mutant_check_fail[2] = reset_n && u_mutant_bank.reset_seen && sweep_pop
                                && u_mutant_bank.fifo_count == 3'd0;
  assign mutant_check_fail[3] = reset_n && u_mutant_bank.reset_seen && u_mutant_bank.read_valid
                                && !u_mutant_bank.read_wait && 4'(track_time - u_mutant_bank.read_stamp) != 4'd7;
  assign mutant_check_fail[4] = !reset_n && !(&u_mutant_bank.valid_group_enable && &u_mutant_bank.fifo_entry_enable);
  assign mutant_check_fail[5] = u_mutant_bank.valid_gate_test != test_mode || u_mutant_bank.fifo_gate_test != test_mode;

  // CUT OUTPUTS
  // The SRAM takes its write address and data only with its write enable.
  logic match_grant;
  logic match_request_valid;
  logic match_other_banks;
  logic match_xbar_pending;
  logic match_bank_pending;
  logic match_saturated;
  logic match_sweep;
  logic match_sram_read;
  logic match_sram_write;
  logic match_checks;
  logic matched;

  assign match_grant = original_lane_grant == mutant_lane_grant;
  assign match_request_valid = original_bank_valid == mutant_bank_valid;
  assign match_other_banks = &other_equal;
  assign match_xbar_pending = original_xbar_pending == mutant_xbar_pending;
  assign match_bank_pending = original_bank_pending == mutant_bank_pending;
  assign match_saturated = original_saturated == mutant_saturated;
  assign match_sweep = {original_sweep_done, original_sweep_idle, original_sweep_valid, original_sweep_scores,
                        original_sweep_tag}
                    == {mutant_sweep_done, mutant_sweep_idle, mutant_sweep_valid, mutant_sweep_scores,
                        mutant_sweep_tag};
  assign match_sram_read = {u_original_bank.read_enable, u_original_bank.read_address}
                        == {u_mutant_bank.read_enable, u_mutant_bank.read_address};
  assign match_sram_write = u_original_bank.read_valid == u_mutant_bank.read_valid
                            && (!u_original_bank.read_valid
                                || {u_original_bank.write_address, u_original_bank.write_data}
                                   == {u_mutant_bank.write_address, u_mutant_bank.write_data});
  assign match_checks = original_check_fail == mutant_check_fail;

  assign matched = match_grant && match_request_valid && match_other_banks && match_xbar_pending && match_bank_pending
                && match_saturated && match_sweep && match_sram_read && match_sram_write && match_checks;

  // REGISTER RELATION
  // A data register beside a valid flag must agree only while the flag is set, and every other register must agree.
  logic related_xbar;
  logic related_transport;
  logic related_read;
  logic related_accumulate;
  logic related_sweep;
  logic related_words;
  logic related_fifo;
  logic related;

  assign related_xbar = u_original_xbar.priority_mask == u_mutant_xbar.priority_mask
                     && original_bank_valid == mutant_bank_valid
                     && (&other_equal)
                     && (!original_bank_valid[BANK]
                         || {original_bank_half[BANK], original_bank_word[BANK], original_bank_slot[BANK],
                             original_bank_product[BANK], original_bank_stamp[BANK], original_bank_wait[BANK]}
                            == {mutant_bank_half[BANK], mutant_bank_word[BANK], mutant_bank_slot[BANK],
                                mutant_bank_product[BANK], mutant_bank_stamp[BANK], mutant_bank_wait[BANK]});

  assign related_transport = u_original_bank.transport0_valid == u_mutant_bank.transport0_valid
                          && u_original_bank.transport1_valid == u_mutant_bank.transport1_valid
                          && (!u_original_bank.transport0_valid
                              || {u_original_bank.transport0_half, u_original_bank.transport0_word,
                                  u_original_bank.transport0_slot, u_original_bank.transport0_product,
                                  u_original_bank.transport0_stamp, u_original_bank.transport0_wait}
                                 == {u_mutant_bank.transport0_half, u_mutant_bank.transport0_word,
                                     u_mutant_bank.transport0_slot, u_mutant_bank.transport0_product,
                                     u_mutant_bank.transport0_stamp, u_mutant_bank.transport0_wait})
                          && (!u_original_bank.transport1_valid
                              || {u_original_bank.transport1_half, u_original_bank.transport1_word,
                                  u_original_bank.transport1_slot, u_original_bank.transport1_product,
                                  u_original_bank.transport1_stamp, u_original_bank.transport1_wait}
                                 == {u_mutant_bank.transport1_half, u_mutant_bank.transport1_word,
                                     u_mutant_bank.transport1_slot, u_mutant_bank.transport1_product,
                                     u_mutant_bank.transport1_stamp, u_mutant_bank.transport1_wait});

  assign related_read = u_original_bank.read_valid == u_mutant_bank.read_valid
                     && (!u_original_bank.read_valid
                         || {u_original_bank.read_half, u_original_bank.read_word, u_original_bank.read_slot,
                             u_original_bank.read_product, u_original_bank.read_forward,
                             u_original_bank.read_word_valid, u_original_bank.read_stamp, u_original_bank.read_wait}
                            == {u_mutant_bank.read_half, u_mutant_bank.read_word, u_mutant_bank.read_slot,
                                u_mutant_bank.read_product, u_mutant_bank.read_forward,
                                u_mutant_bank.read_word_valid, u_mutant_bank.read_stamp, u_mutant_bank.read_wait});

  assign related_accumulate = {u_original_bank.write_scores, u_original_bank.saturated}
                           == {u_mutant_bank.write_scores, u_mutant_bank.saturated};

  assign related_sweep = {u_original_bank.sweep_active, u_original_bank.sweep_done, u_original_bank.stage_valid,
                          u_original_bank.sweep_half_q, u_original_bank.sweep_window_q, u_original_bank.sweep_word,
                          u_original_bank.stage_zero, u_original_bank.stage_tag}
                      == {u_mutant_bank.sweep_active, u_mutant_bank.sweep_done, u_mutant_bank.stage_valid,
                          u_mutant_bank.sweep_half_q, u_mutant_bank.sweep_window_q, u_mutant_bank.sweep_word,
                          u_mutant_bank.stage_zero, u_mutant_bank.stage_tag};

  assign related_words = {u_original_bank.word_valid, u_original_bank.reset_seen}
                      == {u_mutant_bank.word_valid, u_mutant_bank.reset_seen};

  assign related_fifo = {u_original_bank.fifo_count, u_original_bank.fifo_write_pointer,
                         u_original_bank.fifo_read_pointer, u_original_bank.fifo_scores, u_original_bank.fifo_tag}
                     == {u_mutant_bank.fifo_count, u_mutant_bank.fifo_write_pointer,
                         u_mutant_bank.fifo_read_pointer, u_mutant_bank.fifo_scores, u_mutant_bank.fifo_tag};

  assign related = related_xbar && related_transport && related_read && related_accumulate && related_sweep
                && related_words && related_fifo;

  // START STATE
  // Both copies start from any pair of states that satisfies the relation, and every state that the two can share
  // satisfies it.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (related);
    end
    assert (matched);
    if (RELATE_REGISTERS) begin
      assert (related);
    end
  end

endmodule
