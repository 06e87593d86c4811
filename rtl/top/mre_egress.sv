// Egress merge of the reduced lines of four slices onto one egress port, by request and grant.
module mre_egress #(
  parameter logic HALF = 1'b0  // slices 4 to 7 when set
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stop_n,
  input  logic             scan_en,

  // REGISTER WRITE BUS
  input  logic             write_valid,
  input  logic [2:0]       write_window,
  input  logic [1:0]       write_field,     // 0 base, 1 limit, 2 mask
  input  logic             write_high,      // base bits 57:32 rather than 31:0
  input  logic [31:0]      write_data,

  // SLICE REQUESTS AND GRANTS
  input  logic [3:0]       line_req,        // one pulse for each line of a slice's output queue
  output logic [3:0]       line_grant,      // one pulse for each line granted the bus

  // LINE BUS, THE OUTPUTS OF THE FOUR SLICES ORED
  input  logic             line_valid,
  input  logic [127:0]     line_data,
  input  logic [1:0]       line_beat,
  input  logic [4:0]       line_set,
  input  logic [25:0]      line_tag,
  input  logic [2:0]       line_window,

  // EGRESS PINS
  output logic             out_valid,
  input  logic             out_ready,
  output logic [127:0]     out_data,
  output logic [57:0]      out_addr,
  output logic [1:0]       out_beat,
  output logic [2:0]       out_window,

  // SWEEP
  output logic [7:0]       window_busy
);

  // WINDOW BASES
  logic [7:0][57:0] window_base;
  logic             base_write;

  assign base_write = write_valid & (write_field == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base <= '0;
    end else if (base_write & !write_high) begin
      window_base[write_window][31:0] <= write_data;
    end else if (base_write & write_high) begin
      window_base[write_window][57:32] <= write_data[25:0];
    end
  end

  // GRANTS
  // A line is granted only into a free skid slot of four beats, and the
  // slot stays taken until its beat 3 is in the egress output register, so
  // no granted beat can find the skid full. Grants go out four cycles apart
  // to keep the bus busy without overlapping two lines (doc/plan.rst).
  logic [3:0][1:0] pending;         // requests of each slice not yet granted
  logic [1:0]      priority_slice;
  logic [1:0]      spacing;         // cycles until the bus is free for the next grant
  logic            grant_slot;      // slot of the next granted line
  logic [1:0]      slot_busy;
  logic [1:0][1:0] slot_slice;
  logic            grant_found;
  logic [1:0]      grant_slice;
  logic            grant;

  always_comb begin
    logic [1:0] candidate;
    grant_found = 1'b0;
    grant_slice = 2'd0;
    for (int i = 0; i < 4; i++) begin
      candidate = priority_slice + 2'(i);
      if (!grant_found & (pending[candidate] != 2'd0)) begin
        grant_found = 1'b1;
        grant_slice = candidate;
      end
    end
  end

  assign grant = grant_found & (spacing == 2'd0) & !slot_busy[grant_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending        <= '0;
      priority_slice <= 2'd0;
      spacing        <= 2'd0;
      grant_slot     <= 1'b0;
      line_grant     <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        pending[i]    <= pending[i] + {1'b0, line_req[i]} - {1'b0, grant & (grant_slice == 2'(i))};
        line_grant[i] <= grant & (grant_slice == 2'(i));
      end
      if (grant) begin
        priority_slice <= grant_slice + 2'd1;
        spacing        <= 2'd3;
        grant_slot     <= ~grant_slot;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      slot_slice[grant_slot] <= grant_slice;
    end
  end

  // MERGE REGISTER
  // Only the granted slice sends, and the others hold their outputs at 0, so
  // the bus carries one line at a time, beats 0 to 3 on consecutive cycles.
  logic         merge_valid;
  logic         merge_clock;
  logic [127:0] merge_data;
  logic [1:0]   merge_beat;
  logic [4:0]   merge_set;
  logic [25:0]  merge_tag;
  logic [2:0]   merge_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= line_valid;
    end
  end

  clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (line_valid),
    .scan_en   (scan_en),
    .clk_gated (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_data   <= line_data;
    merge_beat   <= line_beat;
    merge_set    <= line_set;
    merge_tag    <= line_tag;
    merge_window <= line_window;
  end

  // SKID
  // Lines arrive in grant order, so beat 3 on the merge register moves the
  // arriving slot on.
  logic                   arrive_slot;
  logic [1:0][3:0]        skid_write;
  logic [1:0][3:0]        skid_clock;
  logic [1:0][3:0][127:0] skid_data;
  logic [1:0][4:0]        skid_set;
  logic [1:0][25:0]       skid_tag;
  logic [1:0][2:0]        skid_window;
  logic [1:0][3:0]        skid_present;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 4; k++) begin
        skid_write[j][k] = merge_valid & (arrive_slot == 1'(j)) & (merge_beat == 2'(k));
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_slot
    for (genvar k = 0; k < 4; k++) begin : g_beat
      clock_gate u_gate (
        .clk       (clk),
        .enable    (skid_write[j][k]),
        .scan_en   (scan_en),
        .clk_gated (skid_clock[j][k])
      );

      logic [127:0] beat_data;

      always_ff @(posedge skid_clock[j][k]) begin
        beat_data <= merge_data;
      end

      assign skid_data[j][k] = beat_data;
    end

    logic [4:0]  header_set;
    logic [25:0] header_tag;
    logic [2:0]  header_window;

    always_ff @(posedge skid_clock[j][0]) begin
      header_set    <= merge_set;
      header_tag    <= merge_tag;
      header_window <= merge_window;
    end

    assign skid_set[j]    = header_set;
    assign skid_tag[j]    = header_tag;
    assign skid_window[j] = header_window;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_slot <= 1'b0;
    end else if (merge_valid & (merge_beat == 2'd3)) begin
      arrive_slot <= ~arrive_slot;
    end
  end

  // EGRESS STATE
  // The next beat comes from its slot, or straight from the merge register
  // when it is there, so that a line meets no wait in the skid.
  logic       out_slot;
  logic [1:0] next_beat;
  logic       load;
  logic       merge_hit;
  logic       skid_hit;
  logic       beat_ready;
  logic       advance;
  logic       line_done;

  assign load       = !out_valid | out_ready;
  assign skid_hit   = skid_present[out_slot][next_beat];
  assign merge_hit  = merge_valid & (arrive_slot == out_slot) & (merge_beat == next_beat);
  assign beat_ready = skid_hit | merge_hit;
  assign advance    = load & beat_ready;
  assign line_done  = advance & (next_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_slot     <= 1'b0;
      next_beat    <= 2'd0;
      slot_busy    <= 2'b00;
      skid_present <= '0;
    end else begin
      if (advance) begin
        next_beat <= next_beat + 2'd1;
      end
      if (line_done) begin
        out_slot <= ~out_slot;
      end
      for (int j = 0; j < 2; j++) begin
        if (line_done & (out_slot == 1'(j))) begin
          slot_busy[j]    <= 1'b0;
          skid_present[j] <= 4'b0000;
        end else begin
          if (grant & (grant_slot == 1'(j))) begin
            slot_busy[j] <= 1'b1;
          end
          skid_present[j] <= skid_present[j] | skid_write[j];
        end
      end
    end
  end

  // ADDRESS REBUILD
  logic [4:0]  start_set;
  logic [25:0] start_tag;
  logic [2:0]  start_window;
  logic [7:0]  start_index;
  logic [7:0]  start_low;
  logic [57:0] start_addr;

  assign start_set    = skid_present[out_slot][0] ? skid_set[out_slot] : merge_set;
  assign start_tag    = skid_present[out_slot][0] ? skid_tag[out_slot] : merge_tag;
  assign start_window = skid_present[out_slot][0] ? skid_window[out_slot] : merge_window;
  assign start_index  = {start_set, HALF, slot_slice[out_slot]};

  // The hash is undone by folding the tag bytes back into the index.
  assign start_low  = start_index ^ start_tag[7:0] ^ start_tag[15:8] ^ start_tag[23:16] ^ {6'b0, start_tag[25:24]};
  assign start_addr = window_base[start_window] + {24'b0, start_tag, start_low};

  // EGRESS OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!stop_n | !rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= beat_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat   <= 2'd0;
      out_window <= 3'd0;
    end else if (advance) begin
      out_beat <= next_beat;
      if (next_beat == 2'd0) begin
        out_window <= start_window;
      end
    end
  end

  // The ready input arrives late from its pin, so it only opens the clock
  // gates of the output register and the data is chosen without it.
  logic         data_clock;
  logic         addr_clock;
  logic [127:0] next_data;

  assign next_data = skid_hit ? skid_data[out_slot][next_beat] : merge_data;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .clk_gated (data_clock)
  );

  clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (advance & (next_beat == 2'd0)),
    .scan_en   (scan_en),
    .clk_gated (addr_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= next_data;
  end

  always_ff @(posedge addr_clock) begin
    out_addr <= start_addr;
  end

  // WINDOW OCCUPANCY
  // A granted line counts in its slice's output queue until its beat 3 has
  // left the slice, and here from its beat 0 on the merge register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_busy <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        logic held;
        held = (out_valid & (out_window == 3'(w))) | (merge_valid & (merge_window == 3'(w)));
        for (int j = 0; j < 2; j++) begin
          held = held | (skid_present[j][0] & (skid_window[j] == 3'(w)));
        end
        window_busy[w] <= held;
      end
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
  // Beats arrive as whole lines, beats 0 to 3 on consecutive cycles, each
  // into a free place of a slot that a grant holds.
  a_beat_order: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
    !merge_valid | ($past(merge_valid) & ($past(merge_beat) != 2'd3) ? (merge_beat == $past(merge_beat) + 2'd1) : (merge_beat == 2'd0)));
  a_beat_slot: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !merge_valid | slot_busy[arrive_slot]);
  a_beat_room: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(|(skid_write & skid_present)));

  // Each slice asks for two lines at most.
  for (genvar i = 0; i < 4; i++) begin : g_check
    a_pending: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) pending[i] != 2'd3);
  end

endmodule
