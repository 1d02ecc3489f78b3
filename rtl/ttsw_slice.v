// Marchena-TTSW switch slice top
module ttsw_slice #(
  parameter BANKS = 6
) (
  // receive lanes from the PHY
  input  [31:0]  lane0_rx_data,
  input  [3:0]   lane0_rx_ctrl,
  input          lane0_rx_clk,
  input  [31:0]  lane1_rx_data,
  input  [3:0]   lane1_rx_ctrl,
  input          lane1_rx_clk,
  input  [31:0]  lane2_rx_data,
  input  [3:0]   lane2_rx_ctrl,
  input          lane2_rx_clk,
  input  [31:0]  lane3_rx_data,
  input  [3:0]   lane3_rx_ctrl,
  input          lane3_rx_clk,

  // transmit lanes to the PHY
  input          tx_clk,
  output [31:0]  lane0_tx_data,
  output [3:0]   lane0_tx_ctrl,
  output         lane0_tx_fwd,
  output [31:0]  lane1_tx_data,
  output [3:0]   lane1_tx_ctrl,
  output         lane1_tx_fwd,
  output [31:0]  lane2_tx_data,
  output [3:0]   lane2_tx_ctrl,
  output         lane2_tx_fwd,
  output [31:0]  lane3_tx_data,
  output [3:0]   lane3_tx_ctrl,
  output         lane3_tx_fwd,

  // ring, toward the next slice
  input  [127:0] ring_rx_data,
  input          ring_rx_valid,
  input          ring_rx_first,
  input          ring_rx_last,
  output         ring_rx_ready,
  output [127:0] ring_tx_data,
  output         ring_tx_valid,
  output         ring_tx_first,
  output         ring_tx_last,
  input          ring_tx_ready,

  // clocks, resets and slice position
  input          core_clk,
  input          hclk,
  input          core_rst_n,
  input          hclk_rst_n,
  input          tx_rst_n,
  input          lane0_rx_rst_n,
  input          lane1_rx_rst_n,
  input          lane2_rx_rst_n,
  input          lane3_rx_rst_n,
  input  [1:0]   slice_id,

  // AHB-Lite slave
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

  // chip time base and clock correction
  input  [31:0]  sync_time,
  output [15:0]  sync_corr,
  output         sync_corr_valid,

  // test
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Scan chains are stitched after placement; the RTL only reserves their ports.
  assign scan_out = 16'h0000;

  // reset synchronizers
  wire       core_reset_n;
  wire       hclk_reset_n;
  wire       tx_reset_n;
  wire [3:0] rx_reset_n;
  wire [3:0] rx_clk;
  wire [3:0] rx_rst_in_n;

  assign rx_clk      = {lane3_rx_clk, lane2_rx_clk, lane1_rx_clk, lane0_rx_clk};
  assign rx_rst_in_n = {lane3_rx_rst_n, lane2_rx_rst_n, lane1_rx_rst_n, lane0_rx_rst_n};

  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_n), .test_mode(test_mode), .rst_out_n(core_reset_n));
  reset_sync u_hclk_reset (.clk(hclk),     .rst_in_n(hclk_rst_n), .test_mode(test_mode), .rst_out_n(hclk_reset_n));
  reset_sync u_tx_reset   (.clk(tx_clk),   .rst_in_n(tx_rst_n),   .test_mode(test_mode), .rst_out_n(tx_reset_n));

  // configuration
  wire [4:0]   ctrl;
  wire [31:0]  ct_marker;
  wire [31:0]  cycle_len;
  wire [63:0]  be_mask;
  wire [35:0]  sched_len;
  wire [15:0]  guard;
  wire [31:0]  tt_max_age;
  wire         cm_enable;
  wire [31:0]  cm_int_cycle;
  wire [31:0]  cm_open;
  wire [31:0]  cm_window;
  wire [31:0]  cm_close_lat;
  wire [31:0]  cm_max_delay;
  wire [31:0]  cm_expect;
  wire [15:0]  cm_result_corr;
  wire [3:0]   cm_result_n;

  // events
  wire [31:0]  ev_lane;
  wire [19:0]  rx_fifo_levels;
  wire [4:0]   ev_ring;
  wire [2:0]   ev_cm;

  // table access
  wire [3:0]   vt_req;
  wire         vt_write;
  wire         vt_sel;
  wire [7:0]   vt_addr;
  wire [63:0]  vt_wdata;
  wire [3:0]   vt_ack;
  wire [255:0] vt_rdata;
  wire [3:0]   st_req;
  wire         st_write;
  wire [7:0]   st_addr;
  wire [63:0]  st_wdata;
  wire [3:0]   st_ack;
  wire [255:0] st_rdata;

  // page allocator, writer sources 0..3 lanes, 4 ring ingress
  wire [4:0]   adm_req;
  wire [9:0]   adm_class;
  wire [4:0]   adm_ring;
  wire [24:0]  adm_pages;
  wire [4:0]   adm_ack;
  wire [4:0]   adm_ok;
  wire [4:0]   alloc_req;
  wire [4:0]   alloc_prev_valid;
  wire [44:0]  alloc_prev;
  wire [4:0]   alloc_ack;
  wire         alloc_ok;
  wire [8:0]   alloc_page;
  wire [4:0]   alloc_be;
  wire [4:0]   alloc_ring;
  wire [4:0]   close_req;
  wire [4:0]   close_commit;
  wire [44:0]  close_first;
  wire [44:0]  close_second;
  wire [4:0]   close_second_valid;
  wire [14:0]  close_refs;
  wire [24:0]  close_used;
  wire [24:0]  close_unused;
  wire [4:0]   close_ack;

  // page allocator, reader sources 0..3 egress, 4 ring egress
  wire [4:0]   link_req;
  wire [44:0]  link_page;
  wire [4:0]   link_ack;
  wire [8:0]   link_next;
  wire [4:0]   done_req;
  wire [44:0]  done_first;
  wire [24:0]  done_pages;
  wire [4:0]   done_ack;
  wire [4:0]   release_hold;
  wire [9:0]   free_count;
  wire [9:0]   avail_count;

  // buffer requesters
  wire [9:0]   buf_req_valid;
  wire [109:0] buf_req_addr;
  wire [9:0]   buf_req_ready;
  wire [639:0] buf_wr_data;
  wire [4:0]   buf_rd_valid;
  wire [639:0] buf_rd_data;

  // commit bus
  wire [4:0]   cm_valid;
  wire [24:0]  cm_ports;
  wire [9:0]   cm_class;
  wire [49:0]  cm_vl;
  wire [44:0]  cm_first;
  wire [54:0]  cm_len;
  wire [4:0]   cm_ready;
  wire         bus_valid;
  wire [4:0]   bus_ports;
  wire [1:0]   bus_class;
  wire [9:0]   bus_vl;
  wire [8:0]   bus_first;
  wire [10:0]  bus_len;

  // sync frames to the compression master
  wire [4:0]   sy_valid;
  wire [14:0]  sy_master;
  wire [159:0] sy_rx_time;
  wire [159:0] sy_tc;

  // VL engine clients, engine e client i at index 4*e+i
  wire [15:0]  lk_req;
  wire [15:0]  lk_ack;
  wire [255:0] lk_desc;
  wire [15:0]  pol_req;
  wire [15:0]  pol_ack;
  wire [3:0]   pol_pass;
  wire [39:0]  lane_lk_vl;
  wire [39:0]  lane_pol_vl;
  wire [43:0]  lane_pol_len;
  wire [7:0]   lane_pol_class;

  // lane edges
  wire [31:0]  rx_data   [0:3];
  wire [3:0]   rx_ctrl   [0:3];
  wire [31:0]  tx_data   [0:3];
  wire [3:0]   tx_ctrl   [0:3];
  wire [3:0]   tx_fwd;

  assign rx_data[0] = lane0_rx_data;
  assign rx_data[1] = lane1_rx_data;
  assign rx_data[2] = lane2_rx_data;
  assign rx_data[3] = lane3_rx_data;
  assign rx_ctrl[0] = lane0_rx_ctrl;
  assign rx_ctrl[1] = lane1_rx_ctrl;
  assign rx_ctrl[2] = lane2_rx_ctrl;
  assign rx_ctrl[3] = lane3_rx_ctrl;

  assign lane0_tx_data = tx_data[0];
  assign lane1_tx_data = tx_data[1];
  assign lane2_tx_data = tx_data[2];
  assign lane3_tx_data = tx_data[3];
  assign lane0_tx_ctrl = tx_ctrl[0];
  assign lane1_tx_ctrl = tx_ctrl[1];
  assign lane2_tx_ctrl = tx_ctrl[2];
  assign lane3_tx_ctrl = tx_ctrl[3];
  assign lane0_tx_fwd  = tx_fwd[0];
  assign lane1_tx_fwd  = tx_fwd[1];
  assign lane2_tx_fwd  = tx_fwd[2];
  assign lane3_tx_fwd  = tx_fwd[3];

  // per-lane units
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire        rx_fifo_wr_en;
      wire [36:0] rx_fifo_wr_data;
      wire        rx_fifo_full;
      wire        rx_fifo_wr_peer_reset;
      wire        rx_fifo_rd_en;
      wire [36:0] rx_fifo_rd_data;
      wire        rx_fifo_empty;
      wire [4:0]  rx_fifo_level;
      wire        rx_fifo_rd_peer_reset;
      wire        tx_fifo_wr_en;
      wire [36:0] tx_fifo_wr_data;
      wire        tx_fifo_full;
      wire        tx_fifo_wr_peer_reset;
      wire        tx_fifo_rd_en;
      wire [36:0] tx_fifo_rd_data;
      wire        tx_fifo_empty;
      wire        tx_fifo_rd_peer_reset;
      wire [3:0]  lane_lk_req;
      wire [3:0]  lane_pol_req;

      reset_sync u_rx_reset (
        .clk       (rx_clk[lane]),
        .rst_in_n  (rx_rst_in_n[lane]),
        .test_mode (test_mode),
        .rst_out_n (rx_reset_n[lane])
      );

      lane_rx u_lane_rx (
        .clk             (rx_clk[lane]),
        .rst_n           (rx_reset_n[lane]),
        .rx_data         (rx_data[lane]),
        .rx_ctrl         (rx_ctrl[lane]),
        .fifo_wr_en      (rx_fifo_wr_en),
        .fifo_wr_data    (rx_fifo_wr_data),
        .fifo_full       (rx_fifo_full),
        .fifo_peer_reset (rx_fifo_wr_peer_reset)
      );

      // The lane clock is the slower side of the receive FIFO.
      cdc_fifo #(.WIDTH(37), .ADDR_BITS(4), .WRITE_WAITS_ACK(0), .READ_WAITS_ACK(1)) u_rx_fifo (
        .wclk          (rx_clk[lane]),
        .wrst_n        (rx_reset_n[lane]),
        .wr_en         (rx_fifo_wr_en),
        .wr_data       (rx_fifo_wr_data),
        .wr_full       (rx_fifo_full),
        .wr_peer_reset (rx_fifo_wr_peer_reset),
        .rclk          (core_clk),
        .rrst_n        (core_reset_n),
        .rd_en         (rx_fifo_rd_en),
        .rd_data       (rx_fifo_rd_data),
        .rd_empty      (rx_fifo_empty),
        .rd_level      (rx_fifo_level),
        .rd_peer_reset (rx_fifo_rd_peer_reset)
      );

      assign rx_fifo_levels[5*lane +: 5] = rx_fifo_level;

      rx_port #(.LANE(lane)) u_rx_port (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .slice_id           (slice_id),
        .enable             (ctrl[lane]),
        .ct_marker          (ct_marker),
        .be_mask            (be_mask[16*lane +: 16]),
        .sync_time          (sync_time),
        .fifo_empty         (rx_fifo_empty),
        .fifo_rd_data       (rx_fifo_rd_data),
        .fifo_peer_reset    (rx_fifo_rd_peer_reset),
        .fifo_rd_en         (rx_fifo_rd_en),
        .lk_req             (lane_lk_req),
        .lk_vl              (lane_lk_vl[10*lane +: 10]),
        .lk_ack             ({lk_ack[12+lane], lk_ack[8+lane], lk_ack[4+lane], lk_ack[lane]}),
        .lk_desc            (lk_desc),
        .pol_req            (lane_pol_req),
        .pol_vl             (lane_pol_vl[10*lane +: 10]),
        .pol_len            (lane_pol_len[11*lane +: 11]),
        .pol_class          (lane_pol_class[2*lane +: 2]),
        .pol_ack            ({pol_ack[12+lane], pol_ack[8+lane], pol_ack[4+lane], pol_ack[lane]}),
        .pol_pass           (pol_pass),
        .adm_req            (adm_req[lane]),
        .adm_class          (adm_class[2*lane +: 2]),
        .adm_ring           (adm_ring[lane]),
        .adm_pages          (adm_pages[5*lane +: 5]),
        .adm_ack            (adm_ack[lane]),
        .adm_ok             (adm_ok[lane]),
        .alloc_req          (alloc_req[lane]),
        .alloc_be           (alloc_be[lane]),
        .alloc_ring         (alloc_ring[lane]),
        .alloc_prev_valid   (alloc_prev_valid[lane]),
        .alloc_prev         (alloc_prev[9*lane +: 9]),
        .alloc_ack          (alloc_ack[lane]),
        .alloc_ok           (alloc_ok),
        .alloc_page         (alloc_page),
        .close_req          (close_req[lane]),
        .close_commit       (close_commit[lane]),
        .close_first        (close_first[9*lane +: 9]),
        .close_second       (close_second[9*lane +: 9]),
        .close_second_valid (close_second_valid[lane]),
        .close_refs         (close_refs[3*lane +: 3]),
        .close_used         (close_used[5*lane +: 5]),
        .close_unused       (close_unused[5*lane +: 5]),
        .close_ack          (close_ack[lane]),
        .buf_req_valid      (buf_req_valid[lane]),
        .buf_req_addr       (buf_req_addr[11*lane +: 11]),
        .buf_req_wdata      (buf_wr_data[128*lane +: 128]),
        .buf_req_ready      (buf_req_ready[lane]),
        .cm_valid           (cm_valid[lane]),
        .cm_ports           (cm_ports[5*lane +: 5]),
        .cm_class           (cm_class[2*lane +: 2]),
        .cm_vl              (cm_vl[10*lane +: 10]),
        .cm_first           (cm_first[9*lane +: 9]),
        .cm_len             (cm_len[11*lane +: 11]),
        .cm_ready           (cm_ready[lane]),
        .sy_valid           (sy_valid[lane]),
        .sy_master          (sy_master[3*lane +: 3]),
        .sy_rx_time         (sy_rx_time[32*lane +: 32]),
        .sy_tc              (sy_tc[32*lane +: 32]),
        .ev_rx_frame        (ev_lane[8*lane + 0]),
        .ev_rx_error        (ev_lane[8*lane + 1]),
        .ev_police_drop     (ev_lane[8*lane + 2]),
        .ev_admission_drop  (ev_lane[8*lane + 3]),
        .ev_unknown_vl      (ev_lane[8*lane + 4])
      );

      assign lk_req[lane]       = lane_lk_req[0];
      assign lk_req[4 + lane]   = lane_lk_req[1];
      assign lk_req[8 + lane]   = lane_lk_req[2];
      assign lk_req[12 + lane]  = lane_lk_req[3];
      assign pol_req[lane]      = lane_pol_req[0];
      assign pol_req[4 + lane]  = lane_pol_req[1];
      assign pol_req[8 + lane]  = lane_pol_req[2];
      assign pol_req[12 + lane] = lane_pol_req[3];

      egress_port #(.LANE(lane)) u_egress_port (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .sync_time       (sync_time),
        .cycle_len       (cycle_len),
        .sched_len       (sched_len[9*lane +: 9]),
        .guard           (guard),
        .tt_max_age      (tt_max_age),
        .bus_valid       (bus_valid),
        .bus_ports       (bus_ports),
        .bus_class       (bus_class),
        .bus_vl          (bus_vl),
        .bus_first       (bus_first),
        .bus_len         (bus_len),
        .tbl_req         (st_req[lane]),
        .tbl_write       (st_write),
        .tbl_addr        (st_addr),
        .tbl_wdata       (st_wdata),
        .tbl_ack         (st_ack[lane]),
        .tbl_rdata       (st_rdata[64*lane +: 64]),
        .buf_req_valid   (buf_req_valid[4 + lane]),
        .buf_req_addr    (buf_req_addr[11*(4 + lane) +: 11]),
        .buf_req_ready   (buf_req_ready[4 + lane]),
        .buf_rd_valid    (buf_rd_valid[lane]),
        .buf_rd_data     (buf_rd_data[128*lane +: 128]),
        .link_req        (link_req[lane]),
        .link_page       (link_page[9*lane +: 9]),
        .link_ack        (link_ack[lane]),
        .link_next       (link_next),
        .done_req        (done_req[lane]),
        .done_first      (done_first[9*lane +: 9]),
        .done_pages      (done_pages[5*lane +: 5]),
        .done_ack        (done_ack[lane]),
        .release_hold    (release_hold[lane]),
        .fifo_wr_en      (tx_fifo_wr_en),
        .fifo_wr_data    (tx_fifo_wr_data),
        .fifo_full       (tx_fifo_full),
        .fifo_peer_reset (tx_fifo_wr_peer_reset),
        .ev_tx_frame     (ev_lane[8*lane + 5]),
        .ev_tt_drop      (ev_lane[8*lane + 6]),
        .ev_queue_drop   (ev_lane[8*lane + 7])
      );

      cdc_fifo #(.WIDTH(37), .ADDR_BITS(4), .WRITE_WAITS_ACK(1), .READ_WAITS_ACK(0)) u_tx_fifo (
        .wclk          (core_clk),
        .wrst_n        (core_reset_n),
        .wr_en         (tx_fifo_wr_en),
        .wr_data       (tx_fifo_wr_data),
        .wr_full       (tx_fifo_full),
        .wr_peer_reset (tx_fifo_wr_peer_reset),
        .rclk          (tx_clk),
        .rrst_n        (tx_reset_n),
        .rd_en         (tx_fifo_rd_en),
        .rd_data       (tx_fifo_rd_data),
        .rd_empty      (tx_fifo_empty),
        .rd_level      (),
        .rd_peer_reset (tx_fifo_rd_peer_reset)
      );

      lane_tx u_lane_tx (
        .clk             (tx_clk),
        .rst_n           (tx_reset_n),
        .fifo_empty      (tx_fifo_empty),
        .fifo_rd_data    (tx_fifo_rd_data),
        .fifo_peer_reset (tx_fifo_rd_peer_reset),
        .fifo_rd_en      (tx_fifo_rd_en),
        .tx_data         (tx_data[lane]),
        .tx_ctrl         (tx_ctrl[lane]),
        .tx_fwd          (tx_fwd[lane])
      );
    end
  endgenerate

  // VL engines, one per descriptor and bucket macro pair
  genvar engine;
  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : g_engine
      vl_engine #(.ENGINE(engine)) u_vl_engine (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .lk_req    (lk_req[4*engine +: 4]),
        .lk_vl     (lane_lk_vl),
        .lk_ack    (lk_ack[4*engine +: 4]),
        .lk_desc   (lk_desc[64*engine +: 64]),
        .pol_req   (pol_req[4*engine +: 4]),
        .pol_vl    (lane_pol_vl),
        .pol_len   (lane_pol_len),
        .pol_class (lane_pol_class),
        .pol_ack   (pol_ack[4*engine +: 4]),
        .pol_pass  (pol_pass[engine]),
        .tbl_req   (vt_req[engine]),
        .tbl_write (vt_write),
        .tbl_sel   (vt_sel),
        .tbl_addr  (vt_addr),
        .tbl_wdata (vt_wdata),
        .tbl_ack   (vt_ack[engine]),
        .tbl_rdata (vt_rdata[64*engine +: 64])
      );
    end
  endgenerate

  // shared buffer and its pages
  // Ring ingress takes only pages that its admission reserved.
  assign alloc_be[4]   = 1'b0;
  assign alloc_ring[4] = 1'b0;

  page_alloc #(.BANKS(BANKS)) u_page_alloc (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .adm_req            (adm_req),
    .adm_class          (adm_class),
    .adm_ring           (adm_ring),
    .adm_pages          (adm_pages),
    .adm_ack            (adm_ack),
    .adm_ok             (adm_ok),
    .alloc_req          (alloc_req),
    .alloc_be           (alloc_be),
    .alloc_ring         (alloc_ring),
    .alloc_prev_valid   (alloc_prev_valid),
    .alloc_prev         (alloc_prev),
    .alloc_ack          (alloc_ack),
    .alloc_ok           (alloc_ok),
    .alloc_page         (alloc_page),
    .close_req          (close_req),
    .close_commit       (close_commit),
    .close_first        (close_first),
    .close_second       (close_second),
    .close_second_valid (close_second_valid),
    .close_refs         (close_refs),
    .close_used         (close_used),
    .close_unused       (close_unused),
    .close_ack          (close_ack),
    .link_req           (link_req),
    .link_page          (link_page),
    .link_ack           (link_ack),
    .link_next          (link_next),
    .done_req           (done_req),
    .done_first         (done_first),
    .done_pages         (done_pages),
    .done_ack           (done_ack),
    .release_hold       (release_hold),
    .free_count         (free_count),
    .avail_count        (avail_count)
  );

  buffer_xbar #(.BANKS(BANKS)) u_buffer_xbar (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .req_valid (buf_req_valid),
    .req_addr  (buf_req_addr),
    .req_ready (buf_req_ready),
    .wr_data   (buf_wr_data),
    .rd_valid  (buf_rd_valid),
    .rd_data   (buf_rd_data)
  );

  commit_arb u_commit_arb (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .cm_valid  (cm_valid),
    .cm_ports  (cm_ports),
    .cm_class  (cm_class),
    .cm_vl     (cm_vl),
    .cm_first  (cm_first),
    .cm_len    (cm_len),
    .cm_ready  (cm_ready),
    .bus_valid (bus_valid),
    .bus_ports (bus_ports),
    .bus_class (bus_class),
    .bus_vl    (bus_vl),
    .bus_first (bus_first),
    .bus_len   (bus_len)
  );

  // ring
  ring_port u_ring_port (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .slice_id             (slice_id),
    .enable               (ctrl[4]),
    .ring_rx_data         (ring_rx_data),
    .ring_rx_valid        (ring_rx_valid),
    .ring_rx_first        (ring_rx_first),
    .ring_rx_last         (ring_rx_last),
    .ring_rx_ready        (ring_rx_ready),
    .ring_tx_data         (ring_tx_data),
    .ring_tx_valid        (ring_tx_valid),
    .ring_tx_first        (ring_tx_first),
    .ring_tx_last         (ring_tx_last),
    .ring_tx_ready        (ring_tx_ready),
    .adm_req              (adm_req[4]),
    .adm_class            (adm_class[9:8]),
    .adm_ring             (adm_ring[4]),
    .adm_pages            (adm_pages[24:20]),
    .adm_ack              (adm_ack[4]),
    .adm_ok               (adm_ok[4]),
    .alloc_req            (alloc_req[4]),
    .alloc_prev_valid     (alloc_prev_valid[4]),
    .alloc_prev           (alloc_prev[44:36]),
    .alloc_ack            (alloc_ack[4]),
    .alloc_page           (alloc_page),
    .close_req            (close_req[4]),
    .close_commit         (close_commit[4]),
    .close_first          (close_first[44:36]),
    .close_second         (close_second[44:36]),
    .close_second_valid   (close_second_valid[4]),
    .close_refs           (close_refs[14:12]),
    .close_used           (close_used[24:20]),
    .close_unused         (close_unused[24:20]),
    .close_ack            (close_ack[4]),
    .in_req_valid         (buf_req_valid[8]),
    .in_req_addr          (buf_req_addr[98:88]),
    .in_req_wdata         (buf_wr_data[639:512]),
    .in_req_ready         (buf_req_ready[8]),
    .cm_valid             (cm_valid[4]),
    .cm_ports             (cm_ports[24:20]),
    .cm_class             (cm_class[9:8]),
    .cm_vl                (cm_vl[49:40]),
    .cm_first             (cm_first[44:36]),
    .cm_len               (cm_len[54:44]),
    .cm_ready             (cm_ready[4]),
    .sy_valid             (sy_valid[4]),
    .sy_master            (sy_master[14:12]),
    .sy_rx_time           (sy_rx_time[159:128]),
    .sy_tc                (sy_tc[159:128]),
    .bus_valid            (bus_valid),
    .bus_ports            (bus_ports),
    .bus_class            (bus_class),
    .bus_vl               (bus_vl),
    .bus_first            (bus_first),
    .bus_len              (bus_len),
    .out_req_valid        (buf_req_valid[9]),
    .out_req_addr         (buf_req_addr[109:99]),
    .out_req_ready        (buf_req_ready[9]),
    .out_rd_valid         (buf_rd_valid[4]),
    .out_rd_data          (buf_rd_data[639:512]),
    .link_req             (link_req[4]),
    .link_page            (link_page[44:36]),
    .link_ack             (link_ack[4]),
    .link_next            (link_next),
    .done_req             (done_req[4]),
    .done_first           (done_first[44:36]),
    .done_pages           (done_pages[24:20]),
    .done_ack             (done_ack[4]),
    .release_hold         (release_hold[4]),
    .ev_rx_frame          (ev_ring[0]),
    .ev_rx_drop           (ev_ring[1]),
    .ev_rx_admission_drop (ev_ring[2]),
    .ev_tx_frame          (ev_ring[3]),
    .ev_queue_drop        (ev_ring[4])
  );

  // clock synchronization
  compression_master u_compression_master (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .sync_time        (sync_time),
    .enable           (cm_enable),
    .cycle_len        (cycle_len),
    .int_cycle        (cm_int_cycle),
    .open_time        (cm_open),
    .window           (cm_window),
    .close_lat        (cm_close_lat),
    .max_delay        (cm_max_delay),
    .expect_point     (cm_expect),
    .sy_valid         (sy_valid),
    .sy_master        (sy_master),
    .sy_rx_time       (sy_rx_time),
    .sy_tc            (sy_tc),
    .sync_corr        (sync_corr),
    .sync_corr_valid  (sync_corr_valid),
    .result_corr      (cm_result_corr),
    .result_n         (cm_result_n),
    .ev_late          (ev_cm[0]),
    .ev_out_of_window (ev_cm[1]),
    .ev_correction    (ev_cm[2])
  );

  // registers
  ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hrst_n         (hclk_reset_n),
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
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
