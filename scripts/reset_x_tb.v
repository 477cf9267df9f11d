`timescale 1ns/1ps

module reset_x_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  reg task_valid = 1'b0;
  reg [63:0] task_data = 64'd0;
  reg launch_ready = 1'b0;
  reg [7:0] wr_valid = 8'd0;
  reg [7:0] wr_prim = 8'd0;
  reg [87:0] wr_addr = 88'd0;
  reg [1023:0] wr_data = 1024'd0;
  reg [7:0] cpl_valid = 8'd0;
  reg [47:0] cpl_desc = 48'd0;
  reg [55:0] cpl_vcount = 56'd0;
  reg [63:0] cpl_pcount = 64'd0;
  reg ras_vtx_ready = 1'b0;
  reg ras_prim_ready = 1'b0;
  reg psel = 1'b0;
  reg penable = 1'b0;
  reg pwrite = 1'b0;
  reg [11:0] paddr = 12'd0;
  reg [31:0] pwdata = 32'd0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;

  wire task_ready;
  wire launch_valid;
  wire [95:0] launch_data;
  wire [7:0] wr_ready;
  wire [7:0] cpl_ready;
  wire ras_vtx_valid;
  wire [255:0] ras_vtx_data;
  wire [9:0] ras_vtx_pos;
  wire ras_vtx_last;
  wire ras_prim_valid;
  wire [47:0] ras_prim_data;
  wire ras_prim_last;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [7:0] scan_out;

  vanth_mwl dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .task_valid(task_valid), .task_ready(task_ready), .task_data(task_data),
    .launch_valid(launch_valid), .launch_ready(launch_ready), .launch_data(launch_data),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_prim(wr_prim), .wr_addr(wr_addr), .wr_data(wr_data),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_desc(cpl_desc), .cpl_vcount(cpl_vcount),
    .cpl_pcount(cpl_pcount),
    .ras_vtx_valid(ras_vtx_valid), .ras_vtx_ready(ras_vtx_ready), .ras_vtx_data(ras_vtx_data),
    .ras_vtx_pos(ras_vtx_pos), .ras_vtx_last(ras_vtx_last),
    .ras_prim_valid(ras_prim_valid), .ras_prim_ready(ras_prim_ready), .ras_prim_data(ras_prim_data),
    .ras_prim_last(ras_prim_last),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;

  integer unknown_samples = 0;
  integer samples = 0;
  reg checking = 1'b0;
  reg unknown;

  task check(input [8*16-1:0] name, input [7:0] value);
    begin
      if (^value === 1'bx) begin
        unknown = 1'b1;
        if (unknown_samples < 10)
          $display("unknown control output at %0.3f ns: %0s = %b", $realtime, name, value);
      end
    end
  endtask

  // sampled midway between edges, once both resets have acted
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      unknown = 1'b0;
      check("task_ready", task_ready);
      check("launch_valid", launch_valid);
      check("wr_ready", wr_ready);
      check("cpl_ready", cpl_ready);
      check("ras_vtx_valid", ras_vtx_valid);
      check("ras_vtx_last", ras_vtx_last);
      check("ras_prim_valid", ras_prim_valid);
      check("ras_prim_last", ras_prim_last);
      check("pready", pready);
      check("pslverr", pslverr);
      if (unknown)
        unknown_samples = unknown_samples + 1;
    end
  end

  task apb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      psel <= 1'b1;
      pwrite <= write;
      paddr <= address;
      pwdata <= data;
      @(posedge pclk);
      penable <= 1'b1;
      @(posedge pclk);
      while (pready !== 1'b1) begin
        @(posedge pclk);
      end
      psel <= 1'b0;
      penable <= 1'b0;
      if (!write && ^prdata === 1'bx)
        $display("unknown read data at %0.3f ns from 0x%h", $realtime, address);
    end
  endtask

  initial begin
    #20000;
    $display("watchdog: the run did not end");
    $display("X CHECK FAIL");
    $finish;
  end

  initial begin
    repeat (2) @(posedge pclk);
    checking = 1'b1;
    repeat (6) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;

    // idle after reset, then the control registers and a snapshot
    repeat (20) @(posedge pclk);
    apb_access(1'b1, 12'h004, 32'h1);
    apb_access(1'b1, 12'h018, 32'h1);
    repeat (10) @(posedge pclk);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h01c, 32'h0);
    ras_vtx_ready <= 1'b1;
    ras_prim_ready <= 1'b1;
    launch_ready <= 1'b1;
    repeat (20) @(posedge pclk);

    // each reset alone
    rst_n <= 1'b0;
    repeat (4) @(posedge pclk);
    rst_n <= 1'b1;
    repeat (10) @(posedge pclk);
    presetn <= 1'b0;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    repeat (20) @(posedge pclk);

    $display("FIGURE x_samples %0d", samples);
    $display("FIGURE x_unknown_control_samples %0d", unknown_samples);
    if (samples > 0 && unknown_samples == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL");
    $finish;
  end

endmodule
