// Two 4:1 link multiplexers and link registers placed under one slice.
module mre_link_mux (
  input  logic                  clk,
  input  logic                  rst_n,

  // BROADCAST BUSES
  input  logic [3:0]            bus_valid,
  input  logic [3:0][127:0]     bus_data,
  input  logic [3:0][1:0]       bus_beat,
  input  logic [3:0]            bus_abort,
  input  logic [3:0][3:0]       bus_source,
  input  logic [3:0][3:0]       bus_txid,
  input  logic [3:0][2:0]       bus_window,
  input  logic [3:0][4:0]       bus_set,
  input  logic [3:0][25:0]      bus_tag,
  input  logic [3:0][15:0]      bus_mask,

  // SELECTS
  input  logic [1:0]            select_valid,
  input  logic [1:0][1:0]       select_port,

  // LINK REGISTERS
  output logic [1:0]            link_valid,
  output logic [1:0][127:0]     link_data,
  output logic [1:0][1:0]       link_beat,
  output logic [1:0]            link_abort,
  output logic [1:0][3:0]       link_source,
  output logic [1:0][3:0]       link_txid,
  output logic [1:0][2:0]       link_window,
  output logic [1:0][4:0]       link_set,
  output logic [1:0][25:0]      link_tag,
  output logic [1:0][15:0]      link_mask,
  output logic [1:0][1:0]       link_port
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        link_valid[l] <= select_valid[l] & bus_valid[select_port[l]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      link_data[l]   <= bus_data[select_port[l]];
      link_beat[l]   <= bus_beat[select_port[l]];
      link_abort[l]  <= bus_abort[select_port[l]];
      link_source[l] <= bus_source[select_port[l]];
      link_txid[l]   <= bus_txid[select_port[l]];
      link_window[l] <= bus_window[select_port[l]];
      link_set[l]    <= bus_set[select_port[l]];
      link_tag[l]    <= bus_tag[select_port[l]];
      link_mask[l]   <= bus_mask[select_port[l]];
      link_port[l]   <= select_port[l];
    end
  end

endmodule
