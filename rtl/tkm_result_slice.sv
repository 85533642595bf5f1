// Register slice with one skid entry between the sorter's drain and the result ports.
module tkm_result_slice (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        query_abort,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [47:0] in_data,
  output logic        in_ready,
  output logic        idle,
  output logic        accepted,         // a beat left at the ports one edge earlier

  output logic        res_valid,
  output logic        res_last,
  output logic [47:0] res_data,
  input  logic        res_ready
);

  // res_ready reaches only the enables of the output register, the skid register's valid flop and the accept
  // flop. Everything upstream sees in_ready, which is a flop.
  logic        out_valid;
  logic        out_enable;
  logic        skid_valid;
  logic        skid_last;
  logic [47:0] skid_data;
  logic        take;
  logic        last_in;

  assign in_ready = ~skid_valid;
  assign out_enable = ~out_valid | res_ready;

  // ABORT TAIL
  // At an abort the slice takes a beat from the sorter only when the beat on offer is not the last, and marks it
  // last. A beat already in the skid register is marked last instead, and the sorter drops its own.
  assign take = in_valid & ~skid_valid & ~(query_abort & ~(out_valid & ~res_last));
  assign last_in = in_last | query_abort;

  // OUTPUT REGISTER
  // res_last loads only with a beat, so that it stays known while the register is empty. The sorter's last flag has no
  // reset and is unknown until its first beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (out_enable) begin
      out_valid <= skid_valid | take;
      res_last <= skid_valid ? (skid_last | query_abort) : (take & last_in);
    end
  end

  always_ff @(posedge clk) begin
    if (out_enable) begin
      res_data <= skid_valid ? skid_data : in_data;
    end
  end

  assign res_valid = out_valid & reset_n;

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~res_ready;
    end else begin
      skid_valid <= take & ~out_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid || query_abort) begin
      skid_last <= skid_valid | last_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  assign idle = ~out_valid & ~skid_valid;

  // PORT ACCEPT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= out_valid & res_ready;
    end
  end

  // CHECKS
  // Synthesis reads the checks as frozen, because any other text here, even an unused flag, reorders the elaborated
  // logic and so changes the mapped netlist. Simulation checks only after the first reset of the domain, since its
  // reset flop holds a power-up value until then.
`ifdef SYNTHESIS
  // A beat that is not the last has its successor next in line, in the skid register or at the sorter, and nothing
  // follows a last beat. An abort that finds a beat on offer that is not the last also finds the beat that ends the
  // packet.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(skid_valid && !out_valid));
      assert (!(out_valid && !res_last && !skid_valid) || in_valid);
      assert (!(skid_valid && !skid_last) || in_valid);
      assert (!(out_valid && res_last && skid_valid));
      assert (!(query_abort && out_valid && !res_last) || skid_valid || in_valid);
    end
  end
`else
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A beat that is not the last has its successor next in line, in the skid register or at the sorter, and nothing
  // follows a last beat. An abort that finds a beat on offer that is not the last also finds the beat that ends the
  // packet.
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(skid_valid && !out_valid));
      assert (!(out_valid && !res_last && !skid_valid) || in_valid);
      assert (!(skid_valid && !skid_last) || in_valid);
      assert (!(out_valid && res_last && skid_valid));
      assert (!(query_abort && out_valid && !res_last) || skid_valid || in_valid);
    end
  end
`endif

endmodule
