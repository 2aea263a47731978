module apodization_sum (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   chain_run,
  input  logic                   line_first,
  input  logic [7:0]             bank_enabled,
  input  logic [7:0][6:0]        bank_sum,
  output logic signed [9:0]      total
);

  logic              sum_clk;
  logic [3:0][7:0]   column_sum;
  logic signed [9:0] total_next;

  // column j adds bank 2j of the north row and bank 2j + 1 of the south row
  // A column with no enabled bank is not clocked during the line and holds the zero
  // that the drain of its last line or reset left, as its banks do.
  for (genvar j = 0; j < 4; j++) begin : g_column
    logic              column_clk;
    logic signed [7:0] sum;

    clock_gate u_column_gate (
      .clk(clk),
      .enable(chain_run & (bank_enabled[2 * j] | bank_enabled[2 * j + 1])),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else begin
        sum <= line_first ? '0 : 8'(signed'(bank_sum[2 * j])) + 8'(signed'(bank_sum[2 * j + 1]));
      end
    end

    assign column_sum[j] = sum;
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(chain_run),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // total of the column sums
  always_comb begin
    total_next = '0;
    for (int j = 0; j < 4; j++) begin
      total_next = total_next + 10'(signed'(column_sum[j]));
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= line_first ? '0 : total_next;
    end
  end

endmodule
