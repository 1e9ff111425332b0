// ----------------------------------------------------------------------------
// scoreboard.sv   Ready bit of each physical register
// ----------------------------------------------------------------------------

module scoreboard (
  input  logic            clk,
  input  logic            reset,
  input  logic [5:0][7:0] res_tag,
  input  logic [3:0]      clear_enable,
  input  logic [3:0][6:0] clear_reg,
  output logic [127:0]    ready_bits
);

  logic [127:0] ready_q;
  logic [127:0] set;
  logic [127:0] clear;

  always_comb begin
    set   = '0;
    clear = '0;
    for (int p = 0; p < 6; p++) begin
      if (res_tag[p][7]) begin
        set[res_tag[p][6:0]] = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (clear_enable[k]) begin
        clear[clear_reg[k]] = 1'b1;
      end
    end
  end

  // A tag for a register being allocated again is older, so the clear wins
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= '1;
    end else begin
      ready_q <= (ready_q | set) & ~clear;
    end
  end

  assign ready_bits = ready_q;

endmodule
