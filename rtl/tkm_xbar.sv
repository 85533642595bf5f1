// Eight-by-eight crossbar from the lanes to the banks, round-robin per bank, ending in the bank request registers.
module tkm_xbar (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              flush,

  input  logic [7:0]        lane_valid,
  input  logic [7:0]        lane_half,
  input  logic [7:0][9:0]   lane_doc,        // document bits 9:0, bank in 2:0
  input  logic [7:0][15:0]  lane_product,
  input  logic [7:0][3:0]   lane_stamp,      // read by assertions only
  input  logic [7:0]        lane_wait,       // read by assertions only
  output logic [7:0]        lane_grant,

  output logic [7:0]        bank_valid,
  output logic [7:0]        bank_half,
  output logic [7:0][5:0]   bank_word,
  output logic [7:0]        bank_slot,
  output logic [7:0][15:0]  bank_product,
  output logic [7:0][3:0]   bank_stamp,
  output logic [7:0]        bank_wait,
  output logic [1:0]        pending
);

  // REQUESTS
  logic [7:0][7:0] request;        // [bank][lane]

  for (genvar b = 0; b < 8; b++) begin : g_request
    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign request[b][l] = lane_valid[l] & (lane_doc[l][2:0] == 3'(b));
    end
  end

  // ROUND-ROBIN ARBITERS
  // Each bank prefers the lanes above its last grant and falls back to the lowest requesting lane.
  logic [7:0][7:0] priority_mask;
  logic [7:0][7:0] masked;
  logic [7:0][7:0] masked_before;
  logic [7:0][7:0] request_before;
  logic [7:0][7:0] grant;
  logic [7:0]      bank_request;

  for (genvar b = 0; b < 8; b++) begin : g_arbiter
    assign masked[b] = request[b] & priority_mask[b];
    assign bank_request[b] = request[b] != '0;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign masked_before[b][l] = (masked[b] & ((8'd1 << l) - 8'd1)) != '0;
      assign request_before[b][l] = (request[b] & ((8'd1 << l) - 8'd1)) != '0;
    end

    assign grant[b] = (masked[b] != '0) ? (masked[b] & ~masked_before[b]) : (request[b] & ~request_before[b]);

    always_ff @(posedge clk) begin
      if (!reset_n || flush) begin
        priority_mask[b] <= '0;
      end else if (bank_request[b]) begin
        priority_mask[b] <= ~((grant[b] << 1) - 8'd1);
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_grant
    logic [7:0] lane_column;

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign lane_column[b] = grant[b][l];
    end

    assign lane_grant[l] = lane_column != '0;
  end

  // BANK REQUEST REGISTERS
  // The grant is one-hot, so the lane select is an AND-OR.
  logic [7:0]       select_half;
  logic [7:0][5:0]  select_word;
  logic [7:0]       select_slot;
  logic [7:0][15:0] select_product;
  logic [7:0][3:0]  select_stamp;
  logic [7:0]       select_wait;

  for (genvar b = 0; b < 8; b++) begin : g_select
    logic [7:0][5:0]  term_word;
    logic [7:0][15:0] term_product;
    logic [7:0][3:0]  term_stamp;
    logic [7:0]       term_slot;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign term_word[l] = {6{grant[b][l]}} & lane_doc[l][9:4];
      assign term_slot[l] = grant[b][l] & lane_doc[l][3];
      assign term_product[l] = {16{grant[b][l]}} & lane_product[l];
      assign term_stamp[l] = {4{grant[b][l]}} & lane_stamp[l];
    end

    assign select_half[b] = (grant[b] & lane_half) != '0;
    assign select_slot[b] = term_slot != '0;
    assign select_wait[b] = (grant[b] & lane_wait) != '0;

    always_comb begin
      select_word[b] = '0;
      select_product[b] = '0;
      select_stamp[b] = '0;
      for (int l = 0; l < 8; l++) begin
        select_word[b] = select_word[b] | term_word[l];
        select_product[b] = select_product[b] | term_product[l];
        select_stamp[b] = select_stamp[b] | term_stamp[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= bank_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (bank_request[b]) begin
        bank_half[b] <= select_half[b];
        bank_word[b] <= select_word[b];
        bank_slot[b] <= select_slot[b];
        bank_product[b] <= select_product[b];
        bank_stamp[b] <= select_stamp[b];
        bank_wait[b] <= select_wait[b];
      end
    end
  end

  // HALF TAGS IN FLIGHT
  always_comb begin
    pending = '0;
    for (int b = 0; b < 8; b++) begin
      if (bank_valid[b]) begin
        pending[bank_half[b]] = 1'b1;
      end
    end
  end

endmodule
