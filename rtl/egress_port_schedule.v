// Schedule walker. Entries 0..sched_len-1 of the schedule macro are loaded one at a time
// and compared with sync_time modulo the cycle length: the walker waits for the entry's
// window, reports it open while sync_time is inside it, then loads the next entry (entry 0
// after the last). Between windows it gives the time left until the next one opens.
module egress_port_schedule (
  input         clk,
  input         rst_n,
  input  [31:0] sync_time,
  input  [31:0] cycle_len,
  input  [8:0]  sched_len,
  input         tbl_req,
  input         tbl_write,
  input  [7:0]  tbl_addr,
  input  [63:0] tbl_wdata,
  output        tbl_ack,
  output [63:0] tbl_rdata,
  output        window_open,
  output [9:0]  window_vl,
  output [31:0] until_open,
  output        until_valid,
  output        no_schedule
);

  localparam WALK_IDLE  = 3'd0;
  localparam WALK_READ  = 3'd1;
  localparam WALK_WAIT1 = 3'd2;
  localparam WALK_WAIT2 = 3'd3;
  localparam WALK_LOAD  = 3'd4;
  localparam WALK_ARM   = 3'd5;
  localparam WALK_OPEN  = 3'd6;

  reg  [2:0]  state;
  reg  [7:0]  index;
  reg  [8:0]  skipped;
  reg         empty_pass;
  reg  [1:0]  prime;

  reg  [31:0] open_time;
  reg  [15:0] window_len;
  reg  [9:0]  entry_vl;

  reg  [32:0] since_diff;
  reg  [31:0] since;
  reg  [31:0] ahead;
  reg         in_window;

  reg         table_access;
  reg         table_read1;
  reg         table_ack_q;

  wire        walk_access;
  wire        table_busy;
  wire        table_start;
  wire [63:0] macro_rdata;
  wire        entry_usable;
  wire        last_entry;
  wire [7:0]  index_next;

  // macro port sharing
  assign walk_access = (state == WALK_WAIT1);
  assign table_busy  = table_access | table_read1 | table_ack_q;
  assign table_start = tbl_req & ~table_busy & (state != WALK_READ);

  sram_256x64 u_table (
    .clk   (clk),
    .ce    (walk_access | table_access),
    .we    (table_access & tbl_write),
    .addr  (table_access ? tbl_addr : index),
    .wdata (tbl_wdata),
    .rdata (macro_rdata)
  );

  // AHB side
  always @(posedge clk) begin
    if (!rst_n) begin
      table_access <= 1'b0;
      table_read1  <= 1'b0;
      table_ack_q  <= 1'b0;
    end else begin
      table_access <= table_start;
      table_read1  <= table_access & ~tbl_write;
      table_ack_q  <= (table_access & tbl_write) | table_read1;
    end
  end

  assign tbl_ack   = table_ack_q;
  assign tbl_rdata = macro_rdata;

  // entry walk
  assign entry_usable = macro_rdata[63] & (macro_rdata[47:32] != 16'd0);
  assign last_entry   = ({1'b0, index} + 9'd1 >= sched_len);
  assign index_next   = last_entry ? 8'd0 : index + 8'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      state      <= WALK_IDLE;
      index      <= 8'd0;
      skipped    <= 9'd0;
      empty_pass <= 1'b0;
      prime      <= 2'd0;
    end else if (sched_len == 9'd0) begin
      state      <= WALK_IDLE;
      index      <= 8'd0;
      skipped    <= 9'd0;
      empty_pass <= 1'b0;
    end else begin
      case (state)
        WALK_IDLE: begin
          state <= WALK_READ;
        end

        WALK_READ: begin
          if ({1'b0, index} >= sched_len) begin
            index <= 8'd0;
          end else begin
            state <= WALK_WAIT1;
          end
        end

        WALK_WAIT1: begin
          state <= WALK_WAIT2;
        end

        WALK_WAIT2: begin
          state <= WALK_LOAD;
        end

        WALK_LOAD: begin
          if (entry_usable) begin
            state      <= WALK_ARM;
            prime      <= 2'd3;
            skipped    <= 9'd0;
            empty_pass <= 1'b0;
          end else begin
            state <= WALK_READ;
            index <= index_next;
            if (skipped >= sched_len) begin
              empty_pass <= 1'b1;
            end else begin
              skipped <= skipped + 9'd1;
            end
          end
        end

        WALK_ARM: begin
          if (prime != 2'd0) begin
            prime <= prime - 2'd1;
          end else if (in_window) begin
            state <= WALK_OPEN;
          end
        end

        WALK_OPEN: begin
          if (!in_window) begin
            state <= WALK_READ;
            index <= index_next;
          end
        end

        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == WALK_LOAD) begin
      open_time  <= macro_rdata[31:0];
      window_len <= macro_rdata[47:32];
      entry_vl   <= macro_rdata[57:48];
    end
  end

  // distance to the window, modulo the cycle
  // The upper half of the difference is selected by the borrow of the lower half.
  wire [16:0] since_low;
  wire [16:0] since_high_0;
  wire [16:0] since_high_1;
  wire [16:0] since_high;

  assign since_low    = {1'b0, sync_time[15:0]} - {1'b0, open_time[15:0]};
  assign since_high_0 = {1'b0, sync_time[31:16]} - {1'b0, open_time[31:16]};
  assign since_high_1 = {1'b0, sync_time[31:16]} + {1'b1, ~open_time[31:16]};
  assign since_high   = since_low[16] ? since_high_1 : since_high_0;

  // The distance ahead is taken from the same difference as since, one cycle earlier than
  // cycle_len - since would give it.
  always @(posedge clk) begin
    since_diff <= {since_high, since_low[15:0]};
    since      <= since_diff[32] ? since_diff[31:0] + cycle_len : since_diff[31:0];
    in_window  <= (since < {16'd0, window_len});
    ahead      <= since_diff[32] ? 32'd0 - since_diff[31:0] : cycle_len - since_diff[31:0];
  end

  assign window_open = (state == WALK_OPEN);
  assign window_vl   = entry_vl;
  assign until_open  = ahead;
  assign until_valid = (state == WALK_ARM) & (prime == 2'd0) & ~in_window;
  assign no_schedule = (sched_len == 9'd0) | empty_pass;

endmodule
