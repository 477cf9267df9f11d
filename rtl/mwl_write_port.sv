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
  output logic [7:0]   vertex_request,
  output logic [3:0]   lane_request,
  output logic [10:0]  head_addr,
  output logic [127:0] head_data,
  output logic         empty,
  output logic         room_next,
  output logic         addr_error
);

  localparam int TAIL_DEPTH = (WBUF_DEPTH > 1) ? WBUF_DEPTH - 1 : 1;
  localparam int PTR_W = (TAIL_DEPTH > 1) ? $clog2(TAIL_DEPTH) : 1;
  localparam logic [PTR_W-1:0] LAST_PTR = PTR_W'(TAIL_DEPTH - 1);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             accept;
  logic             leave;
  logic             prim_done;
  logic             head_valid;
  logic             head_free;
  logic             head_load;
  logic             head_clk;
  logic             tail_valid;
  logic             tail_push;
  logic             tail_pop;
  logic             next_prim;
  logic [10:0]      next_addr;
  logic [127:0]     next_data;

  assign accept = wr_valid & wr_ready_q;

  // the head is a register of its own, loaded from the tail when it holds
  // a write and from the pins otherwise
  assign head_valid = count != 2'd0;
  assign tail_valid = count > 2'd1;
  assign head_free = !head_valid | leave;
  assign head_load = head_free & (tail_valid | accept);
  assign tail_pop = head_free & tail_valid;
  assign tail_push = accept & !(head_free & !tail_valid);

  // tail entries load straight from the pins
  if (WBUF_DEPTH > 1) begin : g_tail
    logic             entry_prim [TAIL_DEPTH];
    logic [10:0]      entry_addr [TAIL_DEPTH];
    logic [127:0]     entry_data [TAIL_DEPTH];
    logic [TAIL_DEPTH-1:0] entry_clk;
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;

    for (genvar i = 0; i < TAIL_DEPTH; i++) begin : g_entry
      mwl_clock_gate u_gate (
        .clk       (clk),
        .enable    ((tail_push & (write_ptr == PTR_W'(i))) | !rst_n),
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

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
      end else begin
        if (tail_push) begin
          write_ptr <= (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
        end
        if (tail_pop) begin
          read_ptr <= (read_ptr == LAST_PTR) ? '0 : read_ptr + 1'b1;
        end
      end
    end

    assign next_prim = tail_valid ? entry_prim[read_ptr] : wr_prim;
    assign next_addr = tail_valid ? entry_addr[read_ptr] : wr_addr;
    assign next_data = tail_valid ? entry_data[read_ptr] : wr_data;
  end else begin : g_no_tail
    assign next_prim = wr_prim;
    assign next_addr = wr_addr;
    assign next_data = wr_data;
  end

  mwl_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_addr <= next_addr;
    head_data <= next_data;
  end

  assign empty = !head_valid;

  // a primitive write leaves once all four lanes are in their bank registers
  assign prim_done = (|lane_request) & ((lane_request & ~lane_grant) == 4'd0);
  assign leave = vertex_grant | prim_done;
  assign addr_error = prim_done & (|head_addr[10:8]);

  assign count_next = count + {1'b0, accept} - {1'b0, leave};
  assign room_next = count_next < 2'(WBUF_DEPTH);

  // bank and lane requests of the head, registered with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      vertex_request <= 8'd0;
      lane_request <= 4'd0;
      wr_ready_q <= 1'b0;
    end else begin
      count <= count_next;
      if (head_load) begin
        vertex_request <= next_prim ? 8'd0 : (8'd1 << next_addr[2:0]);
        lane_request <= {4{next_prim}};
      end else if (leave) begin
        vertex_request <= 8'd0;
        lane_request <= 4'd0;
      end else begin
        lane_request <= lane_request & ~lane_grant;
      end
      wr_ready_q <= !hold_next & room_next;
    end
  end

endmodule
