module mwl_vertex_bank (
  input  logic         clk,
  input  logic         read,
  input  logic [7:0]   read_row,
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       ce;
  logic       we;
  logic [7:0] addr;

  // raster reads take the macro first
  assign ce = read | write_valid;
  assign we = write_valid & !read;
  assign addr = read ? read_row : write_row;

  mwl_sram_256x64 u_sram_lo (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (write_data[63:0]),
    .rdata (read_data[63:0])
  );

  mwl_sram_256x64 u_sram_hi (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (write_data[127:64]),
    .rdata (read_data[127:64])
  );

endmodule
