// Two 4:1 link multiplexers placed under one slice, from the broadcast buses to its links.
module mre_link_mux (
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

  // LINKS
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

  // SELECTS
  // The arbiter's select registers change with the launch registers, so a
  // select always picks the beat that its bus carries in the same cycle. The
  // slice takes the link straight into its input queue registers at its pins.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      link_valid[l]  = select_valid[l] & bus_valid[select_port[l]];
      link_data[l]   = bus_data[select_port[l]];
      link_beat[l]   = bus_beat[select_port[l]];
      link_abort[l]  = bus_abort[select_port[l]];
      link_source[l] = bus_source[select_port[l]];
      link_txid[l]   = bus_txid[select_port[l]];
      link_window[l] = bus_window[select_port[l]];
      link_set[l]    = bus_set[select_port[l]];
      link_tag[l]    = bus_tag[select_port[l]];
      link_mask[l]   = bus_mask[select_port[l]];
      link_port[l]   = select_port[l];
    end
  end

endmodule
