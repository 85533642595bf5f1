// Directed bench of the whole unit for a second abort while lanes discard, for scores at the saturation bound and for
// the access time after an APB reset pulse.
`timescale 1ns/1ps
module tkm_query_tb;

  // REGISTERS
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LANE_MASK = 12'h008;
  localparam logic [11:0] WINDOW_BASE = 12'h00C;
  localparam logic [11:0] WEIGHT_LO = 12'h010;
  localparam logic [11:0] WEIGHT_HI = 12'h014;
  localparam logic [11:0] RESULT_COUNT = 12'h018;
  localparam logic [11:0] DROPPED_COUNT = 12'h01C;
  localparam logic [11:0] POSTING_COUNT = 12'h020;
  localparam logic [11:0] CYCLE_COUNT = 12'h024;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  localparam logic [31:0] BUSY = 32'h001;
  localparam logic [31:0] DONE = 32'h002;
  localparam logic [31:0] ABORTED = 32'h004;
  localparam logic [31:0] DISCARDING = 32'h008;
  localparam logic [31:0] SATURATED = 32'h200;
  localparam logic [31:0] REVISION = 32'h10000000;

  localparam int LANES = 8;
  localparam int DEPTH = 24;
  localparam int unsigned SCORE_LIMIT = 32'hFFFFFF;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [7:0] post_valid = '0;
  logic [7:0] post_last = '0;
  logic [255:0] post_data = '0;
  wire [7:0] post_ready;
  wire res_valid;
  wire res_last;
  wire [47:0] res_data;
  logic res_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  tkm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .post_valid(post_valid),
    .post_last(post_last),
    .post_data(post_data),
    .post_ready(post_ready),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // FAILURE
  string test_name = "";
  bit failed = 0;

  function automatic void fail(input string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
    $finish;
  endfunction

  // CLOCKS
  real core_period_ns = 0.941;

  initial begin
    int period_ps;
    realtime high_ns;
    realtime low_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = int'(core_period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    #0.3;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  // The APB clock is offset so that its edges drift against the core clock.
  initial begin
    #2.611;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #200000;
    fail("watchdog");
  end

  // RANDOM NUMBERS
  logic [31:0] offer_random;
  logic [31:0] ready_random;
  logic [31:0] list_random;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction


  function automatic logic [31:0] posting(input int unsigned document, input int unsigned impact);
    return {impact[7:0], document[23:0]};
  endfunction

  // SENDERS
  // A lane offers its list, and once the list's last posting is taken it offers the queued list at once.
  typedef enum int {LANE_CLOSED, LANE_OPENING, LANE_OPEN, LANE_DISCARD} lane_mode_type;

  logic [31:0] lane_list [LANES][$];
  logic [31:0] lane_next [LANES][$];
  bit lane_queued [LANES];
  int lane_position [LANES];
  bit lane_hold_last [LANES];
  lane_mode_type lane_mode [LANES];
  bit lane_finished [LANES];
  int lane_accepted [LANES];
  int lane_discarded [LANES];
  int offer_percent = 100;

  // RESULT SINK
  logic [47:0] expected_beats [$];
  int beat_count = 0;
  int ready_percent = 100;
  bit held_valid = 0;
  logic [47:0] held_data = '0;
  logic held_last = 1'b0;

  // PORT STATE
  bit checking = 0;
  longint cycle = 0;
  longint query_taken = 0;
  longint first_take_cycle = 0;
  longint last_take_cycle = 0;

  logic [7:0] next_valid = '0;
  logic [7:0] next_last = '0;
  logic [255:0] next_data = '0;
  logic next_ready = 1'b0;

  // CORE SIDE MONITOR
  always @(posedge core_clk) begin
    bit taken;
    cycle++;

    // lanes
    for (int lane = 0; lane < LANES; lane++) begin
      taken = post_valid[lane] && post_ready[lane] === 1'b1;
      if (checking) begin
        if (post_ready[lane] !== 1'b0 && post_ready[lane] !== 1'b1)
          fail($sformatf("post_ready[%0d] unknown", lane));
        if (lane_mode[lane] == LANE_CLOSED && post_ready[lane] === 1'b1)
          fail($sformatf("post_ready[%0d] high on a closed lane", lane));
        if (lane_mode[lane] == LANE_DISCARD && post_ready[lane] !== 1'b1)
          fail($sformatf("post_ready[%0d] fell while the lane discards, %0d of %0d postings sent", lane,
                         lane_position[lane], lane_list[lane].size()));
      end
      if (taken) begin
        if (lane_mode[lane] == LANE_DISCARD) begin
          lane_discarded[lane]++;
        end else begin
          lane_accepted[lane]++;
          if (query_taken == 0) first_take_cycle = cycle;
          last_take_cycle = cycle;
          query_taken++;
        end
        lane_position[lane]++;
        if (post_last[lane]) begin
          lane_mode[lane] = LANE_CLOSED;
          lane_finished[lane] = 1;
          if (lane_queued[lane]) begin
            lane_list[lane] = lane_next[lane];
            lane_position[lane] = 0;
            lane_queued[lane] = 0;
          end
        end
      end
      offer_random = xorshift(offer_random);
      if (post_valid[lane] && !taken) begin
        next_valid[lane] = 1'b1;
      end else if (lane_position[lane] < lane_list[lane].size()
                   && !(lane_hold_last[lane] && lane_position[lane] == lane_list[lane].size() - 1)
                   && offer_random % 100 < offer_percent) begin
        next_valid[lane] = 1'b1;
        next_data[32 * lane +: 32] = lane_list[lane][lane_position[lane]];
        next_last[lane] = lane_position[lane] == lane_list[lane].size() - 1;
      end else begin
        next_valid[lane] = 1'b0;
      end
    end

    // results
    if (checking) begin
      if (res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid unknown");
      if (held_valid && (res_valid !== 1'b1 || res_data !== held_data || res_last !== held_last))
        fail("result beat changed while stalled");
      if (res_valid === 1'b1 && res_ready) begin
        if (beat_count >= expected_beats.size()) begin
          fail($sformatf("unexpected result beat %0d, score %0d document %0d", beat_count, res_data[47:24],
                         res_data[23:0]));
        end else if (res_data !== expected_beats[beat_count]) begin
          fail($sformatf("beat %0d is score %0d document %0d, expected score %0d document %0d", beat_count,
                         res_data[47:24], res_data[23:0], expected_beats[beat_count][47:24],
                         expected_beats[beat_count][23:0]));
        end else if (res_last !== (beat_count == expected_beats.size() - 1)) begin
          fail($sformatf("beat %0d has res_last %b", beat_count, res_last));
        end
        beat_count++;
      end
    end
    held_valid = checking && res_valid === 1'b1 && !res_ready;
    held_data = res_data;
    held_last = res_last;
    ready_random = xorshift(ready_random);
    next_ready = ready_random % 100 < ready_percent;
  end

  // Inputs change on the falling edge, clear of the gated clocks inside the unit.
  always @(negedge core_clk) begin
    post_valid <= next_valid;
    post_last <= next_last;
    post_data <= next_data;
    res_ready <= next_ready;
  end

  // APB MASTER
  // Every access takes six cycles, and the first after the APB reset, when it starts in the first cycle after the pin
  // rises, up to seven.
  bit apb_fresh = 0;

  // An access whose setup cycle follows the next falling edge, timed from its setup cycle to the cycle with apb_pready,
  // both counted.
  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int cycles);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    cycles = 1;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      cycles++;
      if (cycles > 100) fail($sformatf("APB access to %h never completed", address));
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    timed_access(write, address, data, read_data, error, cycles);
    if (apb_fresh ? cycles > 7 : cycles != 6)
      fail($sformatf("APB access to %h took %0d cycles%s", address, cycles, apb_fresh ? " after the APB reset" : ""));
    apb_fresh = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("write of %h to %h gave pslverr %b", data, address, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h gave pslverr %b", address, error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("register %h reads %h %s, expected %h", address, data, when, expected));
  endtask

  // REFERENCE SCORES
  // Sums over the enabled lanes from the base window on, saturated, then the best DEPTH by score and lower document.
  task automatic score_lists(input logic [7:0] mask, input logic [63:0] weights, input logic [23:0] base);
    int unsigned score [int];
    int documents [$];
    bit chosen [$];
    int unsigned sum;
    int document;
    int best;
    expected_beats.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!mask[lane]) continue;
      foreach (lane_next[lane][index]) begin
        if (lane_next[lane][index][23:10] < base[23:10]) continue;
        document = int'(lane_next[lane][index][23:0]);
        sum = score.exists(document) ? score[document] : 0;
        sum += weights[8 * lane +: 8] * lane_next[lane][index][31:24];
        score[document] = sum > SCORE_LIMIT ? SCORE_LIMIT : sum;
      end
    end
    foreach (score[key]) begin
      if (score[key] == 0) continue;
      documents.push_back(key);
      chosen.push_back(0);
    end
    for (int rank = 0; rank < DEPTH && rank < documents.size(); rank++) begin
      best = -1;
      for (int index = 0; index < documents.size(); index++) begin
        if (chosen[index]) continue;
        if (best < 0 || score[documents[index]] > score[documents[best]]
            || (score[documents[index]] == score[documents[best]] && documents[index] < documents[best]))
          best = index;
      end
      chosen[best] = 1;
      expected_beats.push_back({score[documents[best]][23:0], documents[best][23:0]});
    end
  endtask

  // QUERY STEPS
  task automatic configure(input logic [7:0] mask, input logic [63:0] weights, input logic [23:0] base);
    write_register(WEIGHT_LO, weights[31:0]);
    write_register(WEIGHT_HI, weights[63:32]);
    write_register(LANE_MASK, {24'h0, mask});
    write_register(WINDOW_BASE, {8'h0, base});
  endtask

  task automatic start_query(input logic [7:0] mask);
    beat_count = 0;
    query_taken = 0;
    first_take_cycle = 0;
    last_take_cycle = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_accepted[lane] = 0;
      lane_discarded[lane] = 0;
      if (mask[lane]) begin
        lane_finished[lane] = 0;
        lane_mode[lane] = LANE_OPENING;
      end
    end
    write_register(CTRL, START);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_mode[lane] == LANE_OPENING) lane_mode[lane] = LANE_OPEN;
    end
  endtask

  function automatic bit lanes_finished(input logic [7:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && !lane_finished[lane]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_lanes(input logic [7:0] lanes, input string what);
    int waited;
    waited = 0;
    while (!lanes_finished(lanes)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 50000) fail({"lanes never sent their last postings ", what});
    end
  endtask

  // Polls until BUSY falls. A running query shows BUSY and perhaps SATURATED, never DISCARDING, DONE or ABORTED.
  task automatic wait_done(output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      read_register(STATUS, status);
      if (!status[0]) break;
      if ((status & ~SATURATED) !== (BUSY | REVISION)) fail($sformatf("STATUS %h while the query runs", status));
      polls++;
      if (polls > 1000) fail("query never ended");
      repeat (20) @(posedge core_clk);
    end
  endtask

  task automatic check_finished_query(input logic [7:0] mask, input logic [31:0] expected_status);
    logic [31:0] status;
    logic [31:0] cycles;
    longint postings;
    wait_done(status);
    if (status !== expected_status) fail($sformatf("query ends with STATUS %h, expected %h", status, expected_status));
    if (beat_count != expected_beats.size())
      fail($sformatf("%0d result beats, expected %0d", beat_count, expected_beats.size()));
    postings = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane] && lane_accepted[lane] != lane_list[lane].size())
        fail($sformatf("lane %0d accepted %0d of %0d postings", lane, lane_accepted[lane], lane_list[lane].size()));
      if (!mask[lane] && lane_accepted[lane] != 0) fail($sformatf("disabled lane %0d accepted", lane));
      postings += longint'(lane_accepted[lane]);
    end
    expect_register(RESULT_COUNT, expected_beats.size(), "after the drain");
    expect_register(DROPPED_COUNT, 0, "after the query");
    expect_register(POSTING_COUNT, 32'(postings), "after the query");
    read_register(CYCLE_COUNT, cycles);
    if (longint'(cycles) != last_take_cycle - first_take_cycle + 1)
      fail($sformatf("CYCLE_COUNT %0d, the ports show %0d", cycles, last_take_cycle - first_take_cycle + 1));
  endtask

  // SECOND ABORT
  // Eight lists are aborted early, aborted again while every lane discards, and then one lane holds back its last
  // posting. The senders queue the next query's lists behind the aborted ones, which must stay on offer untaken.
  task automatic test_second_abort();
    logic [31:0] counted;
    longint taken_before;
    longint taken_after;
    longint last_before;
    longint last_after;
    longint first_abort_cycle;
    logic [31:0] cycles;
    int unsigned document;

    // aborted lists, 200 postings a lane over documents 0 to 5,999
    for (int lane = 0; lane < LANES; lane++) begin
      lane_list[lane].delete();
      for (int index = 0; index < 200; index++) begin
        list_random = xorshift(list_random);
        document = 30 * index + list_random % 30;
        lane_list[lane].push_back(posting(document, 1 + (list_random >> 8) % 255));
      end
      lane_position[lane] = 0;
    end

    // next lists, partly on the same documents
    for (int lane = 0; lane < LANES; lane++) begin
      lane_next[lane].delete();
      for (int index = 0; index < 6; index++) begin
        document = index == 2 ? 2100 : 1000 * index + (37 * lane + 11 * index) % 200;
        lane_next[lane].push_back(posting(document, 1 + (29 * lane + 13 * index) % 255));
      end
      lane_queued[lane] = 1;
    end

    configure(8'hFF, 64'h3B352F29_1D17110B, 24'h0);
    expected_beats.delete();
    offer_percent = 20;
    start_query(8'hFF);
    repeat (40) @(posedge core_clk);

    // first abort
    taken_before = query_taken;
    last_before = last_take_cycle;
    write_register(CTRL, ABORT);
    taken_after = query_taken;
    last_after = last_take_cycle;
    first_abort_cycle = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_finished[lane]) fail($sformatf("lane %0d sent its whole list before the abort", lane));
      lane_mode[lane] = LANE_DISCARD;
    end
    expect_register(STATUS, BUSY | DISCARDING | REVISION, "after the first abort");
    read_register(POSTING_COUNT, counted);
    if (longint'(counted) < taken_before || longint'(counted) > taken_after)
      fail($sformatf("POSTING_COUNT %0d after the abort, the ports took %0d before it and %0d by its end", counted,
                     taken_before, taken_after));
    $display("first abort done, POSTING_COUNT %0d", counted);

    // second abort
    while (cycle < first_abort_cycle + 50) @(posedge core_clk);
    lane_hold_last[LANES - 1] = 1;
    write_register(CTRL, ABORT);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_finished[lane]) fail($sformatf("lane %0d sent its whole list before the second abort", lane));
    end
    expect_register(STATUS, BUSY | DISCARDING | REVISION, "after the second abort");
    expect_register(POSTING_COUNT, counted, "while the lanes discard");

    // all but one lane done
    wait_lanes(8'h7F, "after the second abort");
    repeat (100) @(posedge core_clk);
    expect_register(STATUS, BUSY | DISCARDING | REVISION, "while one lane still discards");
    lane_hold_last[LANES - 1] = 0;
    wait_lanes(8'hFF, "after the hold");
    repeat (40) @(posedge core_clk);
    expect_register(STATUS, ABORTED | REVISION, "after every lane discarded its list");
    expect_register(POSTING_COUNT, counted, "after the abort");
    expect_register(RESULT_COUNT, 0, "after the abort");
    expect_register(DROPPED_COUNT, 0, "after the abort");
    read_register(CYCLE_COUNT, cycles);
    if (longint'(cycles) < last_before - first_take_cycle + 1 || longint'(cycles) > last_after - first_take_cycle + 1)
      fail($sformatf("CYCLE_COUNT %0d after the abort, the ports show %0d to %0d", cycles,
                     last_before - first_take_cycle + 1, last_after - first_take_cycle + 1));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_accepted[lane] + lane_discarded[lane] != 200)
        fail($sformatf("lane %0d took %0d postings of its aborted list", lane,
                       lane_accepted[lane] + lane_discarded[lane]));
    end
    $display("aborted query ended, %0d postings counted", counted);

    // fresh query on the lists already on offer
    repeat (100) @(posedge core_clk);
    configure(8'hFF, 64'h0D0B0705_0302FF11, 24'h0);
    score_lists(8'hFF, 64'h0D0B0705_0302FF11, 24'h0);
    offer_percent = 60;
    ready_percent = 70;
    start_query(8'hFF);
    check_finished_query(8'hFF, DONE | REVISION);
    $display("fresh query passed, %0d beats", beat_count);
  endtask

  // SATURATION BOUND
  // Lane 0 sends 258 postings of document 100 at impact 255, which weight 255 makes 16,776,450. Lanes 1 and 2 add the
  // rest.
  task automatic saturation_case(input string name, input logic [7:0] mask, input logic [31:0] weights,
                                 input int unsigned impact_one, input int unsigned impact_two,
                                 input int unsigned score, input bit saturated);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_list[lane].delete();
      lane_position[lane] = 0;
    end
    repeat (258) lane_list[0].push_back(posting(100, 255));
    lane_list[1].push_back(posting(100, impact_one));
    if (mask[2]) lane_list[2].push_back(posting(100, impact_two));
    expected_beats.delete();
    expected_beats.push_back({score[23:0], 24'd100});
    configure(mask, {32'h0, weights}, 24'h0);
    start_query(mask);
    check_finished_query(mask, DONE | REVISION | (saturated ? SATURATED : '0));
    $display("%s passed, score %0d", name, score);
  endtask

  task automatic test_saturate_exact();
    offer_percent = 100;
    ready_percent = 100;
    saturation_case("exactly 2^24 - 1", 8'h03, 32'h0000FFFF, 3, 0, 16777215, 1);
    saturation_case("2^24 - 2", 8'h03, 32'h000004FF, 191, 0, 16777214, 0);
    saturation_case("2^24", 8'h07, 32'h0001FFFF, 3, 1, 16777215, 1);
  endtask

  // APB RESET PULSES
  // An apb_rst_n pulse, or a longer APB reset, cuts an access at one of its cycles, and the next access starts in the
  // first, second or third cycle after the pin rises, counting from the first apb_clk edge after the rise. The next
  // access is timed from its setup cycle to the cycle with apb_pready, both counted, and must stay within the interface's
  // bound: eight, seven and six cycles after a pulse between two edges that cut an access whose request had risen (cut in
  // cycle 3, 4 or 5), and seven, six and six after any other APB reset. The cut access is a write of LANE_MASK or a read
  // of STATUS, so LANE_MASK then reads the value written before the case or, after a cut write, that write's value.
  typedef enum int {PULSE_IDLE, PULSE_CUT, LONG_CUT} apb_reset_kind;

  task automatic apb_reset_case(input apb_reset_kind kind, input int cut_cycle, input int start_cycle,
                                input realtime offset_ns, input realtime width_ns, input bit cut_write,
                                input logic [7:0] old_mask, output int cycles);
    logic [7:0] cut_mask;
    logic [31:0] data;
    logic error;
    int limit;
    cut_mask = ~old_mask;
    write_register(LANE_MASK, {24'h0, old_mask});
    repeat (2) @(posedge apb_clk);
    // the cut access, cycle 1 being its setup cycle; the reset falls inside cycle cut_cycle
    if (kind != PULSE_IDLE) begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = cut_write;
      apb_paddr = cut_write ? LANE_MASK : STATUS;
      apb_pwdata = {24'h0, cut_mask};
      @(posedge apb_clk);
      #0.2;
      apb_penable = 1'b1;
      if (cut_cycle > 2) begin
        repeat (cut_cycle - 2) @(posedge apb_clk);
        #(offset_ns);
      end else begin
        #(offset_ns - 0.2);
      end
    end else begin
      @(posedge apb_clk);
      #(offset_ns);
    end
    if (apb_pready !== 1'b0) fail("apb_pready high before the reset that cuts the access");
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(width_ns);
    apb_rst_n = 1'b1;
    // the next access
    repeat (start_cycle) @(posedge apb_clk);
    timed_access(1'b0, LANE_MASK, '0, data, error, cycles);
    if (error !== 1'b0) fail($sformatf("read of LANE_MASK after the reset gave pslverr %b", error));
    if (data !== {24'h0, old_mask} && !(kind != PULSE_IDLE && cut_write && data === {24'h0, cut_mask}))
      fail($sformatf("LANE_MASK reads %h after the reset, written %h before it%s", data, old_mask,
                     cut_write && kind != PULSE_IDLE ? $sformatf(" and %h by the cut access", cut_mask) : ""));
    if (kind == PULSE_CUT && cut_cycle >= 3) limit = start_cycle == 1 ? 8 : start_cycle == 2 ? 7 : 6;
    else limit = start_cycle == 1 ? 7 : 6;
    if (cycles > limit)
      fail($sformatf("access starting in cycle %0d after the reset took %0d cycles, bound %0d (%s, cut in cycle %0d, reset at %0.3f ns for %0.3f ns)",
                     start_cycle, cycles, limit, kind.name(), cut_cycle, offset_ns, width_ns));
  endtask

  task automatic test_apb_pulse();
    realtime offsets [3] = '{0.4, 3.3, 6.7};
    realtime pulse_widths [2] = '{0.05, 2.5};
    realtime long_widths [2] = '{10.5, 30.2};
    int worst [3][6][4];  // kind, cut cycle, start cycle
    int cycles;
    int cases = 0;
    logic [7:0] mask = 8'h5A;
    foreach (worst[k, c, s]) worst[k][c][s] = 0;
    for (int kind_index = 0; kind_index < 3; kind_index++) begin
      apb_reset_kind kind = apb_reset_kind'(kind_index);
      int first_cut = kind == PULSE_IDLE ? 0 : kind == PULSE_CUT ? 2 : 3;
      int last_cut = kind == PULSE_IDLE ? 0 : 5;
      for (int cut_cycle = first_cut; cut_cycle <= last_cut; cut_cycle++)
        for (int start_cycle = 1; start_cycle <= 3; start_cycle++)
          foreach (offsets[o])
            for (int w = 0; w < 2; w++) begin
              apb_reset_case(kind, cut_cycle, start_cycle, offsets[o], kind == LONG_CUT ? long_widths[w] : pulse_widths[w],
                             cases % 2 == 1, mask, cycles);
              if (cycles > worst[kind_index][cut_cycle][start_cycle]) worst[kind_index][cut_cycle][start_cycle] = cycles;
              mask = mask * 8'd5 + 8'd17;
              cases++;
            end
    end
    $display("%0d APB reset cases at core_clk %0.3f ns; longest next access in cycles, starting in cycle 1 / 2 / 3:",
             cases, core_period_ns);
    $display("  pulse, bus idle: %0d / %0d / %0d", worst[0][0][1], worst[0][0][2], worst[0][0][3]);
    for (int cut_cycle = 2; cut_cycle <= 5; cut_cycle++)
      $display("  pulse in cycle %0d of an access: %0d / %0d / %0d", cut_cycle, worst[1][cut_cycle][1],
               worst[1][cut_cycle][2], worst[1][cut_cycle][3]);
    for (int cut_cycle = 3; cut_cycle <= 5; cut_cycle++)
      $display("  reset over edges from cycle %0d of an access: %0d / %0d / %0d", cut_cycle, worst[2][cut_cycle][1],
               worst[2][cut_cycle][2], worst[2][cut_cycle][3]);
  endtask

  // SEQUENCE
  initial begin
    offer_random = 32'h6C8E9CF5;
    ready_random = 32'h1B873593;
    list_random = 32'h85EBCA6B;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queued[lane] = 0;
      lane_position[lane] = 0;
      lane_hold_last[lane] = 0;
      lane_mode[lane] = LANE_CLOSED;
      lane_finished[lane] = 0;
      lane_accepted[lane] = 0;
      lane_discarded[lane] = 0;
    end

    // both resets from time zero
    repeat (4) @(posedge core_clk);
    checking = 1;
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_fresh = 1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    case (test_name)
      "second_abort": test_second_abort();
      "saturate_exact": test_saturate_exact();
      "apb_pulse": test_apb_pulse();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge core_clk);
    if (res_valid !== 1'b0) fail("res_valid high at the end of the run");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
