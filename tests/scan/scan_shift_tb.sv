`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 32768;

  // stimulus row: {clock_held, rst_n, scan_en, scan_in[7:0]}
  localparam int ROW_SCAN_EN = 8;
  localparam int ROW_RST_N = 9;
  localparam int ROW_CLOCK_HELD = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic cmd_ready;
  logic rf_valid;
  logic rf_first;
  logic [15:0] rf_data;
  logic rf_error;
  logic [31:0] memtest_read_data;

  // test mode throughout, every functional input held low; SCAN_DUT is the netlist's own module
  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .bs_valid(1'b0),
    .bs_data(32'h0),
    .cmd_valid(1'b0),
    .cmd_data(32'h0),
    .cmd_ready(cmd_ready),
    .rf_valid(rf_valid),
    .rf_first(rf_first),
    .rf_data(rf_data),
    .rf_error(rf_error),
    .memtest_enable(1'b0),
    .memtest_select(3'h0),
    .memtest_address('0),
    .memtest_write_data(32'h0),
    .memtest_write(1'b0),
    .memtest_read(1'b0),
    .memtest_read_data(memtest_read_data),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [10:0] stimulus [0:MAX_CYCLES - 1];
  string stimulus_file;
  real period_ns = 40.0;
  int cycles = 0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR no +stimulus=FILE or +cycles=N given");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles out of range", cycles);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $display("SCAN START %0d cycles, period %0.1f ns", cycles, period_ns);

    // apply each row 20% into its cycle, sample scan_out 10% before the next edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($isunknown(stimulus[cycle])) begin
        $display("SCAN ERROR stimulus row %0d unreadable", cycle);
        $finish;
      end
      // a row with the clock held starts without a rising edge
      if (cycle > 0 && !stimulus[cycle][ROW_CLOCK_HELD])
        clk = 1'b1;
      #(period_ns * 0.2);
      rst_n = stimulus[cycle][ROW_RST_N];
      scan_en = stimulus[cycle][ROW_SCAN_EN];
      scan_in = stimulus[cycle][7:0];
      #(period_ns * 0.3);
      clk = 1'b0;
      #(period_ns * 0.4);
      $display("SCAN %0d %b", cycle, scan_out);
      #(period_ns * 0.1);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
