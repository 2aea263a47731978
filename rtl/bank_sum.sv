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
  logic signed [4:0] term [4];
  logic signed [6:0] sum_next;

  // A bank with no enabled channel is not clocked during the line. Its partial sum
  // was cleared by the drain of the last line that it took part in, or by reset,
  // so it adds zero to its column.
  clock_gate u_sum_gate (
    .clk(clk),
    .enable(chain_run & enabled),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // signed terms, the weights are static during a line
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!stage_live[k]) begin
        term[k] = '0;
      end else if (stage_bit[k]) begin
        term[k] = signed'({1'b0, weight[k]});
      end else begin
        term[k] = -signed'({1'b0, weight[k]});
      end
    end
  end

  assign sum_next = 7'(term[0]) + 7'(term[1]) + 7'(term[2]) + 7'(term[3]);

  // stale staging bits of the last line are cleared at line start
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= line_first ? '0 : sum_next;
    end
  end

endmodule
