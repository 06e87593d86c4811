// Beat control from the operand stage to the write stage.
module mre_beat_pipe
  import mre_slice_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // CYCLE 6
  input  logic       s6_valid,
  input  sector_t    s6_sector,
  input  logic       commit,
  input  logic       commit_write,
  input  logic       commit_out,

  // CYCLES 7 TO 11
  output logic [4:0] stage_valid,    // cycles 6 to 10
  output logic       write10,
  output sector_t    sector10,
  output logic       write11,
  output logic       out11,
  output sector_t    sector11
);

  logic [10:7] valid;
  logic [11:7] write;
  logic [11:7] out;
  sector_t     sector [11:7];

  // A line's beats enter on consecutive cycles, so when beat 3 commits in
  // cycle 6, beats 2 to 0 are exactly those in cycles 7 to 9.
  logic mark_write;
  logic mark_out;

  assign mark_write = commit && commit_write;
  assign mark_out   = commit && commit_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      write <= '0;
      out   <= '0;
    end else begin
      valid <= {valid[9:7], s6_valid};
      write <= {write[10], write[9:7] | {3{mark_write}}, mark_write};
      out   <= {out[10], out[9:7] | {3{mark_out}}, mark_out};
    end
  end

  always_ff @(posedge clk) begin
    sector[7] <= s6_sector;
    for (int i = 8; i <= 11; i++) begin
      sector[i] <= sector[i-1];
    end
  end

  assign stage_valid = {valid, s6_valid};
  assign write10     = write[10];
  assign sector10    = sector[10];
  assign write11     = write[11];
  assign out11       = out[11];
  assign sector11    = sector[11];

endmodule
