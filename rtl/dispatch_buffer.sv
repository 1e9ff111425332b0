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

  // Row of each bank and bank of each slot for a group read from head
  function automatic logic [31:0] group_select(input logic [3:0] head);
    logic [3:0][3:0] row;
    logic [3:0][3:0] bank;
    logic [3:0]      entry;
    row  = '0;
    bank = '0;
    for (int i = 0; i < 4; i++) begin
      entry                       = head + 4'(i);
      row[entry[1:0]][entry[3:2]] = 1'b1;
      bank[i][entry[1:0]]         = 1'b1;
    end
    return {row, bank};
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  // The port register is the four entries behind the last op, so every op
  // waiting for R1 is in one circular buffer, oldest at the head
  logic [15:0][48:0] buffer_q;
  logic [3:0]        head_q;
  logic [4:0]        count_q;
  logic [4:0]        pending_q;
  logic [3:0]        hold_q;
  logic [2:0]        return_q;

  // ==========================================================================
  // Group taken in R1
  // ==========================================================================

  // The four oldest ops lie in the four banks (entry mod 4), one each. The
  // row of each bank and the bank of each slot are kept decoded in
  // registers, so the group reaches the table reads through two levels of
  // AND-OR.
  logic [3:0][3:0]   row_select_q;
  logic [3:0][3:0]   bank_select_q;
  logic [3:0][48:0]  bank_word;
  logic [2:0]        taken;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_word[b] = '0;
      for (int r = 0; r < 4; r++) begin
        bank_word[b] = bank_word[b] | (buffer_q[4 * r + b] & {49{row_select_q[b][r]}});
      end
    end
    for (int i = 0; i < 4; i++) begin
      group_valid[i] = count_q > 5'(i);
      group_uop[i]   = '0;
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
  logic [15:0]       occupied;
  logic [15:0]       survivor;
  logic [15:0]       first_gap;
  logic [3:0]        gap_index;
  logic [3:0]        gap_offset;
  logic [4:0]        kept;
  logic [4:0]        squashed;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      occupied[e] = count_q[4] || 4'(e) - head_q < count_q[3:0];
      survivor[e] = occupied[e] && !younger(buffer_q[e][21:15], flush_rob);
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
  // Arrivals and buffer update
  // ==========================================================================

  // Ops on the port enter behind the last op that survives the cycle,
  // rotated onto the banks
  logic [2:0]        arrivals;
  logic [3:0]        tail;
  logic [3:0][48:0]  bank_write;
  logic [15:0]       write;
  logic [3:0]        offset;

  always_comb begin
    arrivals = '0;
    for (int i = 0; i < 4; i++) begin
      arrivals = arrivals + 3'(disp_uop[i][49]);
    end
    tail = (flush_valid && first_gap != '0) ? gap_index : head_q + count_q[3:0];
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = disp_uop[2'(2'(b) - tail[1:0])][48:0];
    end
    for (int e = 0; e < 16; e++) begin
      offset   = 4'(e) - tail;
      write[e] = offset < 4'(arrivals);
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
  // Head, count and credit return
  // ==========================================================================

  // The advance is decided late in S, so both outcomes are formed with
  // reset applied and the advance selects last
  logic              hold;
  logic [3:0]        head_advanced;
  logic [3:0]        head_held;
  logic [4:0]        count_advanced;
  logic [4:0]        count_held;
  logic [7:0]        credits_advanced;
  logic [7:0]        credits_held;

  assign hold = hold_q != 4'd15;

  always_comb begin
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
      count_advanced   = count_q - 5'(taken) + 5'(arrivals);
      count_held       = kept + 5'(arrivals);
      credits_advanced = credit_step(pending_q, 5'(taken), hold);
      credits_held     = credit_step(pending_q, flush_valid ? squashed : 5'd0, hold);
    end
  end

  always_ff @(posedge clk) begin
    head_q                        <= advance ? head_advanced : head_held;
    {row_select_q, bank_select_q} <= advance ? group_select(head_advanced) : group_select(head_held);
    count_q                       <= advance ? count_advanced : count_held;
    {pending_q, return_q}         <= advance ? credits_advanced : credits_held;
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
