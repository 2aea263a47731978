module apodization_sum (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              chain_run,
  input  logic              line_first,
  input  logic [31:0]       stage_bit,
  input  logic [31:0]       stage_live,
  input  logic [31:0][3:0]  weight,
  output logic signed [9:0] total
);

  logic              sum_clk;
  logic [31:0]       term_live;
  logic [31:0]       term_positive;
  logic signed [4:0] term [32];
  logic signed [6:0] bank_sum [8];
  logic signed [6:0] bank_sum_next [8];
  logic signed [9:0] total_next;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(chain_run),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // the term register keeps the sign and the open flag, the weights are static during a line
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      if (!term_live[c]) begin
        term[c] = '0;
      end else if (term_positive[c]) begin
        term[c] = signed'({1'b0, weight[c]});
      end else begin
        term[c] = -signed'({1'b0, weight[c]});
      end
    end
  end

  // bank partial sums and total
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_sum_next[b] = 7'(term[4 * b]) + 7'(term[4 * b + 1]) + 7'(term[4 * b + 2]) + 7'(term[4 * b + 3]);
    end
    total_next = '0;
    for (int b = 0; b < 8; b++) begin
      total_next = total_next + 10'(bank_sum[b]);
    end
  end

  // stale terms of the last line are cleared at line start
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_live <= '0;
      term_positive <= '0;
      for (int b = 0; b < 8; b++) begin
        bank_sum[b] <= '0;
      end
      total <= '0;
    end else begin
      term_live <= line_first ? '0 : stage_live;
      term_positive <= stage_bit;
      for (int b = 0; b < 8; b++) begin
        bank_sum[b] <= line_first ? '0 : bank_sum_next[b];
      end
      total <= line_first ? '0 : total_next;
    end
  end

endmodule
