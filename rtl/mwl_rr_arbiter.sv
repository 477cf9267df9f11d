module mwl_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] urgent_next,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // requesters above the last winner, kept as a mask
  logic [WIDTH-1:0]            priority_mask;
  logic [WIDTH-1:0]            mask_next;
  logic [WIDTH-1:0]            mask_after;
  logic                        seen_grant;
  logic [WIDTH-1:0][WIDTH-1:0] ahead;

  // urgent requesters go first, then round robin within each group. the
  // order of every pair is registered a cycle early to keep the grant a few
  // gates deep ahead of the data selects that it drives.
  for (genvar i = 0; i < WIDTH; i++) begin : g_row
    for (genvar j = 0; j < WIDTH; j++) begin : g_pair
      if (i < j) begin : g_stored
        logic first;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            first <= 1'b1;
          end else begin
            first <= (urgent_next[i] & !urgent_next[j]) | ((urgent_next[i] ~^ urgent_next[j]) & (mask_after[i] | !mask_after[j]));
          end
        end

        assign ahead[i][j] = first;
        assign ahead[j][i] = !first;
      end else if (i == j) begin : g_self
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_grant
    logic [WIDTH-1:0] blocked_by;

    for (genvar j = 0; j < WIDTH; j++) begin : g_blocker
      assign blocked_by[j] = request[j] & ahead[j][i];
    end

    assign grant[i] = request[i] & !(|blocked_by);
  end

  // next round starts above the winner
  always_comb begin
    seen_grant = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      mask_next[i] = seen_grant;
      seen_grant = seen_grant | grant[i];
    end
  end

  assign mask_after = (advance && (|request)) ? mask_next : priority_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else begin
      priority_mask <= mask_after;
    end
  end

endmodule
