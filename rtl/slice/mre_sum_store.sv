// Partial sum store of two banks, each of two macros and a write buffer.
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

  // TO THE HAZARD UNIT
  output logic [255:0] read_data      [2],
  output logic [1:0]   buffer_valid   [2],
  output logic         buffer_older   [2],
  output logic [7:0]   buffer_address [2][2],
  output logic [255:0] buffer_data    [2][2]
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic       drain;
    logic       direct;
    logic       push;
    logic       drain_slot;
    logic       push_slot;
    logic [7:0] address;
    logic [255:0] data;

    // BANK ARBITRATION
    // A read always takes the bank. Writes drain from the buffer oldest
    // first, and a new write goes straight to the macro only when the buffer
    // is empty, so writes to one sector land in order.
    assign bank_read  = read && read_bank == b;
    assign bank_write = write && write_bank == b;
    assign drain      = !bank_read && (|buffer_valid[b]);
    assign direct     = !bank_read && !(|buffer_valid[b]) && bank_write;
    assign push       = bank_write && (bank_read || (|buffer_valid[b]));
    assign drain_slot = (&buffer_valid[b]) ? buffer_older[b] : buffer_valid[b][1];
    assign push_slot  = !buffer_valid[b][0] ? 1'b0 : !buffer_valid[b][1] ? 1'b1 : drain_slot;

    assign address = bank_read ? read_address : drain ? buffer_address[b][drain_slot] : write_address;
    assign data    = drain ? buffer_data[b][drain_slot] : write_data;

    // BUFFER STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[b] <= 2'b0;
        buffer_older[b] <= 1'b0;
      end else begin
        for (int s = 0; s < 2; s++) begin
          buffer_valid[b][s] <= (buffer_valid[b][s] && !(drain && drain_slot == 1'(s))) || (push && push_slot == 1'(s));
        end
        if (push) begin
          buffer_older[b] <= !push_slot;
        end
      end
    end

    // BUFFER ENTRIES
    for (genvar s = 0; s < 2; s++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (push && push_slot == s),
        .scan_en   (scan_en),
        .clk_gated (entry_clk)
      );

      logic [7:0]   address_entry;
      logic [255:0] data_entry;

      always_ff @(posedge entry_clk) begin
        address_entry <= write_address;
        data_entry    <= write_data;
      end

      assign buffer_address[b][s] = address_entry;
      assign buffer_data[b][s]    = data_entry;
    end

    // MACROS
    // Half 0 holds lanes 0 to 3 and half 1 lanes 4 to 7.
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_sum u_sum (
        .clk        (clk),
        .read       (bank_read),
        .write      (drain || direct),
        .address    (address),
        .write_data (data[128*h +: 128]),
        .read_data  (read_data[b][128*h +: 128])
      );
    end

    // ASSERTIONS
    assert property (@(posedge clk) disable iff (!rst_n) !push || !(&buffer_valid[b]) || drain);
  end

endmodule
