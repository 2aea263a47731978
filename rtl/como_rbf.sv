module como_rbf #(
  parameter int FIR_TAPS = 32,
  parameter int DELAY_SAMPLES = 2048
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bs_valid,
  input  logic [31:0] bs_data,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        rf_valid,
  output logic        rf_first,
  output logic [15:0] rf_data,
  output logic        rf_error,
  input  logic        memtest_enable,
  input  logic [2:0]  memtest_select,
  input  logic [$clog2(DELAY_SAMPLES)-4:0] memtest_address,
  input  logic [31:0] memtest_write_data,
  input  logic        memtest_write,
  input  logic        memtest_read,
  output logic [31:0] memtest_read_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int DELAY_BITS = $clog2(DELAY_SAMPLES);

  logic                      reset_n;

  logic                      pin_valid;
  logic [31:0]               pin_data;
  logic [31:0]               line_bits;

  logic [31:0][DELAY_BITS-1:0] start_delay;
  logic [31:0][15:0]         start_depth;
  logic [31:0][3:0]          weight;
  logic [31:0][15:0]         rate;
  logic [31:0][15:0]         rate_step;
  logic [FIR_TAPS-1:0][11:0] coefficients;
  logic [12:0]               line_samples;
  logic [31:0]               channel_mask;
  logic                      arm;
  logic                      disarm;
  logic                      clear;
  logic                      parser_fault;

  logic                      line_armed;
  logic                      line_hold;
  logic                      line_idle;
  logic                      line_enable;
  logic                      line_start;
  logic                      run_next;
  logic [15:0]               count_next;
  logic                      line_first;
  logic                      chain_run;
  logic                      chain_enable;
  logic [2:0]                line_phase;
  logic                      rf_load;

  logic                      memtest_enable_q;
  logic [2:0]                memtest_select_q;
  logic [DELAY_BITS-4:0]     memtest_address_q;
  logic [31:0]               memtest_write_data_q;
  logic                      memtest_write_q;
  logic                      memtest_read_q;
  logic                      memtest_access;
  logic                      memtest_fault;

  logic [7:0]                bank_clk;
  logic [7:0]                bank_first_next;
  logic [7:0]                bank_line_first;
  logic [7:0]                bank_line_run;
  logic [7:0][15:0]          bank_line_count;
  logic [7:0]                bank_enabled;
  logic [7:0][31:0]          bank_read_data;
  logic [31:0][31:0]         packer_word;
  logic [31:0]               fetch;
  logic [31:0][DELAY_BITS-6:0] fetch_row;
  logic [31:0][31:0]         read_word;
  logic [31:0]               read_take;
  logic [31:0]               hold;
  logic [31:0]               skip;
  logic [31:0]               open;
  logic [31:0]               fault_now;
  logic [31:0]               channel_fault;
  logic [31:0]               stage_bit;
  logic [31:0]               stage_live;

  logic [7:0][6:0]           bank_sum;
  logic signed [9:0]         total;
  logic signed [15:0]        comb_out;
  logic signed [15:0]        halfband_out;
  logic                      halfband_saturated;
  logic                      fir_saturated;
  logic                      saturation;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset_n(reset_n)
  );

  // pin window
  bitstream_input u_bitstream (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .bs_valid(bs_valid),
    .bs_data(bs_data),
    .pin_valid(pin_valid),
    .pin_data(pin_data)
  );

  command_decoder #(
    .FIR_TAPS(FIR_TAPS),
    .DELAY_SAMPLES(DELAY_SAMPLES)
  ) u_command (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .line_armed(line_armed),
    .line_hold(line_hold),
    .start_delay(start_delay),
    .start_depth(start_depth),
    .weight(weight),
    .rate(rate),
    .rate_step(rate_step),
    .coefficients(coefficients),
    .line_samples(line_samples),
    .line_mask(channel_mask),
    .arm(arm),
    .disarm(disarm),
    .clear(clear),
    .fault(parser_fault)
  );

  line_control u_line (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .bs_valid(bs_valid),
    .memtest_enable(memtest_enable),
    .pin_valid(pin_valid),
    .arm(arm),
    .disarm(disarm),
    .clear(clear),
    .parser_fault(parser_fault),
    .memtest_fault(memtest_fault),
    .saturation(saturation),
    .line_samples(line_samples),
    .channel_mask(channel_mask),
    .channel_fault(channel_fault),
    .cmd_ready(cmd_ready),
    .line_armed(line_armed),
    .line_hold(line_hold),
    .line_idle(line_idle),
    .line_enable(line_enable),
    .line_start(line_start),
    .run_next(run_next),
    .count_next(count_next),
    .line_first(line_first),
    .chain_run(chain_run),
    .chain_enable(chain_enable),
    .line_phase(line_phase),
    .rf_load(rf_load),
    .rf_valid(rf_valid),
    .rf_first(rf_first),
    .rf_error(rf_error)
  );

  memory_test_port #(
    .DELAY_SAMPLES(DELAY_SAMPLES)
  ) u_memtest (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .memtest_enable(memtest_enable),
    .memtest_select(memtest_select),
    .memtest_address(memtest_address),
    .memtest_write_data(memtest_write_data),
    .memtest_write(memtest_write),
    .memtest_read(memtest_read),
    .line_idle(line_idle),
    .bank_read_data(bank_read_data),
    .request_enable(memtest_enable_q),
    .request_select(memtest_select_q),
    .request_address(memtest_address_q),
    .request_write_data(memtest_write_data_q),
    .request_write(memtest_write_q),
    .request_read(memtest_read_q),
    .access(memtest_access),
    .fault(memtest_fault),
    .memtest_read_data(memtest_read_data)
  );

  // banks of four channels and one macro
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        sram_men;
    logic        sram_wen;
    logic        sram_ren;
    logic [DELAY_BITS-4:0] sram_addr;
    logic [31:0] sram_din;
    logic [31:0] sram_dout;
    logic [3:0]  bank_take;

    assign bank_enabled[b] = |channel_mask[4 * b +: 4];

    bank_controller #(
      .BANK(b),
      .DELAY_SAMPLES(DELAY_SAMPLES)
    ) u_controller (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .line_start(line_start),
      .run_next(run_next),
      .count_next(count_next),
      .chain_enable(chain_enable),
      .channel_enabled(channel_mask[4 * b +: 4]),
      .packer_word(packer_word[4 * b +: 4]),
      .fetch(fetch[4 * b +: 4]),
      .fetch_row(fetch_row[4 * b +: 4]),
      .memtest_access(memtest_access),
      .memtest_enable_q(memtest_enable_q),
      .memtest_select(memtest_select_q),
      .memtest_address(memtest_address_q),
      .memtest_write_data(memtest_write_data_q),
      .memtest_write(memtest_write_q),
      .memtest_read(memtest_read_q),
      .sram_dout(sram_dout),
      .bank_clk(bank_clk[b]),
      .first_next(bank_first_next[b]),
      .line_first(bank_line_first[b]),
      .line_run(bank_line_run[b]),
      .line_count(bank_line_count[b]),
      .sram_men(sram_men),
      .sram_wen(sram_wen),
      .sram_ren(sram_ren),
      .sram_addr(sram_addr),
      .sram_din(sram_din),
      .read_data(bank_read_data[b]),
      .read_take(bank_take)
    );

    delay_memory #(
      .DELAY_SAMPLES(DELAY_SAMPLES)
    ) u_memory (
      .clk(bank_clk[b]),
      .men(sram_men),
      .wen(sram_wen),
      .ren(sram_ren),
      .addr(sram_addr),
      .din(sram_din),
      .dout(sram_dout)
    );

    // line register of the bank's bitstreams
    bank_input u_input (
      .clk(bank_clk[b]),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .line_enable(line_enable),
      .enabled(bank_enabled[b]),
      .pin_data(pin_data[4 * b +: 4]),
      .line_bits(line_bits[4 * b +: 4])
    );

    // signed terms and partial sum of the bank's four channels
    bank_sum u_sum (
      .clk(bank_clk[b]),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .chain_run(chain_run),
      .line_first(bank_line_first[b]),
      .enabled(bank_enabled[b]),
      .stage_bit(stage_bit[4 * b +: 4]),
      .stage_live(stage_live[4 * b +: 4]),
      .weight(weight[4 * b +: 4]),
      .sum(bank_sum[b])
    );

    for (genvar k = 0; k < 4; k++) begin : g_word
      assign read_word[4 * b + k] = bank_read_data[b];
      assign read_take[4 * b + k] = bank_take[k];
    end
  end

  // channels, channel c in bank c / 4
  for (genvar c = 0; c < 32; c++) begin : g_channel
    channel_packer #(
      .K(c % 4)
    ) u_packer (
      .clk(bank_clk[c / 4]),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .enable(bank_line_run[c / 4] && channel_mask[c]),
      .quarter(4'b0001 << bank_line_count[c / 4][4:3]),
      .sample(line_bits[c]),
      .word(packer_word[c])
    );

    focus_recursion #(
      .DELAY_SAMPLES(DELAY_SAMPLES)
    ) u_recursion (
      .clk(bank_clk[c / 4]),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .first_next(bank_first_next[c / 4]),
      .line_run(bank_line_run[c / 4]),
      .enabled(channel_mask[c]),
      .line_count(bank_line_count[c / 4]),
      .start_delay(start_delay[c]),
      .start_depth(start_depth[c]),
      .rate(rate[c]),
      .rate_step(rate_step[c]),
      .hold(hold[c]),
      .skip(skip[c]),
      .open(open[c]),
      .fault_now(fault_now[c]),
      .fault(channel_fault[c])
    );

    channel_stage #(
      .K(c % 4),
      .DELAY_SAMPLES(DELAY_SAMPLES)
    ) u_stage (
      .clk(bank_clk[c / 4]),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .line_first(bank_line_first[c / 4]),
      .line_run(bank_line_run[c / 4]),
      .enabled(channel_mask[c]),
      .line_count(bank_line_count[c / 4]),
      .start_delay(start_delay[c]),
      .hold(hold[c]),
      .skip(skip[c]),
      .open(open[c]),
      .fault_now(fault_now[c]),
      .read_word(read_word[c]),
      .read_take(read_take[c]),
      .fetch(fetch[c]),
      .fetch_row(fetch_row[c]),
      .stage_bit(stage_bit[c]),
      .stage_live(stage_live[c])
    );
  end

  // sum and decimation chain
  apodization_sum u_sum (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .chain_run(chain_run),
    .line_first(line_first),
    .bank_enabled(bank_enabled),
    .bank_sum(bank_sum),
    .total(total)
  );

  cic_decimator u_cic (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .chain_run(chain_run),
    .line_first(line_first),
    .line_phase(line_phase[1:0]),
    .total(total),
    .comb_out(comb_out)
  );

  halfband_decimator u_halfband (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .chain_run(chain_run),
    .line_first(line_first),
    .line_phase(line_phase),
    .comb_out(comb_out),
    .halfband_out(halfband_out),
    .saturated(halfband_saturated)
  );

  fir_filter #(
    .FIR_TAPS(FIR_TAPS)
  ) u_fir (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .chain_run(chain_run),
    .line_first(line_first),
    .line_phase(line_phase),
    .rf_load(rf_load),
    .halfband_out(halfband_out),
    .coefficients(coefficients),
    .rf_data(rf_data),
    .saturated(fir_saturated)
  );

  assign saturation = halfband_saturated || fir_saturated;

endmodule
