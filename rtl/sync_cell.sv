// ----------------------------------------------------------------------------
// sync_cell.sv   Two-flop synchroniser
// ----------------------------------------------------------------------------

module sync_cell (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= 1'b0;
      data_out    <= 1'b0;
    end else begin
      first_stage <= data_in;
      data_out    <= first_stage;
    end
  end

endmodule
