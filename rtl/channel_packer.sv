module channel_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        sample,
  output logic [31:0] word
);

  logic shift_clk;

  // write side gate
  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  // newest sample enters at bit 31
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {sample, word[31:1]};
    end
  end

endmodule
