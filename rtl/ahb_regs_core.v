// Register file on core_clk. A request from the bus side is decoded in one cycle and
// carried out in the next: configuration and counter accesses complete at once, and the
// read words and write strobes are picked while decoding. Table accesses go to a
// vl_engine or egress_port, wait for its acknowledge and return the answer a cycle later.
// The 64-bit table windows stage the low word on write and keep the high word of the last
// fetch, and the answer is held with acknowledge high until the bus side drops its request.
module ahb_regs_core (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          request,
  input          bus_running,
  input  [15:0]  request_addr,
  input          request_write,
  input  [31:0]  request_wdata,
  output         acknowledge,
  output [31:0]  response_rdata,
  output         response_error,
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

  // one-hot states, so every enable below comes straight from one register
  localparam IDLE    = 0;
  localparam DECODE  = 1;
  localparam EXECUTE = 2;
  localparam TABLE   = 3;
  localparam ANSWER  = 4;
  localparam HOLD    = 5;

  localparam [31:0] ID_VALUE = 32'h54540001;

  // request capture
  reg  [5:0]  state;
  reg  [15:0] address;
  reg         write;
  reg  [31:0] write_data;
  reg         orphan;
  reg         acknowledge_q;

  always @(posedge clk) begin
    if (state[IDLE]) begin
      address    <= request_addr;
      write      <= request_write;
      write_data <= request_wdata;
    end
  end

  // address decode
  wire [4:0] register_index;
  wire [5:0] counter_index;
  wire       register_space;
  wire       counter_space;
  wire       descriptor_space;
  wire       bucket_space;
  wire       schedule_space;
  wire       register_mapped;
  wire       register_readonly;
  wire       counter_mapped;
  wire       high_word;
  wire       table_space;

  assign register_index = address[6:2];
  assign counter_index  = address[7:2];
  assign high_word      = address[2];

  assign register_space   = (address[15:7] == 9'd0);
  assign counter_space    = (address[15:8] == 8'h01);
  assign descriptor_space = (address[15:13] == 3'b010);
  assign bucket_space     = (address[15:12] == 4'b0110);
  assign schedule_space   = (address[15:13] == 3'b100);
  assign table_space      = descriptor_space | bucket_space | schedule_space;

  assign register_mapped   = (register_index <= 5'd24) & (register_index != 5'd14)
                             & (register_index != 5'd15);
  assign register_readonly = (register_index == 5'd0) | (register_index >= 5'd23);
  assign counter_mapped    = (counter_index <= 6'd36)
                             | ((counter_index >= 6'd40) & (counter_index <= 6'd42));

  reg       decoded_error;
  reg       decoded_register;
  reg       decoded_counter;
  reg       decoded_stage;
  reg       decoded_table;
  reg       decoded_fetch;
  reg       decoded_schedule;
  reg       decoded_bucket;
  reg [1:0] decoded_unit;
  reg [7:0] decoded_table_addr;

  always @(posedge clk) begin
    if (state[DECODE]) begin
      decoded_error <= (address[1:0] != 2'b00)
                       | ~((register_space & register_mapped)
                           | (counter_space & counter_mapped)
                           | table_space)
                       | (register_space & register_readonly & write);
      decoded_register   <= register_space;
      decoded_counter    <= counter_space;
      decoded_stage      <= (descriptor_space | schedule_space) & ~high_word & write;
      decoded_table      <= bucket_space | ((descriptor_space | schedule_space) & (high_word == write));
      decoded_fetch      <= (descriptor_space | schedule_space) & ~write;
      decoded_schedule   <= schedule_space;
      decoded_bucket     <= bucket_space;
      decoded_unit       <= schedule_space ? address[12:11] :
                            bucket_space   ? address[3:2]   : address[4:3];
      decoded_table_addr <= schedule_space ? address[10:3] :
                            bucket_space   ? address[11:4] : address[12:5];
    end
  end

  // write and clear strobes
  // Each strobe is a register set while decoding, so it is high exactly in the execute
  // cycle and the clock gate enables see no decoder in front of them.
  wire        aligned;
  wire        register_strobe;
  wire        counter_strobe;
  reg  [22:1] register_write;
  integer     slot;

  assign aligned         = (address[1:0] == 2'b00);
  assign register_strobe = state[DECODE] & aligned & register_space & write;
  assign counter_strobe  = state[DECODE] & aligned & counter_space & write;

  always @(posedge clk) begin
    for (slot = 1; slot <= 22; slot = slot + 1) begin
      register_write[slot] <= rst_n & register_strobe & (register_index == slot[4:0]);
    end
  end

  // configuration registers
  reg  [4:0]  ctrl_q;
  reg         cm_enable_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q      <= 5'h1F;
      cm_enable_q <= 1'b0;
    end else begin
      if (register_write[1]) begin
        ctrl_q <= write_data[4:0];
      end
      if (register_write[16]) begin
        cm_enable_q <= write_data[0];
      end
    end
  end

  assign ctrl      = ctrl_q;
  assign cm_enable = cm_enable_q;

  ahb_regs_field #(.WIDTH(32), .RESET_VALUE(32'hABADBABE)) u_ct_marker (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .write(register_write[2]), .wdata(write_data), .value(ct_marker));

  ahb_regs_field #(.WIDTH(32), .RESET_VALUE(32'd937500)) u_cycle_len (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .write(register_write[3]), .wdata(write_data), .value(cycle_len));

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_config
      localparam [4:0] BE_MASK_SLOT   = 5'd4 + lane[4:0];
      localparam [4:0] SCHED_LEN_SLOT = 5'd8 + lane[4:0];

      ahb_regs_field #(.WIDTH(16), .RESET_VALUE(16'd0)) u_be_mask (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .write(register_write[BE_MASK_SLOT]), .wdata(write_data[15:0]),
        .value(be_mask[16 * lane + 15:16 * lane]));

      ahb_regs_field #(.WIDTH(9), .RESET_VALUE(9'd0)) u_sched_len (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .write(register_write[SCHED_LEN_SLOT]), .wdata(write_data[8:0]),
        .value(sched_len[9 * lane + 8:9 * lane]));
    end
  endgenerate

  ahb_regs_field #(.WIDTH(16), .RESET_VALUE(16'd0)) u_guard (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .write(register_write[12]), .wdata(write_data[15:0]), .value(guard));

  ahb_regs_field #(.WIDTH(32), .RESET_VALUE(32'd937500)) u_tt_max_age (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .write(register_write[13]), .wdata(write_data), .value(tt_max_age));

  ahb_regs_field #(.WIDTH(32), .RESET_VALUE(32'd0)) u_cm_int_cycle (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .write(register_write[17]), .wdata(write_data), .value(cm_int_cycle));

  ahb_regs_field #(.WIDTH(32), .RESET_VALUE(32'd0)) u_cm_open (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .write(register_write[18]), .wdata(write_data), .value(cm_open));

  ahb_regs_field #(.WIDTH(32), .RESET_VALUE(32'd0)) u_cm_window (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .write(register_write[19]), .wdata(write_data), .value(cm_window));

  ahb_regs_field #(.WIDTH(32), .RESET_VALUE(32'd64)) u_cm_close_lat (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .write(register_write[20]), .wdata(write_data), .value(cm_close_lat));

  ahb_regs_field #(.WIDTH(32), .RESET_VALUE(32'd0)) u_cm_max_delay (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .write(register_write[21]), .wdata(write_data), .value(cm_max_delay));

  ahb_regs_field #(.WIDTH(32), .RESET_VALUE(32'd0)) u_cm_expect (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .write(register_write[22]), .wdata(write_data), .value(cm_expect));

  // counters
  wire [2047:0] counter_values;

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : g_counter
      if (index <= 36 || (index >= 40 && index <= 42)) begin : g_used
        wire event_pulse;

        if (index < 32) begin : g_lane
          assign event_pulse = ev_lane[index];
        end else if (index < 40) begin : g_ring
          assign event_pulse = ev_ring[index - 32];
        end else begin : g_cm
          assign event_pulse = ev_cm[index - 40];
        end

        reg clear;

        always @(posedge clk) begin
          if (!rst_n) begin
            clear <= 1'b0;
          end else begin
            clear <= counter_strobe & (counter_index == index[5:0]);
          end
        end

        ahb_regs_counter u_counter (
          .clk         (clk),
          .rst_n       (rst_n),
          .test_mode   (test_mode),
          .event_pulse (event_pulse),
          .clear       (clear),
          .count       (counter_values[32 * index + 31:32 * index]));
      end else begin : g_unused
        assign counter_values[32 * index + 31:32 * index] = 32'd0;
      end
    end
  endgenerate

  // receive FIFO peaks
  // Deepest level of each lane's receive FIFO, as the core side sees it, since the core
  // reset.
  reg  [19:0] fifo_peak;
  integer     peak_lane;

  always @(posedge clk) begin
    for (peak_lane = 0; peak_lane < 4; peak_lane = peak_lane + 1) begin
      if (!rst_n) begin
        fifo_peak[5*peak_lane +: 5] <= 5'd0;
      end else if (rx_fifo_levels[5*peak_lane +: 5] > fifo_peak[5*peak_lane +: 5]) begin
        fifo_peak[5*peak_lane +: 5] <= rx_fifo_levels[5*peak_lane +: 5];
      end
    end
  end

  // register read
  reg [31:0] register_value;

  always @(*) begin
    case (register_index)
      5'd0:    register_value = ID_VALUE;
      5'd1:    register_value = {27'd0, ctrl_q};
      5'd2:    register_value = ct_marker;
      5'd3:    register_value = cycle_len;
      5'd4:    register_value = {16'd0, be_mask[15:0]};
      5'd5:    register_value = {16'd0, be_mask[31:16]};
      5'd6:    register_value = {16'd0, be_mask[47:32]};
      5'd7:    register_value = {16'd0, be_mask[63:48]};
      5'd8:    register_value = {23'd0, sched_len[8:0]};
      5'd9:    register_value = {23'd0, sched_len[17:9]};
      5'd10:   register_value = {23'd0, sched_len[26:18]};
      5'd11:   register_value = {23'd0, sched_len[35:27]};
      5'd12:   register_value = {16'd0, guard};
      5'd13:   register_value = tt_max_age;
      5'd16:   register_value = {31'd0, cm_enable_q};
      5'd17:   register_value = cm_int_cycle;
      5'd18:   register_value = cm_open;
      5'd19:   register_value = cm_window;
      5'd20:   register_value = cm_close_lat;
      5'd21:   register_value = cm_max_delay;
      5'd22:   register_value = cm_expect;
      5'd23:   register_value = {12'd0, cm_result_n, cm_result_corr};
      5'd24:   register_value = {3'd0, fifo_peak[19:15], 3'd0, fifo_peak[14:10], 3'd0, fifo_peak[9:5], 3'd0, fifo_peak[4:0]};
      default: register_value = 32'd0;
    endcase
  end

  // read words picked while decoding
  reg  [31:0] register_read;
  reg  [31:0] counter_read;

  always @(posedge clk) begin
    if (state[DECODE]) begin
      register_read <= register_value;
      counter_read  <= counter_values[32 * counter_index +: 32];
    end
  end

  // table access
  reg  [3:0]  descriptor_request;
  reg  [3:0]  schedule_request;
  reg  [31:0] staged_low;
  reg  [31:0] fetched_high;
  reg  [63:0] table_data;
  reg  [31:0] rdata_q;
  reg         error_q;
  wire        table_access;
  wire        table_ack;
  wire [63:0] table_rdata;
  wire [63:0] table_wdata;

  assign table_access = ~decoded_error & decoded_table;
  assign table_ack    = |(vt_ack & descriptor_request) | |(st_ack & schedule_request);
  assign table_rdata  = decoded_schedule ? st_rdata[64 * decoded_unit +: 64]
                                         : vt_rdata[64 * decoded_unit +: 64];
  assign table_wdata  = decoded_bucket ? {32'd0, write_data} : {write_data, staged_low};

  always @(posedge clk) begin
    if (!rst_n) begin
      descriptor_request <= 4'd0;
      schedule_request   <= 4'd0;
    end else if (state[EXECUTE] && table_access) begin
      if (decoded_schedule) begin
        schedule_request   <= 4'd1 << decoded_unit;
      end else begin
        descriptor_request <= 4'd1 << decoded_unit;
      end
    end else begin
      descriptor_request <= descriptor_request & ~vt_ack;
      schedule_request   <= schedule_request & ~st_ack;
    end
  end

  // The answer of a table is taken in every wait cycle and used in the answer cycle, so
  // no acknowledge input steers a wide mux.
  always @(posedge clk) begin
    if (state[TABLE]) begin
      table_data <= table_rdata;
    end
  end

  always @(posedge clk) begin
    if (state[EXECUTE] && !decoded_error && decoded_stage) begin
      staged_low <= write_data;
    end
  end

  always @(posedge clk) begin
    if (state[ANSWER] && table_access && decoded_fetch) begin
      fetched_high <= table_data[63:32];
    end
  end

  assign vt_req   = descriptor_request;
  assign vt_write = write;
  assign vt_sel   = decoded_bucket;
  assign vt_addr  = decoded_table_addr;
  assign vt_wdata = table_wdata;
  assign st_req   = schedule_request;
  assign st_write = write;
  assign st_addr  = decoded_table_addr;
  assign st_wdata = table_wdata;

  // response
  always @(posedge clk) begin
    if (state[EXECUTE]) begin
      error_q <= decoded_error;
      if (decoded_error || write) begin
        rdata_q <= 32'd0;
      end else if (decoded_register) begin
        rdata_q <= register_read;
      end else if (decoded_counter) begin
        rdata_q <= counter_read;
      end else begin
        rdata_q <= fetched_high;
      end
    end else if (state[ANSWER] && table_access && !write) begin
      rdata_q <= table_data[31:0];
    end
  end

  assign response_rdata = rdata_q;
  assign response_error = error_q;

  // handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      state         <= 6'd1 << IDLE;
      acknowledge_q <= 1'b0;
      orphan        <= 1'b0;
    end else begin
      state <= 6'd0;
      if (state[IDLE]) begin
        orphan <= 1'b0;
        state[DECODE] <= request & bus_running;
        state[IDLE]   <= ~(request & bus_running);
      end
      if (state[DECODE]) begin
        orphan         <= orphan | ~bus_running;
        state[EXECUTE] <= 1'b1;
      end
      if (state[EXECUTE]) begin
        orphan        <= orphan | ~bus_running;
        state[TABLE]  <= table_access;
        state[ANSWER] <= ~table_access;
      end
      if (state[TABLE]) begin
        orphan        <= orphan | ~bus_running;
        state[ANSWER] <= table_ack;
        state[TABLE]  <= ~table_ack;
      end
      // An access that saw the bus side in reset is finished but never acknowledged,
      // because the bus side no longer waits for it.
      if (state[ANSWER]) begin
        if (orphan || !bus_running) begin
          state[IDLE] <= 1'b1;
        end else begin
          acknowledge_q <= 1'b1;
          state[HOLD]   <= 1'b1;
        end
      end
      if (state[HOLD]) begin
        if (!request || !bus_running) begin
          acknowledge_q <= 1'b0;
          state[IDLE]   <= 1'b1;
        end else begin
          state[HOLD]   <= 1'b1;
        end
      end
    end
  end

  assign acknowledge = acknowledge_q;

endmodule
