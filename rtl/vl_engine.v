// Descriptor lookups and byte-based policing for the VLs whose index ends in ENGINE.
// Lookups, police requests, table accesses and a background refresh share one descriptor
// macro and one bucket macro, in that order of priority. A police or refresh update is a
// bucket read-modify-write: both macros are read in one cycle, the new bucket is written
// five cycles later, and we never start another update before that write.
module vl_engine #(
  /* verilator lint_off UNUSEDPARAM */
  parameter ENGINE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input          clk,
  input          rst_n,
  input  [3:0]   lk_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [39:0]  lk_vl,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]   lk_ack,
  output [63:0]  lk_desc,
  input  [3:0]   pol_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [39:0]  pol_vl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [43:0]  pol_len,
  input  [7:0]   pol_class,
  output [3:0]   pol_ack,
  output         pol_pass,
  input          tbl_req,
  input          tbl_write,
  input          tbl_sel,
  input  [7:0]   tbl_addr,
  input  [63:0]  tbl_wdata,
  output         tbl_ack,
  output [63:0]  tbl_rdata
);

  // tick counter
  reg  [12:0] tick_count;
  wire [7:0]  now_tick;

  always @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 13'd0;
    end else begin
      tick_count <= tick_count + 13'd1;
    end
  end

  assign now_tick = tick_count[12:5];

  // macros
  reg         desc_ce;
  reg         desc_we;
  reg  [7:0]  desc_addr;
  wire [63:0] desc_rdata;
  reg         bucket_ce;
  reg         bucket_we;
  reg  [7:0]  bucket_addr;
  wire [31:0] bucket_wdata;
  wire [31:0] bucket_rdata;

  // The AHB side holds tbl_wdata until its acknowledge, which comes after the write
  // cycle, so the macros take it without a register of their own.
  sram_256x64 u_desc (
    .clk   (clk),
    .ce    (desc_ce),
    .we    (desc_we),
    .addr  (desc_addr),
    .wdata (tbl_wdata),
    .rdata (desc_rdata)
  );

  sram_256x32 u_bucket (
    .clk   (clk),
    .ce    (bucket_ce),
    .we    (bucket_we),
    .addr  (bucket_addr),
    .wdata (bucket_wdata),
    .rdata (bucket_rdata)
  );

  // update pipeline state
  reg  [5:0]  rmw_stage;
  reg  [7:0]  rmw_addr;
  reg  [10:0] rmw_len;
  reg  [3:0]  rmw_client;
  reg  [31:0] rmw_result;
  wire        rmw_idle;

  assign rmw_idle = ~|rmw_stage[4:0];

  // lookup arbitration
  reg  [3:0] lk_issue;
  reg  [3:0] lk_wait;
  reg  [3:0] lk_ack_q;
  wire [3:0] lk_open;
  wire [3:0] lk_grant;
  wire       lk_go;
  wire [7:0] lk_addr;

  assign lk_open = lk_req & ~(lk_issue | lk_wait | lk_ack_q);

  vl_engine_arbiter u_lk_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (lk_open),
    .request_alt (4'd0),
    .use_alt     (1'b0),
    .grant       (lk_grant)
  );

  assign lk_go   = |lk_open;
  assign lk_addr = ({8{lk_grant[0]}} & lk_vl[9:2])
                 | ({8{lk_grant[1]}} & lk_vl[19:12])
                 | ({8{lk_grant[2]}} & lk_vl[29:22])
                 | ({8{lk_grant[3]}} & lk_vl[39:32]);

  // police arbitration
  reg  [3:0]  pol_ack_q;
  reg         pol_pass_q;
  wire [3:0]  pol_busy;
  wire [3:0]  pol_rc;
  wire [3:0]  pol_ready;
  wire [3:0]  pol_ready_lookup;
  wire [3:0]  pol_grant;
  wire        pol_update;
  wire [7:0]  pol_addr;
  wire [10:0] pol_length;

  assign pol_busy = (rmw_client & {4{~rmw_idle}}) | pol_ack_q;

  assign pol_rc = {pol_class[7:6] == 2'd1,
                   pol_class[5:4] == 2'd1,
                   pol_class[3:2] == 2'd1,
                   pol_class[1:0] == 2'd1};

  // An RC request needs both macros and a free update slot. Other classes pass at once,
  // except in the cycle before an update's own acknowledge, which owns pol_pass. A lookup
  // takes the descriptor macro, and the arbiter gets the ready set for either case so
  // that lk_go only steers its output.
  assign pol_ready        = pol_req & ~pol_busy
                          & ((pol_rc & {4{rmw_idle}}) | (~pol_rc & {4{~rmw_stage[4]}}));
  assign pol_ready_lookup = pol_req & ~pol_busy & ~pol_rc & {4{~rmw_stage[4]}};

  vl_engine_arbiter u_pol_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (pol_ready),
    .request_alt (pol_ready_lookup),
    .use_alt     (lk_go),
    .grant       (pol_grant)
  );

  assign pol_update = |(pol_grant & pol_rc);
  assign pol_addr   = ({8{pol_grant[0]}} & pol_vl[9:2])
                    | ({8{pol_grant[1]}} & pol_vl[19:12])
                    | ({8{pol_grant[2]}} & pol_vl[29:22])
                    | ({8{pol_grant[3]}} & pol_vl[39:32]);
  assign pol_length = ({11{rmw_client[0]}} & pol_len[10:0])
                    | ({11{rmw_client[1]}} & pol_len[21:11])
                    | ({11{rmw_client[2]}} & pol_len[32:22])
                    | ({11{rmw_client[3]}} & pol_len[43:33]);

  // table access
  reg  tbl_issue;
  reg  tbl_wait;
  reg  tbl_ack_q;
  reg  tbl_issue_write;
  reg  tbl_read_bucket;
  wire tbl_open;
  wire tbl_go;

  assign tbl_open = tbl_req & ~(tbl_issue | tbl_wait | tbl_ack_q);

  // Writes wait for the update in flight to finish, or its bucket write would undo them.
  assign tbl_go = tbl_open & ~pol_update
                & (tbl_sel ? rmw_idle : (~lk_go & (~tbl_write | rmw_idle)));

  // refresh
  reg  [7:0] refresh_addr;
  wire       refresh_go;
  wire       rmw_go;

  // Any open request wins over the refresh. We look at the requests rather than the grants
  // to keep the arbiters out of this path.
  assign refresh_go = rmw_idle & ~tbl_open & ~|lk_open & ~|(pol_req & ~pol_busy);
  assign rmw_go     = pol_update | refresh_go;

  // The refresh address steps one cycle after its update starts, which is long before the
  // next update can start.
  always @(posedge clk) begin
    if (!rst_n) begin
      refresh_addr <= 8'd0;
    end else if (rmw_stage[0] & ~|rmw_client) begin
      refresh_addr <= refresh_addr + 8'd1;
    end
  end

  // macro commands
  // A table access is blocked only by what already enables the macro, so its term in the
  // enables leaves out the late pol_update.
  wire tbl_desc_ready;
  wire tbl_bucket_ready;

  assign tbl_desc_ready   = tbl_open & ~tbl_sel & (~tbl_write | rmw_idle);
  assign tbl_bucket_ready = tbl_open & tbl_sel & rmw_idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_ce   <= 1'b0;
      desc_we   <= 1'b0;
      bucket_ce <= 1'b0;
      bucket_we <= 1'b0;
    end else begin
      desc_ce   <= lk_go | rmw_go | tbl_desc_ready;
      desc_we   <= tbl_desc_ready & tbl_write & ~lk_go & ~pol_update;
      bucket_ce <= rmw_stage[4] | rmw_go | tbl_bucket_ready;
      bucket_we <= rmw_stage[4] | (tbl_bucket_ready & tbl_write & ~pol_update);
    end
  end

  // Lookup, update, bucket write and refresh never go together, so the late pol_update
  // is tested first to keep it near the registers.
  always @(posedge clk) begin
    if (pol_update) begin
      desc_addr <= pol_addr;
    end else if (lk_go) begin
      desc_addr <= lk_addr;
    end else if (refresh_go) begin
      desc_addr <= refresh_addr;
    end else begin
      desc_addr <= tbl_addr;
    end
  end

  always @(posedge clk) begin
    if (pol_update) begin
      bucket_addr <= pol_addr;
    end else if (rmw_stage[4]) begin
      bucket_addr <= rmw_addr;
    end else if (refresh_go) begin
      bucket_addr <= refresh_addr;
    end else begin
      bucket_addr <= tbl_addr;
    end
  end

  assign bucket_wdata = rmw_stage[5] ? rmw_result : tbl_wdata[31:0];

  // lookup pipeline
  always @(posedge clk) begin
    if (!rst_n) begin
      lk_issue <= 4'd0;
      lk_wait  <= 4'd0;
      lk_ack_q <= 4'd0;
    end else begin
      lk_issue <= lk_grant;
      lk_wait  <= lk_issue;
      lk_ack_q <= lk_wait;
    end
  end

  assign lk_ack  = lk_ack_q;
  assign lk_desc = desc_rdata;

  // table pipeline
  always @(posedge clk) begin
    if (!rst_n) begin
      tbl_issue <= 1'b0;
      tbl_wait  <= 1'b0;
      tbl_ack_q <= 1'b0;
    end else begin
      tbl_issue <= tbl_go;
      tbl_wait  <= tbl_issue & ~tbl_issue_write;
      tbl_ack_q <= (tbl_issue & tbl_issue_write) | tbl_wait;
    end
  end

  // Loaded while the request waits as well, because the bus side holds tbl_write and
  // tbl_sel until its acknowledge and tbl_go is late.
  always @(posedge clk) begin
    if (tbl_open) begin
      tbl_issue_write <= tbl_write;
      tbl_read_bucket <= tbl_sel;
    end
  end

  assign tbl_ack   = tbl_ack_q;
  assign tbl_rdata = tbl_read_bucket ? {32'd0, bucket_rdata} : desc_rdata;

  // update control
  always @(posedge clk) begin
    if (!rst_n) begin
      rmw_stage  <= 6'd0;
      rmw_client <= 4'd0;
    end else begin
      rmw_stage <= {rmw_stage[4:0], rmw_go};
      if (rmw_idle) begin
        rmw_client <= pol_grant & pol_rc;
      end
    end
  end

  // The address and length are taken one cycle after the update starts, from the
  // descriptor address and from the length that the client holds until its acknowledge.
  always @(posedge clk) begin
    if (rmw_stage[0]) begin
      rmw_addr <= desc_addr;
      rmw_len  <= pol_length;
    end
  end

  // stage 2: elapsed time, partial products
  wire [15:0] cost;
  wire [11:0] cap_bytes;
  wire [7:0]  elapsed;
  reg  [6:0]  grow;
  reg  [23:0] credit;
  reg  [7:0]  stamp;
  reg  [19:0] need_low;
  reg  [19:0] need_mid;
  reg  [18:0] need_high;
  reg  [19:0] cap_low;
  reg  [19:0] cap_mid;
  reg  [19:0] cap_high;

  assign cost      = desc_rdata[45:30];
  assign cap_bytes = desc_rdata[57:46];
  assign elapsed   = now_tick - bucket_rdata[31:24];

  // An elapsed time with its top bit set means the clock stepped back or the bucket
  // went stale, so it earns nothing.
  always @(posedge clk) begin
    grow      <= elapsed[7] ? 7'd0 : elapsed[6:0];
    credit    <= bucket_rdata[23:0];
    stamp     <= now_tick;
    need_low  <= cost * rmw_len[3:0];
    need_mid  <= cost * rmw_len[7:4];
    need_high <= cost * rmw_len[10:8];
    cap_low   <= cost * cap_bytes[3:0];
    cap_mid   <= cost * cap_bytes[7:4];
    cap_high  <= cost * cap_bytes[11:8];
  end

  // stage 3: sums, saturated products
  wire [26:0] need_full;
  wire [27:0] cap_full;
  reg  [24:0] grown_sum;
  reg  [23:0] need;
  reg         need_huge;
  reg  [23:0] cap;
  reg  [7:0]  stamp_s3;

  assign need_full = {7'd0, need_low} + {3'd0, need_mid, 4'd0} + {need_high, 8'd0};
  assign cap_full  = {8'd0, cap_low} + {4'd0, cap_mid, 4'd0} + {cap_high, 8'd0};

  always @(posedge clk) begin
    grown_sum <= {1'b0, credit} + {18'd0, grow};
    need      <= need_full[23:0];
    need_huge <= |need_full[26:24];
    cap       <= (|cap_full[27:24]) ? {24{1'b1}} : cap_full[23:0];
    stamp_s3  <= stamp;
  end

  // stage 4: cap, charge, decision
  wire [24:0] sum_left;
  wire [24:0] cap_left;
  wire        below_cap;
  wire        fits;
  wire [23:0] new_credit;

  // Below the cap the grown sum fits in 24 bits, so both charges are 24-bit subtractions.
  // A need of 2^24 ticks or more never fits.
  assign sum_left   = {1'b0, grown_sum[23:0]} - {1'b0, need};
  assign cap_left   = {1'b0, cap} - {1'b0, need};
  assign below_cap  = grown_sum < {1'b0, cap};
  assign fits       = ~need_huge & (below_cap ? ~sum_left[24] : ~cap_left[24]);
  assign new_credit = below_cap ? (fits ? sum_left[23:0] : grown_sum[23:0])
                                : (fits ? cap_left[23:0] : cap);

  always @(posedge clk) begin
    rmw_result <= {stamp_s3, new_credit};
  end

  // police acknowledge
  always @(posedge clk) begin
    if (!rst_n) begin
      pol_ack_q  <= 4'd0;
      pol_pass_q <= 1'b0;
    end else if (rmw_stage[4]) begin
      pol_ack_q  <= rmw_client;
      pol_pass_q <= fits;
    end else begin
      pol_ack_q  <= pol_grant & ~pol_rc;
      pol_pass_q <= 1'b1;
    end
  end

  assign pol_ack  = pol_ack_q;
  assign pol_pass = pol_pass_q;

  // Table wait check
  // An AHB access waits at most 11 cycles for a descriptor read, 32 for a bucket access
  // and 36 for a descriptor write, from its request to its acknowledge (interface, VL
  // engines). Nothing else reads the count.
  reg [5:0] table_wait;

  always @(posedge clk) begin
    if (!rst_n || !tbl_req || tbl_ack) begin
      table_wait <= 6'd0;
    end else if (table_wait != 6'd63) begin
      table_wait <= table_wait + 6'd1;
    end
    if (rst_n && tbl_req && tbl_ack) begin
      assert (table_wait <= (tbl_sel ? 6'd32 : (tbl_write ? 6'd36 : 6'd11))) else $error("vl_engine: table access waited %0d cycles", table_wait);
    end
  end

endmodule
