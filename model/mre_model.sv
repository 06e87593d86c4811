package mre_model;

  // STATUS CODES
  localparam logic [1:0] STATUS_ABSORBED = 2'd0;
  localparam logic [1:0] STATUS_RETRY    = 2'd1;
  localparam logic [1:0] STATUS_ERROR    = 2'd2;
  localparam logic [1:0] STATUS_INIT     = 2'd3;

  localparam logic [31:0] FP32_NAN    = 32'h7FC0_0000;
  localparam logic [31:0] FP32_MINUS0 = 32'h8000_0000;
  localparam logic [15:0] BF16_NAN    = 16'h7FC0;

  localparam int CREDITS     = 8;
  localparam int WINDOWS     = 8;
  localparam int WAYS        = 4;
  localparam int ID_VALUE    = 32'h4D52_4501;

  // WINDOW CONFIGURATION
  typedef struct packed {
    logic        enable;
    logic [57:0] base;
    logic [33:0] size;
    logic [15:0] mask;
  } window_t;

  typedef struct packed {
    logic [2:0]  slice;
    logic [4:0]  set;
    logic [25:0] tag;
  } place_t;

  // BF16 TO FP32
  function automatic logic [31:0] bf16_to_fp32(input logic [15:0] value);
    /* verilator no_inline_task */
    if (value[14:7] == 8'd0)
      return {value[15], 31'd0};
    return {value, 16'd0};
  endfunction

  function automatic logic fp32_is_nan(input logic [31:0] value);
    /* verilator no_inline_task */
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic logic fp32_is_inf(input logic [31:0] value);
    /* verilator no_inline_task */
    return value[30:23] == 8'hFF && value[22:0] == 23'd0;
  endfunction

  // PACKING
  // Rounds magnitude * 2^(scale - 149) to FP32, ties to even. Results below
  // the smallest normal are flushed to zero of the given sign.
  function automatic logic [31:0] fp32_pack(input logic sign, input logic [63:0] magnitude, input int scale);
    /* verilator no_inline_task */
    int msb = -1;
    int shift;
    int exponent;
    logic [63:0] mantissa;
    logic [63:0] remainder;
    logic [63:0] half;
    for (int i = 0; i < 64; i++)
      if (magnitude[i])
        msb = i;
    if (msb < 0)
      return {sign, 31'd0};
    shift = msb - 23;
    if (shift > 0) begin
      mantissa = magnitude >> shift;
      remainder = magnitude & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0]))
        mantissa = mantissa + 64'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        shift = shift + 1;
      end
    end else
      mantissa = magnitude << (-shift);
    exponent = shift + scale + 1;
    if (exponent <= 0)
      return {sign, 31'd0};
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, 8'(exponent), mantissa[22:0]};
  endfunction

  // FP32 ADDITION
  // The larger operand's significand sits 30 bits up, and the bits that the
  // smaller one loses in alignment fold into a sticky bit at position 0.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    /* verilator no_inline_task */
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [63:0] larger_value;
    logic [63:0] smaller_value;
    logic [63:0] sum;
    int distance;
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP32_NAN;
    if (fp32_is_inf(a) && fp32_is_inf(b))
      return (a[31] == b[31]) ? a : FP32_NAN;
    if (fp32_is_inf(a))
      return a;
    if (fp32_is_inf(b))
      return b;
    if (a[30:23] == 8'd0 && b[30:23] == 8'd0)
      return {a[31] & b[31], 31'd0};
    if (a[30:23] == 8'd0)
      return b;
    if (b[30:23] == 8'd0)
      return a;
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    distance = larger[30:23] - smaller[30:23];
    larger_value = {40'd1, larger[22:0]} << 30;
    smaller_value = {40'd1, smaller[22:0]} << 30;
    if (distance >= 60)
      smaller_value = 64'd1;
    else if (distance > 0) begin
      logic sticky;
      sticky = (smaller_value & ((64'd1 << distance) - 64'd1)) != 64'd0;
      smaller_value = (smaller_value >> distance) | {63'd0, sticky};
    end
    if (larger[31] == smaller[31])
      sum = larger_value + smaller_value;
    else
      sum = larger_value - smaller_value;
    if (sum == 64'd0)
      return 32'd0;
    return fp32_pack(larger[31], sum, int'(larger[30:23]) - 31);
  endfunction

  // FP32 TO BF16
  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] value);
    /* verilator no_inline_task */
    logic [16:0] upper;
    if (fp32_is_nan(value))
      return BF16_NAN;
    upper = {1'b0, value[31:16]};
    if (value[15:0] > 16'h8000 || (value[15:0] == 16'h8000 && value[16]))
      upper = upper + 17'd1;
    return upper[15:0];
  endfunction

  // LINE SUMS
  function automatic logic [255:0] empty_sums();
    /* verilator no_inline_task */
    logic [255:0] sums;
    for (int lane = 0; lane < 8; lane++)
      sums[32*lane +: 32] = FP32_MINUS0;
    return sums;
  endfunction

  function automatic logic [255:0] add_beat(input logic [255:0] sums, input logic [127:0] beat);
    /* verilator no_inline_task */
    logic [255:0] next_sums;
    for (int lane = 0; lane < 8; lane++)
      next_sums[32*lane +: 32] = fp32_add(sums[32*lane +: 32], bf16_to_fp32(beat[16*lane +: 16]));
    return next_sums;
  endfunction

  function automatic logic [127:0] round_beat(input logic [255:0] sums);
    /* verilator no_inline_task */
    logic [127:0] beat;
    for (int lane = 0; lane < 8; lane++)
      beat[16*lane +: 16] = fp32_to_bf16(sums[32*lane +: 32]);
    return beat;
  endfunction

  // WINDOW MATCH
  // Returns the lowest enabled window holding the address, or -1.
  function automatic int window_match(input window_t windows [WINDOWS], input logic [57:0] addr);
    /* verilator no_inline_task */
    logic [58:0] limit;
    for (int w = 0; w < WINDOWS; w++) begin
      limit = {1'b0, windows[w].base} + {25'd0, windows[w].size};
      if (windows[w].enable && addr >= windows[w].base && {1'b0, addr} < limit)
        return w;
    end
    return -1;
  endfunction

  // HASH AND ITS INVERSE
  function automatic logic [7:0] fold(input logic [33:0] offset);
    /* verilator no_inline_task */
    return offset[7:0] ^ offset[15:8] ^ offset[23:16] ^ offset[31:24] ^ {6'b0, offset[33:32]};
  endfunction

  function automatic place_t place_of(input logic [33:0] offset);
    /* verilator no_inline_task */
    place_t place;
    logic [7:0] index;
    index = fold(offset);
    place.slice = index[2:0];
    place.set = index[7:3];
    place.tag = offset[33:8];
    return place;
  endfunction

  function automatic logic [33:0] offset_of(input place_t place);
    /* verilator no_inline_task */
    logic [7:0] low;
    logic [33:0] upper;
    upper = {place.tag, 8'd0};
    low = {place.set, place.slice} ^ fold(upper);
    return {place.tag, low};
  endfunction

  // An offset with the given tag that lands in the given slice and set.
  function automatic logic [33:0] offset_in(input logic [2:0] slice, input logic [4:0] set,
                                            input logic [25:0] tag);
    /* verilator no_inline_task */
    place_t place;
    place.slice = slice;
    place.set = set;
    place.tag = tag;
    return offset_of(place);
  endfunction

  function automatic logic [57:0] rebuild_addr(input logic [57:0] base, input place_t place);
    /* verilator no_inline_task */
    return base + {24'd0, offset_of(place)};
  endfunction

  function automatic int egress_of(input logic [2:0] slice);
    /* verilator no_inline_task */
    return slice[2] ? 1 : 0;
  endfunction

  // DECISION TABLE
  typedef enum int {DECIDE_COMPLETE, DECIDE_RETRY_QUEUE, DECIDE_RETRY_EARLY, DECIDE_ADD,
                    DECIDE_ALLOCATE, DECIDE_RETRY_FULL} decision_t;

  function automatic decision_t decide(input logic hit, input logic [15:0] bitmap, input logic [15:0] mask,
                                       input logic [3:0] source, input logic queue_free,
                                       input logic way_free);
    /* verilator no_inline_task */
    logic [15:0] with_member;
    with_member = (hit ? bitmap : 16'd0) | (16'd1 << source);
    if ((with_member & mask) == mask)
      return queue_free ? DECIDE_COMPLETE : DECIDE_RETRY_QUEUE;
    if (hit && bitmap[source])
      return DECIDE_RETRY_EARLY;
    if (hit)
      return DECIDE_ADD;
    return way_free ? DECIDE_ALLOCATE : DECIDE_RETRY_FULL;
  endfunction

  function automatic logic [1:0] status_of(input decision_t decision);
    /* verilator no_inline_task */
    case (decision)
      DECIDE_COMPLETE, DECIDE_ADD, DECIDE_ALLOCATE: return STATUS_ABSORBED;
      default: return STATUS_RETRY;
    endcase
  endfunction

  // SET MODEL
  // One set of one slice, for the directed runs that know the order in
  // which the slice decides. A completing line leaves its output in done_line.
  // The slice's reservation is modelled for lines of this set only, so a run
  // that relies on the model keeps the slice's other sets out of it.
  class set_model;
    logic         valid  [WAYS];
    logic [2:0]   window [WAYS];
    logic [25:0]  tag    [WAYS];
    logic [15:0]  bitmap [WAYS];
    logic [1023:0] sums  [WAYS];
    logic [511:0] done_line;
    logic         held;              // the reservation
    logic         held_queue;        // keeps an output queue line, else a way
    logic [2:0]   held_window;
    logic [25:0]  held_tag;
    logic [3:0]   held_source;
    logic         contested;         // another source was refused while it was held
    logic         excluded;
    logic [3:0]   excluded_source;

    function new();
      clear();
    endfunction

    function void clear();
      /* verilator no_inline_task */
      for (int way = 0; way < WAYS; way++) begin
        valid[way] = 1'b0;
        bitmap[way] = '0;
      end
      held = 1'b0;
      contested = 1'b0;
      excluded = 1'b0;
    endfunction

    function int sweep(input logic [2:0] which);
      /* verilator no_inline_task */
      int count = 0;
      for (int way = 0; way < WAYS; way++)
        if (valid[way] && window[way] == which) begin
          valid[way] = 1'b0;
          count++;
        end
      if (held && held_window == which) begin
        held = 1'b0;
        excluded = 1'b0;
      end
      return count;
    endfunction

    // queue_lines: output queue lines free when the line is decided (0 to 2)
    function decision_t apply(input logic [2:0] which, input logic [25:0] line_tag, input logic [15:0] mask,
                              input logic [3:0] source, input int queue_lines, input logic [511:0] line);
      /* verilator no_inline_task */
      int hit_way = -1;
      int free_way = -1;
      int free_ways = 0;
      logic ours;
      decision_t decision;
      logic [255:0] beat_sums;
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (valid[way] && window[way] == which && tag[way] == line_tag)
          hit_way = way;
        if (!valid[way]) begin
          free_way = way;
          free_ways++;
        end
      end

      // the last free way or queue line is kept for the reserved line
      ours = held && held_window == which && held_tag == line_tag;
      decision = decide(hit_way >= 0, (hit_way >= 0) ? bitmap[hit_way] : 16'd0, mask, source,
                        queue_lines >= 2 || (queue_lines == 1 && !(held && held_queue && !ours)),
                        free_ways >= 2 || (free_ways == 1 && !(held && !held_queue && !ours)));

      // a refused line takes the reservation, and its holder gives way once
      // after a line of another source was refused meanwhile
      case (decision)
        DECIDE_RETRY_FULL, DECIDE_RETRY_QUEUE:
          if (!held && !(excluded && excluded_source == source)) begin
            held = 1'b1;
            held_queue = decision == DECIDE_RETRY_QUEUE;
            held_window = which;
            held_tag = line_tag;
            held_source = source;
            contested = 1'b0;
            excluded = 1'b0;
          end else if (held && source != held_source)
            contested = 1'b1;
        DECIDE_RETRY_EARLY: ;
        default:
          if (ours) begin
            held = 1'b0;
            excluded = contested;
            excluded_source = held_source;
          end
      endcase

      case (decision)
        DECIDE_COMPLETE: begin
          for (int beat = 0; beat < 4; beat++) begin
            beat_sums = (hit_way >= 0) ? sums[hit_way][256*beat +: 256] : empty_sums();
            done_line[128*beat +: 128] = round_beat(add_beat(beat_sums, line[128*beat +: 128]));
          end
          if (hit_way >= 0)
            valid[hit_way] = 1'b0;
        end
        DECIDE_ADD: begin
          for (int beat = 0; beat < 4; beat++)
            sums[hit_way][256*beat +: 256] = add_beat(sums[hit_way][256*beat +: 256], line[128*beat +: 128]);
          bitmap[hit_way][source] = 1'b1;
        end
        DECIDE_ALLOCATE: begin
          valid[free_way] = 1'b1;
          window[free_way] = which;
          tag[free_way] = line_tag;
          bitmap[free_way] = 16'd1 << source;
          for (int beat = 0; beat < 4; beat++)
            sums[free_way][256*beat +: 256] = add_beat(empty_sums(), line[128*beat +: 128]);
        end
        default: ;
      endcase
      return decision;
    endfunction
  endclass

  // CHECK AT BEAT 0
  typedef enum int {CHECK_PASS, CHECK_NO_WINDOW, CHECK_NOT_MEMBER, CHECK_NO_CREDIT} check_t;

  function automatic check_t check_line(input window_t windows [WINDOWS], input logic [57:0] addr,
                                        input logic [3:0] source, input int outstanding,
                                        output int which);
    /* verilator no_inline_task */
    which = window_match(windows, addr);
    if (which < 0)
      return CHECK_NO_WINDOW;
    if (!windows[which].mask[source])
      return CHECK_NOT_MEMBER;
    if (outstanding >= CREDITS)
      return CHECK_NO_CREDIT;
    return CHECK_PASS;
  endfunction

  // EXPECTED EGRESS LINE
  // The reduced line for contributions in the order the slice decided them.
  // A line packs beat b into bits 128b+127:128b.
  function automatic logic [511:0] reduce_line(input logic [511:0] contributions [$]);
    /* verilator no_inline_task */
    logic [255:0] sums;
    logic [511:0] line;
    for (int beat = 0; beat < 4; beat++) begin
      sums = empty_sums();
      foreach (contributions[k])
        sums = add_beat(sums, contributions[k][128*beat +: 128]);
      line[128*beat +: 128] = round_beat(sums);
    end
    return line;
  endfunction

endpackage
