// Central link arbiter: grants the sixteen slice links to the ingress ports from queue credits.
module mre_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // INGRESS PORTS
  input  logic [3:0]      request,
  input  logic [3:0][2:0] request_slice,
  output logic [3:0]      grant,
  output logic [7:0]      slice_available,
  input  logic [3:0]      bus_last,
  input  logic [3:0]      bus_last_next,

  // SLICE LINKS
  input  logic [7:0][1:0] link_credit,
  output logic [7:0][1:0] select_valid,
  output logic [7:0][1:0][1:0] select_port
);

  // CREDIT RETURNS
  // A second stage delays each credit by the cycle that the link register
  // used to take. Returned a cycle sooner, the credits moved the ports'
  // lookahead and cost 1.5% of the sustained workload.
  logic [7:0][1:0] credit_arrive;
  logic [7:0][1:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_arrive <= '0;
      credit_return <= '0;
    end else begin
      credit_arrive <= link_credit;
      credit_return <= credit_arrive;
    end
  end

  // LINK STATE
  // A link can be granted again in the cycle its owner's beat 3 is on the bus,
  // because the new select takes effect in the next cycle. The free flags are
  // registered from the next state, so that the ports' requests start at
  // registers.
  logic [7:0][1:0][1:0] credit_count;
  logic [7:0][1:0]      link_free;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_available[s] = |link_free[s];
    end
  end

  // GRANTS
  logic [7:0][1:0]      priority_port;
  logic [7:0][1:0]      link_grant;
  logic [7:0][1:0][1:0] link_port;
  logic [7:0][3:0]      slice_grant;
  logic [7:0][1:0]      next_priority;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic       first_found;
      logic       second_found;
      logic [1:0] first_port;
      logic [1:0] second_port;
      logic [1:0] candidate;

      first_found  = 1'b0;
      second_found = 1'b0;
      first_port   = 2'd0;
      second_port  = 2'd0;
      for (int i = 0; i < 4; i++) begin
        candidate = priority_port[s] + 2'(i);
        if (request[candidate] & (request_slice[candidate] == 3'(s))) begin
          if (!first_found) begin
            first_found = 1'b1;
            first_port  = candidate;
          end else if (!second_found) begin
            second_found = 1'b1;
            second_port  = candidate;
          end
        end
      end

      // The first requester takes the lower free link, the second one the other.
      link_grant[s][0] = first_found & link_free[s][0];
      link_port[s][0]  = first_port;
      link_grant[s][1] = link_free[s][1] & (link_free[s][0] ? second_found : first_found);
      link_port[s][1]  = link_free[s][0] ? second_port : first_port;

      slice_grant[s] = '0;
      for (int l = 0; l < 2; l++) begin
        if (link_grant[s][l]) begin
          slice_grant[s][link_port[s][l]] = 1'b1;
        end
      end

      next_priority[s] = priority_port[s];
      if (link_grant[s][1]) begin
        next_priority[s] = link_port[s][1] + 2'd1;
      end else if (link_grant[s][0]) begin
        next_priority[s] = link_port[s][0] + 2'd1;
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int s = 0; s < 8; s++) begin
      grant = grant | slice_grant[s];
    end
  end

  // SELECTS AND CREDITS
  logic [7:0][1:0]      select_valid_next;
  logic [7:0][1:0][1:0] select_port_next;
  logic [7:0][1:0][1:0] credit_next;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int l = 0; l < 2; l++) begin
        select_valid_next[s][l] = link_grant[s][l] | (select_valid[s][l] & !bus_last[select_port[s][l]]);
        select_port_next[s][l]  = link_grant[s][l] ? link_port[s][l] : select_port[s][l];
        credit_next[s][l]       = credit_count[s][l] - {1'b0, link_grant[s][l]} + {1'b0, credit_return[s][l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid  <= '0;
      select_port   <= '0;
      credit_count  <= {16{2'd2}};
      link_free     <= '1;
      priority_port <= '0;
    end else begin
      select_valid  <= select_valid_next;
      select_port   <= select_port_next;
      credit_count  <= credit_next;
      priority_port <= next_priority;
      for (int s = 0; s < 8; s++) begin
        for (int l = 0; l < 2; l++) begin
          link_free[s][l] <= (!select_valid_next[s][l] | bus_last_next[select_port_next[s][l]]) & (credit_next[s][l] != 2'd0);
        end
      end
    end
  end

endmodule
