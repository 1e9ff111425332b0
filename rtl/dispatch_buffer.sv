// ----------------------------------------------------------------------------
// dispatch_buffer.sv   Dispatch port, op buffer and credit return
// ----------------------------------------------------------------------------

module dispatch_buffer (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0][49:0] disp_uop,
  input  logic             advance,
  input  logic             flush_valid,
  input  logic [6:0]       flush_rob,
  output logic [3:0]       group_valid,
  output logic [3:0][48:0] group_uop,
  output logic [2:0]       cred_return
);

  localparam logic [4:0] CREDITS = 5'd16;

  function automatic logic younger(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] distance;
    distance = a - b;
    return distance != 7'd0 && !distance[6];
  endfunction

  // Freed credits join the pending count, of which at most 7 return
  function automatic logic [7:0] credit_step(input logic [4:0] pending, input logic [4:0] freed,
                                             input logic hold);
    logic [4:0] total;
    logic [2:0] returned;
    total    = pending + freed;
    returned = hold ? 3'd0 : (total > 5'd7 ? 3'd7 : total[2:0]);
    return {total - 5'(returned), returned};
  endfunction

  // Row of each bank, and bank or port slot of each group slot, for a group
  // read from head when the first stored ops are in the buffer
  function automatic logic [47:0] group_select(input logic [3:0] head, input logic [4:0] stored);
    logic [3:0][3:0] row;
    logic [3:0][3:0] bank;
    logic [3:0][3:0] port;
    logic [3:0]      entry;
    row  = '0;
    bank = '0;
    port = '0;
    for (int i = 0; i < 4; i++) begin
      entry                       = head + 4'(i);
      row[entry[1:0]][entry[3:2]] = 1'b1;
      if (stored > 5'(i)) begin
        bank[i][entry[1:0]] = 1'b1;
      end else begin
        port[i][2'(i) - stored[1:0]] = 1'b1;
      end
    end
    return {row, bank, port};
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Ops wait in one circular buffer, oldest at the head, and the last group
  // offered waits in the port register in front of it. The count covers both.
  logic [3:0][49:0]  port_q;
  logic [15:0][48:0] buffer_q;
  logic [15:0]       tail_select_q;
  logic [3:0]        head_q;
  logic [4:0]        count_q;
  logic [4:0]        pending_q;
  logic [3:0]        hold_q;
  logic [2:0]        return_q;

  // ==========================================================================
  // Port register and buffer write
  // ==========================================================================

  // The pins go straight to the port register with no enable, so a
  // dispatch pin drives one flop and, for a valid bit, the arrival count.
  // Slot j enters entry tail + j in the next cycle, from a one-hot tail.
  always_ff @(posedge clk) begin
    port_q <= disp_uop;
  end

  logic [3:0]        port_valid;
  logic [15:0][3:0]  port_entry;
  logic [3:0][3:0]   port_bank;
  logic [3:0][48:0]  bank_write;
  logic [15:0]       write;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      port_valid[j] = port_q[j][49];
    end
    for (int e = 0; e < 16; e++) begin
      for (int j = 0; j < 4; j++) begin
        port_entry[e][j] = tail_select_q[(e + 16 - j) % 16];
      end
      write[e] = (port_entry[e] & port_valid) != '0;
    end
    for (int b = 0; b < 4; b++) begin
      port_bank[b]  = port_entry[b] | port_entry[b + 4] | port_entry[b + 8] | port_entry[b + 12];
      bank_write[b] = '0;
      for (int j = 0; j < 4; j++) begin
        bank_write[b] = bank_write[b] | (port_q[j][48:0] & {49{port_bank[b][j]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_q <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (write[e]) begin
          buffer_q[e] <= bank_write[e % 4];
        end
      end
    end
  end

  // ==========================================================================
  // Group taken in R1
  // ==========================================================================

  // The four oldest ops lie in the four banks (entry mod 4), one each. The
  // row of each bank and the bank of each slot are kept decoded in
  // registers, so the group reaches the table reads through two levels of
  // AND-OR. A slot whose op is still in the port register takes it from
  // there in the second level, and its bank select is held low.
  logic [3:0][3:0]   row_select_q;
  logic [3:0][3:0]   bank_select_q;
  logic [3:0][3:0]   port_select_q;
  logic [3:0][48:0]  bank_word;
  logic [3:0][48:0]  port_word;
  logic [2:0]        taken;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_word[b] = '0;
      for (int r = 0; r < 4; r++) begin
        bank_word[b] = bank_word[b] | (buffer_q[4 * r + b] & {49{row_select_q[b][r]}});
      end
    end
    for (int i = 0; i < 4; i++) begin
      port_word[i] = '0;
      for (int j = 0; j < 4; j++) begin
        port_word[i] = port_word[i] | (port_q[j][48:0] & {49{port_select_q[i][j]}});
      end
    end
    for (int i = 0; i < 4; i++) begin
      group_valid[i] = count_q > 5'(i);
      group_uop[i]   = port_word[i];
      for (int b = 0; b < 4; b++) begin
        group_uop[i] = group_uop[i] | (bank_word[b] & {49{bank_select_q[i][b]}});
      end
    end
    taken = count_q > 5'd4 ? 3'd4 : count_q[2:0];
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  // The squashed ops are the youngest ones, a suffix in program order, so
  // the survivors end at the first entry that holds no surviving op. The
  // gap is found directly, as counting the squashed ops would not fit.
  // Ops in the port register are compared in their slots and the result is
  // moved to their entries, which keeps the slot select off the compare.
  logic [3:0]        port_younger;
  logic [15:0]       occupied;
  logic [15:0]       squash;
  logic [15:0]       survivor;
  logic [15:0]       first_gap;
  logic [3:0]        gap_index;
  logic [3:0]        gap_offset;
  logic [4:0]        kept;
  logic [4:0]        squashed;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      port_younger[j] = younger(port_q[j][21:15], flush_rob);
    end
    for (int e = 0; e < 16; e++) begin
      occupied[e] = count_q[4] || 4'(e) - head_q < count_q[3:0];
      if (write[e]) begin
        squash[e] = (port_entry[e] & port_younger) != '0;
      end else begin
        squash[e] = younger(buffer_q[e][21:15], flush_rob);
      end
      survivor[e] = occupied[e] && !squash[e];
    end
    gap_index = '0;
    for (int e = 0; e < 16; e++) begin
      first_gap[e] = !survivor[e] && (4'(e) == head_q || survivor[4'(e) - 4'd1]);
      if (first_gap[e]) begin
        gap_index = gap_index | 4'(e);
      end
    end
    gap_offset = gap_index - head_q;
    if (flush_valid && first_gap != '0) begin
      kept = 5'(gap_offset);
    end else begin
      kept = count_q;
    end
    squashed = count_q - kept;
  end

  // ==========================================================================
  // Arrivals and tail
  // ==========================================================================

  // Ops on the port will enter behind the last op that survives the cycle
  logic [2:0]        arrivals;
  logic [3:0]        tail;

  always_comb begin
    arrivals = '0;
    for (int i = 0; i < 4; i++) begin
      arrivals = arrivals + 3'(disp_uop[i][49]);
    end
    tail = (flush_valid && first_gap != '0) ? gap_index : head_q + count_q[3:0];
  end

  always_ff @(posedge clk) begin
    tail_select_q <= 16'd1 << tail;
  end

  // ==========================================================================
  // Head, count and credit return
  // ==========================================================================

  // The advance is decided late in S, so both outcomes are formed with
  // reset applied and the advance selects last
  logic              hold;
  logic [4:0]        stored_advanced;
  logic [4:0]        stored_held;
  logic [3:0]        head_advanced;
  logic [3:0]        head_held;
  logic [4:0]        count_advanced;
  logic [4:0]        count_held;
  logic [7:0]        credits_advanced;
  logic [7:0]        credits_held;

  assign hold = hold_q != 4'd15;

  always_comb begin
    stored_advanced = count_q - 5'(taken);
    stored_held     = kept;
    if (reset) begin
      head_advanced    = '0;
      head_held        = '0;
      count_advanced   = '0;
      count_held       = '0;
      credits_advanced = {CREDITS, 3'd0};
      credits_held     = {CREDITS, 3'd0};
    end else begin
      head_advanced    = head_q + 4'(taken);
      head_held        = head_q;
      count_advanced   = stored_advanced + 5'(arrivals);
      count_held       = stored_held + 5'(arrivals);
      credits_advanced = credit_step(pending_q, 5'(taken), hold);
      credits_held     = credit_step(pending_q, flush_valid ? squashed : 5'd0, hold);
    end
  end

  always_ff @(posedge clk) begin
    head_q                <= advance ? head_advanced : head_held;
    {row_select_q, bank_select_q, port_select_q}
                          <= advance ? group_select(head_advanced, stored_advanced)
                                     : group_select(head_held, stored_held);
    count_q               <= advance ? count_advanced : count_held;
    {pending_q, return_q} <= advance ? credits_advanced : credits_held;
  end

  // The return stays at zero for 16 cycles after a core reset, which
  // covers a dispatcher released later than this block
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_q <= '0;
    end else if (hold) begin
      hold_q <= hold_q + 4'd1;
    end
  end

  assign cred_return = return_q;

endmodule
