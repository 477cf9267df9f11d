module mwl_completion
  import mwl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       cpl_valid,
  input  logic [47:0]      cpl_desc,
  input  logic [55:0]      cpl_vcount,
  input  logic [63:0]      cpl_pcount,
  output logic [7:0]       cpl_ready_q,
  output logic [7:0]       hold_next,
  input  logic [7:0]       drained,
  input  logic [7:0]       port_room_next,
  input  logic [5:0]       head_desc,
  input  logic [5:0]       next_desc,
  input  logic             retire,
  input  logic             fire,
  input  logic [5:0]       alloc_desc,
  input  logic [3:0]       alloc_core,
  input  logic [1:0]       alloc_slot,
  output logic [63:0]      slot_release,
  output logic [63:0]      done,
  output logic [63:0][6:0] vert_count,
  output logic [63:0][7:0] prim_count,
  output logic             head_finish,
  output logic [6:0]       head_vcount,
  output logic [7:0]       head_pcount,
  output logic             desc_error
);

  // per descriptor state, open from launch until its completion is taken
  logic [63:0]      open;
  logic [63:0][3:0] desc_core;
  logic [63:0][1:0] desc_slot;

  // holding registers
  logic [7:0]       hold_valid;
  logic [7:0]       hold_fresh;
  logic [7:0]       hold_ok;
  logic [7:0][5:0]  hold_desc;
  logic [7:0][6:0]  hold_vcount;
  logic [7:0][7:0]  hold_pcount;
  logic [7:0]       accept;
  logic [7:0]       valid_now;
  logic [7:0]       match;
  logic [7:0]       reject;
  logic [7:0]       request;
  logic [7:0]       grant;

  // holding registers that carry the retirement head's completion
  logic [5:0]       head_desc_next;
  logic [7:0]       at_head;
  logic [7:0]       at_head_next;
  logic [7:0]       head_held;

  // completion bus, one done bit and count pair written per cycle
  logic             bus_valid;
  logic [5:0]       bus_desc;
  logic [6:0]       bus_vcount;
  logic [7:0]       bus_pcount;
  logic [63:0]      closing;

  // at_head equals hold_desc == head_desc, registered from the next values of
  // both so that the compares stay off the head descriptor's wide fan-out
  assign head_desc_next = retire ? next_desc : head_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_head <= '0;
    end else begin
      at_head <= at_head_next;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [3:0] lookup_core;
    logic [1:0] lookup_slot;

    assign accept[p] = cpl_valid[p] & cpl_ready_q[p];

    // checked in the first cycle, against the state at acceptance
    assign lookup_core = desc_core[hold_desc[p]];
    assign lookup_slot = desc_slot[hold_desc[p]];
    assign valid_now[p] = open[hold_desc[p]] & (lookup_core[3:1] == 3'(p));
    assign match[p] = hold_valid[p] & hold_fresh[p] & valid_now[p];
    assign reject[p] = hold_valid[p] & hold_fresh[p] & !valid_now[p];

    // done once no earlier write of this port is in its buffer or kept in a bank
    // register past this edge. requests wait for the registered descriptor
    // check, which keeps the lookup off the bus and the retirement bypass.
    assign request[p] = hold_valid[p] & !hold_fresh[p] & hold_ok[p] & drained[p];

    assign at_head_next[p] = (accept[p] ? cpl_desc[6*p +: 6] : hold_desc[p]) == head_desc_next;
    assign head_held[p] = hold_valid[p] & !hold_fresh[p] & hold_ok[p] & at_head[p];
    assign hold_next[p] = accept[p] | (hold_valid[p] & !(reject[p] | grant[p]));

    // the port serves cores 2p and 2p+1, so eight slots
    assign slot_release[8*p +: 8] = {7'd0, match[p]} << {lookup_core[0], lookup_slot};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[p] <= 1'b0;
        hold_fresh[p] <= 1'b0;
        hold_ok[p] <= 1'b0;
        cpl_ready_q[p] <= 1'b0;
      end else begin
        hold_valid[p] <= hold_next[p];
        hold_fresh[p] <= accept[p];
        hold_ok[p] <= hold_fresh[p] ? valid_now[p] : hold_ok[p];
        // ready only while the write buffer has room, so a last write offered
        // in the same cycle as its completion is always taken with it
        cpl_ready_q[p] <= !hold_next[p] & port_room_next[p];
      end
    end

    always_ff @(posedge clk) begin
      if (accept[p]) begin
        hold_desc[p] <= cpl_desc[6*p +: 6];
        hold_vcount[p] <= cpl_vcount[7*p +: 7];
        hold_pcount[p] <= cpl_pcount[8*p +: 8];
      end
    end
  end

  // the head's completion goes first, so it is granted whenever it asks
  mwl_rr_arbiter #(.WIDTH(NUM_PORTS)) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request),
    .urgent_next (at_head_next),
    .advance     (1'b1),
    .grant       (grant)
  );

  // retirement can start the head in the cycle that writes its done bit. the
  // request stands for the grant and the counts come from the checked holding
  // register, which keeps the bus arbiter and selects out of the bypass.
  assign head_finish = |(request & at_head);

  always_comb begin
    head_vcount = '0;
    head_pcount = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      head_vcount = head_vcount | ({7{head_held[p]}} & hold_vcount[p]);
      head_pcount = head_pcount | ({8{head_held[p]}} & hold_pcount[p]);
    end
  end

  always_comb begin
    bus_valid = |grant;
    bus_desc = '0;
    bus_vcount = '0;
    bus_pcount = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      bus_desc = bus_desc | ({6{grant[p]}} & hold_desc[p]);
      bus_vcount = bus_vcount | ({7{grant[p]}} & hold_vcount[p]);
      bus_pcount = bus_pcount | ({8{grant[p]}} & hold_pcount[p]);
    end
  end

  always_comb begin
    for (int d = 0; d < NUM_DESC; d++) begin
      closing[d] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        closing[d] = closing[d] | (match[p] & (hold_desc[p] == 6'(d)));
      end
    end
  end

  for (genvar d = 0; d < NUM_DESC; d++) begin : g_desc
    logic allocate;
    logic finish;

    assign allocate = fire & (alloc_desc == 6'(d));
    assign finish = bus_valid & (bus_desc == 6'(d));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open[d] <= 1'b0;
        done[d] <= 1'b0;
      end else if (allocate) begin
        open[d] <= 1'b1;
        done[d] <= 1'b0;
      end else begin
        open[d] <= open[d] & !closing[d];
        done[d] <= done[d] | finish;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        desc_core[d] <= alloc_core;
        desc_slot[d] <= alloc_slot;
      end
      if (finish) begin
        vert_count[d] <= bus_vcount;
        prim_count[d] <= bus_pcount;
      end
    end
  end

  assign desc_error = |reject;

endmodule
