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
  output logic             take_first,
  output logic             take_second,
  output logic [5:0][46:0] issue_uop
);

  // ==========================================================================
  // Window picks to free ports
  // ==========================================================================

  logic [5:0] free;
  logic [5:0] to_first;
  logic [5:0] to_second;
  logic [5:0] free_below_none;
  logic [5:0] free_below_one;
  logic [2:0] free_below;

  assign free = ~head_issue;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      free_below = '0;
      for (int q = 0; q < p; q++) begin
        free_below = free_below + 3'(free[q]);
      end
      free_below_none[p] = free_below == 3'd0;
      free_below_one[p]  = free_below == 3'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      to_first[p]  = first_valid && free[p] && free_below_none[p];
      to_second[p] = second_valid && free[p] && free_below_one[p];
    end
  end

  assign take_first  = |to_first;
  assign take_second = |to_second;

  // ==========================================================================
  // Issue registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_uop <= '0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        if (head_issue[p]) begin
          issue_uop[p] <= {1'b1, head_payload[p]};
        end else if (to_first[p]) begin
          issue_uop[p] <= {1'b1, first_payload};
        end else if (to_second[p]) begin
          issue_uop[p] <= {1'b1, second_payload};
        end else begin
          issue_uop[p] <= '0;
        end
      end
    end
  end

endmodule
