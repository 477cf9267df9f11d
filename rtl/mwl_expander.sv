module mwl_expander
  import mwl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  task_word_t  head_task,
  output logic        pop,
  input  logic        fire,
  output logic        wg_valid,
  output logic [31:0] wg_arg,
  output logic [11:0] wg_index,
  output logic [6:0]  wg_max_verts,
  output logic [7:0]  wg_max_prims,
  output logic [5:0]  wg_prim_rows
);

  logic        current_valid;
  logic        current_last;
  logic [11:0] last_index;
  logic [11:0] index_next;
  logic [8:0]  rows_rounded;

  // the next task loads in the cycle that launches the last workgroup
  assign pop = head_valid & (!current_valid | (fire & current_last));
  assign index_next = wg_index + 12'd1;
  assign rows_rounded = {1'b0, head_task.max_prims} + 9'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (pop) begin
      current_valid <= 1'b1;
    end else if (fire & current_last) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      wg_arg <= head_task.arg;
      last_index <= head_task.last_index;
      wg_max_verts <= head_task.max_verts;
      wg_max_prims <= head_task.max_prims;
      wg_prim_rows <= rows_rounded[7:2];
      wg_index <= 12'd0;
      current_last <= head_task.last_index == 12'd0;
    end else if (fire) begin
      wg_index <= index_next;
      current_last <= index_next == last_index;
    end
  end

  assign wg_valid = current_valid;

endmodule
