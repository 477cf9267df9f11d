module mwl_write_xbar
  import mwl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0][7:0]       vertex_request,
  input  logic [7:0][3:0]       lane_request,
  input  logic [7:0][10:0]      head_addr,
  input  logic [7:0][127:0]     head_data,
  input  logic [7:0]            urgent_next,
  input  logic                  vertex_read,
  input  logic [1:0]            vertex_read_pair,
  input  logic                  prim_read,
  input  logic [1:0]            prim_read_lane,
  output logic [7:0]            vertex_grant,
  output logic [7:0][3:0]       lane_grant,
  output logic [7:0]            bank_write_valid,
  output logic [7:0][7:0]       bank_write_row,
  output logic [7:0][127:0]     bank_write_data,
  output logic [3:0]            lane_write_valid,
  output logic [3:0][7:0]       lane_write_row,
  output logic [3:0][31:0]      lane_write_data,
  output logic [7:0]            port_waiting
);

  logic [7:0][7:0] bank_grant;
  logic [3:0][7:0] lane_grant_by_lane;
  logic [7:0][2:0] bank_source;
  logic [3:0][2:0] lane_source;
  logic [7:0][3:0] pair_holds;
  logic [7:0][3:0] lane_holds;

  // vertex word w goes to bank w mod 8, row w / 8
  for (genvar b = 0; b < NUM_VBANKS; b++) begin : g_bank
    logic [7:0]   request;
    logic [7:0]   grant_raw;
    logic         read_busy;
    logic         can_load;
    logic         load;
    logic         bank_clk;
    logic [127:0] data_mux;
    logic [7:0]   row_mux;
    logic [2:0]   source_mux;
    logic         valid;
    logic [127:0] data;
    logic [7:0]   row;
    logic [2:0]   source;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_request
      assign request[p] = vertex_request[p][b];
    end

    assign read_busy = vertex_read & (vertex_read_pair == 2'(b / 2));
    assign can_load = !valid | !read_busy;

    // ports holding a completion go first, so a workgroup is not kept waiting by other traffic
    mwl_rr_arbiter #(.WIDTH(NUM_PORTS)) u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (request),
      .urgent_next (urgent_next),
      .advance     (can_load),
      .grant       (grant_raw)
    );

    assign bank_grant[b] = can_load ? grant_raw : 8'd0;
    assign load = can_load & (|request);

    // the selects use the grant before the read gating, since a blocked bank does not load
    always_comb begin
      data_mux = '0;
      row_mux = '0;
      source_mux = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        data_mux = data_mux | ({128{grant_raw[p]}} & head_data[p]);
        row_mux = row_mux | ({8{grant_raw[p]}} & head_addr[p][10:3]);
        source_mux = source_mux | ({3{grant_raw[p]}} & 3'(p));
      end
    end

    // the register holds its word while raster reads the bank
    mwl_clock_gate u_gate (
      .clk       (clk),
      .enable    (load | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      data <= data_mux;
      row <= row_mux;
      source <= source_mux;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= load | (valid & read_busy);
      end
    end

    assign bank_write_data[b] = data;
    assign bank_write_row[b] = row;
    assign bank_source[b] = source;
    assign bank_write_valid[b] = valid;
  end

  // primitive quad row r goes to row r of every lane bank
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    logic [7:0]  request;
    logic [7:0]  grant_raw;
    logic        read_busy;
    logic        can_load;
    logic        load;
    logic        lane_clk;
    logic [31:0] data_mux;
    logic [7:0]  row_mux;
    logic [2:0]  source_mux;
    logic        valid;
    logic [31:0] data;
    logic [7:0]  row;
    logic [2:0]  source;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_request
      assign request[p] = lane_request[p][k];
    end

    assign read_busy = prim_read & (prim_read_lane == 2'(k));
    assign can_load = !valid | !read_busy;

    mwl_rr_arbiter #(.WIDTH(NUM_PORTS)) u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (request),
      .urgent_next (urgent_next),
      .advance     (can_load),
      .grant       (grant_raw)
    );

    assign lane_grant_by_lane[k] = can_load ? grant_raw : 8'd0;
    assign load = can_load & (|request);

    always_comb begin
      data_mux = '0;
      row_mux = '0;
      source_mux = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        data_mux = data_mux | ({32{grant_raw[p]}} & head_data[p][32*k +: 32]);
        row_mux = row_mux | ({8{grant_raw[p]}} & head_addr[p][7:0]);
        source_mux = source_mux | ({3{grant_raw[p]}} & 3'(p));
      end
    end

    mwl_clock_gate u_gate (
      .clk       (clk),
      .enable    (load | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= data_mux;
      row <= row_mux;
      source <= source_mux;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= load | (valid & read_busy);
      end
    end

    assign lane_write_data[k] = data;
    assign lane_write_row[k] = row;
    assign lane_source[k] = source;
    assign lane_write_valid[k] = valid;
  end

  // grants back to the ports
  always_comb begin
    vertex_grant = '0;
    lane_grant = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_VBANKS; b++) begin
        vertex_grant[p] = vertex_grant[p] | bank_grant[b][p];
      end
      for (int k = 0; k < NUM_LANES; k++) begin
        lane_grant[p][k] = lane_grant_by_lane[k][p];
      end
    end
  end

  // words that raster keeps from their macros at this edge. any other full
  // register writes its macro at this edge, so the done rule can count it as
  // written. the read request selects last, since it comes from the far side.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_VBANKS / 2; q++) begin
        pair_holds[p][q] = (bank_write_valid[2*q] & (bank_source[2*q] == 3'(p)))
                         | (bank_write_valid[2*q+1] & (bank_source[2*q+1] == 3'(p)));
      end
      for (int k = 0; k < NUM_LANES; k++) begin
        lane_holds[p][k] = lane_write_valid[k] & (lane_source[k] == 3'(p));
      end
      port_waiting[p] = (vertex_read & pair_holds[p][vertex_read_pair])
                      | (prim_read & lane_holds[p][prim_read_lane]);
    end
  end

endmodule
