`timescale 1ns/1ps

module xcheck_tb;

  localparam int MAX_CYCLES = 65536;
  localparam logic [31:0] FILE_TAG = 32'h434f4d4f;

  // stimulus row fields, as in tests/cases
  localparam int STIM_BS_DATA = 0;
  localparam int STIM_CMD_DATA = 32;
  localparam int STIM_MEMTEST_WRITE_DATA = 64;
  localparam int STIM_MEMTEST_ADDRESS = 96;
  localparam int STIM_MEMTEST_SELECT = 104;
  localparam int STIM_MEMTEST_ENABLE = 107;
  localparam int STIM_MEMTEST_WRITE = 108;
  localparam int STIM_MEMTEST_READ = 109;
  localparam int STIM_CMD_VALID = 110;
  localparam int STIM_BS_VALID = 111;
  localparam int STIM_RST_N = 112;
  localparam int STIM_MEMTEST_ADDRESS_HIGH = 113;

  // XCHECK_DUT and XCHECK_ADDRESS_BITS are the netlist's module and address width, read by the script
  localparam int ADDRESS_BITS = `XCHECK_ADDRESS_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic bs_valid = 1'b0;
  logic [31:0] bs_data = '0;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic memtest_enable = 1'b0;
  logic [2:0] memtest_select = '0;
  logic [ADDRESS_BITS - 1:0] memtest_address = '0;
  logic [31:0] memtest_write_data = '0;
  logic memtest_write = 1'b0;
  logic memtest_read = 1'b0;

  logic cmd_ready;
  logic rf_valid;
  logic rf_first;
  logic [15:0] rf_data;
  logic rf_error;
  logic [31:0] memtest_read_data;
  logic [7:0] scan_out;

  `XCHECK_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .bs_valid(bs_valid),
    .bs_data(bs_data),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rf_valid(rf_valid),
    .rf_first(rf_first),
    .rf_data(rf_data),
    .rf_error(rf_error),
    .memtest_enable(memtest_enable),
    .memtest_select(memtest_select),
    .memtest_address(memtest_address),
    .memtest_write_data(memtest_write_data),
    .memtest_write(memtest_write),
    .memtest_read(memtest_read),
    .memtest_read_data(memtest_read_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  logic [127:0] stimulus [0:MAX_CYCLES];
  string stimulus_file;
  real period_ns = 6.25;
  int cycles = 0;
  int unknown_cycles = 0;
  int samples = 0;

  // In reset and until the synchronized reset has released, every output bit is judged. rst_n is driven 0.2
  // of a period after an edge, and the synchronizer's second stage rises on the second edge after that, so
  // the registers hold their reset values in the cycle of the rise and the two cycles after it.
  localparam int RELEASE_CYCLES = 3;
  localparam int CLOCK_STOPPED = 0;
  localparam int CLOCK_RUNNING = 1;
  localparam int RELEASE = 2;
  localparam int RUN = 3;
  localparam string PHASE_NAMES [4] = '{"reset_clock_stopped", "reset_clock_running", "release", "run"};
  int phase_checks [4] = '{0, 0, 0, 0};
  int phase_unknown [4] = '{0, 0, 0, 0};
  int high_cycles = 0;

  task automatic check_known(input int phase, input string when);
    string unknown;
    bit in_reset;
    in_reset = phase != RUN;
    unknown = "";
    if ($isunknown(cmd_ready))
      unknown = {unknown, " cmd_ready"};
    if ($isunknown(rf_valid))
      unknown = {unknown, " rf_valid"};
    if ($isunknown(rf_first))
      unknown = {unknown, " rf_first"};
    if ($isunknown(rf_error))
      unknown = {unknown, " rf_error"};
    if ((in_reset || rf_valid === 1'b1) && $isunknown(rf_data))
      unknown = {unknown, $sformatf(" rf_data=%h", rf_data)};
    if (in_reset && $isunknown(memtest_read_data))
      unknown = {unknown, $sformatf(" memtest_read_data=%h", memtest_read_data)};
    phase_checks[phase]++;
    if (unknown != "") begin
      phase_unknown[phase]++;
      unknown_cycles++;
      if (unknown_cycles <= 20)
        $display("XCHECK UNKNOWN %s, %s:%s", PHASE_NAMES[phase], when, unknown);
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("XCHECK ERROR no +stimulus=FILE given");
      $finish;
    end
    stimulus[0] = '0;
    $readmemh(stimulus_file, stimulus);
    if (stimulus[0][63:32] !== FILE_TAG || stimulus[0][31:0] > MAX_CYCLES) begin
      $display("XCHECK ERROR %s missing or unreadable", stimulus_file);
      $finish;
    end
    cycles = int'(stimulus[0][31:0]);
    $display("XCHECK START %0d cycles, period %0.3f ns", cycles, period_ns);

    // reset with the clock stopped: every output must clear without an edge
    #(period_ns);
    rst_n = 1'b0;
    #(period_ns * 0.1);
    check_known(CLOCK_STOPPED, "right after rst_n fell");
    #(period_ns * 0.9);
    check_known(CLOCK_STOPPED, "one period after rst_n fell");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(period_ns * 0.2);
      apply_row(stimulus[cycle + 1]);
      high_cycles = rst_n === 1'b1 ? high_cycles + 1 : 0;
      #(period_ns * 0.3);
      clk = 1'b0;
      #(period_ns * 0.4);
      if (rst_n !== 1'b1)
        check_known(CLOCK_RUNNING, $sformatf("cycle %0d", cycle));
      else if (high_cycles <= RELEASE_CYCLES)
        check_known(RELEASE, $sformatf("cycle %0d (r + %0d)", cycle, high_cycles - 1));
      else
        check_known(RUN, $sformatf("cycle %0d", cycle));
      if (rf_valid === 1'b1)
        samples++;
      #(period_ns * 0.1);
    end
    foreach (PHASE_NAMES[phase])
      $display("XCHECK PHASE %s %0d checks, %0d with an unknown output", PHASE_NAMES[phase], phase_checks[phase],
               phase_unknown[phase]);
    $display("XCHECK END %0d cycles, %0d with an unknown output, %0d RF samples", cycles, unknown_cycles, samples);
    $finish;
  end

  task automatic apply_row(input logic [127:0] row);
    rst_n = row[STIM_RST_N];
    bs_valid = row[STIM_BS_VALID];
    bs_data = row[STIM_BS_DATA +: 32];
    cmd_valid = row[STIM_CMD_VALID];
    cmd_data = row[STIM_CMD_DATA +: 32];
    memtest_enable = row[STIM_MEMTEST_ENABLE];
    memtest_select = row[STIM_MEMTEST_SELECT +: 3];
    memtest_address = ADDRESS_BITS'({row[STIM_MEMTEST_ADDRESS_HIGH], row[STIM_MEMTEST_ADDRESS +: 8]});
    memtest_write_data = row[STIM_MEMTEST_WRITE_DATA +: 32];
    memtest_write = row[STIM_MEMTEST_WRITE];
    memtest_read = row[STIM_MEMTEST_READ];
  endtask

endmodule
