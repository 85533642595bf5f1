// APB3 register file whose accesses cross into the core clock domain by a four-phase handshake.
module tkm_regs (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,     // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic [63:0] cfg_weight,
  output logic [7:0]  cfg_lane_mask,
  output logic [23:0] cfg_base,
  output logic        start,
  output logic        abort,
  input  logic        status_busy,
  input  logic        status_discarding,
  input  logic        status_done_event,
  input  logic        status_abort_event,
  input  logic        status_saturated_event,
  input  logic [7:0]  result_count,
  input  logic [23:0] dropped_count,
  input  logic [31:0] posting_count,
  input  logic [31:0] cycle_count
);

  // REGISTER MAP
  localparam logic [9:0] WORD_CTRL          = 10'd0;
  localparam logic [9:0] WORD_STATUS        = 10'd1;
  localparam logic [9:0] WORD_LANE_MASK     = 10'd2;
  localparam logic [9:0] WORD_WINDOW_BASE   = 10'd3;
  localparam logic [9:0] WORD_WEIGHT_LO     = 10'd4;
  localparam logic [9:0] WORD_WEIGHT_HI     = 10'd5;
  localparam logic [9:0] WORD_RESULT_COUNT  = 10'd6;
  localparam logic [9:0] WORD_DROPPED_COUNT = 10'd7;
  localparam logic [9:0] WORD_POSTING_COUNT = 10'd8;
  localparam logic [9:0] WORD_CYCLE_COUNT   = 10'd9;
  localparam logic [3:0] REVISION           = 4'd1;

  // APB SIDE
  logic        req;
  logic        ack;
  logic        ack_sync;
  logic        capture;
  logic        complete;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic        access_write;
  logic [31:0] hold_rdata;
  logic        hold_error;

  tkm_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign capture = apb_reset_n & apb_psel & apb_penable & ~req & ~ack_sync;
  assign complete = req & ack_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      req <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      req <= capture | (req & ~ack_sync);
      pready_q <= complete;
      pslverr_q <= complete & hold_error;
      prdata_q <= complete ? hold_rdata : '0;
    end
  end

  // Access registers, held while req is up
  always_ff @(posedge apb_clk) begin
    if (capture) begin
      access_word <= apb_paddr[11:2];
      access_wdata <= apb_pwdata;
      access_write <= apb_pwrite;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q & apb_reset_n;
  assign apb_pslverr = pslverr_q;

  // CORE SIDE HANDSHAKE
  logic req_sync;
  logic armed;
  logic request_new;
  logic access;

  tkm_sync u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  assign request_new = req_sync & ~ack & core_reset_n;
  assign access = request_new & armed;

  // A request that is already up when the core reset ends is answered with an error and no effect
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
    end else begin
      armed <= armed | ~req_sync;
    end
  end

  // ADDRESS DECODE
  logic        mapped;
  logic        writable;
  logic        config_word;
  logic [31:0] read_value;
  logic        done_bit;
  logic        aborted_bit;
  logic        refused_bit;
  logic        saturated_bit;
  logic        done_flag;
  logic        aborted_flag;
  logic        refused_flag;
  logic        saturated_flag;
  logic        error_flag;

  // A status event is also shown in its own cycle, so BUSY never reads low ahead of DONE or ABORTED
  assign done_bit = done_flag | status_done_event;
  assign aborted_bit = aborted_flag | status_abort_event;
  assign refused_bit = refused_flag;
  assign saturated_bit = saturated_flag | status_saturated_event;

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    config_word = 1'b0;
    read_value = '0;
    case (access_word)
      WORD_CTRL: begin
        writable = 1'b1;
      end
      WORD_STATUS: begin
        read_value[0] = status_busy;
        read_value[1] = done_bit;
        read_value[2] = aborted_bit;
        read_value[3] = status_discarding;
        read_value[8] = refused_bit;
        read_value[9] = saturated_bit;
        read_value[10] = error_flag;
        read_value[31:28] = REVISION;
      end
      WORD_LANE_MASK: begin
        writable = 1'b1;
        config_word = 1'b1;
        read_value[7:0] = cfg_lane_mask;
      end
      WORD_WINDOW_BASE: begin
        writable = 1'b1;
        config_word = 1'b1;
        read_value[23:0] = cfg_base;
      end
      WORD_WEIGHT_LO: begin
        writable = 1'b1;
        config_word = 1'b1;
        read_value = cfg_weight[31:0];
      end
      WORD_WEIGHT_HI: begin
        writable = 1'b1;
        config_word = 1'b1;
        read_value = cfg_weight[63:32];
      end
      WORD_RESULT_COUNT: begin
        read_value[7:0] = result_count;
      end
      WORD_DROPPED_COUNT: begin
        read_value[23:0] = dropped_count;
      end
      WORD_POSTING_COUNT: begin
        read_value = posting_count;
      end
      WORD_CYCLE_COUNT: begin
        read_value = cycle_count;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // ACCESS OUTCOME
  logic write_access;
  logic start_request;
  logic abort_request;
  logic config_write;
  logic refused;
  logic start_accept;
  logic abort_accept;
  logic config_load;
  logic access_error;
  logic answered_error;
  logic clear_error;

  assign write_access = access & access_write & writable;
  assign start_request = write_access & (access_word == WORD_CTRL) & access_wdata[0] & ~access_wdata[1];
  assign abort_request = write_access & (access_word == WORD_CTRL) & access_wdata[1];
  assign config_write = write_access & config_word;
  assign refused = status_busy & (config_write | start_request);
  assign start_accept = start_request & ~status_busy;
  assign abort_accept = abort_request & status_busy;
  assign config_load = config_write & ~status_busy;
  assign access_error = ~mapped | (access_write & ~writable) | refused;
  assign answered_error = request_new & (~armed | access_error);
  assign clear_error = write_access & (access_word == WORD_CTRL) & access_wdata[2] & ~refused;

  // The ack and hold registers have no reset, so an access acknowledged before a core reset still completes
  always_ff @(posedge core_clk) begin
    ack <= req_sync & (ack | core_reset_n);
    if (request_new) begin
      hold_error <= ~armed | access_error;
      hold_rdata <= (armed & ~access_write) ? read_value : '0;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_lane_mask <= '0;
      cfg_base <= '0;
      cfg_weight <= '0;
    end else if (config_load) begin
      if (access_word == WORD_LANE_MASK) begin
        cfg_lane_mask <= access_wdata[7:0];
      end
      if (access_word == WORD_WINDOW_BASE) begin
        cfg_base <= access_wdata[23:0];
      end
      if (access_word == WORD_WEIGHT_LO) begin
        cfg_weight[31:0] <= access_wdata;
      end
      if (access_word == WORD_WEIGHT_HI) begin
        cfg_weight[63:32] <= access_wdata;
      end
    end
  end

  // ERROR FLAG
  // START does not clear it, so an error made while a query was set up is still seen after the query.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      error_flag <= 1'b0;
    end else if (answered_error) begin
      error_flag <= 1'b1;
    end else if (clear_error) begin
      error_flag <= 1'b0;
    end
  end

  // CONTROL PULSES AND STATUS FLAGS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start <= 1'b0;
      abort <= 1'b0;
      done_flag <= 1'b0;
      aborted_flag <= 1'b0;
      refused_flag <= 1'b0;
      saturated_flag <= 1'b0;
    end else begin
      start <= start_accept;
      abort <= abort_accept;
      if (start_accept) begin
        done_flag <= 1'b0;
        aborted_flag <= 1'b0;
        refused_flag <= 1'b0;
        saturated_flag <= 1'b0;
      end else begin
        done_flag <= done_bit;
        aborted_flag <= aborted_bit;
        refused_flag <= refused_flag | refused;
        saturated_flag <= saturated_bit;
      end
    end
  end

  // PROTOCOL CHECKS
  // Synthesis reads the checks as frozen, because any other text here, even an unused flag, reorders the elaborated
  // logic and so changes the mapped netlist. Simulation checks only after the first reset of the domain, since its
  // reset flop holds a power-up value until then.
`ifdef SYNTHESIS
  always_ff @(posedge apb_clk) begin
    if (apb_reset_n) begin
      assert (!(capture && req));
      assert (!pready_q || ack_sync);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (!(start && abort));
      assert (!start || !status_busy);
      assert (!(status_done_event && status_abort_event));
      assert (!status_discarding || status_busy);
    end
  end
`else
  logic apb_reset_seen = 1'b0;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_reset_seen <= 1'b1;
    end
  end

  logic core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset_n && apb_reset_seen) begin
      assert (!(capture && req));
      assert (!pready_q || ack_sync);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n && core_reset_seen) begin
      assert (!(start && abort));
      assert (!start || !status_busy);
      assert (!(status_done_event && status_abort_event));
      assert (!status_discarding || status_busy);
    end
  end
`endif

endmodule
