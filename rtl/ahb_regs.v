// AHB-Lite configuration and counter block: bus side on hclk, register file on core_clk
module ahb_regs (
  input          hclk,
  input          hrst_n,
  input          clk,
  input          rst_n,
  input          test_mode,
  input          ahb_hsel,
  input  [15:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata,
  output [4:0]   ctrl,
  output [31:0]  ct_marker,
  output [31:0]  cycle_len,
  output [63:0]  be_mask,
  output [35:0]  sched_len,
  output [15:0]  guard,
  output [31:0]  tt_max_age,
  output         cm_enable,
  output [31:0]  cm_int_cycle,
  output [31:0]  cm_open,
  output [31:0]  cm_window,
  output [31:0]  cm_close_lat,
  output [31:0]  cm_max_delay,
  output [31:0]  cm_expect,
  input  [15:0]  cm_result_corr,
  input  [3:0]   cm_result_n,
  input  [19:0]  rx_fifo_levels,
  input  [31:0]  ev_lane,
  input  [4:0]   ev_ring,
  input  [2:0]   ev_cm,
  output [3:0]   vt_req,
  output         vt_write,
  output         vt_sel,
  output [7:0]   vt_addr,
  output [63:0]  vt_wdata,
  input  [3:0]   vt_ack,
  input  [255:0] vt_rdata,
  output [3:0]   st_req,
  output         st_write,
  output [7:0]   st_addr,
  output [63:0]  st_wdata,
  input  [3:0]   st_ack,
  input  [255:0] st_rdata
);

  wire        bus_request;
  wire [15:0] request_addr;
  wire        request_write;
  wire [31:0] request_wdata;
  wire        core_request;
  wire        core_acknowledge;
  wire        bus_acknowledge;
  wire [31:0] response_rdata;
  wire        response_error;
  wire        core_running;
  wire        bus_running;

  ahb_regs_bus u_bus (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_running   (core_running),
    .request        (bus_request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (bus_acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // crossings into core_clk
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (clk), .rst_n (rst_n), .d (bus_request), .q (core_request));

  sync_2ff #(.WIDTH(1)) u_bus_running_sync (
    .clk (clk), .rst_n (rst_n), .d (hrst_n), .q (bus_running));

  // crossings into hclk
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk), .rst_n (hrst_n), .d (core_acknowledge), .q (bus_acknowledge));

  sync_2ff #(.WIDTH(1)) u_core_running_sync (
    .clk (hclk), .rst_n (hrst_n), .d (rst_n), .q (core_running));

  ahb_regs_core u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .request        (core_request),
    .bus_running    (bus_running),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (core_acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .ctrl           (ctrl),
    .ct_marker      (ct_marker),
    .cycle_len      (cycle_len),
    .be_mask        (be_mask),
    .sched_len      (sched_len),
    .guard          (guard),
    .tt_max_age     (tt_max_age),
    .cm_enable      (cm_enable),
    .cm_int_cycle   (cm_int_cycle),
    .cm_open        (cm_open),
    .cm_window      (cm_window),
    .cm_close_lat   (cm_close_lat),
    .cm_max_delay   (cm_max_delay),
    .cm_expect      (cm_expect),
    .cm_result_corr (cm_result_corr),
    .cm_result_n    (cm_result_n),
    .rx_fifo_levels (rx_fifo_levels),
    .ev_lane        (ev_lane),
    .ev_ring        (ev_ring),
    .ev_cm          (ev_cm),
    .vt_req         (vt_req),
    .vt_write       (vt_write),
    .vt_sel         (vt_sel),
    .vt_addr        (vt_addr),
    .vt_wdata       (vt_wdata),
    .vt_ack         (vt_ack),
    .vt_rdata       (vt_rdata),
    .st_req         (st_req),
    .st_write       (st_write),
    .st_addr        (st_addr),
    .st_wdata       (st_wdata),
    .st_ack         (st_ack),
    .st_rdata       (st_rdata)
  );

endmodule
