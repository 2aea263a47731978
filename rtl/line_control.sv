module line_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bs_valid,
  input  logic        memtest_enable,
  input  logic        pin_valid,
  input  logic        arm,
  input  logic        disarm,
  input  logic        clear,
  input  logic        parser_fault,
  input  logic        memtest_fault,
  input  logic        saturation,
  input  logic [12:0] line_samples,
  input  logic [31:0] channel_mask,
  input  logic [31:0] channel_fault,
  output logic        cmd_ready,
  output logic        line_armed,
  output logic        line_hold,
  output logic        line_idle,
  output logic        line_enable,
  output logic        line_start,
  output logic        run_next,
  output logic [15:0] count_next,
  output logic        line_first,
  output logic        chain_run,
  output logic        chain_enable,
  output logic [2:0]  line_phase,
  output logic        rf_load,
  output logic        rf_valid,
  output logic        rf_first,
  output logic        rf_error
);

  // drain runs from the cycle after the last count to the last rf sample
  localparam logic [4:0] DRAIN_LAST = 5'd26;

  logic       count_clk;
  logic       line_run;
  logic [15:0] line_count;
  logic       valid_previous;
  logic       draining;
  logic [4:0] drain_count;
  logic       rf_started;
  logic       fault_window;
  logic [7:0] bank_fault;
  logic [7:0] bank_fault_next;
  logic       missed_start;
  logic       last_count;
  logic       drain_end;
  logic       first_sample;
  logic       gap;
  logic       armed_next;
  logic       drain_next;
  logic       idle_next;

  // line start and missed rising edge
  assign line_start = line_armed && pin_valid && !valid_previous;
  assign missed_start = line_armed && pin_valid && valid_previous;

  // line end and drain end
  assign last_count = line_run && line_count == {line_samples - 13'd1, 3'b111};
  assign drain_end = draining && drain_count == DRAIN_LAST;

  // count phase and rf strobe
  assign chain_run = line_run || draining;
  assign chain_enable = line_start || chain_run;
  assign line_phase = line_count[2:0] + 3'd2;
  assign count_next = line_start ? '0 : line_count + 16'd1;
  assign rf_load = chain_run && line_phase == 3'd3 && (rf_started || line_count[5]);
  assign first_sample = chain_run && line_phase == 3'd3 && line_count[5] && !rf_started;
  assign gap = line_run && !last_count && !pin_valid;

  // state of the next cycle, which cmd_ready needs now
  assign armed_next = line_armed ? !(line_start || disarm) : arm;
  assign run_next = line_start || (line_run && !last_count);
  assign drain_next = (line_run && last_count) || (draining && !drain_end);
  assign idle_next = !armed_next && !run_next && !drain_next;

  assign line_hold = line_start || chain_run;
  assign line_idle = !line_armed && !chain_run;
  assign line_enable = line_armed || line_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_previous <= 1'b0;
      line_armed <= 1'b0;
      line_run <= 1'b0;
      draining <= 1'b0;
      line_first <= 1'b0;
      cmd_ready <= 1'b0;
      rf_valid <= 1'b0;
      rf_first <= 1'b0;
      rf_error <= 1'b0;
    end else begin
      valid_previous <= pin_valid;
      line_armed <= armed_next;
      line_run <= run_next;
      draining <= drain_next;
      line_first <= line_start;
      cmd_ready <= (idle_next || (armed_next && !bs_valid)) && !memtest_enable;
      rf_valid <= rf_load;
      rf_first <= first_sample;
      rf_error <= parser_fault || memtest_fault || missed_start || gap || (|bank_fault) || saturation || (rf_error && !clear);
    end
  end

  // counters run from line start to drain end
  clock_gate u_count_gate (
    .clk(clk),
    .enable(chain_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // fault flags of disabled channels keep an earlier line's value, so they are masked
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_fault_next[b] = fault_window && (|(channel_fault[4 * b +: 4] & channel_mask[4 * b +: 4]));
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      drain_count <= '0;
      rf_started <= 1'b0;
      fault_window <= 1'b0;
      bank_fault <= '0;
    end else begin
      line_count <= count_next;
      drain_count <= draining ? drain_count + 1'b1 : '0;
      rf_started <= !line_start && (rf_started || rf_load);
      fault_window <= line_run;
      bank_fault <= bank_fault_next;
    end
  end

endmodule
