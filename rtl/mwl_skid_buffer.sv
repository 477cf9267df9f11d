module mwl_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid_q,
  output logic [WIDTH-1:0] data_q,
  output logic [1:0]       count
);

  // entry 0 drives the port, entries 1 and 2 are the skid
  logic [WIDTH-1:0] entry [3];
  logic [2:0]       shift;
  logic [2:0]       load;
  logic [2:0]       entry_clk;
  logic [1:0]       count_q;
  logic [1:0]       push_index;
  logic             pop;

  assign pop = valid_q & ready;
  assign push_index = count_q - {1'b0, pop};

  for (genvar i = 0; i < 3; i++) begin : g_entry
    if (i < 2) begin : g_shift
      assign shift[i] = pop & (count_q > 2'(i + 1));
    end else begin : g_last
      assign shift[i] = 1'b0;
    end

    assign load[i] = shift[i] | (push & (push_index == 2'(i)));

    mwl_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    if (i < 2) begin : g_next
      logic [WIDTH-1:0] value;

      always_ff @(posedge entry_clk[i]) begin
        value <= shift[i] ? entry[i+1] : push_data;
      end

      assign entry[i] = value;
    end else begin : g_tail
      logic [WIDTH-1:0] value;

      always_ff @(posedge entry_clk[i]) begin
        value <= push_data;
      end

      assign entry[i] = value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      valid_q <= 1'b0;
    end else begin
      count_q <= push_index + {1'b0, push};
      valid_q <= (push_index != 2'd0) | push;
    end
  end

  assign data_q = entry[0];
  assign count = count_q;

endmodule
