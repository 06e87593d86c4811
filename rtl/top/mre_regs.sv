// Register block in clk_core, with the window sweeps and the register write bus.
module mre_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // APB HANDSHAKE
  input  logic            request,
  input  logic [9:0]      request_addr,   // word address, byte address bits 11:2
  input  logic            request_write,
  input  logic [31:0]     request_wdata,
  output logic            acknowledge,
  output logic [31:0]     response_data,
  output logic            response_error,
  output logic            core_ready,

  // TRACKER
  input  logic            init_done,
  output logic            clear_done,
  input  logic [7:0]      window_idle,
  input  logic [31:0]     count_window,
  input  logic [31:0]     count_member,
  input  logic [31:0]     count_credit,
  input  logic [31:0]     count_abort,
  input  logic [31:0]     count_retry,

  // SWEEPS
  input  logic [7:0]      sweep_done,
  input  logic [7:0][7:0] sweep_count,
  output logic            sweep_request,
  output logic [2:0]      sweep_window,
  input  logic [7:0]      egress0_busy,
  input  logic [7:0]      egress1_busy,

  // WINDOWS
  output logic [7:0]       window_enable,   // to the ingress units
  output logic [7:0][57:0] window_base,
  output logic [7:0][58:0] window_limit,    // base plus size
  output logic [7:0][15:0] window_mask,

  // REGISTER WRITE BUS, TO THE TABLE COPIES AND THE EGRESS MERGES
  output logic            write_valid,
  output logic [2:0]      write_window,
  output logic [1:0]      write_field,      // 0 base, 1 limit, 2 mask
  output logic            write_high,       // upper word of the base or limit
  output logic [31:0]     write_data
);

  localparam logic [31:0] Identity = 32'h4D52_4501;

  // HANDSHAKE
  logic request_seen;
  logic armed;
  logic start;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // After a core reset a request is served only once it has been seen low,
  // so that a transfer the APB side has given up is not replayed.
  assign start = request_seen & !acknowledge & armed & init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | !request_seen;
      if (start) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // DECODE
  logic       window_space;
  logic [2:0] window_index;
  logic [2:0] register_index;
  logic       is_config;
  logic       is_control;
  logic       is_freed;
  logic       is_counter;
  logic       is_identity;
  logic       listed;

  assign window_space   = request_addr[9:6] == 4'd0;
  assign window_index   = request_addr[5:3];
  assign register_index = request_addr[2:0];
  assign is_config      = window_space & (register_index <= 3'd4);
  assign is_control     = window_space & (register_index == 3'd5);
  assign is_freed       = window_space & (register_index == 3'd6);
  assign is_counter     = (request_addr >= 10'h040) & (request_addr <= 10'h044);
  assign is_identity    = request_addr == 10'h07F;
  assign listed         = is_config | is_control | is_freed | is_counter | is_identity;

  // WINDOW REGISTERS
  logic [7:0]       window_busy;
  logic [7:0][10:0] window_freed;

  logic selected_enable;
  logic selected_busy;
  logic config_write;
  logic enable_on;
  logic enable_off;
  logic refused;

  assign selected_enable = window_enable[window_index];
  assign selected_busy   = window_busy[window_index];
  assign config_write    = start & request_write & is_config & !selected_enable & !selected_busy;
  assign enable_on       = start & request_write & is_control & request_wdata[0] & !selected_enable & !selected_busy;
  assign enable_off      = start & request_write & is_control & !request_wdata[0] & selected_enable;

  assign refused = !listed
                 | (request_write & (is_freed | is_counter | is_identity))
                 | (request_write & is_config & (selected_enable | selected_busy))
                 | (request_write & is_control & request_wdata[0] & !selected_enable & selected_busy);

  // SIZE AND LIMIT
  // The size is kept only as the limit, base plus size in 59 bits, so that
  // the ingress units match with two compares. The size reads back as the
  // low 34 bits of limit less base, which is exact.
  logic [33:0] selected_size;
  logic        update_pending;
  logic [2:0]  update_window;
  logic [33:0] update_size;
  logic [33:0] written_size;
  logic [58:0] next_limit;
  logic        size_write;

  assign selected_size = window_limit[window_index][33:0] - window_base[window_index][33:0];
  assign size_write    = config_write & (register_index <= 3'd3);

  always_comb begin
    written_size = selected_size;
    if (register_index == 3'd2) begin
      written_size[31:0] = request_wdata;
    end
    if (register_index == 3'd3) begin
      written_size[33:32] = request_wdata[1:0];
    end
  end

  assign next_limit = {1'b0, window_base[update_window]} + {25'd0, update_size};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= size_write;
    end
  end

  // Base, mask and limit change only after a register write, so they sit
  // behind one clock gate. Reset opens the gate. The limit follows a cycle
  // after the write, long before the next access can enable the window.
  logic register_clock;

  clock_gate u_register_gate (
    .clk       (clk),
    .enable    (config_write | update_pending | !rst_n),
    .scan_en   (scan_en),
    .clk_gated (register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (!rst_n) begin
      window_base   <= '0;
      window_limit  <= '0;
      window_mask   <= '0;
      update_window <= 3'd0;
      update_size   <= 34'd0;
    end else begin
      if (config_write) begin
        case (register_index)
          3'd0:    window_base[window_index][31:0]  <= request_wdata;
          3'd1:    window_base[window_index][57:32] <= request_wdata[25:0];
          3'd4:    window_mask[window_index]        <= request_wdata[15:0];
          default: ;
        endcase
      end
      if (size_write) begin
        update_window <= window_index;
        update_size   <= written_size;
      end
      if (update_pending) begin
        window_limit[update_window] <= next_limit;
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (window_space) begin
      case (register_index)
        3'd0:    read_data = window_base[window_index][31:0];
        3'd1:    read_data = {6'd0, window_base[window_index][57:32]};
        3'd2:    read_data = selected_size[31:0];
        3'd3:    read_data = {30'd0, selected_size[33:32]};
        3'd4:    read_data = {16'd0, window_mask[window_index]};
        3'd5:    read_data = {30'd0, selected_busy, selected_enable};
        3'd6:    read_data = {21'd0, window_freed[window_index]};
        default: read_data = 32'd0;
      endcase
    end else begin
      case (request_addr)
        10'h040: read_data = count_window;
        10'h041: read_data = count_member;
        10'h042: read_data = count_credit;
        10'h043: read_data = count_abort;
        10'h044: read_data = count_retry;
        10'h07F: read_data = Identity;
        default: read_data = 32'd0;
      endcase
    end
  end

  // The response carries no reset. The APB side can still see the old
  // acknowledge for two clk_apb cycles after a core reset begins, and then
  // samples these fields, so they hold from the acknowledge until the next
  // request is taken.
  always_ff @(posedge clk) begin
    if (start) begin
      response_data  <= request_write ? 32'd0 : read_data;
      response_error <= refused;
    end
  end

  // REGISTER WRITE BUS
  // A base or size write is followed on the bus by the new limit, low word
  // then high word, both taken from next_limit. The update window and size
  // hold until the next access, which is many cycles away.
  logic base_write;
  logic mask_write;
  logic limit_high_next;

  assign base_write = config_write & (register_index <= 3'd1);
  assign mask_write = config_write & (register_index == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      write_window    <= 3'd0;
      write_field     <= 2'd0;
      write_high      <= 1'b0;
      write_data      <= 32'd0;
      limit_high_next <= 1'b0;
    end else begin
      write_valid     <= base_write | mask_write | update_pending | limit_high_next;
      limit_high_next <= update_pending;
      if (base_write | mask_write) begin
        write_window <= window_index;
        write_field  <= mask_write ? 2'd2 : 2'd0;
        write_high   <= register_index[0];
        write_data   <= request_wdata;
      end else if (update_pending | limit_high_next) begin
        write_window <= update_window;
        write_field  <= 2'd1;
        write_high   <= limit_high_next;
        write_data   <= limit_high_next ? {5'd0, next_limit[58:32]} : next_limit[31:0];
      end
    end
  end

  // SWEEP CONTROL
  localparam logic [2:0] StateClear = 3'd0;
  localparam logic [2:0] StateIdle  = 3'd1;
  localparam logic [2:0] StateLines = 3'd2;
  localparam logic [2:0] StateDone  = 3'd3;
  localparam logic [2:0] StateDrain = 3'd4;

  logic [7:0]      done_capture;
  logic [7:0][7:0] count_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_capture <= '0;
    end else begin
      done_capture <= sweep_done;
    end
  end

  always_ff @(posedge clk) begin
    count_capture <= sweep_count;
  end

  logic [2:0]  state;
  logic [7:0]  done_seen;
  logic [10:0] freed_sum;
  logic [10:0] freed_step;
  logic [2:0]  lowest_busy;
  logic [7:0]  done_all;
  logic        drained;

  always_comb begin
    freed_step = 11'd0;
    for (int s = 0; s < 8; s++) begin
      freed_step = freed_step + ({11{done_capture[s]}} & {3'd0, count_capture[s]});
    end
    lowest_busy = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (window_busy[w]) begin
        lowest_busy = 3'(w);
      end
    end
  end

  assign done_all = done_seen | done_capture;
  assign drained  = !egress0_busy[sweep_window] & !egress1_busy[sweep_window];

  // APB READINESS
  // core_ready rises on a fixed count, 21 cycles before the first init
  // reaches the credit pins, because the APB side sees it only 20 to 30 ns
  // later through its synchronizer. An access that starts before the init
  // statuses still waits for init_done.
  localparam logic [4:0] ReadyWait = 5'd16;

  logic [4:0] ready_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_wait <= ReadyWait;
    end else if (ready_wait != 5'd0) begin
      ready_wait <= ready_wait - 5'd1;
    end
  end

  // The ingress units match against window_enable itself, so a window that
  // is busy here took its last line in the cycle before BUSY rose. The idle
  // flag read in StateLines is registered from a cycle after that one and
  // counts the lines of its own cycle, so no wait is needed before it.
  //
  // A slice pulses sw_done no earlier than beat 0 of its last line of the
  // window on so_valid (in fact two cycles after its beat 3), and the merge
  // register holds that beat in the cycle after it, the skid and the egress
  // register from then on. done_capture adds that cycle, so the egress
  // occupancy read in StateDrain already holds every such line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= StateClear;
      done_seen     <= '0;
      freed_sum     <= 11'd0;
      sweep_request <= 1'b0;
      sweep_window  <= 3'd0;
      clear_done    <= 1'b0;
      core_ready    <= 1'b0;
    end else begin
      sweep_request <= 1'b0;
      clear_done    <= 1'b0;
      core_ready    <= core_ready | (ready_wait == 5'd0);
      case (state)
        StateClear: begin
          done_seen <= done_all;
          if (&done_all) begin
            done_seen  <= '0;
            clear_done <= 1'b1;
            state      <= StateIdle;
          end
        end
        StateIdle: begin
          if (|window_busy) begin
            sweep_window <= lowest_busy;
            state        <= StateLines;
          end
        end
        StateLines: begin
          if (window_idle[sweep_window]) begin
            sweep_request <= 1'b1;
            done_seen     <= '0;
            freed_sum     <= 11'd0;
            state         <= StateDone;
          end
        end
        StateDone: begin
          done_seen <= done_all;
          freed_sum <= freed_sum + freed_step;
          if (&done_all) begin
            state <= StateDrain;
          end
        end
        default: begin
          if (drained) begin
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  // ENABLE, BUSY AND FREED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_enable <= '0;
      window_busy   <= '0;
      window_freed  <= '0;
    end else begin
      if (enable_on) begin
        window_enable[window_index] <= 1'b1;
      end
      if (enable_off) begin
        window_enable[window_index] <= 1'b0;
        window_busy[window_index]   <= 1'b1;
      end
      if ((state == StateDrain) & drained) begin
        window_busy[sweep_window]  <= 1'b0;
        window_freed[sweep_window] <= freed_sum;
      end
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

  // CHECKS
  // The limit is written before any other access can start.
  a_update_alone: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(update_pending & start));

  // Both words of the limit are on the bus before any other access can start.
  a_limit_alone: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(limit_high_next & start));

  // A sweep starts only on a disabled window, and the slices end sweeps
  // only while one is running.
  a_sweep_disabled: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !sweep_request | (!window_enable[sweep_window] & window_busy[sweep_window]));
  a_sweep_alone: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(|done_capture) | (state == StateDone) | (state == StateClear));

  // No line of the window passes the match once its count has been read idle.
  a_lines_stay_idle: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !((state == StateDone) | (state == StateDrain)) | window_idle[sweep_window]);

  for (genvar w = 0; w < 8; w++) begin : g_check
    // A busy window stays disabled, and its registers are not written.
    a_busy_disabled: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(window_busy[w] & window_enable[w]));

    // BUSY falls only when no merge or egress register holds a line of the window.
    a_busy_drained: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !($past(window_busy[w]) & !window_busy[w]) | !($past(egress0_busy[w]) | $past(egress1_busy[w])));

    // After BUSY has fallen no reduced line of the window is left behind.
    a_none_left: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) window_busy[w] | window_enable[w] | $past(window_enable[w]) | !(egress0_busy[w] | egress1_busy[w]));
  end

endmodule
