module mwl_raster_out
  import mwl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             vertex_read,
  input  logic [1:0]       vertex_read_pair,
  input  logic [9:0]       vertex_read_pos,
  input  logic             vertex_read_last,
  input  logic             prim_read,
  input  logic [1:0]       prim_read_lane,
  input  logic [9:0]       prim_read_base,
  input  logic [3:0]       prim_read_core,
  input  logic             prim_read_last,
  input  logic [7:0][127:0] vertex_rdata,
  input  logic [3:0][31:0] prim_rdata,
  output logic             vertex_credit,
  output logic             prim_credit,
  input  logic             ras_vtx_ready,
  output logic             ras_vtx_valid_q,
  output logic [255:0]     ras_vtx_data_q,
  output logic [9:0]       ras_vtx_pos_q,
  output logic             ras_vtx_last_q,
  input  logic             ras_prim_ready,
  output logic             ras_prim_valid_q,
  output logic [47:0]      ras_prim_data_q,
  output logic             ras_prim_last_q,
  output logic             empty
);

  // macro read stage, the data is on the macro outputs for this cycle only
  logic         vertex_macro;
  logic [1:0]   vertex_macro_pair;
  logic [9:0]   vertex_macro_pos;
  logic         vertex_macro_last;
  logic         prim_macro;
  logic [1:0]   prim_macro_lane;
  logic [9:0]   prim_macro_base;
  logic [3:0]   prim_macro_core;
  logic         prim_macro_last;

  logic [255:0] vertex_beat;
  prim_entry_t  prim_word;
  raster_prim_t prim_beat;
  logic [1:0]   vertex_count;
  logic [1:0]   prim_count;
  logic [2:0]   vertex_total;
  logic [2:0]   prim_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_macro <= 1'b0;
      prim_macro <= 1'b0;
    end else begin
      vertex_macro <= vertex_read;
      prim_macro <= prim_read;
    end
  end

  always_ff @(posedge clk) begin
    vertex_macro_pair <= vertex_read_pair;
    vertex_macro_pos <= vertex_read_pos;
    vertex_macro_last <= vertex_read_last;
    prim_macro_lane <= prim_read_lane;
    prim_macro_base <= prim_read_base;
    prim_macro_core <= prim_read_core;
    prim_macro_last <= prim_read_last;
  end

  // a read may issue when every beat in flight still has an output entry
  assign vertex_total = {1'b0, vertex_count} + {2'd0, vertex_read} + {2'd0, vertex_macro};
  assign prim_total = {1'b0, prim_count} + {2'd0, prim_read} + {2'd0, prim_macro};
  assign vertex_credit = (vertex_total < 3'd3) | ((vertex_total == 3'd3) & ras_vtx_valid_q & ras_vtx_ready);
  assign prim_credit = (prim_total < 3'd3) | ((prim_total == 3'd3) & ras_prim_valid_q & ras_prim_ready);

  // vertex v is words 2v and 2v+1, in banks 2(v mod 4) and 2(v mod 4)+1
  assign vertex_beat = {vertex_rdata[2*vertex_macro_pair + 1], vertex_rdata[2*vertex_macro_pair]};

  // rebase local indices to ring positions
  assign prim_word = prim_rdata[prim_macro_lane];
  assign prim_beat.core = prim_macro_core;
  assign prim_beat.attr = prim_word.attr;
  assign prim_beat.first = prim_macro_base + {4'd0, prim_word.first};
  assign prim_beat.second = prim_macro_base + {4'd0, prim_word.second};
  assign prim_beat.third = prim_macro_base + {4'd0, prim_word.third};

  mwl_skid_buffer #(.WIDTH(267)) u_vertex_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (vertex_macro),
    .push_data ({vertex_macro_last, vertex_macro_pos, vertex_beat}),
    .ready     (ras_vtx_ready),
    .valid_q   (ras_vtx_valid_q),
    .data_q    ({ras_vtx_last_q, ras_vtx_pos_q, ras_vtx_data_q}),
    .count     (vertex_count)
  );

  mwl_skid_buffer #(.WIDTH(49)) u_prim_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (prim_macro),
    .push_data ({prim_macro_last, prim_beat}),
    .ready     (ras_prim_ready),
    .valid_q   (ras_prim_valid_q),
    .data_q    ({ras_prim_last_q, ras_prim_data_q}),
    .count     (prim_count)
  );

  assign empty = (vertex_count == 2'd0) & (prim_count == 2'd0) & !vertex_macro & !prim_macro;

endmodule
