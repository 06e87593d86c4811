// Types shared by the units of the reduction slice.
package mre_slice_pkg;

  // Line header, as carried by every beat of a link
  typedef struct packed {
    logic [3:0]  source;
    logic [4:0]  set;
    logic [25:0] tag;
    logic [2:0]  window;
    logic [15:0] mask;
    logic [1:0]  port;
    logic [3:0]  txid;
  } line_header_t;

  // Tag SRAM word, one per way and set
  typedef struct packed {
    logic        valid;
    logic [2:0]  window;
    logic [25:0] tag;
    logic [15:0] bitmap;
  } tag_word_t;

  // Sum sector: way, set and beat of one 16-byte partial sum
  typedef struct packed {
    logic [1:0] way;
    logic [4:0] set;
    logic [1:0] beat;
  } sector_t;

endpackage
