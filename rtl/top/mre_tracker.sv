// Credit and ordering tracker between the slices' statuses and the credit ports.
module mre_tracker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear_done,
  output logic            init_done,

  // INGRESS UNITS
  input  logic [3:0]      credit_request,
  input  logic [3:0][3:0] credit_source,
  input  logic [3:0][2:0] credit_window,
  output logic [3:0]      credit_ok,
  input  logic [3:0]      drop_valid,
  input  logic [3:0][1:0] drop_kind,
  input  logic [3:0][3:0] drop_source,
  input  logic [3:0][3:0] drop_txid,
  input  logic [3:0]      abort_valid,
  input  logic [3:0][3:0] abort_source,
  input  logic [3:0][3:0] abort_txid,
  input  logic [3:0][2:0] abort_window,

  // SLICE STATUS
  input  logic [7:0]      status_valid,
  input  logic [7:0][1:0] status_port,
  input  logic [7:0][3:0] status_source,
  input  logic [7:0][3:0] status_txid,
  input  logic [7:0][1:0] status_code,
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

  // SOURCE CREDITS
  // Lines accepted in the last cycle are counted into the outstanding lines a
  // cycle late, and the check adds them in, so that no adder follows the window
  // match.
  logic [15:0][3:0] outstanding;
  logic [15:0][2:0] taken;
  logic [15:0][3:0] committed;
  logic [3:0]       accepted;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      committed[s] = outstanding[s] + {1'b0, taken[s]};
    end
  end

  // Every request of the same source on a lower port counts against this one,
  // accepted or not. A lower request that failed leaves this one failing too.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] ahead;
      ahead = 4'd0;
      for (int q = 0; q < p; q++) begin
        ahead = ahead + {3'd0, credit_request[q] & (credit_source[q] == credit_source[p])};
      end
      credit_ok[p] = (committed[credit_source[p]] + ahead) < 4'd8;
    end
  end

  assign accepted = credit_request & credit_ok;

  // COUNTING HELPER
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
    for (int s = 0; s < 8; s++) begin
      capture_retry[s] <= status_code[s] == StatusRetry;
    end
    capture_window <= status_window;
  end

  // SLICE STATUS QUEUES
  // Two entries each, matching the two status credits that a slice holds. The
  // capture register and the queue together never hold more than two.
  logic [7:0]           slice_head;
  logic [7:0][1:0]      slice_count;
  logic [7:0][1:0][1:0] slice_port;
  logic [7:0][1:0][3:0] slice_source;
  logic [7:0][1:0][3:0] slice_txid;
  logic [7:0][1:0]      slice_retry;
  logic [7:0]           slice_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_head  <= '0;
      slice_count <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        slice_head[s]  <= slice_head[s] ^ slice_pop[s];
        slice_count[s] <= slice_count[s] + 2'(capture_valid[s]) - 2'(slice_pop[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (capture_valid[s]) begin
        slice_port[s][slice_head[s] ^ (slice_count[s] != 2'd0)]   <= capture_port[s];
        slice_source[s][slice_head[s] ^ (slice_count[s] != 2'd0)] <= capture_source[s];
        slice_txid[s][slice_head[s] ^ (slice_count[s] != 2'd0)]   <= capture_txid[s];
        slice_retry[s][slice_head[s] ^ (slice_count[s] != 2'd0)]  <= capture_retry[s];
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

  // ERROR QUEUES
  // Four entries per port. Errors have priority at their credit port, and a
  // port starts at most one line a cycle, each with at most one error, so a
  // queue never holds more than two.
  logic [3:0][1:0]      error_head;
  logic [3:0][2:0]      error_count;
  logic [3:0][3:0][3:0] error_source;
  logic [3:0][3:0][3:0] error_txid;
  logic [3:0][3:0]      error_counted;
  logic [3:0]           error_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_head  <= '0;
      error_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        error_head[p]  <= error_head[p] + 2'(error_pop[p]);
        error_count[p] <= error_count[p] + 3'(abort_valid[p]) + 3'(drop_valid[p]) - 3'(error_pop[p]);
      end
    end
  end

  // The aborted line is the older one, so it goes in first.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [1:0] tail;
      tail = error_head[p] + error_count[p][1:0];
      if (abort_valid[p]) begin
        error_source[p][tail]  <= abort_source[p];
        error_txid[p][tail]    <= abort_txid[p];
        error_counted[p][tail] <= 1'b1;
      end
      if (drop_valid[p]) begin
        error_source[p][tail + 2'(abort_valid[p])]  <= drop_source[p];
        error_txid[p][tail + 2'(abort_valid[p])]    <= drop_txid[p];
        error_counted[p][tail + 2'(abort_valid[p])] <= 1'b0;
      end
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
    error_pop = '0;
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
      end else if (error_count[p] != 3'd0) begin
        port_load[p]    = 1'b1;
        port_source[p]  = error_source[p][error_head[p]];
        port_txid[p]    = error_txid[p][error_head[p]];
        port_status[p]  = StatusError;
        port_counted[p] = error_counted[p][error_head[p]];
        error_pop[p]    = 1'b1;
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (!found & (slice_count[s] != 2'd0) & (slice_port[s][slice_head[s]] == 2'(p))) begin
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
    if (!rst_n) begin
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
      taken       <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        logic [2:0] started;
        logic [3:0] returned;
        started  = 3'd0;
        returned = 4'd0;
        for (int p = 0; p < 4; p++) begin
          started  = started + {2'd0, accepted[p] & (credit_source[p] == 4'(s))};
          returned = returned + {3'd0, port_load[p] & port_counted[p] & (port_source[p] == 4'(s))};
        end
        taken[s]       <= started;
        outstanding[s] <= committed[s] - returned;
      end
    end
  end

  // LINES IN FLIGHT PER WINDOW
  logic [7:0][7:0] pending;
  logic [7:0][2:0] opened;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= '0;
      opened      <= '0;
      window_idle <= '1;
    end else begin
      for (int w = 0; w < 8; w++) begin
        logic [2:0] started;
        logic [3:0] finished;
        started  = 3'd0;
        finished = 4'd0;
        for (int p = 0; p < 4; p++) begin
          started  = started + {2'd0, accepted[p] & (credit_window[p] == 3'(w))};
          finished = finished + {3'd0, abort_valid[p] & (abort_window[p] == 3'(w))};
        end
        for (int s = 0; s < 8; s++) begin
          finished = finished + {3'd0, capture_valid[s] & (capture_window[s] == 3'(w))};
        end
        opened[w]      <= started;
        pending[w]     <= pending[w] + {5'd0, opened[w]} - {4'd0, finished};
        window_idle[w] <= (pending[w] == 8'd0) & (opened[w] == 3'd0);
      end
    end
  end

  // ERROR AND RETRY COUNTERS
  // The events are counted a cycle late, so that the adders do not follow the
  // window match in the same cycle.
  logic [3:0] window_drop;
  logic [3:0] member_drop;
  logic [3:0] credit_drop;
  logic [3:0] retry_load;
  logic [2:0] window_errors;
  logic [2:0] member_errors;
  logic [2:0] credit_errors;
  logic [2:0] abort_errors;
  logic [2:0] retries;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      window_drop[p] = drop_valid[p] & (drop_kind[p] == 2'd0);
      member_drop[p] = drop_valid[p] & (drop_kind[p] == 2'd1);
      credit_drop[p] = drop_valid[p] & (drop_kind[p] == 2'd2);
      retry_load[p]  = port_load[p] & (port_status[p] == StatusRetry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_errors <= 3'd0;
      member_errors <= 3'd0;
      credit_errors <= 3'd0;
      abort_errors  <= 3'd0;
      retries       <= 3'd0;
    end else begin
      window_errors <= popcount(window_drop);
      member_errors <= popcount(member_drop);
      credit_errors <= popcount(credit_drop);
      abort_errors  <= popcount(abort_valid);
      retries       <= popcount(retry_load);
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
      count_window <= count_window + 32'(window_errors);
      count_member <= count_member + 32'(member_errors);
      count_credit <= count_credit + 32'(credit_errors);
      count_abort  <= count_abort + 32'(abort_errors);
      count_retry  <= count_retry + 32'(retries);
    end
  end

endmodule
