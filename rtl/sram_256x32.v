// Single-port 256x32 SRAM with registered read data (two-cycle read)
module sram_256x32 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [31:0]  wdata,
  output [31:0]  rdata
);

  wire [31:0] macro_rdata;
  reg  [31:0] read_q;
  reg          read_pending;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  always @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  always @(posedge clk) begin
    if (read_pending) begin
      read_q <= macro_rdata;
    end
  end

  assign rdata = read_q;

endmodule
