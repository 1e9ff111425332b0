// ----------------------------------------------------------------------------
// fakeregfile_32x46.sv   Simulation model of the 32x46 two-port macro
// ----------------------------------------------------------------------------
// The kit's own model ORs each write into the old word and does not parse,
// so this model is used in every simulation in its place. A read of the word
// being written on the same edge, or with the read disabled, returns X, as
// the macro does not define it.

// A bench arms the clock pin check and marks each rising edge of its own
// clock. Synthesis and the elaboration of the reset check do not read it.
`ifndef SYNTHESIS
package fakeregfile_clock;

  bit      armed          = 0;
  realtime reference_rise = 0;
  int      clocked_macros = 0;
  string   faults [$];

endpackage
`endif

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [0:31];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

`ifndef SYNTHESIS
  // Clock pin check
  import fakeregfile_clock::*;

  bit read_seen  = 0;
  bit write_seen = 0;

  always @(posedge rclk) begin
    if (armed) begin
      if (!read_seen && write_seen) clocked_macros++;
      read_seen = 1;
      if ($realtime != reference_rise) faults.push_back($sformatf("%m.rclk rises at %0t", $realtime));
    end
  end

  always @(posedge wclk) begin
    if (armed) begin
      if (!write_seen && read_seen) clocked_macros++;
      write_seen = 1;
      if ($realtime != reference_rise) faults.push_back($sformatf("%m.wclk rises at %0t", $realtime));
    end
  end
`endif

endmodule
