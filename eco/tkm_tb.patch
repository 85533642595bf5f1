--- a/tb/tkm_tb.sv
+++ b/tb/tkm_tb.sv
@@ -25,6 +25,9 @@
   localparam logic [31:0] DISCARDING = 32'h008;
   localparam logic [31:0] REFUSED = 32'h100;
   localparam logic [31:0] SATURATED = 32'h200;
+  localparam logic [31:0] ERROR = 32'h400;
+  localparam logic [31:0] REVISION_FIELD = 32'hF0000000;
+  localparam logic [31:0] REVISION = 32'h10000000;  // revision 1
 
   localparam logic [11:0] ADDRESS_LIST [10] = '{CTRL, STATUS, LANE_MASK, WINDOW_BASE, WEIGHT_LO, WEIGHT_HI,
                                                RESULT_COUNT, DROPPED_COUNT, POSTING_COUNT, CYCLE_COUNT};
@@ -33,6 +36,7 @@
 
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] ABORT = 32'h2;
+  localparam logic [31:0] CLEAR_ERROR = 32'h4;
 
   // PORTS
   logic core_clk = 1'b0;
@@ -362,6 +366,14 @@
 
   // APB MASTER
   bit apb_lost = 0;
+  int apb_cycles = 0;
+
+  // ERROR as the accesses so far set and clear it
+  bit error_flag = 0;
+
+  function automatic logic [31:0] status_word(input logic [31:0] bits);
+    return bits | REVISION | (error_flag ? ERROR : '0);
+  endfunction
 
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error, input bit immediate = 0);
@@ -390,7 +402,12 @@
     end
     read_data = apb_prdata;
     error = apb_pslverr;
+    apb_cycles = waited + 1;
     if (error !== 1'b0 && error !== 1'b1) fail("apb_pslverr unknown");
