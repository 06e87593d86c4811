// Copy of the eight windows for the ingress units, loaded from the register write bus.
module mre_window_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [2:0]       write_window,
  input  logic [2:0]       write_field,
  input  logic [31:0]      write_data,
  output logic [7:0]       window_enable,
  output logic [7:0][57:0] window_base,
  output logic [7:0][58:0] window_limit,  // base plus size, one past the last line
  output logic [7:0][15:0] window_mask
);

  // FIELD CODES
  localparam logic [2:0] FieldBaseLow  = 3'd0;
  localparam logic [2:0] FieldBaseHigh = 3'd1;
  localparam logic [2:0] FieldSizeLow  = 3'd2;
  localparam logic [2:0] FieldSizeHigh = 3'd3;
  localparam logic [2:0] FieldMask     = 3'd4;
  localparam logic [2:0] FieldControl  = 3'd5;

  logic [7:0][33:0] window_size;

  // WRITE BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_enable <= '0;
      window_base   <= '0;
      window_size   <= '0;
      window_mask   <= '0;
    end else if (write_valid) begin
      case (write_field)
        FieldBaseLow:  window_base[write_window][31:0]  <= write_data;
        FieldBaseHigh: window_base[write_window][57:32] <= write_data[25:0];
        FieldSizeLow:  window_size[write_window][31:0]  <= write_data;
        FieldSizeHigh: window_size[write_window][33:32] <= write_data[1:0];
        FieldMask:     window_mask[write_window]        <= write_data[15:0];
        FieldControl:  window_enable[write_window]      <= write_data[0];
        default:       ;
      endcase
    end
  end

  // WINDOW LIMITS
  // The limit is registered so that the match compares against a stored value
  // instead of an adder. Base and size only change while the window is disabled,
  // and the enable arrives many cycles after them.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      window_limit[w] <= {1'b0, window_base[w]} + {25'b0, window_size[w]};
    end
  end

endmodule
