// ----------------------------------------------------------------------------
// issue_select.sv   Issue port multiplexers and issue registers
// ----------------------------------------------------------------------------

module issue_select (
  input  logic             clk,
  input  logic             reset,
  input  logic [5:0]       head_issue,
  input  logic [5:0][45:0] head_payload,
  input  logic             first_valid,
  input  logic [45:0]      first_payload,
  input  logic             second_valid,
  input  logic [45:0]      second_payload,
  output logic             taken_first,
  output logic             taken_second,
  output logic [5:0][46:0] issue_uop
);

  // ==========================================================================
  // Issue registers
  // ==========================================================================

  // The head issues, the head words and the two picks are registered, and
  // the free-port count and the port multiplexer follow the registers. The
  // head issue, which waits for the result tags on the pins, then reaches
  // one flop of its own port, and the output budget covers the rest.
  logic [5:0][46:0] head_q;
  logic [46:0]      first_q;
  logic [46:0]      second_q;
  logic [5:0]       head_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q        <= '0;
      first_q       <= '0;
      second_q      <= '0;
      head_select_q <= '0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        head_q[p] <= {1'b1, head_payload[p]};
      end
      head_select_q <= head_issue;
      first_q       <= {first_valid, first_payload};
      second_q      <= {second_valid, second_payload};
    end
  end

  // ==========================================================================
  // Free ports
  // ==========================================================================

  // The free ports below each port, counted as a sum of products
  logic [5:0] free;
  logic [6:0] free_below_none;
  logic [6:0] free_below_one;
  logic       only;

  assign free = ~head_select_q;

  always_comb begin
    for (int p = 0; p <= 6; p++) begin
      free_below_none[p] = 1'b1;
      free_below_one[p]  = 1'b0;
      for (int q = 0; q < p; q++) begin
        only = free[q];
        for (int r = 0; r < p; r++) begin
          if (r != q) begin
            only = only && !free[r];
          end
        end
        free_below_none[p] = free_below_none[p] && !free[q];
        free_below_one[p]  = free_below_one[p] || only;
      end
    end
  end

  // ==========================================================================
  // Port multiplexers
  // ==========================================================================

  // The oldest pick goes to the lowest free port and the second to the
  // next one. A pick issued leaves the window at the end of this cycle,
  // which the window reads from these flops.
  assign taken_first  = first_q[46] && !free_below_none[6];
  assign taken_second = second_q[46] && !free_below_none[6] && !free_below_one[6];

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      issue_uop[p] = (head_q[p] & {47{head_select_q[p]}})
                     | (first_q & {47{free[p] && free_below_none[p]}})
                     | (second_q & {47{free[p] && free_below_one[p]}});
    end
  end

endmodule
