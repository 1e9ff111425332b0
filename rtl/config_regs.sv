// ----------------------------------------------------------------------------
// config_regs.sv   Active configuration on the core clock
// ----------------------------------------------------------------------------

module config_regs (
  input  logic            clk,
  input  logic            reset,
  input  logic            request,
  input  logic [38:0]     shadow,
  output logic            acknowledge,
  output logic [7:0][3:0] latency,
  output logic [5:0]      queue_enable,
  output logic            window_enable
);

  // Latencies 1, 1, 2, 3, 4, 6, 8, 12 and every enable set
  localparam logic [38:0] DEFAULT = 39'h7F_C864_3211;

  logic        request_synced;
  logic [38:0] active_q;
  logic        acknowledge_q;

  sync_cell u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_synced)
  );

  // The shadow is stable from the request to the dropped acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      active_q      <= DEFAULT;
      acknowledge_q <= 1'b0;
    end else if (request_synced && !acknowledge_q) begin
      active_q      <= shadow;
      acknowledge_q <= 1'b1;
    end else if (!request_synced && acknowledge_q) begin
      acknowledge_q <= 1'b0;
    end
  end

  assign latency       = active_q[31:0];
  assign queue_enable  = active_q[37:32];
  assign window_enable = active_q[38];
  assign acknowledge   = acknowledge_q;

endmodule
