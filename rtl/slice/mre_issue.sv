// Line issue from the two input queues into the lookup pipeline.
module mre_issue
  import mre_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // QUEUE HEADS
  input  logic [3:0]   q0_present,
  input  logic         q0_abort,
  input  line_header_t q0_header,
  input  logic [127:0] q0_data,
  input  logic [3:0]   q1_present,
  input  logic         q1_abort,
  input  line_header_t q1_header,
  input  logic [127:0] q1_data,
  output logic [1:0]   read_beat,
  output logic         q0_pop,
  output logic         q1_pop,

  // CONTROL
  input  logic         hold,           // no new line during a sweep or clear
  input  logic         token_ready,    // room for one more status
  output logic         line_start,
  output logic         squash,
  output logic         idle,

  // TAG READ, CYCLE 5
  output logic         tag_read,
  output logic [4:0]   tag_read_set,

  // LOOKUP STAGE REGISTERS, CYCLE 6
  output logic         s6_valid,
  output logic         s6_abort,
  output logic [1:0]   s6_beat,
  output line_header_t s6_header,
  output logic [127:0] s6_data
);

  logic       active;
  logic       line_queue;
  logic [1:0] next_beat;
  logic       last_queue;
  logic [1:0] squashed;

  // LINE SELECTION
  // A line that was squashed once goes again only when all four beats are
  // in its queue, so it cannot be squashed twice.
  logic [1:0] ready;
  logic       pick;
  logic       have_beat;
  logic       issue;
  logic       queue;

  assign ready[0] = q0_present[0] && (!squashed[0] || (&q0_present));
  assign ready[1] = q1_present[0] && (!squashed[1] || (&q1_present));

  assign pick = ready[!last_queue] ? !last_queue : last_queue;

  assign line_start = !active && !hold && token_ready && (|ready);
  assign have_beat  = line_queue ? q1_present[next_beat] : q0_present[next_beat];

  // Beats of a line enter on consecutive cycles. A beat that has not arrived
  // in time squashes the line: it stays queued and its beats in the pipeline
  // never commit.
  assign squash = active && !have_beat;
  assign issue  = line_start || (active && have_beat);
  assign queue  = active ? line_queue : pick;

  assign read_beat = active ? next_beat : 2'd0;
  assign q0_pop    = issue && read_beat == 2'd3 && !queue;
  assign q1_pop    = issue && read_beat == 2'd3 && queue;
  assign idle      = !active;

  assign tag_read     = line_start;
  assign tag_read_set = pick ? q1_header.set : q0_header.set;

  // ISSUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      line_queue <= 1'b0;
      next_beat  <= 2'd0;
      last_queue <= 1'b1;
      squashed   <= 2'b0;
    end else begin
      if (line_start) begin
        active     <= 1'b1;
        line_queue <= pick;
        last_queue <= pick;
        next_beat  <= 2'd1;
      end else if (active && have_beat) begin
        active    <= next_beat != 2'd3;
        next_beat <= next_beat + 2'd1;
      end else if (squash) begin
        active <= 1'b0;
      end
      if (squash) begin
        squashed[line_queue] <= 1'b1;
      end
      if (q0_pop) begin
        squashed[0] <= 1'b0;
      end
      if (q1_pop) begin
        squashed[1] <= 1'b0;
      end
    end
  end

  // LOOKUP STAGE
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= issue;
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .clk_gated (data_clk)
  );

  always_ff @(posedge data_clk) begin
    s6_beat   <= read_beat;
    s6_abort  <= queue ? q1_abort : q0_abort;
    s6_header <= queue ? q1_header : q0_header;
    s6_data   <= queue ? q1_data : q0_data;
  end

endmodule
