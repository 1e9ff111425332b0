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
  // Free ports
  // ==========================================================================

  // The head issues follow the result tags on the pins, so the free ports
  // below each port are counted as a sum of products, not with an adder
  logic [5:0] free;
  logic [6:0] free_below_none;
  logic [6:0] free_below_one;
  logic       only;

  assign free = ~head_issue;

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
  // Issue registers
  // ==========================================================================

  // The candidates and the port selects are registered apart, and the port
  // multiplexer follows the registers. The head issue, which follows the
  // result tags on the pins, then drives a few select flops instead of the
  // 47-bit multiplexer of its port, and the output budget covers the mux.
  logic [5:0][46:0] head_q;
  logic [46:0]      first_q;
  logic [46:0]      second_q;
  logic [5:0]       head_select_q;
  logic [5:0]       first_select_q;
  logic [5:0]       second_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q          <= '0;
      first_q         <= '0;
      second_q        <= '0;
      head_select_q   <= '0;
      first_select_q  <= '0;
      second_select_q <= '0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        head_q[p]          <= {1'b1, head_payload[p]};
        head_select_q[p]   <= head_issue[p];
        first_select_q[p]  <= free[p] && free_below_none[p];
        second_select_q[p] <= free[p] && free_below_one[p];
      end
      first_q  <= {first_valid, first_payload};
      second_q <= {second_valid, second_payload};
    end
  end

  // A pick issued when some port selected it, so the window learns of the
  // take from these flops one cycle later instead of from the head issues
  assign taken_first  = first_q[46] && |first_select_q;
  assign taken_second = second_q[46] && |second_select_q;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      issue_uop[p] = (head_q[p] & {47{head_select_q[p]}}) | (first_q & {47{first_select_q[p]}})
                     | (second_q & {47{second_select_q[p]}});
    end
  end

endmodule
