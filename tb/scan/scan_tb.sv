// ----------------------------------------------------------------------------
// scan_tb.sv   Scan shift run of the gate-level netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS    = 16;
  localparam int MAX_CYCLE = 4096;
  localparam int WINDOW    = 64;
  localparam real PERIOD   = 10.0;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         ring_so;
  wire  [2:0]  cred_return;
  wire  [46:0] iss_uop_0, iss_uop_1, iss_uop_2, iss_uop_3, iss_uop_4, iss_uop_5;

  issue_scheduler dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_load   (1'b0),
    .ring_shift  (1'b0),
    .ring_si     (1'b0),
    .ring_so     (ring_so),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .disp_uop_0  (50'd0),
    .disp_uop_1  (50'd0),
    .disp_uop_2  (50'd0),
    .disp_uop_3  (50'd0),
    .cred_return (cred_return),
    .flush_id    (8'd0),
    .iss_uop_0   (iss_uop_0),
    .iss_uop_1   (iss_uop_1),
    .iss_uop_2   (iss_uop_2),
    .iss_uop_3   (iss_uop_3),
    .iss_uop_4   (iss_uop_4),
    .iss_uop_5   (iss_uop_5),
    .res_tag_0   (8'd0),
    .res_tag_1   (8'd0),
    .res_tag_2   (8'd0),
    .res_tag_3   (8'd0),
    .res_tag_4   (8'd0),
    .res_tag_5   (8'd0)
  );

  // Tester clocks of the shift mode, in phase
  always #(PERIOD / 2) begin
    clk      = ~clk;
    ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Expected lengths from the chain file
  // ==========================================================================

  int expected [CHAINS];
  int longest;

  task automatic read_chains(input string path);
    int             file;
    int             chain;
    int             element;
    reg [8*16-1:0]  kind;
    reg [8*512-1:0] line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open the chain file %0s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %s", chain, element, kind) != 3) continue;
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN FAIL chain %0d in the chain file", chain);
        $finish;
      end
      if (kind == "flop") expected[chain]++;
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Stimulus and capture
  // ==========================================================================

  // One 31-bit PRBS per chain, each from its own seed
  logic [30:0] prbs [CHAINS];
  logic        driven [CHAINS][MAX_CYCLE];
  logic        seen [CHAINS][MAX_CYCLE];

  int    cycles;
  int    failures = 0;
  string chain_file;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 0;
      prbs[chain] = 31'h1234567 * (chain + 1) ^ 31'h5a5a5a5a;
    end
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    read_chains(chain_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] > longest) longest = expected[chain];
    end
    if (!$value$plusargs("cycles=%d", cycles)) cycles = longest + 2 * WINDOW;
    if (longest == 0 || cycles > MAX_CYCLE) begin
      $display("SCAN FAIL longest chain %0d in %0s", longest, chain_file);
      $finish;
    end
    $display("scan_tb: %0d chains, longest %0d, %0d shift cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD);

    // Inputs change 1 ns after each rising edge, outputs are taken 1 ns before the next
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        scan_in[chain] = prbs[chain][0];
        driven[chain][cycle] = prbs[chain][0];
      end
      #(PERIOD - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      @(posedge clk);
    end

    evaluate();
    if (failures) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // Cycle s shows the bit driven in cycle s - length, inverted once per flop
  function automatic bit delayed_by(int chain, int length, bit invert);
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (driven[chain][cycle - length] ^ invert)) return 0;
    end
    return 1;
  endfunction

  task automatic evaluate();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  length = expected[chain];
      int  measured = -1;
      int  wrong = 0;
      int  unknown = 0;
      int  first = -1;
      bit  invert = length % 2;
      string note = "";
      string found;

      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) unknown++;
        if (seen[chain][cycle] !== (driven[chain][cycle - length] ^ invert)) begin
          wrong++;
          if (first < 0) first = cycle;
        end
      end

      // An odd count of extra inverters shows as the wrong polarity
      for (int candidate = 0; candidate <= cycles - WINDOW && measured < 0; candidate++) begin
        if (delayed_by(chain, candidate, candidate % 2)) begin
          measured = candidate;
        end else if (delayed_by(chain, candidate, !(candidate % 2))) begin
          measured = candidate;
          note = "  wrong polarity";
        end
      end

      if (measured < 0) found = "none";
      else found = $sformatf("%0d", measured);
      if (first >= 0) note = {note, $sformatf("  first at cycle %0d", first)};
      if (wrong || measured != length) failures++;
      $display("scan_tb: chain %2d  expected %4d  measured %4s  %0d mismatches  %0d X%s",
               chain, length, found, wrong, unknown, note);
    end
  endtask

endmodule
