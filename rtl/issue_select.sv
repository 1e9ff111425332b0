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

  assign take_first  = first_valid && !free_below_none[6];
  assign take_second = second_valid && !free_below_none[6] && !free_below_one[6];

  // ==========================================================================
  // Issue registers
  // ==========================================================================

  // Reset is applied to every word ahead of the port multiplexer, so the
  // head issue selects last
  logic [46:0]      first_word;
  logic [46:0]      second_word;
  logic [5:0][46:0] head_word;
  logic [5:0]       to_first;
  logic [5:0]       to_second;
  logic [5:0][46:0] issue_next;

  always_comb begin
    first_word  = reset ? '0 : {first_valid, first_payload};
    second_word = reset ? '0 : {second_valid, second_payload};
    for (int p = 0; p < 6; p++) begin
      head_word[p]  = reset ? '0 : {1'b1, head_payload[p]};
      to_first[p]   = free[p] && free_below_none[p];
      to_second[p]  = free[p] && free_below_one[p];
      issue_next[p] = (head_word[p] & {47{head_issue[p]}}) | (first_word & {47{to_first[p]}})
                      | (second_word & {47{to_second[p]}});
    end
  end

  always_ff @(posedge clk) begin
    issue_uop <= issue_next;
  end

endmodule
