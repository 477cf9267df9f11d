module mwl_allocator
  import mwl_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       wg_valid,
  input  logic [6:0] wg_max_verts,
  input  logic [5:0] wg_prim_rows,
  input  logic       launch_allowed,
  input  logic       core_available,
  input  logic       launch_room,
  input  logic       retire,
  input  logic [6:0] retire_max_verts,
  input  logic [5:0] retire_prim_rows,
  output logic       fire,
  output logic       stalled,
  output logic [9:0] vert_base,
  output logic [7:0] prim_row,
  output logic [5:0] desc,
  output logic [6:0] in_flight
);

  // free space kept as counts, so the reservation is one compare
  logic [10:0] vert_free;
  logic [8:0]  prim_free;
  logic [10:0] vert_returned;
  logic [8:0]  prim_returned;
  logic        vert_fit;
  logic        prim_fit;
  logic        desc_fit;

  assign vert_fit = vert_free >= {4'd0, wg_max_verts};
  assign prim_fit = prim_free >= {3'd0, wg_prim_rows};
  assign desc_fit = !in_flight[6];

  assign fire = wg_valid & launch_allowed & vert_fit & prim_fit & desc_fit &
                core_available & launch_room;
  assign stalled = wg_valid & !fire;

  assign vert_returned = vert_free + (retire ? {4'd0, retire_max_verts} : 11'd0);
  assign prim_returned = prim_free + (retire ? {3'd0, retire_prim_rows} : 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vert_free <= 11'(VTX_RING);
      prim_free <= 9'(PRIM_ROWS);
      vert_base <= 10'd0;
      prim_row <= 8'd0;
      desc <= 6'd0;
      in_flight <= 7'd0;
    end else begin
      vert_free <= fire ? (vert_returned - {4'd0, wg_max_verts}) : vert_returned;
      prim_free <= fire ? (prim_returned - {3'd0, wg_prim_rows}) : prim_returned;
      if (fire) begin
        vert_base <= vert_base + {3'd0, wg_max_verts};
        prim_row <= prim_row + {2'd0, wg_prim_rows};
        desc <= desc + 6'd1;
      end
      in_flight <= in_flight + {6'd0, fire} - {6'd0, retire};
    end
  end

endmodule
