// Single-port 256x64 SRAM with registered read data (two-cycle read)
module sram_256x64 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [63:0]  wdata,
  output [63:0]  rdata
);

  wire [63:0] macro_rdata;
  reg  [63:0] read_q;
  reg          read_pending;

  fakeram_256x64 u_macro (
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
