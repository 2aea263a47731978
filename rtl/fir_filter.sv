module fir_filter #(
  parameter int FIR_TAPS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       chain_run,
  input  logic                       line_first,
  input  logic [2:0]                 line_phase,
  input  logic                       rf_load,
  input  logic signed [15:0]         halfband_out,
  input  logic [FIR_TAPS-1:0][11:0]  coefficients,
  output logic signed [15:0]         rf_data,
  output logic                       saturated
);

  localparam int MULTIPLIERS = FIR_TAPS / 8;
  localparam longint PRODUCT_LIMIT = longint'(1) << 26;
  localparam int PRODUCT_SUM_WIDTH = $clog2(MULTIPLIERS * PRODUCT_LIMIT + 1) + 1;
  localparam int ACCUMULATOR_WIDTH = $clog2(FIR_TAPS * PRODUCT_LIMIT + 1025) + 1;
  localparam int FILL_WIDTH = $clog2(FIR_TAPS + 1);
  localparam int ROUNDED_WIDTH = ACCUMULATOR_WIDTH - 11;

  logic                                delay_clk;
  logic                                datapath_clk;
  logic                                output_clk;
  logic [FIR_TAPS-1:0][15:0]           delay_line;
  logic [FILL_WIDTH-1:0]               fill;
  logic signed [15:0]                  operand_sample [MULTIPLIERS];
  logic signed [11:0]                  operand_coefficient [MULTIPLIERS];
  logic signed [PRODUCT_SUM_WIDTH-1:0] pair_sum [MULTIPLIERS / 2];
  logic signed [PRODUCT_SUM_WIDTH-1:0] pair_sum_next [MULTIPLIERS / 2];
  logic signed [PRODUCT_SUM_WIDTH-1:0] product_sum;
  logic signed [PRODUCT_SUM_WIDTH-1:0] product_sum_next;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator;
  logic signed [ROUNDED_WIDTH-1:0]     rounded;

  clock_gate u_delay_gate (
    .clk(clk),
    .enable(chain_run && line_phase == 3'd7),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(chain_run),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  clock_gate u_output_gate (
    .clk(clk),
    .enable(rf_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // delay line, H[j - i] in entry i
  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else begin
      delay_line <= {delay_line[FIR_TAPS-2:0], halfband_out};
    end
  end

  // entries of an earlier line stay in the delay line
  // fill counts the loads since line start, and older entries get a zero coefficient
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (line_first) begin
      fill <= '0;
    end else if (line_phase == 3'd7 && fill != FILL_WIDTH'(FIR_TAPS)) begin
      fill <= fill + 1'b1;
    end
  end

  // multiplier k takes tap 8 k + g in group g
  for (genvar k = 0; k < MULTIPLIERS; k++) begin : g_multiplier
    logic [7:0][15:0] group_samples;
    logic [7:0][11:0] group_coefficients;
    logic             tap_loaded;

    assign group_samples = delay_line[8 * k +: 8];
    assign group_coefficients = coefficients[8 * k +: 8];
    assign tap_loaded = 32'(8 * k) + 32'(line_phase) < 32'(fill);

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_sample[k] <= '0;
        operand_coefficient[k] <= '0;
      end else begin
        operand_sample[k] <= group_samples[line_phase];
        operand_coefficient[k] <= tap_loaded ? group_coefficients[line_phase] : '0;
      end
    end
  end

  // Products are added in pairs in the cycle that multiplies, and the pairs in the next one, so no
  // cycle holds more than a multiplier and an adder. Pair sums take about half the registers of products.
  always_comb begin
    for (int p = 0; p < MULTIPLIERS / 2; p++) begin
      pair_sum_next[p] = PRODUCT_SUM_WIDTH'(operand_sample[2 * p] * operand_coefficient[2 * p])
        + PRODUCT_SUM_WIDTH'(operand_sample[2 * p + 1] * operand_coefficient[2 * p + 1]);
    end
  end

  always_comb begin
    product_sum_next = '0;
    for (int p = 0; p < MULTIPLIERS / 2; p++) begin
      product_sum_next = product_sum_next + pair_sum[p];
    end
  end

  // group 0 restarts the sum with the rounding constant
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < MULTIPLIERS / 2; p++) begin
        pair_sum[p] <= '0;
      end
      product_sum <= '0;
      accumulator <= '0;
    end else begin
      for (int p = 0; p < MULTIPLIERS / 2; p++) begin
        pair_sum[p] <= pair_sum_next[p];
      end
      product_sum <= product_sum_next;
      if (line_phase == 3'd3) begin
        accumulator <= ACCUMULATOR_WIDTH'(product_sum) + ACCUMULATOR_WIDTH'(1024);
      end else begin
        accumulator <= accumulator + ACCUMULATOR_WIDTH'(product_sum);
      end
    end
  end

  // saturate to 16 bits
  assign rounded = accumulator[ACCUMULATOR_WIDTH-1:11];
  assign saturated = rf_load && (rounded > ROUNDED_WIDTH'(32767) || rounded < -ROUNDED_WIDTH'(32768));

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_data <= '0;
    end else if (rounded > ROUNDED_WIDTH'(32767)) begin
      rf_data <= 16'sh7fff;
    end else if (rounded < -ROUNDED_WIDTH'(32768)) begin
      rf_data <= 16'sh8000;
    end else begin
      rf_data <= 16'(rounded);
    end
  end

endmodule
