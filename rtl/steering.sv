// ----------------------------------------------------------------------------
// steering.sv   Queue tails, allocation and stall of stage S
// ----------------------------------------------------------------------------

module steering (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [10:0]           now,
  input  logic                  flush_valid,
  input  logic [6:0]            flush_rob,
  input  logic [5:0]            queue_enable,
  input  logic                  window_enable,
  input  logic [5:0][6:0]       queue_occupancy,
  input  logic [5:0]            queue_draining,
  input  logic [5:0]            window_free,

  // Group in R2
  input  logic [3:0]            r2_valid,
  input  logic [3:0][45:0]      r2_payload,
  input  logic [3:0][10:0]      r2_ready,
  input  logic [3:0][10:0]      r2_dest,
  input  logic [3:0][1:0]       r2_src_critical,
  input  logic [3:0][1:0]       r2_src_own,
  input  logic [3:0][1:0][1:0]  r2_src_producer,
  input  logic [3:0][1:0][10:0] r2_src_time,
  input  logic [3:0][1:0][2:0]  r2_src_queue,
  input  logic [3:0][1:0]       r2_src_in_s,
  input  logic [3:0][1:0][1:0]  r2_src_slot,

  output logic                  advance,

  // Group in S
  output logic [3:0]            s_valid,
  output logic [3:0]            s_dest_valid,
  output logic [3:0][6:0]       s_dest_reg,
  output logic [3:0][10:0]      s_dest_time,

  // Group in W
  output logic [3:0]            w_valid,
  output logic [3:0]            w_live,
  output logic [3:0][45:0]      w_payload,
  output logic [3:0][10:0]      w_dest_time,
  output logic [3:0][2:0]       w_queue,

  // Table write and scoreboard clear
  output logic [3:0]            write_enable,
  output logic [3:0][6:0]       write_reg,
  output logic [3:0][10:0]      write_time,
  output logic [3:0][2:0]       write_queue
);

  localparam logic [2:0] WINDOW = 3'd7;

  function automatic logic younger(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] distance;
    distance = a - b;
    return distance != 7'd0 && !distance[6];
  endfunction

  // Stamp a is no later than stamp b
  function automatic logic no_later(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] distance;
    distance = b - a;
    return distance < 11'd1024;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [3:0]            s_valid_q;
  logic [3:0][45:0]      s_payload_q;
  logic [3:0][10:0]      s_ready_q;
  logic [3:0][10:0]      s_dest_q;
  logic [3:0][1:0]       s_critical_q;
  logic [3:0][1:0]       s_own_q;
  logic [3:0][1:0][1:0]  s_producer_q;
  logic [3:0][1:0][10:0] s_time_q;
  logic [3:0][1:0][2:0]  s_queue_q;
  logic [3:0][1:0]       s_in_w_q;
  logic [3:0][1:0][1:0]  s_slot_q;

  logic [3:0]            w_valid_q;
  logic [3:0][45:0]      w_payload_q;
  logic [3:0][10:0]      w_dest_q;
  logic [3:0][2:0]       w_queue_q;

  logic [5:0][10:0]      tail_q;
  logic [5:0]            finished_q;

  // ==========================================================================
  // Preferred queue
  // ==========================================================================

  // A producer that was in S when this group was in R2 is now in W
  logic [3:0][1:0][2:0]  source_queue;
  logic [3:0][1:0][10:0] source_time;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 2; s++) begin
        source_queue[i][s] = s_in_w_q[i][s] ? w_queue_q[s_slot_q[i][s]] : s_queue_q[i][s];
        source_time[i][s]  = s_own_q[i][s] ? s_dest_q[s_producer_q[i][s]] : s_time_q[i][s];
      end
    end
  end

  logic [3:0]            prefer_valid;
  logic [3:0][2:0]       prefer_queue;
  logic                  second_critical;

  // src1 wins a tie
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      second_critical = s_critical_q[i][1]
                        && (!s_critical_q[i][0] || !no_later(source_time[i][1], source_time[i][0]));
      if (second_critical) begin
        prefer_valid[i] = !s_own_q[i][1] && source_queue[i][1] <= 3'd5;
        prefer_queue[i] = source_queue[i][1];
      end else begin
        prefer_valid[i] = s_critical_q[i][0] && !s_own_q[i][0] && source_queue[i][0] <= 3'd5;
        prefer_queue[i] = source_queue[i][0];
      end
    end
  end

  // ==========================================================================
  // Eligible queues
  // ==========================================================================

  logic [5:0]            bound_in_w;
  logic [5:0]            available;
  logic [3:0][5:0]       eligible;

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      bound_in_w[q] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (w_valid_q[j] && w_queue_q[j] == 3'(q)) begin
          bound_in_w[q] = 1'b1;
        end
      end
      available[q] = queue_enable[q] && !queue_draining[q]
                     && (queue_occupancy[q] < 7'd63 || (queue_occupancy[q] == 7'd63 && !bound_in_w[q]));
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < 6; q++) begin
        eligible[i][q] = available[q] && (finished_q[q] || no_later(tail_q[q], s_ready_q[i]));
      end
    end
  end

  // ==========================================================================
  // Allocation in slot order
  // ==========================================================================

  logic [3:0][5:0]       choice;
  logic [3:0]            to_window;
  logic [5:0]            taken;
  logic [5:0]            open;

  always_comb begin
    taken = '0;
    for (int i = 0; i < 4; i++) begin
      open      = eligible[i] & ~taken;
      choice[i] = '0;
      if (s_valid_q[i]) begin
        if (prefer_valid[i] && open[prefer_queue[i]]) begin
          choice[i][prefer_queue[i]] = 1'b1;
        end else begin
          choice[i] = open & (~open + 6'd1);
        end
      end
      to_window[i] = s_valid_q[i] && choice[i] == '0;
      taken        = taken | choice[i];
    end
  end

  logic [3:0][2:0]       choice_queue;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      choice_queue[i] = WINDOW;
      for (int q = 0; q < 6; q++) begin
        if (choice[i][q]) begin
          choice_queue[i] = 3'(q);
        end
      end
    end
  end

  // ==========================================================================
  // Stall
  // ==========================================================================

  logic [2:0]            window_bound;
  logic [2:0]            window_bound_in_w;
  logic                  window_on;
  logic                  stall;

  always_comb begin
    window_bound      = '0;
    window_bound_in_w = '0;
    for (int i = 0; i < 4; i++) begin
      window_bound      = window_bound + 3'(to_window[i]);
      window_bound_in_w = window_bound_in_w + 3'(w_valid_q[i] && w_queue_q[i] == WINDOW);
    end
    window_on = window_enable || queue_enable == '0;
    stall     = flush_valid
                || 7'(window_bound) + 7'(window_bound_in_w) > 7'(window_free)
                || (window_bound != '0 && !window_on);
  end

  assign advance = !stall;

  // ==========================================================================
  // Stage S, stage W and tails
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      s_valid_q    <= '0;
      s_payload_q  <= '0;
      s_ready_q    <= '0;
      s_dest_q     <= '0;
      s_critical_q <= '0;
      s_own_q      <= '0;
      s_producer_q <= '0;
      s_time_q     <= '0;
      s_queue_q    <= '0;
      s_in_w_q     <= '0;
      s_slot_q     <= '0;
      w_valid_q    <= '0;
      w_payload_q  <= '0;
      w_dest_q     <= '0;
      w_queue_q    <= '0;
    end else if (advance) begin
      s_valid_q    <= r2_valid;
      s_payload_q  <= r2_payload;
      s_ready_q    <= r2_ready;
      s_dest_q     <= r2_dest;
      s_critical_q <= r2_src_critical;
      s_own_q      <= r2_src_own;
      s_producer_q <= r2_src_producer;
      s_time_q     <= r2_src_time;
      s_queue_q    <= r2_src_queue;
      s_in_w_q     <= r2_src_in_s;
      s_slot_q     <= r2_src_slot;
      w_valid_q    <= s_valid_q;
      w_payload_q  <= s_payload_q;
      w_dest_q     <= s_dest_q;
      w_queue_q    <= choice_queue;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (flush_valid && younger(s_payload_q[i][21:15], flush_rob)) begin
          s_valid_q[i] <= 1'b0;
        end
      end
      // W empties behind the stall, so a queue taken from it is kept here
      s_queue_q    <= source_queue;
      s_in_w_q     <= '0;
      w_valid_q    <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_q     <= '0;
      finished_q <= '1;
    end else begin
      for (int q = 0; q < 6; q++) begin
        if (advance && taken[q]) begin
          finished_q[q] <= 1'b0;
          for (int i = 0; i < 4; i++) begin
            if (choice[i][q]) begin
              tail_q[q] <= s_dest_q[i];
            end
          end
        end else if (no_later(tail_q[q], now)) begin
          finished_q[q] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      s_dest_valid[i] = s_payload_q[i][38];
      s_dest_reg[i]   = s_payload_q[i][45:39];
      write_enable[i] = advance && s_valid_q[i] && s_payload_q[i][38];
      write_reg[i]    = s_payload_q[i][45:39];
      write_time[i]   = s_dest_q[i];
      write_queue[i]  = choice_queue[i];
      w_live[i]       = w_valid_q[i] && !(flush_valid && younger(w_payload_q[i][21:15], flush_rob));
    end
  end

  assign s_valid     = s_valid_q;
  assign s_dest_time = s_dest_q;
  assign w_valid     = w_valid_q;
  assign w_payload   = w_payload_q;
  assign w_dest_time = w_dest_q;
  assign w_queue     = w_queue_q;

endmodule
