// Output queue of two reduced lines, reserved at the decision.
module mre_output_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RESERVATION, CYCLE 6
  input  logic         reserve,
  input  logic [4:0]   reserve_set,
  input  logic [25:0]  reserve_tag,
  input  logic [2:0]   reserve_window,
  output logic         full,
  output logic [1:0]   reserved,
  output logic [2:0]   window [2],

  // BEATS, CYCLE 11
  input  logic         write,
  input  logic [1:0]   write_beat,
  input  logic [127:0] write_data,

  // LINE OUTPUT
  output logic         so_req,
  input  logic         so_grant,
  output logic         so_valid,
  output logic [127:0] so_data,
  output logic [1:0]   so_beat,
  output logic [4:0]   so_set,
  output logic [25:0]  so_tag,
  output logic [2:0]   so_window
);

  logic         tail;
  logic         writer;
  logic         head;
  logic [3:0]   written [2];
  logic [4:0]   set     [2];
  logic [25:0]  tag     [2];
  logic [127:0] data    [2][4];
  logic         sending;
  logic [1:0]   send_beat;
  logic [1:0]   granted;

  // SLOT HEADERS
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic header_clk;

    clock_gate u_header_gate (
      .clk       (clk),
      .enable    (reserve && tail == s),
      .scan_en   (scan_en),
      .clk_gated (header_clk)
    );

    logic [4:0]  set_entry;
    logic [25:0] tag_entry;
    logic [2:0]  window_entry;

    always_ff @(posedge header_clk) begin
      set_entry    <= reserve_set;
      tag_entry    <= reserve_tag;
      window_entry <= reserve_window;
    end

    assign set[s]    = set_entry;
    assign tag[s]    = tag_entry;
    assign window[s] = window_entry;

    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic beat_clk;

      clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (write && writer == s && write_beat == b),
        .scan_en   (scan_en),
        .clk_gated (beat_clk)
      );

      logic [127:0] data_entry;

      always_ff @(posedge beat_clk) begin
        data_entry <= write_data;
      end

      assign data[s][b] = data_entry;
    end
  end

  // SENDER
  // The merge grants no earlier than the third cycle after the reservation,
  // when beat 0 is written and the rest follow a beat a cycle, so a granted
  // line never waits for its beats and needs no bypass.
  logic       start;
  logic       send;
  logic [1:0] beat;

  assign full  = &reserved;
  assign start = !sending && (so_grant || granted != 2'd0) && written[head][0];
  assign send  = start || sending;
  assign beat  = sending ? send_beat : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail      <= 1'b0;
      writer    <= 1'b0;
      head      <= 1'b0;
      reserved  <= 2'b0;
      written   <= '{default: 4'b0};
      sending   <= 1'b0;
      send_beat <= 2'd0;
      granted   <= 2'd0;
      so_req    <= 1'b0;
      so_valid  <= 1'b0;
    end else begin
      if (reserve) begin
        reserved[tail] <= 1'b1;
        tail           <= ~tail;
      end
      if (write) begin
        written[writer][write_beat] <= 1'b1;
        if (write_beat == 2'd3) begin
          writer <= ~writer;
        end
      end
      if (send && beat == 2'd3) begin
        reserved[head] <= 1'b0;
        written[head]  <= 4'b0;
        head           <= ~head;
      end
      sending   <= send && beat != 2'd3;
      send_beat <= beat + 2'd1;
      granted   <= granted + {1'b0, so_grant} - {1'b0, start};
      so_req    <= reserve;
      so_valid  <= send;
    end
  end

  // OUTPUT REGISTERS
  // Every output holds 0 while no beat is sent, because the top ORs a half's
  // four slices onto one bus. The late grant only clears the inputs.
  logic         output_send;
  logic         output_clk;
  logic [127:0] line_data;

  assign output_send = send && rst_n;
  assign line_data   = data[head][beat];

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_send || so_valid || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (output_clk)
  );

  always_ff @(posedge output_clk) begin
    so_data   <= {128{output_send}} & line_data;
    so_beat   <= {2{output_send}} & beat;
    so_set    <= {5{output_send}} & set[head];
    so_tag    <= {26{output_send}} & tag[head];
    so_window <= {3{output_send}} & window[head];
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

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !sending || written[head][send_beat]);
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(reserve && full));
  // A grant finds its line written, so the line leaves in the cycle the merge expects.
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1) sending || !(so_grant || granted != 2'd0) || written[head][0]);
  // No grant comes for a line that has not asked for one.
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
                   3'(granted) + 3'(sending) <= 3'(reserved[0]) + 3'(reserved[1]));

endmodule
