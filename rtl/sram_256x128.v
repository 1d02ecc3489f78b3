// Single-port 256x128 SRAM with registered read data (two-cycle read)
module sram_256x128 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0]  wdata,
  output [127:0]  rdata
);

  wire [127:0] macro_rdata;
  reg  [127:0] read_q;
  reg          read_pending;

  fakeram_256x128 u_macro (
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
