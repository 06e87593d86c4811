`timescale 1ns/1ps

module mre_tb;
  import mre_model::*;
  import mre_bench::*;

  // RUN SETTINGS
  string test_name = "random";
  int unsigned seed = 1;
  int sender_rules = 5;                   // 4: senders keep rules 1 to 4 alone
  real core_period = 1.176;
  real apb_period = 10.0;

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("sender_rules=%d", sender_rules))
      ;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    void'($urandom(seed));
  end

  // Loop bounds that are variables keep the simulator from unrolling the
  // register loops at every call site.
  int window_count = WINDOWS;

  // CLOCKS
  logic    clk_core = 1'b0;
  logic    clk_apb = 1'b0;
  realtime core_rise_time = -1.0;
  realtime apb_rise_time = -1.0;
  longint  core_cycle = 0;                 // rising edges of clk_core so far
  longint  apb_cycle = 0;

  // The edge time is stored before any process that the edge wakes can run,
  // so that the output watchers below can compare against it.
  initial begin
    #(core_period * 0.31);
    forever begin
      clk_core = 1'b1;
      core_rise_time = $realtime;
      core_cycle++;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(apb_period * 0.13);
    forever begin
      clk_apb = 1'b1;
      apb_rise_time = $realtime;
      apb_cycle++;
      #(apb_period / 2.0);
      clk_apb = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // DUT PINS
  logic         rst_core_n = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic         ig_valid  [4];
  logic         ig_ready  [4];
  logic [127:0] ig_data   [4];
  logic [57:0]  ig_addr   [4];
  logic [1:0]   ig_beat   [4];
  logic [3:0]   ig_source [4];
  logic [3:0]   ig_txid   [4];
  logic         cr_valid  [4];
  logic [3:0]   cr_source [4];
  logic [3:0]   cr_txid   [4];
  logic [1:0]   cr_status [4];
  logic         eg_valid  [2];
  logic         eg_ready  [2];
  logic [127:0] eg_data   [2];
  logic [57:0]  eg_addr   [2];
  logic [1:0]   eg_beat   [2];
  logic [2:0]   eg_window [2];
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  initial begin
    for (int p = 0; p < 4; p++) begin
      ig_valid[p] = 1'b0;
      ig_data[p] = '0;
      ig_addr[p] = '0;
      ig_beat[p] = '0;
      ig_source[p] = '0;
      ig_txid[p] = '0;
    end
    eg_ready[0] = 1'b1;
    eg_ready[1] = 1'b1;
  end

  mre_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .ig0_valid   (ig_valid[0]),
    .ig0_ready   (ig_ready[0]),
    .ig0_data    (ig_data[0]),
    .ig0_addr    (ig_addr[0]),
    .ig0_beat    (ig_beat[0]),
    .ig0_source  (ig_source[0]),
    .ig0_txid    (ig_txid[0]),
    .ig1_valid   (ig_valid[1]),
    .ig1_ready   (ig_ready[1]),
    .ig1_data    (ig_data[1]),
    .ig1_addr    (ig_addr[1]),
    .ig1_beat    (ig_beat[1]),
    .ig1_source  (ig_source[1]),
    .ig1_txid    (ig_txid[1]),
    .ig2_valid   (ig_valid[2]),
    .ig2_ready   (ig_ready[2]),
    .ig2_data    (ig_data[2]),
    .ig2_addr    (ig_addr[2]),
    .ig2_beat    (ig_beat[2]),
    .ig2_source  (ig_source[2]),
    .ig2_txid    (ig_txid[2]),
    .ig3_valid   (ig_valid[3]),
    .ig3_ready   (ig_ready[3]),
    .ig3_data    (ig_data[3]),
    .ig3_addr    (ig_addr[3]),
    .ig3_beat    (ig_beat[3]),
    .ig3_source  (ig_source[3]),
    .ig3_txid    (ig_txid[3]),
    .cr0_valid   (cr_valid[0]),
    .cr0_source  (cr_source[0]),
    .cr0_txid    (cr_txid[0]),
    .cr0_status  (cr_status[0]),
    .cr1_valid   (cr_valid[1]),
    .cr1_source  (cr_source[1]),
    .cr1_txid    (cr_txid[1]),
    .cr1_status  (cr_status[1]),
    .cr2_valid   (cr_valid[2]),
    .cr2_source  (cr_source[2]),
    .cr2_txid    (cr_txid[2]),
    .cr2_status  (cr_status[2]),
    .cr3_valid   (cr_valid[3]),
    .cr3_source  (cr_source[3]),
    .cr3_txid    (cr_txid[3]),
    .cr3_status  (cr_status[3]),
    .eg0_valid   (eg_valid[0]),
    .eg0_ready   (eg_ready[0]),
    .eg0_data    (eg_data[0]),
    .eg0_addr    (eg_addr[0]),
    .eg0_beat    (eg_beat[0]),
    .eg0_window  (eg_window[0]),
    .eg1_valid   (eg_valid[1]),
    .eg1_ready   (eg_ready[1]),
    .eg1_data    (eg_data[1]),
    .eg1_addr    (eg_addr[1]),
    .eg1_beat    (eg_beat[1]),
    .eg1_window  (eg_window[1]),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // TRANSACTIONS
  localparam int ALLOW_PASS       = 1;
  localparam int ALLOW_NO_WINDOW  = 2;
  localparam int ALLOW_NOT_MEMBER = 4;
  localparam int ALLOW_NO_CREDIT  = 8;

  class line_tx;
    int          port;
    logic [3:0]  source;
    logic [3:0]  txid;
    logic [57:0] addr;
    logic [511:0] data;
    int          job = -1;
    int          line = -1;
    int          round_id = 0;
    int          index = -1;               // slice and set of a job line, {set, slice}
    int          gap [4];
    logic [1:0]  beat_number [4];
    logic [57:0] beat_addr [4];
    logic [3:0]  beat_source [4];
    logic [3:0]  beat_txid [4];
    int          beats_to_send = 4;
    bit          deliberate;
    bit          expect_abort;
    int          expect_status = -1;   // exact status that a directed case wants
    bit          early;                 // may be presented while ready is low after a reset
    // filled in by the monitors
    bit          presented;
    bit          taken0;
    bit          taken3;
    bit          aborted;
    bit          done;
    int          allowed;
    int          window = -1;
    logic [57:0] window_base;
    logic [15:0] window_mask;
    longint      beat_cycle [4];
    logic [1:0]  status;
    longint      status_cycle;

    function new();
      for (int b = 0; b < 4; b++) begin
        gap[b] = 0;
        beat_number[b] = b[1:0];
        beat_cycle[b] = -1;
      end
    endfunction

    function void header(input logic [3:0] s, input logic [3:0] t, input logic [57:0] a);
      source = s;
      txid = t;
      addr = a;
      for (int b = 0; b < 4; b++) begin
        beat_addr[b] = a;
        beat_source[b] = s;
        beat_txid[b] = t;
      end
    endfunction
  endclass

  // SCOREBOARD RECORDS
  class round_rec;
    int           job;
    logic [15:0]  bitmap;
    bit           complete;
    logic [511:0] contributions [$];
    longint       last_beat0;
  endclass

  class line_rec;
    int           window;
    logic [57:0]  addr;
    logic [57:0]  base;
    logic [15:0]  mask;
    round_rec     rounds [int];
    logic [511:0] egress_data [$];
    int           egress_port [$];
    longint       egress_cycle [$];
  endclass

  class job_rec;
    int           window;
    logic [15:0]  mask;
    logic [57:0]  base;
    logic [33:0]  order [$];
    logic [33:0]  spare;                 // first offset that no job line uses
    int           rounds;
    int           round_offset;
    int           barrier = -1;
    longint       start_at [16];
    int           position [16];
    int           done_round [int];      // key member * 65536 + line
    int           values;                // 0 exact, 1 exact with specials
    int           gap_percent;
    bit           may_fail;              // lines may meet a disabled window
    int           pending_egress;
    int           left_egress;
    int           inflight;
    bit           stopped;
    bit           member_done [16];
    longint       first_send [16];
    longint       last_send [16];
    int           resend_delay;          // cycles from a retry to its resend, -1 for the bench's backoff
    int           most_open [16];        // outstanding and refused lines of a member, 0 for no limit
    int           pace [16];             // least cycles between a member's first sends
    bit           latest_first [16];     // resends its latest refused line first (rules 1 to 4 alone)
    bit           resend_only [16];      // sends no new line while one waits for its resend
    longint       last_made [16];
    int           absorbed [16];
    int           retried [16];
    int           retried_line [$];
  endclass

  line_tx  inflight [int];                   // key source * 16 + txid
  line_tx  tx_queue [4][$];
  line_rec lines [logic [63:0]];
  job_rec  jobs [$];
  line_tx  retry_queue [16][$];
  int      source_jobs [16][$];
  int      source_ports [16];                 // one bit per ingress port
  int      source_outstanding [16];           // sender's own count
  int      passed_outstanding [16];           // lines that passed the beat 0 checks
  int      pin_outstanding [16];              // every line whose beat 0 was taken
  logic [15:0] txid_busy [16];
  int      returned_now [16];
  int      source_rr [4];
  bit      traffic_on = 1'b0;
  int      retry_backoff = 8;
  int      extra_percent = 0;
  int      round_counter = 0;

  // Expected counters: exact unless a boundary case lets a line take either
  // of two error classes, then bounded.
  int      exp_err_win = 0;
  int      exp_err_mem = 0;
  int      exp_err_crd = 0;
  int      exp_err_abt = 0;
  int      exp_retries = 0;
  int      exp_slack = 0;
  int      count_absorbed = 0;
  int      count_retry = 0;
  int      count_error = 0;
  int      count_egress = 0;

  // Window mirror: alt holds the other possible state while a CTRL write is
  // between its setup phase and its pready.
  window_t win_now [WINDOWS];
  window_t win_alt [WINDOWS];
  bit      alt_active = 1'b0;

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      win_now[w] = '0;
      win_alt[w] = '0;
    end
    for (int s = 0; s < 16; s++) begin
      source_ports[s] = 1 << (s % 4);
      source_outstanding[s] = 0;
      passed_outstanding[s] = 0;
      pin_outstanding[s] = 0;
      txid_busy[s] = '0;
    end
  end

  // RESET TRACKING
  localparam int PHASE_RUN   = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_INIT  = 2;

  int      core_phase = PHASE_RESET;
  bit      checks_on = 1'b0;                  // off until the first reset has acted
  longint  core_fall_cycle = 0;
  longint  core_rise_cycle = 0;
  realtime init_done_time = 0;
  realtime init_start_time = 0;
  longint  init_done_cycle = 0;
  int      init_count [4];
  longint  init_last [4];
  longint  apb_fall_cycle = 0;
  int      resets_seen = 0;

  always @(negedge rst_core_n) begin
    core_fall_cycle = core_cycle;
    core_phase = PHASE_RESET;
    flush_all();
  end

  always @(posedge rst_core_n) begin
    core_rise_cycle = core_cycle;
    core_phase = PHASE_INIT;
    checks_on = 1'b1;
    resets_seen++;
    for (int p = 0; p < 4; p++) begin
      init_count[p] = 0;
      init_last[p] = 0;
    end
  end

  always @(negedge rst_apb_n)
    apb_fall_cycle = apb_cycle;

  // OUTPUT TIMING
  // Handshake outputs may change only on a rising edge of their own clock.
  wire [31:0] core_handshake = {ig_ready[0], ig_ready[1], ig_ready[2], ig_ready[3],
                                cr_valid[0], cr_valid[1], cr_valid[2], cr_valid[3],
                                cr_status[0], cr_status[1], cr_status[2], cr_status[3],
                                eg_valid[0], eg_valid[1], eg_beat[0], eg_beat[1], 4'd0};
  wire [1:0]  apb_handshake = {apb_pready, apb_pslverr};

  always @(core_handshake)
    if (checks_on && $realtime != core_rise_time)
      fail($sformatf("core handshake output changed off a clk_core edge (%h)", core_handshake));

  always @(apb_handshake)
    if (checks_on && $realtime != apb_rise_time)
      fail("APB handshake output changed off a clk_apb edge");

  always @(scan_out)
    if (checks_on && !test_mode && scan_out != '0)
      fail("scan_out is not 0 with test_mode low");

  // SOURCES
  function automatic int free_txid(input int s);
    for (int t = 0; t < 16; t++)
      if (!txid_busy[s][t])
        return t;
    return -1;
  endfunction

  function automatic line_tx new_line(input int s, input int p, input logic [57:0] addr,
                                      input logic [511:0] data);
    line_tx tx = new();
    int t = free_txid(s);
    if (t < 0) begin
      fail($sformatf("source %0d has no free txid", s));
      t = 0;
    end
    txid_busy[s][t] = 1'b1;
    tx.header(4'(s), 4'(t), addr);
    tx.port = p;
    tx.data = data;
    return tx;
  endfunction

  function automatic bit job_drained(input int j);
    job_rec job = jobs[j];
    if (job.stopped)
      return 1'b1;
    for (int s = 0; s < 16; s++)
      if (job.mask[s] && !job.member_done[s])
        return 1'b0;
    return job.inflight == 0 && job.pending_egress == 0;
  endfunction

  // An extra line that must end in error: no window, not a member, or broken.
  function automatic line_tx extra_line(input int s, input int p, input job_rec job);
    line_tx tx = null;
    int kind = $urandom_range(4);
    logic [57:0] addr;
    int other = -1;
    if (kind == 1) begin
      for (int w = 0; w < WINDOWS; w++)
        if (win_now[w].enable && !win_now[w].mask[s] && !alt_active)
          other = w;
      if (other < 0)
        kind = 0;
    end
    case (kind)
      0: addr = 58'h3F0_0000_0000 + 58'($urandom_range(4095));
      1: addr = win_now[other].base + 58'($urandom_range(int'(win_now[other].size) - 1));
      default: addr = job.base + {24'd0, job.spare} + 58'($urandom_range(15));
    endcase
    tx = new_line(s, p, addr, exact_line(0));
    tx.deliberate = 1'b0;
    case (kind)
      2: begin
        tx.beat_number[2] = 2'd3;
        tx.beats_to_send = 3;
        tx.expect_abort = 1'b1;
      end
      3: begin
        tx.gap[$urandom_range(3, 1)] = 9 + $urandom_range(3);
        tx.expect_abort = 1'b1;
      end
      4: begin
        int b = $urandom_range(3, 1);
        case ($urandom_range(2))
          0: tx.beat_addr[b] = addr ^ 58'd1;
          1: tx.beat_source[b] = tx.source ^ 4'd1;
          default: tx.beat_txid[b] = tx.txid ^ 4'd8;
        endcase
        tx.expect_abort = 1'b1;
      end
      default: ;
    endcase
    return tx;
  endfunction

  function automatic line_tx source_next(input int s, input int p);
    line_tx tx = null;
    job_rec job = null;
    int j;
    int position;
    int line;
    int round;
    if (source_outstanding[s] >= CREDITS)
      return null;

    // resends first
    if (retry_queue[s].size() > 0 && retry_queue[s][0].job >= 0 && jobs[retry_queue[s][0].job].latest_first[s]) begin
      int pick = 0;
      foreach (retry_queue[s][i])
        if (retry_queue[s][i].line > retry_queue[s][pick].line)
          pick = i;
      if (retry_queue[s][pick].status_cycle <= core_cycle) begin
        line_tx old = retry_queue[s][pick];
        retry_queue[s].delete(pick);
        tx = new_line(s, p, old.addr, old.data);
        tx.job = old.job;
        tx.line = old.line;
        tx.round_id = old.round_id;
        tx.index = old.index;
        jobs[tx.job].inflight++;
        return tx;
      end
    end else if (retry_queue[s].size() > 0 && retry_queue[s][0].status_cycle <= core_cycle) begin
      line_tx old = retry_queue[s].pop_front();
      tx = new_line(s, p, old.addr, old.data);
      tx.job = old.job;
      tx.line = old.line;
      tx.round_id = old.round_id;
      tx.index = old.index;
      jobs[tx.job].inflight++;
      return tx;
    end

    // next job line in the common order
    while (source_jobs[s].size() > 0) begin
      job = jobs[source_jobs[s][0]];
      if (!job.stopped && job.position[s] < job.rounds * job.order.size())
        break;
      if (!job.member_done[s])
        job.member_done[s] = 1'b1;
      void'(source_jobs[s].pop_front());
      job = null;
    end
    if (job == null)
      return null;
    j = source_jobs[s][0];
    if (core_cycle < job.start_at[s])
      return null;
    if (job.barrier >= 0 && !job_drained(job.barrier))
      return null;
    if (job.most_open[s] > 0 && source_outstanding[s] + retry_queue[s].size() >= job.most_open[s])
      return null;
    if (job.resend_only[s] && retry_queue[s].size() > 0)
      return null;
    if (core_cycle < job.last_made[s] + job.pace[s])
      return null;
    position = job.position[s];
    line = position % job.order.size();
    round = position / job.order.size();
    if (sender_rules >= 5 && open_lines(s, job.window, fold(job.order[line])) > 0)
      return null;
    if (round > 0 && (!job.done_round.exists(s * 65536 + line) || job.done_round[s * 65536 + line] < round - 1))
      return null;
    if (extra_percent > 0 && $urandom_range(99) < extra_percent)
      return extra_line(s, p, job);

    // sender rules 1 to 4, as kept by this sender
    assert (round == 0 || job.done_round[s * 65536 + line] >= round - 1)
      else $error("sender rule 2: source %0d sends round %0d of line %0d early", s, round, line);
    assert (job.barrier < 0 || job_drained(job.barrier))
      else $error("sender rule 3: source %0d starts window %0d too early", s, job.window);
    assert (source_outstanding[s] < CREDITS)
      else $error("sender rule 4: source %0d over its credits", s);
    assert (sender_rules < 5 || open_lines(s, job.window, fold(job.order[line])) == 0)
      else $error("sender rule 5: source %0d sends line %0d of window %0d with a line of its set open",
                  s, line, job.window);

    tx = new_line(s, p, job.base + {24'd0, job.order[line]},
                  (job.values == 2) ? wide_line() : exact_line(job.values));
    tx.job = j;
    tx.line = line;
    tx.round_id = job.round_offset + round;
    tx.index = fold(job.order[line]);
    if (job.gap_percent > 0 && $urandom_range(99) < job.gap_percent)
      tx.gap[$urandom_range(3, 1)] = $urandom_range(8);
    job.position[s]++;
    job.last_made[s] = core_cycle;
    job.inflight++;
    return tx;
  endfunction

  function automatic line_tx next_line(input int p);
    line_tx tx = null;
    if (tx_queue[p].size() > 0) begin
      if (core_phase != PHASE_RUN && !tx_queue[p][0].early)
        return null;
      return tx_queue[p].pop_front();
    end
    if (!traffic_on || core_phase != PHASE_RUN)
      return null;
    for (int i = 0; i < 16; i++) begin
      int s = (source_rr[p] + i) % 16;
      if (source_ports[s][p]) begin
        tx = source_next(s, p);
        if (tx != null) begin
          source_rr[p] = (s + 1) % 16;
          return tx;
        end
      end
    end
    return null;
  endfunction

  // INGRESS DRIVERS AND MONITOR
  line_tx driver_tx [4];
  int     driver_beat [4];
  int     driver_gap [4];
  line_tx monitor_line [4];
  bit     monitor_active [4];
  int     monitor_next [4];
  int     monitor_gap [4];
  int     dropped_beats = 0;
  longint stall_cycles [4] = '{0, 0, 0, 0};     // valid high, ready low
  longint busy_cycles [4] = '{0, 0, 0, 0};      // a beat taken
  int     aborts_seen = 0;
  int     credit_errors_seen = 0;

  // A job line is open from the time it is made until a send of it comes
  // back absorbed or error: in a driver, outstanding, or waiting for its
  // resend. Counting it from the time it is made keeps rule 5 also for a line
  // whose beat 0 still waits for ready.
  function automatic int open_lines(input int s, input int window, input int index);
    int count = 0;
    foreach (retry_queue[s][i])
      if (jobs[retry_queue[s][i].job].window == window && retry_queue[s][i].index == index)
        count++;
    foreach (inflight[key])
      if (inflight[key].source == 4'(s) && inflight[key].job >= 0)
        if (jobs[inflight[key].job].window == window && inflight[key].index == index)
          count++;
    for (int p = 0; p < 4; p++)
      if (driver_tx[p] != null)
        if (driver_tx[p].source == 4'(s) && driver_tx[p].job >= 0 && !driver_tx[p].presented)
          if (jobs[driver_tx[p].job].window == window && driver_tx[p].index == index)
            count++;
    return count;
  endfunction

  // Throughput bookkeeping: beats of absorbed lines, by cycle.
  longint absorbed_beats [$];
  bit     record_beats = 1'b0;

  function automatic void classify(input line_tx tx);
    int which;
    int which_alt;
    check_t check;
    check_t check_alt;
    int credit_low;
    int credit_high;
    credit_high = passed_outstanding[tx.source] + returned_now[tx.source];
    credit_low = passed_outstanding[tx.source];
    check = check_line(win_now, tx.addr, tx.source, credit_low, which);
    tx.allowed = 0;
    case (check)
      CHECK_PASS:       tx.allowed |= ALLOW_PASS;
      CHECK_NO_WINDOW:  tx.allowed |= ALLOW_NO_WINDOW;
      CHECK_NOT_MEMBER: tx.allowed |= ALLOW_NOT_MEMBER;
      CHECK_NO_CREDIT:  tx.allowed |= ALLOW_NO_CREDIT;
    endcase
    if (check == CHECK_PASS && credit_high >= CREDITS)
      tx.allowed |= ALLOW_NO_CREDIT;
    if (which >= 0) begin
      tx.window = which;
      tx.window_base = win_now[which].base;
      tx.window_mask = win_now[which].mask;
    end
    if (alt_active) begin
      check_alt = check_line(win_alt, tx.addr, tx.source, credit_low, which_alt);
      case (check_alt)
        CHECK_PASS:       tx.allowed |= ALLOW_PASS;
        CHECK_NO_WINDOW:  tx.allowed |= ALLOW_NO_WINDOW;
        CHECK_NOT_MEMBER: tx.allowed |= ALLOW_NOT_MEMBER;
        CHECK_NO_CREDIT:  tx.allowed |= ALLOW_NO_CREDIT;
      endcase
      if (check_alt == CHECK_PASS) begin
        tx.window = which_alt;
        tx.window_base = win_alt[which_alt].base;
        tx.window_mask = win_alt[which_alt].mask;
      end
    end
    if (tx.allowed & ALLOW_PASS)
      passed_outstanding[tx.source]++;
  endfunction

  function automatic void abort_line(input int p);
    line_tx tx = monitor_line[p];
    monitor_active[p] = 1'b0;
    tx.aborted = 1'b1;
    aborts_seen++;
    if (!tx.expect_abort)
      fail($sformatf("port %0d: line of source %0d txid %0d aborted by the bench's own view", p, tx.source, tx.txid));
  endfunction

  function automatic void start_line(input int p, input logic [3:0] source, input logic [3:0] txid,
                                     input logic [57:0] addr, input longint edge_index);
    int key = source * 16 + txid;
    line_tx tx = null;
    if (!inflight.exists(key)) begin
      fail($sformatf("port %0d: beat 0 of source %0d txid %0d that no sender sent", p, source, txid));
      return;
    end
    tx = inflight[key];
    if (tx.taken0 || tx.port != p || tx.addr != addr) begin
      fail($sformatf("port %0d: beat 0 of source %0d txid %0d does not match its sender", p, source, txid));
      return;
    end
    tx.taken0 = 1'b1;
    tx.beat_cycle[0] = edge_index;
    pin_outstanding[source]++;
    if (tx.job >= 0 && sender_rules >= 5)
      assert (open_lines(source, jobs[tx.job].window, tx.index) == 1)
        else $error("sender rule 5 at the pins: source %0d sends line %0d of window %0d beside an open line",
                    source, tx.line, jobs[tx.job].window);
    assert (pin_outstanding[source] <= CREDITS || tx.deliberate)
      else $error("sender rule 4 at the pins: source %0d has %0d lines outstanding", source, pin_outstanding[source]);
    classify(tx);
    monitor_line[p] = tx;
    monitor_active[p] = 1'b1;
    monitor_next[p] = 1;
    monitor_gap[p] = 0;
    if (tx.job >= 0) begin
      job_rec job = jobs[tx.job];
      if (job.first_send[source] < 0)
        job.first_send[source] = edge_index;
      job.last_send[source] = edge_index;
    end
  endfunction

  // A beat taken at the coming rising edge, number edge_index.
  function automatic void monitor_beat(input int p, input logic [1:0] beat, input logic [57:0] addr,
                                       input logic [3:0] source, input logic [3:0] txid,
                                       input longint edge_index);
    if (core_phase != PHASE_RUN) begin
      if (core_phase == PHASE_INIT)
        fail($sformatf("port %0d took a beat before its init statuses ended", p));
      return;
    end
    if (monitor_active[p]) begin
      line_tx tx = monitor_line[p];
      if (beat == 2'(monitor_next[p]) && addr == tx.addr && source == tx.source && txid == tx.txid) begin
        tx.beat_cycle[beat] = edge_index;
        monitor_next[p]++;
        monitor_gap[p] = 0;
        if (beat == 2'd3) begin
          tx.taken3 = 1'b1;
          monitor_active[p] = 1'b0;
        end
        return;
      end
      abort_line(p);
    end
    if (beat != 2'd0) begin
      dropped_beats++;
      return;
    end
    start_line(p, source, txid, addr, edge_index);
  endfunction

  function automatic void monitor_idle(input int p);
    if (core_phase != PHASE_RUN || !monitor_active[p])
      return;
    monitor_gap[p]++;
    if (monitor_gap[p] > 8)
      abort_line(p);
  endfunction

  function automatic void drive_port(input int p, input logic ready);
    line_tx tx = null;
    logic valid = 1'b0;
    int b;
    if (driver_tx[p] == null && (core_phase == PHASE_RUN || tx_queue[p].size() > 0)) begin
      driver_tx[p] = next_line(p);
      if (driver_tx[p] != null) begin
        driver_beat[p] = 0;
        driver_gap[p] = driver_tx[p].gap[0];
      end
    end
    tx = driver_tx[p];
    if (tx != null) begin
      if (driver_gap[p] > 0)
        driver_gap[p]--;
      else
        valid = 1'b1;
    end
    ig_valid[p] <= valid;
    if (valid) begin
      b = driver_beat[p];
      ig_data[p] <= tx.data[128*b +: 128];
      ig_addr[p] <= tx.beat_addr[b];
      ig_beat[p] <= tx.beat_number[b];
      ig_source[p] <= tx.beat_source[b];
      ig_txid[p] <= tx.beat_txid[b];
      if (b == 0 && !tx.presented) begin
        tx.presented = 1'b1;
        inflight[tx.source * 16 + tx.txid] = tx;
        source_outstanding[tx.source]++;
      end
    end else begin
      ig_data[p] <= {4{$urandom()}};
      ig_addr[p] <= {$urandom(), $urandom()};
      ig_beat[p] <= 2'($urandom());
      ig_source[p] <= 4'($urandom());
      ig_txid[p] <= 4'($urandom());
    end

    if (valid && !ready && core_phase == PHASE_RUN)
      stall_cycles[p]++;
    if (valid && ready) begin
      busy_cycles[p]++;
      b = driver_beat[p];
      monitor_beat(p, tx.beat_number[b], tx.beat_addr[b], tx.beat_source[b], tx.beat_txid[b], core_cycle + 1);
      driver_beat[p]++;
      if (driver_beat[p] >= tx.beats_to_send)
        driver_tx[p] = null;
      else
        driver_gap[p] = tx.gap[driver_beat[p]];
    end else if (!valid) begin
      monitor_idle(p);
    end
  endfunction

  // STATUS MONITOR
  function automatic void count_error_status(input line_tx tx);
    int classes;
    classes = tx.allowed & ~ALLOW_PASS;
    if (tx.aborted && classes == 0) begin
      exp_err_abt++;
      return;
    end
    if (tx.aborted && (tx.allowed & ALLOW_PASS)) begin
      exp_slack++;
      return;
    end
    if (classes == 0) begin
      fail($sformatf("error status for source %0d txid %0d addr %h, which passed every check",
                     tx.source, tx.txid, tx.addr));
      return;
    end
    if (classes == ALLOW_NO_WINDOW)
      exp_err_win++;
    else if (classes == ALLOW_NOT_MEMBER)
      exp_err_mem++;
    else if (classes == ALLOW_NO_CREDIT) begin
      exp_err_crd++;
      credit_errors_seen++;
    end else
      exp_slack++;
  endfunction

  function automatic void take_status(input int p, input logic [3:0] source, input logic [3:0] txid,
                                      input logic [1:0] status);
    int key = source * 16 + txid;
    line_tx tx = null;
    if (status == STATUS_INIT) begin
      fail($sformatf("credit port %0d: init status outside the init sequence", p));
      return;
    end
    if (!inflight.exists(key)) begin
      fail($sformatf("credit port %0d: status %0d for source %0d txid %0d, which has no line outstanding",
                     p, status, source, txid));
      return;
    end
    tx = inflight[key];
    if (tx.port != p) begin
      fail($sformatf("status of source %0d txid %0d on credit port %0d, line taken on port %0d",
                     source, txid, p, tx.port));
      return;
    end
    if (!tx.taken0 || !(tx.taken3 || tx.aborted)) begin
      fail($sformatf("credit port %0d: status for source %0d txid %0d before its beat 3 was taken",
                     p, source, txid));
      return;
    end
    inflight.delete(key);
    tx.done = 1'b1;
    tx.status = status;
    tx.status_cycle = core_cycle;
    source_outstanding[source]--;
    pin_outstanding[source]--;
    txid_busy[source][txid] = 1'b0;
    if (tx.allowed & ALLOW_PASS) begin
      passed_outstanding[source]--;
      returned_now[source]++;
    end
    if (tx.job >= 0) begin
      job_rec job = jobs[tx.job];
      job.inflight--;
      if (status == STATUS_ABSORBED)
        job.absorbed[source]++;
      if (status == STATUS_RETRY) begin
        job.retried[source]++;
        job.retried_line.push_back(tx.line);
      end
    end
    if (tx.expect_status >= 0 && status != 2'(tx.expect_status))
      fail($sformatf("source %0d line %h: status %0d where the directed case expects %0d",
                     source, tx.addr, status, tx.expect_status));

    case (status)
      STATUS_ERROR: begin
        count_error++;
        count_error_status(tx);
        if (tx.job >= 0 && !jobs[tx.job].may_fail) begin
          fail($sformatf("job line %h of source %0d answered error", tx.addr, source));
          tx.status_cycle = core_cycle + retry_backoff;
          retry_queue[source].push_back(tx);
        end
      end
      STATUS_RETRY: begin
        count_retry++;
        exp_retries++;
        if (tx.aborted || !(tx.allowed & ALLOW_PASS))
          fail($sformatf("retry for source %0d txid %0d, which must end in error", source, txid));
        tx.status_cycle = core_cycle + ((retry_backoff > 0) ? $urandom_range(retry_backoff) : 0);
        if (tx.job >= 0) begin
          if (jobs[tx.job].resend_delay >= 0)
            tx.status_cycle = core_cycle + jobs[tx.job].resend_delay;
          retry_queue[source].push_back(tx);
        end
      end
      default: begin
        count_absorbed++;
        if (tx.aborted || !(tx.allowed & ALLOW_PASS))
          fail($sformatf("absorbed for source %0d txid %0d, which must end in error", source, txid));
        else
          absorb(tx);
      end
    endcase
  endfunction

  // SCOREBOARD
  function automatic logic [63:0] line_key(input int window, input logic [57:0] addr);
    return {3'(window), addr, 3'd0};
  endfunction

  function automatic void absorb(input line_tx tx);
    logic [63:0] key = line_key(tx.window, tx.addr);
    line_rec record = null;
    round_rec round = null;
    if (!lines.exists(key)) begin
      record = new();
      record.window = tx.window;
      record.addr = tx.addr;
      record.base = tx.window_base;
      record.mask = tx.window_mask;
      lines[key] = record;
    end
    record = lines[key];
    if (!record.rounds.exists(tx.round_id)) begin
      round = new();
      round.job = tx.job;
      round.bitmap = '0;
      round.complete = 1'b0;
      round.last_beat0 = 0;
      record.rounds[tx.round_id] = round;
      record.base = tx.window_base;
      record.mask = tx.window_mask;
    end
    round = record.rounds[tx.round_id];
    if (round.bitmap[tx.source])
      fail($sformatf("source %0d absorbed twice into round %0d of line %h", tx.source, tx.round_id, tx.addr));
    round.bitmap[tx.source] = 1'b1;
    round.contributions.push_back(tx.data);
    if (tx.beat_cycle[0] > round.last_beat0)
      round.last_beat0 = tx.beat_cycle[0];
    if ((round.bitmap & record.mask) == record.mask && !round.complete) begin
      round.complete = 1'b1;
      if (round.job >= 0)
        jobs[round.job].pending_egress++;
    end
    if (tx.job >= 0) begin
      job_rec job = jobs[tx.job];
      int key_done = tx.source * 65536 + tx.line;
      int local_round = tx.round_id - job.round_offset;
      if (!job.done_round.exists(key_done) || job.done_round[key_done] < local_round)
        job.done_round[key_done] = local_round;
    end
    if (record_beats)
      for (int b = 0; b < 4; b++)
        absorbed_beats.push_back(tx.beat_cycle[b]);
    match_line(record);
  endfunction

  longint latency_samples [$];

  function automatic void match_line(input line_rec record);
    int r;
    round_rec round = null;
    logic [511:0] expected;
    logic [511:0] seen;
    place_t place;
    int port;
    while (record.egress_data.size() > 0) begin
      if (!record.rounds.first(r))
        return;
      round = record.rounds[r];
      if (!round.complete)
        return;
      seen = record.egress_data.pop_front();
      port = record.egress_port.pop_front();
      expected = reduce_line(round.contributions);
      if (seen != expected)
        for (int b = 0; b < 4; b++)
          for (int lane = 0; lane < 8; lane++)
            if (seen[128*b + 16*lane +: 16] != expected[128*b + 16*lane +: 16])
              fail($sformatf("line %h window %0d round %0d beat %0d lane %0d: %h, expected %h (%0d contributions)",
                             record.addr, record.window, r, b, lane, seen[128*b + 16*lane +: 16],
                             expected[128*b + 16*lane +: 16], round.contributions.size()));
      place = place_of(34'(record.addr - record.base));
      if (port != egress_of(place.slice))
        fail($sformatf("line %h of slice %0d left on egress %0d", record.addr, place.slice, port));
      latency_samples.push_back(record.egress_cycle.pop_front() - round.last_beat0);
      if (round.job >= 0) begin
        jobs[round.job].pending_egress--;
        jobs[round.job].left_egress++;
      end
      record.rounds.delete(r);
    end
  endfunction

  function automatic void take_egress(input int port, input logic [2:0] window, input logic [57:0] addr,
                                      input logic [511:0] data, input longint first_cycle);
    logic [63:0] key = line_key(window, addr);
    line_rec record = null;
    count_egress++;
    if (!lines.exists(key)) begin
      fail($sformatf("egress %0d: line %h window %0d that no member completed", port, addr, window));
      return;
    end
    record = lines[key];
    record.egress_data.push_back(data);
    record.egress_port.push_back(port);
    record.egress_cycle.push_back(first_cycle);
    match_line(record);
  endfunction

  // Lines of the window with an open, incomplete round.
  function automatic int open_entries(input int window);
    int count = 0;
    foreach (lines[key]) begin
      int r;
      if (lines[key].window == window && lines[key].rounds.first(r))
        if (!lines[key].rounds[r].complete)
          count++;
    end
    return count;
  endfunction

  function automatic void sweep_model(input int window);
    foreach (lines[key])
      if (lines[key].window == window) begin
        int r;
        if (lines[key].rounds.first(r) && !lines[key].rounds[r].complete)
          lines[key].rounds.delete(r);
      end
  endfunction

  function automatic int lines_waiting(input int window);
    int count = 0;
    foreach (lines[key])
      if (window < 0 || lines[key].window == window) begin
        foreach (lines[key].rounds[r])
          if (lines[key].rounds[r].complete)
            count++;
        count += lines[key].egress_data.size();
      end
    return count;
  endfunction

  function automatic int passed_inflight(input int window);
    int count = 0;
    foreach (inflight[key])
      if (inflight[key].taken0 && (inflight[key].allowed & ALLOW_PASS) &&
          (window < 0 || inflight[key].window == window))
        count++;
    return count;
  endfunction

  // EGRESS MONITOR
  int     egress_mode = 0;                   // 0 always ready, 1 random
  int     egress_ready_percent = 100;
  bit     egress_hold [2];
  int     egress_every [2] = '{1, 1};    // ready in one cycle of every N
  int     egress_count [2];
  logic [511:0] egress_line [2];
  logic [57:0]  egress_line_addr [2];
  logic [2:0]   egress_line_window [2];
  longint egress_first [2];
  logic   egress_last_valid [2];
  logic   egress_last_ready [2];
  logic   egress_last_moved [2];
  logic [192:0] egress_last_fields [2];

  initial begin
    for (int e = 0; e < 2; e++) begin
      egress_hold[e] = 1'b0;
      egress_count[e] = 0;
      egress_first[e] = -1;
      egress_last_valid[e] = 1'b0;
      egress_last_ready[e] = 1'b0;
      egress_last_moved[e] = 1'b0;
    end
  end

  function automatic void drive_egress(input int e, input bit quiet);
    logic valid = eg_valid[e];
    logic ready;
    logic [192:0] fields = {eg_data[e], eg_addr[e], eg_beat[e], eg_window[e], 2'b0};
    if (quiet) begin
      egress_count[e] = 0;
      egress_first[e] = -1;
      egress_last_valid[e] = 1'b0;
      egress_last_moved[e] = 1'b0;
      eg_ready[e] <= 1'b1;
      return;
    end
    if (egress_last_valid[e] && !egress_last_ready[e] && (!valid || fields != egress_last_fields[e]))
      fail($sformatf("egress %0d changed while ready was low", e));
    if (egress_last_moved[e] && egress_count[e] != 0 && !valid)
      fail($sformatf("egress %0d: gap between beats of a line while ready was high", e));
    ready = 1'b1;
    if (egress_hold[e])
      ready = 1'b0;
    else if (egress_every[e] > 1)
      ready = core_cycle % egress_every[e] == 0;
    else if (egress_mode == 1)
      ready = $urandom_range(99) < egress_ready_percent;
    eg_ready[e] <= ready;
    if (valid && egress_count[e] == 0 && egress_first[e] < 0)
      egress_first[e] = core_cycle + 1;
    egress_last_valid[e] = valid;
    egress_last_ready[e] = ready;
    egress_last_fields[e] = fields;
    egress_last_moved[e] = valid && ready;
    if (valid && ready) begin
      if (eg_beat[e] != 2'(egress_count[e]))
        fail($sformatf("egress %0d: beat %0d where beat %0d was due", e, eg_beat[e], egress_count[e]));
      if (egress_count[e] == 0) begin
        egress_line_addr[e] = eg_addr[e];
        egress_line_window[e] = eg_window[e];
      end else if (eg_addr[e] != egress_line_addr[e] || eg_window[e] != egress_line_window[e])
        fail($sformatf("egress %0d: address or window changed inside a line", e));
      egress_line[e][128*egress_count[e] +: 128] = eg_data[e];
      egress_count[e]++;
      if (egress_count[e] == 4) begin
        take_egress(e, egress_line_window[e], egress_line_addr[e], egress_line[e], egress_first[e]);
        egress_count[e] = 0;
        egress_first[e] = -1;
      end
    end
  endfunction

  // Forget every line, round and job: a core reset voids them all.
  function automatic void flush_all();
    inflight.delete();
    lines.delete();
    for (int p = 0; p < 4; p++)
      tx_queue[p].delete();
    foreach (jobs[j])
      jobs[j].stopped = 1'b1;
    for (int s = 0; s < 16; s++) begin
      retry_queue[s].delete();
      source_jobs[s].delete();
      source_outstanding[s] = 0;
      passed_outstanding[s] = 0;
      pin_outstanding[s] = 0;
      txid_busy[s] = '0;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      win_now[w] = '0;
      win_alt[w] = '0;
    end
    traffic_on = 1'b0;
    exp_err_win = 0;
    exp_err_mem = 0;
    exp_err_crd = 0;
    exp_err_abt = 0;
    exp_retries = 0;
    exp_slack = 0;
    for (int p = 0; p < 4; p++)
      monitor_active[p] = 1'b0;
    for (int e = 0; e < 2; e++)
      egress_count[e] = 0;
  endfunction

  // CYCLE STEP
  // Everything the bench does in clk_core happens at the falling edge: the
  // outputs read here hold until the next rising edge, which takes the
  // inputs driven here. Transfers are booked for that rising edge.
  longint last_progress = 0;
  longint init_deadline_failed = 0;

  always @(negedge clk_core)
    cycle_step();

  function automatic void cycle_step();
    longint since_fall = core_cycle - core_fall_cycle;
    int stop_edge = test_mode ? 1 : 3;      // test mode bypasses the synchronizer
    for (int s = 0; s < 16; s++)
      returned_now[s] = 0;

    if (core_phase == PHASE_RESET) begin
      if (checks_on && since_fall >= stop_edge)
        for (int p = 0; p < 4; p++) begin
          if (ig_ready[p] || cr_valid[p])
            fail($sformatf("port %0d: ready or credit valid high %0d edges into a core reset", p, since_fall));
          if (p < 2 && eg_valid[p])
            fail($sformatf("egress %0d valid %0d edges into a core reset", p, since_fall));
        end
      for (int p = 0; p < 4; p++)
        drive_port(p, ig_ready[p] && since_fall < 3);
      for (int p = 0; p < 4; p++)
        if (since_fall >= 3)
          driver_tx[p] = null;
      drive_egress(0, 1'b1);
      drive_egress(1, 1'b1);
      return;
    end

    if (core_phase == PHASE_INIT) begin
      bit all_done = 1'b1;
      longint last = 0;
      for (int p = 0; p < 4; p++) begin
        if (cr_valid[p]) begin
          if (init_count[p] >= 16)
            fail($sformatf("credit port %0d: status after its 16 init statuses", p));
          else begin
            if (cr_status[p] != STATUS_INIT || cr_source[p] != 4'(init_count[p]) || cr_txid[p] != 4'd0)
              fail($sformatf("credit port %0d: init %0d is status %0d source %0d txid %0d",
                             p, init_count[p], cr_status[p], cr_source[p], cr_txid[p]));
            if (init_count[p] == 0 && p == 0)
              init_start_time = $realtime;
            if (init_count[p] > 0 && core_cycle != init_last[p] + 1)
              fail($sformatf("credit port %0d: init statuses not on consecutive cycles", p));
            init_count[p]++;
            init_last[p] = core_cycle;
          end
        end else if (init_count[p] > 0 && init_count[p] < 16)
          fail($sformatf("credit port %0d: gap in the init statuses after source %0d", p, init_count[p] - 1));
        if (init_count[p] < 16 || core_cycle == init_last[p]) begin
          all_done = 1'b0;
          if (ig_ready[p])
            fail($sformatf("port %0d ready before its init statuses ended", p));
        end else if (core_cycle == init_last[p] + 1 && !ig_ready[p])
          fail($sformatf("port %0d ready did not rise in the cycle after the last init", p));
        if (init_last[p] > last)
          last = init_last[p];
      end
      for (int e = 0; e < 2; e++)
        if (eg_valid[e])
          fail($sformatf("egress %0d valid before the init statuses ended", e));
      if (core_cycle - core_rise_cycle > 81 && init_deadline_failed != core_rise_cycle) begin
        fail("ingress ready not up 80 cycles after rst_core_n rose");
        init_deadline_failed = core_rise_cycle;
      end
      if (!all_done) begin
        for (int p = 0; p < 4; p++)
          drive_port(p, 1'b0);
        drive_egress(0, 1'b1);
        drive_egress(1, 1'b1);
        return;
      end

      // the first cycle with ready up runs as a normal cycle
      core_phase = PHASE_RUN;
      init_done_cycle = last;
      init_done_time = $realtime;
      last_progress = core_cycle;
      if (core_cycle - core_rise_cycle > 80)
        fail($sformatf("ready rose %0d cycles after rst_core_n rose", core_cycle - core_rise_cycle));
    end

    // statuses of this cycle
    for (int p = 0; p < 4; p++)
      if (cr_valid[p]) begin
        take_status(p, cr_source[p], cr_txid[p], cr_status[p]);
        last_progress = core_cycle;
      end

    // ready stays up inside a line
    for (int p = 0; p < 4; p++)
      if (monitor_active[p] && !ig_ready[p])
        fail($sformatf("port %0d: ready low inside a line", p));

    for (int p = 0; p < 4; p++)
      drive_port(p, ig_ready[p]);
    drive_egress(0, 1'b0);
    drive_egress(1, 1'b0);
  endfunction

  // APB MASTER
  realtime apb_setup_time = 0;
  int     apb_timeout = 200;

  // One process runs every APB transfer, so that the pin sequence below is
  // built once and not at each register access.
  class apb_request;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          ended;
    bit          done;
  endclass

  apb_request apb_requests [$];

  initial begin
    apb_request request;
    forever begin
      @(negedge clk_apb);
      if (apb_requests.size() > 0 && rst_apb_n) begin
        request = apb_requests.pop_front();
        request.waits = 0;
        request.ended = 1'b0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.addr;
        apb_pwdata = request.wdata;
        apb_setup_time = $realtime;
        @(negedge clk_apb);
        apb_penable = 1'b1;
        forever begin
          if (!rst_apb_n)
            break;
          if (apb_pready) begin
            request.rdata = apb_prdata;
            request.slverr = apb_pslverr;
            request.ended = 1'b1;
            break;
          end
          request.waits++;
          if (request.waits > apb_timeout) begin
            fail($sformatf("APB access to %h got no pready", request.addr));
            break;
          end
          @(negedge clk_apb);
        end
        if (request.ended)
          @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        request.done = 1'b1;
      end else if (apb_requests.size() > 0) begin
        request = apb_requests.pop_front();
        request.done = 1'b1;
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits,
                            output bit ended);
    apb_request request = new();
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    apb_requests.push_back(request);
    while (!request.done)
      @(clk_apb);
    rdata = request.rdata;
    slverr = request.slverr;
    waits = request.waits;
    ended = request.ended;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit ended;
    apb_access(1'b1, addr, data, rdata, slverr, waits, ended);
    if (!ended)
      fail($sformatf("write of %h to %h did not end", data, addr));
    else if (slverr != expect_error)
      fail($sformatf("write of %h to %h: PSLVERR %0d, expected %0d", data, addr, slverr, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error);
    bit slverr;
    int waits;
    bit ended;
    apb_access(1'b0, addr, '0, data, slverr, waits, ended);
    if (!ended)
      fail($sformatf("read of %h did not end", addr));
    else if (slverr != expect_error)
      fail($sformatf("read of %h: PSLVERR %0d, expected %0d", addr, slverr, expect_error));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(addr, data, 1'b0);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", addr, data & mask, expected & mask));
  endtask

  // APB pready stays low in an APB reset, from the first clk_apb edge in test
  // mode, where the pin bypasses the synchronizer.
  always @(negedge clk_apb)
    if (checks_on && !rst_apb_n && apb_cycle - apb_fall_cycle >= (test_mode ? 1 : 3) && apb_pready)
      fail($sformatf("apb_pready high %0d clk_apb edges into an APB reset%s", apb_cycle - apb_fall_cycle,
                     test_mode ? " in test mode" : ""));

  // REGISTER MAP

  localparam int R_BASE_LO = 0;
  localparam int R_BASE_HI = 1;
  localparam int R_SIZE_LO = 2;
  localparam int R_SIZE_HI = 3;
  localparam int R_MASK    = 4;
  localparam int R_CTRL    = 5;
  localparam int R_FREED   = 6;
  localparam logic [11:0] A_ERR_WIN = 12'h100;
  localparam logic [11:0] A_ERR_MEM = 12'h104;
  localparam logic [11:0] A_ERR_CRD = 12'h108;
  localparam logic [11:0] A_ERR_ABT = 12'h10C;
  localparam logic [11:0] A_RETRIES = 12'h110;
  localparam logic [11:0] A_ID      = 12'h1FC;

  task automatic window_setup(input int w, input logic [57:0] base, input logic [33:0] size,
                              input logic [15:0] mask);
    reg_write(reg_addr(w, R_BASE_LO), base[31:0], 1'b0);
    reg_write(reg_addr(w, R_BASE_HI), {6'd0, base[57:32]}, 1'b0);
    reg_write(reg_addr(w, R_SIZE_LO), size[31:0], 1'b0);
    reg_write(reg_addr(w, R_SIZE_HI), {30'd0, size[33:32]}, 1'b0);
    reg_write(reg_addr(w, R_MASK), {16'd0, mask}, 1'b0);
    win_now[w].base = base;
    win_now[w].size = size;
    win_now[w].mask = mask;
  endtask

  task automatic window_enable(input int w);
    win_alt = win_now;
    win_alt[w].enable = 1'b1;
    alt_active = 1'b1;
    reg_write(reg_addr(w, R_CTRL), 32'd1, 1'b0);
    win_now = win_alt;
    alt_active = 1'b0;
  endtask

  task automatic window_open(input int w, input logic [57:0] base, input logic [33:0] size,
                             input logic [15:0] mask);
    window_setup(w, base, size, mask);
    window_enable(w);
  endtask

  // Disable a window, wait for BUSY to fall and check what the sweep freed.
  task automatic window_close(input int w, output int freed);
    logic [31:0] data;
    int polls = 0;
    win_alt = win_now;
    win_alt[w].enable = 1'b0;
    alt_active = 1'b1;
    reg_write(reg_addr(w, R_CTRL), 32'd0, 1'b0);
    win_now = win_alt;
    alt_active = 1'b0;
    forever begin
      reg_read(reg_addr(w, R_CTRL), data, 1'b0);
      if (data[0])
        fail($sformatf("window %0d still enabled after its disable", w));
      if (!data[1])
        break;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("window %0d BUSY did not fall", w));
        break;
      end
    end
    if (passed_inflight(w) != 0)
      fail($sformatf("window %0d BUSY fell with %0d of its lines still without status", w, passed_inflight(w)));
    if (lines_waiting(w) != 0)
      fail($sformatf("window %0d BUSY fell before %0d of its reduced lines left", w, lines_waiting(w)));
    reg_read(reg_addr(w, R_FREED), data, 1'b0);
    freed = data[10:0];
    if (freed != open_entries(w))
      fail($sformatf("window %0d FREED %0d, expected %0d", w, freed, open_entries(w)));
    sweep_model(w);
    foreach (jobs[j])
      if (jobs[j].window == w)
        jobs[j].stopped = 1'b1;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    reg_read(A_ERR_WIN, value, 1'b0);
    if (value < exp_err_win || value > exp_err_win + exp_slack)
      fail($sformatf("ERR_WIN %0d, expected %0d", value, exp_err_win));
    reg_read(A_ERR_MEM, value, 1'b0);
    if (value < exp_err_mem || value > exp_err_mem + exp_slack)
      fail($sformatf("ERR_MEM %0d, expected %0d", value, exp_err_mem));
    reg_read(A_ERR_CRD, value, 1'b0);
    if (value < exp_err_crd || value > exp_err_crd + exp_slack)
      fail($sformatf("ERR_CRD %0d, expected %0d", value, exp_err_crd));
    reg_read(A_ERR_ABT, value, 1'b0);
    if (value != exp_err_abt)
      fail($sformatf("ERR_ABT %0d, expected %0d", value, exp_err_abt));
    reg_read(A_RETRIES, value, 1'b0);
    if (value != exp_retries)
      fail($sformatf("RETRIES %0d, expected %0d", value, exp_retries));
  endtask

  // Every register reads 0 after a core reset, ID aside. The counters are
  // left to check_counters once lines have run since the reset.
  task automatic check_reset_values(input bit counters);
    for (int w = 0; w < window_count; w++)
      for (int r = 0; r < 7; r++)
        reg_expect(reg_addr(w, r), 32'd0, 32'hFFFF_FFFF);
    if (counters) begin
      reg_expect(A_ERR_WIN, 0, 32'hFFFF_FFFF);
      reg_expect(A_ERR_MEM, 0, 32'hFFFF_FFFF);
      reg_expect(A_ERR_CRD, 0, 32'hFFFF_FFFF);
      reg_expect(A_ERR_ABT, 0, 32'hFFFF_FFFF);
      reg_expect(A_RETRIES, 0, 32'hFFFF_FFFF);
    end
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // SEQUENCING
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_init();
    int guard = 0;
    while (core_phase != PHASE_RUN) begin
      @(negedge clk_core);
      guard++;
      if (guard > 2000) begin
        fail("init statuses never ended");
        break;
      end
    end
  endtask

  task automatic start_resets();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(apb_period * 4.5);
    rst_apb_n = 1'b1;
    #(core_period * 1.3);
    rst_core_n = 1'b1;
    wait_init();
    @(negedge clk_apb);
  endtask

  function automatic bit idle();
    for (int p = 0; p < 4; p++)
      if (driver_tx[p] != null || tx_queue[p].size() > 0)
        return 1'b0;
    for (int s = 0; s < 16; s++)
      if (retry_queue[s].size() > 0)
        return 1'b0;
    foreach (jobs[j])
      if (!jobs[j].stopped)
        for (int s = 0; s < 16; s++)
          if (jobs[j].mask[s] && jobs[j].position[s] < jobs[j].rounds * jobs[j].order.size())
            return 1'b0;
    return inflight.size() == 0 && lines_waiting(-1) == 0;
  endfunction

  // Wait until every line has its status and every reduced line has left.
  task automatic drain(input int limit);
    int quiet = 0;
    last_progress = core_cycle;
    while (!idle()) begin
      @(negedge clk_core);
      if (core_cycle - last_progress > limit) begin
        fail($sformatf("no progress for %0d cycles: %0d lines outstanding, %0d reduced lines waiting",
                       limit, inflight.size(), lines_waiting(-1)));
        foreach (inflight[key])
          note($sformatf("outstanding: port %0d source %0d txid %0d addr %h taken0 %0d taken3 %0d",
                         inflight[key].port, inflight[key].source, inflight[key].txid, inflight[key].addr,
                         inflight[key].taken0, inflight[key].taken3));
        break;
      end
    end
    foreach (jobs[j])
      if (!jobs[j].stopped)
        for (int s = 0; s < 16; s++)
          if (jobs[j].mask[s])
            jobs[j].member_done[s] = 1'b1;
    core_cycles(4);
  endtask

  // Send one directed line and wait for its status.
  task automatic send_wait(input line_tx tx);
    tx_queue[tx.port].push_back(tx);
    wait_status(tx);
  endtask

  task automatic wait_status(input line_tx tx);
    int guard = 0;
    while (!tx.done) begin
      @(negedge clk_core);
      guard++;
      if (guard > 5000) begin
        fail($sformatf("directed line %h of source %0d got no status", tx.addr, tx.source));
        break;
      end
    end
  endtask

  function automatic line_tx directed(input int s, input int p, input logic [57:0] addr, input logic [511:0] data,
                                      input int status);
    line_tx tx = new_line(s, p, addr, data);
    tx.expect_status = status;
    return tx;
  endfunction

  task automatic wait_egress_left(input int guard_cycles);
    int guard = 0;
    while (lines_waiting(-1) != 0 && guard < guard_cycles) begin
      @(negedge clk_core);
      guard++;
    end
    if (lines_waiting(-1) != 0)
      fail($sformatf("%0d reduced lines did not leave", lines_waiting(-1)));
  endtask

  function automatic job_rec make_job(input int window, input logic [15:0] mask, input logic [57:0] base,
                                      input int count, input int rounds);
    job_rec job = new();
    job.window = window;
    job.mask = mask;
    job.base = base;
    job.rounds = rounds;
    job.round_offset = round_counter;
    round_counter += rounds + 1;
    job.values = 0;
    job.gap_percent = 0;
    job.may_fail = 1'b0;
    job.pending_egress = 0;
    job.left_egress = 0;
    job.inflight = 0;
    job.stopped = 1'b0;
    job.resend_delay = -1;
    for (int s = 0; s < 16; s++) begin
      job.start_at[s] = 0;
      job.position[s] = 0;
      job.member_done[s] = !mask[s];
      job.first_send[s] = -1;
      job.last_send[s] = -1;
      job.absorbed[s] = 0;
      job.retried[s] = 0;
      job.most_open[s] = 0;
      job.pace[s] = 0;
      job.latest_first[s] = 1'b0;
      job.resend_only[s] = 1'b0;
      job.last_made[s] = -1000;
    end
    for (int i = 0; i < count; i++)
      job.order.push_back(34'(i));
    job.spare = 34'(count);
    return job;
  endfunction

  function automatic int add_job(input job_rec job);
    jobs.push_back(job);
    for (int s = 0; s < 16; s++)
      if (job.mask[s])
        source_jobs[s].push_back(jobs.size() - 1);
    return jobs.size() - 1;
  endfunction

  task automatic finish();
    int leftover = 0;
    foreach (lines[key]) begin
      leftover += lines[key].egress_data.size();
      foreach (lines[key].rounds[r])
        if (lines[key].rounds[r].complete)
          leftover++;
    end
    if (leftover != 0)
      fail($sformatf("%0d reduced lines unmatched at the end", leftover));
    $display("SUMMARY ingress beats taken %0d %0d %0d %0d, cycles waiting for ready %0d %0d %0d %0d",
             busy_cycles[0], busy_cycles[1], busy_cycles[2], busy_cycles[3],
             stall_cycles[0], stall_cycles[1], stall_cycles[2], stall_cycles[3]);
    $display("SUMMARY absorbed %0d retry %0d error %0d egress lines %0d aborts %0d dropped beats %0d resets %0d",
             count_absorbed, count_retry, count_error, count_egress, aborts_seen, dropped_beats, resets_seen);
    if (bench_log::error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", bench_log::error_count);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 400.0;
    if ($value$plusargs("limit_us=%f", limit_us))
      ;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s passed %0.0f us", test_name, limit_us));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // X CHECK
  // Control outputs must be known from three edges after each reset rise.
  bit xcheck_on = 1'b0;

  always @(posedge rst_core_n) begin
    xcheck_on = 1'b0;
    repeat (3) @(posedge clk_core);
    xcheck_on = rst_core_n;
  end

  always @(negedge rst_core_n)
    xcheck_on = 1'b0;

  always @(negedge clk_core)
    if (xcheck_on && rst_apb_n) begin
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(ig_ready[p]) || $isunknown(cr_valid[p]))
          fail($sformatf("port %0d: ready or credit valid unknown after reset", p));
        else if (cr_valid[p] && ($isunknown(cr_status[p]) || $isunknown(cr_source[p]) || $isunknown(cr_txid[p])))
          fail($sformatf("credit port %0d: status fields unknown while valid", p));
      end
      for (int e = 0; e < 2; e++) begin
        if ($isunknown(eg_valid[e]))
          fail($sformatf("egress %0d valid unknown after reset", e));
        else if (eg_valid[e] && ($isunknown(eg_beat[e]) || $isunknown(eg_window[e]) || $isunknown(eg_addr[e])))
          fail($sformatf("egress %0d header unknown while valid", e));
      end
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr))
        fail("apb_pready or apb_pslverr unknown after reset");
      if ($isunknown(scan_out))
        fail("scan_out unknown");
    end

  // Send a directed line whose status the set model predicts.
  task automatic send_modeled(input set_model model, input int s, input int p, input int window,
                              input logic [57:0] base, input logic [57:0] addr, input logic [15:0] mask,
                              input logic [511:0] data, input int round_id);
    decision_t decision;
    place_t place = place_of(34'(addr - base));
    line_tx tx = null;
    decision = model.apply(3'(window), place.tag, mask, 4'(s), 2, data);
    tx = directed(s, p, addr, data, status_of(decision));
    tx.round_id = round_id;
    send_wait(tx);
    wait_egress_left(400);
  endtask

  // Resend every directed line that came back retry until it is absorbed.
  task automatic resend_retried(input line_tx sent [$]);
    line_tx pending [$];
    line_tx tx = null;
    int guard = 0;
    pending = sent;
    while (pending.size() > 0 && guard < 50) begin
      line_tx next [$];
      guard++;
      foreach (pending[i])
        if (!pending[i].done)
          next.push_back(pending[i]);
        else if (pending[i].status == STATUS_RETRY) begin
          tx = new_line(pending[i].source, pending[i].port, pending[i].addr, pending[i].data);
          tx.round_id = pending[i].round_id;
          tx_queue[tx.port].push_back(tx);
          next.push_back(tx);
        end
      pending = next;
      core_cycles(20);
    end
    if (pending.size() > 0)
      fail("directed lines still retried after 50 attempts");
  endtask

  // MODEL SELF TEST
  task automatic test_model();
    logic [15:0] member_lanes [4][32];
    logic [15:0] expected [32];
    logic [511:0] contributions [$];
    logic [511:0] line;
    logic [33:0] offset;
    check_value(fp32_add(32'h3F80_0000, 32'h3380_0000), 32'h3F80_0000, "1 + 2^-24 ties to even");
    check_value(fp32_add(32'h3F80_0001, 32'h3380_0000), 32'h3F80_0002, "odd + half ulp rounds up");
    check_value(fp32_add(32'h0080_0000, 32'h80C0_0000), 32'h8000_0000, "subnormal result flushed to -0");
    check_value(fp32_add(32'h7F7F_FFFF, 32'h7300_0000), 32'h7F80_0000, "overflow on a tie");
    check_value(fp32_add(32'h7F7F_FFFF, 32'h7280_0000), 32'h7F7F_FFFF, "below half ulp at the top");
    check_value(fp32_add(32'h7F80_0000, 32'hFF80_0000), 32'h7FC0_0000, "inf minus inf");
    check_value(fp32_add(32'h7F80_0001, 32'h3F80_0000), 32'h7FC0_0000, "signalling NaN input");
    check_value(fp32_add(32'h8000_0000, 32'h0000_0000), 32'h0000_0000, "-0 + +0");
    check_value(fp32_add(32'h8000_0000, 32'h8000_0000), 32'h8000_0000, "-0 + -0");
    check_value(fp32_add(32'h3F80_0000, 32'hBF80_0000), 32'h0000_0000, "x - x");
    check_value(fp32_add(32'h4B80_0000, 32'h3F80_0000), 32'h4B80_0000, "2^24 + 1");
    check_value(fp32_add(32'hC000_0000, 32'h3F80_0000), 32'hBF80_0000, "-2 + 1");
    check_value(bf16_to_fp32(16'h0001), 32'h0000_0000, "BF16 subnormal input");
    check_value(bf16_to_fp32(16'h8001), 32'h8000_0000, "negative BF16 subnormal input");
    check_value(fp32_to_bf16(32'h3F80_8000), 32'h3F80, "BF16 tie to even, down");
    check_value(fp32_to_bf16(32'h3F81_8000), 32'h3F82, "BF16 tie to even, up");
    check_value(fp32_to_bf16(32'h3F80_8001), 32'h3F81, "BF16 above the tie");
    check_value(fp32_to_bf16(32'h7F7F_8000), 32'h7F80, "BF16 rounds to infinity");
    check_value(fp32_to_bf16(32'hFFC1_2345), 32'h7FC0, "BF16 NaN");
    check_value(fp32_to_bf16(32'h8000_0000), 32'h8000, "BF16 -0");
    for (int i = 0; i < 2000; i++) begin
      offset = {2'($urandom()), $urandom()};
      if (offset_of(place_of(offset)) != offset)
        fail($sformatf("hash inverse fails for offset %h", offset));
      if (rebuild_addr(58'h12_3456_789A, place_of(offset)) != 58'h12_3456_789A + {24'd0, offset})
        fail($sformatf("address rebuild fails for offset %h", offset));
    end
    if (decide(1'b0, 16'd0, 16'h0020, 4'd5, 1'b1, 1'b0) != DECIDE_COMPLETE)
      fail("one-member window must complete on a miss in a full set");
    if (decide(1'b1, 16'h0001, 16'h0007, 4'd0, 1'b1, 1'b1) != DECIDE_RETRY_EARLY)
      fail("early next round must retry");
    if (decide(1'b1, 16'h0003, 16'h0007, 4'd2, 1'b0, 1'b1) != DECIDE_RETRY_QUEUE)
      fail("completion without a queue line must retry");
    test_reservations();
    arith_lanes(member_lanes, expected);
    for (int m = 0; m < 4; m++)
      contributions.push_back(lanes_line(member_lanes[m]));
    line = reduce_line(contributions);
    for (int i = 0; i < 26; i++)
      if (line[16*i +: 16] != expected[i])
        fail($sformatf("model lane %0d gives %h, hand value %h", i, line[16*i +: 16], expected[i]));
  endtask

  // The reservation of the set model, step by step: tag, source, free output
  // queue lines and the decision. Window 0 has members 0 and 1. Line 5 holds
  // it for a way and line 2 for a queue line, and in the end source 0 gives
  // way once to source 1 for the way that line 6 held.
  function automatic void test_reservations();
    set_model model = new();
    logic [511:0] line = '0;
    int steps [21][4] = '{
      '{1, 0, 2, DECIDE_ALLOCATE}, '{2, 0, 2, DECIDE_ALLOCATE}, '{3, 0, 2, DECIDE_ALLOCATE},
      '{4, 0, 2, DECIDE_ALLOCATE}, '{5, 0, 2, DECIDE_RETRY_FULL}, '{1, 1, 2, DECIDE_COMPLETE},
      '{6, 0, 2, DECIDE_RETRY_FULL}, '{5, 1, 2, DECIDE_ALLOCATE}, '{2, 1, 0, DECIDE_RETRY_QUEUE},
      '{3, 1, 1, DECIDE_RETRY_QUEUE}, '{2, 1, 1, DECIDE_COMPLETE}, '{3, 1, 1, DECIDE_COMPLETE},
      '{7, 0, 2, DECIDE_ALLOCATE}, '{8, 0, 2, DECIDE_ALLOCATE}, '{6, 0, 2, DECIDE_RETRY_FULL},
      '{9, 1, 2, DECIDE_RETRY_FULL}, '{4, 1, 2, DECIDE_COMPLETE}, '{9, 1, 2, DECIDE_RETRY_FULL},
      '{6, 1, 2, DECIDE_ALLOCATE}, '{10, 0, 2, DECIDE_RETRY_FULL}, '{9, 1, 2, DECIDE_RETRY_FULL}};
    decision_t decision;
    decision_t wanted;
    foreach (steps[i]) begin
      decision = model.apply(3'd0, 26'(steps[i][0]), 16'h0003, 4'(steps[i][1]), steps[i][2], line);
      wanted = decision_t'(steps[i][3]);
      if (decision != wanted)
        fail($sformatf("set model step %0d (tag %0d, source %0d): %s, expected %s", i, steps[i][0], steps[i][1],
                       decision.name(), wanted.name()));
      if (i == 19 && !(model.excluded && model.excluded_source == 4'd0 && !model.held))
        fail("set model: source 0 does not give way after source 1 was refused");
    end
    if (!model.held || model.held_tag != 26'd9 || model.held_source != 4'd1 || model.excluded)
      fail("set model: line 9 of source 1 does not hold the reservation");
    if (model.sweep(3'd0) != 4 || model.held)
      fail("set model keeps the reservation through a sweep of its window");
  endfunction

  function automatic void check_value(input logic [31:0] seen, input logic [31:0] expected, input string what);
    if (seen != expected)
      fail($sformatf("model: %s gives %h, expected %h", what, seen, expected));
  endfunction

  // Four members' lanes, decided in member order, with the hand-worked sums.
  function automatic void arith_lanes(output logic [15:0] lanes [4][32], output logic [15:0] expected [32]);
    logic [15:0] table_rows [26][5] = '{
      '{16'h4B80, 16'h4780, 16'h3F80, 16'h3F80, 16'h4B80},
      '{16'h3F80, 16'h3F80, 16'h4B80, 16'h4780, 16'h4B81},
      '{16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000},
      '{16'h8000, 16'h0000, 16'h8000, 16'h8000, 16'h0000},
      '{16'h3F80, 16'hBF80, 16'h8000, 16'h8000, 16'h0000},
      '{16'h7F80, 16'h3F80, 16'h3F80, 16'h3F80, 16'h7F80},
      '{16'h7F80, 16'hFF80, 16'h0000, 16'h0000, 16'h7FC0},
      '{16'h7FC1, 16'h3F80, 16'h0000, 16'h0000, 16'h7FC0},
      '{16'hFF81, 16'h3F80, 16'h0000, 16'h0000, 16'h7FC0},
      '{16'h7F7F, 16'h7B00, 16'h8000, 16'h8000, 16'h7F80},
      '{16'h7F7F, 16'h7F7F, 16'h8000, 16'h8000, 16'h7F80},
      '{16'h0080, 16'h80C0, 16'h8000, 16'h8000, 16'h8000},
      '{16'h0080, 16'h80C0, 16'h8000, 16'h0000, 16'h0000},
      '{16'h0001, 16'h8001, 16'h8000, 16'h8000, 16'h0000},
      '{16'h8001, 16'h8001, 16'h8001, 16'h8001, 16'h8000},
      '{16'h3F80, 16'h3B80, 16'h8000, 16'h8000, 16'h3F80},
      '{16'h3F81, 16'h3B80, 16'h8000, 16'h8000, 16'h3F82},
      '{16'h0080, 16'h0080, 16'h8000, 16'h8000, 16'h0100},
      '{16'h4B80, 16'hCB80, 16'h3F80, 16'h8000, 16'h3F80},
      '{16'hFF80, 16'hBF80, 16'h8000, 16'h8000, 16'hFF80},
      '{16'h7F80, 16'h7FC0, 16'h8000, 16'h8000, 16'h7FC0},
      '{16'hFF7F, 16'hFF7F, 16'h8000, 16'h8000, 16'hFF80},
      '{16'h3F80, 16'h3380, 16'h3380, 16'h3380, 16'h3F80},
      '{16'h0080, 16'h8000, 16'h8000, 16'h8000, 16'h0080},
      '{16'h8080, 16'h0000, 16'h8000, 16'h8000, 16'h8080},
      '{16'h4780, 16'hC780, 16'h8000, 16'h8000, 16'h0000}};
    for (int i = 0; i < 32; i++) begin
      for (int m = 0; m < 4; m++)
        lanes[m][i] = (i < 26) ? table_rows[i][m] : {1'($urandom_range(1)), 8'($urandom_range(140, 110)), 7'($urandom())};
      expected[i] = (i < 26) ? table_rows[i][4] : 16'h0000;
    end
  endfunction

  // ARITHMETIC
  // One sender on one port, and each contribution waits for its status, so
  // the slice decides them in the order sent.
  task automatic test_arith();
    logic [15:0] member_lanes [4][32];
    logic [15:0] expected [32];
    logic [15:0] single [32];
    logic [57:0] base = 58'h0000_0123_4500;
    logic [57:0] addr;
    line_tx tx = null;
    test_model();
    start_resets();
    window_open(0, base, 34'h10_0000, 16'h000F);
    window_open(1, 58'h0000_0200_0000, 34'h100, 16'h0020);

    // crafted lanes, every slice
    for (int slice = 0; slice < 8; slice++) begin
      arith_lanes(member_lanes, expected);
      addr = line_in(base, slice, $urandom_range(31), slice + 1);
      for (int m = 0; m < 4; m++)
        send_wait(directed(m, 0, addr, lanes_line(member_lanes[m]), STATUS_ABSORBED));
      wait_egress_left(400);
    end

    // wide exponents, where the order of additions shows in the result
    for (int k = 0; k < 24; k++) begin
      addr = line_in(base, $urandom_range(7), $urandom_range(31), 100 + k);
      for (int m = 0; m < 4; m++) begin
        int member = (k % 2 == 0) ? m : 3 - m;
        tx = directed(member, member % 4, addr, wide_line(), STATUS_ABSORBED);
        send_wait(tx);
      end
      wait_egress_left(400);
    end

    // one-member window: a miss completes with the contribution itself
    for (int k = 0; k < 8; k++) begin
      single = '{16'h8000, 16'h0000, 16'h0001, 16'h8001, 16'h7FC1, 16'hFF80, 16'h7F80, 16'h3F80,
                 16'hFF81, 16'h7F7F, 16'h0080, 16'h8080, 16'h4B81, 16'hC001, 16'h0100, 16'h3B80,
                 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0,
                 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
      for (int i = 16; i < 32; i++)
        single[i] = {1'($urandom_range(1)), 8'($urandom_range(254, 1)), 7'($urandom())};
      tx = directed(5, k % 4, line_in(58'h0000_0200_0000, k, k, 0), lanes_line(single), STATUS_ABSORBED);
      send_wait(tx);
    end
    wait_egress_left(400);
    drain(2000);
    check_counters();
  endtask

  // PROTOCOL AND ERRORS
  task automatic test_protocol();
    logic [57:0] base0 = 58'h0000_0000_2000;
    logic [31:0] data;
    line_tx tx = null;
    line_tx first = null;
    line_tx batch [$];
    logic [11:0] unlisted [8] = '{12'h01C, 12'h0FC, 12'h114, 12'h118, 12'h1F8, 12'h200, 12'h400, 12'hFFC};
    int freed;
    start_resets();
    check_reset_values(1'b1);
    window_open(0, base0, 34'd256, 16'h00FF);
    window_open(1, 58'h0000_0001_0000, 34'd64, 16'h0F00);
    window_open(2, 58'h0000_0001_0020, 34'd64, 16'hF000);

    // beat 0 checks
    send_wait(directed(0, 0, 58'h0000_0900_0000, exact_line(0), STATUS_ERROR));
    send_wait(directed(9, 1, base0 + 58'd3, exact_line(0), STATUS_ERROR));
    send_wait(directed(12, 2, 58'h0000_0001_0030, exact_line(0), STATUS_ERROR));
    send_wait(directed(8, 3, 58'h0000_0001_0030, exact_line(0), STATUS_ABSORBED));
    send_wait(directed(12, 0, 58'h0000_0001_0050, exact_line(0), STATUS_ABSORBED));
    send_wait(directed(1, 1, base0 + 58'd255, exact_line(0), STATUS_ABSORBED));
    send_wait(directed(1, 1, base0 + 58'd256, exact_line(0), STATUS_ERROR));
    send_wait(directed(1, 1, base0 - 58'd1, exact_line(0), STATUS_ERROR));

    // aborted lines, each followed by a clean line on the same port
    for (int kind = 0; kind < 7; kind++) begin
      int p = kind % 4;
      tx = directed(2, p, base0 + 58'(16 + kind), exact_line(0), STATUS_ERROR);
      tx.expect_abort = 1'b1;
      case (kind)
        0: begin
          tx.beat_number[2] = 2'd3;
          tx.beats_to_send = 3;
        end
        1: tx.beat_addr[1] = tx.addr + 58'd1;
        2: tx.beat_source[2] = 4'd3;
        3: tx.beat_txid[3] = tx.txid ^ 4'd1;
        4: tx.gap[2] = 9;
        5: tx.gap[3] = 12;
        default: begin
          tx.beats_to_send = 2;
          tx.beat_number[1] = 2'd2;
        end
      endcase
      send_wait(tx);
      send_wait(directed(3, p, base0 + 58'(32 + kind), exact_line(0), STATUS_ABSORBED));
    end

    // beat 0 in the middle of a line aborts it and starts the next
    first = directed(2, 0, base0 + 58'd40, exact_line(0), STATUS_ERROR);
    first.expect_abort = 1'b1;
    first.beats_to_send = 2;
    tx = directed(2, 0, base0 + 58'd41, exact_line(0), STATUS_ABSORBED);
    tx_queue[0].push_back(first);
    send_wait(tx);
    core_cycles(30);

    // gaps of 8 cycles are legal
    tx = directed(4, 1, base0 + 58'd50, exact_line(0), STATUS_ABSORBED);
    tx.gap[1] = 8;
    tx.gap[2] = 8;
    tx.gap[3] = 8;
    send_wait(tx);

    // a source's ninth line is refused
    for (int i = 0; i < 9; i++) begin
      tx = directed(5, i % 4, base0 + 58'(64 + i), exact_line(0), -1);
      tx.deliberate = 1'b1;
      batch.push_back(tx);
    end
    foreach (batch[i])
      tx_queue[batch[i].port].push_back(batch[i]);
    drain(2000);
    if (credit_errors_seen == 0)
      fail("no line met a source with all 8 credits taken");
    send_wait(directed(5, 2, base0 + 58'd80, exact_line(0), STATUS_ABSORBED));

    // register rules
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(12'h1FF, ID_VALUE, 32'hFFFF_FFFF);
    reg_write(reg_addr(0, R_BASE_LO), 32'h5555_0000, 1'b1);
    reg_write(reg_addr(0, R_BASE_HI), 32'h1, 1'b1);
    reg_write(reg_addr(0, R_SIZE_LO), 32'h10, 1'b1);
    reg_write(reg_addr(0, R_SIZE_HI), 32'h1, 1'b1);
    reg_write(reg_addr(0, R_MASK), 32'hFFFF, 1'b1);
    reg_expect(reg_addr(0, R_BASE_LO), base0[31:0], 32'hFFFF_FFFF);
    reg_expect(reg_addr(0, R_BASE_HI), 32'd0, 32'h03FF_FFFF);
    reg_expect(reg_addr(0, R_SIZE_LO), 32'd256, 32'hFFFF_FFFF);
    reg_expect(reg_addr(0, R_SIZE_HI), 32'd0, 32'h3);
    reg_expect(reg_addr(0, R_MASK), 32'h00FF, 32'hFFFF);
    reg_write(reg_addr(0, R_CTRL), 32'd1, 1'b0);
    reg_expect(reg_addr(0, R_CTRL), 32'd1, 32'h3);
    reg_write(reg_addr(5, R_CTRL), 32'd0, 1'b0);
    reg_expect(reg_addr(5, R_CTRL), 32'd0, 32'h3);
    reg_write(reg_addr(3, R_FREED), 32'h7, 1'b1);
    reg_write(A_ERR_WIN, 32'h7, 1'b1);
    reg_write(A_ERR_MEM, 32'h7, 1'b1);
    reg_write(A_ERR_CRD, 32'h7, 1'b1);
    reg_write(A_ERR_ABT, 32'h7, 1'b1);
    reg_write(A_RETRIES, 32'h7, 1'b1);
    reg_write(A_ID, 32'h7, 1'b1);
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(reg_addr(3, R_FREED), 32'd0, 32'h7FF);
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], data, 1'b1);
      reg_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
    end
    window_setup(6, 58'h3FF_FFFF_FFFF_FFFF, 34'h3_FFFF_FFFF, 16'hFFFF);
    reg_expect(reg_addr(6, R_BASE_LO), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    reg_expect(reg_addr(6, R_BASE_HI), 32'h03FF_FFFF, 32'h03FF_FFFF);
    reg_expect(reg_addr(6, R_SIZE_HI), 32'h3, 32'h3);
    reg_expect(reg_addr(6, R_MASK), 32'hFFFF, 32'hFFFF);

    drain(2000);
    check_counters();
    window_close(0, freed);
    window_close(1, freed);
    window_close(2, freed);

    // a write reaches its own register alone: every window gets its low words
    // first and its high words after, in two passes whose values are each
    // other's complement, and every register is read back after each pass
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] values [8][5];
      for (int w = 0; w < 8; w++)
        for (int r = 0; r < 5; r++) begin
          values[w][r] = 32'h9E37_79B9 * (w * 5 + r + 1);
          if (pass == 1)
            values[w][r] = ~values[w][r];
        end
      for (int w = 0; w < 8; w++) begin
        reg_write(reg_addr(w, R_BASE_LO), values[w][R_BASE_LO], 1'b0);
        reg_write(reg_addr(w, R_SIZE_LO), values[w][R_SIZE_LO], 1'b0);
        reg_write(reg_addr(w, R_MASK), values[w][R_MASK], 1'b0);
      end
      for (int w = 0; w < 8; w++) begin
        reg_write(reg_addr(w, R_BASE_HI), values[w][R_BASE_HI], 1'b0);
        reg_write(reg_addr(w, R_SIZE_HI), values[w][R_SIZE_HI], 1'b0);
      end
      for (int w = 0; w < 8; w++) begin
        reg_expect(reg_addr(w, R_BASE_LO), values[w][R_BASE_LO], 32'hFFFF_FFFF);
        reg_expect(reg_addr(w, R_BASE_HI), values[w][R_BASE_HI], 32'h03FF_FFFF);
        reg_expect(reg_addr(w, R_SIZE_LO), values[w][R_SIZE_LO], 32'hFFFF_FFFF);
        reg_expect(reg_addr(w, R_SIZE_HI), values[w][R_SIZE_HI], 32'h3);
        reg_expect(reg_addr(w, R_MASK), values[w][R_MASK], 32'hFFFF);
      end
    end
  endtask

  // WINDOW CONTROL
  task automatic test_windows();
    logic [57:0] base0 = 58'h0000_0040_0000;
    logic [57:0] base2 = 58'h0000_0081_0000;
    logic [57:0] addr;
    logic [31:0] data;
    line_tx tx = null;
    job_rec job = null;
    int freed;
    int j;
    realtime left_time;
    start_resets();

    // open lines swept out, then the base moved and moved back
    window_open(0, base0, 34'd1024, 16'h0003);
    for (int i = 0; i < 12; i++)
      send_wait(directed(0, 0, base0 + 58'(i), exact_line(0), STATUS_ABSORBED));
    reg_write(reg_addr(0, R_BASE_LO), 32'h1234, 1'b1);
    reg_write(reg_addr(0, R_MASK), 32'h7, 1'b1);
    reg_expect(reg_addr(0, R_BASE_LO), base0[31:0], 32'hFFFF_FFFF);
    window_close(0, freed);
    if (freed != 12)
      fail($sformatf("sweep freed %0d entries, expected 12", freed));
    window_open(0, base0 + 58'h400, 34'd1024, 16'h0003);
    job = make_job(0, 16'h0003, base0 + 58'h400, 12, 2);
    j = add_job(job);
    traffic_on = 1'b1;
    drain(3000);
    window_close(0, freed);
    window_open(0, base0, 34'd1024, 16'h0003);
    job = make_job(0, 16'h0003, base0, 12, 1);
    j = add_job(job);
    drain(3000);

    // a stream of lines across the disable
    job = make_job(0, 16'h0001, base0, 200, 1);
    job.may_fail = 1'b1;
    for (int i = 0; i < 200; i++)
      job.order[i] = 34'(100 + i);
    j = add_job(job);
    while (job.position[0] < 12)
      @(negedge clk_core);
    window_close(0, freed);
    drain(3000);
    note($sformatf("stream across the disable: sweep freed %0d entries", freed));
    window_open(0, base0, 34'd1024, 16'h0003);
    job = make_job(0, 16'h0003, base0, 300, 1);
    j = add_job(job);
    drain(3000);
    window_close(0, freed);
    if (freed != 0)
      fail($sformatf("sweep after complete rounds freed %0d entries", freed));

    // a reduced line held at egress while its window is disabled
    window_open(2, base2, 34'd4096, 16'h000C);
    addr = line_in(base2, 1, 9, 3);
    egress_hold[0] = 1'b1;
    send_wait(directed(2, 2, addr, exact_line(0), STATUS_ABSORBED));
    send_wait(directed(3, 3, addr, exact_line(0), STATUS_ABSORBED));
    core_cycles(60);
    if (lines_waiting(2) != 1)
      fail("the held line is not waiting at egress");
    win_now[2].enable = 1'b0;
    reg_write(reg_addr(2, R_CTRL), 32'd0, 1'b0);
    for (int i = 0; i < 5; i++) begin
      reg_expect(reg_addr(2, R_CTRL), 32'd2, 32'h3);
      core_cycles(100);
    end
    reg_write(reg_addr(2, R_BASE_LO), 32'h0BAD_0000, 1'b1);
    reg_write(reg_addr(2, R_BASE_HI), 32'h1, 1'b1);
    reg_write(reg_addr(2, R_MASK), 32'h1, 1'b1);
    reg_write(reg_addr(2, R_CTRL), 32'd1, 1'b1);
    reg_write(reg_addr(2, R_CTRL), 32'd0, 1'b0);
    reg_expect(reg_addr(2, R_BASE_LO), base2[31:0], 32'hFFFF_FFFF);
    reg_expect(reg_addr(2, R_CTRL), 32'd2, 32'h3);
    egress_hold[0] = 1'b0;
    wait_egress_left(400);
    left_time = $realtime;
    forever begin
      reg_read(reg_addr(2, R_CTRL), data, 1'b0);
      if (!data[1])
        break;
      if ($realtime - left_time > 20000.0) begin
        fail("BUSY did not fall after the held line left");
        break;
      end
    end
    reg_expect(reg_addr(2, R_FREED), 32'd0, 32'h7FF);
    window_setup(2, base2 + 58'h1_0000, 34'd4096, 16'h000C);
    window_enable(2);
    addr = line_in(base2 + 58'h1_0000, 1, 9, 3);
    send_wait(directed(2, 2, addr, exact_line(0), STATUS_ABSORBED));
    send_wait(directed(3, 3, addr, exact_line(0), STATUS_ABSORBED));
    wait_egress_left(400);
    window_close(2, freed);

    // two windows that share members, one after the other
    window_open(3, 58'h0000_0100_0000, 34'd64, 16'h0070);
    window_open(4, 58'h0000_0200_0000, 34'd64, 16'h00E0);
    for (int s = 4; s < 8; s++)
      source_ports[s] = 1 << (s % 4);
    job = make_job(3, 16'h0070, 58'h0000_0100_0000, 24, 2);
    j = add_job(job);
    job = make_job(4, 16'h00E0, 58'h0000_0200_0000, 24, 2);
    job.barrier = j;
    for (int s = 0; s < 16; s++)
      job.start_at[s] = 0;
    j = add_job(job);
    drain(5000);
    if (jobs[j - 1].left_egress != 48 || jobs[j].left_egress != 48)
      fail($sformatf("shared members: %0d and %0d lines left, expected 48 each",
                     jobs[j - 1].left_egress, jobs[j].left_egress));
    for (int s = 5; s < 8; s++)
      if (jobs[j].first_send[s] >= 0 && jobs[j].first_send[s] < jobs[j - 1].last_send[4])
        fail($sformatf("source %0d sent to the second window before the first was drained", s));
    window_close(3, freed);
    window_close(4, freed);
    check_counters();

    // a sweep that waits for a held egress
    sweep_case();
  endtask

  // SWEEP BEHIND A HELD EGRESS
  // Window 1 has the one member 4 (port 3). Its lines complete in slice 2
  // while egress 0 is held, until one is refused, so that the skid of egress
  // 0 and the output queue of slice 2 hold lines of window 1 when the window
  // is disabled. Its sweep then waits for them to leave. Window 0 (members 0
  // and 1, on ports 0 to 2) meanwhile sends a line to every set of every
  // slice, twice. Member 0 is first on every line and two lines share a set,
  // so each of its lines must be absorbed. Member 1 completes them and may
  // be refused only in slices 0 to 3, whose output queues cannot drain.
  // The bounds leave room for the 66 cycles in which the sweep itself stops
  // every slice, and for three ports that share each slice's two links.
  localparam int SWEEP_HOLD = 3000;
  localparam int SWEEP_STATUS_BOUND = 200;
  localparam int SWEEP_STALL_BOUND = 200;

  task automatic sweep_case();
    logic [57:0] base0 = 58'h0000_1700_0000;
    logic [57:0] base1 = 58'h0000_1800_0000;
    line_tx tx = null;
    job_rec job = null;
    logic [31:0] data;
    longint stall_seen [4];
    int stall_run [4];
    int stall_worst [4];
    int late_lines = 0;
    int waiting;
    int freed;
    int j;
    longint start;
    realtime left_time;
    window_open(0, base0, 34'h1000, 16'h0003);
    window_open(1, base1, 34'h1000, 16'h0010);
    source_ports[0] = 4'b0111;
    source_ports[1] = 4'b0111;
    source_ports[4] = 4'b1000;
    egress_hold[0] = 1'b1;

    // window 1's lines until one is refused
    for (int k = 0; k < 16; k++) begin
      tx = directed(4, 3, line_in(base1, 2, k, 1), exact_line(0), -1);
      send_wait(tx);
      if (tx.status != STATUS_ABSORBED)
        break;
    end
    if (tx.status != STATUS_RETRY)
      fail("no line of window 1 was refused behind the held egress");
    waiting = lines_waiting(1);

    // disable window 1 while its lines wait
    win_alt = win_now;
    win_alt[1].enable = 1'b0;
    alt_active = 1'b1;
    reg_write(reg_addr(1, R_CTRL), 32'd0, 1'b0);
    win_now = win_alt;
    alt_active = 1'b0;
    reg_expect(reg_addr(1, R_CTRL), 32'd2, 32'h3);

    // window 0 with the egress held
    job = make_job(0, 16'h0003, base0, 512, 1);
    job.start_at[1] = core_cycle + 100;
    j = add_job(job);
    traffic_on = 1'b1;
    for (int p = 0; p < 4; p++) begin
      stall_seen[p] = stall_cycles[p];
      stall_run[p] = 0;
      stall_worst[p] = 0;
    end
    start = core_cycle;
    while (core_cycle - start < SWEEP_HOLD) begin
      @(negedge clk_core);
      for (int p = 0; p < 4; p++) begin
        stall_run[p] = (stall_cycles[p] != stall_seen[p]) ? stall_run[p] + 1 : 0;
        stall_seen[p] = stall_cycles[p];
        if (stall_run[p] > stall_worst[p])
          stall_worst[p] = stall_run[p];
      end
      foreach (inflight[key])
        if (inflight[key].job == j && inflight[key].taken3 &&
            core_cycle - inflight[key].beat_cycle[3] == SWEEP_STATUS_BOUND) begin
          place_t place = place_of(34'(inflight[key].addr - base0));
          late_lines++;
          if (late_lines <= 4)
            fail($sformatf("window 0 line %h of slice %0d from source %0d has no status %0d cycles after its beat 3",
                           inflight[key].addr, place.slice, inflight[key].source, SWEEP_STATUS_BOUND));
        end
    end
    if (late_lines > 0)
      note($sformatf("%0d lines of window 0 waited over %0d cycles for their status", late_lines, SWEEP_STATUS_BOUND));
    for (int p = 0; p < 4; p++)
      if (stall_worst[p] > SWEEP_STALL_BOUND)
        fail($sformatf("port %0d: a beat waited %0d cycles for ready while window 1's sweep waited for egress",
                       p, stall_worst[p]));
    if (job.absorbed[0] != 512 || job.retried[0] != 0)
      fail($sformatf("member 0 of window 0: %0d of 512 lines absorbed and %0d retries while the egress was held",
                     job.absorbed[0], job.retried[0]));
    foreach (job.retried_line[i])
      if (place_of(job.order[job.retried_line[i]]).slice[2])
        fail($sformatf("line %0d of window 0 refused in slice %0d, whose egress was free", job.retried_line[i],
                       place_of(job.order[job.retried_line[i]]).slice));
    if (lines_waiting(1) != waiting)
      fail("window 1's reduced lines moved while the egress was held");
    reg_expect(reg_addr(1, R_CTRL), 32'd2, 32'h3);

    // BUSY falls once window 1's lines have left
    egress_hold[0] = 1'b0;
    wait_egress_left(2000);
    left_time = $realtime;
    forever begin
      reg_read(reg_addr(1, R_CTRL), data, 1'b0);
      if (!data[1])
        break;
      if ($realtime - left_time > 20000.0) begin
        fail("BUSY of window 1 did not fall after its lines left");
        break;
      end
    end
    reg_expect(reg_addr(1, R_FREED), 32'd0, 32'h7FF);
    drain(3000);
    window_close(0, freed);
    check_counters();
  endtask

  // SLICE CASES
  // Lines outside every window, one beat 0 a cycle on one port. Each beat 0
  // aborts the line before, so the port's credit port sends an error in
  // every cycle while the stream runs.
  task automatic error_stream(input int p, input int count);
    line_tx tx = null;
    int sent = 0;
    while (sent < count) begin
      if (tx_queue[p].size() < 2) begin
        tx = directed(4 + sent % 4, p, 58'h0000_0F00_0000 + 58'(sent), exact_line(0), STATUS_ERROR);
        tx.expect_abort = 1'b1;
        tx.beats_to_send = 1;
        tx_queue[p].push_back(tx);
        sent++;
      end else
        @(negedge clk_core);
    end
  endtask

  task automatic test_slice();
    set_model model = new();
    logic [57:0] base = 58'h0000_0300_0000;
    logic [57:0] addr;
    line_tx batch [$];
    line_tx tx = null;
    job_rec job = null;
    int freed;
    int j;
    int retries_before;
    start_resets();

    // full set, then the member behind completes it
    window_open(0, base, 34'h10_0000, 16'h0003);
    for (int t = 1; t <= 5; t++)
      send_modeled(model, 0, 0, 0, base, line_in(base, 2, 7, t), 16'h0003, exact_line(0), 0);
    for (int t = 1; t <= 5; t++)
      send_modeled(model, 1, 1, 0, base, line_in(base, 2, 7, t), 16'h0003, exact_line(0), 0);
    send_modeled(model, 0, 0, 0, base, line_in(base, 2, 7, 5), 16'h0003, exact_line(0), 0);

    // next round early
    model.clear();
    addr = line_in(base, 5, 3, 77);
    send_modeled(model, 0, 0, 0, base, addr, 16'h0003, exact_line(0), 0);
    send_modeled(model, 0, 0, 0, base, addr, 16'h0003, exact_line(0), 1);
    send_modeled(model, 1, 1, 0, base, addr, 16'h0003, exact_line(0), 0);
    send_modeled(model, 0, 0, 0, base, addr, 16'h0003, exact_line(0), 1);
    send_modeled(model, 1, 1, 0, base, addr, 16'h0003, exact_line(0), 1);

    // one-member line misses in a full set of another window's open lines
    model.clear();
    window_open(5, 58'h0000_0500_0000, 34'h10_0000, 16'h0180);
    window_open(6, 58'h0000_0600_0000, 34'h10_0000, 16'h0200);
    for (int t = 1; t <= 4; t++)
      send_modeled(model, 7, 3, 5, 58'h0000_0500_0000, line_in(58'h0000_0500_0000, 3, 9, t), 16'h0180,
                   exact_line(1), 0);
    // same slice and set from window 6 base: tags are picked to collide
    send_modeled(model, 9, 1, 6, 58'h0000_0600_0000, line_in(58'h0000_0600_0000, 3, 9, 1), 16'h0200,
                 exact_line(1), 0);
    send_modeled(model, 9, 2, 6, 58'h0000_0600_0000, line_in(58'h0000_0600_0000, 3, 9, 2), 16'h0200,
                 exact_line(1), 0);
    for (int t = 1; t <= 4; t++)
      send_modeled(model, 8, 0, 5, 58'h0000_0500_0000, line_in(58'h0000_0500_0000, 3, 9, t), 16'h0180,
                   exact_line(1), 0);

    // completions back to back while egress 0 is held
    window_open(1, 58'h0000_0700_0000, 34'h10_0000, 16'h0010);
    egress_hold[0] = 1'b1;
    retries_before = count_retry;
    for (int i = 0; i < 10; i++) begin
      tx = new_line(4, 0, line_in(58'h0000_0700_0000, 1, i, 5), exact_line(0));
      batch.push_back(tx);
      tx_queue[0].push_back(tx);
    end
    core_cycles(200);
    if (count_retry == retries_before)
      fail("no completion was retried for want of an output queue line");
    egress_hold[0] = 1'b0;
    resend_retried(batch);
    drain(2000);

    window_open(2, 58'h0000_0800_0000, 34'h10_0000, 16'h0060);
    batch.delete();
    for (int i = 0; i < 6; i++)
      send_wait(directed(6, 2, line_in(58'h0000_0800_0000, 2, 20 + i, 9), exact_line(0), STATUS_ABSORBED));
    egress_hold[0] = 1'b1;
    retries_before = count_retry;
    for (int i = 0; i < 6; i++) begin
      tx = new_line(5, 1, line_in(58'h0000_0800_0000, 2, 20 + i, 9), exact_line(0));
      batch.push_back(tx);
      tx_queue[1].push_back(tx);
    end
    core_cycles(200);
    if (count_retry == retries_before)
      fail("no completing hit was retried for want of an output queue line");
    egress_hold[0] = 1'b0;
    resend_retried(batch);
    drain(2000);

    // statuses of slice 1 held behind errors on credit port 0
    // The first line's status waits at the head of the slice's status queue
    // while port 0 streams errors, and the three after it queue behind. The
    // last of them is a retry, so a status bit written into the wrong entry
    // shows. The second burst starts one status later in the queue.
    window_open(7, 58'h0000_0B00_0000, 34'h10_0000, 16'h0C00);
    addr = line_in(58'h0000_0B00_0000, 1, 0, 40);
    send_wait(directed(10, 1, addr, exact_line(0), STATUS_ABSORBED));
    for (int burst = 0; burst < 2; burst++) begin
      if (burst == 1)
        send_wait(directed(11, 1, line_in(58'h0000_0B00_0000, 1, 9, 41), exact_line(0), STATUS_ABSORBED));
      batch.delete();
      for (int k = 0; k < 4; k++) begin
        if (k < 3)
          tx = directed(10, k, line_in(58'h0000_0B00_0000, 1, 1 + 4 * burst + k, 42), exact_line(0),
                        STATUS_ABSORBED);
        else
          tx = directed(10, k, addr, exact_line(0), STATUS_RETRY);
        tx.gap[0] = 6 * k;
        batch.push_back(tx);
        tx_queue[k].push_back(tx);
      end
      error_stream(0, 60);
      foreach (batch[i])
        wait_status(batch[i]);
    end
    drain(2000);
    window_close(7, freed);

    // four ports, then three, into one slice
    window_open(3, 58'h0000_0900_0000, 34'h10_0000, 16'h0F00);
    window_open(4, 58'h0000_0A00_0000, 34'h10_0000, 16'h7000);
    job = make_job(3, 16'h0F00, 58'h0000_0900_0000, 0, 2);
    for (int i = 0; i < 32; i++)
      job.order.push_back(offset_in(3'd6, 5'(i), 26'(i + 1)));
    job.spare = 34'h8_0000;
    j = add_job(job);
    job = make_job(4, 16'h7000, 58'h0000_0A00_0000, 0, 2);
    for (int i = 0; i < 32; i++)
      job.order.push_back(offset_in(3'd3, 5'(i), 26'(i + 2)));
    job.spare = 34'h8_0000;
    j = add_job(job);
    for (int s = 8; s < 12; s++)
      source_ports[s] = 1 << (s - 8);
    for (int s = 12; s < 15; s++)
      source_ports[s] = 1 << (s - 12);
    retry_backoff = 0;
    traffic_on = 1'b1;
    drain(4000);
    retry_backoff = 8;

    for (int w = 0; w < 7; w++)
      window_close(w, freed);
    check_counters();

    // refused lines behind another window, then two members in one set
    starvation_case(48, 40);
    check_counters();
    deadlock_case(8, 27);

    // the first case again in every slice, so that each slice allocates its
    // fourth way once; it comes last, so that the cases above keep their
    // timing
    window_open(0, base, 34'h10_0000, 16'h0003);
    for (int slice = 0; slice < 8; slice++) begin
      model.clear();
      for (int t = 1; t <= 5; t++)
        send_modeled(model, 0, 0, 0, base, line_in(base, slice, 7, t), 16'h0003, exact_line(0), 0);
      for (int t = 1; t <= 5; t++)
        send_modeled(model, 1, 1, 0, base, line_in(base, slice, 7, t), 16'h0003, exact_line(0), 0);
      send_modeled(model, 0, 0, 0, base, line_in(base, slice, 7, 5), 16'h0003, exact_line(0), 0);
    end
    drain(2000);
    check_counters();
    window_close(0, freed);
  endtask

  // DEADLOCK IN ONE SET
  // Members 0 and 1 of window 0 send 16 lines of slice 6, set 5, member 0 on
  // ports 0 and 1 and member 1 on ports 2 and 3, from lag cycles later, so
  // that both links of the slice carry lines of both members. A member whose
  // later lines of the set took the ways that its earlier line needs would
  // leave the other member waiting for that line for ever. Each lag starts
  // from a core reset, so that it meets the same link and arbiter state
  // every time.
  localparam int DEADLOCK_LIMIT = 2000;

  task automatic deadlock_case(input int first_lag, input int last_lag);
    logic [57:0] base = 58'h0000_0D00_0000;
    job_rec job = null;
    int freed;
    int j;
    longint start;
    for (int lag = first_lag; lag <= last_lag; lag++) begin
      start_resets();
      window_open(0, base, 34'h10_0000, 16'h0003);
      source_ports[0] = 4'b0011;
      source_ports[1] = 4'b1100;
      job = make_job(0, 16'h0003, base, 0, 1);
      for (int i = 0; i < 16; i++)
        job.order.push_back(offset_in(3'd6, 5'd5, 26'(i + 1)));
      job.spare = 34'h8_0000;
      job.resend_delay = 10;
      if (sender_rules < 5) begin
        job.resend_delay = 150;
        job.latest_first[0] = 1'b1;
        job.resend_only[1] = 1'b1;
      end
      job.start_at[0] = core_cycle + 2;
      job.start_at[1] = core_cycle + 2 + lag;
      j = add_job(job);
      traffic_on = 1'b1;
      start = core_cycle;
      while (job.left_egress < 16 || job.inflight > 0) begin
        @(negedge clk_core);
        if (core_cycle - start > DEADLOCK_LIMIT) begin
          fail($sformatf("deadlock in one set, member 1 %0d cycles behind: %0d of 16 reduced lines left in %0d cycles",
                         lag, job.left_egress, DEADLOCK_LIMIT));
          for (int s = 0; s < 2; s++)
            note($sformatf("member %0d: %0d absorbed, %0d retries, %0d lines sent, %0d waiting to be resent", s,
                           job.absorbed[s], job.retried[s], job.position[s], retry_queue[s].size()));
          traffic_on = 1'b0;
          finish();
        end
      end
      note($sformatf("one set, member 1 %0d cycles behind: reduced in %0d cycles with %0d and %0d retries", lag,
                     core_cycle - start, job.retried[0], job.retried[1]));
      drain(2000);
      check_counters();
    end
    window_close(0, freed);
  endtask

  // STARVATION BEHIND ANOTHER WINDOW
  // Window 0 streams lines into one slice, and member 2 of window 1 resends
  // its refused line exactly resend cycles after each retry. The streaming
  // member keeps one line open and resends it 3 cycles after each retry, so
  // it comes back every 16 cycles while refused. Without the reservation a
  // freed place goes to whichever line is decided next, and a resend period
  // in phase with the frees loses every time.
  //
  // With the reservation the refused line waits at most for one turn of the
  // streaming member and then for its own. Each turn is at most one free
  // interval (16 cycles of drain, or the 32-cycle pace of the completions in
  // the set) and one resend period (resend plus 13 cycles, at most 44), and
  // the first decision takes 13 cycles: 2 x (32 + 44) + 13 = 165 cycles.
  localparam int STARVE_BOUND = 200;

  task automatic wait_unrefused(input job_rec job, input int s, input string what);
    longint start = core_cycle;
    while (job.absorbed[s] == 0 && core_cycle - start < 40000)
      @(negedge clk_core);
    if (job.absorbed[s] == 0 || core_cycle - job.first_send[s] > STARVE_BOUND)
      fail($sformatf("%s: refused for %0d cycles (%0d retries) while window 0 streams", what,
                     core_cycle - job.first_send[s], job.retried[s]));
    else
      note($sformatf("%s: absorbed %0d cycles after its first send, %0d retries", what,
                     core_cycle - job.first_send[s], job.retried[s]));
  endtask

  // Output queue: egress 1 takes a beat one cycle in four. Window 0 has the
  // one member 0 (port 0), whose lines complete on a miss in slice 5. Member
  // 1 (port 1) has its contribution to line X absorbed first, and member 2
  // (port 2) sends the completion once member 0 has been refused.
  task automatic queue_starvation(input int attempt, input int resend, input int count);
    logic [57:0] base0 = 58'h0000_1100_0000;
    logic [57:0] base1 = 58'h0000_1200_0000;
    job_rec stream = null;
    job_rec late = null;
    line_tx first = null;
    int j;
    late = make_job(1, 16'h0004, base1, 0, 1);
    late.order.push_back(offset_in(3'd5, 5'd17, 26'(attempt + 1)));
    late.spare = 34'h8_0000;
    late.resend_delay = resend;
    late.start_at[2] = 64'h7FFF_FFFF;
    j = add_job(late);
    first = directed(1, 1, base1 + {24'd0, late.order[0]}, exact_line(0), STATUS_ABSORBED);
    first.round_id = late.round_offset;
    send_wait(first);

    stream = make_job(0, 16'h0001, base0, 0, 1);
    for (int k = 0; k < count; k++)
      stream.order.push_back(offset_in(3'd5, 5'(k), 26'(attempt * 4 + k / 32 + 1)));
    stream.spare = 34'h8_0000;
    stream.resend_delay = 3;
    stream.most_open[0] = 1;
    stream.start_at[0] = core_cycle;
    j = add_job(stream);
    while (stream.retried[0] == 0 && stream.position[0] < count)
      @(negedge clk_core);
    late.start_at[2] = core_cycle + 50;
    wait_unrefused(late, 2, $sformatf("output queue, completion resent every %0d cycles", resend));
    drain(3000);
  endtask

  // Set: members 0 (port 0) and 1 (port 1) of window 0 stream lines of slice
  // 3, set 9, one line open each. Member 1 starts 120 cycles later and
  // makes a line every 32 cycles, so the set is full but for a moment after
  // each completion. Member 2 (port 2) sends the first contribution to a line
  // of window 1 in that set, and member 3 (port 3) completes it afterwards.
  task automatic set_starvation(input int attempt, input int resend, input int count);
    logic [57:0] base0 = 58'h0000_1300_0000;
    logic [57:0] base1 = 58'h0000_1400_0000;
    job_rec stream = null;
    job_rec late = null;
    line_tx last = null;
    int j;
    late = make_job(1, 16'h0004, base1, 0, 1);
    late.order.push_back(offset_in(3'd3, 5'd9, 26'(attempt + 1)));
    late.spare = 34'h8_0000;
    late.resend_delay = resend;
    stream = make_job(0, 16'h0003, base0, 0, 1);
    for (int k = 0; k < count; k++)
      stream.order.push_back(offset_in(3'd3, 5'd9, 26'(attempt * 64 + k + 1)));
    stream.spare = 34'h8_0000;
    stream.resend_delay = 3;
    stream.most_open[0] = 1;
    stream.most_open[1] = 1;
    stream.pace[1] = 32;
    stream.start_at[0] = core_cycle;
    stream.start_at[1] = core_cycle + 120;
    late.start_at[2] = core_cycle + 250;
    j = add_job(late);
    j = add_job(stream);
    wait_unrefused(late, 2, $sformatf("set, first contribution resent every %0d cycles", resend));
    last = directed(3, 3, base1 + {24'd0, late.order[0]}, exact_line(0), STATUS_ABSORBED);
    last.round_id = late.round_offset;
    drain(3000);
    send_wait(last);
    wait_egress_left(400);
  endtask

  // Every resend period from 0 to 31 for the output queue and 0 to 23 for the
  // set, which hold the periods that the fault report named.
  task automatic starvation_case(input int queue_count, input int set_count);
    int freed;
    for (int s = 0; s < 4; s++)
      source_ports[s] = 1 << s;
    window_open(0, 58'h0000_1100_0000, 34'h10_0000, 16'h0001);
    window_open(1, 58'h0000_1200_0000, 34'h10_0000, 16'h0006);
    traffic_on = 1'b1;
    egress_every[1] = 4;
    for (int resend = 0; resend < 32; resend++)
      queue_starvation(resend, resend, queue_count);
    egress_every[1] = 1;
    window_close(0, freed);
    window_close(1, freed);

    window_open(0, 58'h0000_1300_0000, 34'h10_0000, 16'h0003);
    window_open(1, 58'h0000_1400_0000, 34'h10_0000, 16'h000C);
    for (int resend = 0; resend < 24; resend++)
      set_starvation(resend, resend, set_count);
    window_close(0, freed);
    window_close(1, freed);
  endtask

  // RANDOM TRAFFIC
  bit background_stop = 1'b0;
  logic [31:0] counter_seen [5];

  task automatic apb_background();
    logic [31:0] data;
    logic [11:0] counters [5] = '{A_ERR_WIN, A_ERR_MEM, A_ERR_CRD, A_ERR_ABT, A_RETRIES};
    int w;
    int k;
    for (int i = 0; i < 5; i++)
      counter_seen[i] = 0;
    while (!background_stop) begin
      case ($urandom_range(6))
        0: reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF);
        1: begin
          k = $urandom_range(4);
          reg_read(counters[k], data, 1'b0);
          if (data < counter_seen[k])
            fail($sformatf("counter %h went down from %0d to %0d", counters[k], counter_seen[k], data));
          counter_seen[k] = data;
        end
        2: begin
          w = $urandom_range(3);
          if (win_now[w].enable)
            reg_expect(reg_addr(w, R_CTRL), 32'd1, 32'h3);
        end
        3: begin
          w = $urandom_range(3);
          if (win_now[w].enable) begin
            reg_write(reg_addr(w, R_MASK), 32'hFFFF, 1'b1);
            reg_expect(reg_addr(w, R_MASK), {16'd0, win_now[w].mask}, 32'hFFFF);
          end
        end
        4: begin
          w = $urandom_range(7, 5);
          data = $urandom();
          reg_write(reg_addr(w, R_BASE_LO), data, 1'b0);
          reg_expect(reg_addr(w, R_BASE_LO), data, 32'hFFFF_FFFF);
          win_now[w].base[31:0] = data;
        end
        5: reg_read(12'h200 + 12'($urandom_range(255) * 4), data, 1'b1);
        default: reg_write(A_RETRIES, 32'd0, 1'b1);
      endcase
      repeat ($urandom_range(20)) @(negedge clk_apb);
    end
  endtask

  // Random windows with disjoint members over windows 0 to 3.
  task automatic random_traffic(input int specials, input int shared_ports, input int scale);
    int order_of [16];
    int next = 0;
    job_rec job = null;
    int j;
    for (int s = 0; s < 16; s++)
      order_of[s] = s;
    order_of.shuffle();
    for (int w = 0; w < 4 && next < 16; w++) begin
      int members = (w == 3) ? 16 - next : $urandom_range(6, 1);
      logic [15:0] mask = '0;
      logic [57:0] base = {18'd0, 8'(w + 1), 32'd0} + {26'd0, $urandom()} ;
      int count = $urandom_range(40, 4) * scale;
      int rounds = $urandom_range(4, 2);
      if (members > 16 - next)
        members = 16 - next;
      for (int m = 0; m < members; m++)
        mask[order_of[next + m]] = 1'b1;
      next += members;
      window_open(w, base, 34'(2 * count + 64), mask);
      job = make_job(w, mask, base, 0, rounds);
      if (w == 1) begin
        // hot sets: a few sets get every line, so sets fill and retry
        for (int i = 0; i < count; i++)
          job.order.push_back(offset_in(3'($urandom_range(7)), 5'($urandom_range(2)), 26'(i + 1)));
        job.spare = 34'(2 * count + 64 - 32);
        win_now[w].size = 34'h400_0000;
        reg_write(reg_addr(w, R_CTRL), 32'd0, 1'b0);
        begin
          logic [31:0] data;
          do reg_read(reg_addr(w, R_CTRL), data, 1'b0); while (data[1]);
        end
        reg_write(reg_addr(w, R_SIZE_LO), 32'h400_0000, 1'b0);
        reg_write(reg_addr(w, R_CTRL), 32'd1, 1'b0);
      end else if (w == 2) begin
        // short window, many rounds: members meet their own next round early
        job.rounds = 6;
        for (int i = 0; i < 3; i++)
          job.order.push_back(34'(i));
        job.spare = 34'd3;
      end else begin
        for (int i = 0; i < count; i++)
          job.order.push_back(34'(i));
        job.spare = 34'(count);
      end
      job.values = specials;
      job.gap_percent = 10;
      for (int s = 0; s < 16; s++)
        job.start_at[s] = core_cycle + $urandom_range(400);
      j = add_job(job);
    end
    for (int s = 0; s < 16; s++)
      source_ports[s] = shared_ports ? $urandom_range(15, 1) : (1 << $urandom_range(3));
  endtask

  task automatic test_random();
    int freed;
    start_resets();
    egress_mode = 1;
    egress_ready_percent = 70;
    extra_percent = 3;
    random_traffic(1, seed % 2 == 0, 2);
    traffic_on = 1'b1;
    background_stop = 1'b0;
    fork
      apb_background();
      begin
        drain(20000);
        background_stop = 1'b1;
      end
    join
    extra_percent = 0;
    for (int w = 0; w < 4; w++) begin
      window_close(w, freed);
      if (freed != 0)
        fail($sformatf("window %0d: sweep after complete rounds freed %0d entries", w, freed));
    end
    check_counters();
  endtask

  // CORE RESET
  realtime probe_setup [$];
  realtime probe_end [$];
  int      probe_waits [$];
  bit      probe_error [$];
  bit      probe_write [$];
  bit      probe_stop = 1'b0;

  task automatic apb_probe();
    logic [31:0] data;
    bit slverr;
    int waits;
    bit ended;
    realtime start;
    int k = 0;
    while (!probe_stop) begin
      start = $realtime;
      if (k % 2 == 0)
        apb_access(1'b1, reg_addr(6, R_MASK), 32'h0000_BEEF, data, slverr, waits, ended);
      else
        apb_access(1'b0, A_ID, 32'd0, data, slverr, waits, ended);
      if (ended) begin
        probe_setup.push_back(apb_setup_time);
        probe_end.push_back($realtime);
        probe_waits.push_back(waits);
        probe_error.push_back(slverr);
        probe_write.push_back(k % 2 == 0);
      end
      k++;
    end
  endtask

  task automatic core_reset_pulse(input real length_ns);
    #($urandom_range(1000) * core_period / 1000.0);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  // Check what the probe saw around one core reset. An access that starts
  // once clk_apb has seen the reset and before the init statuses begin must
  // end at once with PSLVERR; one that starts while they go out is served
  // after the last. Two clk_apb cycles around the first init are left to the
  // synchronizers. Returns whether a write may have been served.
  function automatic bit check_probe(input realtime fall, input realtime first_init, input realtime last_init);
    bit late_write = 1'b0;
    for (int i = 0; i < probe_setup.size(); i++) begin
      if (probe_setup[i] > fall + 3.5 * apb_period && probe_setup[i] < first_init - 2.0 * apb_period)
        if (!probe_error[i] || probe_waits[i] != 0)
          fail($sformatf("APB access at %0.1f ns in a core reset: PSLVERR %0d after %0d wait states",
                         probe_setup[i], probe_error[i], probe_waits[i]));
      if (probe_setup[i] > first_init + apb_period && probe_setup[i] < last_init) begin
        if (probe_error[i])
          fail($sformatf("APB access at %0.1f ns during the init statuses refused", probe_setup[i]));
        else if (probe_end[i] < last_init)
          fail($sformatf("APB access at %0.1f ns during the init statuses ended before the last", probe_setup[i]));
      end
      if (probe_write[i] && probe_setup[i] >= first_init - 2.0 * apb_period)
        late_write = 1'b1;
    end
    probe_setup.delete();
    probe_end.delete();
    probe_waits.delete();
    probe_error.delete();
    probe_write.delete();
    return late_write;
  endfunction

  task automatic test_reset_core();
    int freed;
    line_tx early = null;
    realtime fall;
    bit late_write;
    logic [31:0] value;
    start_resets();
    for (int iteration = 0; iteration < 3; iteration++) begin
      egress_mode = 1;
      egress_ready_percent = 80;
      random_traffic(0, 0, 1);
      traffic_on = 1'b1;
      core_cycles($urandom_range(1500, 200));

      // reset in mid-traffic, with the APB side probing throughout
      probe_stop = 1'b0;
      fall = 0;
      fork
        apb_probe();
        begin
          #(apb_period * 2.0);
          fall = $realtime;
          core_reset_pulse(40.0 + $urandom_range(160));
          core_cycles(2);
          early = new_line(1, 2, 58'h0000_0ABC_0000, exact_line(0));
          early.early = 1'b1;
          early.expect_status = STATUS_ERROR;
          tx_queue[2].push_back(early);
          wait_init();
          probe_stop = 1'b1;
        end
      join
      late_write = check_probe(fall, init_start_time, init_done_time - core_period);

      // first access after the last init
      reg_write(reg_addr(5, R_MASK), 32'h1234, 1'b0);
      reg_expect(reg_addr(5, R_MASK), 32'h1234, 32'hFFFF);
      reg_read(reg_addr(6, R_MASK), value, 1'b0);
      if (value != 32'h0 && !(late_write && value == 32'hBEEF))
        fail($sformatf("MASK of window 6 is %h after writes refused in a core reset", value));
      reg_write(reg_addr(5, R_MASK), 32'h0, 1'b0);
      reg_write(reg_addr(6, R_MASK), 32'h0, 1'b0);
      check_reset_values(1'b0);
      if (early.beat_cycle[0] != init_done_cycle + 2)
        note($sformatf("line held through init taken at edge %0d, last init in cycle %0d",
                       early.beat_cycle[0], init_done_cycle));
      drain(2000);
      if (!early.done)
        fail("line held through the init got no status");
      check_counters();

      // fresh traffic to the same addresses
      egress_mode = 0;
      random_traffic(0, 0, 1);
      traffic_on = 1'b1;
      drain(20000);
      for (int w = 0; w < 4; w++)
        window_close(w, freed);
      check_counters();
    end

    // core reset in test mode
    // The pin falls a quarter period after a falling edge, away from the
    // rising edge, so that the first edge after it is known exactly.
    test_mode = 1'b1;
    core_cycles(4);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    #(16.0 * core_period > 4.0 * apb_period ? 16.0 * core_period : 4.0 * apb_period);
    rst_core_n = 1'b1;
    wait_init();
    window_open(0, 58'h0000_0C00_0000, 34'd64, 16'h0003);
    send_wait(directed(0, 0, 58'h0000_0C00_0005, exact_line(0), STATUS_ABSORBED));
    send_wait(directed(1, 3, 58'h0000_0C00_0005, exact_line(0), STATUS_ABSORBED));
    wait_egress_left(200);
    window_close(0, freed);
    check_counters();
    test_mode = 1'b0;
  endtask

  // APB RESET
  task automatic test_reset_apb();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit slverr;
    int waits;
    bit ended;
    int freed;
    int span;
    start_resets();
    egress_mode = 1;
    egress_ready_percent = 85;
    random_traffic(1, 1, 2);
    traffic_on = 1'b1;
    old_value = 0;
    for (int iteration = 0; iteration < 16; iteration++) begin
      new_value = {16'd0, 16'($urandom())};
      fork
        apb_access(1'b1, reg_addr(6, R_MASK), new_value, data, slverr, waits, ended);
        begin
          #($urandom_range(40) * core_period + 1.0);
          if (iteration == 15)
            #(apb_period * 10);
          rst_apb_n = 1'b0;
          #(4.0 * apb_period + $urandom_range(3000) / 100.0);
          rst_apb_n = 1'b1;
        end
      join
      reg_read(reg_addr(6, R_MASK), data, 1'b0);
      if (data != old_value && data != new_value)
        fail($sformatf("APB reset mid-write left MASK %h, neither %h nor %h", data, old_value, new_value));
      old_value = data;
      core_cycles($urandom_range(300));
    end
    drain(20000);
    for (int w = 0; w < 4; w++)
      window_close(w, freed);
    check_counters();

    // APB reset in test mode, in each clk_apb cycle of a register write
    // The pin falls a quarter period before a rising edge, so that the edge
    // from which pready must stay low is known exactly.
    test_mode = 1'b1;
    apb_access(1'b1, reg_addr(6, R_MASK), old_value, data, slverr, waits, ended);
    span = waits + 3;
    for (int delay = 0; delay <= span; delay++) begin
      new_value = {16'd0, 16'($urandom())};
      fork
        apb_access(1'b1, reg_addr(6, R_MASK), new_value, data, slverr, waits, ended);
        begin
          @(posedge apb_psel);
          #(delay * apb_period + apb_period / 4.0);
          rst_apb_n = 1'b0;
          #(4.0 * apb_period);
          rst_apb_n = 1'b1;
        end
      join
      reg_read(reg_addr(6, R_MASK), data, 1'b0);
      if (data != old_value && data != new_value)
        fail($sformatf("APB reset in test mode %0d cycles into a write left MASK %h, neither %h nor %h",
                       delay, data, old_value, new_value));
      old_value = data;
    end
    test_mode = 1'b0;
    reg_write(reg_addr(6, R_MASK), 32'h0, 1'b0);
  endtask

  // MINIMUM RESETS
  task automatic short_traffic();
    int freed;
    egress_mode = 1;
    egress_ready_percent = 80;
    random_traffic(0, 0, 1);
    traffic_on = 1'b1;
    drain(20000);
    for (int w = 0; w < 4; w++)
      window_close(w, freed);
    check_counters();
  endtask

  task automatic test_reset_min();
    real core_min = (16.0 * core_period > 4.0 * apb_period) ? 16.0 * core_period : 4.0 * apb_period;
    real apb_min = 4.0 * apb_period;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit slverr;
    int waits;
    bit ended;
    int span;

    // random start state, then both resets at their minimum together; the
    // pins are low from time 0 because nothing before a reset is specified
    #(core_min - 0.01);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    wait_init();
    check_reset_values(1'b1);
    short_traffic();

    // each reset alone at its minimum, in mid-traffic
    random_traffic(0, 0, 1);
    traffic_on = 1'b1;
    core_cycles($urandom_range(600, 100));
    core_reset_pulse(core_min);
    wait_init();
    check_reset_values(1'b1);
    short_traffic();
    random_traffic(0, 0, 1);
    traffic_on = 1'b1;
    core_cycles($urandom_range(600, 100));
    rst_apb_n = 1'b0;
    #(apb_min);
    rst_apb_n = 1'b1;
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF);
    drain(20000);
    begin
      int freed;
      for (int w = 0; w < 4; w++)
        window_close(w, freed);
    end
    check_counters();

    // length of one register write, in clk_core cycles
    apb_access(1'b1, reg_addr(7, R_MASK), 32'h1, data, slverr, waits, ended);
    span = int'(($realtime - apb_setup_time) / core_period) + 4;
    old_value = 32'h1;

    // a reset in each cycle of a register transfer
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay <= span; delay++) begin
        new_value = {16'd0, 16'($urandom())};
        fork
          apb_access(1'b1, reg_addr(7, R_MASK), new_value, data, slverr, waits, ended);
          begin
            @(posedge apb_psel);
            #(delay * core_period + 0.05);
            if (kind != 1)
              rst_core_n = 1'b0;
            if (kind != 0)
              rst_apb_n = 1'b0;
            #(kind == 1 ? apb_min : core_min);
            rst_core_n = 1'b1;
            rst_apb_n = 1'b1;
          end
        join
        if (kind != 1)
          wait_init();
        reg_read(reg_addr(7, R_MASK), data, 1'b0);
        if (kind != 1 && data != 0)
          fail($sformatf("core reset %0d cycles into a write left MASK %h", delay, data));
        if (kind == 1 && data != old_value && data != new_value)
          fail($sformatf("APB reset %0d cycles into a write left MASK %h, neither %h nor %h",
                         delay, data, old_value, new_value));
        old_value = data;
      end
    check_reset_values(1'b1);

    // a core reset at every point of an access
    apb_reset_case();
  endtask

  // APB ACCESS AT A CORE RESET
  // rst_core_n falls at every offset from the rise of psel, in steps of
  // 0.5 ns, to past the end of a whole transfer, so that it also falls after
  // the register block has answered and before the APB side has seen the
  // acknowledge. A read ends OKAY with the value that the register held, or
  // with PSLVERR. A write ends either way and is cleared by the reset.
  localparam logic [31:0] RESET_PROBE_VALUE = 32'h0000_A5C3;

  task automatic access_at_reset(input int kind, input real offset);
    real core_min = (16.0 * core_period > 4.0 * apb_period) ? 16.0 * core_period : 4.0 * apb_period;
    logic [11:0] addr = (kind == 0) ? A_ID : reg_addr(7, R_MASK);
    logic [31:0] expected = (kind == 0) ? ID_VALUE : RESET_PROBE_VALUE;
    logic [31:0] data;
    bit slverr;
    int waits;
    bit ended;
    string what = (kind == 0) ? "read of ID" : (kind == 1) ? "read of MASK" : "write of MASK";
    if (kind == 1)
      reg_write(addr, RESET_PROBE_VALUE, 1'b0);
    fork
      apb_access(kind == 2, addr, RESET_PROBE_VALUE, data, slverr, waits, ended);
      begin
        @(posedge apb_psel);
        #(offset);
        rst_core_n = 1'b0;
        #(core_min);
        rst_core_n = 1'b1;
      end
    join
    wait_init();
    if (!ended)
      fail($sformatf("%s with rst_core_n falling %0.1f ns after psel did not end", what, offset));
    else if (kind < 2 && !slverr && data != expected)
      fail($sformatf("%s with rst_core_n falling %0.1f ns after psel: OKAY with %h", what, offset, data));
    if (kind == 2)
      reg_expect(addr, 32'd0, 32'hFFFF_FFFF);
  endtask

  task automatic apb_reset_case();
    logic [31:0] data;
    bit slverr;
    int waits;
    bit ended;
    real span;
    string names [3] = '{"read of ID", "read of MASK", "write of MASK"};
    int errors;
    int count;
    apb_access(1'b0, A_ID, 32'd0, data, slverr, waits, ended);
    span = $realtime - apb_setup_time + apb_period;
    for (int kind = 0; kind < 3; kind++) begin
      errors = bench_log::error_count;
      count = 0;
      for (real offset = 0.0; offset <= span; offset += 0.5) begin
        access_at_reset(kind, offset);
        count++;
      end
      note($sformatf("%s at a core reset: %0d of %0d offsets failed", names[kind],
                     bench_log::error_count - errors, count));
    end
  endtask

  // THROUGHPUT
  function automatic real measure_gbps(input int first_job, input string name);
    longint from_cycle = 0;
    longint to_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    longint beats = 0;
    real gbps;
    for (int j = first_job; j < jobs.size(); j++)
      for (int s = 0; s < 16; s++)
        if (jobs[j].mask[s]) begin
          if (jobs[j].first_send[s] > from_cycle)
            from_cycle = jobs[j].first_send[s];
          if (jobs[j].last_send[s] < to_cycle)
            to_cycle = jobs[j].last_send[s];
        end
    from_cycle += 64;
    if (to_cycle - from_cycle < 500) begin
      for (int j = first_job; j < jobs.size(); j++)
        for (int s = 0; s < 16; s++)
          if (jobs[j].mask[s])
            note($sformatf("job %0d source %0d sent from %0d to %0d", j, s, jobs[j].first_send[s], jobs[j].last_send[s]));
      fail($sformatf("%s: steady window of %0d cycles is too short", name, to_cycle - from_cycle));
      return 0.0;
    end
    foreach (absorbed_beats[i])
      if (absorbed_beats[i] >= from_cycle && absorbed_beats[i] < to_cycle)
        beats++;
    gbps = beats * 16.0 / ((to_cycle - from_cycle) * core_period);
    note($sformatf("%s: %0d beats absorbed in cycles %0d to %0d", name, beats, from_cycle, to_cycle));
    return gbps;
  endfunction

  task automatic run_rate(input int kind, input string name, input real floor);
    job_rec job = null;
    int first = jobs.size();
    int order_of [16];
    int freed;
    int j;
    real rate;
    absorbed_beats.delete();
    record_beats = 1'b1;
    egress_mode = 0;
    retry_backoff = 4;

    for (int s = 0; s < 16; s++) begin
      order_of[s] = s;
      source_ports[s] = 1 << (s % 4);
    end
    order_of.shuffle();
    case (kind)
      0, 1: begin
        window_open(0, 58'h0000_1000_0000, 34'd4096, 16'hFFFF);
        job = make_job(0, 16'hFFFF, 58'h0000_1000_0000, 512, 1);
        for (int k = 0; k < 16; k++)
          job.start_at[order_of[k]] = core_cycle + ((kind == 0) ? k * 48 : 0);
        j = add_job(job);
      end
      2: begin
        for (int w = 0; w < 8; w++)
          window_open(w, 58'h0000_2000_0000 + 58'(w) * 58'h10_0000, 34'd4096, 16'h3 << (2 * w));
        for (int w = 0; w < 8; w++) begin
          job = make_job(w, 16'h3 << (2 * w), 58'h0000_2000_0000 + 58'(w) * 58'h10_0000, 256, 1);
          for (int s = 0; s < 16; s++)
            job.start_at[s] = core_cycle + $urandom_range(64);
          j = add_job(job);
        end
      end
      default: begin
        window_open(0, 58'h0000_3000_0000, 34'd4096, 16'h000F);
        job = make_job(0, 16'h000F, 58'h0000_3000_0000, 1536, 1);
        for (int s = 0; s < 4; s++)
          job.start_at[s] = core_cycle + s * 8;
        j = add_job(job);
      end
    endcase
    traffic_on = 1'b1;
    drain(20000);
    record_beats = 1'b0;
    rate = measure_gbps(first, name);
    $display("FIGURE %s %0.2f", name, rate);
    if (rate < floor)
      fail($sformatf("%s %0.2f GB/s, below %0.2f", name, rate, floor));
    for (int w = 0; w < 8; w++)
      if (win_now[w].enable)
        window_close(w, freed);
  endtask

  task automatic test_workload();
    start_resets();
    run_rate(0, "ingress_gbps", 54.0);
    check_counters();
  endtask

  task automatic test_rates();
    start_resets();
    // The other figures have no goal. Each fails when it falls more than 2%
    // below its recorded value (47.85, 54.36 and 54.42 GB/s), the record
    // check's own tolerance.
    run_rate(1, "lockstep_gbps", 46.89);
    run_rate(2, "two_member_gbps", 53.27);
    run_rate(3, "one_per_port_gbps", 53.33);
    check_counters();
  endtask

  // LATENCY
  // Cycles from beat 0 of the first of 8 first contributions on port 1 to
  // the last status, with an optional line sent on port 0 two cycles earlier.
  task automatic link_stream(input logic [57:0] base, input int round, input line_tx other, output longint span);
    line_tx stream [$];
    line_tx tx = null;
    if (other != null)
      tx_queue[0].push_back(other);
    for (int i = 0; i < 8; i++) begin
      tx = directed(0, 1, line_in(base, 2, 8 + i, 40 + round), exact_line(0), STATUS_ABSORBED);
      if (i == 0)
        tx.gap[0] = 2;
      stream.push_back(tx);
      tx_queue[1].push_back(tx);
    end
    foreach (stream[i])
      wait_status(stream[i]);
    if (other != null)
      wait_status(other);
    wait_egress_left(200);
    span = stream[7].status_cycle - stream[0].beat_cycle[0];
    core_cycles(40);
  endtask

  task automatic test_latency();
    logic [57:0] base = 58'h0000_4000_0000;
    logic [57:0] addr;
    line_tx clean = null;
    line_tx gapped = null;
    longint worst = 0;
    longint alone;
    longint beside;
    longint sample;
    int freed;
    start_resets();
    window_open(0, base, 34'h10_0000, 16'h0003);
    window_open(1, base + 58'h10_0000, 34'h10_0000, 16'h0004);
    for (int slice = 0; slice < 8; slice++)
      for (int k = 0; k < 3; k++) begin
        addr = line_in(base, slice, $urandom_range(31), 10 + k);
        send_wait(directed(0, k % 4, addr, exact_line(0), STATUS_ABSORBED));
        core_cycles(40);
        send_wait(directed(1, (k + 3) % 4, addr, exact_line(0), STATUS_ABSORBED));
        wait_egress_left(200);
        sample = latency_samples[$];
        if (sample > worst)
          worst = sample;
        note($sformatf("slice %0d hit line: %0d cycles", slice, sample));
        core_cycles(40);
        send_wait(directed(2, k % 4, line_in(base + 58'h10_0000, slice, k, 5), exact_line(0), STATUS_ABSORBED));
        wait_egress_left(200);
        sample = latency_samples[$];
        if (sample > worst)
          worst = sample;
        note($sformatf("slice %0d one-member line: %0d cycles", slice, sample));
        core_cycles(40);
      end

    // squash on link 1 of slice 1, then a line alone on link 0
    // The gapped line starts two cycles after the clean one, so that it finds
    // link 0 taken and is squashed after the clean line has left queue 0.
    clean = directed(0, 0, line_in(base, 1, 21, 31), exact_line(0), STATUS_ABSORBED);
    gapped = directed(1, 1, line_in(base, 1, 20, 30), exact_line(0), STATUS_ABSORBED);
    gapped.gap[0] = 2;
    gapped.gap[2] = 4;
    tx_queue[1].push_back(gapped);
    send_wait(clean);
    wait_status(gapped);
    core_cycles(40);
    send_wait(directed(2, 2, line_in(base + 58'h10_0000, 1, 22, 6), exact_line(0), STATUS_ABSORBED));
    wait_egress_left(200);
    sample = latency_samples[$];
    if (sample > worst)
      worst = sample;
    note($sformatf("slice 1 line after a squash: %0d cycles", sample));

    // The figure covers the lines above, each sent without contention.
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("latency of %0d cycles without contention, above 16", worst));

    // stream into slice 2, alone and beside a gapped line
    // The gapped line is squashed once and then waits for its last beat, so
    // the stream may lose that squash and the line's own four beats (8
    // cycles), and 2 more because it rides one link while the gapped line
    // holds the other. A slice that issues the gapped line again before its
    // last beat is queued slows the stream on every attempt.
    window_open(2, base + 58'h20_0000, 34'h10_0000, 16'h0008);
    link_stream(base, 0, null, alone);
    gapped = directed(3, 0, line_in(base + 58'h20_0000, 2, 30, 7), exact_line(0), STATUS_ABSORBED);
    for (int b = 1; b < 4; b++)
      gapped.gap[b] = 8;
    link_stream(base, 1, gapped, beside);
    note($sformatf("stream of 8 lines into slice 2: %0d cycles alone, %0d beside a gapped line", alone, beside));
    if (beside > alone + 10)
      fail($sformatf("stream beside a gapped line took %0d cycles, %0d alone: the gapped line held up the other link",
                     beside, alone));
    window_close(2, freed);

    window_close(0, freed);
    window_close(1, freed);
    check_counters();
  endtask

  // X CHECK RUN
  task automatic test_xcheck();
    logic [31:0] data;
    start_resets();
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF);
    window_open(0, 58'h0000_5000_0000, 34'd64, 16'h0003);
    send_wait(directed(0, 0, 58'h0000_5000_0001, exact_line(0), STATUS_ABSORBED));
    send_wait(directed(1, 1, 58'h0000_5000_0001, exact_line(0), STATUS_ABSORBED));
    wait_egress_left(200);
    core_cycles(50);
  endtask

  // RUN SELECTION
  // Each run has an initial block of its own, so that the simulator builds
  // one routine per run and not one routine holding every run.
  bit run_known = 1'b0;

  initial begin
    #0.01;
    if (test_name == "arith") begin
      run_known = 1'b1;
      test_arith();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "protocol") begin
      run_known = 1'b1;
      test_protocol();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "windows") begin
      run_known = 1'b1;
      test_windows();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "slice") begin
      run_known = 1'b1;
      test_slice();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "random") begin
      run_known = 1'b1;
      test_random();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_core") begin
      run_known = 1'b1;
      test_reset_core();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_apb") begin
      run_known = 1'b1;
      test_reset_apb();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_min") begin
      run_known = 1'b1;
      test_reset_min();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "workload") begin
      run_known = 1'b1;
      test_workload();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "rates") begin
      run_known = 1'b1;
      test_rates();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "latency") begin
      run_known = 1'b1;
      test_latency();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "xcheck") begin
      run_known = 1'b1;
      test_xcheck();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "deadlock") begin
      run_known = 1'b1;
      // With +sender_rules=4 member 1 starts once member 0's sixteen first
      // sends have been decided, as in the fault that rule 5 mends.
      if (sender_rules < 5)
        deadlock_case(100, 160);
      else
        deadlock_case(8, 27);
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "starvation") begin
      run_known = 1'b1;
      start_resets();
      starvation_case(48, 40);
      check_counters();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "sweep") begin
      run_known = 1'b1;
      start_resets();
      sweep_case();
      finish();
    end
  end

  initial begin
    #0.01;
    if (test_name == "apb_reset") begin
      run_known = 1'b1;
      start_resets();
      apb_reset_case();
      finish();
    end
  end

  initial begin
    #0.02;
    if (!run_known) begin
      fail($sformatf("no run named %s", test_name));
      finish();
    end
  end

endmodule
