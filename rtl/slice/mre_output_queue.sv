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
  input  logic         so_credit,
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
  logic         credit;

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
  // A line may start while its beats are still coming from the rounding
  // stage, because they come on consecutive cycles and the sender follows.
  logic       start;
  logic       send;
  logic [1:0] beat;
  logic       bypass;

  assign full   = &reserved;
  assign start  = !sending && credit && reserved[head] && (written[head][0] || (write && writer == head && write_beat == 2'd0));
  assign send   = start || sending;
  assign beat   = sending ? send_beat : 2'd0;
  assign bypass = write && writer == head && write_beat == beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail      <= 1'b0;
      writer    <= 1'b0;
      head      <= 1'b0;
      reserved  <= 2'b0;
      written   <= '{default: 4'b0};
      sending   <= 1'b0;
      send_beat <= 2'd0;
      credit    <= 1'b1;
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
      credit    <= (credit && !start) || so_credit;
      so_valid  <= send;
    end
  end

  // OUTPUT REGISTERS
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .clk_gated (output_clk)
  );

  always_ff @(posedge output_clk) begin
    so_data   <= bypass ? write_data : data[head][beat];
    so_beat   <= beat;
    so_set    <= set[head];
    so_tag    <= tag[head];
    so_window <= window[head];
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
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !sending || written[head][send_beat] || bypass);
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(reserve && full));

endmodule
