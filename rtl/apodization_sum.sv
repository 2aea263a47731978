module apodization_sum (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   chain_run,
  input  logic                   line_first,
  input  logic [7:0][6:0]        bank_sum,
  output logic signed [9:0]      total
);

  logic              sum_clk;
  logic signed [9:0] total_next;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(chain_run),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // total of the bank partial sums
  always_comb begin
    total_next = '0;
    for (int b = 0; b < 8; b++) begin
      total_next = total_next + 10'(signed'(bank_sum[b]));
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
