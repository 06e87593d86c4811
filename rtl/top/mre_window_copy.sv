// Copy of the window table for a pair of ingress units, loaded over the register write bus.
module mre_window_copy (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // REGISTER WRITE BUS
  input  logic             write_valid,
  input  logic [2:0]       write_window,
  input  logic [1:0]       write_field,     // 0 base, 1 limit, 2 mask
  input  logic             write_high,      // upper word of the base or limit
  input  logic [31:0]      write_data,

  // WINDOWS, TO THE INGRESS UNITS
  output logic [7:0][57:0] window_base,
  output logic [7:0][58:0] window_limit,
  output logic [7:0][15:0] window_mask
);

  // Each word of the table has its own clock gate, since it is written only
  // by its own bus word. Reset opens every gate.
  for (genvar w = 0; w < 8; w++) begin : g_window
    logic       selected;
    logic [4:0] word_write;   // base low, base high, limit low, limit high, mask
    logic [4:0] word_clock;

    assign selected      = write_valid & (write_window == 3'(w));
    assign word_write[0] = selected & (write_field == 2'd0) & !write_high;
    assign word_write[1] = selected & (write_field == 2'd0) & write_high;
    assign word_write[2] = selected & (write_field == 2'd1) & !write_high;
    assign word_write[3] = selected & (write_field == 2'd1) & write_high;
    assign word_write[4] = selected & (write_field == 2'd2);

    for (genvar i = 0; i < 5; i++) begin : g_word
      clock_gate u_gate (
        .clk       (clk),
        .enable    (word_write[i] | !rst_n),
        .scan_en   (scan_en),
        .clk_gated (word_clock[i])
      );
    end

    logic [31:0] base_low;
    logic [25:0] base_high;
    logic [31:0] limit_low;
    logic [26:0] limit_high;
    logic [15:0] mask;

    always_ff @(posedge word_clock[0]) begin
      if (!rst_n) begin
        base_low <= 32'd0;
      end else begin
        base_low <= write_data;
      end
    end

    always_ff @(posedge word_clock[1]) begin
      if (!rst_n) begin
        base_high <= 26'd0;
      end else begin
        base_high <= write_data[25:0];
      end
    end

    always_ff @(posedge word_clock[2]) begin
      if (!rst_n) begin
        limit_low <= 32'd0;
      end else begin
        limit_low <= write_data;
      end
    end

    always_ff @(posedge word_clock[3]) begin
      if (!rst_n) begin
        limit_high <= 27'd0;
      end else begin
        limit_high <= write_data[26:0];
      end
    end

    always_ff @(posedge word_clock[4]) begin
      if (!rst_n) begin
        mask <= 16'd0;
      end else begin
        mask <= write_data[15:0];
      end
    end

    assign window_base[w]  = {base_high, base_low};
    assign window_limit[w] = {limit_high, limit_low};
    assign window_mask[w]  = mask;
  end

endmodule
