// Egress merge of the reduced lines of four slices onto one egress port.
module mre_egress #(
  parameter logic HALF = 1'b0  // slices 4 to 7 when set
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stop_n,
  input  logic             scan_en,

  // BASE WRITE BUS
  input  logic             write_valid,
  input  logic [2:0]       write_window,
  input  logic             write_high,      // base bits 57:32 rather than 31:0
  input  logic [31:0]      write_data,

  // SLICE OUTPUTS
  input  logic [3:0]        line_valid,
  input  logic [3:0][127:0] line_data,
  input  logic [3:0][1:0]   line_beat,
  input  logic [3:0][4:0]   line_set,
  input  logic [3:0][25:0]  line_tag,
  input  logic [3:0][2:0]   line_window,
  output logic [3:0]        line_credit,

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base <= '0;
    end else if (write_valid & !write_high) begin
      window_base[write_window][31:0] <= write_data;
    end else if (write_valid & write_high) begin
      window_base[write_window][57:32] <= write_data[25:0];
    end
  end

  // MERGE BUFFERS
  logic [3:0][3:0]        buffer_write;
  logic [3:0][3:0]        buffer_clock;
  logic [3:0][3:0][127:0] buffer_data;
  logic [3:0][4:0]        buffer_set;
  logic [3:0][25:0]       buffer_tag;
  logic [3:0][2:0]        buffer_window;
  logic [3:0][3:0]        buffer_present;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        buffer_write[i][k] = line_valid[i] & (line_beat[i] == 2'(k));
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_beat
      clock_gate u_gate (
        .clk       (clk),
        .enable    (buffer_write[i][k]),
        .scan_en   (scan_en),
        .clk_gated (buffer_clock[i][k])
      );

      logic [127:0] beat_data;

      always_ff @(posedge buffer_clock[i][k]) begin
        beat_data <= line_data[i];
      end

      assign buffer_data[i][k] = beat_data;
    end

    logic [4:0]  header_set;
    logic [25:0] header_tag;
    logic [2:0]  header_window;

    always_ff @(posedge buffer_clock[i][0]) begin
      header_set    <= line_set[i];
      header_tag    <= line_tag[i];
      header_window <= line_window[i];
    end

    assign buffer_set[i]    = header_set;
    assign buffer_tag[i]    = header_tag;
    assign buffer_window[i] = header_window;
  end

  // MERGE STATE
  logic       load;
  logic       active;
  logic [1:0] current;
  logic [1:0] next_beat;
  logic [1:0] priority_slice;
  logic       start_found;
  logic [1:0] start_slice;
  logic       beat_ready;
  logic       line_done;

  assign load       = !out_valid | out_ready;
  assign beat_ready = buffer_present[current][next_beat];
  assign line_done  = load & active & beat_ready & (next_beat == 2'd3);

  always_comb begin
    logic [1:0] candidate;
    start_found = 1'b0;
    start_slice = 2'd0;
    for (int i = 0; i < 4; i++) begin
      candidate = priority_slice + 2'(i);
      if (!start_found & buffer_present[candidate][0]) begin
        start_found = 1'b1;
        start_slice = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_present <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (line_done & (current == 2'(i))) begin
          buffer_present[i] <= 4'b0000;
        end else begin
          buffer_present[i] <= buffer_present[i] | buffer_write[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_credit <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        line_credit[i] <= line_done & (current == 2'(i));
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

  assign start_set    = buffer_set[start_slice];
  assign start_tag    = buffer_tag[start_slice];
  assign start_window = buffer_window[start_slice];
  assign start_index  = {start_set, HALF, start_slice};

  // The hash is undone by folding the tag bytes back into the index.
  assign start_low  = start_index ^ start_tag[7:0] ^ start_tag[15:8] ^ start_tag[23:16] ^ {6'b0, start_tag[25:24]};
  assign start_addr = window_base[start_window] + {24'b0, start_tag, start_low};

  // EGRESS OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!stop_n | !rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= active ? beat_ready : start_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      current        <= 2'd0;
      next_beat      <= 2'd0;
      priority_slice <= 2'd0;
    end else if (load) begin
      if (active) begin
        if (beat_ready) begin
          active    <= next_beat != 2'd3;
          next_beat <= next_beat + 2'd1;
        end
      end else begin
        if (start_found) begin
          active         <= 1'b1;
          current        <= start_slice;
          next_beat      <= 2'd1;
          priority_slice <= start_slice + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat   <= 2'd0;
      out_window <= 3'd0;
    end else if (load & active & beat_ready) begin
      out_beat <= next_beat;
    end else if (load & !active & start_found) begin
      out_beat   <= 2'd0;
      out_window <= start_window;
    end
  end

  // The ready input arrives late from its pin, so it only opens the clock
  // gates of the output register and the data is chosen without it.
  logic         advance;
  logic         data_clock;
  logic         addr_clock;
  logic [127:0] next_data;

  assign advance   = active ? beat_ready : start_found;
  assign next_data = active ? buffer_data[current][next_beat] : buffer_data[start_slice][0];

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load & advance),
    .scan_en   (scan_en),
    .clk_gated (data_clock)
  );

  clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (load & !active & start_found),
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_busy <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        logic held;
        held = out_valid & (out_window == 3'(w));
        for (int i = 0; i < 4; i++) begin
          held = held | (buffer_present[i][0] & (buffer_window[i] == 3'(w)));
        end
        window_busy[w] <= held;
      end
    end
  end

endmodule
