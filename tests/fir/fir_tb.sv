`timescale 1ns/1ps

module fir_tb;

  parameter int FIR_TAPS = 32;

  localparam int MULTIPLIERS = FIR_TAPS / 8;
  localparam int PAIRS = MULTIPLIERS / 2;
  localparam int MISMATCH_LIMIT = 20;

  logic                      clk;
  logic                      rst_n;
  logic                      chain_run;
  logic                      line_first;
  logic [2:0]                line_phase;
  logic                      rf_load;
  logic signed [15:0]        halfband_out;
  logic [FIR_TAPS-1:0][11:0] coefficients;
  logic signed [15:0]        rf_data;
  logic signed [15:0]        reference_rf_data;
  logic                      saturated;
  logic                      reference_saturated;

  longint cycles;
  longint cycle_limit;
  longint checks;
  longint mismatches;
  longint run_cycles;
  longint shifts;
  longint loads;
  longint high_clips;
  longint low_clips;
  longint resets;
  longint lines;
  longint largest_products;
  longint corner_products;

  fir_filter #(
    .FIR_TAPS(FIR_TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .chain_run(chain_run),
    .line_first(line_first),
    .line_phase(line_phase),
    .rf_load(rf_load),
    .halfband_out(halfband_out),
    .coefficients(coefficients),
    .rf_data(rf_data),
    .saturated(saturated)
  );

  fir_filter_reference #(
    .FIR_TAPS(FIR_TAPS)
  ) reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .chain_run(chain_run),
    .line_first(line_first),
    .line_phase(line_phase),
    .rf_load(rf_load),
    .halfband_out(halfband_out),
    .coefficients(coefficients),
    .rf_data(reference_rf_data),
    .saturated(reference_saturated)
  );

  initial begin
    clk = 1'b0;
    forever #3.125 clk = !clk;
  end

  function automatic logic signed [15:0] draw_sample(int mode);
    int pick;
    pick = $urandom_range(9);
    case (mode)
      0: return 16'($urandom);
      1: begin
        case (pick)
          0, 1: return -16'sd32768;
          2, 3: return 16'sd32767;
          4: return 16'sd0;
          5: return -16'sd1;
          6: return 16'sd1;
          default: return 16'($urandom);
        endcase
      end
      2: return -16'sd32768;
      3: return 16'sd32767;
      4: return 16'($signed(5'($urandom)));
      default: return pick[0] ? 16'sd32767 : -16'sd32768;
    endcase
  endfunction

  function automatic logic [11:0] draw_coefficient(int mode);
    int pick;
    pick = $urandom_range(9);
    case (mode)
      0: return 12'($urandom);
      1: begin
        case (pick)
          0, 1: return 12'h800;
          2, 3: return 12'h7ff;
          4, 5: return 12'h000;
          6: return 12'hfff;
          7: return 12'h001;
          default: return 12'($urandom);
        endcase
      end
      2: return 12'h800;
      3: return 12'h7ff;
      4: return 12'h000;
      default: return pick[0] ? 12'h7ff : 12'h800;
    endcase
  endfunction

  task automatic mismatch(string name, logic [63:0] expected, logic [63:0] actual);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT) begin
      $display("cycle %0d: %s is %h, reference %h", cycles, name, actual, expected);
    end
  endtask

  // every register of the arithmetic and both outputs against the reference
  task automatic compare();
    checks++;
    if (rf_data !== reference_rf_data) begin
      mismatch("rf_data", 64'(reference_rf_data), 64'(rf_data));
    end
    if (saturated !== reference_saturated) begin
      mismatch("saturated", 64'(reference_saturated), 64'(saturated));
    end
    for (int k = 0; k < MULTIPLIERS; k++) begin
      if (dut.operand_sample[k] !== reference.operand_sample[k]) begin
        mismatch($sformatf("operand_sample[%0d]", k), 64'(reference.operand_sample[k]), 64'(dut.operand_sample[k]));
      end
      if (dut.operand_coefficient[k] !== reference.operand_coefficient[k]) begin
        mismatch($sformatf("operand_coefficient[%0d]", k), 64'(reference.operand_coefficient[k]),
          64'(dut.operand_coefficient[k]));
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (dut.pair_sum[p] !== reference.pair_sum[p]) begin
        mismatch($sformatf("pair_sum[%0d]", p), 64'(reference.pair_sum[p]), 64'(dut.pair_sum[p]));
      end
    end
    if (dut.product_sum !== reference.product_sum) begin
      mismatch("product_sum", 64'(reference.product_sum), 64'(dut.product_sum));
    end
    if (dut.accumulator !== reference.accumulator) begin
      mismatch("accumulator", 64'(reference.accumulator), 64'(dut.accumulator));
    end

    // every tap of the shift register in its ring slot, also those not read in this cycle
    for (int k = 0; k < MULTIPLIERS; k++) begin
      for (int g = 0; g < 8; g++) begin
        if (dut.slot_samples[3'(dut.write_pointer - g)][k] !== reference.delay_line[8 * k + g]) begin
          mismatch($sformatf("tap %0d", 8 * k + g), 64'(reference.delay_line[8 * k + g]),
            64'(dut.slot_samples[3'(dut.write_pointer - g)][k]));
        end
      end
    end
  endtask

  // reach of the corner values
  task automatic count_corners();
    for (int k = 0; k < MULTIPLIERS; k++) begin
      if (reference.operand_sample[k] == -16'sd32768 && reference.operand_coefficient[k] == -12'sd2048) begin
        largest_products++;
      end
      if ((reference.operand_sample[k] == -16'sd32768 || reference.operand_sample[k] == 16'sd32767)
          && (reference.operand_coefficient[k] == 12'sd2047 || reference.operand_coefficient[k] == -12'sd2048)) begin
        corner_products++;
      end
    end
    if (reference_saturated && reference_rf_data == 16'sd32767) begin
      high_clips++;
    end
    if (reference_saturated && reference_rf_data == -16'sd32768) begin
      low_clips++;
    end
  endtask

  // line control as the design has it: the count starts at 0 in the cycle after line start, the phase is the
  // count plus 2, and rf_load comes at phase 3 once the count has passed 32; stalls and new lines inside a line
  // are added beside it
  initial begin
    int        seed;
    int        sample_mode;
    int        coefficient_mode;
    int        line_left;
    int        gap_left;
    int        reset_left;
    logic      started;
    logic [15:0] line_count;

    seed = 1;
    cycle_limit = 2000000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    process::self().srandom(seed);

    rst_n = 1'b0;
    chain_run = 1'b0;
    line_first = 1'b0;
    line_count = '0;
    started = 1'b0;
    rf_load = 1'b0;
    halfband_out = '0;
    coefficients = '0;
    sample_mode = 0;
    coefficient_mode = 0;
    line_left = 0;
    gap_left = 3;
    reset_left = 0;
    cycles = 0;
    checks = 0;
    mismatches = 0;
    run_cycles = 0;
    shifts = 0;
    loads = 0;
    high_clips = 0;
    low_clips = 0;
    resets = 0;
    lines = 0;
    largest_products = 0;
    corner_products = 0;
    line_phase = 3'd2;

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    while (cycles < cycle_limit) begin
      @(posedge clk);
      #1;
      cycles++;

      // reset pulses of one to three cycles, released between edges
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n = 1'b1;
        end
      end else if ($urandom_range(19999) == 0) begin
        rst_n = 1'b0;
        reset_left = $urandom_range(1, 3);
        resets++;
      end

      if (chain_run) begin
        line_count++;
      end
      line_first = 1'b0;

      if (line_left > 0) begin
        line_left--;
        chain_run = $urandom_range(499) != 0;
        if (line_left == 0) begin
          gap_left = $urandom_range(7) == 0 ? $urandom_range(200) : $urandom_range(12);
        end
      end else if (gap_left > 0) begin
        gap_left--;
        chain_run = 1'b0;
      end

      // a new line, now and then inside a running one
      if ((line_left == 0 && gap_left == 0) || $urandom_range(9999) == 0) begin
        lines++;
        line_count = '0;
        line_first = 1'b1;
        chain_run = 1'b1;
        started = 1'b0;
        line_left = $urandom_range(9) == 0 ? $urandom_range(800, 4000) : $urandom_range(1, 600);
        sample_mode = $urandom_range(5);
        coefficient_mode = $urandom_range(5);
        for (int t = 0; t < FIR_TAPS; t++) begin
          coefficients[t] = draw_coefficient(coefficient_mode);
        end
      end else if ($urandom_range(999) == 0) begin
        coefficients[$urandom_range(FIR_TAPS - 1)] = draw_coefficient(1);
      end

      line_phase = line_count[2:0] + 3'd2;
      rf_load = chain_run && line_phase == 3'd3 && (started || line_count[5]);
      started = started || rf_load;
      halfband_out = draw_sample(sample_mode);

      run_cycles += chain_run;
      shifts += chain_run && line_phase == 3'd7;
      loads += rf_load;

      @(negedge clk);
      compare();
      count_corners();
      if (mismatches > MISMATCH_LIMIT) begin
        break;
      end
    end

    $display("%0d cycles, %0d with chain_run, %0d shifts, %0d rf loads, %0d lines, %0d resets", cycles, run_cycles, shifts,
      loads, lines, resets);
    $display("%0d clipped high, %0d clipped low, %0d products of -32768 and -2048, %0d of extreme operands", high_clips,
      low_clips, largest_products, corner_products);
    if (mismatches == 0) begin
      $display("FIR PASS taps %0d seed %0d: %0d cycles compared", FIR_TAPS, seed, checks);
    end else begin
      $display("FIR FAIL taps %0d seed %0d: %0d mismatches in %0d cycles", FIR_TAPS, seed, mismatches, checks);
      $error("new FIR differs from the reference");
    end
    $finish;
  end

endmodule
