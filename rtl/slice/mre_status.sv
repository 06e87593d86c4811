// Status return to the credit tracker, with its four credits.
module mre_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LINE EVENTS
  input  logic         line_start,
  input  logic         squash,
  input  logic         abort_line,
  input  logic         decided,
  input  logic         retry,
  input  logic [1:0]   port,
  input  logic [3:0]   source,
  input  logic [3:0]   txid,
  input  logic [2:0]   window,
  output logic         token_ready,

  // STATUS PORT
  input  logic         st_credit,
  output logic         st_valid,
  output logic [1:0]   st_port,
  output logic [3:0]   st_source,
  output logic [3:0]   st_txid,
  output logic         st_retry,
  output logic [2:0]   st_window
);

  // TOKENS
  // A line takes a token when it starts, so that its status always finds a
  // credit. A squashed or aborted line gives its token back.
  logic [2:0] tokens;

  assign token_ready = tokens != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= 3'd4;
    end else begin
      tokens <= tokens - {2'b0, line_start} + {2'b0, squash} + {2'b0, abort_line} + {2'b0, st_credit};
    end
  end

  // STATUS REGISTERS
  logic status_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= decided;
    end
  end

  clock_gate u_status_gate (
    .clk       (clk),
    .enable    (decided),
    .scan_en   (scan_en),
    .clk_gated (status_clk)
  );

  always_ff @(posedge status_clk) begin
    st_port   <= port;
    st_source <= source;
    st_txid   <= txid;
    st_retry  <= retry;
    st_window <= window;
  end

  // ASSERTION ENABLE
  // From a random start the reset can read high for a few cycles before the
  // pin's low level reaches it. The checks therefore start only after the
  // reset has been high for sixteen cycles, longer than the reset pipeline.
  // Nothing but the checks reads these registers.
  logic [15:0] reset_history;
  logic        checks_on;
  logic        reset_unseen;   // 1 until a reset was seen, so an all-ones start keeps the checks off

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[14:0], rst_n};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_unseen <= 1'b0;
    end
  end

  assign checks_on = rst_n & (&reset_history) & !reset_unseen;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1) tokens <= 3'd4);

endmodule
