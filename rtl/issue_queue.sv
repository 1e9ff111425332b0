// ----------------------------------------------------------------------------
// issue_queue.sv   In-order issue queue with banked memory
// ----------------------------------------------------------------------------

module issue_queue (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            flush_valid,
  input  logic [6:0]      flush_rob,
  input  logic [7:0]      flush_id,
  input  logic [127:0]    ready_bits,
  input  logic [5:0][7:0] res_tag,
  input  logic            append_valid,
  input  logic [45:0]     append_payload,
  output logic            head_issue,
  output logic [45:0]     head_payload,
  output logic            last_room,
  output logic            full,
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
  // Registers
  // ==========================================================================

  logic [6:0]  write_q;
  logic [6:0]  boundary_q;
  logic [6:0]  drain_rob_q;
  logic [6:0]  drain_rob_next;
  logic        dropping_q;

  // Queue state for both outcomes of the last pop, picked by the
  // registered pop
  logic [6:0]  read_kept_q;
  logic [6:0]  read_popped_q;
  logic [6:0]  count_kept_q;
  logic [6:0]  count_popped_q;
  logic        drain_kept_q;
  logic        drain_popped_q;
  logic        count_63_q;
  logic        count_64_q;
  logic        state_select_q;
  logic [6:0]  read_pointer;
  logic [6:0]  count;
  logic        drain;
  logic        head_valid;

  assign read_pointer = state_select_q ? read_popped_q : read_kept_q;
  assign count        = state_select_q ? count_popped_q : count_kept_q;
  assign drain        = state_select_q ? drain_popped_q : drain_kept_q;
  assign head_valid   = !reset && count != 7'd0;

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

  assign even_address = read_pointer[5:1] + 5'd1;
  assign odd_address  = read_pointer[5:1] + 5'(read_pointer[0]);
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
    if (read_pointer[0]) begin
      next_word = bypass_even_q ? bypass_data_q : even_data;
    end else begin
      next_word = bypass_odd_q ? bypass_data_q : odd_data;
    end
  end

  // ==========================================================================
  // Head check
  // ==========================================================================

  logic [45:0] head;
  logic        popped_select_q;
  logic        kept_flush_q;
  logic        popped_flush_q;
  logic        kept_drop_q;
  logic        popped_drop_q;
  logic        source1_ready;
  logic        source2_ready;
  logic        flush_block;
  logic        drop;
  logic        pop;

  // Scoreboard reads come from registers early in the cycle, and only the
  // tag compare follows the pins. Reset is taken in the head valid and the
  // drop, so that the pop needs no reset gate at the select flops.
  assign source1_ready = !head[30] || ready_lookup(ready_bits, head[37:31]) || tag_hit(res_tag, head[37:31]);
  assign source2_ready = !head[22] || ready_lookup(ready_bits, head[29:23]) || tag_hit(res_tag, head[29:23]);
  assign flush_block   = popped_select_q ? popped_flush_q : kept_flush_q;
  assign drop          = drain && !reset && (dropping_q || (popped_select_q ? popped_drop_q : kept_drop_q));
  assign head_issue    = head_valid && !drop && !flush_block && source1_ready && source2_ready;
  assign pop           = head_issue || drop;

  // ==========================================================================
  // Head register
  // ==========================================================================

  // The head register is kept as two words, the head if kept and the head
  // if popped, both written at every edge, and the registered pop picks
  // one of them in the next cycle.
  logic [45:0] kept_q;
  logic [45:0] popped_q;
  logic [45:0] kept_word;
  logic [45:0] popped_word;

  assign head = popped_select_q ? popped_q : kept_q;

  always_comb begin
    if (reset) begin
      kept_word   = '0;
      popped_word = '0;
    end else begin
      kept_word   = (append_valid && count == 7'd0) ? append_payload : head;
      popped_word = count > 7'd1 ? next_word : (append_valid ? append_payload : head);
    end
  end

  always_ff @(posedge queue_clk) begin
    kept_q          <= kept_word;
    popped_q        <= popped_word;
    popped_select_q <= pop;
  end

  // Both head words are compared a cycle ahead, with the flush id on the
  // pins and with the next drain id, so that the issue and the drop read
  // flops. These run on the free clock, and while the queue clock is
  // stopped both words equal the held head.
  always_ff @(posedge clk) begin
    if (reset) begin
      kept_flush_q   <= 1'b0;
      popped_flush_q <= 1'b0;
      kept_drop_q    <= 1'b0;
      popped_drop_q  <= 1'b0;
    end else begin
      kept_flush_q   <= flush_id[7] && younger(kept_word[21:15], flush_id[6:0]);
      popped_flush_q <= flush_id[7] && younger(popped_word[21:15], flush_id[6:0]);
      kept_drop_q    <= younger(kept_word[21:15], drain_rob_next);
      popped_drop_q  <= younger(popped_word[21:15], drain_rob_next);
    end
  end

  // ==========================================================================
  // Pointers and flush drain
  // ==========================================================================

  logic [6:0]  write_next;
  logic [6:0]  count_kept;
  logic [6:0]  read_popped;
  logic        starts_drain;

  assign write_next   = write_q + 7'(append_valid);
  assign count_kept   = count + 7'(append_valid);
  assign read_popped  = read_pointer + 7'd1;
  assign starts_drain = flush_valid && !drain;

  // Both outcomes of the pop, written at every edge. No append reaches a
  // draining queue, so its boundary is its write pointer.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_kept_q    <= '0;
      read_popped_q  <= '0;
      count_kept_q   <= '0;
      count_popped_q <= '0;
      drain_kept_q   <= 1'b0;
      drain_popped_q <= 1'b0;
      count_63_q     <= 1'b0;
      count_64_q     <= 1'b0;
    end else begin
      read_kept_q    <= read_pointer;
      read_popped_q  <= read_popped;
      count_kept_q   <= count_kept;
      count_popped_q <= count_kept - 7'd1;
      drain_kept_q   <= drain ? read_pointer != boundary_q : starts_drain && count_kept != 7'd0;
      drain_popped_q <= drain ? read_popped != boundary_q : starts_drain && count_kept != 7'd1;
      count_63_q     <= count_kept == 7'd63;
      count_64_q     <= count_kept == 7'd64;
    end
  end

  // The pop is low in reset, so this flop and the head select reset with it
  always_ff @(posedge clk) begin
    state_select_q <= pop;
  end

  // A second flush keeps the older id until the first drop
  always_comb begin
    drain_rob_next = drain_rob_q;
    if (reset) begin
      drain_rob_next = '0;
    end else if (drain) begin
      if (flush_valid && !dropping_q && !younger(flush_rob, drain_rob_q)) begin
        drain_rob_next = flush_rob;
      end
    end else if (flush_valid) begin
      drain_rob_next = flush_rob;
    end
  end

  always_ff @(posedge clk) begin
    drain_rob_q <= drain_rob_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q     <= '0;
      boundary_q  <= '0;
      dropping_q  <= 1'b0;
    end else begin
      write_q <= write_next;
      if (drain) begin
        dropping_q <= dropping_q || drop;
      end else if (flush_valid) begin
        boundary_q  <= write_next;
        dropping_q  <= 1'b0;
      end
    end
  end

  // After a pop the queue has its last room where the kept count is 64,
  // and it is never full
  assign head_payload = head;
  assign last_room    = state_select_q ? count_64_q : count_63_q;
  assign full         = !state_select_q && count_64_q;
  assign draining     = drain;

endmodule
