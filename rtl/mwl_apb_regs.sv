module mwl_apb_regs
  import mwl_pkg::*;
(
  // apb domain
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata_q,
  output logic        pready_q,
  output logic        pslverr_q,

  // core domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        control_received,
  output logic        control_enable,
  output logic [15:0] core_enable,
  output logic [2:0]  slot_limit,
  input  logic [3:0]  error_set,
  input  logic        launch_taken,
  input  logic        retire,
  input  logic        wait_cycle,
  input  logic        idle,
  input  logic [6:0]  in_flight
);

  // apb side registers
  logic         reg_enable;
  logic [15:0]  reg_core_enable;
  logic [2:0]   reg_slot_limit;
  logic [3:0]   clear_pending;
  logic         dirty;
  logic         resend;
  logic         snapshot_pending;
  logic         snapshot_unsent;
  snapshot_t    snapshot_copy;
  logic         access;
  logic         write_access;
  logic [9:0]   word;
  logic         listed;
  logic [31:0]  read_value;
  logic         control_write;
  logic         clear_write;
  logic         snapshot_write;
  logic         control_clk;
  logic         transfer_clk;
  logic         copy_clk;

  // reset link, each end reports its own reset and echoes the other's
  logic         apb_down;
  logic         apb_echo;
  logic         apb_active;
  logic         core_down_p;
  logic         core_echo_p;
  logic         core_down;
  logic         core_echo;
  logic         core_active;
  logic         apb_down_c;
  logic         apb_echo_c;

  // control transfers, pclk to clk
  logic         request;
  logic         request_c;
  logic         ack;
  logic         ack_p;
  logic         send;
  logic         take;
  control_set_t transfer;

  // snapshots, requested from pclk and captured in clk
  logic         snap_request;
  logic         snap_request_c;
  logic         snap_ack;
  logic         snap_ack_p;
  logic         snap_in_flight;
  logic         snap_send;
  logic         snap_complete;
  logic         snap_take;
  snapshot_t    snapshot_core;

  // core side state
  logic [3:0]   error_flags;
  logic [3:0]   error_after;
  logic         launch_strobe;
  logic         retire_strobe;
  logic         wait_strobe;
  logic [31:0]  launch_count;
  logic [31:0]  retire_count;
  logic [31:0]  wait_count;

  // crossings
  mwl_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_c)
  );

  mwl_sync u_sync_snap_request (
    .clk (clk),
    .d   (snap_request),
    .q   (snap_request_c)
  );

  mwl_sync u_sync_apb_down (
    .clk (clk),
    .d   (apb_down),
    .q   (apb_down_c)
  );

  mwl_sync u_sync_apb_echo (
    .clk (clk),
    .d   (apb_echo),
    .q   (apb_echo_c)
  );

  mwl_sync u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_p)
  );

  mwl_sync u_sync_snap_ack (
    .clk (pclk),
    .d   (snap_ack),
    .q   (snap_ack_p)
  );

  mwl_sync u_sync_core_down (
    .clk (pclk),
    .d   (core_down),
    .q   (core_down_p)
  );

  mwl_sync u_sync_core_echo (
    .clk (pclk),
    .d   (core_echo),
    .q   (core_echo_p)
  );

  // apb access, no wait states
  assign word = paddr[11:2];
  assign listed = word <= REG_WAIT_COUNT;
  assign access = psel & penable & pready_q;
  assign write_access = access & pwrite & listed;
  assign control_write = write_access & ((word == REG_CTRL) | (word == REG_CORE_ENABLE) | (word == REG_SLOT_LIMIT));
  assign clear_write = write_access & (word == REG_ERROR_CLEAR);
  assign snapshot_write = write_access & (word == REG_SNAPSHOT) & pwdata[0] & !snapshot_pending;

  always_comb begin
    case (word)
      REG_ID: read_value = BLOCK_ID;
      REG_CTRL: read_value = {31'd0, reg_enable};
      REG_CORE_ENABLE: read_value = {16'd0, reg_core_enable};
      REG_SLOT_LIMIT: read_value = {29'd0, reg_slot_limit};
      REG_ERROR: read_value = {28'd0, snapshot_copy.error};
      REG_SNAPSHOT: read_value = {31'd0, snapshot_pending};
      REG_STATUS: read_value = {19'd0, snapshot_copy.in_flight, 4'd0, snapshot_copy.received, snapshot_copy.idle};
      REG_LAUNCH_COUNT: read_value = snapshot_copy.launch_count;
      REG_RETIRE_COUNT: read_value = snapshot_copy.retire_count;
      REG_WAIT_COUNT: read_value = snapshot_copy.wait_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      pready_q <= 1'b0;
      prdata_q <= 32'd0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= 1'b1;
      prdata_q <= (psel & !pwrite) ? read_value : 32'd0;
      pslverr_q <= psel & !listed;
    end
  end

  mwl_clock_gate u_control_gate (
    .clk       (pclk),
    .enable    (control_write | !prst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!prst_n) begin
      reg_enable <= 1'b1;
      reg_core_enable <= 16'hffff;
      reg_slot_limit <= 3'd4;
    end else begin
      if (word == REG_CTRL) begin
        reg_enable <= pwdata[0];
      end
      if (word == REG_CORE_ENABLE) begin
        reg_core_enable <= pwdata[15:0];
      end
      if (word == REG_SLOT_LIMIT) begin
        reg_slot_limit <= pwdata[2:0];
      end
    end
  end

  // apb end of the link
  assign apb_active = !apb_down & !core_down_p;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_down <= 1'b1;
      apb_echo <= 1'b0;
    end else begin
      apb_echo <= core_down_p;
      if (apb_down & core_echo_p & !ack_p & !request & !snap_ack_p & !snap_request) begin
        apb_down <= 1'b0;
      end
    end
  end

  // whole control set per transfer, sent again after either reset
  assign send = apb_active & (request == ack_p) & (resend | dirty);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      resend <= 1'b1;
      dirty <= 1'b0;
      clear_pending <= 4'd0;
    end else if (!apb_active) begin
      resend <= 1'b1;
      dirty <= dirty | control_write | clear_write;
      clear_pending <= clear_pending | ({4{clear_write}} & pwdata[3:0]);
    end else if (send) begin
      resend <= 1'b0;
      dirty <= control_write | clear_write;
      clear_pending <= {4{clear_write}} & pwdata[3:0];
    end else begin
      dirty <= dirty | control_write | clear_write;
      clear_pending <= clear_pending | ({4{clear_write}} & pwdata[3:0]);
    end
  end

  // the toggles only fall once the other end is known to be down
  always_ff @(posedge pclk) begin
    if (!apb_active) begin
      if (core_down_p | core_echo_p) begin
        request <= 1'b0;
        snap_request <= 1'b0;
      end
    end else begin
      if (send) begin
        request <= !request;
      end
      if (snap_send) begin
        snap_request <= !snap_request;
      end
    end
  end

  mwl_clock_gate u_transfer_gate (
    .clk       (pclk),
    .enable    (send | !prst_n),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer.enable <= reg_enable;
    transfer.core_enable <= reg_core_enable;
    transfer.slot_limit <= reg_slot_limit;
    transfer.error_clear <= clear_pending;
  end

  // a snapshot request never leaves with or ahead of an error clear, so the
  // snapshot always shows the clear
  assign snap_complete = apb_active & snap_in_flight & (snap_request == snap_ack_p);
  assign snap_send = apb_active & (!snap_in_flight | snap_complete) & (snap_request == snap_ack_p) &
                     (snapshot_unsent | snapshot_write) & !send & (clear_pending == 4'd0);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_unsent <= 1'b0;
      snap_in_flight <= 1'b0;
    end else if (!apb_active) begin
      snapshot_pending <= snapshot_pending | snapshot_write;
      snapshot_unsent <= snapshot_unsent | snap_in_flight | snapshot_write;
      snap_in_flight <= 1'b0;
    end else begin
      snapshot_pending <= (snapshot_pending & !snap_complete) | snapshot_write;
      snapshot_unsent <= (snapshot_unsent | snapshot_write) & !snap_send;
      snap_in_flight <= snap_send | (snap_in_flight & !snap_complete);
    end
  end

  mwl_clock_gate u_copy_gate (
    .clk       (pclk),
    .enable    (snap_complete | !prst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!prst_n) begin
      snapshot_copy <= '0;
    end else begin
      snapshot_copy <= snapshot_core;
    end
  end

  // core end of the link
  assign core_active = !core_down & !apb_down_c;
  assign take = core_active & (request_c != ack);
  assign snap_take = core_active & (snap_request_c != snap_ack);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_down <= 1'b1;
      core_echo <= 1'b0;
      control_received <= 1'b0;
    end else begin
      core_echo <= apb_down_c;
      if (core_down & apb_echo_c & !request_c & !ack & !snap_request_c & !snap_ack) begin
        core_down <= 1'b0;
      end
      if (!core_active) begin
        control_received <= 1'b0;
      end else if (take) begin
        control_received <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_active) begin
      if (apb_down_c | apb_echo_c) begin
        ack <= 1'b0;
        snap_ack <= 1'b0;
      end
    end else begin
      if (take) begin
        ack <= request_c;
      end
      if (snap_take) begin
        snap_ack <= snap_request_c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      core_enable <= 16'hffff;
      slot_limit <= 3'd4;
    end else if (take) begin
      control_enable <= transfer.enable;
      core_enable <= transfer.core_enable;
      slot_limit <= transfer.slot_limit;
    end
  end

  // sticky errors and counters
  // the count strobes are registered first because launch_taken comes almost
  // straight from the launch_ready pin
  assign error_after = (error_flags & ~({4{take}} & transfer.error_clear)) | error_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 4'd0;
      launch_strobe <= 1'b0;
      retire_strobe <= 1'b0;
      wait_strobe <= 1'b0;
      launch_count <= 32'd0;
      retire_count <= 32'd0;
      wait_count <= 32'd0;
    end else begin
      error_flags <= error_after;
      launch_strobe <= launch_taken;
      retire_strobe <= retire;
      wait_strobe <= wait_cycle;
      launch_count <= launch_count + {31'd0, launch_strobe};
      retire_count <= retire_count + {31'd0, retire_strobe};
      wait_count <= wait_count + {31'd0, wait_strobe};
    end
  end

  always_ff @(posedge clk) begin
    if (snap_take) begin
      snapshot_core.error <= error_after;
      snapshot_core.idle <= idle;
      snapshot_core.received <= control_received;
      snapshot_core.in_flight <= in_flight;
      snapshot_core.launch_count <= launch_count;
      snapshot_core.retire_count <= retire_count;
      snapshot_core.wait_count <= wait_count;
    end
  end

endmodule
