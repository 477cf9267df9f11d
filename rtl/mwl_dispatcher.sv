module mwl_dispatcher
  import mwl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  core_enable,
  input  logic [2:0]   slot_limit,
  input  logic         fire,
  input  logic [31:0]  wg_arg,
  input  logic [11:0]  wg_index,
  input  logic [6:0]   wg_max_verts,
  input  logic [7:0]   wg_max_prims,
  input  logic [5:0]   desc,
  input  logic [9:0]   vert_base,
  input  logic [7:0]   prim_row,
  input  logic [63:0]  slot_release,
  output logic         core_available,
  output logic [3:0]   chosen_core,
  output logic [1:0]   chosen_slot,
  output logic         launch_room,
  input  logic         launch_ready,
  output logic         launch_valid_q,
  output logic [95:0]  launch_data_q,
  output logic         launch_taken,
  output logic         empty
);

  // slot state, bit 4c+s for slot s of core c
  logic [63:0]  busy;
  logic [63:0]  busy_next;
  logic [63:0]  slot_set;
  logic [3:0]   limit_mask;
  logic [3:0]   limit_mask_q;
  logic [15:0]  eligible_q;
  logic [15:0]  eligible_next;
  logic [15:0]  priority_mask;
  logic [15:0]  priority_next;
  logic [15:0]  masked;
  logic [15:0]  choice;
  logic [15:0]  choice_masked;
  logic [15:0]  choice_plain;
  logic         seen_masked;
  logic         seen_plain;
  logic         seen_choice;
  logic [3:0]   chosen_free;
  logic [3:0]   slot_choice;
  launch_word_t launch_word;
  logic [1:0]   launch_count;

  always_comb begin
    case (slot_limit)
      3'd0: limit_mask = 4'b0000;
      3'd1: limit_mask = 4'b0001;
      3'd2: limit_mask = 4'b0011;
      3'd3: limit_mask = 4'b0111;
      default: limit_mask = 4'b1111;
    endcase
  end

  // round robin from the pointer, eligibility registered a cycle ahead
  assign masked = eligible_q & priority_mask;

  always_comb begin
    seen_masked = 1'b0;
    seen_plain = 1'b0;
    for (int c = 0; c < NUM_CORES; c++) begin
      choice_masked[c] = masked[c] & !seen_masked;
      choice_plain[c] = eligible_q[c] & !seen_plain;
      seen_masked = seen_masked | masked[c];
      seen_plain = seen_plain | eligible_q[c];
    end
  end

  assign choice = seen_masked ? choice_masked : choice_plain;
  assign core_available = seen_plain;

  always_comb begin
    chosen_core = 4'd0;
    chosen_free = 4'd0;
    seen_choice = 1'b0;
    for (int c = 0; c < NUM_CORES; c++) begin
      chosen_core = chosen_core | ({4{choice[c]}} & 4'(c));
      chosen_free = chosen_free | ({NUM_SLOTS{choice[c]}} & ~busy[NUM_SLOTS*c +: NUM_SLOTS] & limit_mask_q);
      priority_next[c] = seen_choice;
      seen_choice = seen_choice | choice[c];
    end
  end

  // lowest free slot of the chosen core
  assign slot_choice[0] = chosen_free[0];
  assign slot_choice[1] = chosen_free[1] & !chosen_free[0];
  assign slot_choice[2] = chosen_free[2] & !(|chosen_free[1:0]);
  assign slot_choice[3] = chosen_free[3] & !(|chosen_free[2:0]);
  assign chosen_slot = {slot_choice[3] | slot_choice[2], slot_choice[3] | slot_choice[1]};

  always_comb begin
    for (int c = 0; c < NUM_CORES; c++) begin
      slot_set[NUM_SLOTS*c +: NUM_SLOTS] = {NUM_SLOTS{fire & choice[c]}} & slot_choice;
    end
  end

  assign busy_next = (busy & ~slot_release) | slot_set;

  always_comb begin
    for (int c = 0; c < NUM_CORES; c++) begin
      eligible_next[c] = core_enable[c] & (|(~busy_next[NUM_SLOTS*c +: NUM_SLOTS] & limit_mask));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 64'd0;
      eligible_q <= 16'd0;
      limit_mask_q <= 4'd0;
      priority_mask <= 16'hffff;
    end else begin
      busy <= busy_next;
      eligible_q <= eligible_next;
      limit_mask_q <= limit_mask;
      if (fire) begin
        priority_mask <= priority_next;
      end
    end
  end

  // launch word, then the output register and its skid
  always_comb begin
    launch_word = '0;
    launch_word.arg = wg_arg;
    launch_word.index = wg_index;
    launch_word.desc = desc;
    launch_word.core = chosen_core;
    launch_word.slot = chosen_slot;
    launch_word.vert_base = vert_base;
    launch_word.prim_base = {prim_row, 2'b00};
    launch_word.max_verts = wg_max_verts;
    launch_word.max_prims = wg_max_prims;
  end

  mwl_skid_buffer #(.WIDTH(96)) u_launch (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fire),
    .push_data (launch_word),
    .ready     (launch_ready),
    .valid_q   (launch_valid_q),
    .data_q    (launch_data_q),
    .count     (launch_count)
  );

  assign launch_room = launch_count != 2'd3;
  assign launch_taken = launch_valid_q & launch_ready;
  assign empty = launch_count == 2'd0;

endmodule
