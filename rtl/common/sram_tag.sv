// Wrapper for one 32x46 tag macro.
module sram_tag (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  // The macro is enabled only on an access. Read data is valid in the cycle
  // after a read and nowhere else.
  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
