// Reduction slice, which adds the contributions to the lines that hash to it.
module mre_slice
  import mre_slice_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  // LINK 0
  input  logic         lk0_valid,
  input  logic [127:0] lk0_data,
  input  logic [3:0]   lk0_source,
  input  logic [1:0]   lk0_beat,
  input  logic [4:0]   lk0_set,
  input  logic [25:0]  lk0_tag,
  input  logic [2:0]   lk0_window,
  input  logic [15:0]  lk0_mask,
  input  logic [1:0]   lk0_port,
  input  logic [3:0]   lk0_txid,
  input  logic         lk0_abort,
  output logic         lk0_credit,

  // LINK 1
  input  logic         lk1_valid,
  input  logic [127:0] lk1_data,
  input  logic [3:0]   lk1_source,
  input  logic [1:0]   lk1_beat,
  input  logic [4:0]   lk1_set,
  input  logic [25:0]  lk1_tag,
  input  logic [2:0]   lk1_window,
  input  logic [15:0]  lk1_mask,
  input  logic [1:0]   lk1_port,
  input  logic [3:0]   lk1_txid,
  input  logic         lk1_abort,
  output logic         lk1_credit,

  // LINE OUTPUT
  output logic         so_valid,
  output logic [127:0] so_data,
  output logic [1:0]   so_beat,
  output logic [4:0]   so_set,
  output logic [25:0]  so_tag,
  output logic [2:0]   so_window,
  output logic         so_req,
  input  logic         so_grant,

  // STATUS
  output logic         st_valid,
  output logic [1:0]   st_port,
  output logic [3:0]   st_source,
  output logic [3:0]   st_txid,
  output logic         st_retry,
  output logic [2:0]   st_window,
  input  logic         st_credit,

  // SWEEP
  input  logic         sw_req,
  input  logic [2:0]   sw_window,
  output logic         sw_done,
  output logic [7:0]   sw_count,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  // One local stage keeps the reset tree of the slice inside the slice.
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // INPUT QUEUES
  line_header_t lk0_header;
  line_header_t lk1_header;
  logic [1:0]   read_beat;
  logic         q0_pop;
  logic         q1_pop;
  logic [3:0]   q0_present;
  logic [3:0]   q1_present;
  logic         q0_abort;
  logic         q1_abort;
  line_header_t q0_header;
  line_header_t q1_header;
  logic [127:0] q0_data;
  logic [127:0] q1_data;

  assign lk0_header = '{source: lk0_source, set: lk0_set, tag: lk0_tag, window: lk0_window,
                        mask: lk0_mask, port: lk0_port, txid: lk0_txid};
  assign lk1_header = '{source: lk1_source, set: lk1_set, tag: lk1_tag, window: lk1_window,
                        mask: lk1_mask, port: lk1_port, txid: lk1_txid};

  mre_input_queue u_queue0 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lk_valid     (lk0_valid),
    .lk_data      (lk0_data),
    .lk_beat      (lk0_beat),
    .lk_abort     (lk0_abort),
    .lk_header    (lk0_header),
    .lk_credit    (lk0_credit),
    .read_beat    (read_beat),
    .pop          (q0_pop),
    .head_present (q0_present),
    .head_abort   (q0_abort),
    .head_header  (q0_header),
    .head_data    (q0_data)
  );

  mre_input_queue u_queue1 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lk_valid     (lk1_valid),
    .lk_data      (lk1_data),
    .lk_beat      (lk1_beat),
    .lk_abort     (lk1_abort),
    .lk_header    (lk1_header),
    .lk_credit    (lk1_credit),
    .read_beat    (read_beat),
    .pop          (q1_pop),
    .head_present (q1_present),
    .head_abort   (q1_abort),
    .head_header  (q1_header),
    .head_data    (q1_data)
  );

  // ISSUE
  logic         hold;
  logic         token_ready;
  logic         line_start;
  logic         squash;
  logic         issue_idle;
  logic         tag_read;
  logic [4:0]   tag_read_set;
  logic         s6_valid;
  logic         s6_abort;
  logic [1:0]   s6_beat;
  line_header_t s6_header;
  logic [127:0] s6_data;

  mre_issue u_issue (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .q0_present   (q0_present),
    .q0_abort     (q0_abort),
    .q0_header    (q0_header),
    .q0_data      (q0_data),
    .q1_present   (q1_present),
    .q1_abort     (q1_abort),
    .q1_header    (q1_header),
    .q1_data      (q1_data),
    .read_beat    (read_beat),
    .q0_pop       (q0_pop),
    .q1_pop       (q1_pop),
    .hold         (hold),
    .token_ready  (token_ready),
    .line_start   (line_start),
    .squash       (squash),
    .idle         (issue_idle),
    .tag_read     (tag_read),
    .tag_read_set (tag_read_set),
    .s6_valid     (s6_valid),
    .s6_abort     (s6_abort),
    .s6_beat      (s6_beat),
    .s6_header    (s6_header),
    .s6_data      (s6_data)
  );

  // LOOKUP
  logic       line_hit;
  logic [1:0] line_way;
  logic [3:0] line_ways;
  logic       commit;
  logic       commit_write;
  logic       commit_out;
  logic       decided;
  logic       retry;
  logic       abort_line;
  logic       output_full;
  logic [1:0] output_reserved;
  logic [2:0] output_window [2];

  mre_lookup u_lookup (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .tag_read        (tag_read),
    .tag_read_set    (tag_read_set),
    .s6_valid        (s6_valid),
    .s6_abort        (s6_abort),
    .s6_beat         (s6_beat),
    .s6_source       (s6_header.source),
    .s6_set          (s6_header.set),
    .s6_tag          (s6_header.tag),
    .s6_window       (s6_header.window),
    .s6_mask         (s6_header.mask),
    .line_hit        (line_hit),
    .line_way        (line_way),
    .line_ways       (line_ways),
    .commit          (commit),
    .commit_write    (commit_write),
    .commit_out      (commit_out),
    .decided         (decided),
    .retry           (retry),
    .abort_line      (abort_line),
    .output_full     (output_full),
    .output_reserved (output_reserved),
    .output_window   (output_window),
    .issue_idle      (issue_idle),
    .hold            (hold),
    .sw_req          (sw_req),
    .sw_window       (sw_window),
    .sw_done         (sw_done),
    .sw_count        (sw_count)
  );

  // STATUS RETURN
  mre_status u_status (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .line_start  (line_start),
    .squash      (squash),
    .abort_line  (abort_line),
    .decided     (decided),
    .retry       (retry),
    .port        (s6_header.port),
    .source      (s6_header.source),
    .txid        (s6_header.txid),
    .window      (s6_header.window),
    .token_ready (token_ready),
    .st_credit   (st_credit),
    .st_valid    (st_valid),
    .st_port     (st_port),
    .st_source   (st_source),
    .st_txid     (st_txid),
    .st_retry    (st_retry),
    .st_window   (st_window)
  );

  // BEAT CONTROL
  sector_t    s6_sector;
  logic [4:0] stage_valid;
  logic       write10;
  sector_t    sector10;
  logic       write11;
  logic       out11;
  sector_t    sector11;

  assign s6_sector = '{way: line_way, set: s6_header.set, beat: s6_beat};

  mre_beat_pipe u_beat_pipe (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .s6_valid     (s6_valid),
    .s6_sector    (s6_sector),
    .commit       (commit),
    .commit_write (commit_write),
    .commit_out   (commit_out),
    .stage_valid  (stage_valid),
    .write10      (write10),
    .sector10     (sector10),
    .write11      (write11),
    .out11        (out11),
    .sector11     (sector11)
  );

  // SUM STORE
  logic [255:0] read_data   [2];
  logic [255:0] buffer_data [2];
  logic [255:0] sum;

  mre_sum_store u_sum_store (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read           (s6_valid && line_hit),
    .read_bank      (s6_beat[0]),
    .read_address   ({line_way, s6_header.set, s6_beat[1]}),
    .write          (write11),
    .write_bank     (sector11.beat[0]),
    .write_address  ({sector11.way, sector11.set, sector11.beat[1]}),
    .write_data     (sum),
    .read_data      (read_data),
    .buffer_data    (buffer_data)
  );

  // HAZARD UNIT
  logic [255:0] operand;

  mre_hazard u_hazard (
    .clk         (clk_core),
    .line_hit    (line_hit),
    .line_ways   (line_ways),
    .set         (s6_header.set),
    .beat        (s6_beat),
    .write10     (write10),
    .sector10    (sector10),
    .write11     (write11),
    .sector11    (sector11),
    .read_data   (read_data),
    .stage_data  (sum),
    .buffer_data (buffer_data),
    .operand     (operand)
  );

  // ADDER LANES AND ROUNDING
  logic [127:0] reduced;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    mre_adder_lane u_lane (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .stage_valid  (stage_valid),
      .contribution (s6_data[16*l +: 16]),
      .operand      (operand[32*l +: 32]),
      .result       (sum[32*l +: 32])
    );

    mre_bf16_round u_round (
      .value   (sum[32*l +: 32]),
      .rounded (reduced[16*l +: 16])
    );
  end

  // OUTPUT QUEUE
  mre_output_queue u_output_queue (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reserve        (commit && commit_out),
    .reserve_set    (s6_header.set),
    .reserve_tag    (s6_header.tag),
    .reserve_window (s6_header.window),
    .full           (output_full),
    .reserved       (output_reserved),
    .window         (output_window),
    .write          (out11),
    .write_beat     (sector11.beat),
    .write_data     (reduced),
    .so_req         (so_req),
    .so_grant       (so_grant),
    .so_valid       (so_valid),
    .so_data        (so_data),
    .so_beat        (so_beat),
    .so_set         (so_set),
    .so_tag         (so_tag),
    .so_window      (so_window)
  );

endmodule
