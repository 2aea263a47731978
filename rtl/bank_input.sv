module bank_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       line_enable,
  input  logic       enabled,
  input  logic [3:0] pin_data,
  output logic [3:0] line_bits
);

  logic line_clk;

  // line register of the bank's four bitstreams, frozen while no channel of the bank is enabled
  clock_gate u_line_gate (
    .clk(clk),
    .enable(line_enable & enabled),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_bits <= '0;
    end else begin
      line_bits <= pin_data;
    end
  end

endmodule
