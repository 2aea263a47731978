module halfband_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               chain_run,
  input  logic               line_first,
  input  logic [2:0]         line_phase,
  input  logic signed [15:0] comb_out,
  output logic signed [15:0] halfband_out,
  output logic               saturated
);

  // magnitudes of taps 4 to 10, signs are applied in the partial sums
  localparam int TAP_4 = 27;
  localparam int TAP_6 = 72;
  localparam int TAP_8 = 177;
  localparam int TAP_10 = 637;

  logic               odd_enable;
  logic               even_enable;
  logic               odd_clk;
  logic               product_clk;
  logic               partial_clk;
  logic               output_clk;
  logic               even_clk;
  logic signed [15:0] odd_line [11];
  logic signed [15:0] even_line [6];
  logic signed [16:0] pair [6];
  logic signed [21:0] product_4;
  logic signed [23:0] product_6;
  logic signed [24:0] product_8;
  logic signed [26:0] product_10;
  logic signed [23:0] partial_outer;
  logic signed [27:0] partial_inner;
  logic signed [27:0] filter_sum;
  logic signed [16:0] rounded;

  assign odd_enable = line_first || (chain_run && line_phase == 3'd3);
  assign even_enable = line_first || (chain_run && line_phase == 3'd7);

  clock_gate u_odd_gate (
    .clk(clk),
    .enable(odd_enable),
    .test_enable(scan_en),
    .gated_clk(odd_clk)
  );

  clock_gate u_product_gate (
    .clk(clk),
    .enable(chain_run && line_phase == 3'd4),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  clock_gate u_partial_gate (
    .clk(clk),
    .enable(chain_run && line_phase == 3'd5),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  clock_gate u_output_gate (
    .clk(clk),
    .enable(chain_run && line_phase == 3'd6),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  clock_gate u_even_gate (
    .clk(clk),
    .enable(even_enable),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  // odd samples and symmetric pre-add, C[2j+1] arrives in this count
  // the pairs also load at line start and are refilled before the products read them
  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 11; i++) begin
        odd_line[i] <= '0;
      end
      for (int i = 0; i < 6; i++) begin
        pair[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 11; i++) begin
        if (line_first) begin
          odd_line[i] <= '0;
        end else if (i == 0) begin
          odd_line[i] <= comb_out;
        end else begin
          odd_line[i] <= odd_line[i - 1];
        end
      end
      pair[0] <= 17'(comb_out) + 17'(odd_line[10]);
      for (int i = 1; i < 6; i++) begin
        pair[i] <= 17'(odd_line[i - 1]) + 17'(odd_line[10 - i]);
      end
    end
  end

  // even samples, only the centre tap is used
  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        even_line[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (line_first) begin
          even_line[i] <= '0;
        end else if (i == 0) begin
          even_line[i] <= comb_out;
        end else begin
          even_line[i] <= even_line[i - 1];
        end
      end
    end
  end

  // products
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_4 <= '0;
      product_6 <= '0;
      product_8 <= '0;
      product_10 <= '0;
    end else begin
      product_4 <= 22'(pair[2]) * 22'(TAP_4);
      product_6 <= 24'(pair[3]) * 24'(TAP_6);
      product_8 <= 25'(pair[4]) * 25'(TAP_8);
      product_10 <= 27'(pair[5]) * 27'(TAP_10);
    end
  end

  // partial sums read the pairs and the centre sample, which still hold, and add the rounding constant
  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_outer <= '0;
      partial_inner <= '0;
    end else begin
      partial_outer <= 24'(pair[1]) * 24'sd8 - 24'(pair[0]) - 24'(product_4) + product_6;
      partial_inner <= 28'(product_10) - 28'(product_8) + 28'(even_line[5]) * 28'sd1024 + 28'sd1024;
    end
  end

  // round half up and saturate
  assign filter_sum = 28'(partial_outer) + partial_inner;
  assign rounded = 17'(filter_sum >>> 11);

  // out of range in the count that loads the output
  assign saturated = chain_run && line_phase == 3'd6 && (rounded > 17'sd32767 || rounded < -17'sd32768);

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      halfband_out <= '0;
    end else if (rounded > 17'sd32767) begin
      halfband_out <= 16'sh7fff;
    end else if (rounded < -17'sd32768) begin
      halfband_out <= 16'sh8000;
    end else begin
      halfband_out <= 16'(rounded);
    end
  end

endmodule
