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
  // multipliers 2 p and 2 p + 1 share pair sum p; with an odd count the last pair's second is a zero product
  localparam int PAIRS = (MULTIPLIERS + 1) / 2;
  localparam longint PRODUCT_LIMIT = longint'(1) << 26;
  localparam int PRODUCT_SUM_WIDTH = $clog2(MULTIPLIERS * PRODUCT_LIMIT + 1) + 1;
  localparam int ACCUMULATOR_WIDTH = $clog2(FIR_TAPS * PRODUCT_LIMIT + 1025) + 1;
  localparam int FILL_WIDTH = $clog2(FIR_TAPS + 1);
  localparam int ROUNDED_WIDTH = ACCUMULATOR_WIDTH - 11;
  localparam int DIGITS = 6;
  localparam int ROW_WIDTH = 17;

  // Each row carries its sign bit inverted at weight 2^(16 + 2 d), and the -2^(16 + 2 d) that this leaves
  // of all twelve rows of a pair is added as one constant.
  localparam longint ROW_SIGNS = 2 * (((longint'(1) << 28) - (longint'(1) << 16)) / 3);
  localparam logic [PRODUCT_SUM_WIDTH-1:0] SIGN_CONSTANT = PRODUCT_SUM_WIDTH'(-ROW_SIGNS);

  logic                                datapath_clk;
  logic                                output_clk;
  logic                                shift;
  logic [2:0]                          write_pointer;
  logic [2:0]                          next_pointer;
  logic [2:0]                          read_slot;
  logic [MULTIPLIERS-1:0][15:0]        slot_samples [8];
  logic [FILL_WIDTH-1:0]               fill;
  logic signed [15:0]                  operand_sample [MULTIPLIERS];
  logic signed [11:0]                  operand_coefficient [MULTIPLIERS];
  logic [DIGITS-1:0][2:0]              row_select [MULTIPLIERS];
  logic [DIGITS-1:0][ROW_WIDTH-1:0]    row_bits [2 * PAIRS];
  logic [PRODUCT_SUM_WIDTH-1:0]        row_negate [2 * PAIRS];
  logic signed [PRODUCT_SUM_WIDTH-1:0] pair_sum [PAIRS];
  logic signed [PRODUCT_SUM_WIDTH-1:0] pair_sum_next [PAIRS];
  logic signed [PRODUCT_SUM_WIDTH-1:0] product_sum;
  logic signed [PRODUCT_SUM_WIDTH-1:0] product_sum_next;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator;
  logic signed [ROUNDED_WIDTH-1:0]     rounded;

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

  // Delay line as a ring of 8 slots per group of 8 taps. A shift writes only the slot under the next
  // pointer, so tap 8 k + g sits in slot (write_pointer - g) mod 8 of group k.
  assign shift = chain_run && line_phase == 3'd7;
  assign next_pointer = write_pointer + 3'd1;
  assign read_slot = write_pointer - line_phase;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (line_phase == 3'd7) begin
      write_pointer <= next_pointer;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic                         slot_clk;
    logic [MULTIPLIERS-1:0][15:0] delay_line;

    clock_gate u_gate (
      .clk(clk),
      .enable(shift && next_pointer == 3'(s)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_line <= '0;
      end else begin
        delay_line <= {delay_line[MULTIPLIERS-2:0], halfband_out};
      end
    end

    assign slot_samples[s] = delay_line;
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
    logic [7:0][11:0] group_coefficients;
    logic             tap_loaded;

    assign group_coefficients = coefficients[8 * k +: 8];
    assign tap_loaded = 32'(8 * k) + 32'(line_phase) < 32'(fill);

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_sample[k] <= '0;
        operand_coefficient[k] <= '0;
      end else begin
        operand_sample[k] <= slot_samples[read_slot][k];
        operand_coefficient[k] <= tap_loaded ? group_coefficients[line_phase] : '0;
      end
    end
  end

  // Booth digit d of a coefficient reads its bits 2 d + 1, 2 d and 2 d - 1 as once, twice and negate.
  // Synthesis names a register after the first wire in sort order that copies it, and the selects of digit 0
  // copy coefficient bits, so the select and row names must sort after operand_*.
  function automatic logic [2:0] booth_select(logic [11:0] coefficient, int digit);
    logic [12:0] bits;
    logic [2:0]  triple;
    bits = {coefficient, 1'b0};
    triple = bits[2 * digit +: 3];
    booth_select[0] = triple[1] ^ triple[0];
    booth_select[1] = triple[2] ? !triple[1] && !triple[0] : triple[1] && triple[0];
    booth_select[2] = triple[2] && !(triple[1] && triple[0]);
  endfunction

  for (genvar k = 0; k < MULTIPLIERS; k++) begin : g_booth
    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
      assign row_select[k][d] = booth_select(operand_coefficient[k], d);
      assign row_bits[k][d] = (({ROW_WIDTH{row_select[k][d][0]}} & {operand_sample[k][15], operand_sample[k]})
        | ({ROW_WIDTH{row_select[k][d][1]}} & {operand_sample[k], 1'b0})) ^ {ROW_WIDTH{row_select[k][d][2]}};
      assign row_negate[k][2 * d] = row_select[k][d][2];
      assign row_negate[k][2 * d + 1] = 1'b0;
    end

    assign row_negate[k][PRODUCT_SUM_WIDTH-1:2 * DIGITS] = '0;
  end

  // the zero product that completes the last pair at 40 or 56 taps: all its rows are zero with their sign bits
  // inverted, which the pair's sign constant takes away
  if (MULTIPLIERS % 2 == 1) begin : g_zero_product
    assign row_bits[MULTIPLIERS] = '0;
    assign row_negate[MULTIPLIERS] = '0;
  end

  // Both products of a pair go into one sum of rows, negate bits and the sign constant, so each pair has
  // a single carry-propagate adder. The sum equals the two products added, modulo the pair sum's width, and
  // the pair sums added give every multiplier's product.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_sum_next[p] = SIGN_CONSTANT + row_negate[2 * p] + row_negate[2 * p + 1];
      for (int d = 0; d < DIGITS; d++) begin
        pair_sum_next[p] = pair_sum_next[p]
          + (PRODUCT_SUM_WIDTH'({!row_bits[2 * p][d][16], row_bits[2 * p][d][15:0]}) << (2 * d))
          + (PRODUCT_SUM_WIDTH'({!row_bits[2 * p + 1][d][16], row_bits[2 * p + 1][d][15:0]}) << (2 * d));
      end
    end
  end

  always_comb begin
    product_sum_next = '0;
    for (int p = 0; p < PAIRS; p++) begin
      product_sum_next = product_sum_next + pair_sum[p];
    end
  end

  // group 0 restarts the sum with the rounding constant
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_sum[p] <= '0;
      end
      product_sum <= '0;
      accumulator <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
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
