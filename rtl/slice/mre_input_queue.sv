// Input queue of two whole lines for one link.
module mre_input_queue
  import mre_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LINK
  input  logic         lk_valid,
  input  logic [127:0] lk_data,
  input  logic [1:0]   lk_beat,
  input  logic         lk_abort,
  input  line_header_t lk_header,
  output logic         lk_credit,

  // HEAD LINE
  input  logic [1:0]   read_beat,
  input  logic         pop,
  output logic [3:0]   head_present,
  output logic         head_abort,
  output line_header_t head_header,
  output logic [127:0] head_data
);

  logic         tail;
  logic         head;
  logic [3:0]   present [2];
  line_header_t header  [2];
  logic [127:0] data    [2][4];
  logic         abort   [2][4];

  // SLOT POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 1'b0;
      head <= 1'b0;
    end else begin
      if (lk_valid && lk_beat == 2'd3) begin
        tail <= ~tail;
      end
      if (pop) begin
        head <= ~head;
      end
    end
  end

  // PRESENT BITS
  for (genvar s = 0; s < 2; s++) begin : g_present
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        present[s] <= 4'b0;
      end else if (pop && head == s) begin
        present[s] <= 4'b0;
      end else if (lk_valid && tail == s) begin
        present[s][lk_beat] <= 1'b1;
      end
    end
  end

  // LINE STORAGE
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic header_clk;

    clock_gate u_header_gate (
      .clk       (clk),
      .enable    (lk_valid && tail == s && lk_beat == 2'd0),
      .scan_en   (scan_en),
      .clk_gated (header_clk)
    );

    line_header_t header_entry;

    always_ff @(posedge header_clk) begin
      header_entry <= lk_header;
    end

    assign header[s] = header_entry;

    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic beat_clk;

      clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (lk_valid && tail == s && lk_beat == b),
        .scan_en   (scan_en),
        .clk_gated (beat_clk)
      );

      logic [127:0] data_entry;
      logic         abort_entry;

      always_ff @(posedge beat_clk) begin
        data_entry  <= lk_data;
        abort_entry <= lk_abort;
      end

      assign data[s][b]  = data_entry;
      assign abort[s][b] = abort_entry;
    end
  end

  // HEAD READ
  assign head_present = present[head];
  assign head_header  = header[head];
  assign head_data    = data[head][read_beat];
  assign head_abort   = abort[head][read_beat];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_credit <= 1'b0;
    end else begin
      lk_credit <= pop;
    end
  end

endmodule
