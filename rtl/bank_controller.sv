module bank_controller #(
  parameter int BANK = 0,
  parameter int DELAY_SAMPLES = 2048
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             line_start,
  input  logic             run_next,
  input  logic [15:0]      count_next,
  input  logic             chain_enable,
  input  logic [3:0]       channel_enabled,
  input  logic [3:0][31:0] packer_word,
  input  logic [3:0]       fetch,
  input  logic [3:0][$clog2(DELAY_SAMPLES)-6:0] fetch_row,
  input  logic             memtest_access,
  input  logic             memtest_enable_q,
  input  logic [2:0]       memtest_select,
  input  logic [$clog2(DELAY_SAMPLES)-4:0] memtest_address,
  input  logic [31:0]      memtest_write_data,
  input  logic             memtest_write,
  input  logic             memtest_read,
  input  logic [31:0]      sram_dout,
  output logic             bank_clk,
  output logic             first_next,
  output logic             line_first,
  output logic             line_run,
  output logic [15:0]      line_count,
  output logic             sram_men,
  output logic             sram_wen,
  output logic             sram_ren,
  output logic [$clog2(DELAY_SAMPLES)-4:0] sram_addr,
  output logic [31:0]      sram_din,
  output logic [31:0]      read_data,
  output logic [3:0]       read_take
);

  localparam int DELAY_BITS = $clog2(DELAY_SAMPLES);
  localparam int ROW_BITS = DELAY_BITS - 5;
  localparam int TAKE_DELAY = (DELAY_SAMPLES > 2048) ? 1 : 0;

  logic        bank_enable;
  logic        bank_enabled;
  logic        count_clk;
  logic        request_clk;
  logic        read_clk;
  logic        memory_enable;
  logic        read_pending;
  logic        read_capture;
  logic        data_ready;

  logic [1:0]  slot_channel;
  logic [ROW_BITS-1:0] write_row;
  logic        write_request;
  logic        read_request;
  logic        test_request;
  logic        request;
  logic [DELAY_BITS-4:0] address_next;
  logic [31:0] data_next;

  assign bank_enabled = |channel_enabled;

  // bank gate, open from the line start edge to the end of the drain for an enabled bank, which the line
  // register and the bank sum below it need, and while an access is in flight
  assign bank_enable = (chain_enable & bank_enabled) | memtest_enable_q | memory_enable | read_pending | read_capture
    | data_ready;

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // Line state of the bank's units, loaded from line control's next state on the edges that load line control's
  // own registers, so that the copies equal them whenever the bank is enabled. The flags are forced low in a
  // disabled bank, whose clock can still run for a test access during a line, and its units never read the count.
  assign first_next = line_start & bank_enabled;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_first <= 1'b0;
      line_run <= 1'b0;
    end else begin
      line_first <= first_next;
      line_run <= run_next & bank_enabled;
    end
  end

  clock_gate u_count_gate (
    .clk(bank_clk),
    .enable(chain_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
    end else begin
      line_count <= count_next;
    end
  end

  // slot schedule
  // Channel k writes at slot 8 k and reads at 8 k + 4. Word q is written in frame
  // q + 1, so the write row is the frame number minus one.
  assign slot_channel = line_count[4:3];
  assign write_row = line_count[DELAY_BITS-1:5] - ROW_BITS'(1);
  assign write_request = line_run & (line_count[2:0] == 3'd0) & channel_enabled[slot_channel];
  assign read_request = (line_count[2:0] == 3'd4) & fetch[slot_channel];
  assign test_request = memtest_access & (memtest_select == 3'(BANK));
  assign request = write_request | read_request | test_request;

  // Test accesses are taken only with no line, so line_run selects them early.
  always_comb begin
    if (!line_run) begin
      address_next = memtest_address;
      data_next = memtest_write_data;
    end else if (write_request) begin
      address_next = {slot_channel, write_row};
      data_next = packer_word[slot_channel];
    end else begin
      address_next = {slot_channel, fetch_row[slot_channel]};
      data_next = packer_word[slot_channel];
    end
  end

  // SRAM input registers, loaded only with a request
  clock_gate u_request_gate (
    .clk(bank_clk),
    .enable(request),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= '0;
      sram_din <= '0;
    end else begin
      sram_wen <= write_request | (test_request & memtest_write);
      sram_ren <= read_request | (test_request & memtest_read);
      sram_addr <= address_next;
      sram_din <= data_next;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      read_pending <= 1'b0;
      data_ready <= 1'b0;
    end else begin
      memory_enable <= request;
      read_pending <= memory_enable & sram_ren;
      data_ready <= read_capture;
    end
  end

  // The 512-row macro's access is longer than the period, so its read data is taken on the second edge after
  // the one that clocks the read, and the path from A_DOUT carries a multicycle constraint of two.
  if (DELAY_SAMPLES > 2048) begin : g_read
    logic read_second;

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_second <= 1'b0;
      end else begin
        read_second <= read_pending;
      end
    end

    assign read_capture = read_second;
  end else begin : g_read
    assign read_capture = read_pending;
  end

  // scan capture must not reach the macro
  assign sram_men = memory_enable & !test_mode;

  // read-data register at the macro pins
  clock_gate u_read_gate (
    .clk(bank_clk),
    .enable(read_capture),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_dout;
    end
  end

  // A fetch in slot 8 k + 4 is in read_data at slot 8 k + 7, or 8 k + 8 with the two-cycle read, where the
  // slot of channel k + 1 names it.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      read_take[channel] = data_ready & line_run & (slot_channel == 2'(channel + TAKE_DELAY));
    end
  end

endmodule
