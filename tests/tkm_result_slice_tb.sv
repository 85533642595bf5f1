// Random bench of the result slice alone, with an abort on any cycle of a drain, its first cycles included.
`timescale 1ns/1ps
module tkm_result_slice_tb;

  localparam int PACKETS = 5000;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        query_abort = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [47:0] in_data = '0;
  logic        in_ready;
  logic        idle;
  logic        accepted;
  logic        res_valid;
  logic        res_last;
  logic [47:0] res_data;
  logic        res_ready = 1'b0;

  tkm_result_slice dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    errors++;
  endtask

  function automatic logic [47:0] beat_word(input int packet, input int index);
    return {16'(packet), 32'(index)};
  endfunction

  // SOURCE
  // Behaves as the sorter's beat register: the next beat follows a transfer at once, and an abort drops the beat.
  int packet = 0;
  int packet_length = 0;
  int offered = 0;
  bit start = 1'b0;

  always @(posedge clk) begin
    if (!reset_n || query_abort) begin
      in_valid <= 1'b0;
    end else if (start) begin
      in_valid <= 1'b1;
      in_data <= beat_word(packet, 0);
      in_last <= packet_length == 1;
      offered <= 1;
    end else if (in_valid && in_ready) begin
      in_valid <= offered < packet_length;
      in_data <= beat_word(packet, offered);
      in_last <= offered + 1 == packet_length;
      offered <= offered + 1;
    end
  end

  // PORT MONITOR
  int  port_count = 0;
  int  accept_count = 0;
  int  expected_total = 0;
  bit  held_valid = 1'b0;
  logic [47:0] held_data;
  logic        held_last;
  int  tail_aborts = 0;
  int  early_aborts = 0;
  int  skid_aborts = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (held_valid && (res_valid !== 1'b1 || res_data !== held_data || res_last !== held_last)) begin
        fail($sformatf("packet %0d: beat changed while stalled", packet));
      end
      if (query_abort) begin
        if (res_valid && !res_last) begin
          expected_total = port_count + 2;
          tail_aborts++;
          if (dut.skid_valid) skid_aborts++;
        end else if (res_valid) begin
          expected_total = port_count + 1;
        end else begin
          expected_total = port_count;
          if (in_valid) early_aborts++;
        end
      end
      if (accepted) begin
        accept_count++;
      end
      if (res_valid && res_ready) begin
        if (port_count >= expected_total) begin
          fail($sformatf("packet %0d: beat %0d after the end", packet, port_count));
        end else begin
          if (res_data !== beat_word(packet, port_count)) begin
            fail($sformatf("packet %0d: beat %0d is %h", packet, port_count, res_data));
          end
          if (res_last !== (port_count == expected_total - 1)) begin
            fail($sformatf("packet %0d: beat %0d has res_last %b", packet, port_count, res_last));
          end
        end
        port_count++;
      end
    end
    held_valid = reset_n && res_valid && !res_ready;
    held_data = res_data;
    held_last = res_last;
  end

  // PACKETS
  initial begin
    int abort_at;
    int ready_percent;
    int cycle;

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    for (packet = 1; packet <= PACKETS; packet++) begin
      packet_length = 1 + $urandom % 24;
      abort_at = ($urandom % 2 == 0) ? int'($urandom % (packet_length + 6)) : -1;
      ready_percent = 10 + $urandom % 91;
      port_count = 0;
      accept_count = 0;
      expected_total = packet_length;

      start = 1'b1;
      cycle = 0;
      forever begin
        res_ready = ($urandom % 100) < ready_percent;
        query_abort = cycle == abort_at;
        @(negedge clk);
        start = 1'b0;
        query_abort = 1'b0;
        cycle++;
        if (cycle > 1 && !in_valid && idle) break;
        if (cycle > 1000) begin
          fail($sformatf("packet %0d does not end", packet));
          break;
        end
      end
      res_ready = 1'b0;
      @(negedge clk);

      if (port_count != expected_total) begin
        fail($sformatf("packet %0d sent %0d beats, expected %0d", packet, port_count, expected_total));
      end
      if (accept_count != port_count) begin
        fail($sformatf("packet %0d: %0d registered accepts for %0d beats", packet, accept_count, port_count));
      end
      if (errors > 10) break;
    end

    $display("%0d packets, %0d aborts with a tail beat (%0d from the skid register), %0d aborts with a beat at the slice input only",
             packet - 1, tail_aborts, skid_aborts, early_aborts);
    if (tail_aborts == 0 || skid_aborts == 0 || early_aborts == 0) fail("an abort case was not reached");
    if (errors != 0) $fatal(1, "BENCH FAIL %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
