// ----------------------------------------------------------------------------
// scan_cells.v   Sequential cell models for gate-level scan runs
// ----------------------------------------------------------------------------
// The platform models of these cells switch with zero delay, so behind a
// clock tree of several buffer levels a flop can capture the data launched
// by the same edge. These models follow the Liberty functions, and their
// flops and latches switch 20 ps late, long after any zero-delay clock tree
// has settled. Verilator also reads no UDP table, which the platform uses.

`timescale 1ns/1ps

`define CELL_DELAY 0.020

// Scan flop, next_state !(SE ? SI : D) on the rising edge
`define SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #(`CELL_DELAY) !(SE ? SI : D); \
endmodule

// Plain flop, next_state !D on the rising edge
`define PLAIN_FLOP(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= #(`CELL_DELAY) !D; \
endmodule

// Latch open while CLK is low
`define LOW_LATCH(name) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) \
    if (CLK === 1'b0) Q <= #(`CELL_DELAY) D; \
    else if (CLK !== 1'b1) Q <= #(`CELL_DELAY) 1'bx; \
endmodule

// Clock gate, ENA or SE latched while CLK is low, GCLK = CLK & IQ
`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) \
    if (CLK === 1'b0) enable = ENA | SE; \
    else if (CLK !== 1'b1) enable = 1'bx; \
  assign GCLK = CLK & enable; \
endmodule

// ============================================================================
// Cells, LVT and SLVT
// ============================================================================

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_SL)

`LOW_LATCH(DLLx1_ASAP7_75t_L)
`LOW_LATCH(DLLx2_ASAP7_75t_L)
`LOW_LATCH(DLLx3_ASAP7_75t_L)
`LOW_LATCH(DLLx1_ASAP7_75t_SL)
`LOW_LATCH(DLLx2_ASAP7_75t_SL)
`LOW_LATCH(DLLx3_ASAP7_75t_SL)

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
