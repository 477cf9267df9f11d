module mwl_write_port
  import mwl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic         wr_prim,
  input  logic [10:0]  wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_ready_q,
  input  logic         hold_next,
  input  logic         vertex_grant,
  input  logic [3:0]   lane_grant,
  output logic         head_valid,
  output logic         head_prim,
  output logic [10:0]  head_addr,
  output logic [127:0] head_data,
  output logic [3:0]   lanes_taken,
  output logic         empty,
  output logic         room_next,
  output logic         addr_error
);

  localparam int PTR_W = (WBUF_DEPTH > 1) ? $clog2(WBUF_DEPTH) : 1;
  localparam logic [PTR_W-1:0] LAST_PTR = PTR_W'(WBUF_DEPTH - 1);

  logic             entry_prim [WBUF_DEPTH];
  logic [10:0]      entry_addr [WBUF_DEPTH];
  logic [127:0]     entry_data [WBUF_DEPTH];
  logic [WBUF_DEPTH-1:0] entry_clk;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             accept;
  logic             leave;

  assign accept = wr_valid & wr_ready_q;

  // buffer entries load straight from the pins
  for (genvar i = 0; i < WBUF_DEPTH; i++) begin : g_entry
    mwl_clock_gate u_gate (
      .clk       (clk),
      .enable    ((accept & (write_ptr == PTR_W'(i))) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic         prim;
    logic [10:0]  addr;
    logic [127:0] data;

    always_ff @(posedge entry_clk[i]) begin
      prim <= wr_prim;
      addr <= wr_addr;
      data <= wr_data;
    end

    assign entry_prim[i] = prim;
    assign entry_addr[i] = addr;
    assign entry_data[i] = data;
  end

  assign head_valid = count != 2'd0;
  assign head_prim = entry_prim[read_ptr];
  assign head_addr = entry_addr[read_ptr];
  assign head_data = entry_data[read_ptr];
  assign empty = !head_valid;

  // a primitive write leaves once all four lanes are in their bank registers
  assign leave = head_valid & (head_prim ? (&(lanes_taken | lane_grant)) : vertex_grant);
  assign addr_error = leave & head_prim & (|head_addr[10:8]);

  assign count_next = count + {1'b0, accept} - {1'b0, leave};
  assign room_next = count_next < 2'(WBUF_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_ptr <= '0;
      read_ptr <= '0;
      lanes_taken <= 4'd0;
      wr_ready_q <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_ptr <= (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
      end
      if (leave) begin
        read_ptr <= (read_ptr == LAST_PTR) ? '0 : read_ptr + 1'b1;
      end
      lanes_taken <= leave ? 4'd0 : (lanes_taken | lane_grant);
      wr_ready_q <= !hold_next & room_next;
    end
  end

endmodule
