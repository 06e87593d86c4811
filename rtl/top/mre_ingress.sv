// Ingress unit of one port, from the port register to the launch onto its broadcast bus.
module mre_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stop_n,
  input  logic             scan_en,
  input  logic             init_done,

  // INGRESS PINS
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [127:0]     in_data,
  input  logic [57:0]      in_addr,
  input  logic [1:0]       in_beat,
  input  logic [3:0]       in_source,
  input  logic [3:0]       in_txid,

  // WINDOW REGISTERS
  input  logic [7:0]       window_enable,
  input  logic [7:0][57:0] window_base,
  input  logic [7:0][58:0] window_limit,
  input  logic [7:0][15:0] window_mask,

  // TRACKER
  output logic             credit_claim,    // any beat 0, for the port order of the credit check
  output logic             credit_request,
  output logic [3:0]       credit_source,
  output logic [2:0]       credit_window,
  input  logic             credit_ok,
  output logic             error_valid,
  output logic [1:0]       error_kind,      // 0 no window, 1 not a member, 2 no credit, 3 aborted
  output logic [3:0]       error_source,
  output logic [3:0]       error_txid,
  output logic [2:0]       error_window,

  // ARBITER
  input  logic [7:0]       slice_available,
  output logic             launch_request,
  output logic [2:0]       launch_slice,
  input  logic             launch_grant,

  // BROADCAST BUS
  output logic             bus_valid,
  output logic [127:0]     bus_data,
  output logic [1:0]       bus_beat,
  output logic             bus_abort,
  output logic [3:0]       bus_source,
  output logic [3:0]       bus_txid,
  output logic [2:0]       bus_window,
  output logic [4:0]       bus_set,
  output logic [25:0]      bus_tag,
  output logic [15:0]      bus_mask,
  output logic             bus_last,
  output logic             bus_last_next    // the last beat of the line goes on the bus next cycle
);

  // PORT REGISTER
  logic         ready_q;
  logic         port_valid;
  logic [127:0] port_data;
  logic [57:0]  port_addr;
  logic [1:0]   port_beat;
  logic [3:0]   port_source;
  logic [3:0]   port_txid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_data   <= in_data;
    port_addr   <= in_addr;
    port_beat   <= in_beat;
    port_source <= in_source;
    port_txid   <= in_txid;
  end

  // LINE CHECKS
  logic        line_open;
  logic        line_kept;
  logic        line_slot;
  logic [1:0]  line_drop;
  logic [1:0]  line_next;
  logic [57:0] line_addr;
  logic [3:0]  line_source;
  logic [3:0]  line_txid;
  logic [2:0]  line_window;
  logic [3:0]  gap_count;

  logic first_beat;
  logic next_beat;
  logic broken_beat;
  logic gap_abort;
  logic line_abort;
  logic line_end;

  assign first_beat  = port_valid & (port_beat == 2'd0);
  assign next_beat   = port_valid & line_open & (port_beat == line_next) & (port_addr == line_addr)
                     & (port_source == line_source) & (port_txid == line_txid);
  assign broken_beat = port_valid & line_open & !first_beat & !next_beat;
  assign gap_abort   = line_open & !port_valid & (gap_count == 4'd8);
  assign line_abort  = line_open & (first_beat | broken_beat | gap_abort);
  assign line_end    = next_beat & (port_beat == 2'd3);

  // WINDOW MATCH
  logic [7:0] window_hit;
  logic [7:0] window_first;
  logic [7:0] window_member;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      window_hit[w]    = window_enable[w] & (port_addr >= window_base[w]) & ({1'b0, port_addr} < window_limit[w]);
      window_member[w] = window_mask[w][port_source];
    end
  end

  // lowest window number wins
  assign window_first = window_hit & (~window_hit + 8'd1);

  logic       match_found;
  logic       member;
  logic [2:0] match_window;

  always_comb begin
    member       = 1'b0;
    match_window = 3'd0;
    for (int w = 0; w < 8; w++) begin
      member       = member | (window_first[w] & window_member[w]);
      match_window = match_window | ({3{window_first[w]}} & 3'(w));
    end
  end

  assign match_found = |window_hit;

  // OFFSET
  // The offset and hash are taken a cycle after the match, from the line
  // registers. The base cannot change meanwhile, because the window is
  // enabled or busy until this line has its status. Inside a window the
  // offset is below 2^34, so its low 34 bits are exact.
  logic [7:0]  line_first;     // line_window, one-hot
  logic [33:0] line_base;
  logic [33:0] offset;

  always_comb begin
    line_base = '0;
    for (int w = 0; w < 8; w++) begin
      line_base = line_base | ({34{line_first[w]}} & window_base[w][33:0]);
    end
  end

  assign offset = line_addr[33:0] - line_base;

  // HASH
  logic [7:0]  hash_index;
  logic [2:0]  hash_slice;
  logic [4:0]  hash_set;
  logic [25:0] hash_tag;

  assign hash_index = offset[7:0] ^ offset[15:8] ^ offset[23:16] ^ offset[31:24] ^ {6'b0, offset[33:32]};
  assign hash_slice = hash_index[2:0];
  assign hash_set   = hash_index[7:3];
  assign hash_tag   = offset[33:8];

  // CREDIT CHECK
  logic accept;

  assign credit_claim   = first_beat;
  assign credit_request = first_beat & match_found & member;
  assign credit_source  = port_source;
  assign credit_window  = match_window;
  assign accept         = credit_request & credit_ok;

  // ERROR STATUSES
  // A dropped line keeps the check that failed at beat 0 and reports it when
  // the line ends or breaks, so that no status leaves before its beat 3. Only
  // kept lines count as aborted. A port ends at most one line a cycle.
  logic [1:0] drop_kind;

  assign drop_kind    = !match_found ? 2'd0 : (!member ? 2'd1 : 2'd2);
  assign error_valid  = line_abort | (line_end & !line_kept);
  assign error_kind   = line_kept ? 2'd3 : line_drop;
  assign error_source = line_source;
  assign error_txid   = line_txid;
  assign error_window = line_window;

  // LINE STATE
  logic [1:0] slot_busy;
  logic [1:0] slot_busy_next;
  logic       allocate_slot;
  logic [1:0] allocate;

  // Every open line holds a slot, kept or not, and a beat 0 that breaks the
  // open line may take that slot over. The ready rule below relies on this.
  assign allocate_slot = !slot_busy[0] ? 1'b0 : (!slot_busy[1] ? 1'b1 : line_slot);
  assign allocate[0]   = first_beat & !allocate_slot;
  assign allocate[1]   = first_beat & allocate_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_kept <= 1'b0;
      line_slot <= 1'b0;
      line_drop <= 2'd0;
      line_next <= 2'd0;
      gap_count <= 4'd0;
    end else begin
      if (first_beat) begin
        line_open <= 1'b1;
        line_kept <= accept;
        line_slot <= allocate_slot;
        line_drop <= drop_kind;
        line_next <= 2'd1;
      end else if (next_beat) begin
        line_open <= !line_end;
        line_next <= line_next + 2'd1;
      end else if (broken_beat | gap_abort) begin
        line_open <= 1'b0;
      end

      if (first_beat | next_beat) begin
        gap_count <= 4'd0;
      end else if (line_open & !port_valid) begin
        gap_count <= gap_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      line_addr   <= port_addr;
      line_source <= port_source;
      line_txid   <= port_txid;
      line_window <= match_window;
      line_first  <= window_first;
    end
  end

  // READY
  logic pin_open;
  logic pin_open_next;
  logic take;

  assign take          = in_valid & ready_q;
  assign pin_open_next = (take & (in_beat == 2'd0))
                       | (pin_open & !(take & (in_beat == 2'd3)) & !(broken_beat | gap_abort));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_open <= 1'b0;
    end else begin
      pin_open <= pin_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!stop_n) begin
      ready_q <= 1'b0;
    end else begin
      // A slot whose last beat is sent in this cycle counts as free, so
      // that back-to-back lines see no ready bubble.
      ready_q <= init_done & (pin_open_next | !slot_busy_next[0] | !slot_busy_next[1]);
    end
  end

  assign in_ready = ready_q;

  // SLOT STORAGE
  logic [1:0]            hash_write;    // the slot took a beat 0 in the cycle before
  logic [1:0][3:0]       slot_write;
  logic [1:0][3:0]       slot_clock;
  logic [1:0][3:0][127:0] slot_data;
  logic [1:0][3:0]       slot_source;
  logic [1:0][3:0]       slot_txid;
  logic [1:0][2:0]       slot_window;
  logic [1:0][2:0]       slot_slice;
  logic [1:0][4:0]       slot_set;
  logic [1:0][25:0]      slot_tag;

  // Beats of a dropped line are written too, into the slot it holds, so that
  // the write enables do not wait for the credit check.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      slot_write[j][0] = allocate[j];
      for (int k = 1; k < 4; k++) begin
        slot_write[j][k] = next_beat & (line_slot == 1'(j)) & (port_beat == 2'(k));
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_slot
    for (genvar k = 0; k < 4; k++) begin : g_beat
      clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_write[j][k]),
        .scan_en   (scan_en),
        .clk_gated (slot_clock[j][k])
      );

      logic [127:0] beat_data;

      always_ff @(posedge slot_clock[j][k]) begin
        beat_data <= port_data;
      end

      assign slot_data[j][k] = beat_data;
    end

    logic [3:0]  header_source;
    logic [3:0]  header_txid;
    logic [2:0]  header_window;
    logic [2:0]  header_slice;
    logic [4:0]  header_set;
    logic [25:0] header_tag;
    logic        hash_clock;

    always_ff @(posedge slot_clock[j][0]) begin
      header_source <= port_source;
      header_txid   <= port_txid;
      header_window <= match_window;
    end

    clock_gate u_hash_gate (
      .clk       (clk),
      .enable    (hash_write[j]),
      .scan_en   (scan_en),
      .clk_gated (hash_clock)
    );

    always_ff @(posedge hash_clock) begin
      header_slice <= hash_slice;
      header_set   <= hash_set;
      header_tag   <= hash_tag;
    end

    assign slot_source[j] = header_source;
    assign slot_txid[j]   = header_txid;
    assign slot_window[j] = header_window;
    assign slot_slice[j]  = header_slice;
    assign slot_set[j]    = header_set;
    assign slot_tag[j]    = header_tag;
  end

  // SLOT STATE
  logic [1:0]      slot_kept;
  logic [1:0]      slot_launched;
  logic [1:0][3:0] slot_present;
  logic [1:0]      slot_free;
  logic            older_slot;

  logic            send_active;
  logic            send_slot;
  logic [1:0]      send_beat;
  logic            send_abort;
  logic            send_ready;
  logic            request_slot;

  assign send_ready = slot_present[send_slot][send_beat];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      slot_free[j] = (line_abort & (line_slot == 1'(j)))
                   | (line_end & !line_kept & (line_slot == 1'(j)))
                   | (send_active & !send_abort & send_ready & (send_beat == 2'd3) & (send_slot == 1'(j)));
      slot_busy_next[j] = allocate[j] | (slot_busy[j] & !slot_free[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_write <= '0;
    end else begin
      hash_write <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy     <= '0;
      slot_kept     <= '0;
      slot_launched <= '0;
      slot_present  <= '0;
      older_slot    <= 1'b0;
    end else begin
      slot_busy <= slot_busy_next;
      for (int j = 0; j < 2; j++) begin
        if (allocate[j]) begin
          slot_kept[j]     <= accept;
          slot_launched[j] <= 1'b0;
          slot_present[j]  <= {3'b000, accept};
          older_slot       <= slot_busy_next[1 - j] ? 1'(1 - j) : 1'(j);
        end else if (slot_free[j]) begin
          slot_kept[j]     <= 1'b0;
          slot_launched[j] <= 1'b0;
          slot_present[j]  <= 4'b0000;
        end else begin
          if (launch_grant & (request_slot == 1'(j))) begin
            slot_launched[j] <= 1'b1;
          end
          if (next_beat & line_kept & (line_slot == 1'(j))) begin
            slot_present[j][port_beat] <= 1'b1;
          end
        end
      end
    end
  end

  // LAUNCH REQUEST
  // The request is registered, so that the arbiter's grant is the only part
  // of the round trip in one cycle. The next line may request while the last
  // beat of the line before goes to the launch register, so that its grant
  // comes with that beat on the bus and the link sees no idle cycle between
  // lines. A slot that is granted or freed in the cycle loses its request. A
  // slot that took its beat 0 in the cycle before requests with the slice
  // that the hash gives now, and is taken as available to keep the hash off
  // the request. If its slice is busy, the request is refused once and chosen
  // afresh in the next cycle.
  logic [1:0]      slot_pending;
  logic [1:0]      slot_open;
  logic [1:0][2:0] slot_target;
  logic            younger_slot;
  logic            older_candidate;
  logic            younger_candidate;
  logic            candidate_slot;
  logic            request_valid;
  logic [2:0]      request_slice;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      slot_target[j] = hash_write[j] ? hash_slice : slot_slice[j];
      slot_open[j]   = hash_write[j] | slice_available[slot_slice[j]];
    end
  end

  assign slot_pending      = slot_busy & slot_kept & ~slot_launched;
  assign younger_slot      = !older_slot;
  assign older_candidate   = slot_pending[older_slot] & slot_open[older_slot];
  assign younger_candidate = slot_pending[younger_slot] & slot_open[younger_slot];
  assign candidate_slot    = older_candidate ? older_slot : younger_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_slot  <= 1'b0;
      request_slice <= 3'd0;
    end else begin
      request_valid <= (!send_active | bus_last_next) & !launch_grant & (older_candidate | younger_candidate) & !slot_free[candidate_slot];
      request_slot  <= candidate_slot;
      request_slice <= slot_target[candidate_slot];
    end
  end

  assign launch_request = request_valid;
  assign launch_slice   = request_slice;

  // LAUNCH
  logic abort_sent_line;
  logic abort_granted_line;

  logic abort_kept_line;

  assign abort_kept_line    = line_abort & line_kept;
  assign abort_sent_line    = abort_kept_line & (line_slot == send_slot);
  assign abort_granted_line = abort_kept_line & (line_slot == request_slot);

  logic       launch_valid;
  logic [1:0] launch_beat;
  logic       launch_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active  <= 1'b0;
      send_slot    <= 1'b0;
      send_beat    <= 2'd0;
      send_abort   <= 1'b0;
      launch_valid <= 1'b0;
      launch_beat  <= 2'd0;
      launch_abort <= 1'b0;
    end else if (launch_grant) begin
      send_active  <= 1'b1;
      send_slot    <= request_slot;
      send_beat    <= 2'd1;
      send_abort   <= abort_granted_line;
      launch_valid <= 1'b1;
      launch_beat  <= 2'd0;
      launch_abort <= 1'b0;
    end else if (send_active & (send_abort | send_ready)) begin
      send_active  <= send_beat != 2'd3;
      send_beat    <= send_beat + 2'd1;
      send_abort   <= (send_abort | abort_sent_line) & (send_beat != 2'd3);
      launch_valid <= 1'b1;
      launch_beat  <= send_beat;
      launch_abort <= send_abort;
    end else begin
      send_abort   <= send_abort | (send_active & abort_sent_line);
      launch_valid <= 1'b0;
    end
  end

  // launch data and header
  // An idle port loads the beat 0 of its candidate line whether or not the
  // grant comes, so the grant only reaches the valid and the launch state.
  // The mask is read at launch, because it cannot change while a line of the
  // window is in flight.
  always_ff @(posedge clk) begin
    if (!send_active) begin
      bus_data   <= slot_data[request_slot][0];
      bus_source <= slot_source[request_slot];
      bus_txid   <= slot_txid[request_slot];
      bus_window <= slot_window[request_slot];
      bus_set    <= slot_set[request_slot];
      bus_tag    <= slot_tag[request_slot];
      bus_mask   <= window_mask[slot_window[request_slot]];
    end else begin
      bus_data   <= slot_data[send_slot][send_beat];
    end
  end

  assign bus_valid = launch_valid;
  assign bus_beat  = launch_beat;
  assign bus_abort = launch_abort;
  assign bus_last  = launch_valid & (launch_beat == 2'd3);

  assign bus_last_next = send_active & (send_beat == 2'd3) & (send_abort | send_ready);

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
  // No line passes the match of a disabled window.
  a_enabled_match: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !credit_request | window_enable[credit_window]);

endmodule
