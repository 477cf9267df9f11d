`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_LENGTH = 4096;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  vanth_mwl dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .task_valid(1'b0), .task_ready(), .task_data(64'd0),
    .launch_valid(), .launch_ready(1'b0), .launch_data(),
    .wr_valid(8'd0), .wr_ready(), .wr_prim(8'd0), .wr_addr(88'd0), .wr_data(1024'd0),
    .cpl_valid(8'd0), .cpl_ready(), .cpl_desc(48'd0), .cpl_vcount(56'd0), .cpl_pcount(64'd0),
    .ras_vtx_valid(), .ras_vtx_ready(1'b0), .ras_vtx_data(), .ras_vtx_pos(), .ras_vtx_last(),
    .ras_prim_valid(), .ras_prim_ready(1'b0), .ras_prim_data(), .ras_prim_last(),
    .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr(12'd0), .pwdata(32'd0),
    .prdata(), .pready(), .pslverr(),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // both clocks at the 10 ns shift period
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  integer length [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  reg [MAX_LENGTH+255:0] sent [0:CHAINS-1];
  reg [31:0] lfsr = 32'h1;
  integer cycle;
  integer chain;
  integer longest;
  integer failed;
  integer given;
  reg expected;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("no +length%0d given", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain] = given;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("chain %0d length %0d out of range", chain, length[chain]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // a pseudo-random stream goes into every chain and is compared one chain length later.
    // every SDFH stage inverts, so a chain of odd length returns the stream inverted.
    for (cycle = 0; cycle < longest + 200; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[chain][cycle] = lfsr[0];
        scan_in[chain] = lfsr[0];
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0)
        failed = failed + 1;
    end
    $display("FIGURE scan_chains_failed %0d", failed);
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
