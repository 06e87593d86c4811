// Same-sector check and operand select for the adder lanes.
module mre_hazard
  import mre_slice_pkg::*;
(
  input  logic         clk,

  // COMPARE, CYCLE 6
  input  logic         line_hit,
  input  sector_t      sector,
  input  logic         write10,
  input  sector_t      sector10,
  input  logic         write11,
  input  sector_t      sector11,
  input  logic [1:0]   buffer_valid   [2],
  input  logic         buffer_older   [2],
  input  logic [7:0]   buffer_address [2][2],

  // OPERAND MUX, CYCLE 7
  input  logic [255:0] read_data   [2],
  input  logic [255:0] stage_data,
  input  logic [255:0] buffer_data [2][2],
  output logic [255:0] operand
);

  // COMPARE
  // The sums that the mux can pick in the next cycle are located from the
  // state of this cycle. A matching write now in cycle 11 collides with this
  // read of its bank, so it goes into the free buffer slot and nothing drains.
  logic       bank;
  logic [7:0] address;
  logic       match10;
  logic       match11;
  logic [1:0] match_slot;
  logic       push_slot;
  logic       newer;
  logic [1:0] pick_slot;

  assign bank    = sector.beat[0];
  assign address = {sector.way, sector.set, sector.beat[1]};
  assign match10 = write10 && sector10 == sector;
  assign match11 = write11 && sector11 == sector;

  assign push_slot = buffer_valid[bank][0];
  assign newer     = !buffer_older[bank];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign match_slot[s] = buffer_valid[bank][s] && buffer_address[bank][s] == address;
    assign pick_slot[s]  = match11 ? push_slot == s : match_slot[s] && (!match_slot[!s] || newer == s);
  end

  // SELECT REGISTER
  logic       select_zero;
  logic       select_stage;
  logic [1:0] select_slot;
  logic       select_sram;
  logic       operand_bank;

  always_ff @(posedge clk) begin
    select_zero  <= !line_hit;
    select_stage <= line_hit && match10;
    select_slot  <= {2{line_hit && !match10}} & pick_slot;
    select_sram  <= line_hit && !match10 && !(|pick_slot);
    operand_bank <= bank;
  end

  // OPERAND MUX
  // Every lane of an entry's first contribution adds to -0.
  logic [255:0] negative_zero;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign negative_zero[32*l +: 32] = 32'h8000_0000;
  end

  assign operand = ({256{select_zero}}    & negative_zero) |
                   ({256{select_stage}}   & stage_data) |
                   ({256{select_slot[0]}} & buffer_data[operand_bank][0]) |
                   ({256{select_slot[1]}} & buffer_data[operand_bank][1]) |
                   ({256{select_sram}}    & read_data[operand_bank]);

endmodule
