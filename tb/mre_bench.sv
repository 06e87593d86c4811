package mre_bench;
  import mre_model::*;

  // ERRORS
  // Kept in a class: its methods are not inlined at each of the many call
  // sites, which keeps the simulator's build small.
  class bench_log;
    static int error_count = 0;

    static function void fail(input string message);
      error_count++;
      if (error_count <= 30)
        $display("ERROR %0.3f ns: %s", $realtime, message);
      if (error_count == 30)
        $display("ERROR later errors are counted, not printed");
    endfunction

    static function void note(input string message);
      $display("NOTE %0.3f ns: %s", $realtime, message);
    endfunction
  endclass

  function automatic void fail(input string message);
    bench_log::fail(message);
  endfunction

  function automatic void note(input string message);
    bench_log::note(message);
  endfunction

  // VALUES
  function automatic logic [15:0] exact_value(input int specials);
    /* verilator no_inline_task */
    int k;
    int msb;
    int exponent;
    logic [6:0] fraction;
    logic sign;
    int pick;
    pick = $urandom_range(999);
    sign = $urandom_range(1);
    if (specials != 0 && pick < 3)
      return 16'h7F80 | (sign << 15);
    if (specials != 0 && pick < 5)
      return 16'h7FC1;
    if (pick < 20)
      return {sign, 15'd0};
    if (pick < 30)
      return {sign, 8'd0, 7'($urandom_range(127, 1))};
    k = $urandom_range(255, 1);
    msb = 0;
    for (int i = 0; i < 8; i++)
      if (k >= (1 << i))
        msb = i;
    fraction = 7'((k << (7 - msb)) & 8'h7F);
    exponent = 127 + msb - $urandom_range(4);
    return {sign, exponent[7:0], fraction};
  endfunction

  function automatic logic [511:0] exact_line(input int specials);
    /* verilator no_inline_task */
    logic [511:0] line;
    for (int i = 0; i < 32; i++)
      line[16*i +: 16] = exact_value(specials);
    return line;
  endfunction

  function automatic logic [511:0] wide_line();
    /* verilator no_inline_task */
    logic [511:0] line;
    for (int i = 0; i < 32; i++)
      line[16*i +: 16] = {1'($urandom_range(1)), 8'($urandom_range(150, 104)), 7'($urandom_range(127))};
    return line;
  endfunction

  // LINE BUILDERS
  function automatic logic [511:0] lanes_line(input logic [15:0] lanes [32]);
    /* verilator no_inline_task */
    logic [511:0] line;
    for (int i = 0; i < 32; i++)
      line[16*i +: 16] = lanes[i];
    return line;
  endfunction

  function automatic logic [57:0] line_in(input logic [57:0] base, input int slice, input int set, input int tag);
    /* verilator no_inline_task */
    return base + {24'd0, offset_in(3'(slice), 5'(set), 26'(tag))};
  endfunction

  // REGISTER MAP
  function automatic logic [11:0] reg_addr(input int window, input int index);
    /* verilator no_inline_task */
    return 12'(window * 32 + index * 4);
  endfunction

endpackage
