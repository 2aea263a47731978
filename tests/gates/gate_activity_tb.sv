`timescale 1ns/1ps

// design under test, its delay depth and the scope of como_rbf in it, as in the testbench
`ifndef COMO_RBF_TOP
`define COMO_RBF_TOP como_rbf
`endif
`ifndef COMO_RBF_DEPTH
`define COMO_RBF_DEPTH 2048
`endif
`ifndef COMO_RBF_CORE
`define COMO_RBF_CORE dut
`endif

module gate_activity_tb;

  localparam int MAX_CYCLES = 65536;
  localparam logic [31:0] FILE_TAG = 32'h434f4d4f;

  localparam int DELAY_SAMPLES = `COMO_RBF_DEPTH;
  localparam int ADDRESS_BITS = $clog2(DELAY_SAMPLES) - 3;
  localparam string CASE_FOLDER = (DELAY_SAMPLES > 2048) ? "tests/cases/d4k/" : "tests/cases/";
  // edge after the one that clocks a read at which the read-data register loads
  localparam int CAPTURE_EDGE = (DELAY_SAMPLES > 2048) ? 2 : 1;
  // cycles that a test access keeps its bank gate open after memtest_enable, one more with the two-cycle read
  localparam int ACCESS_CYCLES = 3 + CAPTURE_EDGE;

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

  // expected row fields
  localparam int EXP_MEMTEST_READ_DATA = 0;
  localparam int EXP_MEMTEST_MASK = 32;
  localparam int EXP_RF_DATA = 64;
  localparam int EXP_RF_VALID = 80;
  localparam int EXP_RF_FIRST = 81;
  localparam int EXP_RF_ERROR = 82;
  localparam int EXP_CMD_READY = 83;

  // assertions, each counted on its own
  localparam int BANK_GATE_IDLE = 0;
  localparam int BANK_GATE_MASKED = 1;
  localparam int REQUEST_GATE_SLOT = 2;
  localparam int READ_CAPTURE_EDGE = 3;
  localparam int READ_CAPTURED = 4;
  localparam int READ_WINDOW_FREE = 5;
  localparam int LINE_FIRST_COPY = 6;
  localparam int LINE_RUN_COPY = 7;
  localparam int LINE_COUNT_COPY = 8;
  localparam int FIRST_NEXT_MASKED = 9;
  localparam int RECURSION_FIRST_COPY = 10;
  localparam int COUNT_GATE_LINE = 11;
  localparam int COUNT_GATE_ENABLE = 12;
  localparam int DELAY_GATE_CAUSE = 13;
  localparam int DELAY_GATE_TAKEN = 14;
  localparam int SLOT_GATE_SHIFT = 15;
  localparam int SLOT_GATE_ORDER = 16;
  localparam int ASSERTIONS = 17;
  localparam string ASSERTION_NAMES [ASSERTIONS] = '{"bank_gate_idle", "bank_gate_masked", "request_gate_slot",
                                                     "read_capture_edge", "read_captured", "read_window_free",
                                                     "line_first_copy", "line_run_copy", "line_count_copy",
                                                     "first_next_masked", "recursion_first_copy", "count_gate_line",
                                                     "count_gate_enable", "delay_gate_cause", "delay_gate_taken",
                                                     "slot_gate_shift", "slot_gate_order"};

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

  string test_name = "";
  real period_ns = 6.25;
  int cycles = 0;
  bit configured = 1'b0;
  bit stopped = 1'b0;

  int cycle_now = -1;
  int failures [ASSERTIONS] = '{default: 0};
  int first_failure = -1;
  int mismatches = 0;
  int checked_cycles = 0;
  int bank_open_cycles = 0;
  int request_cycles = 0;
  int captures = 0;
  int count_pulses = 0;
  int delay_pulses = 0;
  int slot_pulses = 0;

  task automatic stop(input string message);
    if (!stopped) begin
      stopped = 1'b1;
      $display("GATES FAIL test %s: %s", test_name, message);
      $fatal(1, "gate activity check failed");
    end
  endtask

  // the first few failures of each assertion are printed, all are counted
  task automatic failed(input int assertion, input string message);
    failures[assertion]++;
    if (first_failure < 0)
      first_failure = cycle_now;
    if (failures[assertion] <= 3)
      $error("cycle %0d: %s: %s", cycle_now, ASSERTION_NAMES[assertion], message);
  endtask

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

  // the ports against the case's expected outputs, so that a fault run shows which faults keep them
  task automatic compare_ports(input int cycle, input logic [95:0] row);
    logic [31:0] mask;
    mask = row[EXP_MEMTEST_MASK +: 32];
    if (cmd_ready !== row[EXP_CMD_READY] || rf_valid !== row[EXP_RF_VALID] || rf_first !== row[EXP_RF_FIRST]
        || rf_error !== row[EXP_RF_ERROR] || rf_data !== row[EXP_RF_DATA +: 16]
        || ((memtest_read_data ^ row[EXP_MEMTEST_READ_DATA +: 32]) & mask) !== 32'h0) begin
      mismatches++;
      if (mismatches == 1)
        $display("cycle %0d: port mismatch: cmd_ready %b, rf_valid %b, rf_first %b, rf_error %b, rf_data %h, %s",
                 cycle, cmd_ready, rf_valid, rf_first, rf_error, rf_data,
                 "memtest_read_data against the expected outputs");
    end
  endtask

  // gate enables and the state they follow
  logic [7:0] bank_gate_now;
  logic [7:0] request_gate_now;
  logic [7:0] enabled_now;
  logic [7:0] access_now;
  logic line_now;
  logic slot_now;

  // SRAM pins, the macro clock and the read-data register's clock of each bank
  logic [7:0] sram_enable;
  logic [7:0] sram_read;
  logic [7:0] sram_clock;
  logic [7:0] read_clock;

  for (genvar b = 0; b < 8; b++) begin : g_probe
    assign bank_gate_now[b] = `COMO_RBF_CORE.g_bank[b].u_controller.u_bank_gate.enable;
    assign request_gate_now[b] = `COMO_RBF_CORE.g_bank[b].u_controller.u_request_gate.enable;
    assign enabled_now[b] = |`COMO_RBF_CORE.channel_mask[4 * b +: 4];
    assign access_now[b] = memtest_enable && (memtest_write || memtest_read) && memtest_select == 3'(b);
    assign sram_enable[b] = `COMO_RBF_CORE.g_bank[b].u_memory.g_rows.u_sram.A_MEN;
    assign sram_read[b] = `COMO_RBF_CORE.g_bank[b].u_memory.g_rows.u_sram.A_REN;
    assign sram_clock[b] = `COMO_RBF_CORE.g_bank[b].u_memory.g_rows.u_sram.A_CLK;
    assign read_clock[b] = `COMO_RBF_CORE.g_bank[b].u_controller.read_clk;
  end

  assign line_now = `COMO_RBF_CORE.u_line.line_run || `COMO_RBF_CORE.u_line.draining;
  assign slot_now = `COMO_RBF_CORE.u_line.line_count[1:0] == 2'd0;

  // line state copies in the banks against line control's own registers
  logic [7:0] first_copy_now;
  logic [7:0] first_next_now;
  logic [7:0] run_copy_now;
  logic [7:0][15:0] count_copy_now;
  logic [7:0] count_clock;
  logic line_count_clock;
  logic line_start_now;
  logic line_first_now;
  logic line_run_now;
  logic chain_run_now;
  logic chain_enable_now;
  logic [15:0] line_count_now;

  for (genvar b = 0; b < 8; b++) begin : g_copy_probe
    assign first_copy_now[b] = `COMO_RBF_CORE.g_bank[b].u_controller.line_first;
    assign first_next_now[b] = `COMO_RBF_CORE.g_bank[b].u_controller.first_next;
    assign run_copy_now[b] = `COMO_RBF_CORE.g_bank[b].u_controller.line_run;
    assign count_copy_now[b] = `COMO_RBF_CORE.g_bank[b].u_controller.line_count;
    assign count_clock[b] = `COMO_RBF_CORE.g_bank[b].u_controller.u_count_gate.gated_clk;
  end

  assign line_count_clock = `COMO_RBF_CORE.u_line.u_count_gate.gated_clk;
  assign line_start_now = `COMO_RBF_CORE.u_line.line_start;
  assign line_first_now = `COMO_RBF_CORE.u_line.line_first;
  assign line_run_now = `COMO_RBF_CORE.u_line.line_run;
  assign chain_run_now = `COMO_RBF_CORE.u_line.chain_run;
  assign chain_enable_now = `COMO_RBF_CORE.u_line.chain_enable;
  assign line_count_now = `COMO_RBF_CORE.u_line.line_count;

  // delay gate of each recursion below its update gate
  logic [31:0] update_clock;
  logic [31:0] delay_clock;
  logic [31:0] delay_cause_now;
  logic [31:0] recursion_first_now;

  for (genvar c = 0; c < 32; c++) begin : g_recursion_probe
    assign update_clock[c] = `COMO_RBF_CORE.g_channel[c].u_recursion.u_update_gate.gated_clk;
    assign delay_clock[c] = `COMO_RBF_CORE.g_channel[c].u_recursion.u_delay_gate.gated_clk;
    assign delay_cause_now[c] = `COMO_RBF_CORE.g_channel[c].u_recursion.line_first
      | `COMO_RBF_CORE.g_channel[c].u_recursion.hold | `COMO_RBF_CORE.g_channel[c].u_recursion.skip;
    assign recursion_first_now[c] = `COMO_RBF_CORE.g_channel[c].u_recursion.line_first;
  end

  // FIR delay ring, one gate per slot; a shift is taken from line control's outputs, not from the filter's
  logic [7:0] slot_clock;
  logic shift_now;

  for (genvar s = 0; s < 8; s++) begin : g_slot_probe
    assign slot_clock[s] = `COMO_RBF_CORE.u_fir.g_slot[s].u_gate.gated_clk;
  end

  assign shift_now = `COMO_RBF_CORE.chain_run && `COMO_RBF_CORE.line_phase == 3'd7;

  // bit 0 of each history is the cycle being checked, bit 1 the one before
  bit checking = 1'b0;
  logic [6:0] line_history = '0;
  logic [6:0] memtest_history = '0;
  logic [7:0][6:0] enabled_history = '0;
  logic [7:0][1:0] access_history = '0;
  logic [7:0][1:0] bank_gate_history = '0;

  // enables of the cycle before an edge, for the gate outputs taken in the edge's high phase
  logic chain_enable_before = 1'b0;
  logic [7:0] enabled_before = '0;
  logic [31:0] delay_cause_before = '0;
  logic shift_before = 1'b0;

  // The gate cell latches its enable while the clock is low, so the enables are taken at the falling edge,
  // after the inputs driven in this cycle have settled. The enable of cycle t - 1 opens the clock of cycle t.
  always @(negedge clk) begin
    chain_enable_before = chain_enable_now === 1'b1;
    enabled_before = enabled_now;
    for (int c = 0; c < 32; c++)
      delay_cause_before[c] = delay_cause_now[c] === 1'b1;
    shift_before = shift_now === 1'b1;

    if (configured && !stopped && !rst_n) begin
      checking = 1'b1;
      line_history = '0;
      memtest_history = '0;
      enabled_history = '0;
      access_history = '0;
      bank_gate_history = '0;
    end else if (checking && !stopped) begin
      checked_cycles++;
      line_history = {line_history[5:0], line_now};
      memtest_history = {memtest_history[5:0], memtest_enable};
      for (int b = 0; b < 8; b++) begin
        enabled_history[b] = {enabled_history[b][5:0], enabled_now[b]};
        access_history[b] = {access_history[b][0], access_now[b]};
        bank_gate_history[b] = {bank_gate_history[b][0], bank_gate_now[b]};
        bank_open_cycles += int'(bank_gate_now[b] === 1'b1);
        request_cycles += int'(request_gate_now[b] === 1'b1);

        // a line in the cycle itself for its start edge, up to ACCESS_CYCLES back for a slot access in flight,
        // and memory test for the register of memtest_enable and an access in flight
        if (!(!bank_gate_history[b][1] || |line_history[ACCESS_CYCLES:0]
              || |memtest_history[ACCESS_CYCLES + 1:2]))
          failed(BANK_GATE_IDLE, $sformatf("bank %0d gate open with no line and no memory test", b));

        if (!(!bank_gate_history[b][1] || !line_history[1] || |enabled_history[b][ACCESS_CYCLES:0]
              || |memtest_history[ACCESS_CYCLES + 1:2]))
          failed(BANK_GATE_MASKED, $sformatf("bank %0d gate open in a line with no enabled channel in the bank", b));

        if (!(!request_gate_now[b] || (line_history[0] && enabled_now[b] && slot_now) || access_history[b][1]))
          failed(REQUEST_GATE_SLOT, $sformatf("bank %0d request gate open outside a slot and with no test access",
                                              b));

        // A disabled bank's flags are low and its count is never read, so it may be stale.
        if (first_copy_now[b] !== (line_first_now && enabled_now[b]))
          failed(LINE_FIRST_COPY, $sformatf("bank %0d line_first %b, line control %b, bank enabled %b", b,
                                            first_copy_now[b], line_first_now, enabled_now[b]));

        if (run_copy_now[b] !== (line_run_now && enabled_now[b]))
          failed(LINE_RUN_COPY, $sformatf("bank %0d line_run %b, line control %b, bank enabled %b", b,
                                          run_copy_now[b], line_run_now, enabled_now[b]));

        // first_next also feeds the recursions' own flags, so its mask is checked before an edge loads it. No
        // derivative case clocks a disabled bank during a line, where only the copies would show a lost mask.
        if (first_next_now[b] !== (line_start_now && enabled_now[b]))
          failed(FIRST_NEXT_MASKED, $sformatf("bank %0d first_next %b, line_start %b, bank enabled %b", b,
                                              first_next_now[b], line_start_now, enabled_now[b]));

        if (enabled_now[b] && chain_run_now && count_copy_now[b] !== line_count_now)
          failed(LINE_COUNT_COPY, $sformatf("bank %0d line_count %0d, line control %0d", b, count_copy_now[b],
                                            line_count_now));
      end

      // each recursion registers the line-start flag again, on its bank's clock
      for (int c = 0; c < 32; c++) begin
        if (recursion_first_now[c] !== first_copy_now[c / 4])
          failed(RECURSION_FIRST_COPY, $sformatf("channel %0d line_first %b, bank %0d line_first %b", c,
                                                 recursion_first_now[c], c / 4, first_copy_now[c / 4]));
      end
    end
  end

  // Read-data register against the macro's reads: the register loads exactly on edge E0 + CAPTURE_EDGE of a
  // read clocked at E0, and with the two-cycle read no access reaches the macro at the edge between, which
  // would change A_DOUT inside its multicycle window. The pins are taken before the edge, the clocks in its
  // high phase.
  logic [7:0][2:0] read_history = '0;
  logic [7:0][2:0] access_edge_history = '0;
  int last_slot = -1;

  always @(posedge clk) begin
    logic [7:0] enable_before;
    logic [7:0] read_before;
    enable_before = sram_enable;
    read_before = sram_read;
    #(period_ns * 0.25);
    if (!rst_n) begin
      read_history = '0;
      access_edge_history = '0;
      last_slot = -1;
    end else if (checking && !stopped) begin
      for (int b = 0; b < 8; b++) begin
        access_edge_history[b] = {access_edge_history[b][1:0], sram_clock[b] === 1'b1 && enable_before[b] === 1'b1};
        read_history[b] = {read_history[b][1:0], access_edge_history[b][0] && read_before[b] === 1'b1};
        captures += int'(read_clock[b] === 1'b1);

        if (read_clock[b] === 1'b1 && !read_history[b][CAPTURE_EDGE])
          failed(READ_CAPTURE_EDGE, $sformatf("bank %0d read-data register loads with no read %0d edges before",
                                              b, CAPTURE_EDGE));

        if (read_history[b][CAPTURE_EDGE] && read_clock[b] !== 1'b1)
          failed(READ_CAPTURED, $sformatf("bank %0d read-data register does not load %0d edges after a read", b,
                                          CAPTURE_EDGE));

        if (CAPTURE_EDGE == 2 && read_history[b][2] && access_edge_history[b][1])
          failed(READ_WINDOW_FREE, $sformatf("bank %0d macro accessed at the edge after a read", b));

        count_pulses += int'(count_clock[b] === 1'b1);

        if (enabled_before[b] === 1'b1 && (count_clock[b] === 1'b1) != (line_count_clock === 1'b1))
          failed(COUNT_GATE_LINE, $sformatf("bank %0d count gate %b, line control's count gate %b", b,
                                            count_clock[b], line_count_clock));

        if (count_clock[b] === 1'b1 && !chain_enable_before)
          failed(COUNT_GATE_ENABLE, $sformatf("bank %0d count gate open without chain_enable", b));
      end

      for (int c = 0; c < 32; c++) begin
        delay_pulses += int'(delay_clock[c] === 1'b1);

        if (delay_clock[c] === 1'b1 && !(update_clock[c] === 1'b1 && delay_cause_before[c]))
          failed(DELAY_GATE_CAUSE, $sformatf("channel %0d delay gate open, update gate %b, line_first | hold | skip %b",
                                             c, update_clock[c], delay_cause_before[c]));

        if (update_clock[c] === 1'b1 && delay_cause_before[c] && delay_clock[c] !== 1'b1)
          failed(DELAY_GATE_TAKEN, $sformatf("channel %0d delay gate %b with the update gate open and %s", c,
                                             delay_clock[c], "line_first | hold | skip high"));
      end

      begin
        int opened;
        int slot;
        opened = 0;
        slot = -1;
        for (int s = 0; s < 8; s++) begin
          if (slot_clock[s] === 1'b1) begin
            opened++;
            slot = s;
          end
        end
        slot_pulses += opened;

        if (opened != int'(shift_before))
          failed(SLOT_GATE_SHIFT, $sformatf("FIR slot gates %b open, shift %b", slot_clock, shift_before));

        // the ring runs on across lines, so the order is checked from the first shift after reset
        if (opened == 1) begin
          if (last_slot >= 0 && slot != (last_slot + 1) % 8)
            failed(SLOT_GATE_ORDER, $sformatf("FIR slot %0d opens after slot %0d", slot, last_slot));
          last_slot = slot;
        end
      end
    end
  end

  // configuration and clock
  initial begin
    string case_folder;
    if (!$value$plusargs("test=%s", test_name))
      stop("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;
    case_folder = CASE_FOLDER;

    stimulus[0] = '0;
    expected[0] = '0;
    $readmemh({case_folder, test_name, ".stim"}, stimulus);
    $readmemh({case_folder, test_name, ".expect"}, expected);
    if (stimulus[0][63:32] !== FILE_TAG || expected[0][63:32] !== FILE_TAG)
      stop($sformatf("%s%s.stim or .expect missing or unreadable", case_folder, test_name));
    else if (stimulus[0][31:0] !== expected[0][31:0] || stimulus[0][31:0] > MAX_CYCLES)
      stop($sformatf("%s%s: cycle counts %0d and %0d do not fit", case_folder, test_name, stimulus[0][31:0],
                     expected[0][31:0]));
    cycles = int'(stimulus[0][31:0]);
    $display("test %s: %0d cycles, clock period %0.3f ns, delay depth %0d", test_name, cycles, period_ns,
             DELAY_SAMPLES);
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

  // replay, driven 20% of the period after the rising edge and compared 10% before the next, as in the testbench
  initial begin
    int total;
    wait (configured);
    #(period_ns * 0.1);
    rst_n = 1'b0;

    for (int cycle = 0; cycle < cycles && !stopped; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      apply_inputs(stimulus[cycle + 1]);
      cycle_now = cycle;
      #(period_ns * 0.7);
      compare_ports(cycle, expected[cycle + 1]);
    end
    @(posedge clk);

    if (!checking)
      stop("no reset in the stimulus, so no cycle was checked");
    if (!stopped) begin
      total = 0;
      $display("%0d cycles checked, bank gates open in %0d and request gates in %0d bank cycles", checked_cycles,
               bank_open_cycles, request_cycles);
      $display("%0d read-data loads checked, %0d port mismatches", captures, mismatches);
      $display("%0d bank count-gate, %0d delay-gate and %0d FIR slot-gate pulses checked", count_pulses,
               delay_pulses, slot_pulses);
      for (int assertion = 0; assertion < ASSERTIONS; assertion++) begin
        total += failures[assertion];
        if (failures[assertion] > 0)
          $display("assertion %s failed in %0d checks", ASSERTION_NAMES[assertion], failures[assertion]);
      end
      if (total > 0 || mismatches > 0)
        stop($sformatf("%0d assertion failures from cycle %0d, %0d port mismatches", total, first_failure,
                       mismatches));
      $display("GATES PASS test %s", test_name);
      $finish;
    end
  end

endmodule
