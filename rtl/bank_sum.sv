module bank_sum (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              chain_run,
  input  logic              line_first,
  input  logic              enabled,
  input  logic [3:0]        stage_bit,
  input  logic [3:0]        stage_live,
  input  logic [3:0][3:0]   weight,
  output logic signed [6:0] sum
);

  logic              sum_clk;
  logic [3:0]        term_live;
  logic [3:0]        term_positive;
  logic signed [4:0] term [4];
  logic signed [6:0] sum_next;

  // A bank with no enabled channel is not clocked during the line. Its terms and
  // partial sum were cleared by the drain of the last line that it took part in,
  // or by reset, so it adds zero to the total.
  clock_gate u_sum_gate (
    .clk(clk),
    .enable(chain_run & enabled),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // the term register keeps the sign and the open flag, the weights are static during a line
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!term_live[k]) begin
        term[k] = '0;
      end else if (term_positive[k]) begin
        term[k] = signed'({1'b0, weight[k]});
      end else begin
        term[k] = -signed'({1'b0, weight[k]});
      end
    end
  end

  assign sum_next = 7'(term[0]) + 7'(term[1]) + 7'(term[2]) + 7'(term[3]);

  // stale terms of the last line are cleared at line start
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_live <= '0;
      term_positive <= '0;
      sum <= '0;
    end else begin
      term_live <= line_first ? '0 : stage_live;
      term_positive <= stage_bit;
      sum <= line_first ? '0 : sum_next;
    end
  end

endmodule
