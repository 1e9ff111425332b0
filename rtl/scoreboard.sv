// ----------------------------------------------------------------------------
// scoreboard.sv   Ready bit of each physical register
// ----------------------------------------------------------------------------

module scoreboard (
  input  logic            clk,
  input  logic            reset,
  input  logic [5:0][7:0] res_tag,
  input  logic            advance,
  input  logic [3:0]      clear_request,
  input  logic [3:0][6:0] clear_reg,
  output logic [127:0]    ready_bits
);

  logic [127:0] ready_q;
  logic [127:0] set;
  logic [127:0] clear;
  logic [127:0] kept;
  logic [127:0] cleared;

  always_comb begin
    set   = '0;
    clear = '0;
    for (int p = 0; p < 6; p++) begin
      if (res_tag[p][7]) begin
        set[res_tag[p][6:0]] = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (clear_request[k]) begin
        clear[clear_reg[k]] = 1'b1;
      end
    end
  end

  // A tag for a register being allocated again is older, so the clear
  // wins. The advance of S arrives late and selects last, with reset
  // applied ahead of it.
  always_comb begin
    if (reset) begin
      kept    = '1;
      cleared = '1;
    end else begin
      kept    = ready_q | set;
      cleared = (ready_q | set) & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= advance ? cleared : kept;
  end

  assign ready_bits = ready_q;

endmodule
