module mwl_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // requesters above the last winner, kept as a mask
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] grant_masked;
  logic [WIDTH-1:0] grant_plain;
  logic [WIDTH-1:0] mask_next;
  logic             seen_masked;
  logic             seen_plain;
  logic             seen_grant;

  assign masked = request & priority_mask;

  // lowest set bit of each vector
  always_comb begin
    seen_masked = 1'b0;
    seen_plain = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      grant_masked[i] = masked[i] & !seen_masked;
      grant_plain[i] = request[i] & !seen_plain;
      seen_masked = seen_masked | masked[i];
      seen_plain = seen_plain | request[i];
    end
  end

  assign grant = seen_masked ? grant_masked : grant_plain;

  // next round starts above the winner
  always_comb begin
    seen_grant = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      mask_next[i] = seen_grant;
      seen_grant = seen_grant | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && seen_plain) begin
      priority_mask <= mask_next;
    end
  end

endmodule
