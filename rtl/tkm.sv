// Sparse vector top-k merge unit.
module tkm #(
  parameter int SORT_DEPTH = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic [7:0]   post_valid,
  input  logic [7:0]   post_last,
  input  logic [255:0] post_data,
  output logic [7:0]   post_ready,

  output logic         res_valid,
  output logic         res_last,
  output logic [47:0]  res_data,
  input  logic         res_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // The scan ports are stitched in the flow, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         test_mode
);

  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;

  tkm_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(core_reset_n)
  );

  tkm_reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_in_n (apb_rst_n),
    .rst_out_n(apb_reset_n)
  );

  // REGISTERS
  logic [63:0] cfg_weight;
  logic [7:0]  cfg_lane_mask;
  logic [23:0] cfg_base;
  logic        start;
  logic        abort;
  logic        status_busy;
  logic        status_discarding;
  logic        status_done_event;
  logic        status_abort_event;
  logic        status_saturated_event;
  logic [7:0]  result_count;
  logic [23:0] dropped_count;
  logic [31:0] posting_count;
  logic [31:0] cycle_count;

  tkm_regs u_regs (
    .apb_clk               (apb_clk),
    .apb_reset_n           (apb_reset_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .cfg_weight            (cfg_weight),
    .cfg_lane_mask         (cfg_lane_mask),
    .cfg_base              (cfg_base),
    .start                 (start),
    .abort                 (abort),
    .status_busy           (status_busy),
    .status_discarding     (status_discarding),
    .status_done_event     (status_done_event),
    .status_abort_event    (status_abort_event),
    .status_saturated_event(status_saturated_event),
    .result_count          (result_count),
    .dropped_count         (dropped_count),
    .posting_count         (posting_count),
    .cycle_count           (cycle_count)
  );

  // INGRESS
  logic             query_start;
  logic             query_abort;
  logic             flush;
  logic [7:0]       lane_valid;
  logic [7:0][31:0] lane_data;
  logic [7:0]       lane_last;
  logic [7:0][3:0]  lane_stamp;
  logic [7:0]       lane_wait;
  logic [7:0]       lane_pop;
  logic [7:0]       accepted;
  logic [3:0]       track_time;

  assign flush = query_start | query_abort;

  tkm_ingress u_ingress (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .post_valid  (post_valid),
    .post_last   (post_last),
    .post_data   (post_data),
    .post_ready  (post_ready),
    .query_start (query_start),
    .query_abort (query_abort),
    .lane_mask   (cfg_lane_mask),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_last   (lane_last),
    .lane_stamp  (lane_stamp),
    .lane_wait   (lane_wait),
    .lane_pop    (lane_pop),
    .accepted    (accepted),
    .discarding  (status_discarding),
    .track_time  (track_time)
  );

  // ALIGNER AND QUERY CONTROL
  logic [7:0]       head_release;
  logic             head_half;
  logic [7:0][7:0]  head_impact;
  logic [7:0][9:0]  head_doc;
  logic [7:0][3:0]  head_stamp;
  logic [7:0]       head_wait;
  logic [7:0]       multiplier_ready;
  logic [1:0]       pending_mul;
  logic [1:0]       pending_xbar;
  logic [7:0][1:0]  pending_bank;
  logic             sweep_start;
  logic             sweep_half;
  logic [13:0]      sweep_window;
  logic [7:0]       sweep_done;
  logic [7:0]       sweep_idle;
  logic             prune_idle;
  logic             queue_empty;
  logic             sorter_empty;
  logic             drain_start;
  logic             drain_active;
  logic             drain_done;
  logic [7:0]       saturated;

  tkm_aligner u_aligner (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .start                 (start),
    .abort                 (abort),
    .lane_mask             (cfg_lane_mask),
    .base                  (cfg_base),
    .query_start           (query_start),
    .query_abort           (query_abort),
    .lane_valid            (lane_valid),
    .lane_data             (lane_data),
    .lane_last             (lane_last),
    .lane_stamp            (lane_stamp),
    .lane_wait             (lane_wait),
    .lane_pop              (lane_pop),
    .accepted              (accepted),
    .discarding            (status_discarding),
    .head_release          (head_release),
    .head_half             (head_half),
    .head_impact           (head_impact),
    .head_doc              (head_doc),
    .head_stamp            (head_stamp),
    .head_wait             (head_wait),
    .multiplier_ready      (multiplier_ready),
    .pending_mul           (pending_mul),
    .pending_xbar          (pending_xbar),
    .pending_bank          (pending_bank),
    .sweep_start           (sweep_start),
    .sweep_half            (sweep_half),
    .sweep_window          (sweep_window),
    .sweep_done            (sweep_done),
    .sweep_idle            (sweep_idle),
    .prune_idle            (prune_idle),
    .queue_empty           (queue_empty),
    .sorter_empty          (sorter_empty),
    .drain_start           (drain_start),
    .drain_active          (drain_active),
    .drain_done            (drain_done),
    .saturated             (saturated),
    .status_busy           (status_busy),
    .status_done_event     (status_done_event),
    .status_abort_event    (status_abort_event),
    .status_saturated_event(status_saturated_event),
    .dropped_count         (dropped_count),
    .posting_count         (posting_count),
    .cycle_count           (cycle_count)
  );

  // MULTIPLY
  logic [7:0]       grant;
  logic [7:0]       stage_valid;
  logic [7:0]       stage_half;
  logic [7:0][9:0]  stage_doc;
  logic [7:0][15:0] stage_product;
  logic [7:0][3:0]  stage_stamp;
  logic [7:0]       stage_wait;

  tkm_mul u_mul (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .flush         (flush),
    .weight        (cfg_weight),
    .head_release  (head_release),
    .head_half     (head_half),
    .head_impact   (head_impact),
    .head_doc      (head_doc),
    .head_stamp    (head_stamp),
    .head_wait     (head_wait),
    .ready         (multiplier_ready),
    .grant         (grant),
    .stage_valid   (stage_valid),
    .stage_half    (stage_half),
    .stage_doc     (stage_doc),
    .stage_product (stage_product),
    .stage_stamp   (stage_stamp),
    .stage_wait    (stage_wait),
    .pending       (pending_mul)
  );

  // CROSSBAR
  logic [7:0]       request_valid;
  logic [7:0]       request_half;
  logic [7:0][5:0]  request_word;
  logic [7:0]       request_slot;
  logic [7:0][15:0] request_product;
  logic [7:0][3:0]  request_stamp;
  logic [7:0]       request_wait;

  tkm_xbar u_xbar (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .flush        (flush),
    .lane_valid   (stage_valid),
    .lane_half    (stage_half),
    .lane_doc     (stage_doc),
    .lane_product (stage_product),
    .lane_stamp   (stage_stamp),
    .lane_wait    (stage_wait),
    .lane_grant   (grant),
    .bank_valid   (request_valid),
    .bank_half    (request_half),
    .bank_word    (request_word),
    .bank_slot    (request_slot),
    .bank_product (request_product),
    .bank_stamp   (request_stamp),
    .bank_wait    (request_wait),
    .pending      (pending_xbar)
  );

  // BANKS
  // Every sweep FIFO carries the word's tag, and the prune stage reads bank 0's.
  logic [7:0]       sweep_valid;
  logic [7:0][47:0] sweep_scores;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][19:0] sweep_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             sweep_pop;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    tkm_bank u_bank (
      .clk             (core_clk),
      .reset_n         (core_reset_n),
      .test_mode       (test_mode),
      .flush           (flush),
      .request_valid   (request_valid[b]),
      .request_half    (request_half[b]),
      .request_word    (request_word[b]),
      .request_slot    (request_slot[b]),
      .request_product (request_product[b]),
      .request_stamp   (request_stamp[b]),
      .request_wait    (request_wait[b]),
      .track_time      (track_time),
      .pending         (pending_bank[b]),
      .saturated       (saturated[b]),
      .sweep_start     (sweep_start),
      .sweep_half      (sweep_half),
      .sweep_window    (sweep_window),
      .sweep_done      (sweep_done[b]),
      .sweep_idle      (sweep_idle[b]),
      .sweep_valid     (sweep_valid[b]),
      .sweep_scores    (sweep_scores[b]),
      .sweep_tag       (sweep_tag[b]),
      .sweep_pop       (sweep_pop)
    );
  end

  // PRUNE
  logic [23:0] threshold_next;
  logic [23:0] threshold_check;
  logic        prune_push;
  logic [23:0] prune_score;
  logic [23:0] prune_doc;

  tkm_prune u_prune (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .test_mode       (test_mode),
    .flush           (flush),
    .sweep_valid     (sweep_valid),
    .sweep_scores    (sweep_scores),
    .sweep_tag       (sweep_tag[0]),
    .sweep_pop       (sweep_pop),
    .threshold_next  (threshold_next),
    .threshold_check (threshold_check),
    .cand_push       (prune_push),
    .cand_score      (prune_score),
    .cand_doc        (prune_doc),
    .idle            (prune_idle)
  );

  // CANDIDATE QUEUE
  logic        cand_valid;
  logic [23:0] cand_score;
  logic [23:0] cand_doc;

  tkm_cand_queue u_cand_queue (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .flush      (flush),
    .push       (prune_push),
    .push_score (prune_score),
    .push_doc   (prune_doc),
    .out_valid  (cand_valid),
    .out_score  (cand_score),
    .out_doc    (cand_doc),
    .empty      (queue_empty)
  );

  // SORTER
  tkm_sorter #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_sorter (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .test_mode       (test_mode),
    .query_start     (query_start),
    .query_abort     (query_abort),
    .cand_valid      (cand_valid),
    .cand_score      (cand_score),
    .cand_doc        (cand_doc),
    .cand_empty      (sorter_empty),
    .threshold_next  (threshold_next),
    .threshold_check (threshold_check),
    .drain_start     (drain_start),
    .drain_active    (drain_active),
    .drain_done      (drain_done),
    .result_count    (result_count),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_ready       (res_ready)
  );

endmodule
