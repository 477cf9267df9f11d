module mwl_retire
  import mwl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       info_valid,
  input  desc_entry_t      info [2],
  input  logic [63:0]      done,
  input  logic [63:0][6:0] vert_count,
  input  logic [63:0][7:0] prim_count,
  input  logic             head_finish,
  input  logic [6:0]       head_vcount,
  input  logic [7:0]       head_pcount,
  input  logic             vertex_credit,
  input  logic             prim_credit,
  output logic [5:0]       head_desc,
  output logic [5:0]       next_desc,
  output logic             retire,
  output logic [6:0]       retire_max_verts,
  output logic [5:0]       retire_prim_rows,
  output logic             vertex_read,
  output logic [1:0]       vertex_read_pair,
  output logic [7:0]       vertex_read_row,
  output logic [9:0]       vertex_read_pos,
  output logic             vertex_read_last,
  output logic             prim_read,
  output logic [1:0]       prim_read_lane,
  output logic [7:0]       prim_read_row,
  output logic [9:0]       prim_read_base,
  output logic [3:0]       prim_read_core,
  output logic             prim_read_last,
  output logic             count_error,
  output logic             idle
);

  // each stream counts how many workgroups it has finished past the head
  logic [1:0]  vertex_lead;
  logic        prim_lead;

  // done bits and counts of the head and head+1
  logic [63:0] desc_empty;
  logic        head_done;
  logic [6:0]  head_vertices;
  logic [7:0]  head_prims;
  logic [6:0]  next_vertices;
  logic [7:0]  next_prims;
  logic        head_empty;
  logic        next_empty;
  logic        head_orphan;
  logic        next_orphan;

  // vertex stream
  logic        vertex_busy;
  logic [9:0]  vertex_pos;
  logic [6:0]  vertex_left;
  desc_entry_t vertex_info;
  logic        vertex_info_valid;
  logic        vertex_done;
  logic [6:0]  vertex_raw;
  logic        vertex_empty;
  logic        vertex_orphan;
  logic        vertex_over;
  logic [6:0]  vertex_count;
  logic        vertex_start;
  logic        vertex_active;
  logic [9:0]  vertex_cur_pos;
  logic [6:0]  vertex_cur_left;
  logic        vertex_issue;
  logic        vertex_last;
  logic        vertex_finish;

  // primitive stream
  logic        prim_busy;
  logic [9:0]  prim_entry;
  logic [7:0]  prim_left;
  logic [9:0]  prim_base;
  logic [3:0]  prim_core;
  desc_entry_t prim_info;
  logic        prim_info_valid;
  logic        prim_done;
  logic [7:0]  prim_raw;
  logic        prim_empty;
  logic        prim_over;
  logic [7:0]  prim_count_eff;
  logic        prim_start;
  logic        prim_active;
  logic [9:0]  prim_cur_entry;
  logic [7:0]  prim_cur_left;
  logic [9:0]  prim_cur_base;
  logic [3:0]  prim_cur_core;
  logic        prim_issue;
  logic        prim_last;
  logic        prim_finish;

  // the head retires once both streams are past it
  assign retire = prim_lead & (vertex_lead != 2'd0);
  assign retire_max_verts = info[0].max_verts;
  assign retire_prim_rows = info[0].prim_rows;

  // a workgroup with nothing on one stream sends nothing on either, since
  // raster pairs the streams by their last flags. the test comes ahead of the
  // head and head+1 selects to keep it off their paths.
  for (genvar d = 0; d < NUM_DESC; d++) begin : g_empty
    assign desc_empty[d] = (vert_count[d] == 7'd0) | (prim_count[d] == 8'd0);
  end

  // the head can start from the completion bus in the cycle that writes its
  // done bit, since the done rule has already seen its writes into the macros
  assign head_done = done[head_desc] | head_finish;
  assign head_vertices = done[head_desc] ? vert_count[head_desc] : head_vcount;
  assign head_prims = done[head_desc] ? prim_count[head_desc] : head_pcount;
  assign head_empty = done[head_desc] ? desc_empty[head_desc]
                                      : (head_vcount == 7'd0) | (head_pcount == 8'd0);
  assign next_vertices = vert_count[next_desc];
  assign next_prims = prim_count[next_desc];
  assign next_empty = desc_empty[next_desc];
  assign head_orphan = (head_vertices == 7'd0) & (head_prims != 8'd0);
  assign next_orphan = (next_vertices == 7'd0) & (next_prims != 8'd0);

  // vertex stream runs on the head or, one workgroup ahead, on head+1
  assign vertex_info = vertex_lead[0] ? info[1] : info[0];
  assign vertex_info_valid = vertex_lead[0] ? info_valid[1] : info_valid[0];
  assign vertex_done = vertex_lead[0] ? done[next_desc] : head_done;
  assign vertex_raw = vertex_lead[0] ? next_vertices : head_vertices;
  assign vertex_empty = vertex_lead[0] ? next_empty : head_empty;
  assign vertex_orphan = vertex_lead[0] ? next_orphan : head_orphan;
  assign vertex_over = vertex_raw > vertex_info.max_verts;
  assign vertex_count = vertex_over ? vertex_info.max_verts : vertex_raw;
  assign vertex_start = !vertex_busy & !vertex_lead[1] & vertex_info_valid & vertex_done;

  // the maxima are at least 1, so only an empty workgroup has no beat
  assign vertex_active = vertex_busy | (vertex_start & !vertex_empty);
  assign vertex_cur_pos = vertex_busy ? vertex_pos : vertex_info.vert_base;
  assign vertex_cur_left = vertex_busy ? vertex_left : vertex_count;
  assign vertex_issue = vertex_active & vertex_credit;
  assign vertex_last = vertex_cur_left == 7'd1;
  assign vertex_finish = (vertex_start & vertex_empty) | (vertex_issue & vertex_last);

  // primitive stream never runs ahead of the vertex stream
  assign prim_info = prim_lead ? info[1] : info[0];
  assign prim_info_valid = prim_lead ? info_valid[1] : info_valid[0];
  assign prim_done = prim_lead ? done[next_desc] : head_done;
  assign prim_raw = prim_lead ? next_prims : head_prims;
  assign prim_empty = prim_lead ? next_empty : head_empty;
  assign prim_over = prim_raw > prim_info.max_prims;
  assign prim_count_eff = prim_over ? prim_info.max_prims : prim_raw;
  assign prim_start = !prim_busy & prim_info_valid & prim_done & (!prim_lead | (vertex_lead != 2'd0));

  assign prim_active = prim_busy | (prim_start & !prim_empty);
  assign prim_cur_entry = prim_busy ? prim_entry : {prim_info.prim_row, 2'b00};
  assign prim_cur_left = prim_busy ? prim_left : prim_count_eff;
  assign prim_cur_base = prim_busy ? prim_base : prim_info.vert_base;
  assign prim_cur_core = prim_busy ? prim_core : prim_info.core;
  assign prim_issue = prim_active & prim_credit;
  assign prim_last = prim_cur_left == 8'd1;
  assign prim_finish = (prim_start & prim_empty) | (prim_issue & prim_last);

  // primitives without vertices count as a count error too
  assign count_error = (vertex_start & (vertex_over | vertex_orphan)) | (prim_start & prim_over);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_desc <= 6'd0;
      next_desc <= 6'd1;
      vertex_lead <= 2'd0;
      prim_lead <= 1'b0;
      vertex_busy <= 1'b0;
      prim_busy <= 1'b0;
      vertex_read <= 1'b0;
      prim_read <= 1'b0;
    end else begin
      if (retire) begin
        head_desc <= next_desc;
        next_desc <= next_desc + 6'd1;
      end
      vertex_lead <= vertex_lead + {1'b0, vertex_finish} - {1'b0, retire};
      prim_lead <= prim_lead ^ prim_finish ^ retire;
      vertex_busy <= vertex_active & !(vertex_issue & vertex_last);
      prim_busy <= prim_active & !(prim_issue & prim_last);
      vertex_read <= vertex_issue;
      prim_read <= prim_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_active) begin
      vertex_pos <= vertex_cur_pos + {9'd0, vertex_issue};
      vertex_left <= vertex_cur_left - {6'd0, vertex_issue};
    end
    if (prim_active) begin
      prim_entry <= prim_cur_entry + {9'd0, prim_issue};
      prim_left <= prim_cur_left - {7'd0, prim_issue};
      prim_base <= prim_cur_base;
      prim_core <= prim_cur_core;
    end
  end

  // read requests, one vertex beat and one primitive per cycle
  always_ff @(posedge clk) begin
    if (vertex_issue) begin
      vertex_read_pair <= vertex_cur_pos[1:0];
      vertex_read_row <= vertex_cur_pos[9:2];
      vertex_read_pos <= vertex_cur_pos;
      vertex_read_last <= vertex_last;
    end
    if (prim_issue) begin
      prim_read_lane <= prim_cur_entry[1:0];
      prim_read_row <= prim_cur_entry[9:2];
      prim_read_base <= prim_cur_base;
      prim_read_core <= prim_cur_core;
      prim_read_last <= prim_last;
    end
  end

  assign idle = !vertex_busy & !prim_busy & !vertex_read & !prim_read;

endmodule
