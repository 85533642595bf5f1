// Two-port 128x64 SRAM with each port clock gated by its enable.
module tkm_sram_2p (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // PORT CLOCK GATES
  tkm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~reset_n),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  tkm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | ~reset_n),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  // MACRO
  // Every write carries the whole word, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
