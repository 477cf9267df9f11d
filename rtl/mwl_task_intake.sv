module mwl_task_intake
  import mwl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        control_received,
  input  logic        task_valid,
  input  logic [63:0] task_data,
  output logic        task_ready_q,
  input  logic        pop,
  output logic        head_valid,
  output task_word_t  head_task,
  output logic        field_error,
  output logic        empty
);

  logic        accept;
  logic [9:0]  held_count;
  logic [9:0]  held_next;

  // port skid, two entries
  task_word_t  skid_entry [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_next;
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  logic        skid_valid;
  task_word_t  skid_head;
  logic        head_bad;
  logic        skid_leave;

  // task store, even entries in one macro and odd entries in the other
  logic [9:0]  store_count;
  logic [8:0]  store_write_ptr;
  logic [8:0]  store_read_ptr;
  logic        store_empty;
  logic        read_issue;
  logic        store_write;
  logic        bypass;
  logic        read_pending;
  logic        read_pending_odd;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic        even_ce;
  logic        even_we;
  logic [7:0]  even_addr;
  logic        odd_ce;
  logic        odd_we;
  logic [7:0]  odd_addr;

  // prefetch queue, two entries
  task_word_t  queue_entry [2];
  logic [1:0]  queue_count;
  logic [1:0]  queue_after;
  logic        queue_read_ptr;
  logic        queue_write_ptr;
  logic        queue_push;
  task_word_t  queue_push_data;

  assign accept = task_valid & task_ready_q;

  // port capture
  always_ff @(posedge clk) begin
    if (accept & !skid_write_ptr) begin
      skid_entry[0] <= task_data;
    end
    if (accept & skid_write_ptr) begin
      skid_entry[1] <= task_data;
    end
  end

  assign skid_valid = skid_count != 2'd0;
  assign skid_head = skid_entry[skid_read_ptr];
  assign head_bad = (skid_head.max_verts == 7'd0) | (skid_head.max_verts > 7'd64) |
                    (skid_head.max_prims == 8'd0) | (skid_head.max_prims > 8'd128);

  // queue room counts this cycle's pop, so single-workgroup tasks stream
  assign queue_after = queue_count + {1'b0, read_pending} - {1'b0, pop};
  assign store_empty = store_count == 10'd0;
  assign read_issue = !store_empty & (queue_after < 2'd2);
  assign bypass = skid_valid & !head_bad & store_empty & !read_pending & (queue_after < 2'd2);
  assign store_write = skid_valid & !head_bad & !bypass &
                       !(read_issue & (store_read_ptr[0] == store_write_ptr[0]));
  assign skid_leave = skid_valid & (head_bad | bypass | store_write);
  assign field_error = skid_valid & head_bad;

  // store macros
  assign even_ce = (read_issue & !store_read_ptr[0]) | (store_write & !store_write_ptr[0]);
  assign even_we = store_write & !store_write_ptr[0];
  assign even_addr = (read_issue & !store_read_ptr[0]) ? store_read_ptr[8:1] : store_write_ptr[8:1];
  assign odd_ce = (read_issue & store_read_ptr[0]) | (store_write & store_write_ptr[0]);
  assign odd_we = store_write & store_write_ptr[0];
  assign odd_addr = (read_issue & store_read_ptr[0]) ? store_read_ptr[8:1] : store_write_ptr[8:1];

  mwl_sram_256x64 u_store_even (
    .clk   (clk),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (skid_head),
    .rdata (even_rdata)
  );

  mwl_sram_256x64 u_store_odd (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (skid_head),
    .rdata (odd_rdata)
  );

  // prefetch queue fill, from the macro read of last cycle or by bypass
  assign queue_push = read_pending | bypass;
  assign queue_push_data = read_pending ? (read_pending_odd ? odd_rdata : even_rdata) : skid_head;

  always_ff @(posedge clk) begin
    if (queue_push & !queue_write_ptr) begin
      queue_entry[0] <= queue_push_data;
    end
    if (queue_push & queue_write_ptr) begin
      queue_entry[1] <= queue_push_data;
    end
  end

  assign head_valid = queue_count != 2'd0;
  assign head_task = queue_entry[queue_read_ptr];

  // counts and ready
  assign skid_next = skid_count + {1'b0, accept} - {1'b0, skid_leave};
  assign held_next = held_count + {9'd0, accept} - {9'd0, pop} - {9'd0, skid_valid & head_bad};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      store_count <= 10'd0;
      store_write_ptr <= 9'd0;
      store_read_ptr <= 9'd0;
      read_pending <= 1'b0;
      read_pending_odd <= 1'b0;
      queue_count <= 2'd0;
      queue_read_ptr <= 1'b0;
      queue_write_ptr <= 1'b0;
      held_count <= 10'd0;
      task_ready_q <= 1'b0;
    end else begin
      skid_count <= skid_next;
      skid_write_ptr <= skid_write_ptr ^ accept;
      skid_read_ptr <= skid_read_ptr ^ skid_leave;
      store_count <= store_count + {9'd0, store_write} - {9'd0, read_issue};
      store_write_ptr <= store_write_ptr + {8'd0, store_write};
      store_read_ptr <= store_read_ptr + {8'd0, read_issue};
      read_pending <= read_issue;
      read_pending_odd <= store_read_ptr[0];
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, pop};
      queue_read_ptr <= queue_read_ptr ^ pop;
      queue_write_ptr <= queue_write_ptr ^ queue_push;
      held_count <= held_next;
      task_ready_q <= control_received & (skid_next < 2'd2) & (held_next < 10'(TASK_DEPTH));
    end
  end

  assign empty = held_count == 10'd0;

endmodule
