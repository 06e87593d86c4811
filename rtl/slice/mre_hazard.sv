// Same-sector check and operand select for the adder lanes.
module mre_hazard
  import mre_slice_pkg::*;
(
  input  logic         clk,

  // COMPARE, CYCLE 6
  input  logic         line_hit,
  input  logic [3:0]   line_ways,      // one-hot way of a hit
  input  logic [4:0]   set,
  input  logic [1:0]   beat,
  input  logic         write10,
  input  sector_t      sector10,
  input  logic         write11,
  input  sector_t      sector11,

  // OPERAND MUX, CYCLE 7
  input  logic [255:0] read_data   [2],
  input  logic [255:0] stage_data,
  input  logic [255:0] buffer_data [2],
  output logic [255:0] operand
);

  // COMPARE
  // The way is compared one-hot, straight from the tag match, to keep the
  // way encoder off this path. A matching write now in cycle 11 meets this
  // read of its bank, so it is parked in the write buffer, where the mux
  // finds it in the next cycle. The buffer is never full while its bank is
  // read, so it needs no compare of its own.
  logic [3:0] ways10;
  logic [3:0] ways11;
  logic       match10;
  logic       match11;

  assign ways10  = 4'b1 << sector10.way;
  assign ways11  = 4'b1 << sector11.way;
  assign match10 = write10 && sector10.set == set && sector10.beat == beat && (|(line_ways & ways10));
  assign match11 = write11 && sector11.set == set && sector11.beat == beat && (|(line_ways & ways11));

  // SELECT REGISTER
  logic select_zero;
  logic select_stage;
  logic select_buffer;
  logic select_sram;
  logic operand_bank;

  always_ff @(posedge clk) begin
    select_zero   <= !line_hit;
    select_stage  <= line_hit && match10;
    select_buffer <= line_hit && !match10 && match11;
    select_sram   <= line_hit && !match10 && !match11;
    operand_bank  <= beat[0];
  end

  // OPERAND MUX
  // Every lane of an entry's first contribution adds to -0.
  logic [255:0] negative_zero;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign negative_zero[32*l +: 32] = 32'h8000_0000;
  end

  assign operand = ({256{select_zero}}   & negative_zero) |
                   ({256{select_stage}}  & stage_data) |
                   ({256{select_buffer}} & buffer_data[operand_bank]) |
                   ({256{select_sram}}   & read_data[operand_bank]);

endmodule
