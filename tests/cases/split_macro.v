module vanth_mwl (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [127:0] wdata;
  output [127:0] rdata;

  // each logical bank is two fakeram_256x64 side by side, never one fakeram_256x128
  fakeram_256x64 \g_vertex[0].u_bank.u_sram_lo.u_macro  (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata[63:0]),
    .rd_out(rdata[63:0])
  );
  fakeram_256x64 \g_vertex[0].u_bank.u_sram_hi.u_macro  (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata[127:64]),
    .rd_out(rdata[127:64])
  );
endmodule
