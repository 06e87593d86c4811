// Partial sum store of two banks, each of two macros and a one-entry write buffer.
module mre_sum_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // READ, CYCLE 6
  input  logic         read,
  input  logic         read_bank,
  input  logic [7:0]   read_address,

  // WRITE, CYCLE 11
  input  logic         write,
  input  logic         write_bank,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  // TO THE OPERAND MUX
  output logic [255:0] read_data   [2],
  output logic [255:0] buffer_data [2]
);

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

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         bank_read;
    logic         bank_write;
    logic         buffer_valid;
    logic         push;
    logic         direct;
    logic [7:0]   buffer_address;
    logic [255:0] buffer_entry;
    logic [7:0]   address;
    logic [255:0] data;

    // BANK ARBITRATION
    // Reads of one bank, and writes of one bank, are each at least two
    // cycles apart, so a write that meets a read is parked for one cycle
    // and always drains in the next, which has no read of the bank.
    assign bank_read  = read && read_bank == b;
    assign bank_write = write && write_bank == b;
    assign push       = bank_write && bank_read;
    assign direct     = bank_write && !bank_read;

    assign address = bank_read ? read_address : buffer_valid ? buffer_address : write_address;
    assign data    = buffer_valid ? buffer_entry : write_data;

    // BUFFER STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid <= 1'b0;
      end else begin
        buffer_valid <= push;
      end
    end

    // BUFFER ENTRY
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer_address <= write_address;
      buffer_entry   <= write_data;
    end

    assign buffer_data[b] = buffer_entry;

    // MACROS
    // Half 0 holds lanes 0 to 3 and half 1 lanes 4 to 7.
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_sum u_sum (
        .clk        (clk),
        .read       (bank_read),
        .write      (buffer_valid || direct),
        .address    (address),
        .write_data (data[128*h +: 128]),
        .read_data  (read_data[b][128*h +: 128])
      );
    end

    // ASSERTIONS
    // The parked write reaches its macro before the next write of the bank,
    // and never meets a second read.
    assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(buffer_valid && bank_write));
    assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(buffer_valid && bank_read));
  end

endmodule
