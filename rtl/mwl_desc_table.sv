module mwl_desc_table
  import mwl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fire,
  input  logic [5:0]  alloc_desc,
  input  desc_entry_t alloc_entry,
  input  logic [6:0]  in_flight,
  input  logic [5:0]  head_desc,
  input  logic [5:0]  next_desc,
  input  logic        retire,
  output logic        table_room,
  output logic [1:0]  info_valid,
  output desc_entry_t info [2]
);

  // prefetch registers for the head and the one after it
  logic [1:0]  info_pending;
  logic [1:0]  filled_valid;
  logic [1:0]  filled_pending;
  desc_entry_t filled [2];
  logic [1:0]  need_read;
  logic [1:0]  issue;
  logic [1:0]  returned;
  logic [1:0]  queue_hit;
  desc_entry_t queue_hit_entry [2];
  logic [1:0]  bypass;

  // allocation write queue, entry 0 is the oldest and drives the macro
  localparam int QUEUE_DEPTH = 3;

  logic [1:0]  queue_count;
  logic [5:0]  queue_desc [QUEUE_DEPTH];
  desc_entry_t queue_entry [QUEUE_DEPTH];
  logic        drain;
  logic [1:0]  queue_index;
  logic [QUEUE_DEPTH-2:0] queue_shift;
  logic [QUEUE_DEPTH-1:0] queue_load;

  // table port
  logic        read_issue;
  logic        read_pending;
  logic [5:0]  read_desc;
  logic        table_ce;
  logic        table_we;
  logic [5:0]  table_addr;
  desc_entry_t table_rdata;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic [5:0] slot_desc;
    logic       empty_slot;

    assign slot_desc = (i == 0) ? head_desc : next_desc;
    assign empty_slot = !info_valid[i] & !info_pending[i];

    always_comb begin
      queue_hit[i] = 1'b0;
      queue_hit_entry[i] = queue_entry[0];
      for (int q = QUEUE_DEPTH - 1; q >= 0; q--) begin
        if ((queue_count > 2'(q)) && (queue_desc[q] == slot_desc)) begin
          queue_hit[i] = 1'b1;
          queue_hit_entry[i] = queue_entry[q];
        end
      end
    end

    // a descriptor still in the queue is taken from there, a new one straight from the launch
    assign bypass[i] = empty_slot & fire & (in_flight == 7'(i));
    assign need_read[i] = empty_slot & (in_flight > 7'(i)) & !queue_hit[i];
    assign returned[i] = read_pending & (read_desc == slot_desc);

    always_comb begin
      filled_valid[i] = info_valid[i] | returned[i] | (empty_slot & (queue_hit[i] | bypass[i]));
      filled_pending[i] = (info_pending[i] & !returned[i]) | issue[i];
      if (returned[i]) begin
        filled[i] = table_rdata;
      end else if (empty_slot & queue_hit[i]) begin
        filled[i] = queue_hit_entry[i];
      end else if (bypass[i]) begin
        filled[i] = alloc_entry;
      end else begin
        filled[i] = info[i];
      end
    end
  end

  // prefetch reads go first, the queue drains in the other cycles
  assign issue[0] = need_read[0];
  assign issue[1] = need_read[1] & !need_read[0];
  assign read_issue = |need_read;
  assign drain = !read_issue & (queue_count != 2'd0);
  assign table_room = (queue_count != 2'(QUEUE_DEPTH)) | drain;

  assign table_ce = read_issue | drain;
  assign table_we = drain;
  assign table_addr = read_issue ? (need_read[0] ? head_desc : next_desc) : queue_desc[0];

  mwl_sram_64x28 u_sram_lo (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (queue_entry[0][27:0]),
    .rdata (table_rdata[27:0])
  );

  mwl_sram_64x28 u_sram_hi (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (queue_entry[0][55:28]),
    .rdata (table_rdata[55:28])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 2'b00;
      info_pending <= 2'b00;
      read_pending <= 1'b0;
    end else begin
      // a retirement moves the head+1 register down
      if (retire) begin
        info_valid <= {1'b0, filled_valid[1]};
        info_pending <= {1'b0, filled_pending[1]};
      end else begin
        info_valid <= filled_valid;
        info_pending <= filled_pending;
      end
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      info[0] <= filled[1];
    end else begin
      info[0] <= filled[0];
      info[1] <= filled[1];
    end
    if (read_issue) begin
      read_desc <= table_addr;
    end
  end

  // write queue
  assign queue_index = queue_count - {1'b0, drain};

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    if (q < QUEUE_DEPTH - 1) begin : g_shift
      logic [5:0]  desc_value;
      desc_entry_t entry_value;

      assign queue_shift[q] = drain & (queue_count > 2'(q + 1));
      assign queue_load[q] = queue_shift[q] | (fire & (queue_index == 2'(q)));

      always_ff @(posedge clk) begin
        if (queue_load[q]) begin
          desc_value <= queue_shift[q] ? queue_desc[q+1] : alloc_desc;
          entry_value <= queue_shift[q] ? queue_entry[q+1] : alloc_entry;
        end
      end

      assign queue_desc[q] = desc_value;
      assign queue_entry[q] = entry_value;
    end else begin : g_tail
      logic [5:0]  desc_value;
      desc_entry_t entry_value;

      assign queue_load[q] = fire & (queue_index == 2'(q));

      always_ff @(posedge clk) begin
        if (queue_load[q]) begin
          desc_value <= alloc_desc;
          entry_value <= alloc_entry;
        end
      end

      assign queue_desc[q] = desc_value;
      assign queue_entry[q] = entry_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_index + {1'b0, fire};
    end
  end

endmodule
