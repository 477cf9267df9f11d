module vanth_mwl
  import mwl_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          task_valid,
  output logic          task_ready,
  input  logic [63:0]   task_data,

  output logic          launch_valid,
  input  logic          launch_ready,
  output logic [95:0]   launch_data,

  input  logic [7:0]    wr_valid,
  output logic [7:0]    wr_ready,
  input  logic [7:0]    wr_prim,
  input  logic [87:0]   wr_addr,
  input  logic [1023:0] wr_data,

  input  logic [7:0]    cpl_valid,
  output logic [7:0]    cpl_ready,
  input  logic [47:0]   cpl_desc,
  input  logic [55:0]   cpl_vcount,
  input  logic [63:0]   cpl_pcount,

  output logic          ras_vtx_valid,
  input  logic          ras_vtx_ready,
  output logic [255:0]  ras_vtx_data,
  output logic [9:0]    ras_vtx_pos,
  output logic          ras_vtx_last,

  output logic          ras_prim_valid,
  input  logic          ras_prim_ready,
  output logic [47:0]   ras_prim_data,
  output logic          ras_prim_last,

  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  mwl_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  mwl_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_rst_n)
  );

  // control from the apb domain
  logic        control_received;
  logic        control_enable;
  logic [15:0] core_enable;
  logic [2:0]  slot_limit;

  // launch side
  logic        task_ready_q;
  logic        task_pop;
  logic        task_head_valid;
  task_word_t  task_head;
  logic        task_field_error;
  logic        intake_empty;
  logic        wg_valid;
  logic [31:0] wg_arg;
  logic [11:0] wg_index;
  logic [6:0]  wg_max_verts;
  logic [7:0]  wg_max_prims;
  logic [5:0]  wg_prim_rows;
  logic        fire;
  logic        stalled;
  logic [9:0]  vert_base;
  logic [7:0]  prim_row;
  logic [5:0]  alloc_desc;
  logic [6:0]  in_flight;
  logic        core_available;
  logic [3:0]  chosen_core;
  logic [1:0]  chosen_slot;
  logic        launch_room;
  logic        launch_valid_q;
  logic [95:0] launch_data_q;
  logic        launch_taken;
  logic        dispatch_empty;
  desc_word_t  alloc_word;

  // write side
  logic [7:0]            wr_ready_q;
  logic [7:0][7:0]       vertex_request;
  logic [7:0][3:0]       lane_request;
  logic [7:0][10:0]      head_addr;
  logic [7:0][127:0]     head_data;
  logic [7:0]            port_empty;
  logic [7:0]            port_room_next;
  logic [7:0]            addr_error;
  logic [7:0]            vertex_grant;
  logic [7:0][3:0]       lane_grant;
  logic [7:0]            bank_write_valid;
  logic [7:0][7:0]       bank_write_row;
  logic [7:0][127:0]     bank_write_data;
  logic [3:0]            lane_write_valid;
  logic [3:0][7:0]       lane_write_row;
  logic [3:0][31:0]      lane_write_data;
  logic [7:0]            port_waiting;
  logic [7:0][127:0]     vertex_rdata;
  logic [3:0][31:0]      prim_rdata;

  // completion and retirement
  logic [7:0]            cpl_ready_q;
  logic [7:0]            hold_next;
  logic [7:0]            drained;
  logic [63:0]           slot_release;
  logic [63:0]           done;
  logic [63:0][6:0]      vert_count;
  logic [63:0][7:0]      prim_count;
  logic                  head_finish;
  logic [6:0]            head_vcount;
  logic [7:0]            head_pcount;
  logic                  desc_error;
  logic [1:0]            info_valid;
  desc_entry_t           info [2];
  logic [5:0]            head_desc;
  logic [5:0]            next_desc;
  logic                  retire;
  logic [6:0]            retire_max_verts;
  logic [5:0]            retire_prim_rows;
  logic                  vertex_read;
  logic [1:0]            vertex_read_pair;
  logic [7:0]            vertex_read_row;
  logic [9:0]            vertex_read_pos;
  logic                  vertex_read_last;
  logic                  prim_read;
  logic [1:0]            prim_read_lane;
  logic [7:0]            prim_read_row;
  logic [9:0]            prim_read_base;
  logic [3:0]            prim_read_core;
  logic                  prim_read_last;
  logic                  count_error;
  logic                  retire_idle;
  logic                  vertex_credit;
  logic                  prim_credit;
  logic                  ras_vtx_valid_q;
  logic [255:0]          ras_vtx_data_q;
  logic [9:0]            ras_vtx_pos_q;
  logic                  ras_vtx_last_q;
  logic                  ras_prim_valid_q;
  logic [47:0]           ras_prim_data_q;
  logic                  ras_prim_last_q;
  logic                  raster_empty;
  logic                  idle_q;

  // apb registers
  logic [3:0]  error_set;
  logic [31:0] prdata_q;
  logic        pready_q;
  logic        pslverr_q;

  // task intake and expansion
  mwl_task_intake u_task_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .control_received (control_received),
    .task_valid       (task_valid),
    .task_data        (task_data),
    .task_ready_q     (task_ready_q),
    .pop              (task_pop),
    .head_valid       (task_head_valid),
    .head_task        (task_head),
    .field_error      (task_field_error),
    .empty            (intake_empty)
  );

  mwl_expander u_expander (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (task_head_valid),
    .head_task    (task_head),
    .pop          (task_pop),
    .fire         (fire),
    .wg_valid     (wg_valid),
    .wg_arg       (wg_arg),
    .wg_index     (wg_index),
    .wg_max_verts (wg_max_verts),
    .wg_max_prims (wg_max_prims),
    .wg_prim_rows (wg_prim_rows)
  );

  // reservation and launch
  mwl_allocator u_allocator (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .wg_valid         (wg_valid),
    .wg_max_verts     (wg_max_verts),
    .wg_prim_rows     (wg_prim_rows),
    .launch_allowed   (control_received & control_enable),
    .core_available   (core_available),
    .launch_room      (launch_room),
    .retire           (retire),
    .retire_max_verts (retire_max_verts),
    .retire_prim_rows (retire_prim_rows),
    .fire             (fire),
    .stalled          (stalled),
    .vert_base        (vert_base),
    .prim_row         (prim_row),
    .desc             (alloc_desc),
    .in_flight        (in_flight)
  );

  mwl_dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .core_enable    (core_enable),
    .slot_limit     (slot_limit),
    .fire           (fire),
    .wg_arg         (wg_arg),
    .wg_index       (wg_index),
    .wg_max_verts   (wg_max_verts),
    .wg_max_prims   (wg_max_prims),
    .desc           (alloc_desc),
    .vert_base      (vert_base),
    .prim_row       (prim_row),
    .slot_release   (slot_release),
    .core_available (core_available),
    .chosen_core    (chosen_core),
    .chosen_slot    (chosen_slot),
    .launch_room    (launch_room),
    .launch_ready   (launch_ready),
    .launch_valid_q (launch_valid_q),
    .launch_data_q  (launch_data_q),
    .launch_taken   (launch_taken),
    .empty          (dispatch_empty)
  );

  assign alloc_word.core = chosen_core;
  assign alloc_word.max_prims = wg_max_prims;
  assign alloc_word.max_verts = wg_max_verts;

  mwl_desc_table u_desc_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .fire        (fire),
    .alloc_desc  (alloc_desc),
    .alloc_word  (alloc_word),
    .in_flight   (in_flight),
    .head_desc   (head_desc),
    .next_desc   (next_desc),
    .retire      (retire),
    .info_valid  (info_valid),
    .info        (info)
  );

  // write ports
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    mwl_write_port u_write_port (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .wr_valid       (wr_valid[p]),
      .wr_prim        (wr_prim[p]),
      .wr_addr        (wr_addr[11*p +: 11]),
      .wr_data        (wr_data[128*p +: 128]),
      .wr_ready_q     (wr_ready_q[p]),
      .hold_next      (hold_next[p]),
      .vertex_grant   (vertex_grant[p]),
      .lane_grant     (lane_grant[p]),
      .vertex_request (vertex_request[p]),
      .lane_request   (lane_request[p]),
      .head_addr      (head_addr[p]),
      .head_data      (head_data[p]),
      .empty          (port_empty[p]),
      .room_next      (port_room_next[p]),
      .addr_error     (addr_error[p])
    );
  end

  mwl_write_xbar u_write_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .vertex_request   (vertex_request),
    .lane_request     (lane_request),
    .head_addr        (head_addr),
    .head_data        (head_data),
    .urgent_next      (hold_next),
    .vertex_read      (vertex_read),
    .vertex_read_pair (vertex_read_pair),
    .prim_read        (prim_read),
    .prim_read_lane   (prim_read_lane),
    .vertex_grant     (vertex_grant),
    .lane_grant       (lane_grant),
    .bank_write_valid (bank_write_valid),
    .bank_write_row   (bank_write_row),
    .bank_write_data  (bank_write_data),
    .lane_write_valid (lane_write_valid),
    .lane_write_row   (lane_write_row),
    .lane_write_data  (lane_write_data),
    .port_waiting     (port_waiting)
  );

  // ring banks
  for (genvar b = 0; b < NUM_VBANKS; b++) begin : g_vertex
    mwl_vertex_bank u_bank (
      .clk         (clk),
      .read        (vertex_read & (vertex_read_pair == 2'(b / 2))),
      .read_row    (vertex_read_row),
      .write_valid (bank_write_valid[b]),
      .write_row   (bank_write_row[b]),
      .write_data  (bank_write_data[b]),
      .read_data   (vertex_rdata[b])
    );
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_prim
    mwl_prim_bank u_bank (
      .clk         (clk),
      .read        (prim_read & (prim_read_lane == 2'(k))),
      .read_row    (prim_read_row),
      .write_valid (lane_write_valid[k]),
      .write_row   (lane_write_row[k]),
      .write_data  (lane_write_data[k]),
      .read_data   (prim_rdata[k])
    );
  end

  // completion
  assign drained = port_empty & ~port_waiting;

  mwl_completion u_completion (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cpl_valid      (cpl_valid),
    .cpl_desc       (cpl_desc),
    .cpl_vcount     (cpl_vcount),
    .cpl_pcount     (cpl_pcount),
    .cpl_ready_q    (cpl_ready_q),
    .hold_next      (hold_next),
    .drained        (drained),
    .port_room_next (port_room_next),
    .head_desc      (head_desc),
    .next_desc      (next_desc),
    .retire         (retire),
    .fire           (fire),
    .alloc_desc     (alloc_desc),
    .alloc_core     (chosen_core),
    .alloc_slot     (chosen_slot),
    .slot_release   (slot_release),
    .done           (done),
    .vert_count     (vert_count),
    .prim_count     (prim_count),
    .head_finish    (head_finish),
    .head_vcount    (head_vcount),
    .head_pcount    (head_pcount),
    .desc_error     (desc_error)
  );

  // retirement and raster output
  mwl_retire u_retire (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .info_valid       (info_valid),
    .info             (info),
    .done             (done),
    .vert_count       (vert_count),
    .prim_count       (prim_count),
    .head_finish      (head_finish),
    .head_vcount      (head_vcount),
    .head_pcount      (head_pcount),
    .vertex_credit    (vertex_credit),
    .prim_credit      (prim_credit),
    .head_desc        (head_desc),
    .next_desc        (next_desc),
    .retire           (retire),
    .retire_max_verts (retire_max_verts),
    .retire_prim_rows (retire_prim_rows),
    .vertex_read      (vertex_read),
    .vertex_read_pair (vertex_read_pair),
    .vertex_read_row  (vertex_read_row),
    .vertex_read_pos  (vertex_read_pos),
    .vertex_read_last (vertex_read_last),
    .prim_read        (prim_read),
    .prim_read_lane   (prim_read_lane),
    .prim_read_row    (prim_read_row),
    .prim_read_base   (prim_read_base),
    .prim_read_core   (prim_read_core),
    .prim_read_last   (prim_read_last),
    .count_error      (count_error),
    .idle             (retire_idle)
  );

  mwl_raster_out u_raster_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .vertex_read      (vertex_read),
    .vertex_read_pair (vertex_read_pair),
    .vertex_read_pos  (vertex_read_pos),
    .vertex_read_last (vertex_read_last),
    .prim_read        (prim_read),
    .prim_read_lane   (prim_read_lane),
    .prim_read_base   (prim_read_base),
    .prim_read_core   (prim_read_core),
    .prim_read_last   (prim_read_last),
    .vertex_rdata     (vertex_rdata),
    .prim_rdata       (prim_rdata),
    .vertex_credit    (vertex_credit),
    .prim_credit      (prim_credit),
    .ras_vtx_ready    (ras_vtx_ready),
    .ras_vtx_valid_q  (ras_vtx_valid_q),
    .ras_vtx_data_q   (ras_vtx_data_q),
    .ras_vtx_pos_q    (ras_vtx_pos_q),
    .ras_vtx_last_q   (ras_vtx_last_q),
    .ras_prim_ready   (ras_prim_ready),
    .ras_prim_valid_q (ras_prim_valid_q),
    .ras_prim_data_q  (ras_prim_data_q),
    .ras_prim_last_q  (ras_prim_last_q),
    .empty            (raster_empty)
  );

  // status for snapshots
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= intake_empty & !wg_valid & (in_flight == 7'd0) & dispatch_empty & retire_idle & raster_empty;
    end
  end

  assign error_set[ERR_TASK_FIELD] = task_field_error;
  assign error_set[ERR_CPL_DESC] = desc_error;
  assign error_set[ERR_CPL_COUNT] = count_error;
  assign error_set[ERR_WR_ADDR] = |addr_error;

  mwl_apb_regs u_apb_regs (
    .pclk             (pclk),
    .prst_n           (apb_rst_n),
    .scan_en          (scan_en),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata_q         (prdata_q),
    .pready_q         (pready_q),
    .pslverr_q        (pslverr_q),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .control_received (control_received),
    .control_enable   (control_enable),
    .core_enable      (core_enable),
    .slot_limit       (slot_limit),
    .error_set        (error_set),
    .launch_taken     (launch_taken),
    .retire           (retire),
    .wait_cycle       (stalled),
    .idle             (idle_q),
    .in_flight        (in_flight)
  );

  // outputs: every ready and valid is cut by the reset as soon as it asserts
  assign task_ready = task_ready_q & core_rst_n;
  assign launch_valid = launch_valid_q & core_rst_n;
  assign launch_data = launch_data_q;
  assign wr_ready = wr_ready_q & {8{core_rst_n}};
  assign cpl_ready = cpl_ready_q & {8{core_rst_n}};
  assign ras_vtx_valid = ras_vtx_valid_q & core_rst_n;
  assign ras_vtx_data = ras_vtx_data_q;
  assign ras_vtx_pos = ras_vtx_pos_q;
  assign ras_vtx_last = ras_vtx_last_q & ras_vtx_valid_q;
  assign ras_prim_valid = ras_prim_valid_q & core_rst_n;
  assign ras_prim_data = ras_prim_data_q;
  assign ras_prim_last = ras_prim_last_q & ras_prim_valid_q;
  assign prdata = prdata_q;
  assign pready = pready_q & apb_rst_n;
  assign pslverr = pslverr_q;

  // chains are stitched on the netlist
  assign scan_out = 8'd0;

endmodule
