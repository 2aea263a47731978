module channel_packer #(
  parameter int K = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [3:0]  quarter,
  input  logic        sample,
  output logic [31:0] word
);

  // Each byte of the word shifts only in the eight counts that fill it. The
  // channel's write slot is count 8 K of the frame, so byte g fills while
  // count bits [4:3] equal K + g modulo 4, which leaves x [32 q + 8 K + i]
  // in bit i at the slot as a full-word shift would.
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic group_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(enable & quarter[(K + group) % 4]),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    // newest sample enters at the byte's top bit
    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        word[8 * group +: 8] <= '0;
      end else begin
        word[8 * group +: 8] <= {sample, word[8 * group + 1 +: 7]};
      end
    end
  end

endmodule
