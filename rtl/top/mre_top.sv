// Top level of the multicast reduction engine around its eight slices.
module mre_top (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // INGRESS
  input  logic         ig0_valid,
  output logic         ig0_ready,
  input  logic [127:0] ig0_data,
  input  logic [57:0]  ig0_addr,
  input  logic [1:0]   ig0_beat,
  input  logic [3:0]   ig0_source,
  input  logic [3:0]   ig0_txid,
  input  logic         ig1_valid,
  output logic         ig1_ready,
  input  logic [127:0] ig1_data,
  input  logic [57:0]  ig1_addr,
  input  logic [1:0]   ig1_beat,
  input  logic [3:0]   ig1_source,
  input  logic [3:0]   ig1_txid,
  input  logic         ig2_valid,
  output logic         ig2_ready,
  input  logic [127:0] ig2_data,
  input  logic [57:0]  ig2_addr,
  input  logic [1:0]   ig2_beat,
  input  logic [3:0]   ig2_source,
  input  logic [3:0]   ig2_txid,
  input  logic         ig3_valid,
  output logic         ig3_ready,
  input  logic [127:0] ig3_data,
  input  logic [57:0]  ig3_addr,
  input  logic [1:0]   ig3_beat,
  input  logic [3:0]   ig3_source,
  input  logic [3:0]   ig3_txid,

  // CREDIT RETURNS
  output logic         cr0_valid,
  output logic [3:0]   cr0_source,
  output logic [3:0]   cr0_txid,
  output logic [1:0]   cr0_status,
  output logic         cr1_valid,
  output logic [3:0]   cr1_source,
  output logic [3:0]   cr1_txid,
  output logic [1:0]   cr1_status,
  output logic         cr2_valid,
  output logic [3:0]   cr2_source,
  output logic [3:0]   cr2_txid,
  output logic [1:0]   cr2_status,
  output logic         cr3_valid,
  output logic [3:0]   cr3_source,
  output logic [3:0]   cr3_txid,
  output logic [1:0]   cr3_status,

  // EGRESS
  output logic         eg0_valid,
  input  logic         eg0_ready,
  output logic [127:0] eg0_data,
  output logic [57:0]  eg0_addr,
  output logic [1:0]   eg0_beat,
  output logic [2:0]   eg0_window,
  output logic         eg1_valid,
  input  logic         eg1_ready,
  output logic [127:0] eg1_data,
  output logic [57:0]  eg1_addr,
  output logic [1:0]   eg1_beat,
  output logic [2:0]   eg1_window,

  // APB
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // RESETS
  logic core_stop_n;
  logic core_reset_n;
  logic slice_reset_n;
  logic apb_reset_n;

  mre_reset u_reset (
    .clk_core           (clk_core),
    .clk_apb            (clk_apb),
    .rst_core_n         (rst_core_n),
    .rst_apb_n          (rst_apb_n),
    .test_mode          (test_mode),
    .core_stop_n        (core_stop_n),
    .core_reset_n       (core_reset_n),
    .slice_reset_n      (slice_reset_n),
    .apb_reset_n        (apb_reset_n)
  );

  // PIN ARRAYS
  logic [3:0]        in_valid;
  logic [3:0]        in_ready;
  logic [3:0][127:0] in_data;
  logic [3:0][57:0]  in_addr;
  logic [3:0][1:0]   in_beat;
  logic [3:0][3:0]   in_source;
  logic [3:0][3:0]   in_txid;

  assign in_valid  = {ig3_valid, ig2_valid, ig1_valid, ig0_valid};
  assign in_data   = {ig3_data, ig2_data, ig1_data, ig0_data};
  assign in_addr   = {ig3_addr, ig2_addr, ig1_addr, ig0_addr};
  assign in_beat   = {ig3_beat, ig2_beat, ig1_beat, ig0_beat};
  assign in_source = {ig3_source, ig2_source, ig1_source, ig0_source};
  assign in_txid   = {ig3_txid, ig2_txid, ig1_txid, ig0_txid};

  assign ig0_ready = in_ready[0];
  assign ig1_ready = in_ready[1];
  assign ig2_ready = in_ready[2];
  assign ig3_ready = in_ready[3];

  // REGISTER WRITE BUS
  logic        write_valid;
  logic [2:0]  write_window;
  logic [1:0]  write_field;
  logic        write_high;
  logic [31:0] write_data;

  // WINDOWS
  logic [7:0]       window_enable;
  logic [7:0][57:0] window_base;    // register block's table, read only by the checks
  logic [7:0][58:0] window_limit;
  logic [7:0][15:0] window_mask;

  // TABLE COPIES
  // Each pair of ingress units matches against its own copy, so the table
  // stays out of the middle of the spine. A copy settles up to four cycles
  // after the register block is written. That is safe because base, size
  // and mask are written only while the window is disabled and not busy,
  // and enabling it takes a later APB access, many cycles on. The enable
  // itself goes straight to the ingress units, so the match stops in the
  // cycle that the window is disabled.
  logic [1:0][7:0][57:0] copy_base;   // copy 0 for ports 0 and 1, copy 1 for ports 2 and 3
  logic [1:0][7:0][58:0] copy_limit;
  logic [1:0][7:0][15:0] copy_mask;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    mre_window_copy u_window_copy (
      .clk          (clk_core),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .write_valid  (write_valid),
      .write_window (write_window),
      .write_field  (write_field),
      .write_high   (write_high),
      .write_data   (write_data),
      .window_base  (copy_base[c]),
      .window_limit (copy_limit[c]),
      .window_mask  (copy_mask[c])
    );
  end

  // INGRESS UNITS
  logic            init_done;
  logic [3:0]      credit_claim;
  logic [3:0]      credit_request;
  logic [3:0][3:0] credit_source;
  logic [3:0][2:0] credit_window;
  logic [3:0]      credit_ok;
  logic [3:0]      error_valid;
  logic [3:0][1:0] error_kind;
  logic [3:0][3:0] error_source;
  logic [3:0][3:0] error_txid;
  logic [3:0][2:0] error_window;

  logic [7:0]      slice_available;
  logic [3:0]      launch_request;
  logic [3:0][2:0] launch_slice;
  logic [3:0]      launch_grant;

  logic [3:0]        bus_valid;
  logic [3:0][127:0] bus_data;
  logic [3:0][1:0]   bus_beat;
  logic [3:0]        bus_abort;
  logic [3:0][3:0]   bus_source;
  logic [3:0][3:0]   bus_txid;
  logic [3:0][2:0]   bus_window;
  logic [3:0][4:0]   bus_set;
  logic [3:0][25:0]  bus_tag;
  logic [3:0][15:0]  bus_mask;
  logic [3:0]        bus_last;
  logic [3:0]        bus_last_next;

  for (genvar p = 0; p < 4; p++) begin : g_ingress
    mre_ingress u_ingress (
      .clk             (clk_core),
      .rst_n           (core_reset_n),
      .stop_n          (core_stop_n),
      .scan_en         (scan_en),
      .init_done       (init_done),
      .in_valid        (in_valid[p]),
      .in_ready        (in_ready[p]),
      .in_data         (in_data[p]),
      .in_addr         (in_addr[p]),
      .in_beat         (in_beat[p]),
      .in_source       (in_source[p]),
      .in_txid         (in_txid[p]),
      .window_enable   (window_enable),
      .window_base     (copy_base[p / 2]),
      .window_limit    (copy_limit[p / 2]),
      .window_mask     (copy_mask[p / 2]),
      .credit_claim    (credit_claim[p]),
      .credit_request  (credit_request[p]),
      .credit_source   (credit_source[p]),
      .credit_window   (credit_window[p]),
      .credit_ok       (credit_ok[p]),
      .error_valid     (error_valid[p]),
      .error_kind      (error_kind[p]),
      .error_source    (error_source[p]),
      .error_txid      (error_txid[p]),
      .error_window    (error_window[p]),
      .slice_available (slice_available),
      .launch_request  (launch_request[p]),
      .launch_slice    (launch_slice[p]),
      .launch_grant    (launch_grant[p]),
      .bus_valid       (bus_valid[p]),
      .bus_data        (bus_data[p]),
      .bus_beat        (bus_beat[p]),
      .bus_abort       (bus_abort[p]),
      .bus_source      (bus_source[p]),
      .bus_txid        (bus_txid[p]),
      .bus_window      (bus_window[p]),
      .bus_set         (bus_set[p]),
      .bus_tag         (bus_tag[p]),
      .bus_mask        (bus_mask[p]),
      .bus_last        (bus_last[p]),
      .bus_last_next   (bus_last_next[p])
    );
  end

  // LINK ARBITER
  logic [7:0][1:0]      link_credit;
  logic [7:0][1:0]      select_valid;
  logic [7:0][1:0][1:0] select_port;

  mre_arbiter u_arbiter (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .request         (launch_request),
    .request_slice   (launch_slice),
    .grant           (launch_grant),
    .slice_available (slice_available),
    .bus_last        (bus_last),
    .bus_last_next   (bus_last_next),
    .link_credit     (link_credit),
    .select_valid    (select_valid),
    .select_port     (select_port)
  );

  // SLICES
  logic [7:0][1:0]        link_valid;
  logic [7:0][1:0][127:0] link_data;
  logic [7:0][1:0][1:0]   link_beat;
  logic [7:0][1:0]        link_abort;
  logic [7:0][1:0][3:0]   link_source;
  logic [7:0][1:0][3:0]   link_txid;
  logic [7:0][1:0][2:0]   link_window;
  logic [7:0][1:0][4:0]   link_set;
  logic [7:0][1:0][25:0]  link_tag;
  logic [7:0][1:0][15:0]  link_mask;
  logic [7:0][1:0][1:0]   link_port;

  logic [7:0]        line_valid;
  logic [7:0][127:0] line_data;
  logic [7:0][1:0]   line_beat;
  logic [7:0][4:0]   line_set;
  logic [7:0][25:0]  line_tag;
  logic [7:0][2:0]   line_window;
  logic [7:0]        line_req;
  logic [7:0]        line_grant;

  logic [7:0]      status_valid;
  logic [7:0][1:0] status_port;
  logic [7:0][3:0] status_source;
  logic [7:0][3:0] status_txid;
  logic [7:0]      status_retry;
  logic [7:0][2:0] status_window;
  logic [7:0]      status_credit;

  logic            sweep_request;
  logic [2:0]      sweep_window;
  logic [7:0]      sweep_done;
  logic [7:0][7:0] sweep_count;

  // Chain k runs through every slice in order.
  logic [8:0][7:0] chain;

  assign chain[0] = scan_in[7:0];

  for (genvar s = 0; s < 8; s++) begin : g_slice
    mre_link_mux u_link_mux (
      .bus_valid    (bus_valid),
      .bus_data     (bus_data),
      .bus_beat     (bus_beat),
      .bus_abort    (bus_abort),
      .bus_source   (bus_source),
      .bus_txid     (bus_txid),
      .bus_window   (bus_window),
      .bus_set      (bus_set),
      .bus_tag      (bus_tag),
      .bus_mask     (bus_mask),
      .select_valid (select_valid[s]),
      .select_port  (select_port[s]),
      .link_valid   (link_valid[s]),
      .link_data    (link_data[s]),
      .link_beat    (link_beat[s]),
      .link_abort   (link_abort[s]),
      .link_source  (link_source[s]),
      .link_txid    (link_txid[s]),
      .link_window  (link_window[s]),
      .link_set     (link_set[s]),
      .link_tag     (link_tag[s]),
      .link_mask    (link_mask[s]),
      .link_port    (link_port[s])
    );
  end

  mre_slice u_slice0 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n),
    .lk0_valid   (link_valid[0][0]),
    .lk0_data    (link_data[0][0]),
    .lk0_source  (link_source[0][0]),
    .lk0_beat    (link_beat[0][0]),
    .lk0_set     (link_set[0][0]),
    .lk0_tag     (link_tag[0][0]),
    .lk0_window  (link_window[0][0]),
    .lk0_mask    (link_mask[0][0]),
    .lk0_port    (link_port[0][0]),
    .lk0_txid    (link_txid[0][0]),
    .lk0_abort   (link_abort[0][0]),
    .lk0_credit  (link_credit[0][0]),
    .lk1_valid   (link_valid[0][1]),
    .lk1_data    (link_data[0][1]),
    .lk1_source  (link_source[0][1]),
    .lk1_beat    (link_beat[0][1]),
    .lk1_set     (link_set[0][1]),
    .lk1_tag     (link_tag[0][1]),
    .lk1_window  (link_window[0][1]),
    .lk1_mask    (link_mask[0][1]),
    .lk1_port    (link_port[0][1]),
    .lk1_txid    (link_txid[0][1]),
    .lk1_abort   (link_abort[0][1]),
    .lk1_credit  (link_credit[0][1]),
    .so_valid    (line_valid[0]),
    .so_data     (line_data[0]),
    .so_beat     (line_beat[0]),
    .so_set      (line_set[0]),
    .so_tag      (line_tag[0]),
    .so_window   (line_window[0]),
    .so_req      (line_req[0]),
    .so_grant    (line_grant[0]),
    .st_valid    (status_valid[0]),
    .st_port     (status_port[0]),
    .st_source   (status_source[0]),
    .st_txid     (status_txid[0]),
    .st_retry    (status_retry[0]),
    .st_window   (status_window[0]),
    .st_credit   (status_credit[0]),
    .sw_req      (sweep_request),
    .sw_window   (sweep_window),
    .sw_done     (sweep_done[0]),
    .sw_count    (sweep_count[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[0]),
    .scan_out    (chain[1])
  );

  mre_slice u_slice1 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n),
    .lk0_valid   (link_valid[1][0]),
    .lk0_data    (link_data[1][0]),
    .lk0_source  (link_source[1][0]),
    .lk0_beat    (link_beat[1][0]),
    .lk0_set     (link_set[1][0]),
    .lk0_tag     (link_tag[1][0]),
    .lk0_window  (link_window[1][0]),
    .lk0_mask    (link_mask[1][0]),
    .lk0_port    (link_port[1][0]),
    .lk0_txid    (link_txid[1][0]),
    .lk0_abort   (link_abort[1][0]),
    .lk0_credit  (link_credit[1][0]),
    .lk1_valid   (link_valid[1][1]),
    .lk1_data    (link_data[1][1]),
    .lk1_source  (link_source[1][1]),
    .lk1_beat    (link_beat[1][1]),
    .lk1_set     (link_set[1][1]),
    .lk1_tag     (link_tag[1][1]),
    .lk1_window  (link_window[1][1]),
    .lk1_mask    (link_mask[1][1]),
    .lk1_port    (link_port[1][1]),
    .lk1_txid    (link_txid[1][1]),
    .lk1_abort   (link_abort[1][1]),
    .lk1_credit  (link_credit[1][1]),
    .so_valid    (line_valid[1]),
    .so_data     (line_data[1]),
    .so_beat     (line_beat[1]),
    .so_set      (line_set[1]),
    .so_tag      (line_tag[1]),
    .so_window   (line_window[1]),
    .so_req      (line_req[1]),
    .so_grant    (line_grant[1]),
    .st_valid    (status_valid[1]),
    .st_port     (status_port[1]),
    .st_source   (status_source[1]),
    .st_txid     (status_txid[1]),
    .st_retry    (status_retry[1]),
    .st_window   (status_window[1]),
    .st_credit   (status_credit[1]),
    .sw_req      (sweep_request),
    .sw_window   (sweep_window),
    .sw_done     (sweep_done[1]),
    .sw_count    (sweep_count[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[1]),
    .scan_out    (chain[2])
  );

  mre_slice u_slice2 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n),
    .lk0_valid   (link_valid[2][0]),
    .lk0_data    (link_data[2][0]),
    .lk0_source  (link_source[2][0]),
    .lk0_beat    (link_beat[2][0]),
    .lk0_set     (link_set[2][0]),
    .lk0_tag     (link_tag[2][0]),
    .lk0_window  (link_window[2][0]),
    .lk0_mask    (link_mask[2][0]),
    .lk0_port    (link_port[2][0]),
    .lk0_txid    (link_txid[2][0]),
    .lk0_abort   (link_abort[2][0]),
    .lk0_credit  (link_credit[2][0]),
    .lk1_valid   (link_valid[2][1]),
    .lk1_data    (link_data[2][1]),
    .lk1_source  (link_source[2][1]),
    .lk1_beat    (link_beat[2][1]),
    .lk1_set     (link_set[2][1]),
    .lk1_tag     (link_tag[2][1]),
    .lk1_window  (link_window[2][1]),
    .lk1_mask    (link_mask[2][1]),
    .lk1_port    (link_port[2][1]),
    .lk1_txid    (link_txid[2][1]),
    .lk1_abort   (link_abort[2][1]),
    .lk1_credit  (link_credit[2][1]),
    .so_valid    (line_valid[2]),
    .so_data     (line_data[2]),
    .so_beat     (line_beat[2]),
    .so_set      (line_set[2]),
    .so_tag      (line_tag[2]),
    .so_window   (line_window[2]),
    .so_req      (line_req[2]),
    .so_grant    (line_grant[2]),
    .st_valid    (status_valid[2]),
    .st_port     (status_port[2]),
    .st_source   (status_source[2]),
    .st_txid     (status_txid[2]),
    .st_retry    (status_retry[2]),
    .st_window   (status_window[2]),
    .st_credit   (status_credit[2]),
    .sw_req      (sweep_request),
    .sw_window   (sweep_window),
    .sw_done     (sweep_done[2]),
    .sw_count    (sweep_count[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[2]),
    .scan_out    (chain[3])
  );

  mre_slice u_slice3 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n),
    .lk0_valid   (link_valid[3][0]),
    .lk0_data    (link_data[3][0]),
    .lk0_source  (link_source[3][0]),
    .lk0_beat    (link_beat[3][0]),
    .lk0_set     (link_set[3][0]),
    .lk0_tag     (link_tag[3][0]),
    .lk0_window  (link_window[3][0]),
    .lk0_mask    (link_mask[3][0]),
    .lk0_port    (link_port[3][0]),
    .lk0_txid    (link_txid[3][0]),
    .lk0_abort   (link_abort[3][0]),
    .lk0_credit  (link_credit[3][0]),
    .lk1_valid   (link_valid[3][1]),
    .lk1_data    (link_data[3][1]),
    .lk1_source  (link_source[3][1]),
    .lk1_beat    (link_beat[3][1]),
    .lk1_set     (link_set[3][1]),
    .lk1_tag     (link_tag[3][1]),
    .lk1_window  (link_window[3][1]),
    .lk1_mask    (link_mask[3][1]),
    .lk1_port    (link_port[3][1]),
    .lk1_txid    (link_txid[3][1]),
    .lk1_abort   (link_abort[3][1]),
    .lk1_credit  (link_credit[3][1]),
    .so_valid    (line_valid[3]),
    .so_data     (line_data[3]),
    .so_beat     (line_beat[3]),
    .so_set      (line_set[3]),
    .so_tag      (line_tag[3]),
    .so_window   (line_window[3]),
    .so_req      (line_req[3]),
    .so_grant    (line_grant[3]),
    .st_valid    (status_valid[3]),
    .st_port     (status_port[3]),
    .st_source   (status_source[3]),
    .st_txid     (status_txid[3]),
    .st_retry    (status_retry[3]),
    .st_window   (status_window[3]),
    .st_credit   (status_credit[3]),
    .sw_req      (sweep_request),
    .sw_window   (sweep_window),
    .sw_done     (sweep_done[3]),
    .sw_count    (sweep_count[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[3]),
    .scan_out    (chain[4])
  );

  mre_slice u_slice4 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n),
    .lk0_valid   (link_valid[4][0]),
    .lk0_data    (link_data[4][0]),
    .lk0_source  (link_source[4][0]),
    .lk0_beat    (link_beat[4][0]),
    .lk0_set     (link_set[4][0]),
    .lk0_tag     (link_tag[4][0]),
    .lk0_window  (link_window[4][0]),
    .lk0_mask    (link_mask[4][0]),
    .lk0_port    (link_port[4][0]),
    .lk0_txid    (link_txid[4][0]),
    .lk0_abort   (link_abort[4][0]),
    .lk0_credit  (link_credit[4][0]),
    .lk1_valid   (link_valid[4][1]),
    .lk1_data    (link_data[4][1]),
    .lk1_source  (link_source[4][1]),
    .lk1_beat    (link_beat[4][1]),
    .lk1_set     (link_set[4][1]),
    .lk1_tag     (link_tag[4][1]),
    .lk1_window  (link_window[4][1]),
    .lk1_mask    (link_mask[4][1]),
    .lk1_port    (link_port[4][1]),
    .lk1_txid    (link_txid[4][1]),
    .lk1_abort   (link_abort[4][1]),
    .lk1_credit  (link_credit[4][1]),
    .so_valid    (line_valid[4]),
    .so_data     (line_data[4]),
    .so_beat     (line_beat[4]),
    .so_set      (line_set[4]),
    .so_tag      (line_tag[4]),
    .so_window   (line_window[4]),
    .so_req      (line_req[4]),
    .so_grant    (line_grant[4]),
    .st_valid    (status_valid[4]),
    .st_port     (status_port[4]),
    .st_source   (status_source[4]),
    .st_txid     (status_txid[4]),
    .st_retry    (status_retry[4]),
    .st_window   (status_window[4]),
    .st_credit   (status_credit[4]),
    .sw_req      (sweep_request),
    .sw_window   (sweep_window),
    .sw_done     (sweep_done[4]),
    .sw_count    (sweep_count[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[4]),
    .scan_out    (chain[5])
  );

  mre_slice u_slice5 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n),
    .lk0_valid   (link_valid[5][0]),
    .lk0_data    (link_data[5][0]),
    .lk0_source  (link_source[5][0]),
    .lk0_beat    (link_beat[5][0]),
    .lk0_set     (link_set[5][0]),
    .lk0_tag     (link_tag[5][0]),
    .lk0_window  (link_window[5][0]),
    .lk0_mask    (link_mask[5][0]),
    .lk0_port    (link_port[5][0]),
    .lk0_txid    (link_txid[5][0]),
    .lk0_abort   (link_abort[5][0]),
    .lk0_credit  (link_credit[5][0]),
    .lk1_valid   (link_valid[5][1]),
    .lk1_data    (link_data[5][1]),
    .lk1_source  (link_source[5][1]),
    .lk1_beat    (link_beat[5][1]),
    .lk1_set     (link_set[5][1]),
    .lk1_tag     (link_tag[5][1]),
    .lk1_window  (link_window[5][1]),
    .lk1_mask    (link_mask[5][1]),
    .lk1_port    (link_port[5][1]),
    .lk1_txid    (link_txid[5][1]),
    .lk1_abort   (link_abort[5][1]),
    .lk1_credit  (link_credit[5][1]),
    .so_valid    (line_valid[5]),
    .so_data     (line_data[5]),
    .so_beat     (line_beat[5]),
    .so_set      (line_set[5]),
    .so_tag      (line_tag[5]),
    .so_window   (line_window[5]),
    .so_req      (line_req[5]),
    .so_grant    (line_grant[5]),
    .st_valid    (status_valid[5]),
    .st_port     (status_port[5]),
    .st_source   (status_source[5]),
    .st_txid     (status_txid[5]),
    .st_retry    (status_retry[5]),
    .st_window   (status_window[5]),
    .st_credit   (status_credit[5]),
    .sw_req      (sweep_request),
    .sw_window   (sweep_window),
    .sw_done     (sweep_done[5]),
    .sw_count    (sweep_count[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[5]),
    .scan_out    (chain[6])
  );

  mre_slice u_slice6 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n),
    .lk0_valid   (link_valid[6][0]),
    .lk0_data    (link_data[6][0]),
    .lk0_source  (link_source[6][0]),
    .lk0_beat    (link_beat[6][0]),
    .lk0_set     (link_set[6][0]),
    .lk0_tag     (link_tag[6][0]),
    .lk0_window  (link_window[6][0]),
    .lk0_mask    (link_mask[6][0]),
    .lk0_port    (link_port[6][0]),
    .lk0_txid    (link_txid[6][0]),
    .lk0_abort   (link_abort[6][0]),
    .lk0_credit  (link_credit[6][0]),
    .lk1_valid   (link_valid[6][1]),
    .lk1_data    (link_data[6][1]),
    .lk1_source  (link_source[6][1]),
    .lk1_beat    (link_beat[6][1]),
    .lk1_set     (link_set[6][1]),
    .lk1_tag     (link_tag[6][1]),
    .lk1_window  (link_window[6][1]),
    .lk1_mask    (link_mask[6][1]),
    .lk1_port    (link_port[6][1]),
    .lk1_txid    (link_txid[6][1]),
    .lk1_abort   (link_abort[6][1]),
    .lk1_credit  (link_credit[6][1]),
    .so_valid    (line_valid[6]),
    .so_data     (line_data[6]),
    .so_beat     (line_beat[6]),
    .so_set      (line_set[6]),
    .so_tag      (line_tag[6]),
    .so_window   (line_window[6]),
    .so_req      (line_req[6]),
    .so_grant    (line_grant[6]),
    .st_valid    (status_valid[6]),
    .st_port     (status_port[6]),
    .st_source   (status_source[6]),
    .st_txid     (status_txid[6]),
    .st_retry    (status_retry[6]),
    .st_window   (status_window[6]),
    .st_credit   (status_credit[6]),
    .sw_req      (sweep_request),
    .sw_window   (sweep_window),
    .sw_done     (sweep_done[6]),
    .sw_count    (sweep_count[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[6]),
    .scan_out    (chain[7])
  );

  mre_slice u_slice7 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n),
    .lk0_valid   (link_valid[7][0]),
    .lk0_data    (link_data[7][0]),
    .lk0_source  (link_source[7][0]),
    .lk0_beat    (link_beat[7][0]),
    .lk0_set     (link_set[7][0]),
    .lk0_tag     (link_tag[7][0]),
    .lk0_window  (link_window[7][0]),
    .lk0_mask    (link_mask[7][0]),
    .lk0_port    (link_port[7][0]),
    .lk0_txid    (link_txid[7][0]),
    .lk0_abort   (link_abort[7][0]),
    .lk0_credit  (link_credit[7][0]),
    .lk1_valid   (link_valid[7][1]),
    .lk1_data    (link_data[7][1]),
    .lk1_source  (link_source[7][1]),
    .lk1_beat    (link_beat[7][1]),
    .lk1_set     (link_set[7][1]),
    .lk1_tag     (link_tag[7][1]),
    .lk1_window  (link_window[7][1]),
    .lk1_mask    (link_mask[7][1]),
    .lk1_port    (link_port[7][1]),
    .lk1_txid    (link_txid[7][1]),
    .lk1_abort   (link_abort[7][1]),
    .lk1_credit  (link_credit[7][1]),
    .so_valid    (line_valid[7]),
    .so_data     (line_data[7]),
    .so_beat     (line_beat[7]),
    .so_set      (line_set[7]),
    .so_tag      (line_tag[7]),
    .so_window   (line_window[7]),
    .so_req      (line_req[7]),
    .so_grant    (line_grant[7]),
    .st_valid    (status_valid[7]),
    .st_port     (status_port[7]),
    .st_source   (status_source[7]),
    .st_txid     (status_txid[7]),
    .st_retry    (status_retry[7]),
    .st_window   (status_window[7]),
    .st_credit   (status_credit[7]),
    .sw_req      (sweep_request),
    .sw_window   (sweep_window),
    .sw_done     (sweep_done[7]),
    .sw_count    (sweep_count[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[7]),
    .scan_out    (chain[8])
  );

  // SCAN OUTPUTS
  // Chains 8 to 10 (clk_core) and 11 (clk_apb) hold the top's own flops and
  // are stitched in the layout, so their outputs are tied low here.
  assign scan_out[7:0]  = chain[8] & {8{test_mode}};
  assign scan_out[11:8] = 4'b0000;

  // TRACKER
  logic       clear_done;
  logic [7:0] window_idle;
  logic [3:0]      return_valid;
  logic [3:0][3:0] return_source;
  logic [3:0][3:0] return_txid;
  logic [3:0][1:0] return_status;
  logic [31:0] count_window;
  logic [31:0] count_member;
  logic [31:0] count_credit;
  logic [31:0] count_abort;
  logic [31:0] count_retry;

  mre_tracker u_tracker (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .stop_n         (core_stop_n),
    .clear_done     (clear_done),
    .init_done      (init_done),
    .credit_claim   (credit_claim),
    .credit_request (credit_request),
    .credit_source  (credit_source),
    .credit_window  (credit_window),
    .credit_ok      (credit_ok),
    .error_valid    (error_valid),
    .error_kind     (error_kind),
    .error_source   (error_source),
    .error_txid     (error_txid),
    .error_window   (error_window),
    .status_valid   (status_valid),
    .status_port    (status_port),
    .status_source  (status_source),
    .status_txid    (status_txid),
    .status_retry   (status_retry),
    .status_window  (status_window),
    .status_credit  (status_credit),
    .return_valid   (return_valid),
    .return_source  (return_source),
    .return_txid    (return_txid),
    .return_status  (return_status),
    .window_idle    (window_idle),
    .count_window   (count_window),
    .count_member   (count_member),
    .count_credit   (count_credit),
    .count_abort    (count_abort),
    .count_retry    (count_retry)
  );

  assign cr0_valid  = return_valid[0];
  assign cr0_source = return_source[0];
  assign cr0_txid   = return_txid[0];
  assign cr0_status = return_status[0];
  assign cr1_valid  = return_valid[1];
  assign cr1_source = return_source[1];
  assign cr1_txid   = return_txid[1];
  assign cr1_status = return_status[1];
  assign cr2_valid  = return_valid[2];
  assign cr2_source = return_source[2];
  assign cr2_txid   = return_txid[2];
  assign cr2_status = return_status[2];
  assign cr3_valid  = return_valid[3];
  assign cr3_source = return_source[3];
  assign cr3_txid   = return_txid[3];
  assign cr3_status = return_status[3];

  // EGRESS MERGES
  // Only the granted slice of a half sends, and every slice holds its line
  // outputs at 0 while it sends nothing, so each half ORs its four slices
  // onto one bus to its merge.
  logic [1:0]        half_valid;
  logic [1:0][127:0] half_data;
  logic [1:0][1:0]   half_beat;
  logic [1:0][4:0]   half_set;
  logic [1:0][25:0]  half_tag;
  logic [1:0][2:0]   half_window;

  always_comb begin
    half_valid  = '0;
    half_data   = '0;
    half_beat   = '0;
    half_set    = '0;
    half_tag    = '0;
    half_window = '0;
    for (int h = 0; h < 2; h++) begin
      for (int i = 4 * h; i < 4 * h + 4; i++) begin
        half_valid[h]  = half_valid[h] | line_valid[i];
        half_data[h]   = half_data[h] | line_data[i];
        half_beat[h]   = half_beat[h] | line_beat[i];
        half_set[h]    = half_set[h] | line_set[i];
        half_tag[h]    = half_tag[h] | line_tag[i];
        half_window[h] = half_window[h] | line_window[i];
      end
    end
  end

  logic [1:0]        out_valid;
  logic [7:0]        egress0_busy;
  logic [7:0]        egress1_busy;

  mre_egress #(
    .HALF (1'b0)
  ) u_egress0 (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .stop_n       (core_stop_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_window (write_window),
    .write_field  (write_field),
    .write_high   (write_high),
    .write_data   (write_data),
    .line_req     (line_req[3:0]),
    .line_grant   (line_grant[3:0]),
    .line_valid   (half_valid[0]),
    .line_data    (half_data[0]),
    .line_beat    (half_beat[0]),
    .line_set     (half_set[0]),
    .line_tag     (half_tag[0]),
    .line_window  (half_window[0]),
    .out_valid    (out_valid[0]),
    .out_ready    (eg0_ready),
    .out_data     (eg0_data),
    .out_addr     (eg0_addr),
    .out_beat     (eg0_beat),
    .out_window   (eg0_window),
    .window_busy  (egress0_busy)
  );

  mre_egress #(
    .HALF (1'b1)
  ) u_egress1 (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .stop_n       (core_stop_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_window (write_window),
    .write_field  (write_field),
    .write_high   (write_high),
    .write_data   (write_data),
    .line_req     (line_req[7:4]),
    .line_grant   (line_grant[7:4]),
    .line_valid   (half_valid[1]),
    .line_data    (half_data[1]),
    .line_beat    (half_beat[1]),
    .line_set     (half_set[1]),
    .line_tag     (half_tag[1]),
    .line_window  (half_window[1]),
    .out_valid    (out_valid[1]),
    .out_ready    (eg1_ready),
    .out_data     (eg1_data),
    .out_addr     (eg1_addr),
    .out_beat     (eg1_beat),
    .out_window   (eg1_window),
    .window_busy  (egress1_busy)
  );

  assign eg0_valid = out_valid[0];
  assign eg1_valid = out_valid[1];

  // REGISTER BLOCK
  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_ready;

  mre_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .core_ready     (core_ready),
    .init_done      (init_done),
    .clear_done     (clear_done),
    .window_idle    (window_idle),
    .count_window   (count_window),
    .count_member   (count_member),
    .count_credit   (count_credit),
    .count_abort    (count_abort),
    .count_retry    (count_retry),
    .sweep_done     (sweep_done),
    .sweep_count    (sweep_count),
    .sweep_request  (sweep_request),
    .sweep_window   (sweep_window),
    .egress0_busy   (egress0_busy),
    .egress1_busy   (egress1_busy),
    .window_enable  (window_enable),
    .window_base    (window_base),
    .window_limit   (window_limit),
    .window_mask    (window_mask),
    .write_valid    (write_valid),
    .write_window   (write_window),
    .write_field    (write_field),
    .write_high     (write_high),
    .write_data     (write_data)
  );

  // APB SLAVE
  mre_apb u_apb (
    .clk            (clk_apb),
    .rst_n          (apb_reset_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .core_ready     (core_ready)
  );

  // ASSERTION ENABLE
  // From a random start the reset can read high for a few cycles before the
  // pin's low level reaches it. The checks therefore start only after the
  // reset has been high for sixteen cycles, longer than the reset pipeline.
  // Nothing but the checks reads these registers.
  logic [15:0] reset_history;
  logic        checks_on;
  logic        reset_unseen;   // 1 until a reset was seen, so an all-ones start keeps the checks off

  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[14:0], core_reset_n};
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      reset_unseen <= 1'b0;
    end
  end

  assign checks_on = core_reset_n & (&reset_history) & !reset_unseen;

  // CHECKS
  // An enabled window matches against copies equal to the register block's table.
  for (genvar c = 0; c < 2; c++) begin : g_check_copy
    for (genvar w = 0; w < 8; w++) begin : g_window
      a_copy_equal: assert property (@(posedge clk_core) disable iff (checks_on !== 1'b1)
        !window_enable[w] | ((copy_base[c][w] == window_base[w]) & (copy_limit[c][w] == window_limit[w]) & (copy_mask[c][w] == window_mask[w])));
    end
  end

endmodule
