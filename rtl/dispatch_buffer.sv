// ----------------------------------------------------------------------------
// dispatch_buffer.sv   Port register, op buffer and credit return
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

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [3:0]        port_valid_q;
  logic [3:0][48:0]  port_uop_q;
  logic [15:0][48:0] buffer_q;
  logic [3:0]        head_q;
  logic [4:0]        count_q;
  logic [4:0]        pending_q;
  logic [3:0]        hold_q;
  logic [2:0]        return_q;

  // ==========================================================================
  // Group taken in R1, buffer first
  // ==========================================================================

  logic [2:0]        port_count;
  logic [4:0]        total;
  logic [2:0]        taken;
  logic [2:0]        from_buffer;
  logic [2:0]        from_port;

  always_comb begin
    port_count = '0;
    for (int i = 0; i < 4; i++) begin
      port_count = port_count + 3'(port_valid_q[i]);
    end
    total       = count_q + 5'(port_count);
    taken       = total > 5'd4 ? 3'd4 : total[2:0];
    from_buffer = count_q > 5'd4 ? 3'd4 : count_q[2:0];
    from_port   = taken - from_buffer;
  end

  // The four oldest ops lie in the four banks (entry mod 4), one each
  logic [3:0][1:0]   bank_row;
  logic [3:0][48:0]  bank_word;
  logic [1:0]        port_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_row[b]  = 2'((head_q + 4'(2'(2'(b) - head_q[1:0]))) >> 2);
      bank_word[b] = buffer_q[{bank_row[b], 2'(b)}];
    end
    for (int i = 0; i < 4; i++) begin
      port_index = 2'(5'(i) - count_q);
      if (count_q > 5'(i)) begin
        group_valid[i] = 1'b1;
        group_uop[i]   = bank_word[2'(head_q[1:0] + 2'(i))];
      end else begin
        group_valid[i] = port_valid_q[port_index];
        group_uop[i]   = port_uop_q[port_index];
      end
    end
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  // The squashed ops are the youngest ones, a suffix in program order
  logic [4:0]        squashed;

  always_comb begin
    squashed = '0;
    for (int e = 0; e < 16; e++) begin
      if (4'(e) - head_q < count_q[3:0] || count_q[4]) begin
        squashed = squashed + 5'(younger(buffer_q[e][21:15], flush_rob));
      end
    end
    for (int i = 0; i < 4; i++) begin
      squashed = squashed + 5'(port_valid_q[i] && younger(port_uop_q[i][21:15], flush_rob));
    end
  end

  // ==========================================================================
  // Buffer update
  // ==========================================================================

  // Ports not taken enter the buffer behind its last op, rotated onto the
  // banks
  logic [3:0]        tail;
  logic [2:0]        first_written;
  logic [1:0]        rotation;
  logic [3:0][48:0]  bank_write;
  logic [15:0]       write;
  logic [3:0]        offset;

  assign tail          = head_q + count_q[3:0];
  assign first_written = advance ? from_port : 3'd0;
  assign rotation      = tail[1:0] - first_written[1:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = port_uop_q[2'(2'(b) - rotation)];
    end
    for (int e = 0; e < 16; e++) begin
      offset   = 4'(e) - tail;
      write[e] = offset < 4'd4 && 3'(offset) + first_written < port_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_q <= '0;
      head_q   <= '0;
      count_q  <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (write[e]) begin
          buffer_q[e] <= bank_write[e % 4];
        end
      end
      if (advance) begin
        head_q  <= head_q + 4'(from_buffer);
        count_q <= total - 5'(taken);
      end else if (flush_valid) begin
        count_q <= total - squashed;
      end else begin
        count_q <= total;
      end
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= '0;
      port_uop_q   <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        port_valid_q[i] <= disp_uop[i][49];
        port_uop_q[i]   <= disp_uop[i][48:0];
      end
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // The return stays at zero for 16 cycles after a core reset, which
  // covers a dispatcher released later than this block
  logic [4:0]        freed;
  logic [4:0]        credit_sum;
  logic [2:0]        returned;

  always_comb begin
    freed      = (advance ? 5'(taken) : 5'd0) + (flush_valid ? squashed : 5'd0);
    credit_sum = pending_q + freed;
    if (hold_q != 4'd15) begin
      returned = '0;
    end else begin
      returned = credit_sum > 5'd7 ? 3'd7 : credit_sum[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= CREDITS;
      hold_q    <= '0;
      return_q  <= '0;
    end else begin
      pending_q <= credit_sum - 5'(returned);
      return_q  <= returned;
      if (hold_q != 4'd15) begin
        hold_q <= hold_q + 4'd1;
      end
    end
  end

  assign cred_return = return_q;

endmodule
