// APB slave in clk_apb, reaching the register block through a four-phase handshake.
module mre_apb (
  input  logic        clk,
  input  logic        rst_n,

  // APB PINS
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // HANDSHAKE
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_ready
);

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic core_ready_seen;

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff u_core_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // TRANSFER
  logic setup;
  logic pending;
  logic issue;
  logic after_reset;

  // Until the bus has been idle once after an APB reset, a transfer is also
  // taken from its access phase. Its setup phase may have fallen in the
  // cycles in which the reset synchronizer still held the slave.
  assign setup = psel & (!penable | after_reset) & !pending & !pready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_reset <= 1'b1;
    end else if (!psel | setup) begin
      after_reset <= 1'b0;
    end
  end

  // A request is raised only while the acknowledge of the previous one is
  // low, which also holds off the first access after an APB reset until the
  // core side is idle.
  assign issue = (setup | pending) & core_ready_seen & !request & !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      if ((setup | pending) & !core_ready_seen) begin
        pending <= 1'b0;
        request <= 1'b0;
        pready  <= 1'b1;
        pslverr <= 1'b1;
        prdata  <= 32'd0;
      end else if (request & acknowledge_seen) begin
        pending <= 1'b0;
        request <= 1'b0;
        pready  <= 1'b1;
        pslverr <= response_error;
        prdata  <= response_data;
      end else begin
        pending <= pending | setup;
        request <= request | issue;
      end
    end
  end

  // The request fields hold while the request is high and carry no reset.
  always_ff @(posedge clk) begin
    if (issue) begin
      request_addr  <= paddr[11:2];
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

endmodule
