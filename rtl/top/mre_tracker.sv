// Credit and ordering tracker between the slices' statuses and the credit ports.
module mre_tracker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            stop_n,
  input  logic            clear_done,
  output logic            init_done,

  // INGRESS UNITS
  input  logic [3:0]      credit_claim,
  input  logic [3:0]      credit_request,
  input  logic [3:0][3:0] credit_source,
  input  logic [3:0][2:0] credit_window,
  output logic [3:0]      credit_ok,
  input  logic [3:0]      error_valid,
  input  logic [3:0][1:0] error_kind,
  input  logic [3:0][3:0] error_source,
  input  logic [3:0][3:0] error_txid,
  input  logic [3:0][2:0] error_window,

  // SLICE STATUS
  input  logic [7:0]      status_valid,
  input  logic [7:0][1:0] status_port,
  input  logic [7:0][3:0] status_source,
  input  logic [7:0][3:0] status_txid,
  input  logic [7:0]      status_retry,
  input  logic [7:0][2:0] status_window,
  output logic [7:0]      status_credit,

  // CREDIT PORTS
  output logic [3:0]      return_valid,
  output logic [3:0][3:0] return_source,
  output logic [3:0][3:0] return_txid,
  output logic [3:0][1:0] return_status,

  // REGISTER BLOCK
  output logic [7:0]      window_idle,
  output logic [31:0]     count_window,
  output logic [31:0]     count_member,
  output logic [31:0]     count_credit,
  output logic [31:0]     count_abort,
  output logic [31:0]     count_retry
);

  localparam logic [1:0] StatusRetry = 2'd1;
  localparam logic [1:0] StatusError = 2'd2;
  localparam logic [1:0] StatusInit  = 2'd3;
  localparam logic [1:0] KindAbort   = 2'd3;

  // ACCEPTED LINES
  // The lines accepted in a cycle are registered before any count takes them,
  // so that no adder follows the window match and the credit check.
  logic [3:0]      accepted;
  logic [3:0]      accepted_q;
  logic [3:0][3:0] accepted_source;
  logic [3:0][2:0] accepted_window;

  assign accepted = credit_request & credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= '0;
    end else begin
      accepted_q <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    accepted_source <= credit_source;
    accepted_window <= credit_window;
  end

  // SOURCE CREDITS
  // The lines of the last cycle are added to the outstanding ones here, from
  // registers only, while the window match runs.
  logic [15:0][3:0] outstanding;
  logic [15:0][2:0] taken;
  logic [15:0][3:0] committed;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      taken[s] = 3'd0;
      for (int p = 0; p < 4; p++) begin
        taken[s] = taken[s] + {2'd0, accepted_q[p] & (accepted_source[p] == 4'(s))};
      end
      committed[s] = outstanding[s] + {1'b0, taken[s]};
    end
  end

  // Every beat 0 of the same source on a lower port counts against this one,
  // whether its line passes the window and member checks or not. That keeps
  // the window match of one port off the credit check of another.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] ahead;
      ahead = 4'd0;
      for (int q = 0; q < p; q++) begin
        ahead = ahead + {3'd0, credit_claim[q] & (credit_source[q] == credit_source[p])};
      end
      credit_ok[p] = (committed[credit_source[p]] + ahead) < 4'd8;
    end
  end

  // BIT COUNT
  function automatic logic [2:0] popcount(logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // STATUS CAPTURE
  logic [7:0]      capture_valid;
  logic [7:0][1:0] capture_port;
  logic [7:0][3:0] capture_source;
  logic [7:0][3:0] capture_txid;
  logic [7:0]      capture_retry;
  logic [7:0][2:0] capture_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= status_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_port   <= status_port;
    capture_source <= status_source;
    capture_txid   <= status_txid;
    capture_retry  <= status_retry;
    capture_window <= status_window;
  end

  // SLICE STATUS QUEUES
  // Four entries each, one for every status credit that a slice holds. The
  // capture register and the queue together never hold more than four.
  logic [7:0][1:0]      slice_head;
  logic [7:0][1:0]      slice_tail;
  logic [7:0][2:0]      slice_count;
  logic [7:0][3:0][1:0] slice_port;
  logic [7:0][3:0][3:0] slice_source;
  logic [7:0][3:0][3:0] slice_txid;
  logic [7:0][3:0]      slice_retry;
  logic [7:0]           slice_pop;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_tail[s] = slice_head[s] + slice_count[s][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_head  <= '0;
      slice_count <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        slice_head[s]  <= slice_head[s] + 2'(slice_pop[s]);
        slice_count[s] <= slice_count[s] + 3'(capture_valid[s]) - 3'(slice_pop[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (capture_valid[s]) begin
        slice_port[s][slice_tail[s]]   <= capture_port[s];
        slice_source[s][slice_tail[s]] <= capture_source[s];
        slice_txid[s][slice_tail[s]]   <= capture_txid[s];
        slice_retry[s][slice_tail[s]]  <= capture_retry[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_credit <= '0;
    end else begin
      status_credit <= slice_pop;
    end
  end

  // ERROR REGISTERS
  // A port ends at most one line a cycle and its error goes out in the next
  // one, ahead of the slices, so one register per port is enough.
  logic [3:0]      error_held;
  logic [3:0][1:0] error_held_kind;
  logic [3:0][3:0] error_held_source;
  logic [3:0][3:0] error_held_txid;
  logic [3:0][2:0] error_held_window;
  logic [3:0]      error_aborted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_held <= '0;
    end else begin
      error_held <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_held_kind   <= error_kind;
    error_held_source <= error_source;
    error_held_txid   <= error_txid;
    error_held_window <= error_window;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      error_aborted[p] = error_held[p] & (error_held_kind[p] == KindAbort);
    end
  end

  // INIT
  logic       init_active;
  logic [3:0] init_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_source <= 4'd0;
      init_done   <= 1'b0;
    end else if (clear_done) begin
      init_active <= 1'b1;
    end else if (init_active) begin
      init_source <= init_source + 4'd1;
      if (init_source == 4'd15) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // CREDIT PORT SELECTION
  logic [3:0]      port_load;
  logic [3:0][3:0] port_source;
  logic [3:0][3:0] port_txid;
  logic [3:0][1:0] port_status;
  logic [3:0]      port_counted;

  always_comb begin
    slice_pop = '0;
    for (int p = 0; p < 4; p++) begin
      logic found;
      port_load[p]    = 1'b0;
      port_source[p]  = init_source;
      port_txid[p]    = 4'd0;
      port_status[p]  = StatusInit;
      port_counted[p] = 1'b0;
      found           = 1'b0;
      if (init_active) begin
        port_load[p] = 1'b1;
      end else if (error_held[p]) begin
        port_load[p]    = 1'b1;
        port_source[p]  = error_held_source[p];
        port_txid[p]    = error_held_txid[p];
        port_status[p]  = StatusError;
        port_counted[p] = error_aborted[p];
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (!found & (slice_count[s] != 3'd0) & (slice_port[s][slice_head[s]] == 2'(p))) begin
            found           = 1'b1;
            port_load[p]    = 1'b1;
            port_source[p]  = slice_source[s][slice_head[s]];
            port_txid[p]    = slice_txid[s][slice_head[s]];
            port_status[p]  = {1'b0, slice_retry[s][slice_head[s]]};
            port_counted[p] = 1'b1;
            slice_pop[s]    = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stop_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= port_load;
    end
  end

  always_ff @(posedge clk) begin
    return_source <= port_source;
    return_txid   <= port_txid;
    return_status <= port_status;
  end

  // OUTSTANDING LINES PER SOURCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        logic [3:0] returned;
        returned = 4'd0;
        for (int p = 0; p < 4; p++) begin
          returned = returned + {3'd0, port_load[p] & port_counted[p] & (port_source[p] == 4'(s))};
        end
        outstanding[s] <= committed[s] - returned;
      end
    end
  end

  // LINES IN FLIGHT PER WINDOW
  // The idle flag takes the count before this cycle's statuses, and the lines
  // accepted in the last cycle, so it holds every line that passed the match
  // up to the cycle before it is read.
  logic [7:0][7:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= '0;
      window_idle <= '1;
    end else begin
      for (int w = 0; w < 8; w++) begin
        logic [2:0] started;
        logic [3:0] finished;
        started  = 3'd0;
        finished = 4'd0;
        for (int p = 0; p < 4; p++) begin
          started  = started + {2'd0, accepted_q[p] & (accepted_window[p] == 3'(w))};
          finished = finished + {3'd0, error_aborted[p] & (error_held_window[p] == 3'(w))};
        end
        for (int s = 0; s < 8; s++) begin
          finished = finished + {3'd0, capture_valid[s] & (capture_window[s] == 3'(w))};
        end
        pending[w]     <= pending[w] + {5'd0, started} - {4'd0, finished};
        window_idle[w] <= (pending[w] == 8'd0) & (started == 3'd0);
      end
    end
  end

  // ERROR AND RETRY COUNTERS
  logic [3:0] window_drop;
  logic [3:0] member_drop;
  logic [3:0] credit_drop;
  logic [3:0] retry_load;
  logic [2:0] retries;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      window_drop[p] = error_held[p] & (error_held_kind[p] == 2'd0);
      member_drop[p] = error_held[p] & (error_held_kind[p] == 2'd1);
      credit_drop[p] = error_held[p] & (error_held_kind[p] == 2'd2);
      retry_load[p]  = port_load[p] & (port_status[p] == StatusRetry);
    end
  end

  // Retries are counted a cycle late, so that the adder does not follow the
  // port selection.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retries <= 3'd0;
    end else begin
      retries <= popcount(retry_load);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_window <= '0;
      count_member <= '0;
      count_credit <= '0;
      count_abort  <= '0;
      count_retry  <= '0;
    end else begin
      count_window <= count_window + 32'(popcount(window_drop));
      count_member <= count_member + 32'(popcount(member_drop));
      count_credit <= count_credit + 32'(popcount(credit_drop));
      count_abort  <= count_abort + 32'(popcount(error_aborted));
      count_retry  <= count_retry + 32'(retries);
    end
  end

  // ASSERTION ENABLE
  // From a random start the reset can read high for a few cycles before the
  // pin's low level reaches it. The checks therefore start only after the
  // reset has been high for sixteen cycles, longer than the reset pipeline.
  // Nothing but the checks reads these registers.
  logic [15:0] reset_history;
  logic        checks_on;
  logic        reset_unseen;   // 1 until a reset was seen, so an all-ones start keeps the checks off

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[14:0], rst_n};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_unseen <= 1'b0;
    end
  end

  assign checks_on = rst_n & (&reset_history) & !reset_unseen;

  // CHECKS
  a_error_waits: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(init_active & (|error_held)));

  for (genvar s = 0; s < 8; s++) begin : g_check
    a_queue_room: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(capture_valid[s] & (slice_count[s] == 3'd4)));
  end

endmodule