+    if ((write || error) && read_data !== '0)
+      fail($sformatf("access to %h with pslverr %b gave read data %h", address, error, read_data));
+    if (error) error_flag = 1;
+    else if (write && address[11:2] == CTRL[11:2] && data[2]) error_flag = 0;
     @(negedge apb_clk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -401,12 +418,14 @@
     logic error;
     apb_access(1, address, data, unused, error);
     if (error !== expect_error) fail($sformatf("write to %h gave pslverr %b", address, error));
+    if (apb_cycles < 5 || apb_cycles > 6) fail($sformatf("write to %h took %0d APB cycles", address, apb_cycles));
   endtask
 
   task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
     logic error;
     apb_access(0, address, '0, data, error);
     if (error !== expect_error) fail($sformatf("read of %h gave pslverr %b", address, error));
+    if (apb_cycles < 5 || apb_cycles > 6) fail($sformatf("read of %h took %0d APB cycles", address, apb_cycles));
   endtask
 
   task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 0);
@@ -415,6 +434,14 @@
     if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
   endtask
 
+  // The access before has set ERROR. CLEAR_ERROR alone is never an error, busy or not, and clears it.
+  task automatic clear_error(input logic [31:0] status);
+    expect_register(STATUS, status | REVISION | ERROR);
+    expect_register(STATUS, status | REVISION | ERROR);
+    write_register(CTRL, CLEAR_ERROR);
+    expect_register(STATUS, status | REVISION);
+  endtask
+
   // QUERY STEPS
   task automatic configure(input int slot);
     write_register(WEIGHT_LO, case_word(slot, 3));
@@ -467,10 +494,10 @@
     end
   endtask
 
-  task automatic start_query(input int slot);
+  task automatic start_query(input int slot, input logic [31:0] command = START);
     @(negedge apb_clk);
     open_query(slot);
-    write_register(CTRL, START);
+    write_register(CTRL, command);
   endtask
 
   task automatic wait_idle(output logic [31:0] status, input int limit_ns = 100000);
@@ -478,6 +505,8 @@
     deadline = $time + longint'(limit_ns);
     forever begin
       read_register(STATUS, status);
+      if ((status & (REVISION_FIELD | ERROR)) !== status_word('0))
+        fail($sformatf("STATUS %h, expected REVISION and ERROR of %h", status, status_word('0)));
       if (!status[0]) break;
       if ((status & (DONE | ABORTED)) != 0) fail($sformatf("STATUS %h while busy", status));
       if ($time > deadline) fail("query did not end");
@@ -510,7 +539,7 @@
   task automatic finish_query(input int slot, input logic [31:0] status, input logic [31:0] extra = '0,
                               input bit light = 0);
     logic [31:0] expected;
-    expected = DONE | extra | (case_word(slot, 8) != 0 ? SATURATED : '0);
+    expected = status_word(DONE | extra | (case_word(slot, 8) != 0 ? SATURATED : '0));
     if (status !== expected) fail($sformatf("%s ends with STATUS %h, expected %h", case_name[slot], status, expected));
     if (beat_count != case_results(slot))
       fail($sformatf("%s sent %0d beats, expected %0d", case_name[slot], beat_count, case_results(slot)));
@@ -524,12 +553,12 @@
 
   // A light query keeps the configuration of the one before and leaves the counters unread.
   task automatic run_query(input int slot, input string name, input logic [31:0] extra = '0,
-                           input bit offer_disabled = 0, input bit light = 0);
+                           input bit offer_disabled = 0, input bit light = 0, input logic [31:0] command = START);
     logic [31:0] status;
     load_case(slot, name);
     if (!light) configure(slot);
     offer_lists(slot, offer_disabled);
-    start_query(slot);
+    start_query(slot, command);
     wait_idle(status);
     finish_query(slot, status, extra, light);
     $display("query %s passed, %0d beats, %0d postings in %0d cycles", name, beat_count, query_postings, accept_span());
@@ -563,7 +592,8 @@
     logic [31:0] status;
     logic [31:0] value;
     wait_idle(status);
-    if (status !== ABORTED) fail($sformatf("aborted %s ends with STATUS %h", case_name[slot], status));
+    if (status !== status_word(ABORTED))
+      fail($sformatf("aborted %s ends with STATUS %h, expected %h", case_name[slot], status, status_word(ABORTED)));
     if (beat_count != beat_limit) fail($sformatf("abort sent %0d beats, expected %0d", beat_count, beat_limit));
     for (int lane = 0; lane < LANES; lane++) begin
       if (lane_enabled(slot, lane) && lane_accepted[lane] != lane_length(slot, lane))
@@ -580,6 +610,7 @@
   task automatic core_reset_begin();
     @(negedge core_clk);
     core_rst_n = 1'b0;
+    error_flag = 0;
     skip_edge = 1;
     held_valid = 0;
     beat_limit = beat_count;
@@ -683,23 +714,26 @@
     longint counted_last;
     logic [31:0] status;
 
-    // mid-query, one lane holds back its last posting
+    // mid-query, one lane holds back its last posting, and ERROR set before the abort stays set through it
     valid_gap_percent = 10;
     load_case(0, "abort_mid");
     configure(0);
     lane_hold_last[0] = 1;
     offer_lists(0);
     start_query(0);
+    while (!(query_postings > 500)) @(posedge core_clk);
+    expect_register(UNMAPPED_LIST[1], 0, 1);
     while (!(query_postings > 700)) @(posedge core_clk);
     abort_query(ABORT, counted_first, counted_last);
     while (!lanes_finished(8'hFE)) @(posedge core_clk);
     repeat (20) @(posedge core_clk);
-    expect_register(STATUS, BUSY | DISCARDING);
+    clear_error(BUSY | DISCARDING);
     lane_hold_last[0] = 0;
     finish_abort(0, counted_first, counted_last);
     run_query(1, "abort_clean");
 
-    // finished lanes already offer the next query's lists when the abort comes, and none of them may be lost
+    // finished lanes already offer the next query's lists when the abort comes, and none of them may be lost. The
+    // abort carries CLEAR_ERROR.
     load_case(0, "abort_mid");
     configure(0);
     lane_hold_last[0] = 1;
@@ -708,8 +742,10 @@
     load_case(1, "abort_clean");
     queue_lists(1);
     while (!(query_postings > 700)) @(posedge core_clk);
+    write_register(UNMAPPED_LIST[2], 32'h0, 1);
     repeat (200) @(posedge core_clk);
-    abort_query(ABORT, counted_first, counted_last);
+    expect_register(STATUS, BUSY | REVISION | ERROR);
+    abort_query(ABORT | CLEAR_ERROR, counted_first, counted_last);
     lane_hold_last[0] = 0;
     finish_abort(0, counted_first, counted_last);
     configure(1);
@@ -768,8 +804,10 @@
     logic [31:0] data;
     logic error;
 
-    // A read acknowledged just before the reset returns the value from before it.
+    // A read acknowledged just before the reset returns the value from before it. The reset clears ERROR.
     write_register(WEIGHT_LO, 32'h5AA5C33C);
+    write_register(UNMAPPED_LIST[0], 32'h0, 1);
+    expect_register(STATUS, REVISION | ERROR);
     fork
       apb_access(0, WEIGHT_LO, '0, data, error);
       begin
@@ -782,14 +820,17 @@
     join
     if (error !== 1'b0 || data !== 32'h5AA5C33C) fail($sformatf("read across the core reset gave %h, pslverr %b", data, error));
     expect_register(WEIGHT_LO, 0);
+    expect_register(STATUS, REVISION);
 
-    // mid-traffic, then an access in the first APB cycle after the reset
+    // mid-traffic with ERROR set, then an access in the first APB cycle after the reset
     valid_gap_percent = 20;
     load_case(0, "reset_core");
     configure(0);
     offer_lists(0);
     start_query(0);
+    expect_register(UNMAPPED_LIST[3], 0, 1);
     while (!(query_postings > 500)) @(posedge core_clk);
+    expect_register(STATUS, BUSY | REVISION | ERROR);
     core_reset_begin();
     repeat (8) @(posedge core_clk);
     @(negedge apb_clk);
@@ -797,7 +838,7 @@
     apb_access(1, WINDOW_BASE, 32'h00ABCDEF, data, error, 1);
     if (error !== 1'b0) fail("first access after the core reset failed");
     expect_register(WINDOW_BASE, 32'h00ABCDEF);
-    expect_register(STATUS, 0);
+    expect_register(STATUS, REVISION);
     expect_register(LANE_MASK, 0);
     expect_register(WEIGHT_LO, 0);
     expect_register(WEIGHT_HI, 0);
@@ -825,7 +866,7 @@
     join
     if (error !== 1'b1) fail($sformatf("read met by the core reset ended without pslverr, STATUS %h", data));
     repeat (100) @(posedge core_clk);
-    expect_register(STATUS, 0);
+    clear_error('0);
 
     // START request already up when the reset ends
     core_reset_begin();
@@ -840,11 +881,13 @@
     join
     if (error !== 1'b1) fail("START raised during the core reset was performed");
     repeat (20) @(posedge core_clk);
-    expect_register(STATUS, 0);
+    expect_register(STATUS, REVISION | ERROR);
     expect_register(POSTING_COUNT, 0);
 
+    // START leaves ERROR set
     ready_gap_percent = 20;
     run_query(0, "reset_clean");
+    expect_register(STATUS, DONE | REVISION | ERROR);
   endtask
 
   task automatic test_apb_reset();
@@ -880,6 +923,24 @@
     expect_register(WINDOW_BASE, case_word(0, 2));
     wait_idle(status);
     finish_query(0, status);
+
+    // An unmapped write that the APB reset keeps off the bus still sets ERROR, since the core has seen its request.
+    fork
+      apb_access(1, UNMAPPED_LIST[4], 32'hFFFFFFFF, data, error);
+      begin
+        while (!(apb_psel && apb_penable)) @(posedge apb_clk);
+        @(posedge apb_clk);
+        apb_reset_begin();
+      end
+    join
+    if (!apb_lost) fail("the APB reset did not meet the unmapped write");
+    error_flag = 1;
+    repeat (3) @(posedge apb_clk);
+    @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    apb_access(0, STATUS, '0, data, error, 1);
+    if (error !== 1'b0 || data !== (DONE | REVISION | ERROR))
+      fail($sformatf("first access after the APB reset read STATUS %h, pslverr %b", data, error));
     run_query(1, "backtoback_1");
   endtask
 
@@ -890,7 +951,7 @@
     longint counted_last;
 
     // reset values
-    for (int i = 0; i < 10; i++) expect_register(ADDRESS_LIST[i], 0);
+    for (int i = 0; i < 10; i++) expect_register(ADDRESS_LIST[i], ADDRESS_LIST[i] == STATUS ? REVISION : '0);
 
     // read and write
     write_register(LANE_MASK, 32'hFFFFFFFF);
@@ -908,24 +969,35 @@
     expect_register(12'h00A, 32'h00000081);
     expect_register(CTRL, 0);
 
-    // read-only and unmapped
+    // read-only and unmapped, each access sets ERROR
     for (int i = 0; i < 5; i++) begin
       write_register(READ_ONLY_LIST[i], 32'hFFFFFFFF, 1);
-      expect_register(READ_ONLY_LIST[i], 0);
+      expect_register(READ_ONLY_LIST[i], READ_ONLY_LIST[i] == STATUS ? REVISION | ERROR : '0);
+      clear_error('0);
     end
     for (int i = 0; i < 7; i++) begin
       write_register(UNMAPPED_LIST[i], 32'hFFFFFFFF, 1);
+      clear_error('0);
       expect_register(UNMAPPED_LIST[i], 0, 1);
+      clear_error('0);
     end
     expect_register(LANE_MASK, 32'h00000081);
     expect_register(WINDOW_BASE, 32'h00345678);
     expect_register(WEIGHT_LO, 32'hA55A3CC3);
     expect_register(WEIGHT_HI, 32'h5AA5C33C);
 
-    // ABORT while idle, and START with ABORT while idle
+    // ABORT while idle, START with ABORT while idle, CTRL of 0 and the unused CTRL bits leave ERROR set
+    write_register(UNMAPPED_LIST[0], 32'h0, 1);
     write_register(CTRL, ABORT);
     write_register(CTRL, START | ABORT);
-    expect_register(STATUS, 0);
+    write_register(CTRL, 32'h0);
+    write_register(CTRL, 32'hFFFFFFF8);
+    expect_register(CTRL, 0);
+    expect_register(STATUS, REVISION | ERROR);
+
+    // CLEAR_ERROR with ABORT while idle, at an address with the ignored bits set
+    write_register(CTRL | 12'h003, CLEAR_ERROR | ABORT);
+    expect_register(STATUS, REVISION);
 
     // refused while busy
     load_case(0, "registers");
@@ -934,11 +1006,21 @@
     for (int lane = 0; lane < LANES; lane++) lane_hold[lane] = 1;
     start_query(0);
     write_register(LANE_MASK, 32'h000000FF, 1);
+    clear_error(BUSY | REFUSED);
     write_register(WINDOW_BASE, 32'h0, 1);
+    clear_error(BUSY | REFUSED);
     write_register(WEIGHT_LO, 32'h0, 1);
+    clear_error(BUSY | REFUSED);
     write_register(WEIGHT_HI, 32'h0, 1);
+    clear_error(BUSY | REFUSED);
     write_register(CTRL, START, 1);
-    expect_register(STATUS, BUSY | REFUSED);
+    clear_error(BUSY | REFUSED);
+
+    // START with CLEAR_ERROR while busy is refused, so it sets ERROR and never clears it
+    write_register(CTRL, START | CLEAR_ERROR, 1);
+    expect_register(STATUS, BUSY | REFUSED | REVISION | ERROR);
+    write_register(CTRL, START | CLEAR_ERROR, 1);
+    expect_register(STATUS, BUSY | REFUSED | REVISION | ERROR);
     expect_register(LANE_MASK, case_word(0, 1));
     expect_register(WINDOW_BASE, case_word(0, 2));
     expect_register(WEIGHT_LO, case_word(0, 3));
@@ -947,11 +1029,12 @@
     wait_idle(status);
     finish_query(0, status, REFUSED);
 
-    // START clears REFUSED and the counters
+    // START clears REFUSED and the counters, and leaves ERROR set
     offer_lists(0);
     start_query(0);
     wait_idle(status);
     finish_query(0, status);
+    expect_register(STATUS, DONE | REVISION | ERROR);
 
     // START with ABORT while busy is an abort
     offer_lists(0);
@@ -962,8 +1045,11 @@
     abort_query(START | ABORT, counted_first, counted_last);
     finish_abort(0, counted_first, counted_last);
     write_register(CTRL, ABORT);
-    expect_register(STATUS, ABORTED);
-    run_query(1, "backtoback_0");
+    expect_register(STATUS, ABORTED | REVISION | ERROR);
+
+    // START with CLEAR_ERROR while idle clears ERROR
+    run_query(1, "backtoback_0", '0, 0, 0, START | CLEAR_ERROR);
+    expect_register(STATUS, DONE | REVISION);
   endtask
 
   task automatic test_single();
