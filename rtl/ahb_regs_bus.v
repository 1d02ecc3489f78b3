// AHB-Lite slave on hclk: takes one transfer at a time and passes it to the register
// file over a four-phase request/acknowledge handshake, holding hreadyout low until the
// answer is back. Wrong sizes, and transfers while the core is in reset, get an ERROR
// response without crossing. Core reset is looked at only when the request is about to
// cross, so an access in the first cycle after that reset is not refused on a stale copy.
module ahb_regs_bus (
  input             hclk,
  input             hrst_n,
  input             ahb_hsel,
  input      [15:0] ahb_haddr,
  input      [1:0]  ahb_htrans,
  input             ahb_hwrite,
  input      [2:0]  ahb_hsize,
  input      [31:0] ahb_hwdata,
  input             ahb_hready,
  output            ahb_hreadyout,
  output            ahb_hresp,
  output     [31:0] ahb_hrdata,
  input             core_running,
  output            request,
  output reg [15:0] request_addr,
  output reg        request_write,
  output reg [31:0] request_wdata,
  input             acknowledge,
  input      [31:0] response_rdata,
  input             response_error
);

  localparam [2:0] READY = 3'd0;
  localparam [2:0] WDATA = 3'd1;
  localparam [2:0] ISSUE = 3'd2;
  localparam [2:0] WAIT  = 3'd3;
  localparam [2:0] ERROR = 3'd4;

  reg  [2:0]  state;
  reg         request_level;
  reg         hreadyout_q;
  reg         hresp_q;
  reg  [31:0] hrdata_q;
  wire        transfer;
  wire        wrong_size;

  assign transfer   = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));
  assign wrong_size = (ahb_hsize != 3'b010);

  // address phase
  always @(posedge hclk) begin
    if (state == READY && transfer) begin
      request_addr  <= ahb_haddr;
      request_write <= ahb_hwrite;
    end
  end

  // data phase
  always @(posedge hclk) begin
    if (state == WDATA) begin
      request_wdata <= ahb_hwdata;
    end
  end

  always @(posedge hclk) begin
    if (state == WAIT && acknowledge) begin
      hrdata_q <= response_rdata;
    end
  end

  // transfer sequencing
  always @(posedge hclk) begin
    if (!hrst_n) begin
      state         <= READY;
      request_level <= 1'b0;
      hreadyout_q   <= 1'b1;
      hresp_q       <= 1'b0;
    end else begin
      case (state)
        READY: begin
          if (transfer) begin
            hreadyout_q <= 1'b0;
            hresp_q     <= wrong_size;
            state       <= wrong_size ? ERROR : WDATA;
          end else begin
            hresp_q     <= 1'b0;
          end
        end
        WDATA: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (!core_running) begin
            hresp_q <= 1'b1;
            state   <= ERROR;
          end else if (!acknowledge) begin
            request_level <= 1'b1;
            state         <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge) begin
            request_level <= 1'b0;
            if (response_error) begin
              hresp_q <= 1'b1;
              state   <= ERROR;
            end else begin
              hreadyout_q <= 1'b1;
              state       <= READY;
            end
          end else if (!core_running) begin
            request_level <= 1'b0;
            hresp_q       <= 1'b1;
            state         <= ERROR;
          end
        end
        default: begin
          hreadyout_q <= 1'b1;
          state       <= READY;
        end
      endcase
    end
  end

  assign request       = request_level;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

endmodule
