`timescale 1ns/1ps

// design under test and its delay depth, set by the bench defines of each level
`ifndef COMO_RBF_TOP
`define COMO_RBF_TOP como_rbf
`endif
`ifndef COMO_RBF_DEPTH
`define COMO_RBF_DEPTH 2048
`endif

module como_rbf_tb;

  localparam int MAX_CYCLES = 65536;
  localparam logic [31:0] FILE_TAG = 32'h434f4d4f;

  // 2,048 samples with 256-row macros, or 4,096 with 512-row macros and a two-cycle read
  localparam int DELAY_SAMPLES = `COMO_RBF_DEPTH;
  localparam int ADDRESS_BITS = $clog2(DELAY_SAMPLES) - 3;
  localparam int READ_LATENCY = (DELAY_SAMPLES > 2048) ? 6 : 5;
  localparam string CASE_FOLDER = (DELAY_SAMPLES > 2048) ? "tests/cases/d4k/" : "tests/cases/";

  // stimulus row fields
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

  // expected row fields
  localparam int EXP_MEMTEST_READ_DATA = 0;
  localparam int EXP_MEMTEST_MASK = 32;
  localparam int EXP_RF_DATA = 64;
  localparam int EXP_RF_VALID = 80;
  localparam int EXP_RF_FIRST = 81;
  localparam int EXP_RF_ERROR = 82;
  localparam int EXP_CMD_READY = 83;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic bs_valid = 1'b0;
  logic [31:0] bs_data = '0;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic memtest_enable = 1'b0;
  logic [2:0] memtest_select = '0;
  logic [ADDRESS_BITS-1:0] memtest_address = '0;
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

  `COMO_RBF_TOP dut (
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

  // word 0 of each file holds the tag and the cycle count, cycle t is word t + 1
  logic [127:0] stimulus [0:MAX_CYCLES];
  logic [95:0] expected [0:MAX_CYCLES];
  logic observed_ready [0:MAX_CYCLES - 1];

  string case_folder = CASE_FOLDER;
  string test_list = "";
  string test_names [$];
  string test_name = "";
  real period_ns = 7.142;
  int cycles = 0;
  int watchdog_cycles = 0;
  bit configured = 1'b0;
  bit failed = 1'b0;

  // protocol state
  int last_valid_cycle = -1;
  bit line_open = 1'b0;
  logic [15:0] previous_rf_data = '0;
  logic [31:0] previous_read_data = '0;

  // throughput figure over the first line of the run
  int figure_first_cycle = -1;
  int figure_last_cycle = -1;
  int figure_samples = 0;
  bit figure_closed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%s", message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // rows before the first one count as reset
  function automatic logic [127:0] stimulus_row(input int cycle);
    if (cycle < 0)
      return '0;
    return stimulus[cycle + 1];
  endfunction

  function automatic bit reset_within(input int first_cycle, input int last_cycle);
    logic [127:0] row;
    for (int cycle = first_cycle; cycle <= last_cycle; cycle++) begin
      row = stimulus_row(cycle);
      if (!row[STIM_RST_N])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic apply_inputs(input logic [127:0] row);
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

  task automatic compare_port(input int cycle, input string port, input logic [31:0] expected_value,
                              input logic [31:0] actual_value, input logic [31:0] mask);
    if (((actual_value ^ expected_value) & mask) !== 32'h0)
      fail($sformatf("cycle %0d: %s expected %0h, actual %0h", cycle, port, expected_value & mask,
                     actual_value & mask));
  endtask

  task automatic check_known(input int cycle);
    if ($isunknown(cmd_ready))
      fail($sformatf("cycle %0d: cmd_ready unknown", cycle));
    if ($isunknown(rf_valid))
      fail($sformatf("cycle %0d: rf_valid unknown", cycle));
    if ($isunknown(rf_first))
      fail($sformatf("cycle %0d: rf_first unknown", cycle));
    if ($isunknown(rf_error))
      fail($sformatf("cycle %0d: rf_error unknown", cycle));
    if (rf_valid === 1'b1 && $isunknown(rf_data))
      fail($sformatf("cycle %0d: rf_data unknown with rf_valid high", cycle));
  endtask

  task automatic check_expected(input int cycle, input logic [95:0] row);
    compare_port(cycle, "cmd_ready", 32'(row[EXP_CMD_READY]), 32'(cmd_ready), 32'h1);
    compare_port(cycle, "rf_valid", 32'(row[EXP_RF_VALID]), 32'(rf_valid), 32'h1);
    compare_port(cycle, "rf_first", 32'(row[EXP_RF_FIRST]), 32'(rf_first), 32'h1);
    compare_port(cycle, "rf_data", 32'(row[EXP_RF_DATA +: 16]), 32'(rf_data), 32'hffff);
    compare_port(cycle, "rf_error", 32'(row[EXP_RF_ERROR]), 32'(rf_error), 32'h1);
    compare_port(cycle, "memtest_read_data", row[EXP_MEMTEST_READ_DATA +: 32], memtest_read_data,
                 row[EXP_MEMTEST_MASK +: 32]);
  endtask

  task automatic check_protocol(input int cycle);
    logic [127:0] row;
    logic [127:0] previous_row;
    int start;

    row = stimulus_row(cycle);
    previous_row = stimulus_row(cycle - 1);
    observed_ready[cycle] = cmd_ready;

    // reset and the two cycles after it
    if (reset_within(cycle - 2, cycle)) begin
      if (cmd_ready || rf_valid || rf_first || rf_error || rf_data != 16'h0 || memtest_read_data != 32'h0)
        fail($sformatf("cycle %0d: output not low in or right after reset", cycle));
      line_open = 1'b0;
      last_valid_cycle = -1;
      if (figure_samples > 0)
        figure_closed = 1'b1;
    end
    if (reset_within(cycle - 3, cycle) && cmd_ready)
      fail($sformatf("cycle %0d: cmd_ready high before cycle r + 3", cycle));

    // memory test holds off commands
    if (previous_row[STIM_MEMTEST_ENABLE] && cmd_ready)
      fail($sformatf("cycle %0d: cmd_ready high after a cycle with memtest_enable", cycle));

    // registered outputs hold between their events
    if (row[STIM_RST_N] && cycle > 0) begin
      if (!rf_valid && rf_data != previous_rf_data)
        fail($sformatf("cycle %0d: rf_data changed without rf_valid", cycle));
      if (memtest_read_data != previous_read_data) begin
        previous_row = stimulus_row(cycle - READ_LATENCY);
        if (!(previous_row[STIM_MEMTEST_READ] && previous_row[STIM_MEMTEST_ENABLE]))
          fail($sformatf("cycle %0d: memtest_read_data changed without a read in cycle %0d", cycle,
                         cycle - READ_LATENCY));
      end
    end
    previous_rf_data = rf_data;
    previous_read_data = memtest_read_data;

    if (rf_first && !rf_valid)
      fail($sformatf("cycle %0d: rf_first without rf_valid", cycle));

    // first sample of a line, 36 cycles after the rise of bs_valid
    if (rf_first) begin
      start = cycle - 36;
      if (line_open)
        fail($sformatf("cycle %0d: rf_first inside a line", cycle));
      else if (start < 1 || reset_within(start - 1, cycle))
        fail($sformatf("cycle %0d: rf_first without a line start in cycle %0d", cycle, start));
      else begin
        row = stimulus_row(start);
        previous_row = stimulus_row(start - 1);
        if (!row[STIM_BS_VALID] || previous_row[STIM_BS_VALID])
          fail($sformatf("cycle %0d: rf_first but bs_valid did not rise in cycle %0d", cycle, start));
        for (int t = start + 1; t <= cycle; t++)
          if (observed_ready[t])
            fail($sformatf("cycle %0d: cmd_ready high in cycle %0d inside the line started in %0d", cycle, t,
                           start));
      end
      line_open = 1'b1;
      last_valid_cycle = cycle;
      if (figure_samples > 0)
        figure_closed = 1'b1;
      if (!figure_closed) begin
        figure_first_cycle = cycle;
        figure_last_cycle = cycle;
        figure_samples = 1;
      end
    end

    // further samples, eight cycles apart
    else if (rf_valid) begin
      if (!line_open)
        fail($sformatf("cycle %0d: rf_valid outside a line", cycle));
      else if (cycle - last_valid_cycle != 8)
        fail($sformatf("cycle %0d: rf_valid %0d cycles after the previous sample", cycle, cycle - last_valid_cycle));
      for (int t = last_valid_cycle + 1; t <= cycle; t++)
        if (observed_ready[t])
          fail($sformatf("cycle %0d: cmd_ready high in cycle %0d inside a line", cycle, t));
      last_valid_cycle = cycle;
      if (!figure_closed) begin
        figure_last_cycle = cycle;
        figure_samples++;
      end
    end

    // end of a line: idle and ready from the cycle after its last sample
    else if (line_open && cycle - last_valid_cycle == 8) begin
      row = stimulus_row(last_valid_cycle);
      if (!row[STIM_MEMTEST_ENABLE] && !observed_ready[last_valid_cycle + 1])
        fail($sformatf("cycle %0d: no RF sample 8 cycles after cycle %0d, and cmd_ready low in cycle %0d",
                       cycle, last_valid_cycle, last_valid_cycle + 1));
      line_open = 1'b0;
      if (figure_samples > 0)
        figure_closed = 1'b1;
    end
  endtask

  // case files of one run, each of which starts with its own reset
  task automatic load_case(input string name);
    test_name = name;
    stimulus[0] = '0;
    expected[0] = '0;
    $readmemh({case_folder, test_name, ".stim"}, stimulus);
    $readmemh({case_folder, test_name, ".expect"}, expected);
    if (stimulus[0][63:32] !== FILE_TAG || expected[0][63:32] !== FILE_TAG)
      fail($sformatf("%s%s.stim or .expect missing or unreadable", case_folder, test_name));
    else if (stimulus[0][31:0] !== expected[0][31:0] || stimulus[0][31:0] > MAX_CYCLES)
      fail($sformatf("%s%s: cycle counts %0d and %0d do not fit", case_folder, test_name, stimulus[0][31:0],
                     expected[0][31:0]));
    cycles = int'(stimulus[0][31:0]);
    for (int t = 0; t < MAX_CYCLES; t++)
      observed_ready[t] = 1'b0;
    last_valid_cycle = -1;
    line_open = 1'b0;
    previous_rf_data = '0;
    previous_read_data = '0;
    watchdog_cycles = 0;
    $display("test %s: %0d cycles, clock period %0.3f ns", test_name, cycles, period_ns);
    if (DELAY_SAMPLES > 2048 || case_folder != CASE_FOLDER)
      $display("delay depth %0d samples, cases in %s", DELAY_SAMPLES, case_folder);
  endtask

  // configuration and clock
  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_list))
      fail("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;

    // release 2.0's cases on the derivative, whose outputs must be the same (+cases=tests/cases/)
    if ($value$plusargs("cases=%s", case_folder) && case_folder.len() > 0 && case_folder[case_folder.len() - 1] != "/")
      case_folder = {case_folder, "/"};

    // +test=A,B replays case A and then case B
    first = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        if (i > first)
          test_names.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    end
    if (test_names.size() == 0)
      fail("no case named in +test");
    configured = 1'b1;

    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // watchdog, restarted with every case
  always @(posedge clk) begin
    if (configured && !failed) begin
      watchdog_cycles++;
      if (watchdog_cycles > cycles + 100)
        fail($sformatf("watchdog: %0d cycles of %s not finished", cycles, test_name));
    end
  end

  // replay and compare
  // drive 20% of the period after the rising edge, sample 10% before the next one
  initial begin
    wait (configured);
    #(period_ns * 0.1);
    rst_n = 1'b0;

    foreach (test_names[index]) begin
      if (failed)
        break;
      load_case(test_names[index]);
      for (int cycle = 0; cycle < cycles && !failed; cycle++) begin
        @(posedge clk);
        #(period_ns * 0.2);
        apply_inputs(stimulus[cycle + 1]);
        #(period_ns * 0.7);
        check_known(cycle);
        check_expected(cycle, expected[cycle + 1]);
        check_protocol(cycle);
      end

      // cycles per RF sample: first to last sample of the run's first line over the samples less one
      if (!failed && test_name == "workload") begin
        if (figure_samples < 2)
          fail("workload: no line of two or more RF samples");
        else
          $display("FIGURE cycles_per_rf_sample %0.3f",
                   real'(figure_last_cycle - figure_first_cycle) / real'(figure_samples - 1));
      end
      if (!failed)
        $display("%0d cycles of %s compared", cycles, test_name);
    end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
