`timescale 1ns/1ps

module vanth_mwl_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CORE_ENABLE = 12'h008;
  localparam logic [11:0] REG_SLOT_LIMIT = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_ERROR_CLEAR = 12'h014;
  localparam logic [11:0] REG_SNAPSHOT = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_LAUNCH_COUNT = 12'h020;
  localparam logic [11:0] REG_RETIRE_COUNT = 12'h024;
  localparam logic [11:0] REG_WAIT_COUNT = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4D574C01;

  localparam int RECORDS = 256;
  localparam int TASK_LOG = 2048;
  localparam int LIST_MAX = 256;
  localparam int FREE_LOG = 256;
  localparam int CONTROL_LOG = 64;

  // beats that can sit between a ring read and the raster port, so a
  // workgroup may be freed that many beats before its last handshake
  localparam int READ_AHEAD = 6;

  // short workgroups are paced by the one descriptor port, so an idle cycle
  // between workgroups counts only after a workgroup of this many beats
  localparam int GAP_BEATS = 8;

  localparam int LATENCY_BOUND = 5;
  localparam int DRAIN_BOUND = 126;
  localparam int CAPACITY_GOAL = 32768;
  localparam int PAIR_LATENCY_BOUND = 12;

  localparam int ORDER_SHUFFLE = 0;
  localparam int ORDER_ASCENDING = 1;
  localparam int ORDER_ROTATE = 2;
  localparam int ORDER_FIRST_LAST = 3;
  localparam int ORDER_BANK_FIRST = 4;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic task_valid = 1'b0;
  logic task_ready;
  logic [63:0] task_data = '0;
  logic launch_valid;
  logic launch_ready = 1'b0;
  logic [95:0] launch_data;
  logic [7:0] wr_valid = '0;
  logic [7:0] wr_ready;
  logic [7:0] wr_prim = '0;
  logic [87:0] wr_addr = '0;
  logic [1023:0] wr_data = '0;
  logic [7:0] cpl_valid = '0;
  logic [7:0] cpl_ready;
  logic [47:0] cpl_desc = '0;
  logic [55:0] cpl_vcount = '0;
  logic [63:0] cpl_pcount = '0;
  logic ras_vtx_valid;
  logic ras_vtx_ready = 1'b0;
  logic [255:0] ras_vtx_data;
  logic [9:0] ras_vtx_pos;
  logic ras_vtx_last;
  logic ras_prim_valid;
  logic ras_prim_ready = 1'b0;
  logic [47:0] ras_prim_data;
  logic ras_prim_last;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  vanth_mwl dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .task_valid(task_valid),
    .task_ready(task_ready),
    .task_data(task_data),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_data(launch_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_prim(wr_prim),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_desc(cpl_desc),
    .cpl_vcount(cpl_vcount),
    .cpl_pcount(cpl_pcount),
    .ras_vtx_valid(ras_vtx_valid),
    .ras_vtx_ready(ras_vtx_ready),
    .ras_vtx_data(ras_vtx_data),
    .ras_vtx_pos(ras_vtx_pos),
    .ras_vtx_last(ras_vtx_last),
    .ras_prim_valid(ras_prim_valid),
    .ras_prim_ready(ras_prim_ready),
    .ras_prim_data(ras_prim_data),
    .ras_prim_last(ras_prim_last),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  int unsigned seed;
  real clk_period;
  real pclk_period;
  real pclk_phase;
  bit clocks_ready = 1'b0;
  bit started = 1'b0;
  int settle_cycles;
  real snapshot_bound_ns;
  real reset_ready_bound_ns;
  int errors;

  // clock cycle counters
  int cycle;
  int apb_cycle;
  bit core_in_reset;
  int core_release_edges;
  int apb_release_edges;

  // random numbers
  logic [63:0] rng;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  function automatic logic [127:0] random_word();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int smaller(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // workgroup records
  int wg_desc [RECORDS];
  int wg_core [RECORDS];
  int wg_slot [RECORDS];
  int wg_vbase [RECORDS];
  int wg_pbase [RECORDS];
  int wg_maxv [RECORDS];
  int wg_maxp [RECORDS];
  bit wg_done [RECORDS];
  int wg_vcount [RECORDS];
  int wg_pcount [RECORDS];
  int wg_launch_edge [RECORDS];
  int wg_cpl_edge [RECORDS];
  bit wg_written [RECORDS];
  int wg_written_edge [RECORDS];
  int wg_vfirst_edge [RECORDS];
  int wg_vlast_edge [RECORDS];
  int wg_pfirst_edge [RECORDS];
  int wg_plast_edge [RECORDS];
  bit wg_cpl_release [RECORDS];
  bit wg_write_release [RECORDS];
  logic [255:0] wg_vtx_expect [RECORDS][64];
  logic [47:0] wg_prim_expect [RECORDS][128];

  // ring and stream model
  int seq_next;
  int head_seq;
  int vtx_seq;
  int vtx_idx;
  int prim_seq;
  int prim_idx;
  int epoch_seq;
  int epoch_edge;
  int vtx_head;
  int prim_head;
  int vtx_free;
  int prim_free;
  int in_flight;
  logic [63:0] busy;
  int pointer;
  bit desc_live [64];
  int desc_seq [64];
  int launch_total;
  int retire_total;
  logic [3:0] error_flags;
  int last_free_edge;
  int vtx_last_beat_edge;
  int prim_last_beat_edge;
  int vtx_beats;
  int prim_beats;
  int first_prim_beat_edge;

  // shadow rings
  logic [127:0] vtx_ring [2048];
  int vtx_tag [2048];
  logic [31:0] prim_ring [1024];
  int prim_tag [1024];

  // accepted tasks
  logic [63:0] task_word [TASK_LOG];
  bit task_bad [TASK_LOG];
  int task_count;
  int task_next;
  int task_wg;
  int last_task_edge;

  // slot frees
  int free_time [FREE_LOG];
  int free_core [FREE_LOG];
  int free_slot [FREE_LOG];
  int free_count;
  int free_low;

  // control history
  logic reg_ctrl;
  logic [15:0] reg_core_enable;
  logic [2:0] reg_slot_limit;
  bit control_on [CONTROL_LOG];
  logic [15:0] control_enable [CONTROL_LOG];
  int control_limit [CONTROL_LOG];
  int control_low [CONTROL_LOG];
  int control_high [CONTROL_LOG];
  int control_count;

  // core model
  int slot_seq [16][4];
  bit slot_started [16][4];
  int core_seq [16];
  int core_slot [16];
  logic [10:0] list_addr [16][LIST_MAX];
  bit list_prim [16][LIST_MAX];
  logic [127:0] list_data [16][LIST_MAX];
  int list_len [16];
  int list_next [16];
  int list_done [16];
  int report_vcount [16];
  int report_pcount [16];
  int cpl_state [16];
  int cpl_wait [16];
  int start_wait [16];
  int replay_next [16];
  bit with_last [16];
  int write_limit [16];
  bit override_valid [16];
  int override_vcount [16];
  int override_pcount [16];

  // port model
  bit write_busy [8];
  int write_owner [8];
  int write_seq [8];
  bit write_replay [8];
  bit cpl_busy [8];
  int cpl_owner [8];
  int write_turn [8];
  int cpl_turn [8];
  bit inject_write [8];
  logic [10:0] inject_addr [8];
  bit inject_prim [8];
  logic [127:0] inject_data [8];
  bit inject_cpl [8];
  logic [5:0] inject_desc [8];
  logic [6:0] inject_vcount [8];
  logic [7:0] inject_pcount [8];
  bit idle_bad_rows;
  bit task_busy;
  logic [63:0] task_held;
  logic [63:0] task_queue [$];

  // stimulus policy
  int launch_ready_percent;
  int vtx_ready_percent;
  int prim_ready_percent;
  bit raster_low_in_reset;
  int task_gap_percent;
  int write_gap_percent;
  int start_min;
  int start_max;
  int cpl_min;
  int cpl_max;
  bit full_counts;
  int order_mode;
  int order_bank;
  int rewrite_percent;
  int wraddr_error_percent;
  int cpl_with_last_percent;
  bit replay_waiting;
  int cpl_order;
  int cpl_gap;
  bit cpl_hold_all;
  bit write_hold_all;
  bit pick_random;
  bit offer_together;
  int bank_last_core;

  // measurements
  bit latency_pending;
  int latency_seq;
  int latency_edge;
  int latency_max;
  int latency_count;
  bit burst_on;
  int burst_expect;
  int burst_seen;
  int burst_first;
  int burst_idle;
  bit rate_on [8];
  int rate_first [8];
  int rate_last [8];
  int rate_count [8];
  bit gap_check;
  int vtx_ready_run;
  int prim_ready_run;
  int last_write_edge;
  bit edge_write [8];
  logic [10:0] edge_addr [8];
  bit edge_prim [8];
  int same_cycle_cases;
  int contended_cases;
  int window_launches;
  bit window_on;
  int window_tasks;
  int vtx_last_count;
  int prim_last_count;

  // retirements whose last write is in the completion's cycle or the one before
  bit latency_tail;
  bit latency_tail_same;
  bit latency_tail_many;
  int tail_count [2][2];
  int tail_worst [2];

  // one watched last write, offered together with its completion
  int watch_core;
  int watch_seq;
  int watch_stall;
  int watch_write_edge;
  int watch_cpl_edge;
  logic [10:0] watch_addr;
  logic [127:0] watch_new;
  logic [127:0] watch_old;
  int watch_old_tag;
  bit watch_read;
  int watch_raster_beats;

  // one completion on a port whose writes are all in the rings
  int drained_seq;
  int drained_port;
  int drained_edge;
  int drained_gap;
  int drained_beats;
  int port_write_edge [8];

  // previous edge values
  bit hold_armed;
  logic prev_launch_valid;
  logic prev_launch_ready;
  logic [95:0] prev_launch_data;
  logic prev_vtx_valid;
  logic prev_vtx_ready;
  logic [255:0] prev_vtx_data;
  logic [9:0] prev_vtx_pos;
  logic prev_vtx_last;
  logic prev_prim_valid;
  logic prev_prim_ready;
  logic [47:0] prev_prim_data;
  logic prev_prim_last;

  // APB requests
  bit apb_request = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_value;
  logic [31:0] apb_result;
  bit apb_result_error;
  int apb_done_cycle;
  real apb_done_time;
  bit snapshot_may_wait;
  real reset_release_time;
  bit reset_fell;
  bit raster_waiting_at_reset;
  bit transfer_open_at_reset;
  int last_wait_count;
  int snapshot_sent_cycle;
  int snapshot_done_cycle;

  // clocks
  initial begin
    wait (clocks_ready);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_ready);
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // model reset
  function automatic void clear_core_model();
    head_seq = seq_next;
    vtx_seq = seq_next;
    vtx_idx = 0;
    prim_seq = seq_next;
    prim_idx = 0;
    epoch_seq = seq_next;
    epoch_edge = cycle;
    vtx_head = 0;
    prim_head = 0;
    vtx_free = 1024;
    prim_free = 256;
    in_flight = 0;
    busy = '0;
    pointer = 0;
    for (int d = 0; d < 64; d++)
      desc_live[d] = 1'b0;
    launch_total = 0;
    retire_total = 0;
    error_flags = '0;
    last_wait_count = 0;
    task_next = task_count;
    task_wg = 0;
    free_low = free_count;
    latency_pending = 1'b0;
    vtx_last_count = 0;
    prim_last_count = 0;
    for (int c = 0; c < 16; c++) begin
      for (int s = 0; s < 4; s++) begin
        slot_seq[c][s] = -1;
        slot_started[c][s] = 1'b0;
      end
      core_seq[c] = -1;
      core_slot[c] = 0;
      replay_next[c] = 0;
      list_len[c] = 0;
      list_next[c] = 0;
      list_done[c] = 0;
      cpl_state[c] = 0;
      cpl_wait[c] = 0;
      start_wait[c] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      write_busy[p] = 1'b0;
      write_replay[p] = 1'b0;
      cpl_busy[p] = 1'b0;
      inject_write[p] = 1'b0;
      inject_cpl[p] = 1'b0;
    end
  endfunction

  function automatic void init_state();
    errors = 0;
    cycle = 0;
    apb_cycle = 0;
    core_in_reset = 1'b1;
    core_release_edges = 0;
    apb_release_edges = 0;
    seq_next = 0;
    task_count = 0;
    free_count = 0;
    control_count = 0;
    last_free_edge = -100;
    vtx_last_beat_edge = -100;
    prim_last_beat_edge = -100;
    first_prim_beat_edge = -1;
    vtx_beats = 0;
    prim_beats = 0;
    last_task_edge = 0;
    for (int r = 0; r < RECORDS; r++) begin
      wg_done[r] = 1'b0;
      wg_written[r] = 1'b0;
      wg_cpl_release[r] = 1'b0;
      wg_write_release[r] = 1'b0;
      wg_launch_edge[r] = 0;
    end
    for (int w = 0; w < 2048; w++) begin
      vtx_ring[w] = '0;
      vtx_tag[w] = -2;
    end
    for (int e = 0; e < 1024; e++) begin
      prim_ring[e] = '0;
      prim_tag[e] = -2;
    end
    clear_core_model();
    for (int c = 0; c < 16; c++) begin
      write_limit[c] = LIST_MAX;
      override_valid[c] = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      write_turn[p] = 0;
      cpl_turn[p] = 0;
      rate_on[p] = 1'b0;
      edge_write[p] = 1'b0;
      port_write_edge[p] = -100;
    end
    task_busy = 1'b0;
    task_held = '0;
    launch_ready_percent = 100;
    vtx_ready_percent = 100;
    prim_ready_percent = 100;
    raster_low_in_reset = 1'b0;
    task_gap_percent = 0;
    write_gap_percent = 0;
    start_min = 0;
    start_max = 0;
    cpl_min = 0;
    cpl_max = 0;
    full_counts = 1'b1;
    order_mode = ORDER_SHUFFLE;
    order_bank = 0;
    rewrite_percent = 0;
    wraddr_error_percent = 0;
    cpl_with_last_percent = 0;
    replay_waiting = 1'b0;
    last_write_edge = -100;
    cpl_order = 0;
    cpl_gap = 0;
    cpl_hold_all = 1'b0;
    write_hold_all = 1'b0;
    idle_bad_rows = 1'b0;
    pick_random = 1'b0;
    offer_together = 1'b0;
    bank_last_core = -1;
    latency_tail = 1'b0;
    for (int k = 0; k < 2; k++) begin
      tail_count[k][0] = 0;
      tail_count[k][1] = 0;
      tail_worst[k] = 0;
    end
    watch_core = -1;
    watch_seq = -1;
    drained_seq = -1;
    drained_edge = -1;
    latency_max = 0;
    latency_count = 0;
    burst_on = 1'b0;
    gap_check = 1'b1;
    vtx_ready_run = 0;
    prim_ready_run = 0;
    same_cycle_cases = 0;
    contended_cases = 0;
    window_on = 1'b0;
    window_launches = 0;
    window_tasks = 0;
    hold_armed = 1'b0;
    snapshot_may_wait = 1'b0;
    reg_ctrl = 1'b1;
    reg_core_enable = 16'hFFFF;
    reg_slot_limit = 3'd4;
    control_on[0] = 1'b1;
    control_enable[0] = 16'hFFFF;
    control_limit[0] = 4;
    control_low[0] = 0;
    control_high[0] = 0;
    control_count = 1;
  endfunction

  // control sets
  function automatic void push_control(input int low, input int high);
    int i = control_count % CONTROL_LOG;
    control_on[i] = reg_ctrl;
    control_enable[i] = reg_core_enable;
    control_limit[i] = int'(reg_slot_limit);
    control_low[i] = low;
    control_high[i] = high;
    control_count = control_count + 1;
  endfunction

  function automatic int choose_core(input logic [63:0] state, input logic [15:0] enable,
                                     input int limit, input bit on, input int start, output int slot);
    int c;
    int used;
    int effective;
    slot = -1;
    if (!on)
      return -1;
    effective = limit > 4 ? 4 : limit;
    for (int i = 0; i < 16; i++) begin
      c = (start + i) % 16;
      used = int'(state[4*c]) + int'(state[4*c+1]) + int'(state[4*c+2]) + int'(state[4*c+3]);
      if (enable[c] && used < effective) begin
        for (int s = 0; s < 4; s++) begin
          if (!state[4*c+s]) begin
            slot = s;
            return c;
          end
        end
      end
    end
    return -1;
  endfunction

  // the launch register and its skid hold at most three decided launches,
  // so launch n was decided after the handshake of launch n-4, and any slot
  // state and control set that held since then is accepted
  function automatic bit choice_matches(input int core, input int slot);
    int lower;
    int first_event;
    int min_high;
    int chosen;
    int chosen_slot;
    logic [63:0] mask;
    if (seq_next - epoch_seq >= 4)
      lower = wg_launch_edge[(seq_next - 4) % RECORDS];
    else
      lower = epoch_edge;
    first_event = free_count;
    while (first_event > free_low && first_event > free_count - FREE_LOG
           && free_time[(first_event - 1) % FREE_LOG] >= lower - 2)
      first_event = first_event - 1;
    min_high = 32'h7FFFFFFF;
    for (int i = control_count - 1; i >= 0 && i >= control_count - CONTROL_LOG; i--) begin
      int k = i % CONTROL_LOG;
      if (control_low[k] <= cycle && min_high > lower) begin
        mask = '0;
        for (int e = free_count; e >= first_event; e--) begin
          if (e < free_count)
            mask[4*free_core[e % FREE_LOG] + free_slot[e % FREE_LOG]] = 1'b1;
          chosen = choose_core(busy | mask, control_enable[k], control_limit[k], control_on[k],
                               pointer, chosen_slot);
          if (chosen == core && chosen_slot == slot)
            return 1'b1;
        end
      end
      min_high = smaller(min_high, control_high[k]);
      if (min_high <= lower)
        break;
    end
    return 1'b0;
  endfunction

  // expected streams
  function automatic bit vtx_pending_ok(input int seq, input int limit);
    int pending = 0;
    if (seq < vtx_seq)
      return 1'b1;
    for (int s = vtx_seq; s <= seq; s++) begin
      if (!wg_done[s % RECORDS])
        return 1'b0;
      pending = pending + wg_vcount[s % RECORDS] - (s == vtx_seq ? vtx_idx : 0);
    end
    return pending <= limit;
  endfunction

  function automatic bit prim_pending_ok(input int seq, input int limit);
    int pending = 0;
    if (seq < prim_seq)
      return 1'b1;
    for (int s = prim_seq; s <= seq; s++) begin
      if (!wg_done[s % RECORDS])
        return 1'b0;
      pending = pending + wg_pcount[s % RECORDS] - (s == prim_seq ? prim_idx : 0);
    end
    return pending <= limit;
  endfunction

  function automatic void advance_streams();
    int r;
    while (vtx_seq < seq_next && wg_done[vtx_seq % RECORDS] && wg_vcount[vtx_seq % RECORDS] == 0) begin
      wg_vlast_edge[vtx_seq % RECORDS] = cycle;
      vtx_seq = vtx_seq + 1;
      vtx_idx = 0;
    end
    while (prim_seq < seq_next && wg_done[prim_seq % RECORDS] && wg_pcount[prim_seq % RECORDS] == 0) begin
      wg_plast_edge[prim_seq % RECORDS] = cycle;
      prim_seq = prim_seq + 1;
      prim_idx = 0;
    end
    while (head_seq < seq_next && vtx_pending_ok(head_seq, READ_AHEAD) && prim_pending_ok(head_seq, READ_AHEAD)) begin
      r = head_seq % RECORDS;
      vtx_free = vtx_free + wg_maxv[r];
      prim_free = prim_free + (wg_maxp[r] + 3) / 4;
      in_flight = in_flight - 1;
      if (desc_live[wg_desc[r]] && desc_seq[wg_desc[r]] == head_seq)
        desc_live[wg_desc[r]] = 1'b0;
      retire_total = retire_total + 1;
      last_free_edge = cycle;
      head_seq = head_seq + 1;
    end
  endfunction

  function automatic int oldest_open();
    for (int s = head_seq; s < seq_next; s++)
      if (!wg_done[s % RECORDS])
        return s;
    return seq_next;
  endfunction

  // expected beats
  function automatic void capture_expect(input int seq);
    int r = seq % RECORDS;
    int pos;
    int entry;
    logic [31:0] value;
    for (int v = 0; v < wg_vcount[r]; v++) begin
      pos = (wg_vbase[r] + v) % 1024;
      wg_vtx_expect[r][v] = {vtx_ring[2*pos+1], vtx_ring[2*pos]};
      if (vtx_tag[2*pos] != seq || vtx_tag[2*pos+1] != seq)
        fail($sformatf("bench: vertex %0d of workgroup %0d was not written by its core", v, seq));
    end
    for (int i = 0; i < wg_pcount[r]; i++) begin
      entry = (wg_pbase[r] + i) % 1024;
      value = prim_ring[entry];
      wg_prim_expect[r][i] = {4'(wg_core[r]), value[31:18],
                              10'((wg_vbase[r] + int'(value[17:12])) % 1024),
                              10'((wg_vbase[r] + int'(value[11:6])) % 1024),
                              10'((wg_vbase[r] + int'(value[5:0])) % 1024)};
      if (prim_tag[entry] != seq)
        fail($sformatf("bench: primitive %0d of workgroup %0d was not written by its core", i, seq));
    end
  endfunction

  // completion handling
  function automatic void take_completion(input int port, input int desc, input int vcount, input int pcount);
    int seq;
    int r;
    if (!desc_live[desc]) begin
      error_flags[1] = 1'b1;
      return;
    end
    seq = desc_seq[desc];
    r = seq % RECORDS;
    if (wg_done[r] || wg_core[r] / 2 != port) begin
      error_flags[1] = 1'b1;
      return;
    end
    if (vcount > wg_maxv[r] || pcount > wg_maxp[r] || (vcount == 0 && pcount > 0))
      error_flags[2] = 1'b1;
    wg_vcount[r] = smaller(vcount, wg_maxv[r]);
    wg_pcount[r] = smaller(pcount, wg_maxp[r]);

    // a workgroup empty on one stream sends nothing on the other either
    if (wg_vcount[r] == 0 || wg_pcount[r] == 0) begin
      wg_vcount[r] = 0;
      wg_pcount[r] = 0;
    end
    wg_done[r] = 1'b1;
    wg_cpl_edge[r] = cycle;
    capture_expect(seq);
    busy[4*wg_core[r] + wg_slot[r]] = 1'b0;
    free_time[free_count % FREE_LOG] = cycle;
    free_core[free_count % FREE_LOG] = wg_core[r];
    free_slot[free_count % FREE_LOG] = wg_slot[r];
    free_count = free_count + 1;

    // retirement latency sample
    if (!latency_pending && vtx_seq == seq && prim_seq == seq
        && vtx_idx == 0 && prim_idx == 0 && wg_vcount[r] > 0
        && larger(vtx_last_beat_edge, prim_last_beat_edge) <= cycle - 6
        && wg_written[r] && last_write_edge <= cycle - 24 && ras_vtx_ready) begin
      latency_pending = 1'b1;
      latency_seq = seq;
      latency_edge = cycle;
      latency_tail_same = 1'b0;
      latency_tail_many = 1'b0;
    end

    // the same with the last write at this edge or the one before, and no
    // other workgroup in the block
    if (latency_tail && !latency_pending && head_seq == seq && seq_next == seq + 1
        && vtx_seq == seq && prim_seq == seq && vtx_idx == 0 && prim_idx == 0 && wg_vcount[r] > 0
        && larger(vtx_last_beat_edge, prim_last_beat_edge) <= cycle - 6
        && wg_written[r] && cycle - wg_written_edge[r] <= 1 && ras_vtx_ready) begin
      latency_pending = 1'b1;
      latency_seq = seq;
      latency_edge = cycle;
      latency_tail_same = cycle == wg_written_edge[r];
      latency_tail_many = wg_vcount[r] > 1;
    end
  endfunction

  // launch check
  function automatic void take_launch();
    logic [31:0] arg;
    int index;
    int desc;
    int core;
    int slot;
    int vbase;
    int pbase;
    int maxv;
    int maxp;
    int rows;
    int seq;
    int r;
    logic [63:0] word;
    arg = launch_data[31:0];
    index = int'(launch_data[43:32]);
    desc = int'(launch_data[49:44]);
    core = int'(launch_data[53:50]);
    slot = int'(launch_data[55:54]);
    vbase = int'(launch_data[65:56]);
    pbase = int'(launch_data[75:66]);
    maxv = int'(launch_data[82:76]);
    maxp = int'(launch_data[90:83]);
    seq = seq_next;
    r = seq % RECORDS;

    while (task_next < task_count && task_bad[task_next % TASK_LOG])
      task_next = task_next + 1;
    if (task_next >= task_count) begin
      fail("launch with no task queued");
    end else begin
      word = task_word[task_next % TASK_LOG];
      if (arg != word[31:0] || index != task_wg || maxv != int'(word[50:44]) || maxp != int'(word[58:51]))
        fail($sformatf("launch %0d is argument %h index %0d maxima %0d/%0d, expected %h %0d %0d/%0d",
                       seq, arg, index, maxv, maxp, word[31:0], task_wg, word[50:44], word[58:51]));
      maxv = int'(word[50:44]);
      maxp = int'(word[58:51]);
      if (task_wg == int'(word[43:32])) begin
        task_next = task_next + 1;
        task_wg = 0;
      end else begin
        task_wg = task_wg + 1;
      end
    end
    rows = (maxp + 3) / 4;
    if (launch_data[95:91] != 5'd0)
      fail("launch bits 95:91 are not zero");
    if (desc != (seq - epoch_seq) % 64)
      fail($sformatf("launch %0d has descriptor %0d, expected %0d", seq, desc, (seq - epoch_seq) % 64));
    if (vbase != vtx_head)
      fail($sformatf("launch %0d has vertex base %0d, expected %0d", seq, vbase, vtx_head));
    if (pbase != 4 * prim_head)
      fail($sformatf("launch %0d has primitive base %0d, expected %0d", seq, pbase, 4 * prim_head));
    if (maxv > vtx_free)
      fail($sformatf("launch %0d reserves %0d vertices with %0d free", seq, maxv, vtx_free));
    if (rows > prim_free)
      fail($sformatf("launch %0d reserves %0d quad rows with %0d free", seq, rows, prim_free));
    if (in_flight >= 64)
      fail($sformatf("launch %0d with %0d workgroups in flight", seq, in_flight));
    if (busy[4*core + slot])
      fail($sformatf("launch %0d to busy slot %0d of core %0d", seq, slot, core));
    else if (!choice_matches(core, slot))
      fail($sformatf("launch %0d to core %0d slot %0d breaks the round-robin rule (pointer %0d, busy %h)",
                     seq, core, slot, pointer, busy));

    wg_desc[r] = (seq - epoch_seq) % 64;
    wg_core[r] = core;
    wg_slot[r] = slot;
    wg_vbase[r] = vtx_head;
    wg_pbase[r] = 4 * prim_head;
    wg_maxv[r] = maxv;
    wg_maxp[r] = maxp;
    wg_done[r] = 1'b0;
    wg_vcount[r] = 0;
    wg_pcount[r] = 0;
    wg_launch_edge[r] = cycle;
    wg_cpl_release[r] = 1'b0;
    wg_write_release[r] = 1'b0;
    wg_written[r] = 1'b0;
    wg_written_edge[r] = cycle;
    wg_vfirst_edge[r] = -1;
    wg_pfirst_edge[r] = -1;
    wg_vlast_edge[r] = -1;
    wg_plast_edge[r] = -1;

    pointer = (core + 1) % 16;
    busy[4*core + slot] = 1'b1;
    vtx_head = (vtx_head + maxv) % 1024;
    prim_head = (prim_head + rows) % 256;
    vtx_free = vtx_free - maxv;
    prim_free = prim_free - rows;
    in_flight = in_flight + 1;
    desc_live[wg_desc[r]] = 1'b1;
    desc_seq[wg_desc[r]] = seq;
    seq_next = seq_next + 1;
    launch_total = launch_total + 1;

    if (slot_seq[core][slot] >= 0)
      fail("bench: core model slot already holds a workgroup");
    slot_seq[core][slot] = seq;
    slot_started[core][slot] = 1'b0;
  endfunction

  // beats
  function automatic void take_vertex_beat();
    int r;
    int pos;
    logic [255:0] expect_data;
    advance_streams();
    vtx_beats = vtx_beats + 1;
    if (ras_vtx_last)
      vtx_last_count = vtx_last_count + 1;
    if (vtx_seq >= seq_next || !wg_done[vtx_seq % RECORDS]) begin
      fail($sformatf("vertex beat at position %0d with no done workgroup to send", ras_vtx_pos));
      return;
    end
    r = vtx_seq % RECORDS;
    pos = (wg_vbase[r] + vtx_idx) % 1024;
    expect_data = wg_vtx_expect[r][vtx_idx];
    if (int'(ras_vtx_pos) != pos)
      fail($sformatf("vertex beat of workgroup %0d at position %0d, expected %0d", vtx_seq, ras_vtx_pos, pos));
    if (ras_vtx_data != expect_data)
      fail($sformatf("vertex %0d of workgroup %0d (position %0d) carries %h, expected %h",
                     vtx_idx, vtx_seq, pos, ras_vtx_data, expect_data));
    if (ras_vtx_last != (vtx_idx == wg_vcount[r] - 1))
      fail($sformatf("vertex %0d of workgroup %0d has last flag %b", vtx_idx, vtx_seq, ras_vtx_last));
    if (vtx_seq >= 2 && !prim_pending_ok(vtx_seq - 2, READ_AHEAD))
      fail($sformatf("vertex stream on workgroup %0d while the primitive stream is on %0d", vtx_seq, prim_seq));
    if (vtx_idx == 0) begin
      wg_vfirst_edge[r] = cycle;
      if (latency_pending && latency_seq == vtx_seq) begin
        latency_pending = 1'b0;
        latency_count = latency_count + 1;
        latency_max = larger(latency_max, cycle - latency_edge);
        if (latency_tail) begin
          tail_count[latency_tail_same][latency_tail_many] += 1;
          tail_worst[latency_tail_same] = larger(tail_worst[latency_tail_same], cycle - latency_edge);
        end
        if (cycle - latency_edge > LATENCY_BOUND)
          fail($sformatf("retirement latency of workgroup %0d is %0d edges", vtx_seq, cycle - latency_edge));
      end
    end
    if (vtx_seq == watch_seq && watch_write_edge >= 0 && pos == int'(watch_addr) / 2) begin
      watch_read = 1'b1;
      if (ras_vtx_data[128*int'(watch_addr[0]) +: 128] != watch_new)
        fail($sformatf("word %0d of workgroup %0d is read as %h, not its last write %h%s", watch_addr, vtx_seq,
                       ras_vtx_data[128*int'(watch_addr[0]) +: 128], watch_new,
                       ras_vtx_data[128*int'(watch_addr[0]) +: 128] == watch_old ? " (the old ring word)" : ""));
    end
    vtx_idx = vtx_idx + 1;
    if (vtx_idx == wg_vcount[r]) begin
      wg_vlast_edge[r] = cycle;
      vtx_seq = vtx_seq + 1;
      vtx_idx = 0;
    end
    vtx_last_beat_edge = cycle;
  endfunction

  function automatic void take_prim_beat();
    int r;
    logic [47:0] expect_data;
    advance_streams();
    prim_beats = prim_beats + 1;
    if (ras_prim_last)
      prim_last_count = prim_last_count + 1;
    if (prim_seq >= seq_next || !wg_done[prim_seq % RECORDS]) begin
      fail("primitive beat with no done workgroup to send");
      return;
    end
    r = prim_seq % RECORDS;
    expect_data = wg_prim_expect[r][prim_idx];
    if (ras_prim_data != expect_data)
      fail($sformatf("primitive %0d of workgroup %0d (entry %0d) carries %h, expected %h",
                     prim_idx, prim_seq, (wg_pbase[r] + prim_idx) % 1024, ras_prim_data, expect_data));
    if (ras_prim_last != (prim_idx == wg_pcount[r] - 1))
      fail($sformatf("primitive %0d of workgroup %0d has last flag %b", prim_idx, prim_seq, ras_prim_last));
    if (prim_idx == 0)
      wg_pfirst_edge[r] = cycle;
    prim_idx = prim_idx + 1;
    if (prim_idx == wg_pcount[r]) begin
      wg_plast_edge[r] = cycle;
      prim_seq = prim_seq + 1;
      prim_idx = 0;
    end
    if (first_prim_beat_edge < 0)
      first_prim_beat_edge = cycle;
    prim_last_beat_edge = cycle;
  endfunction

  // shadow ring writes
  function automatic void take_write(input int port);
    logic [10:0] address;
    logic [127:0] data;
    int owner;
    int tag;
    int row;
    address = wr_addr[11*port +: 11];
    data = wr_data[128*port +: 128];
    owner = write_owner[port];
    if (!write_busy[port])
      fail("bench: write taken on an idle port");
    tag = owner >= 0 ? write_seq[port] : -1;
    if (owner >= 0 && owner == watch_core && write_seq[port] == watch_seq && !write_replay[port]
        && list_done[owner] == list_len[owner] - 1 && !wr_prim[port]) begin
      watch_write_edge = cycle;
      watch_addr = address;
      watch_new = data;
      watch_old = vtx_ring[address];
      watch_old_tag = vtx_tag[address];
    end
    if (wr_prim[port]) begin
      if (address[10:8] != 3'd0)
        error_flags[3] = 1'b1;
      row = int'(address[7:0]);
      for (int k = 0; k < 4; k++) begin
        prim_ring[4*row + k] = data[32*k +: 32];
        prim_tag[4*row + k] = tag;
      end
    end else begin
      vtx_ring[address] = data;
      vtx_tag[address] = tag;
    end
    edge_write[port] = 1'b1;
    edge_addr[port] = address;
    edge_prim[port] = wr_prim[port];
    last_write_edge = cycle;
    port_write_edge[port] = cycle;
    if (rate_on[port]) begin
      if (rate_count[port] == 0)
        rate_first[port] = cycle;
      rate_last[port] = cycle;
      rate_count[port] = rate_count[port] + 1;
    end
    write_busy[port] = 1'b0;
    if (owner < 0) begin
      inject_write[port] = 1'b0;
    end else if (write_replay[port]) begin
      write_replay[port] = 1'b0;
    end else begin
      list_done[owner] = list_done[owner] + 1;
      if (list_done[owner] == list_len[owner]) begin
        wg_written[core_seq[owner] % RECORDS] = 1'b1;
        wg_written_edge[core_seq[owner] % RECORDS] = cycle;
        if (cpl_state[owner] == 0) begin
          cpl_state[owner] = 1;
          cpl_wait[owner] = pick(cpl_min, cpl_max);
        end
      end
    end
  endfunction

  function automatic void take_cpl(input int port);
    int owner;
    int desc;
    int seq;
    owner = cpl_owner[port];
    desc = int'(cpl_desc[6*port +: 6]);
    if (!cpl_busy[port])
      fail("bench: completion taken on an idle port");
    if (owner >= 0) begin
      seq = core_seq[owner];
      if (!desc_live[desc] || desc_seq[desc] != seq)
        fail($sformatf("bench: core %0d completes descriptor %0d that is not its workgroup %0d", owner, desc, seq));
      if (list_done[owner] != list_len[owner])
        fail($sformatf("bench: core %0d completes before its last write", owner));
    end
    take_completion(port, desc, int'(cpl_vcount[7*port +: 7]), int'(cpl_pcount[8*port +: 8]));
    if (owner >= 0 && owner == watch_core && core_seq[owner] == watch_seq)
      watch_cpl_edge = cycle;
    if (owner >= 0 && core_seq[owner] == drained_seq) begin
      drained_port = port;
      drained_edge = cycle;
      drained_gap = cycle - port_write_edge[port];
      drained_beats = 0;
    end

    // same-cycle completion cases
    if (owner >= 0 && edge_write[port] && write_owner[port] == owner) begin
      same_cycle_cases = same_cycle_cases + 1;
      for (int q = 0; q < 8; q++) begin
        if (q != port && edge_write[q] && edge_prim[q] == edge_prim[port]
            && (edge_prim[port] || edge_addr[q][2:0] == edge_addr[port][2:0])) begin
          contended_cases = contended_cases + 1;
          break;
        end
      end
    end
    cpl_busy[port] = 1'b0;
    if (owner < 0) begin
      inject_cpl[port] = 1'b0;
    end else begin
      slot_seq[owner][core_slot[owner]] = -1;
      slot_started[owner][core_slot[owner]] = 1'b0;
      core_seq[owner] = -1;
      cpl_state[owner] = 0;
      list_len[owner] = 0;
      list_next[owner] = 0;
      list_done[owner] = 0;
    end
  endfunction

  function automatic void take_task();
    logic [63:0] word = task_data;
    bit bad;
    bad = word[50:44] == 7'd0 || word[50:44] > 7'd64 || word[58:51] == 8'd0 || word[58:51] > 8'd128;
    task_word[task_count % TASK_LOG] = word;
    task_bad[task_count % TASK_LOG] = bad;
    task_count = task_count + 1;
    if (bad)
      error_flags[0] = 1'b1;
    if (!task_busy)
      fail("bench: task taken with none presented");
    task_busy = 1'b0;
    last_task_edge = cycle;
    if (window_on)
      window_tasks = window_tasks + 1;
  endfunction

  function automatic void check_quiet(input string when);
    if (task_ready)
      fail($sformatf("task_ready high %s", when));
    if (launch_valid)
      fail($sformatf("launch_valid high %s", when));
    if (wr_ready != 8'd0)
      fail($sformatf("wr_ready %b %s", wr_ready, when));
    if (cpl_ready != 8'd0)
      fail($sformatf("cpl_ready %b %s", cpl_ready, when));
    if (ras_vtx_valid)
      fail($sformatf("ras_vtx_valid high %s", when));
    if (ras_prim_valid)
      fail($sformatf("ras_prim_valid high %s", when));
  endfunction

  // raster idle checks
  function automatic void check_gaps();
    int r;
    int allow;
    if (!ras_prim_valid && prim_ready_run >= 3 && prim_seq < seq_next && wg_done[prim_seq % RECORDS]) begin
      r = prim_seq % RECORDS;
      if (prim_idx > 0) begin
        fail($sformatf("primitive stream idle inside workgroup %0d", prim_seq));
      end else if ((vtx_seq > prim_seq || (vtx_seq == prim_seq && vtx_idx > 0)) && prim_seq - 1 >= epoch_seq
                   && wg_pcount[(prim_seq - 1) % RECORDS] >= GAP_BEATS && wg_plast_edge[(prim_seq - 1) % RECORDS] == prim_last_beat_edge) begin
        allow = larger(prim_last_beat_edge + 1, larger(wg_cpl_edge[r] + 16, wg_written_edge[r] + 16));
        allow = larger(allow, (wg_vfirst_edge[r] >= 0 ? wg_vfirst_edge[r] : wg_vlast_edge[r]) + 6);
        if (cycle >= allow)
          fail($sformatf("primitive stream idle while workgroup %0d is done", prim_seq));
      end
    end
    if (!ras_vtx_valid && vtx_ready_run >= 3 && vtx_seq < seq_next && wg_done[vtx_seq % RECORDS]) begin
      r = vtx_seq % RECORDS;
      if (vtx_idx > 0) begin
        fail($sformatf("vertex stream idle inside workgroup %0d", vtx_seq));
      end else if ((vtx_seq < 2 || vtx_seq - 2 < prim_seq) && vtx_seq - 1 >= epoch_seq
                   && wg_vcount[(vtx_seq - 1) % RECORDS] >= GAP_BEATS && wg_vlast_edge[(vtx_seq - 1) % RECORDS] == vtx_last_beat_edge) begin
        allow = larger(vtx_last_beat_edge + 1, larger(wg_cpl_edge[r] + 16, wg_written_edge[r] + 16));
        if (vtx_seq >= 2 && vtx_seq - 2 >= epoch_seq)
          allow = larger(allow, wg_plast_edge[(vtx_seq - 2) % RECORDS] + 6);
        if (cycle >= allow)
          fail($sformatf("vertex stream idle while workgroup %0d is done", vtx_seq));
      end
    end
  endfunction

  // a reset pulse between two edges still acts at the next edge
  always @(negedge rst_n)
    reset_fell = 1'b1;

  // a completion is taken only at an edge that can take its last write too
  always @(posedge clk) begin : ready_rule
    if (cycle > 3)
      for (int p = 0; p < 8; p++)
        if (cpl_ready[p] && !wr_ready[p])
          fail($sformatf("cpl_ready[%0d] is high while wr_ready[%0d] is low", p, p));
  end

  // core clock monitor
  always @(posedge clk) begin : monitor
    cycle = cycle + 1;
    for (int p = 0; p < 8; p++)
      edge_write[p] = 1'b0;
    if (!rst_n || reset_fell) begin
      reset_fell = 1'b0;
      if (cycle > 3)
        check_quiet("at an edge inside the core reset");
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        clear_core_model();
      end
      core_release_edges = 0;
      hold_armed = 1'b0;
      vtx_ready_run = 0;
      prim_ready_run = 0;
    end else begin
      if (core_in_reset) begin
        // control set after reset
        epoch_edge = cycle;
        push_control(cycle, cycle);
      end
      core_in_reset = 1'b0;
      core_release_edges = core_release_edges + 1;
      // scan mode bypasses the synchronizer, so the ports open two edges early
      if (scan_mode && core_release_edges == 2) begin
        if (wr_ready != 8'hFF || cpl_ready != 8'hFF)
          fail($sformatf("wr_ready %b and cpl_ready %b at the second edge after a reset in scan mode", wr_ready, cpl_ready));
      end else if (core_release_edges <= 2 && cycle > 3) begin
        check_quiet("while the core reset is released");
      end

      // valid hold checks
      if (hold_armed && core_release_edges > 3) begin
        if (prev_launch_valid && !prev_launch_ready && (!launch_valid || launch_data != prev_launch_data))
          fail("launch_valid or launch_data changed before the transfer");
        if (prev_vtx_valid && !prev_vtx_ready
            && (!ras_vtx_valid || ras_vtx_data != prev_vtx_data || ras_vtx_pos != prev_vtx_pos || ras_vtx_last != prev_vtx_last))
          fail("raster vertex beat changed before the transfer");
        if (prev_prim_valid && !prev_prim_ready
            && (!ras_prim_valid || ras_prim_data != prev_prim_data || ras_prim_last != prev_prim_last))
          fail("raster primitive beat changed before the transfer");
      end

      // with no write of its port left, the holding register is free at the
      // second edge after the handshake and both readies are high at the third
      if (drained_edge >= 0 && cycle > drained_edge && cycle <= drained_edge + 3) begin
        if (ras_vtx_valid && ras_vtx_ready)
          drained_beats = drained_beats + 1;
        if (cpl_ready[drained_port] != (cycle == drained_edge + 3) || wr_ready[drained_port] != (cycle == drained_edge + 3))
          fail($sformatf("cpl_ready[%0d] %b and wr_ready[%0d] %b at edge %0d after a completion on a drained port",
                         drained_port, cpl_ready[drained_port], drained_port, wr_ready[drained_port], cycle - drained_edge));
      end

      vtx_ready_run = ras_vtx_ready ? vtx_ready_run + 1 : 0;
      prim_ready_run = ras_prim_ready ? prim_ready_run + 1 : 0;

      // the watched last write waiting beside its completion
      if (watch_core >= 0 && watch_write_edge < 0 && wr_valid[watch_core / 2] && cpl_valid[watch_core / 2]
          && cpl_busy[watch_core / 2] && cpl_owner[watch_core / 2] == watch_core && !wr_ready[watch_core / 2]) begin
        watch_stall = watch_stall + 1;
        if (ras_vtx_valid && ras_vtx_ready)
          watch_raster_beats = watch_raster_beats + 1;
      end

      if (ras_prim_valid && ras_prim_ready)
        take_prim_beat();
      if (ras_vtx_valid && ras_vtx_ready)
        take_vertex_beat();
      if (latency_pending && !ras_vtx_ready)
        latency_pending = 1'b0;
      for (int p = 0; p < 8; p++)
        if (wr_valid[p] && wr_ready[p])
          take_write(p);
      for (int p = 0; p < 8; p++)
        if (cpl_valid[p] && cpl_ready[p])
          take_cpl(p);
      advance_streams();

      if (burst_on && burst_first >= 0 && !launch_ready)
        fail("bench: launch_ready low inside a measured burst");
      if (launch_valid && launch_ready) begin
        take_launch();
        if (window_on)
          window_launches = window_launches + 1;
        if (burst_on) begin
          if (burst_first < 0)
            burst_first = cycle;
          burst_seen = burst_seen + 1;
          if (burst_seen == burst_expect)
            burst_on = 1'b0;
        end
      end else if (burst_on && burst_first >= 0) begin
        burst_idle = burst_idle + 1;
      end

      if (task_valid && task_ready)
        take_task();
      advance_streams();

      if (gap_check)
        check_gaps();
      hold_armed = 1'b1;
    end
    prev_launch_valid = launch_valid;
    prev_launch_ready = launch_ready;
    prev_launch_data = launch_data;
    prev_vtx_valid = ras_vtx_valid;
    prev_vtx_ready = ras_vtx_ready;
    prev_vtx_data = ras_vtx_data;
    prev_vtx_pos = ras_vtx_pos;
    prev_vtx_last = ras_vtx_last;
    prev_prim_valid = ras_prim_valid;
    prev_prim_ready = ras_prim_ready;
    prev_prim_data = ras_prim_data;
    prev_prim_last = ras_prim_last;
  end

  // APB clock monitor
  always @(posedge pclk) begin : apb_monitor
    apb_cycle = apb_cycle + 1;
    if (!presetn) begin
      if (apb_cycle > 2 && pready)
        fail("pready high at an edge inside the APB reset");
      apb_release_edges = 0;
    end else begin
      apb_release_edges = apb_release_edges + 1;
      if (apb_release_edges <= 2 && apb_cycle > 2 && pready)
        fail("pready high while the APB reset is released");
    end
  end

  // core model
  function automatic void start_workgroup(input int core, input int slot);
    int seq;
    int r;
    int vcount;
    int pcount;
    int written_v;
    int written_p;
    int rows;
    int n;
    int originals;
    int row0;
    int port;
    int bank0;
    int target;
    int j;
    logic [10:0] swap_addr;
    bit swap_prim;
    logic [127:0] swap_data;
    logic [10:0] sorted_addr [LIST_MAX];
    bit sorted_prim [LIST_MAX];
    logic [127:0] sorted_data [LIST_MAX];
    seq = slot_seq[core][slot];
    r = seq % RECORDS;
    port = core / 2;
    row0 = wg_pbase[r] / 4;
    if (override_valid[core]) begin
      vcount = override_vcount[core];
      pcount = override_pcount[core];
      override_valid[core] = 1'b0;
    end else if (full_counts) begin
      vcount = wg_maxv[r];
      pcount = wg_maxp[r];
    end else begin
      vcount = chance(8) ? 0 : pick(1, wg_maxv[r]);
      pcount = chance(8) ? 0 : pick(1, wg_maxp[r]);
    end
    written_v = smaller(vcount, wg_maxv[r]);
    written_p = smaller(pcount, wg_maxp[r]);
    rows = (written_p + 3) / 4;

    n = 0;
    for (int v = 0; v < written_v; v++) begin
      for (int h = 0; h < 2; h++) begin
        list_addr[core][n] = 11'((2 * ((wg_vbase[r] + v) % 1024)) + h);
        list_prim[core][n] = 1'b0;
        list_data[core][n] = random_word();
        n = n + 1;
      end
    end
    for (int q = 0; q < rows; q++) begin
      list_addr[core][n] = {chance(wraddr_error_percent) ? 3'(pick(1, 7)) : 3'd0, 8'((row0 + q) % 256)};
      list_prim[core][n] = 1'b1;
      list_data[core][n] = random_word();
      n = n + 1;
    end

    // same-port rewrites
    originals = n;
    if (rewrite_percent > 0) begin
      for (int i = 0; i < originals && n < LIST_MAX; i++) begin
        if (chance(rewrite_percent)) begin
          list_addr[core][n] = list_addr[core][i];
          list_prim[core][n] = list_prim[core][i];
          list_data[core][n] = random_word();
          n = n + 1;
        end
      end
    end

    if (order_mode == ORDER_SHUFFLE || order_mode == ORDER_FIRST_LAST) begin
      for (int i = n - 1; i > 0; i--) begin
        j = pick(0, i);
        swap_addr = list_addr[core][i];
        swap_prim = list_prim[core][i];
        swap_data = list_data[core][i];
        list_addr[core][i] = list_addr[core][j];
        list_prim[core][i] = list_prim[core][j];
        list_data[core][i] = list_data[core][j];
        list_addr[core][j] = swap_addr;
        list_prim[core][j] = swap_prim;
        list_data[core][j] = swap_data;
      end
    end

    // vertex step t goes to bank (t + port) mod 8, so ports never meet
    if (order_mode == ORDER_ROTATE && (2 * written_v) % 8 == 0) begin
      bank0 = (2 * wg_vbase[r]) % 8;
      for (int t = 0; t < 2 * written_v; t++)
        list_addr[core][t] = 11'((2 * wg_vbase[r] + 8 * (t / 8) + ((t % 8) + port - bank0 + 16) % 8) % 2048);
    end

    // words of one bank first, the rest in ascending order, or the other
    // way round on bank_last_core
    if (order_mode == ORDER_BANK_FIRST) begin
      j = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < n; i++) begin
          if ((!list_prim[core][i] && int'(list_addr[core][i][2:0]) == order_bank)
              == (pass == (core == bank_last_core ? 1 : 0))) begin
            sorted_addr[j] = list_addr[core][i];
            sorted_prim[j] = list_prim[core][i];
            sorted_data[j] = list_data[core][i];
            j = j + 1;
          end
        end
      end
      for (int i = 0; i < n; i++) begin
        list_addr[core][i] = sorted_addr[i];
        list_prim[core][i] = sorted_prim[i];
        list_data[core][i] = sorted_data[i];
      end
    end

    // first word read is written last
    if (order_mode == ORDER_FIRST_LAST && n > 0) begin
      target = -1;
      for (int i = 0; i < n; i++) begin
        if ((seq % 2 == 1 || written_v == 0) && rows > 0 && list_prim[core][i] && int'(list_addr[core][i][7:0]) == row0 % 256)
          target = i;
        if ((seq % 2 == 0 || rows == 0) && written_v > 0 && !list_prim[core][i]
            && int'(list_addr[core][i]) == (2 * wg_vbase[r] + 1) % 2048)
          target = i;
      end
      if (target >= 0) begin
        swap_addr = list_addr[core][n - 1];
        swap_prim = list_prim[core][n - 1];
        swap_data = list_data[core][n - 1];
        list_addr[core][n - 1] = list_addr[core][target];
        list_prim[core][n - 1] = list_prim[core][target];
        list_data[core][n - 1] = list_data[core][target];
        list_addr[core][target] = swap_addr;
        list_prim[core][target] = swap_prim;
        list_data[core][target] = swap_data;
      end
    end

    list_len[core] = n;
    list_next[core] = 0;
    list_done[core] = 0;
    report_vcount[core] = vcount;
    report_pcount[core] = pcount;
    core_seq[core] = seq;
    core_slot[core] = slot;
    with_last[core] = chance(cpl_with_last_percent);
    slot_started[core][slot] = 1'b1;
    cpl_state[core] = 0;
    if (n == 0) begin
      wg_written[r] = 1'b1;
      wg_written_edge[r] = cycle;
      cpl_state[core] = 1;
      cpl_wait[core] = pick(cpl_min, cpl_max);
    end
  endfunction

  function automatic bit completion_allowed(input int core, input int oldest);
    int seq = core_seq[core];
    if (seq < 0)
      return 1'b0;
    if (cpl_hold_all && !wg_cpl_release[seq % RECORDS])
      return 1'b0;
    if (cpl_order >= 1 && seq != oldest)
      return 1'b0;
    if (cpl_order == 2 && (vtx_seq < seq || prim_seq < seq
                           || cycle < larger(vtx_last_beat_edge, prim_last_beat_edge) + cpl_gap))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit write_allowed(input int core);
    int seq = core_seq[core];
    if (seq < 0 || list_next[core] >= list_len[core] || list_next[core] != list_done[core])
      return 1'b0;
    if (list_next[core] >= write_limit[core])
      return 1'b0;
    if (write_hold_all && !wg_write_release[seq % RECORDS])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void present_cpl(input int port, input int core);
    int r = core_seq[core] % RECORDS;
    cpl_busy[port] = 1'b1;
    cpl_owner[port] = core;
    cpl_state[core] = 3;
    cpl_desc[6*port +: 6] = 6'(wg_desc[r]);
    cpl_vcount[7*port +: 7] = 7'(report_vcount[core]);
    cpl_pcount[8*port +: 8] = 8'(report_pcount[core]);
  endfunction

  function automatic void present_write(input int port, input int core);
    int i = list_next[core];
    write_busy[port] = 1'b1;
    write_owner[port] = core;
    write_seq[port] = core_seq[core];
    write_replay[port] = 1'b0;
    wr_addr[11*port +: 11] = list_addr[core][i];
    wr_prim[port] = list_prim[core][i];
    wr_data[128*port +: 128] = list_data[core][i];
    list_next[core] = i + 1;
  endfunction

  // a core kept waiting rewrites words it has written, with the same data
  function automatic void present_replay(input int port, input int core);
    int i = replay_next[core] % list_done[core];
    write_busy[port] = 1'b1;
    write_owner[port] = core;
    write_seq[port] = core_seq[core];
    write_replay[port] = 1'b1;
    wr_addr[11*port +: 11] = list_addr[core][i];
    wr_prim[port] = list_prim[core][i];
    wr_data[128*port +: 128] = list_data[core][i];
    replay_next[core] = replay_next[core] + 1;
  endfunction

  function automatic void run_cores();
    int best;
    int oldest;
    int c;
    int chosen;
    int first;
    oldest = oldest_open();

    for (int core = 0; core < 16; core++) begin
      if (core_seq[core] < 0 && cpl_state[core] == 0) begin
        best = -1;
        for (int s = 0; s < 4; s++) begin
          if (slot_seq[core][s] >= 0 && !slot_started[core][s]) begin
            if (best < 0 || (pick_random ? chance(50) : slot_seq[core][s] < slot_seq[core][best]))
              best = s;
          end
        end
        if (best >= 0) begin
          if (start_wait[core] > 0) begin
            start_wait[core] = start_wait[core] - 1;
          end else begin
            start_workgroup(core, best);
            start_wait[core] = pick(start_min, start_max);
          end
        end
      end
      if (cpl_state[core] == 1) begin
        if (cpl_wait[core] > 0)
          cpl_wait[core] = cpl_wait[core] - 1;
        else
          cpl_state[core] = 2;
      end
    end

    for (int p = 0; p < 8; p++) begin
      if (!cpl_busy[p]) begin
        if (inject_cpl[p]) begin
          cpl_busy[p] = 1'b1;
          cpl_owner[p] = -1;
          cpl_desc[6*p +: 6] = inject_desc[p];
          cpl_vcount[7*p +: 7] = inject_vcount[p];
          cpl_pcount[8*p +: 8] = inject_pcount[p];
        end else begin
          for (int k = 0; k < 2; k++) begin
            c = 2 * p + (cpl_turn[p] + k) % 2;
            if (cpl_state[c] == 2 && completion_allowed(c, oldest)) begin
              present_cpl(p, c);
              cpl_turn[p] = (c % 2) ^ 1;
              break;
            end
          end
        end
      end

      if (!write_busy[p]) begin
        if (inject_write[p]) begin
          write_busy[p] = 1'b1;
          write_owner[p] = -1;
          write_seq[p] = -1;
          wr_addr[11*p +: 11] = inject_addr[p];
          wr_prim[p] = inject_prim[p];
          wr_data[128*p +: 128] = inject_data[p];
        end else if (!chance(write_gap_percent)) begin
          chosen = -1;
          first = pick_random ? pick(0, 1) : write_turn[p];
          for (int k = 0; k < 2 && chosen < 0; k++) begin
            c = 2 * p + (first + k) % 2;
            if (write_allowed(c)) begin
              if (with_last[c] && list_next[c] == list_len[c] - 1) begin
                // last write with its completion
                if (!cpl_busy[p] && (offer_together || (wr_ready[p] && cpl_ready[p])) && cpl_state[c] == 0
                    && completion_allowed(c, oldest)) begin
                  present_write(p, c);
                  present_cpl(p, c);
                  chosen = c;
                end else if (replay_waiting && rewrite_percent == 0 && list_done[c] > 0) begin
                  present_replay(p, c);
                  chosen = c;
                end
              end else begin
                present_write(p, c);
                chosen = c;
              end
            end
          end
          if (chosen >= 0)
            write_turn[p] = (chosen % 2) ^ 1;
        end
      end

      if (!write_busy[p]) begin
        wr_addr[11*p +: 11] = 11'(random32());
        wr_prim[p] = random32() % 2 == 1;
        wr_data[128*p +: 128] = random_word();
        if (idle_bad_rows) begin
          wr_addr[11*p + 8 +: 3] = 3'd7;
          wr_prim[p] = 1'b1;
        end
      end
      if (!cpl_busy[p]) begin
        cpl_desc[6*p +: 6] = 6'(random32());
        cpl_vcount[7*p +: 7] = 7'(random32());
        cpl_pcount[8*p +: 8] = 8'(random32());
      end
    end
  endfunction

  // core clock stimulus
  always @(negedge clk) begin : driver
    logic [7:0] write_valid;
    logic [7:0] complete_valid;
    if (!rst_n && !core_in_reset) begin
      // hold every input across the first reset edge
    end else if (!rst_n) begin
      task_valid <= 1'b0;
      wr_valid <= 8'd0;
      cpl_valid <= 8'd0;
      launch_ready <= chance(launch_ready_percent);
      ras_vtx_ready <= raster_low_in_reset ? 1'b0 : chance(vtx_ready_percent);
      ras_prim_ready <= raster_low_in_reset ? 1'b0 : chance(prim_ready_percent);
    end else begin
      if (!task_busy && task_queue.size() > 0 && !chance(task_gap_percent)) begin
        task_busy = 1'b1;
        task_held = task_queue.pop_front();
      end
      task_valid <= task_busy;
      task_data <= task_busy ? task_held : {random32(), random32()};
      launch_ready <= chance(launch_ready_percent);
      ras_vtx_ready <= chance(vtx_ready_percent);
      ras_prim_ready <= chance(prim_ready_percent);
      run_cores();
      for (int p = 0; p < 8; p++) begin
        write_valid[p] = write_busy[p];
        complete_valid[p] = cpl_busy[p];
      end
      wr_valid <= write_valid;
      cpl_valid <= complete_valid;
    end
  end

  // APB master
  function automatic bit mapped(input logic [11:0] address);
    return (address & 12'hFFC) <= REG_WAIT_COUNT;
  endfunction

  // access process
  initial begin : apb_master
    int waits;
    wait (clocks_ready);
    forever begin
      wait (apb_request);
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_address;
      pwdata = apb_request_write ? apb_request_value : random32();
      @(negedge pclk);
      penable = 1'b1;
      waits = 0;
      while (1) begin
        @(posedge pclk);
        if (pready)
          break;
        waits = waits + 1;
        if (presetn && apb_release_edges > 3)
          fail($sformatf("APB wait state at address %h outside reset", apb_request_address));
        if (waits > 100) begin
          fail($sformatf("APB access to %h never completed", apb_request_address));
          break;
        end
      end
      apb_result = prdata;
      apb_result_error = pslverr;
      apb_done_cycle = cycle;
      apb_done_time = $realtime;
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = random32() % 2 == 1;
      paddr = 12'(random32());
      pwdata = random32();
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_value = value;
    apb_request = 1'b1;
    wait (!apb_request);
    data = apb_result;
    error = apb_result_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    apb_access(1'b1, address, value, data, error);
    if (error != !mapped(address))
      fail($sformatf("APB write to %h answers pslverr %b", address, error));
    case (address & 12'hFFC)
      REG_CTRL: begin
        reg_ctrl = value[0];
        push_control(apb_done_cycle, apb_done_cycle + settle_cycles);
      end
      REG_CORE_ENABLE: begin
        reg_core_enable = value[15:0];
        push_control(apb_done_cycle, apb_done_cycle + settle_cycles);
      end
      REG_SLOT_LIMIT: begin
        reg_slot_limit = value[2:0];
        push_control(apb_done_cycle, apb_done_cycle + settle_cycles);
      end
      REG_ERROR_CLEAR: begin
        error_flags = error_flags & ~value[3:0];
        push_control(apb_done_cycle, apb_done_cycle + settle_cycles);
      end
      default: ;
    endcase
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error != !mapped(address))
      fail($sformatf("APB read of %h answers pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic snapshot();
    logic [31:0] data;
    real start;
    int polls;
    apb_write(REG_SNAPSHOT, 32'd1);
    start = apb_done_time;
    snapshot_sent_cycle = apb_done_cycle;
    polls = 0;
    while (1) begin
      apb_read(REG_SNAPSHOT, data);
      if (!data[0])
        break;
      if (!snapshot_may_wait && apb_done_time - start > snapshot_bound_ns) begin
        fail($sformatf("SNAPSHOT still pending %0.1f ns after the request, more than 4 pclk and 6 clk cycles",
                       apb_done_time - start));
        break;
      end
      polls = polls + 1;
      if (polls > 60) begin
        fail("SNAPSHOT never completed");
        break;
      end
    end
    snapshot_done_cycle = apb_done_cycle;
  endtask

  task automatic check_idle_registers();
    logic [31:0] data;
    snapshot();
    apb_expect(REG_STATUS, 32'h3, "STATUS at idle");
    apb_expect(REG_LAUNCH_COUNT, launch_total, "LAUNCH_COUNT at idle");
    apb_expect(REG_RETIRE_COUNT, retire_total, "RETIRE_COUNT at idle");
    apb_expect(REG_ERROR, {28'd0, error_flags}, "ERROR at idle");
    apb_read(REG_WAIT_COUNT, data);
    if (int'(data) < last_wait_count)
      fail("WAIT_COUNT went down");
    last_wait_count = int'(data);
    if (vtx_last_count != prim_last_count)
      fail($sformatf("the vertex stream marked %0d workgroups as last and the primitive stream %0d",
                     vtx_last_count, prim_last_count));
  endtask

  // sequencing helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_task(input int workgroups, input int maxv, input int maxp);
    task_queue.push_back({5'(random32()), 8'(maxp), 7'(maxv), 12'(workgroups - 1), random32()});
  endtask

  function automatic bit tasks_drained();
    int next = task_next;
    while (next < task_count && task_bad[next % TASK_LOG])
      next = next + 1;
    return task_queue.size() == 0 && !task_busy && next == task_count;
  endfunction

  function automatic bit cores_idle();
    for (int c = 0; c < 16; c++)
      if (core_seq[c] >= 0 || cpl_state[c] != 0)
        return 1'b0;
    for (int p = 0; p < 8; p++)
      if (write_busy[p] || cpl_busy[p] || inject_write[p] || inject_cpl[p])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void dump_state();
    $display("state: seq_next %0d head %0d vtx %0d/%0d prim %0d/%0d in_flight %0d free %0d/%0d tasks %0d/%0d queue %0d",
             seq_next, head_seq, vtx_seq, vtx_idx, prim_seq, prim_idx, in_flight, vtx_free, prim_free,
             task_next, task_count, task_queue.size());
    for (int c = 0; c < 16; c++)
      if (core_seq[c] >= 0 || cpl_state[c] != 0)
        $display("  core %0d workgroup %0d writes %0d/%0d/%0d completion state %0d",
                 c, core_seq[c], list_done[c], list_next[c], list_len[c], cpl_state[c]);
  endfunction

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (!(tasks_drained() && head_seq == seq_next && vtx_seq == seq_next && prim_seq == seq_next && cores_idle())) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail("timed out waiting for the block to drain");
        dump_state();
        break;
      end
    end
    wait_cycles(12);
  endtask

  task automatic wait_launched(input int target, input int limit);
    int waited = 0;
    while (seq_next < target) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for launch %0d", target - 1));
        dump_state();
        break;
      end
    end
  endtask

  task automatic wait_written(input int seq, input int limit);
    int waited = 0;
    while (!wg_written[seq % RECORDS]) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for the writes of workgroup %0d", seq));
        dump_state();
        break;
      end
    end
  endtask

  task automatic wait_done(input int seq, input int limit);
    int waited = 0;
    while (!wg_done[seq % RECORDS] || vtx_seq <= seq || prim_seq <= seq) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for workgroup %0d to stream", seq));
        dump_state();
        break;
      end
    end
  endtask

  task automatic release_all(input int first, input int last);
    for (int s = first; s <= last; s++) begin
      wg_cpl_release[s % RECORDS] = 1'b1;
      wg_write_release[s % RECORDS] = 1'b1;
    end
  endtask

  task automatic begin_burst(input int count);
    burst_expect = count;
    burst_seen = 0;
    burst_first = -1;
    burst_idle = 0;
    burst_on = 1'b1;
  endtask

  task automatic core_reset_pulse(input real fall_fraction, input int length);
    @(posedge clk);
    #(clk_period * fall_fraction);
    raster_waiting_at_reset = (ras_vtx_valid && !ras_vtx_ready) || (ras_prim_valid && !ras_prim_ready);
    transfer_open_at_reset = (wr_valid & wr_ready) != 8'd0 || (cpl_valid & cpl_ready) != 8'd0
                             || (task_valid && task_ready);
    rst_n = 1'b0;
    wait_cycles(length);
    @(posedge clk);
    #(clk_period * 0.1);
    rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  // falls and rises between two clock edges
  task automatic core_reset_short();
    @(negedge clk);
    #(clk_period * 0.2);
    rst_n = 1'b0;
    #(clk_period * 0.2);
    rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  // first-cycle accesses
  task automatic queue_first_cycle_accesses();
    for (int p = 0; p < 8; p++) begin
      inject_write[p] = 1'b1;
      inject_prim[p] = p % 2 == 1;
      inject_addr[p] = p % 2 == 1 ? 11'(255 - p) : 11'(2047 - p);
      inject_data[p] = random_word();
      inject_cpl[p] = 1'b1;
      inject_desc[p] = 6'(63 - p);
      inject_vcount[p] = 7'd0;
      inject_pcount[p] = 8'd0;
    end
  endtask

  function automatic int random_mask();
    logic [15:0] mask = 16'(random32());
    if (mask == 16'd0)
      mask = 16'h0001;
    return int'(mask);
  endfunction

  // runs
  task automatic run_workload();
    int first_seq;
    int drain;
    int vfirst;
    int pfirst;
    int vlast;
    int plast;
    int r0;
    int r1;
    start_min = 0;
    start_max = 2;
    cpl_min = 0;
    cpl_max = 3;
    for (int t = 0; t < 8; t++)
      push_task(pick(2, 4), pick(48, 64), pick(96, 128));
    wait_idle(12000);
    $display("workload: %0d workgroups, %0d vertex and %0d primitive beats, %0.3f primitive beats per cycle from the first to the last",
             seq_next, vtx_beats, prim_beats, real'(prim_beats) / real'(prim_last_beat_edge - first_prim_beat_edge + 1));
    check_idle_registers();

    // drain figure
    cpl_hold_all = 1'b1;
    first_seq = seq_next;
    push_task(2, 64, 126);
    wait_launched(first_seq + 2, 2000);
    wait_written(first_seq, 2000);
    wait_written(first_seq + 1, 2000);
    wait_cycles(20);
    wg_cpl_release[(first_seq + 1) % RECORDS] = 1'b1;
    wait_cycles(12);
    wg_cpl_release[first_seq % RECORDS] = 1'b1;
    wait_idle(2000);
    r0 = first_seq % RECORDS;
    r1 = (first_seq + 1) % RECORDS;
    vfirst = wg_vfirst_edge[r0];
    pfirst = wg_pfirst_edge[r0];
    vlast = wg_vlast_edge[r0];
    plast = wg_plast_edge[r0];
    drain = larger(vlast, plast) - smaller(vfirst, pfirst) + 1;
    $display("FIGURE drain_cycles %0d", drain);
    if (drain > DRAIN_BOUND)
      fail($sformatf("drain of a 64-vertex, 126-primitive workgroup takes %0d cycles", drain));
    if (wg_vlast_edge[r1] - vfirst + 1 != 128)
      fail($sformatf("vertex stream of two done workgroups takes %0d cycles for 128 beats", wg_vlast_edge[r1] - vfirst + 1));
    if (wg_plast_edge[r1] - pfirst + 1 != 252)
      fail($sformatf("primitive stream of two done workgroups takes %0d cycles for 252 beats", wg_plast_edge[r1] - pfirst + 1));
    cpl_hold_all = 1'b0;
    check_idle_registers();
  endtask

  task automatic run_latency();
    int sizes_v [10] = '{1, 64, 7, 33, 64, 16, 2, 50, 63, 5};
    int sizes_p [10] = '{1, 128, 9, 50, 4, 126, 128, 1, 127, 70};
    int first_seq;
    int expected = 0;
    cpl_hold_all = 1'b1;
    for (int i = 0; i < 10; i++) begin
      first_seq = seq_next;
      push_task(1, sizes_v[i], sizes_p[i]);
      wait_launched(first_seq + 1, 1000);
      wait_written(first_seq, 1000);
      wait_cycles(pick(30, 40));
      wg_cpl_release[first_seq % RECORDS] = 1'b1;
      wait_idle(1000);
      expected = expected + 1;
    end

    // younger workgroup done first
    for (int i = 0; i < 3; i++) begin
      first_seq = seq_next;
      push_task(2, pick(1, 64), pick(1, 128));
      wait_launched(first_seq + 2, 1000);
      wait_written(first_seq, 1000);
      wait_written(first_seq + 1, 1000);
      wait_cycles(30);
      wg_cpl_release[(first_seq + 1) % RECORDS] = 1'b1;
      wait_cycles(15);
      wg_cpl_release[first_seq % RECORDS] = 1'b1;
      wait_idle(1000);
      expected = expected + 1;
    end

    // last write in the completion's cycle, then one cycle ahead of it
    cpl_hold_all = 1'b0;
    latency_tail = 1'b1;
    for (int i = 0; i < 8; i++) begin
      cpl_with_last_percent = i < 4 ? 100 : 0;
      push_task(1, i % 2 == 0 ? 1 : pick(8, 64), pick(1, 128));
      wait_idle(1000);
      expected = expected + 1;
    end
    latency_tail = 1'b0;
    cpl_with_last_percent = 0;
    $display("latency: last write in the completion's cycle, %0d retirements of one vertex and %0d of several, worst %0d edges",
             tail_count[1][0], tail_count[1][1], tail_worst[1]);
    $display("latency: last write one cycle earlier, %0d retirements of one vertex and %0d of several, worst %0d edges",
             tail_count[0][0], tail_count[0][1], tail_worst[0]);
    for (int same = 0; same < 2; same++)
      for (int many = 0; many < 2; many++)
        if (tail_count[same][many] == 0)
          fail($sformatf("bench: no retirement measured with the last write %s and %s",
                         same == 1 ? "in the completion's cycle" : "one cycle earlier",
                         many == 1 ? "several vertices" : "one vertex"));

    $display("FIGURE retire_latency_cycles %0d", latency_max);
    if (latency_count < expected)
      fail($sformatf("only %0d of %0d retirements were measured", latency_count, expected));
    if (latency_max > LATENCY_BOUND)
      fail($sformatf("retirement latency %0d is above %0d", latency_max, LATENCY_BOUND));
    cpl_hold_all = 1'b0;
    check_idle_registers();
    run_drained_release();
  endtask

  // a younger workgroup completes while an older one of 64 vertices streams,
  // on a port that was the last to write every bank. a bank write register
  // wrongly left full would hold back the done bit at the edges at which
  // raster reads its pair, so the four rounds put the completion at each
  // phase of the stream's walk over the pairs.
  task automatic run_drained_release();
    int first_seq;
    int worst_beats = 4;
    apb_write(REG_CORE_ENABLE, 32'h5555);
    wait_cycles(settle_cycles);
    for (int offset = 0; offset < 4; offset++) begin
      cpl_hold_all = 1'b1;
      write_hold_all = 1'b1;
      first_seq = seq_next;
      push_task(1, 64, 128);
      push_task(1, 8, 8);
      wait_launched(first_seq + 2, 1000);
      wg_write_release[first_seq % RECORDS] = 1'b1;
      wait_written(first_seq, 1000);
      wg_write_release[(first_seq + 1) % RECORDS] = 1'b1;
      wait_written(first_seq + 1, 1000);
      wait_cycles(20);
      wg_cpl_release[first_seq % RECORDS] = 1'b1;
      while (wg_vfirst_edge[first_seq % RECORDS] < 0)
        @(negedge clk);
      wait_cycles(8 + offset);
      drained_seq = first_seq + 1;
      drained_edge = -1;
      wg_cpl_release[(first_seq + 1) % RECORDS] = 1'b1;
      wait_idle(1000);
      if (drained_edge < 0)
        fail($sformatf("bench: the completion of workgroup %0d was not seen", first_seq + 1));
      else if (drained_gap < 16 || wg_vlast_edge[first_seq % RECORDS] <= drained_edge + 3)
        fail($sformatf("bench: completion of workgroup %0d came %0d edges after its port's last write, with the stream over at edge %0d",
                       first_seq + 1, drained_gap, wg_vlast_edge[first_seq % RECORDS] - drained_edge));
      worst_beats = smaller(worst_beats, drained_beats);
      drained_seq = -1;
      drained_edge = -1;
      cpl_hold_all = 1'b0;
      write_hold_all = 1'b0;
    end
    $display("latency: four completions on drained ports freed their holding registers at the second edge, with at least %0d of 3 raster vertex beats alongside",
             worst_beats);
    if (worst_beats < 3)
      fail("bench: raster did not stream beside every completion on a drained port");
    apb_write(REG_CORE_ENABLE, 32'hFFFF);
    wait_cycles(settle_cycles);
    check_idle_registers();
  endtask

  task automatic run_capacity();
    int first_seq;
    int last_count;
    int quiet;
    int reserved;
    int stored;
    logic [31:0] data;

    // ring heads off zero
    push_task(3, 13, 9);
    wait_idle(1000);

    cpl_hold_all = 1'b1;
    first_seq = seq_next;
    push_task(20, 64, 1);
    quiet = 0;
    last_count = seq_next;
    while (quiet < 200) begin
      @(negedge clk);
      quiet = seq_next == last_count ? quiet + 1 : 0;
      last_count = seq_next;
    end
    reserved = 1024 - vtx_free;
    $display("FIGURE vertex_capacity_bytes %0d", reserved * 32);
    if (reserved * 32 < CAPACITY_GOAL)
      fail($sformatf("only %0d vertices could be reserved at once", reserved));
    snapshot();
    apb_read(REG_STATUS, data);
    if (data[0] || int'(data[12:6]) != seq_next - first_seq)
      fail($sformatf("STATUS %h with %0d workgroups in flight", data, seq_next - first_seq));
    cpl_hold_all = 1'b0;
    wait_idle(6000);
    check_idle_registers();

    // task store fill
    apb_write(REG_CTRL, 32'd0);
    wait_cycles(settle_cycles);
    stored = task_count;
    first_seq = seq_next;
    full_counts = 1'b0;
    for (int t = 0; t < 530; t++)
      push_task(1, 1, 1);
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk);
      quiet = cycle - last_task_edge > 1 ? quiet + 1 : 0;
    end
    stored = task_count - stored;
    $display("capacity: the task store took %0d tasks with launches stopped", stored);
    if (stored < 512 || stored > 516)
      fail($sformatf("task port took %0d tasks before it stopped", stored));
    if (seq_next != first_seq)
      fail("workgroups launched while CTRL.ENABLE was 0");
    snapshot();
    apb_expect(REG_STATUS, 32'h2, "STATUS with tasks queued and launches stopped");
    apb_write(REG_CTRL, 32'd1);
    wait_idle(8000);
    check_idle_registers();

    // all 64 slots in flight, from four descriptor offsets

    // completions come oldest first, because ports that complete together are
    // served round robin, which would delay the head past the latency bound
    cpl_order = 1;
    for (int round = 0; round < 4; round++) begin
      cpl_hold_all = 1'b1;
      first_seq = seq_next;
      push_task(64, 1, 1);
      quiet = 0;
      last_count = seq_next;
      while (quiet < 100) begin
        @(negedge clk);
        quiet = seq_next == last_count ? quiet + 1 : 0;
        last_count = seq_next;
      end
      if (seq_next - first_seq != 64)
        fail($sformatf("%0d of 64 workgroups launched with every slot free", seq_next - first_seq));
      if (round == 0) begin
        snapshot();
        apb_expect(REG_STATUS, {19'd0, 7'd64, 6'd2}, "STATUS with 64 workgroups in flight");
      end
      cpl_hold_all = 1'b0;
      wait_idle(4000);
      push_task(16, 1, 1);
      wait_idle(2000);
    end
    cpl_order = 0;
    check_idle_registers();
  endtask

  task automatic run_burst();
    int first_seq;
    int waits;
    int windows;
    int queued_idle;
    int retiring_idle;
    int window_worst;
    int retired;
    int sent_first;
    int done_first;
    int low;
    int high;
    logic [31:0] count_before;
    logic [31:0] count_after;

    // launch bubbles
    apb_write(REG_CTRL, 32'd0);
    wait_cycles(settle_cycles);
    cpl_hold_all = 1'b1;
    first_seq = seq_next;
    for (int t = 0; t < 4; t++)
      push_task(12, 16, 16);
    while (task_queue.size() > 0 || task_busy)
      @(negedge clk);
    wait_cycles(20);
    begin_burst(48);
    apb_write(REG_CTRL, 32'd1);
    while (burst_on)
      @(negedge clk);
    queued_idle = burst_idle;
    if (burst_idle > 0)
      fail($sformatf("%0d idle launch cycles inside a queued burst", burst_idle));
    cpl_hold_all = 1'b0;
    wait_idle(4000);
    check_idle_registers();

    // a burst of 24 while forty older workgroups retire, one every four cycles
    cpl_hold_all = 1'b1;
    first_seq = seq_next;
    push_task(40, 2, 2);
    wait_launched(first_seq + 40, 1000);
    apb_write(REG_CTRL, 32'd0);
    wait_cycles(settle_cycles);
    push_task(24, 2, 2);
    while (task_queue.size() > 0 || task_busy)
      @(negedge clk);
    wait_cycles(20);
    retired = retire_total;
    begin_burst(24);
    apb_write(REG_CTRL, 32'd1);
    fork
      while (burst_on)
        @(negedge clk);
      begin
        while (burst_first < 0)
          @(negedge clk);
        for (int s = first_seq; s < first_seq + 40 && burst_on; s++) begin
          wg_cpl_release[s % RECORDS] = 1'b1;
          wait_cycles(4);
        end
      end
    join
    retired = retire_total - retired;
    retiring_idle = burst_idle;
    $display("burst: %0d idle launch cycles in a burst of 24 with %0d retirements inside it", burst_idle, retired);
    if (retired < 3)
      fail($sformatf("bench: only %0d retirements inside the burst of 24", retired));
    if (burst_idle > 0)
      fail($sformatf("%0d idle launch cycles inside a queued burst while older workgroups retire", burst_idle));
    release_all(first_seq, first_seq + 63);
    cpl_hold_all = 1'b0;
    wait_idle(4000);
    check_idle_registers();

    // retirements inside bursts
    snapshot();
    apb_read(REG_WAIT_COUNT, count_before);
    waits = 0;
    windows = 0;
    window_worst = 0;
    latency_count = 0;
    for (int round = 0; round < 3; round++) begin
      cpl_hold_all = 1'b1;
      write_hold_all = 1'b1;
      first_seq = seq_next;
      begin_burst(8);
      push_task(8, 4, 4);
      while (burst_on)
        @(negedge clk);
      waits = waits + burst_idle;
      windows = windows + 1;
      window_worst = larger(window_worst, burst_idle);
      release_all(first_seq, first_seq + 7);
      for (int s = first_seq; s < first_seq + 8; s++)
        wg_cpl_release[s % RECORDS] = 1'b0;
      for (int s = first_seq; s < first_seq + 8; s++)
        wait_written(s, 1000);
      wait_cycles(10);
      begin_burst(48);
      push_task(48, 4, 4);
      while (burst_first < 0)
        @(negedge clk);
      cpl_order = 2;
      cpl_gap = 6;
      for (int s = first_seq; s < first_seq + 8; s++)
        wg_cpl_release[s % RECORDS] = 1'b1;
      while (burst_on)
        @(negedge clk);
      waits = waits + burst_idle;
      windows = windows + 1;
      window_worst = larger(window_worst, burst_idle);
      cpl_order = 0;
      cpl_hold_all = 1'b0;
      write_hold_all = 1'b0;
      wait_idle(4000);
    end
    snapshot();
    apb_read(REG_WAIT_COUNT, count_after);
    $display("burst: %0d launch waits seen at the port, WAIT_COUNT rose by %0d, %0d retirements measured inside bursts",
             waits, count_after - count_before, latency_count);
    if (int'(count_after - count_before) < waits || int'(count_after - count_before) > waits + windows)
      fail($sformatf("WAIT_COUNT rose by %0d for %0d launch waits", count_after - count_before, waits));
    if (waits > 0)
      fail($sformatf("%0d idle launch cycles in %0d bursts with retirements inside", waits, windows));
    if (latency_count == 0)
      fail("no retirement inside a burst was measured");
    check_idle_registers();

    $display("burst: worst idle launch cycles %0d queued, %0d with forty retiring, %0d with eight retiring",
             queued_idle, retiring_idle, window_worst);
    $display("FIGURE launch_bubbles %0d", larger(queued_idle, larger(retiring_idle, window_worst)));

    // WAIT_COUNT while a launch waits for ring space, counted between two
    // snapshots whose capture edges are known to within their APB accesses
    cpl_hold_all = 1'b1;
    first_seq = seq_next;
    push_task(17, 64, 4);
    wait_launched(first_seq + 16, 2000);
    wait_cycles(40);
    snapshot();
    sent_first = snapshot_sent_cycle;
    done_first = snapshot_done_cycle;
    apb_read(REG_WAIT_COUNT, count_before);
    wait_cycles(120);
    snapshot();
    apb_read(REG_WAIT_COUNT, count_after);
    low = snapshot_sent_cycle - done_first;
    high = snapshot_done_cycle - sent_first;
    $display("burst: WAIT_COUNT rose by %0d while a launch waited for ring space, expected %0d to %0d",
             count_after - count_before, low, high);
    if (seq_next != first_seq + 16)
      fail($sformatf("bench: %0d of 17 workgroups of 64 vertices launched with completions held", seq_next - first_seq));
    if (int'(count_after - count_before) < low || int'(count_after - count_before) > high)
      fail($sformatf("WAIT_COUNT rose by %0d while a launch waited for ring space, expected %0d to %0d",
                     count_after - count_before, low, high));
    cpl_hold_all = 1'b0;
    wait_idle(4000);
    check_idle_registers();

    // a launch in the cycle that retires the workgroup two ahead of it
    cpl_hold_all = 1'b1;
    for (int offset = 0; offset < 10; offset++) begin
      first_seq = seq_next;
      push_task(2, 1, 1);
      wait_launched(first_seq + 2, 500);
      wait_written(first_seq, 500);
      wait_written(first_seq + 1, 500);
      wait_cycles(4);
      wg_cpl_release[first_seq % RECORDS] = 1'b1;
      wait_cycles(offset);
      push_task(1, pick(1, 64), pick(1, 128));
      wait_launched(first_seq + 3, 500);
      release_all(first_seq + 1, first_seq + 2);
      wait_idle(1000);
    end
    cpl_hold_all = 1'b0;

    // indices above 255
    full_counts = 1'b0;
    cpl_max = 2;
    push_task(300, 1, 1);
    wait_idle(4000);
    check_idle_registers();
  endtask

  task automatic run_conflict();
    int first_seq;
    bit all_started;
    int slot;
    int stream_core;
    int watched;
    int waited;
    apb_write(REG_CORE_ENABLE, 32'h5555);
    wait_cycles(settle_cycles);
    rewrite_percent = 15;
    for (int round = 0; round < 4; round++) begin
      order_mode = round == 1 ? ORDER_SHUFFLE : ORDER_ASCENDING;
      vtx_ready_percent = round == 3 ? 60 : 100;
      prim_ready_percent = round == 3 ? 70 : 100;
      write_hold_all = 1'b1;
      cpl_hold_all = 1'b1;
      first_seq = seq_next;
      push_task(1, 64, 126);
      if (round == 2)
        push_task(7, 8, 128);
      else
        push_task(7, 64, 128);
      wait_launched(first_seq + 8, 2000);
      wg_write_release[first_seq % RECORDS] = 1'b1;
      wait_written(first_seq, 2000);
      wait_cycles(6);
      wg_cpl_release[first_seq % RECORDS] = 1'b1;
      while (wg_vfirst_edge[first_seq % RECORDS] < 0 && wg_pfirst_edge[first_seq % RECORDS] < 0)
        @(negedge clk);
      release_all(first_seq + 1, first_seq + 7);
      wait_idle(4000);
      write_hold_all = 1'b0;
      cpl_hold_all = 1'b0;
    end
    vtx_ready_percent = 100;
    prim_ready_percent = 100;

    // every port on one bank, then every port on the quad-row lanes
    rewrite_percent = 0;
    for (int bank = 0; bank < 9; bank++) begin
      order_mode = bank < 8 ? ORDER_BANK_FIRST : ORDER_ASCENDING;
      order_bank = bank;
      write_hold_all = 1'b1;
      cpl_hold_all = 1'b1;
      first_seq = seq_next;
      if (bank < 8)
        push_task(8, 64, 4);
      else
        push_task(8, 1, 128);
      wait_launched(first_seq + 8, 2000);
      all_started = 1'b0;
      while (!all_started) begin
        @(negedge clk);
        all_started = 1'b1;
        for (int s = first_seq; s < first_seq + 8; s++)
          if (core_seq[wg_core[s % RECORDS]] != s)
            all_started = 1'b0;
      end
      for (int s = first_seq; s < first_seq + 8; s++)
        wg_write_release[s % RECORDS] = 1'b1;
      wait_cycles(8);

      // round robin gives each of the eight ports one grant in eight
      for (int p = 0; p < 8; p++) begin
        rate_count[p] = 0;
        rate_on[p] = 1'b1;
      end
      wait_cycles(64);
      for (int p = 0; p < 8; p++) begin
        rate_on[p] = 1'b0;
        if (rate_count[p] < 5)
          fail($sformatf("port %0d took %0d writes in 64 cycles with every port on %s", p, rate_count[p],
                         bank < 8 ? $sformatf("bank %0d", bank) : "the quad-row lanes"));
      end
      release_all(first_seq, first_seq + 7);
      wait_idle(4000);
      write_hold_all = 1'b0;
      cpl_hold_all = 1'b0;
    end

    // core 0 offers its last write with its completion while port 0 is full
    // behind six ports on bank 2 and raster reading the same bank pair
    order_mode = ORDER_BANK_FIRST;
    order_bank = 2;
    bank_last_core = 0;
    cpl_with_last_percent = 100;
    offer_together = 1'b1;
    while (choose_core('0, 16'h5555, 4, 1'b1, pointer, slot) == 0) begin
      push_task(1, 1, 1);
      wait_idle(500);
    end
    write_hold_all = 1'b1;
    cpl_hold_all = 1'b1;
    first_seq = seq_next;
    push_task(1, 64, 126);
    push_task(8, 64, 4);
    wait_launched(first_seq + 9, 2000);
    stream_core = wg_core[first_seq % RECORDS];
    watched = -1;
    for (int s = first_seq + 1; s < first_seq + 9; s++)
      if (wg_core[s % RECORDS] == 0)
        watched = s;
    if (watched < 0) begin
      fail("bench: no workgroup of the conflict task went to core 0");
      watched = first_seq + 1;
    end
    while (core_seq[0] != watched)
      @(negedge clk);

    // core 0 stops six writes short, the others except raster's core wait
    for (int c = 0; c < 16; c++)
      write_limit[c] = c == 0 ? list_len[0] - 6 : c == stream_core ? LIST_MAX : 0;
    release_all(first_seq, first_seq + 8);
    for (int s = first_seq; s < first_seq + 9; s++)
      wg_cpl_release[s % RECORDS] = 1'b0;
    waited = 0;
    while (waited < 2000 && (list_done[0] < list_len[0] - 6 || list_done[stream_core] < list_len[stream_core] - 1)) begin
      @(negedge clk);
      waited = waited + 1;
    end
    wait_cycles(20);

    watch_core = 0;
    watch_seq = watched;
    watch_stall = 0;
    watch_write_edge = -1;
    watch_cpl_edge = -1;
    watch_read = 1'b0;
    watch_raster_beats = 0;
    for (int c = 0; c < 16; c++)
      write_limit[c] = LIST_MAX;
    wg_cpl_release[first_seq % RECORDS] = 1'b1;
    wg_cpl_release[watched % RECORDS] = 1'b1;
    waited = 0;
    while (waited < 2000 && !wg_done[watched % RECORDS]) begin
      @(negedge clk);
      waited = waited + 1;
    end
    release_all(first_seq, first_seq + 8);
    wait_idle(4000);
    $display("conflict: the last write of workgroup %0d waited %0d cycles with wr_ready low beside its completion, over %0d raster vertex beats",
             watched, watch_stall, watch_raster_beats);
    $display("conflict: that write was taken at edge %0d and its completion at edge %0d", watch_write_edge, watch_cpl_edge);
    if (watch_write_edge < 0 || watch_cpl_edge != watch_write_edge) begin
      fail($sformatf("completion of workgroup %0d taken at edge %0d, apart from its last write", watched, watch_cpl_edge));
    end else begin
      if (watch_stall < 2)
        fail($sformatf("bench: the last write of workgroup %0d waited only %0d cycles", watched, watch_stall));
      if (watch_raster_beats == 0)
        fail("bench: raster took no vertex beat while the last write waited");
      if (watch_old_tag < 0 || watch_old == watch_new)
        fail("bench: the word of the last write held no older data to tell apart");
      if (!watch_read)
        fail($sformatf("raster never read word %0d of workgroup %0d", watch_addr, watched));
    end
    watch_core = -1;
    watch_seq = -1;
    offer_together = 1'b0;
    bank_last_core = -1;
    cpl_with_last_percent = 0;
    write_hold_all = 1'b0;
    cpl_hold_all = 1'b0;

    order_mode = ORDER_SHUFFLE;
    apb_write(REG_CORE_ENABLE, 32'hFFFF);
    wait_cycles(settle_cycles);
    check_idle_registers();
  endtask

  task automatic run_order();
    // every port crowds the banks here, so done bits come late by design
    gap_check = 1'b0;
    cpl_with_last_percent = 100;
    replay_waiting = 1'b1;
    cpl_order = 2;
    cpl_gap = 0;
    order_mode = ORDER_FIRST_LAST;
    for (int t = 0; t < 6; t++) begin
      if (t % 3 == 2)
        push_task(8, pick(16, 32), pick(8, 24));
      else
        push_task(8, pick(2, 6), pick(24, 64));
    end
    wait_idle(8000);
    $display("order: %0d completions shared their cycle with the last write, %0d of them with a contending write",
             same_cycle_cases, contended_cases);
    if (same_cycle_cases < 40 || contended_cases < 8)
      fail("too few completions met their last write and a contending write");
    check_idle_registers();
  endtask

  task automatic run_pair();
    int first_seq;
    int latency;
    int worst = 0;
    int streaming_core;
    apb_write(REG_CORE_ENABLE, 32'h0003);
    wait_cycles(settle_cycles);
    for (int round = 0; round < 6; round++) begin
      write_hold_all = 1'b1;
      cpl_hold_all = 1'b1;
      first_seq = seq_next;
      push_task(1, pick(8, 24), pick(8, 24));
      push_task(1, 64, 128);
      wait_launched(first_seq + 2, 1000);
      wg_write_release[first_seq % RECORDS] = 1'b1;
      wait_written(first_seq, 1000);
      wait_cycles(10);
      wg_write_release[(first_seq + 1) % RECORDS] = 1'b1;
      streaming_core = wg_core[(first_seq + 1) % RECORDS];
      while (core_seq[streaming_core] != first_seq + 1 || list_done[streaming_core] < 30 + 4 * round)
        @(negedge clk);
      wg_cpl_release[first_seq % RECORDS] = 1'b1;
      wait_done(first_seq, 1000);
      latency = wg_vfirst_edge[first_seq % RECORDS] - wg_cpl_edge[first_seq % RECORDS];
      worst = larger(worst, latency);
      if (latency > PAIR_LATENCY_BOUND)
        fail($sformatf("retirement latency %0d with the partner core streaming writes", latency));
      wg_cpl_release[(first_seq + 1) % RECORDS] = 1'b1;
      wait_idle(2000);
      write_hold_all = 1'b0;
      cpl_hold_all = 1'b0;
    end
    $display("pair: worst retirement latency %0d edges while the partner core streamed writes", worst);
    apb_write(REG_CORE_ENABLE, 32'hFFFF);
    wait_cycles(settle_cycles);
    check_idle_registers();
  endtask

  task automatic run_rate();
    int first_seq;
    int core;
    bit all_done;
    apb_write(REG_CORE_ENABLE, 32'h5555);
    wait_cycles(settle_cycles);
    order_mode = ORDER_ROTATE;
    cpl_hold_all = 1'b1;
    write_hold_all = 1'b1;
    for (int c = 0; c < 16; c++)
      write_limit[c] = 128;
    first_seq = seq_next;
    push_task(8, 64, 128);
    wait_launched(first_seq + 8, 1000);
    all_done = 1'b0;
    while (!all_done) begin
      @(negedge clk);
      all_done = 1'b1;
      for (int s = first_seq; s < first_seq + 8; s++)
        if (core_seq[wg_core[s % RECORDS]] != s)
          all_done = 1'b0;
    end

    // vertex writes, one bank each
    for (int p = 0; p < 8; p++) begin
      rate_count[p] = 0;
      rate_on[p] = 1'b1;
    end
    release_all(first_seq, first_seq + 7);
    for (int s = first_seq; s < first_seq + 8; s++)
      wg_cpl_release[s % RECORDS] = 1'b0;
    all_done = 1'b0;
    while (!all_done) begin
      @(negedge clk);
      all_done = 1'b1;
      for (int c = 0; c < 16; c += 2)
        if (list_done[c] < 128)
          all_done = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      rate_on[p] = 1'b0;
      if (rate_count[p] != 128 || rate_last[p] - rate_first[p] + 1 != 128)
        fail($sformatf("port %0d took %0d vertex writes in %0d cycles", p, rate_count[p], rate_last[p] - rate_first[p] + 1));
    end

    // quad rows, one port at a time
    for (int s = first_seq; s < first_seq + 8; s++) begin
      core = wg_core[s % RECORDS];
      rate_count[core / 2] = 0;
      rate_on[core / 2] = 1'b1;
      write_limit[core] = LIST_MAX;
      wait_written(s, 500);
      rate_on[core / 2] = 1'b0;
      if (rate_count[core / 2] != 32 || rate_last[core / 2] - rate_first[core / 2] + 1 != 32)
        fail($sformatf("port %0d took %0d quad-row writes in %0d cycles", core / 2, rate_count[core / 2],
                       rate_last[core / 2] - rate_first[core / 2] + 1));
    end
    $display("rate: every port took one write per cycle to free banks");
    release_all(first_seq, first_seq + 7);
    wait_idle(3000);
    cpl_hold_all = 1'b0;
    order_mode = ORDER_SHUFFLE;
    apb_write(REG_CORE_ENABLE, 32'hFFFF);
    wait_cycles(settle_cycles);
    check_idle_registers();
  endtask

  task automatic run_errors();
    logic [31:0] data;
    bit error;
    int first_seq;
    int port;

    // reset values
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'h1, "CTRL");
    apb_expect(REG_CORE_ENABLE, 32'hFFFF, "CORE_ENABLE");
    apb_expect(REG_SLOT_LIMIT, 32'h4, "SLOT_LIMIT");
    apb_expect(REG_ERROR, 32'h0, "ERROR");
    apb_expect(REG_ERROR_CLEAR, 32'h0, "ERROR_CLEAR");
    apb_expect(REG_SNAPSHOT, 32'h0, "SNAPSHOT");
    apb_expect(REG_STATUS, 32'h0, "STATUS");
    apb_expect(REG_LAUNCH_COUNT, 32'h0, "LAUNCH_COUNT");
    apb_expect(REG_RETIRE_COUNT, 32'h0, "RETIRE_COUNT");
    apb_expect(REG_WAIT_COUNT, 32'h0, "WAIT_COUNT");

    // unmapped addresses and byte offsets
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h02C : i == 1 ? 12'h030 : i == 2 ? 12'h7FC : 12'hFFE;
      apb_access(1'b0, address, 32'd0, data, error);
      if (!error || data != 32'd0)
        fail($sformatf("read of unmapped %h answers %h with pslverr %b", address, data, error));
      apb_access(1'b1, address, 32'hFFFFFFFF, data, error);
      if (!error)
        fail($sformatf("write to unmapped %h answers pslverr 0", address));
    end
    apb_expect(12'h001, ID_VALUE, "ID at byte address 1");
    apb_expect(12'h003, ID_VALUE, "ID at byte address 3");
    apb_write(12'h00A, 32'hABCD5A5A);
    apb_expect(REG_CORE_ENABLE, 32'h00005A5A, "CORE_ENABLE written at byte address 0x00A");
    apb_write(REG_SLOT_LIMIT, 32'hFFFFFFF9);
    apb_expect(REG_SLOT_LIMIT, 32'h1, "SLOT_LIMIT bits 2:0");
    apb_write(REG_CTRL, 32'hFFFFFFFE);
    apb_expect(REG_CTRL, 32'h0, "CTRL bit 0");
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFFFFFF);
    apb_write(REG_LAUNCH_COUNT, 32'h1234);
    apb_write(REG_WAIT_COUNT, 32'h1234);
    apb_write(REG_ERROR, 32'hF);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_STATUS, 32'h0, "STATUS after a write");
    apb_expect(REG_LAUNCH_COUNT, 32'h0, "LAUNCH_COUNT after a write");
    apb_expect(REG_WAIT_COUNT, 32'h0, "WAIT_COUNT after a write");
    apb_expect(REG_ERROR, 32'h0, "ERROR after a write");
    apb_expect(REG_ERROR_CLEAR, 32'h0, "ERROR_CLEAR");
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_CORE_ENABLE, 32'hFFFF);
    apb_write(REG_SLOT_LIMIT, 32'h4);
    wait_cycles(settle_cycles);

    // snapshots behind control writes
    apb_write(REG_CORE_ENABLE, 32'hFFFF);
    snapshot();
    apb_write(REG_SLOT_LIMIT, 32'h4);
    apb_write(REG_CTRL, 32'h1);
    snapshot();
    wait_cycles(settle_cycles);

    // slot limits 7 and 0
    apb_write(REG_CORE_ENABLE, 32'h0001);
    apb_write(REG_SLOT_LIMIT, 32'h7);
    wait_cycles(settle_cycles);
    cpl_hold_all = 1'b1;
    first_seq = seq_next;
    push_task(6, 3, 3);
    wait_launched(first_seq + 4, 1000);
    wait_cycles(100);
    if (seq_next != first_seq + 4)
      fail($sformatf("%0d launches to one core with SLOT_LIMIT 7", seq_next - first_seq));
    snapshot();
    apb_expect(REG_STATUS, {19'd0, 7'd4, 6'd2}, "STATUS with four workgroups in flight");
    cpl_hold_all = 1'b0;
    wait_idle(1000);
    apb_write(REG_SLOT_LIMIT, 32'h0);
    wait_cycles(settle_cycles);
    first_seq = seq_next;
    push_task(2, 3, 3);
    wait_cycles(150);
    if (seq_next != first_seq)
      fail("launch with SLOT_LIMIT 0");
    apb_write(REG_SLOT_LIMIT, 32'h2);
    wait_idle(1000);
    apb_write(REG_CORE_ENABLE, 32'hFFFF);
    apb_write(REG_SLOT_LIMIT, 32'h4);
    wait_cycles(settle_cycles);
    check_idle_registers();

    // TASK_FIELD
    push_task(2, 5, 5);
    push_task(1, 0, 5);
    push_task(3, 6, 6);
    push_task(1, 65, 5);
    push_task(1, 5, 0);
    push_task(1, 5, 129);
    push_task(1, 127, 255);
    push_task(2, 64, 128);
    wait_idle(2000);
    if (error_flags != 4'b0001)
      fail("bench: TASK_FIELD not expected");
    check_idle_registers();
    apb_write(REG_ERROR_CLEAR, 32'h1);
    wait_cycles(settle_cycles);
    check_idle_registers();

    // CPL_DESC, not in flight
    inject_cpl[3] = 1'b1;
    inject_desc[3] = 6'd17;
    inject_vcount[3] = 7'd1;
    inject_pcount[3] = 8'd1;
    wait_idle(500);
    error_flags[1] = 1'b1;
    check_idle_registers();
    apb_write(REG_ERROR_CLEAR, 32'h2);
    wait_cycles(settle_cycles);

    // CPL_DESC, wrong port
    cpl_hold_all = 1'b1;
    first_seq = seq_next;
    push_task(1, 8, 8);
    wait_launched(first_seq + 1, 500);
    wait_written(first_seq, 500);
    wait_cycles(10);
    port = (wg_core[first_seq % RECORDS] / 2 + 3) % 8;
    inject_cpl[port] = 1'b1;
    inject_desc[port] = 6'(wg_desc[first_seq % RECORDS]);
    inject_vcount[port] = 7'd8;
    inject_pcount[port] = 8'd8;
    wait_cycles(60);
    if (wg_done[first_seq % RECORDS] || wg_vfirst_edge[first_seq % RECORDS] >= 0)
      fail("workgroup taken as complete after a completion on the wrong port");
    wg_cpl_release[first_seq % RECORDS] = 1'b1;
    wait_idle(500);
    cpl_hold_all = 1'b0;
    check_idle_registers();
    apb_write(REG_ERROR_CLEAR, 32'h2);
    wait_cycles(settle_cycles);

    // CPL_DESC, already complete
    cpl_hold_all = 1'b1;
    first_seq = seq_next;
    push_task(2, 8, 8);
    wait_launched(first_seq + 2, 500);
    wait_written(first_seq, 500);
    wait_written(first_seq + 1, 500);
    wg_cpl_release[(first_seq + 1) % RECORDS] = 1'b1;
    while (!wg_done[(first_seq + 1) % RECORDS])
      @(negedge clk);
    port = wg_core[(first_seq + 1) % RECORDS] / 2;
    inject_cpl[port] = 1'b1;
    inject_desc[port] = 6'(wg_desc[(first_seq + 1) % RECORDS]);
    inject_vcount[port] = 7'd2;
    inject_pcount[port] = 8'd2;
    wait_cycles(40);
    wg_cpl_release[first_seq % RECORDS] = 1'b1;
    wait_idle(500);
    cpl_hold_all = 1'b0;
    check_idle_registers();
    apb_write(REG_ERROR_CLEAR, 32'h2);
    wait_cycles(settle_cycles);

    // CPL_COUNT clamp
    for (int c = 0; c < 16; c++) begin
      override_valid[c] = 1'b1;
      override_vcount[c] = 13;
      override_pcount[c] = 15;
    end
    push_task(1, 10, 10);
    wait_idle(500);
    for (int c = 0; c < 16; c++) begin
      override_vcount[c] = 127;
      override_pcount[c] = 255;
    end
    push_task(1, 64, 128);
    wait_idle(1000);
    for (int c = 0; c < 16; c++)
      override_valid[c] = 1'b0;
    check_idle_registers();
    apb_write(REG_ERROR_CLEAR, 32'h4);
    wait_cycles(settle_cycles);

    // WR_ADDR
    wraddr_error_percent = 100;
    push_task(2, 4, 40);
    wait_idle(1000);
    wraddr_error_percent = 0;
    check_idle_registers();

    // all four flags
    push_task(1, 0, 1);
    inject_cpl[5] = 1'b1;
    inject_desc[5] = 6'((launch_total + 32) % 64);
    inject_vcount[5] = 7'd0;
    inject_pcount[5] = 8'd0;
    for (int c = 0; c < 16; c++) begin
      override_valid[c] = 1'b1;
      override_vcount[c] = 20;
      override_pcount[c] = 20;
    end
    wraddr_error_percent = 100;
    push_task(1, 12, 12);
    wait_idle(1000);
    wraddr_error_percent = 0;
    for (int c = 0; c < 16; c++)
      override_valid[c] = 1'b0;
    error_flags[1] = 1'b1;
    check_idle_registers();
    if (error_flags != 4'hF)
      fail("bench: the four error flags were not all raised");
    apb_write(REG_ERROR_CLEAR, 32'h5);
    wait_cycles(settle_cycles);
    check_idle_registers();
    apb_write(REG_ERROR_CLEAR, 32'hA);
    wait_cycles(settle_cycles);
    check_idle_registers();
  endtask

  // every descriptor and slot, or the whole of both rings, reserved at once
  task automatic fill_block(input int workgroups, input int maxv, input int maxp, input string when);
    int first_seq;
    int last_count;
    int quiet;
    cpl_hold_all = 1'b1;
    cpl_order = 1;
    first_seq = seq_next;
    push_task(workgroups, maxv, maxp);
    quiet = 0;
    last_count = seq_next;
    while (quiet < 100) begin
      @(negedge clk);
      quiet = seq_next == last_count ? quiet + 1 : 0;
      last_count = seq_next;
    end
    if (seq_next - first_seq != workgroups)
      fail($sformatf("%0d of %0d workgroups of %0d vertices and %0d primitives launched %s",
                     seq_next - first_seq, workgroups, maxv, maxp, when));
    cpl_hold_all = 1'b0;
    wait_idle(8000);
    cpl_order = 0;
  endtask

  task automatic run_cull();
    int counts_v [4] = '{32, 64, 0, 0};
    int counts_p [4] = '{0, 126, 5, 0};
    int maxima_v [4] = '{32, 64, 8, 8};
    int maxima_p [4] = '{8, 126, 8, 8};
    logic [3:0] flags [4] = '{4'h0, 4'h0, 4'h4, 4'h0};
    int first_seq;
    int seq;
    int waited;
    int vtx_before;
    int prim_before;
    int vtx_last_before;
    int prim_last_before;
    logic [31:0] data;

    // four workgroups in flight, each core reporting the counts below
    cpl_hold_all = 1'b1;
    first_seq = seq_next;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 16; c++) begin
        override_valid[c] = 1'b1;
        override_vcount[c] = counts_v[k];
        override_pcount[c] = counts_p[k];
      end
      push_task(1, maxima_v[k], maxima_p[k]);
      wait_launched(first_seq + k + 1, 500);
      while (core_seq[wg_core[(first_seq + k) % RECORDS]] != first_seq + k)
        @(negedge clk);
      for (int c = 0; c < 16; c++)
        override_valid[c] = 1'b0;
    end
    for (int k = 0; k < 4; k++)
      wait_written(first_seq + k, 1000);
    wait_cycles(20);

    // completed one at a time, in launch order
    vtx_before = vtx_beats;
    prim_before = prim_beats;
    vtx_last_before = vtx_last_count;
    prim_last_before = prim_last_count;
    for (int k = 0; k < 4; k++) begin
      seq = first_seq + k;
      wg_cpl_release[seq % RECORDS] = 1'b1;
      waited = 0;
      while (waited < 1000 && (head_seq <= seq || !cores_idle())) begin
        @(negedge clk);
        waited = waited + 1;
      end
      wait_cycles(30);
      snapshot();
      apb_read(REG_ERROR, data);
      $display("cull: after workgroup %s (%0d vertices, %0d primitives) the streams carried %0d vertex and %0d primitive beats, ERROR %h",
               k == 0 ? "A" : k == 1 ? "B" : k == 2 ? "C" : "D", counts_v[k], counts_p[k],
               vtx_beats - vtx_before, prim_beats - prim_before, data);
      if (data[3:0] != flags[k])
        fail($sformatf("ERROR reads %h after the completion of %0d vertices and %0d primitives, expected %h",
                       data, counts_v[k], counts_p[k], flags[k]));
      if (k == 2) begin
        apb_write(REG_ERROR_CLEAR, 32'h4);
        wait_cycles(settle_cycles);
      end
    end
    wait_idle(2000);
    if (vtx_beats - vtx_before != 64 || prim_beats - prim_before != 126)
      fail($sformatf("the four workgroups sent %0d vertex and %0d primitive beats, expected only the 64 and 126 of B",
                     vtx_beats - vtx_before, prim_beats - prim_before));
    if (vtx_last_count - vtx_last_before != 1 || prim_last_count - prim_last_before != 1)
      fail($sformatf("the four workgroups ended %0d times on the vertex stream and %0d times on the primitive stream, expected once each",
                     vtx_last_count - vtx_last_before, prim_last_count - prim_last_before));
    cpl_hold_all = 1'b0;
    check_idle_registers();

    // their ring space and descriptors are free again
    fill_block(16, 64, 64, "with both rings free");
    fill_block(64, 1, 1, "with every descriptor free");
    check_idle_registers();
  endtask

  // random tasks
  task automatic traffic(input int tasks);
    for (int t = 0; t < tasks; t++)
      push_task(pick(1, 4), pick(1, 64), pick(1, 128));
  endtask

  // task_ready back after a reset, with a task waiting at the port
  task automatic wait_task_ready(input real since, input string which);
    int waited = 0;
    while (!task_ready && waited < 1000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    $display("%s: task_ready rose %0.2f ns after the reset ended", test_name, $realtime - since);
    if (!task_ready)
      fail($sformatf("task_ready still low %0.1f ns after the %s reset ended", $realtime - since, which));
    else if ($realtime - since > reset_ready_bound_ns)
      fail($sformatf("task_ready rose %0.1f ns after the %s reset ended, more than %0.1f ns",
                     $realtime - since, which, reset_ready_bound_ns));
  endtask

  // launches from first_seq on, handed over after the given edge, follow one control set
  function automatic void check_launch_set(input int first_seq, input int after, input logic [15:0] enable,
                                           input int limit, input string when);
    int checked = 0;
    int r;
    for (int s = first_seq; s < seq_next; s++) begin
      r = s % RECORDS;
      if (wg_launch_edge[r] > after) begin
        checked = checked + 1;
        if (!enable[wg_core[r]] || wg_slot[r] >= limit)
          fail($sformatf("workgroup %0d launched %s to core %0d slot %0d, outside enables %h and slot limit %0d",
                         s, when, wg_core[r], wg_slot[r], enable, limit));
      end
    end
    $display("%s: %0d launches %s checked against enables %h and slot limit %0d", test_name, checked, when, enable, limit);
    if (checked < 8)
      fail($sformatf("bench: only %0d launches %s", checked, when));
  endfunction

  task automatic run_core_reset();
    logic [31:0] data;
    int polls;
    int first_seq;
    int backed_up;
    int beats;
    int first_beats;
    bit all_started;
    start_max = 6;
    cpl_max = 8;
    write_gap_percent = 10;

    // 5 ns reset between two pclk edges, in mid-traffic with full counts,
    // and with enables that exclude core 0 so that the reset values would show
    apb_write(REG_CORE_ENABLE, 32'hF0F0);
    apb_write(REG_SLOT_LIMIT, 32'h2);
    wait_cycles(settle_cycles);
    traffic(12);
    beats = vtx_beats;
    while (vtx_beats < beats + 40)
      @(negedge clk);
    @(posedge pclk);
    #(pclk_period * 0.25);
    rst_n = 1'b0;
    #(5.0);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    queue_first_cycle_accesses();
    push_task(2, 8, 8);
    wait_task_ready(reset_release_time, "5 ns core");
    wait_cycles(100);
    for (int p = 0; p < 8; p++)
      if (inject_write[p] || inject_cpl[p])
        fail($sformatf("first-cycle access on port %0d was not taken after the 5 ns reset", p));
    traffic(8);
    wait_idle(8000);
    check_launch_set(epoch_seq, epoch_edge, 16'hF0F0, 2, "after the 5 ns core reset");
    check_idle_registers();
    apb_write(REG_CORE_ENABLE, 32'hFFFF);
    apb_write(REG_SLOT_LIMIT, 32'h4);
    wait_cycles(settle_cycles);
    fill_block(64, 1, 1, "after the 5 ns core reset");
    check_idle_registers();

    full_counts = 1'b0;
    first_beats = vtx_beats;

    // two control writes leave the toggle where it started
    apb_write(REG_CORE_ENABLE, 32'h3C3C);
    apb_write(REG_SLOT_LIMIT, 32'h3);
    wait_cycles(settle_cycles);
    traffic(12);
    while (vtx_beats < first_beats + 40)
      @(negedge clk);

    // raster held off before reset
    vtx_ready_percent = 0;
    prim_ready_percent = 0;
    wait_cycles(12);
    raster_low_in_reset = 1'b1;
    fork
      core_reset_pulse(0.3, 100);
      begin
        wait (!rst_n);
        wait_cycles(4);
        apb_write(REG_SNAPSHOT, 32'd1);
        apb_read(REG_SNAPSHOT, data);
        if (!data[0] || rst_n)
          fail("SNAPSHOT request not seen pending during the core reset");
        vtx_ready_percent = 100;
        prim_ready_percent = 100;
        queue_first_cycle_accesses();
        push_task(2, 8, 8);
      end
    join
    raster_low_in_reset = 1'b0;
    if (!raster_waiting_at_reset || !transfer_open_at_reset)
      fail($sformatf("bench: the core reset fell with raster waiting %b and a transfer open %b",
                     raster_waiting_at_reset, transfer_open_at_reset));

    // pending snapshot served
    polls = 0;
    data = 32'd1;
    while (data[0] && polls < 40) begin
      apb_read(REG_SNAPSHOT, data);
      polls = polls + 1;
    end
    if (data[0] || apb_done_time - reset_release_time > 12.0 * pclk_period + 16.0 * clk_period)
      fail($sformatf("snapshot requested in the core reset served %0.1f ns after it ended",
                     apb_done_time - reset_release_time));
    wait_cycles(100);
    for (int p = 0; p < 8; p++)
      if (inject_write[p] || inject_cpl[p])
        fail($sformatf("first-cycle access on port %0d was not taken", p));
    traffic(10);
    wait_idle(8000);
    check_idle_registers();

    // late reset with a control write
    traffic(10);
    while (vtx_beats < first_beats + 200)
      @(negedge clk);
    fork
      core_reset_pulse(0.8, 60);
      begin
        wait (!rst_n);
        wait_cycles(2);
        apb_write(REG_CORE_ENABLE, 32'h0FF0);
        queue_first_cycle_accesses();
        push_task(1, 4, 4);
      end
    join
    wait_cycles(100);
    for (int p = 0; p < 8; p++)
      if (inject_write[p] || inject_cpl[p])
        fail($sformatf("first-cycle access on port %0d was not taken", p));
    traffic(8);
    wait_idle(8000);
    check_idle_registers();

    // reset in scan mode
    traffic(6);
    beats = vtx_beats;
    while (vtx_beats < beats + 30)
      @(negedge clk);
    fork
      core_reset_pulse(0.5, 20);
      begin
        wait (!rst_n);
        wait_cycles(4);
        scan_mode = 1'b1;
      end
    join
    wait_cycles(6);
    scan_mode = 1'b0;
    traffic(6);
    wait_idle(8000);
    check_idle_registers();

    // reset pulse between two edges, with every port backed up on the lanes
    apb_write(REG_CORE_ENABLE, 32'h5555);
    wait_cycles(settle_cycles);
    full_counts = 1'b1;
    start_max = 0;
    write_gap_percent = 0;
    cpl_hold_all = 1'b1;
    write_hold_all = 1'b1;
    first_seq = seq_next;
    push_task(8, 1, 128);
    wait_launched(first_seq + 8, 1000);
    all_started = 1'b0;
    while (!all_started) begin
      @(negedge clk);
      all_started = 1'b1;
      for (int s = first_seq; s < first_seq + 8; s++)
        if (core_seq[wg_core[s % RECORDS]] != s)
          all_started = 1'b0;
    end
    for (int s = first_seq; s < first_seq + 8; s++)
      wg_write_release[s % RECORDS] = 1'b1;
    wait_cycles(40);

    // a buffer entry that outlives the reset would raise WR_ADDR
    idle_bad_rows = 1'b1;
    backed_up = 0;
    for (int p = 0; p < 8; p++)
      if (wr_valid[p] && !wr_ready[p])
        backed_up = backed_up + 1;
    if (backed_up < 6)
      fail($sformatf("bench: only %0d ports were backed up at the short reset", backed_up));
    core_reset_short();
    wait_cycles(4);
    idle_bad_rows = 1'b0;
    cpl_hold_all = 1'b0;
    write_hold_all = 1'b0;
    full_counts = 1'b0;
    start_max = 6;
    write_gap_percent = 10;
    traffic(6);
    wait_idle(8000);
    check_idle_registers();
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    int fall_cycle;
    int rise_cycle;
    int launches;
    int tasks;
    int beats;
    int first_beats;
    int first_seq;
    int write_cycle;
    real release_time;
    start_max = 4;
    cpl_max = 6;

    // presetn falls 50 ps before a clk edge in mid-traffic with full counts,
    // and the first pclk cycle after it carries a control write
    apb_write(REG_CORE_ENABLE, 32'h0FF0);
    wait_cycles(settle_cycles);
    traffic(12);
    beats = vtx_beats;
    while (vtx_beats < beats + 60)
      @(negedge clk);
    first_seq = seq_next;
    @(posedge clk);
    #(clk_period - 0.05);
    presetn = 1'b0;
    fall_cycle = cycle + 1;
    reg_ctrl = 1'b1;
    reg_core_enable = 16'hFFFF;
    reg_slot_limit = 3'd4;
    repeat (3) @(posedge pclk);
    if (task_ready)
      fail("task_ready high three pclk cycles into the APB reset");
    @(posedge pclk);
    #(1.0);
    presetn = 1'b1;
    rise_cycle = cycle;
    release_time = $realtime;
    push_control(fall_cycle, rise_cycle + settle_cycles + 4 * int'(pclk_period / clk_period));
    push_task(2, 8, 8);
    fork
      apb_write(REG_CORE_ENABLE, 32'h3C3C);
      wait_task_ready(release_time, "APB");
    join
    write_cycle = apb_done_cycle;
    apb_expect(REG_CORE_ENABLE, 32'h3C3C, "CORE_ENABLE written in the first cycle after the APB reset");
    apb_expect(REG_SLOT_LIMIT, 32'h4, "SLOT_LIMIT after the APB reset");
    traffic(10);
    wait_idle(8000);
    check_launch_set(first_seq, write_cycle + settle_cycles + 4, 16'h3C3C, 4, "after the APB reset and its first write");
    check_idle_registers();
    apb_write(REG_CORE_ENABLE, 32'hFFFF);
    wait_cycles(settle_cycles);
    fill_block(64, 1, 1, "after the APB reset");
    check_idle_registers();

    full_counts = 1'b0;
    first_beats = vtx_beats;
    apb_write(REG_CORE_ENABLE, 32'h00FF);
    apb_write(REG_CORE_ENABLE, 32'h0FF0);
    wait_cycles(settle_cycles);

    // sticky errors that the APB reset must leave in place
    push_task(1, 0, 4);
    wraddr_error_percent = 10;
    traffic(14);
    while (vtx_beats < first_beats + 60)
      @(negedge clk);
    wraddr_error_percent = 0;
    if ((error_flags & 4'b1011) != 4'b1001)
      fail($sformatf("bench: error flags %b before the APB reset, expected 1001 or 1101", error_flags));

    // APB reset in mid-traffic
    @(posedge pclk);
    #(pclk_period * 0.35);
    presetn = 1'b0;
    fall_cycle = cycle;
    reg_ctrl = 1'b1;
    reg_core_enable = 16'hFFFF;
    reg_slot_limit = 3'd4;
    repeat (3) @(posedge pclk);
    wait_cycles(8);
    window_launches = 0;
    window_tasks = 0;
    window_on = 1'b1;
    @(posedge pclk);
    #(1.0);
    presetn = 1'b1;
    rise_cycle = cycle;
    wait_cycles(2);
    window_on = 1'b0;
    launches = window_launches;
    tasks = window_tasks;
    push_control(fall_cycle, rise_cycle + settle_cycles + 4 * int'(pclk_period / clk_period));

    // first-cycle APB access
    apb_write(REG_CORE_ENABLE, 32'hF00F);
    if (launches > 3)
      fail($sformatf("%0d launches during the APB reset", launches));
    if (tasks > 0)
      fail("task taken during the APB reset");
    apb_expect(REG_CORE_ENABLE, 32'hF00F, "CORE_ENABLE after the APB reset");
    apb_expect(REG_CTRL, 32'h1, "CTRL after the APB reset");
    apb_expect(REG_SLOT_LIMIT, 32'h4, "SLOT_LIMIT after the APB reset");
    apb_expect(REG_ID, ID_VALUE, "ID after the APB reset");
    apb_expect(REG_ERROR, 32'h0, "ERROR after the APB reset");
    apb_expect(REG_SNAPSHOT, 32'h0, "SNAPSHOT after the APB reset");
    apb_expect(REG_STATUS, 32'h0, "STATUS after the APB reset");
    apb_expect(REG_LAUNCH_COUNT, 32'h0, "LAUNCH_COUNT after the APB reset");
    traffic(10);
    wait_idle(8000);
    check_idle_registers();

    // even count of control writes
    apb_write(REG_SLOT_LIMIT, 32'h2);
    wait_cycles(settle_cycles);
    traffic(12);
    while (vtx_beats < first_beats + 500)
      @(negedge clk);
    @(posedge pclk);
    #(pclk_period * 0.8);
    presetn = 1'b0;
    fall_cycle = cycle;
    reg_ctrl = 1'b1;
    reg_core_enable = 16'hFFFF;
    reg_slot_limit = 3'd4;
    repeat (2) @(posedge pclk);
    @(posedge pclk);
    #(0.5);
    presetn = 1'b1;
    rise_cycle = cycle;
    push_control(fall_cycle, rise_cycle + settle_cycles + 4 * int'(pclk_period / clk_period));
    apb_expect(REG_ID, ID_VALUE, "ID in the first cycle after the APB reset");
    traffic(12);
    wait_idle(8000);
    check_idle_registers();
  endtask

  task automatic run_random();
    logic [31:0] data;
    int op;
    int low;
    launch_ready_percent = 70;
    vtx_ready_percent = 75;
    prim_ready_percent = 65;
    task_gap_percent = 30;
    write_gap_percent = 20;
    start_max = 8;
    cpl_max = 10;
    full_counts = 1'b0;
    rewrite_percent = 5;
    cpl_with_last_percent = 40;
    pick_random = 1'b1;
    traffic(30);
    while (!tasks_drained() || head_seq != seq_next) begin
      wait_cycles(pick(40, 160));
      op = pick(0, 9);
      if (op < 3) begin
        apb_write(REG_CORE_ENABLE, random_mask());
      end else if (op < 5) begin
        apb_write(REG_SLOT_LIMIT, pick(1, 7));
      end else if (op < 7) begin
        low = launch_total;
        snapshot();
        apb_read(REG_LAUNCH_COUNT, data);
        if (int'(data) < low || int'(data) > launch_total + 3)
          fail($sformatf("LAUNCH_COUNT %0d outside %0d to %0d", data, low, launch_total + 3));
        apb_read(REG_RETIRE_COUNT, data);
        if (int'(data) > retire_total)
          fail($sformatf("RETIRE_COUNT %0d above %0d", data, retire_total));
      end else begin
        apb_expect(REG_ID, ID_VALUE, "ID");
      end
    end
    apb_write(REG_CORE_ENABLE, 32'hFFFF);
    apb_write(REG_SLOT_LIMIT, 32'h4);
    wait_idle(8000);
    launch_ready_percent = 100;
    vtx_ready_percent = 100;
    prim_ready_percent = 100;
    check_idle_registers();
  endtask

  // watchdog
  initial begin
    wait (clocks_ready);
    #(30000.0 * clk_period);
    fail("watchdog expired");
    dump_state();
    finish_run();
  end

  initial begin : sequencer
    int name_hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    pclk_period = 10.0;
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + int'(test_name[i]);
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'(name_hash);
    rng = {32'(seed) ^ 32'h9E3779B9, 32'(name_hash) | 32'd1};
    void'(random32());
    pclk_phase = 0.13 + 0.37 * real'(pick(0, 9));
    settle_cycles = int'((4.0 * pclk_period + 6.0 * clk_period) / clk_period) + 2;
    snapshot_bound_ns = 4.0 * pclk_period + 6.0 * clk_period + pclk_period;
    reset_ready_bound_ns = 16.0 * pclk_period + 16.0 * clk_period;
    init_state();
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    clocks_ready = 1'b1;

    // initial resets
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(16);
    if (chance(50)) begin
      @(posedge clk);
      #(clk_period * 0.2);
      rst_n = 1'b1;
      @(posedge pclk);
      #(pclk_period * 0.3);
      presetn = 1'b1;
    end else begin
      @(posedge pclk);
      #(pclk_period * 0.3);
      presetn = 1'b1;
      @(posedge clk);
      #(clk_period * 0.2);
      rst_n = 1'b1;
    end
    wait_cycles(4);

    started = 1'b1;
    if (!(test_name inside {"workload", "latency", "capacity", "burst", "conflict", "order", "pair", "rate",
                            "errors", "core_reset", "apb_reset", "random", "cull"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  function automatic void end_run();
    $display("%s: %0d workgroups launched, %0d vertex and %0d primitive beats checked in %0d cycles",
             test_name, seq_next, vtx_beats, prim_beats, cycle);
    finish_run();
  endfunction

  // one process per run keeps each generated routine small
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      run_latency();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "capacity") begin
      run_capacity();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "burst") begin
      run_burst();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "conflict") begin
      run_conflict();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "order") begin
      run_order();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "pair") begin
      run_pair();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "rate") begin
      run_rate();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      run_errors();
      // zero-count workgroups after the error cases, from a cleared ERROR
      apb_write(REG_ERROR_CLEAR, 32'hF);
      wait_cycles(settle_cycles);
      run_cull();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      run_random();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cull") begin
      run_cull();
      end_run();
    end
  end

endmodule
