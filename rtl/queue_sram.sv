// ----------------------------------------------------------------------------
// queue_sram.sv   Wrapper around one 32x46 queue bank macro
// ----------------------------------------------------------------------------

module queue_sram (
  input  logic        clk,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  // The port reads at every edge of its gated clock. A read of the word
  // being written returns undefined data, which the queue replaces from
  // its write bypass register.
  fakeregfile_32x46 u_sram (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (1'b1),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
