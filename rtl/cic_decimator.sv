module cic_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               chain_run,
  input  logic               line_first,
  input  logic [1:0]         line_phase,
  input  logic signed [9:0]  total,
  output logic signed [15:0] comb_out
);

  logic               integrator_clk;
  logic [2:0]         comb_enable;
  logic [2:0]         comb_clk;
  logic signed [15:0] integrator [3];
  logic signed [15:0] comb_delay_first;
  logic signed [15:0] comb_delay_second;
  logic signed [15:0] comb_delay_third;
  logic signed [15:0] comb_first;
  logic signed [15:0] comb_second;

  clock_gate u_integrator_gate (
    .clk(clk),
    .enable(chain_run),
    .test_enable(scan_en),
    .gated_clk(integrator_clk)
  );

  // comb k runs in every fourth count, one count after comb k - 1
  for (genvar k = 0; k < 3; k++) begin : g_comb_gate
    assign comb_enable[k] = line_first || (chain_run && line_phase == 2'(k));

    clock_gate u_comb_gate (
      .clk(clk),
      .enable(comb_enable[k]),
      .test_enable(scan_en),
      .gated_clk(comb_clk[k])
    );
  end

  // integrators wrap at 16 bits
  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        integrator[i] <= '0;
      end
    end else if (line_first) begin
      for (int i = 0; i < 3; i++) begin
        integrator[i] <= '0;
      end
    end else begin
      integrator[0] <= integrator[0] + 16'(total);
      integrator[1] <= integrator[1] + integrator[0];
      integrator[2] <= integrator[2] + integrator[1];
    end
  end

  // combs one and two refill their outputs before the next comb reads them, so only state is cleared
  always_ff @(posedge comb_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      comb_delay_first <= '0;
      comb_first <= '0;
    end else begin
      comb_delay_first <= line_first ? '0 : integrator[2];
      comb_first <= integrator[2] - comb_delay_first;
    end
  end

  always_ff @(posedge comb_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      comb_delay_second <= '0;
      comb_second <= '0;
    end else begin
      comb_delay_second <= line_first ? '0 : comb_first;
      comb_second <= comb_first - comb_delay_second;
    end
  end

  always_ff @(posedge comb_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      comb_delay_third <= '0;
      comb_out <= '0;
    end else if (line_first) begin
      comb_delay_third <= '0;
      comb_out <= '0;
    end else begin
      comb_delay_third <= comb_second;
      comb_out <= comb_second - comb_delay_third;
    end
  end

endmodule
