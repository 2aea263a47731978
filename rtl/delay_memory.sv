module delay_memory #(
  parameter int DELAY_SAMPLES = 2048
) (
  input  logic                            clk,
  input  logic                            men,
  input  logic                            wen,
  input  logic                            ren,
  input  logic [$clog2(DELAY_SAMPLES)-4:0] addr,
  input  logic [31:0]                     din,
  output logic [31:0]                     dout
);

  // A_DLY high as the datasheet requires, test port of the macro unused
  if (DELAY_SAMPLES == 4096) begin : g_rows
    RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
      .A_CLK(clk),
      .A_MEN(men),
      .A_WEN(wen),
      .A_REN(ren),
      .A_ADDR(addr),
      .A_DIN(din),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'h000),
      .A_BIST_DIN(32'h00000000),
      .A_BIST_BM(32'h00000000)
    );
  end else begin : g_rows
    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
      .A_CLK(clk),
      .A_MEN(men),
      .A_WEN(wen),
      .A_REN(ren),
      .A_ADDR(addr),
      .A_DIN(din),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'h00),
      .A_BIST_DIN(32'h00000000),
      .A_BIST_BM(32'h00000000)
    );
  end

endmodule
