`timescale 1ns/1ps

module gate_activity_tb;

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

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic bs_valid = 1'b0;
  logic [31:0] bs_data = '0;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic memtest_enable = 1'b0;
  logic [2:0] memtest_select = '0;
  logic [7:0] memtest_address = '0;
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

  como_rbf dut (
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

  string test_name = "";
  real period_ns = 6.25;
  int cycles = 0;
  bit configured = 1'b0;
  bit stopped = 1'b0;

  int cycle_now = -1;
  int failures = 0;
  int checked_cycles = 0;
  int bank_open_cycles = 0;
  int request_cycles = 0;

  task automatic stop(input string message);
    if (!stopped) begin
      stopped = 1'b1;
      $display("GATES FAIL test %s: %s", test_name, message);
      $fatal(1, "gate activity check failed");
    end
  endtask

  task automatic apply_inputs(input logic [127:0] row);
    rst_n = row[STIM_RST_N];
    bs_valid = row[STIM_BS_VALID];
    bs_data = row[STIM_BS_DATA +: 32];
    cmd_valid = row[STIM_CMD_VALID];
    cmd_data = row[STIM_CMD_DATA +: 32];
    memtest_enable = row[STIM_MEMTEST_ENABLE];
    memtest_select = row[STIM_MEMTEST_SELECT +: 3];
    memtest_address = row[STIM_MEMTEST_ADDRESS +: 8];
    memtest_write_data = row[STIM_MEMTEST_WRITE_DATA +: 32];
    memtest_write = row[STIM_MEMTEST_WRITE];
    memtest_read = row[STIM_MEMTEST_READ];
  endtask

  // gate enables and the state they follow
  logic [7:0] bank_gate_now;
  logic [7:0] request_gate_now;
  logic [7:0] enabled_now;
  logic [7:0] access_now;
  logic line_now;
  logic slot_now;

  for (genvar b = 0; b < 8; b++) begin : g_probe
    assign bank_gate_now[b] = dut.g_bank[b].u_controller.u_bank_gate.enable;
    assign request_gate_now[b] = dut.g_bank[b].u_controller.u_request_gate.enable;
    assign enabled_now[b] = |dut.channel_mask[4 * b +: 4];
    assign access_now[b] = memtest_enable && (memtest_write || memtest_read) && memtest_select == 3'(b);
  end

  assign line_now = dut.u_line.line_run || dut.u_line.draining;
  assign slot_now = dut.u_line.line_count[1:0] == 2'd0;

  // bit 0 of each history is the cycle being checked, bit 1 the one before
  bit checking = 1'b0;
  logic [5:0] line_history = '0;
  logic [5:0] memtest_history = '0;
  logic [7:0][5:0] enabled_history = '0;
  logic [7:0][1:0] access_history = '0;
  logic [7:0][1:0] bank_gate_history = '0;

  // The gate cell latches its enable while the clock is low, so the enables are taken at the falling edge,
  // after the inputs driven in this cycle have settled. The enable of cycle t - 1 opens the clock of cycle t.
  always @(negedge clk) begin
    if (configured && !stopped && !rst_n) begin
      checking = 1'b1;
      line_history = '0;
      memtest_history = '0;
      enabled_history = '0;
      access_history = '0;
      bank_gate_history = '0;
    end else if (checking && !stopped) begin
      checked_cycles++;
      line_history = {line_history[4:0], line_now};
      memtest_history = {memtest_history[4:0], memtest_enable};
      for (int b = 0; b < 8; b++) begin
        enabled_history[b] = {enabled_history[b][4:0], enabled_now[b]};
        access_history[b] = {access_history[b][0], access_now[b]};
        bank_gate_history[b] = {bank_gate_history[b][0], bank_gate_now[b]};
        bank_open_cycles += int'(bank_gate_now[b] === 1'b1);
        request_cycles += int'(request_gate_now[b] === 1'b1);

        // a line in the cycle itself for its start edge, up to four cycles back for a slot access in flight,
        // and memory test for the register of memtest_enable and an access in flight
        bank_gate_idle : assert (!bank_gate_history[b][1] || |line_history[4:0] || |memtest_history[5:2])
          else begin
            failures++;
            $error("cycle %0d: bank %0d gate open with no line and no memory test", cycle_now, b);
          end

        bank_gate_masked : assert (!bank_gate_history[b][1] || !line_history[1] || |enabled_history[b][4:0]
                                   || |memtest_history[5:2])
          else begin
            failures++;
            $error("cycle %0d: bank %0d gate open in a line with no enabled channel in the bank", cycle_now, b);
          end

        request_gate_slot : assert (!request_gate_now[b] || (line_history[0] && enabled_now[b] && slot_now)
                                    || access_history[b][1])
          else begin
            failures++;
            $error("cycle %0d: bank %0d request gate open outside a slot and with no test access", cycle_now,
                   b);
          end
      end
      if (failures > 0)
        stop($sformatf("%0d assertion failures in cycle %0d", failures, cycle_now));
    end
  end

  // configuration and clock
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      stop("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;

    stimulus[0] = '0;
    expected[0] = '0;
    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".expect"}, expected);
    if (stimulus[0][63:32] !== FILE_TAG || expected[0][63:32] !== FILE_TAG)
      stop($sformatf("tests/cases/%s.stim or .expect missing or unreadable", test_name));
    else if (stimulus[0][31:0] !== expected[0][31:0] || stimulus[0][31:0] > MAX_CYCLES)
      stop($sformatf("tests/cases/%s: cycle counts %0d and %0d do not fit", test_name, stimulus[0][31:0],
                     expected[0][31:0]));
    cycles = int'(stimulus[0][31:0]);
    $display("test %s: %0d cycles, clock period %0.3f ns", test_name, cycles, period_ns);
    configured = 1'b1;

    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    wait (configured);
    #(period_ns * (cycles + 100));
    stop($sformatf("watchdog: %0d cycles not finished", cycles));
  end

  // replay, driven 20% of the period after the rising edge as in the testbench
  initial begin
    wait (configured);
    #(period_ns * 0.1);
    rst_n = 1'b0;

    for (int cycle = 0; cycle < cycles && !stopped; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      apply_inputs(stimulus[cycle + 1]);
      cycle_now = cycle;
    end
    @(posedge clk);

    if (!checking)
      stop("no reset in the stimulus, so no cycle was checked");
    if (!stopped) begin
      $display("%0d cycles checked, bank gates open in %0d and request gates in %0d bank cycles", checked_cycles,
               bank_open_cycles, request_cycles);
      $display("GATES PASS test %s", test_name);
      $finish;
    end
  end

endmodule
