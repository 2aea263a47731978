module bitstream_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bs_valid,
  input  logic [31:0] bs_data,
  output logic        pin_valid,
  output logic [31:0] pin_data
);

  logic        pin_clk;

  // pin register holds its sample through a bs_valid gap
  clock_gate u_pin_gate (
    .clk(clk),
    .enable(bs_valid),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= bs_valid;
    end
  end

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
    end else begin
      pin_data <= bs_data;
    end
  end

endmodule
