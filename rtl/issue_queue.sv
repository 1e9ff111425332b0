// ----------------------------------------------------------------------------
// issue_queue.sv   In-order issue queue with banked memory
// ----------------------------------------------------------------------------

module issue_queue (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            flush_valid,
  input  logic [6:0]      flush_rob,
  input  logic [127:0]    ready_bits,
  input  logic [5:0][7:0] res_tag,
  input  logic            append_valid,
  input  logic [45:0]     append_payload,
  output logic            head_issue,
  output logic [45:0]     head_payload,
  output logic [6:0]      occupancy,
  output logic            draining
);

  function automatic logic younger(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] distance;
    distance = a - b;
    return distance != 7'd0 && !distance[6];
  endfunction

  // Scoreboard bit, decoded in two halves
  function automatic logic ready_lookup(input logic [127:0] bits, input logic [6:0] register);
    logic [15:0] low;
    logic [7:0]  high;
    low          = 16'd1 << register[3:0];
    high         = 8'd1 << register[6:4];
    ready_lookup = 1'b0;
    for (int h = 0; h < 8; h++) begin
      ready_lookup = ready_lookup | (|(bits[16 * h +: 16] & low) & high[h]);
    end
  endfunction

  function automatic logic tag_hit(input logic [5:0][7:0] tags, input logic [6:0] register);
    tag_hit = 1'b0;
    for (int p = 0; p < 6; p++) begin
      if (tags[p][7] && tags[p][6:0] == register) begin
        tag_hit = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Pointers and drain state
  // ==========================================================================

  logic [6:0]  read_q;
  logic [6:0]  write_q;
  logic        drain_q;
  logic [6:0]  boundary_q;
  logic [6:0]  drain_rob_q;
  logic        dropping_q;

  logic [6:0]  count;
  logic        head_valid;

  assign count      = write_q - read_q;
  assign head_valid = count != 7'd0;

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic        queue_clk;
  logic        gate_enable;

  assign gate_enable = reset | append_valid | head_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Both candidates for the next head, entries read + 1 and read + 2, are
  // read at every edge, one from each bank
  logic [4:0]  even_address;
  logic [4:0]  odd_address;
  logic [45:0] even_data;
  logic [45:0] odd_data;
  logic        even_write;
  logic        odd_write;

  assign even_address = read_q[5:1] + 5'd1;
  assign odd_address  = read_q[5:1] + 5'(read_q[0]);
  assign even_write   = append_valid && !write_q[0];
  assign odd_write    = append_valid && write_q[0];

  queue_sram u_bank_even (
    .clk           (queue_clk),
    .read_address  (even_address),
    .read_data     (even_data),
    .write_enable  (even_write),
    .write_address (write_q[5:1]),
    .write_data    (append_payload)
  );

  queue_sram u_bank_odd (
    .clk           (queue_clk),
    .read_address  (odd_address),
    .read_data     (odd_data),
    .write_enable  (odd_write),
    .write_address (write_q[5:1]),
    .write_data    (append_payload)
  );

  // Write bypass for a word read at the edge that writes it
  logic        bypass_even_q;
  logic        bypass_odd_q;
  logic [45:0] bypass_data_q;

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      bypass_even_q <= 1'b0;
      bypass_odd_q  <= 1'b0;
      bypass_data_q <= '0;
    end else begin
      bypass_even_q <= even_write && write_q[5:1] == even_address;
      bypass_odd_q  <= odd_write && write_q[5:1] == odd_address;
      if (append_valid) begin
        bypass_data_q <= append_payload;
      end
    end
  end

  logic [45:0] next_word;

  always_comb begin
    if (read_q[0]) begin
      next_word = bypass_even_q ? bypass_data_q : even_data;
    end else begin
      next_word = bypass_odd_q ? bypass_data_q : odd_data;
    end
  end

  // ==========================================================================
  // Head check
  // ==========================================================================

  logic [45:0] head_q;
  logic        source1_ready;
  logic        source2_ready;
  logic        flush_block;
  logic        drop;
  logic        pop;

  // Scoreboard reads come from registers early in the cycle, and only the
  // tag compare follows the pins
  assign source1_ready = !head_q[30] || ready_lookup(ready_bits, head_q[37:31]) || tag_hit(res_tag, head_q[37:31]);
  assign source2_ready = !head_q[22] || ready_lookup(ready_bits, head_q[29:23]) || tag_hit(res_tag, head_q[29:23]);
  assign flush_block   = flush_valid && younger(head_q[21:15], flush_rob);
  assign drop          = drain_q && (dropping_q || younger(head_q[21:15], drain_rob_q));
  assign head_issue    = head_valid && !drop && !flush_block && source1_ready && source2_ready;
  assign pop           = head_issue || drop;

  // ==========================================================================
  // Head register
  // ==========================================================================

  logic [6:0]  read_next;
  logic [6:0]  write_next;
  logic        load_append;
  logic        load_bank;

  assign read_next   = read_q + 7'(pop);
  assign write_next  = write_q + 7'(append_valid);
  assign load_append = append_valid && (count == 7'd0 || (count == 7'd1 && pop));
  assign load_bank   = pop && count > 7'd1;

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      head_q <= '0;
    end else if (load_append) begin
      head_q <= append_payload;
    end else if (load_bank) begin
      head_q <= next_word;
    end
  end

  // ==========================================================================
  // Pointers and flush drain
  // ==========================================================================

  // No append reaches a draining queue, so its boundary is its write pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q      <= '0;
      write_q     <= '0;
      drain_q     <= 1'b0;
      boundary_q  <= '0;
      drain_rob_q <= '0;
      dropping_q  <= 1'b0;
    end else begin
      read_q  <= read_next;
      write_q <= write_next;
      if (drain_q) begin
        drain_q    <= read_next != boundary_q;
        dropping_q <= dropping_q || drop;
        // A second flush keeps the older id until the first drop
        if (flush_valid && !dropping_q && !younger(flush_rob, drain_rob_q)) begin
          drain_rob_q <= flush_rob;
        end
      end else if (flush_valid) begin
        drain_q     <= write_next != read_next;
        boundary_q  <= write_next;
        drain_rob_q <= flush_rob;
        dropping_q  <= 1'b0;
      end
    end
  end

  assign head_payload = head_q;
  assign occupancy    = count;
  assign draining     = drain_q;

endmodule
