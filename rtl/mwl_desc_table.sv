module mwl_desc_table
  import mwl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fire,
  input  logic [5:0]  alloc_desc,
  input  desc_word_t  alloc_word,
  input  logic [6:0]  in_flight,
  input  logic [5:0]  head_desc,
  input  logic [5:0]  next_desc,
  input  logic        retire,
  output logic [1:0]  info_valid,
  output desc_entry_t info [2]
);

  // prefetch registers for the head and the one after it
  logic [1:0]  info_pending;
  desc_word_t  info_word [2];
  logic [5:0]  info_rows [2];
  logic [1:0]  filled_valid;
  logic [1:0]  filled_pending;
  desc_word_t  filled [2];
  logic [5:0]  filled_rows [2];
  logic [1:0]  need_read;
  logic [1:0]  queue_hit;
  logic [1:0]  bypass;

  // own copy of the head's parity, which steers every word select below, so
  // that head_desc keeps only the fanout of the retirement's count multiplexers
  logic        head_odd;

  // space is reserved contiguously in launch order, so the head's bases are the
  // sums of the reservations retired since reset
  logic [9:0]  head_vert_base;
  logic [7:0]  head_prim_row;

  // one queued allocation write per macro
  logic [1:0]      queue_valid;
  logic [1:0][4:0] queue_addr;
  desc_word_t      queue_word [2];

  // table ports, even descriptors in one macro and odd ones in the other
  logic [1:0]       table_read;
  logic [1:0][4:0]  read_addr;
  logic [1:0]       drain;
  logic [1:0]       table_ce;
  logic [1:0][5:0]  table_addr;
  logic [1:0][27:0] table_wdata;
  logic [1:0][27:0] table_rdata;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic [5:0] slot_desc;
    logic       parity;
    logic       empty_slot;
    logic [8:0] rows_rounded;

    assign slot_desc = (i == 0) ? head_desc : next_desc;
    assign parity = (i == 0) ? head_odd : !head_odd;
    assign empty_slot = !info_valid[i] & !info_pending[i];

    assign queue_hit[i] = queue_valid[parity] & (queue_addr[parity] == slot_desc[5:1]);

    // a descriptor still in its queue is taken from there, a new one straight from the launch
    assign bypass[i] = empty_slot & fire & (in_flight == 7'(i));
    assign need_read[i] = empty_slot & (in_flight > 7'(i)) & !queue_hit[i];

    // a read returns its word in the cycle after it is issued
    always_comb begin
      filled_valid[i] = info_valid[i] | info_pending[i] | (empty_slot & (queue_hit[i] | bypass[i]));
      if (info_pending[i]) begin
        filled[i] = desc_word_t'(table_rdata[parity][$bits(desc_word_t)-1:0]);
      end else if (empty_slot & queue_hit[i]) begin
        filled[i] = queue_word[parity];
      end else if (bypass[i]) begin
        filled[i] = alloc_word;
      end else begin
        filled[i] = info_word[i];
      end
    end

    assign filled_pending[i] = need_read[i];
    assign rows_rounded = {1'b0, filled[i].max_prims} + 9'd3;
    assign filled_rows[i] = rows_rounded[7:2];
  end

  // retirement view, head+1 starts where the head's reservation ends
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      info[i].core = info_word[i].core;
      info[i].prim_rows = info_rows[i];
      info[i].max_prims = info_word[i].max_prims;
      info[i].max_verts = info_word[i].max_verts;
    end
    info[0].vert_base = head_vert_base;
    info[0].prim_row = head_prim_row;
    info[1].vert_base = head_vert_base + {3'd0, info_word[0].max_verts};
    info[1].prim_row = head_prim_row + {2'd0, info_rows[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 2'b00;
      info_pending <= 2'b00;
      head_odd <= 1'b0;
      head_vert_base <= 10'd0;
      head_prim_row <= 8'd0;
    end else begin
      // a retirement moves the head+1 register down
      if (retire) begin
        info_valid <= {1'b0, filled_valid[1]};
        info_pending <= {1'b0, filled_pending[1]};
        head_odd <= !head_odd;
        head_vert_base <= info[1].vert_base;
        head_prim_row <= info[1].prim_row;
      end else begin
        info_valid <= filled_valid;
        info_pending <= filled_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      info_word[0] <= filled[1];
      info_rows[0] <= filled_rows[1];
    end else begin
      info_word[0] <= filled[0];
      info_rows[0] <= filled_rows[0];
      info_word[1] <= filled[1];
      info_rows[1] <= filled_rows[1];
    end
  end

  // the head and head+1 always have different parities, so each macro has at most one read
  for (genvar m = 0; m < 2; m++) begin : g_table
    logic own_head;
    logic load;

    assign own_head = head_odd == 1'(m);
    assign table_read[m] = own_head ? need_read[0] : need_read[1];
    assign read_addr[m] = own_head ? head_desc[5:1] : next_desc[5:1];

    // prefetch reads go first, the queue drains in the other cycles
    assign drain[m] = !table_read[m] & queue_valid[m];
    assign table_ce[m] = table_read[m] | drain[m];
    assign table_addr[m] = {1'b0, table_read[m] ? read_addr[m] : queue_addr[m]};
    assign table_wdata[m] = 28'(queue_word[m]);

    // one entry needs no room check, because writes of one parity and reads of
    // one macro each come at least two cycles apart, so an entry waits at most
    // one cycle and drains by the edge that loads the next one
    assign load = fire & (alloc_desc[0] == 1'(m));

    always_ff @(posedge clk) begin
      if (load) begin
        queue_addr[m] <= alloc_desc[5:1];
        queue_word[m] <= alloc_word;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[m] <= 1'b0;
      end else begin
        queue_valid[m] <= load | (queue_valid[m] & !drain[m]);
      end
    end
  end

  mwl_sram_64x28 u_sram_even (
    .clk   (clk),
    .ce    (table_ce[0]),
    .we    (drain[0]),
    .addr  (table_addr[0]),
    .wdata (table_wdata[0]),
    .rdata (table_rdata[0])
  );

  mwl_sram_64x28 u_sram_odd (
    .clk   (clk),
    .ce    (table_ce[1]),
    .we    (drain[1]),
    .addr  (table_addr[1]),
    .wdata (table_wdata[1]),
    .rdata (table_rdata[1])
  );

endmodule
