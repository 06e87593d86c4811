// Tag lookup, line decision and commit, and the window sweeps.
module mre_lookup
  import mre_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // TAG READ, CYCLE 5
  input  logic         tag_read,
  input  logic [4:0]   tag_read_set,

  // LOOKUP STAGE, CYCLE 6
  input  logic         s6_valid,
  input  logic         s6_abort,
  input  logic [1:0]   s6_beat,
  input  logic [3:0]   s6_source,
  input  logic [4:0]   s6_set,
  input  logic [25:0]  s6_tag,
  input  logic [2:0]   s6_window,
  input  logic [15:0]  s6_mask,
  output logic         line_hit,
  output logic [1:0]   line_way,
  output logic [3:0]   line_ways,      // one-hot way of a hit
  output logic         commit,
  output logic         commit_write,
  output logic         commit_out,
  output logic         decided,        // status of the line goes out
  output logic         retry,
  output logic         abort_line,

  // OUTPUT QUEUE
  input  logic         output_full,
  input  logic [1:0]   output_reserved,
  input  logic [2:0]   output_window [2],

  // SWEEPS
  input  logic         issue_idle,
  output logic         hold,
  input  logic         sw_req,
  input  logic [2:0]   sw_window,
  output logic         sw_done,
  output logic [7:0]   sw_count
);

  // TAG STORES
  tag_word_t  tag_read_data [4];
  logic [3:0] way_read;
  logic [3:0] way_write;
  logic [4:0] way_address [4];
  tag_word_t  way_write_data [4];

  for (genvar w = 0; w < 4; w++) begin : g_way
    sram_tag u_tag (
      .clk        (clk),
      .read       (way_read[w]),
      .write      (way_write[w]),
      .address    (way_address[w]),
      .write_data (way_write_data[w]),
      .read_data  (tag_read_data[w])
    );
  end

  // BYPASS ENTRY
  // The word of the last commit waits here for a cycle without a tag read.
  // Until the next sweep the entry stands in for the SRAM word of its set and
  // way, so the lookup that reads in the commit cycle sees the new word.
  logic       bypass_valid;
  logic       bypass_pending;
  logic [4:0] bypass_set;
  logic [1:0] bypass_way;
  tag_word_t  bypass_word;

  // COMPARE
  logic        first;
  tag_word_t   word [4];
  logic [3:0]  hit_way;
  logic [3:0]  free_way;
  logic [15:0] bitmap;
  logic [15:0] member;
  logic [15:0] new_bitmap;
  logic        hit;
  logic [1:0]  hit_index;
  logic [1:0]  free_index;

  assign first = s6_beat == 2'd0;

  always_comb begin
    bitmap = 16'b0;
    for (int w = 0; w < 4; w++) begin
      word[w]     = (bypass_valid && bypass_set == s6_set && bypass_way == 2'(w)) ? bypass_word : tag_read_data[w];
      hit_way[w]  = word[w].valid && word[w].window == s6_window && word[w].tag == s6_tag;
      free_way[w] = !word[w].valid;
      bitmap      = bitmap | (word[w].bitmap & {16{hit_way[w]}});
    end
  end

  assign hit        = |hit_way;
  assign hit_index  = {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};
  assign free_index = free_way[0] ? 2'd0 : free_way[1] ? 2'd1 : free_way[2] ? 2'd2 : 2'd3;
  assign member     = 16'b1 << s6_source;
  assign new_bitmap = bitmap | member;

  // RESERVATION
  // A line refused for a full set or a full output queue keeps the next way
  // of its set, or the next queue line, that frees, so that a resend in phase
  // with other traffic cannot lose every time. One per slice. A source that
  // held it while another source was refused may not take it again until a
  // line of another source has.
  logic        held;
  logic        held_queue;        // 1 for a queue line, 0 for a way
  logic [4:0]  held_set;
  logic [2:0]  held_window;
  logic [25:0] held_tag;
  logic [3:0]  held_source;       // after release, the source kept out
  logic        waiting;
  logic        excluded;
  logic        mine;
  logic        two_free;

  assign mine = held && held_set == s6_set && held_window == s6_window && held_tag == s6_tag;

  always_comb begin
    two_free = 1'b0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        two_free = two_free | (free_way[a] & free_way[b]);
      end
    end
  end

  // LINE STATE
  logic        state_hit;
  logic [1:0]  state_way;
  logic [15:0] state_bitmap;
  logic        state_meets;
  logic        state_early;
  logic        state_full;
  logic        state_mine;
  logic        state_queue_kept;
  logic        state_abort;

  always_ff @(posedge clk) begin
    if (s6_valid && first) begin
      state_hit        <= hit;
      state_way        <= hit ? hit_index : free_index;
      state_bitmap     <= new_bitmap;
      state_meets      <= &(new_bitmap | ~s6_mask);
      state_early      <= |(bitmap & member);
      state_full       <= !(|free_way) || (held && !held_queue && held_set == s6_set && !mine && !two_free);
      state_mine       <= mine;
      state_queue_kept <= held && held_queue && !mine;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_abort <= 1'b0;
    end else if (s6_valid) begin
      state_abort <= s6_abort || (state_abort && !first);
    end
  end

  assign line_hit = first ? hit : state_hit;
  assign line_way  = first ? (hit ? hit_index : free_index) : state_way;
  assign line_ways = first ? hit_way : 4'b1 << state_way;

  // DECISION AT BEAT 3
  logic last;
  logic complete;
  logic absorb;
  logic allocate;
  logic tag_update;

  assign last       = s6_valid && s6_beat == 2'd3;
  assign abort_line = last && (state_abort || s6_abort);
  assign decided    = last && !(state_abort || s6_abort);

  assign complete = state_meets && (state_queue_kept ? output_reserved == 2'b00 : !output_full);
  assign absorb   = !state_meets && state_hit && !state_early;
  assign allocate = !state_meets && !state_hit && !state_full;
  assign retry    = !(complete || absorb || allocate);

  assign commit       = decided && !retry;
  assign commit_write = absorb || allocate;
  assign commit_out   = complete;
  assign tag_update   = commit && !(complete && !state_hit);

  // SWEEP REQUESTS
  // A window has one sweep at most outstanding, so eight entries never
  // overflow. Requests are served in the order they came.
  logic [2:0] request [8];
  logic [2:0] request_head;
  logic [2:0] request_tail;
  logic [3:0] request_count;

  always_ff @(posedge clk) begin
    if (sw_req) begin
      request[request_tail] <= sw_window;
    end
  end

  // SWEEP STATE
  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    DRAIN,
    READ,
    FREE,
    WAIT,
    DONE
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [4:0]   sweep_set;
  logic [2:0]   sweep_window;
  logic [3:0]   sweep_match;
  logic [2:0]   sweep_freed;
  logic         output_busy;

  assign sweep_window = request[request_head];
  assign output_busy  = (output_reserved[0] && output_window[0] == sweep_window) ||
                        (output_reserved[1] && output_window[1] == sweep_window);

  always_comb begin
    sweep_freed = 3'd0;
    for (int w = 0; w < 4; w++) begin
      sweep_match[w] = tag_read_data[w].valid && tag_read_data[w].window == sweep_window;
      sweep_freed    = sweep_freed + {2'b0, sweep_match[w]};
    end
  end

  // The slice takes no line while it clears its sets or frees the swept
  // window's entries. While the sweep waits for the window's reduced lines to
  // leave the output queue, lines of other windows are decided as usual.
  assign hold          = sweep_state == CLEAR || sweep_state == DRAIN || sweep_state == READ || sweep_state == FREE ||
                         (sweep_state == IDLE && request_count != 4'd0);
  assign sweep_release = sweep_state == READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state   <= CLEAR;
      sweep_set     <= 5'd0;
      request_head  <= 3'd0;
      request_tail  <= 3'd0;
      request_count <= 4'd0;
      sw_done       <= 1'b0;
      sw_count      <= 8'd0;
    end else begin
      sw_done <= 1'b0;
      if (sw_req) begin
        request_tail <= request_tail + 3'd1;
      end
      request_count <= request_count + {3'b0, sw_req} - {3'b0, sweep_state == DONE};
      case (sweep_state)
        CLEAR: begin
          sweep_set <= sweep_set + 5'd1;
          if (sweep_set == 5'd31) begin
            sw_done     <= 1'b1;
            sweep_state <= IDLE;
          end
        end
        IDLE: begin
          sw_count <= 8'd0;
          if (request_count != 4'd0) begin
            sweep_state <= DRAIN;
          end
        end
        DRAIN: begin
          if (issue_idle && !s6_valid && !bypass_pending) begin
            sweep_state <= READ;
          end
        end
        READ: begin
          sweep_state <= FREE;
        end
        FREE: begin
          sw_count  <= sw_count + {5'b0, sweep_freed};
          sweep_set <= sweep_set + 5'd1;
          sweep_state <= sweep_set == 5'd31 ? WAIT : READ;
        end
        WAIT: begin
          if (!output_busy) begin
            sweep_state <= DONE;
          end
        end
        default: begin
          sw_done      <= 1'b1;
          sweep_state  <= IDLE;
          request_head <= request_head + 3'd1;
        end
      endcase
    end
  end

  // RESERVATION UPDATE
  // A sweep runs only while no line is between its beat 0 and its decision,
  // so the flags read at beat 0 still hold at beat 3.
  logic refused;
  logic take;
  logic sweep_release;

  assign refused = decided && retry && (state_meets || !state_hit);
  assign take    = refused && !held && !(excluded && s6_source == held_source);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held     <= 1'b0;
      waiting  <= 1'b0;
      excluded <= 1'b0;
    end else if (sweep_release && held_window == sweep_window) begin
      held     <= 1'b0;
      waiting  <= 1'b0;
      excluded <= 1'b0;
    end else if (take) begin
      held     <= 1'b1;
      excluded <= 1'b0;
    end else if (commit && state_mine) begin
      held     <= 1'b0;
      waiting  <= 1'b0;
      excluded <= waiting;
    end else if (held && refused && !state_mine && s6_source != held_source) begin
      waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_queue  <= state_meets;
      held_set    <= s6_set;
      held_window <= s6_window;
      held_tag    <= s6_tag;
      held_source <= s6_source;
    end
  end

  // BYPASS UPDATE
  logic bypass_write;

  assign bypass_write = bypass_pending && !tag_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid   <= 1'b0;
      bypass_pending <= 1'b0;
    end else if (tag_update) begin
      bypass_valid   <= 1'b1;
      bypass_pending <= 1'b1;
    end else begin
      if (sweep_state == READ) begin
        bypass_valid <= 1'b0;
      end
      if (bypass_write) begin
        bypass_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_update) begin
      bypass_set         <= s6_set;
      bypass_way         <= state_way;
      bypass_word.valid  <= !complete;
      bypass_word.window <= s6_window;
      bypass_word.tag    <= s6_tag;
      bypass_word.bitmap <= state_bitmap;
    end
  end

  // TAG PORTS
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_write_data[w] = '0;
      case (sweep_state)
        CLEAR: begin
          way_read[w]    = 1'b0;
          way_write[w]   = 1'b1;
          way_address[w] = sweep_set;
        end
        READ: begin
          way_read[w]    = 1'b1;
          way_write[w]   = 1'b0;
          way_address[w] = sweep_set;
        end
        FREE: begin
          way_read[w]    = 1'b0;
          way_write[w]   = sweep_match[w];
          way_address[w] = sweep_set;
        end
        default: begin
          way_read[w]       = tag_read;
          way_write[w]      = bypass_write && bypass_way == 2'(w);
          way_address[w]    = tag_read ? tag_read_set : bypass_set;
          way_write_data[w] = bypass_word;
        end
      endcase
    end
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
  // The pending write always lands before the next commit.
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(tag_update && bypass_pending));
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1) request_count <= 4'd8);
  // No reservation of the swept window outlives its sweep.
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
    sweep_state == WAIT |-> !(held && held_window == sweep_window));

endmodule
