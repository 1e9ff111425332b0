// ----------------------------------------------------------------------------
// cells_tb.sv   Cell models of the scan run against their functions
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cells_tb;

  logic clk = 1'b0;
  logic d, se, si, ena;
  wire  qn_flop, qn_scan, q_latch, gclk, high, low, buffered, inverted;

  SDFHx1_ASAP7_75t_L   scan_flop   (.QN(qn_scan), .D(d), .SE(se), .SI(si), .CLK(clk));
  DFFHQNx1_ASAP7_75t_L plain_flop  (.QN(qn_flop), .D(d), .CLK(clk));
  DLLx1_ASAP7_75t_L    lockup      (.Q(q_latch), .D(si), .CLK(clk));
  ICGx1_ASAP7_75t_L    clock_gate  (.GCLK(gclk), .ENA(ena), .SE(se), .CLK(clk));
  TIEHIx1_ASAP7_75t_L  tie_high    (.H(high));
  TIELOx1_ASAP7_75t_L  tie_low     (.L(low));
  BUFx2_ASAP7_75t_L    buffer      (.A(si), .Y(buffered));
  INVx1_ASAP7_75t_L    inverter    (.A(si), .Y(inverted));

  int failures = 0;

  task automatic expect_bit(string what, logic actual, logic wanted);
    if (actual !== wanted) begin
      $display("cells_tb: %0s is %b, expected %b at %0t", what, actual, wanted, $time);
      failures++;
    end
  endtask

  task automatic rise();
    #5 clk = 1'b1;
    #1;
  endtask

  task automatic fall();
    #4 clk = 1'b0;
    #1;
  endtask

  initial begin
    {d, se, si, ena} = 4'b0000;
    #1;

    // Ties, buffer and inverter
    expect_bit("TIEHI H", high, 1'b1);
    expect_bit("TIELO L", low, 1'b0);
    si = 1'b1;
    #1;
    expect_bit("BUF Y", buffered, 1'b1);
    expect_bit("INV Y", inverted, 1'b0);

    // Flops: SE picks SI over D, both invert
    {d, se, si} = 3'b100;
    rise();
    expect_bit("SDFH QN, capture", qn_scan, 1'b0);
    expect_bit("DFFHQN QN", qn_flop, 1'b0);
    {d, se, si} = 3'b110;
    fall();
    rise();
    expect_bit("SDFH QN, shift 0", qn_scan, 1'b1);
    {d, se, si} = 3'b011;
    fall();
    rise();
    expect_bit("SDFH QN, shift 1", qn_scan, 1'b0);
    expect_bit("DFFHQN QN", qn_flop, 1'b1);

    // Latch holds while CLK is high, follows D while low
    si = 1'b0;
    #1;
    expect_bit("DLL Q, held", q_latch, 1'b1);
    fall();
    expect_bit("DLL Q, open", q_latch, 1'b0);
    si = 1'b1;
    #1;
    expect_bit("DLL Q, open", q_latch, 1'b1);

    // Clock gate: off with ENA and SE low, on with either
    {ena, se} = 2'b00;
    rise();
    expect_bit("ICG GCLK, disabled", gclk, 1'b0);
    ena = 1'b1;
    #1;
    expect_bit("ICG GCLK, enable in high phase", gclk, 1'b0);
    fall();
    rise();
    expect_bit("ICG GCLK, enabled", gclk, 1'b1);
    {ena, se} = 2'b01;
    fall();
    expect_bit("ICG GCLK, low phase", gclk, 1'b0);
    rise();
    expect_bit("ICG GCLK, scan enable", gclk, 1'b1);

    if (failures) $display("CELLS FAIL");
    else $display("CELLS PASS");
    $finish;
  end

endmodule
