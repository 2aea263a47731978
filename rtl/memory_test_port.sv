module memory_test_port #(
  parameter int DELAY_SAMPLES = 2048
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             memtest_enable,
  input  logic [2:0]       memtest_select,
  input  logic [$clog2(DELAY_SAMPLES)-4:0] memtest_address,
  input  logic [31:0]      memtest_write_data,
  input  logic             memtest_write,
  input  logic             memtest_read,
  input  logic             line_idle,
  input  logic [7:0][31:0] bank_read_data,
  output logic             request_enable,
  output logic [2:0]       request_select,
  output logic [$clog2(DELAY_SAMPLES)-4:0] request_address,
  output logic [31:0]      request_write_data,
  output logic             request_write,
  output logic             request_read,
  output logic             access,
  output logic             fault,
  output logic [31:0]      memtest_read_data
);

  // cycles from a performed read to the bank's read-data register
  localparam int READ_STAGES = (DELAY_SAMPLES > 2048) ? 4 : 3;

  logic       output_clk;
  logic       port_clk;
  logic       port_enable;
  logic       request;
  logic [READ_STAGES-1:0] read_pending;
  logic [2:0] read_select [READ_STAGES];

  // enable register, free running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
    end else begin
      request_enable <= memtest_enable;
    end
  end

  // The request and read-select registers are clocked only around a test, while
  // memtest_enable or its register is high or a read is in flight, so that no
  // line clocks them. Outside that window they are never read.
  assign port_enable = memtest_enable | request_enable | (|read_pending);

  clock_gate u_port_gate (
    .clk(clk),
    .enable(port_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_select <= '0;
      request_address <= '0;
      request_write_data <= '0;
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_select <= memtest_select;
      request_address <= memtest_address;
      request_write_data <= memtest_write_data;
      request_write <= memtest_write;
      request_read <= memtest_read;
    end
  end

  assign request = request_enable && (request_write || request_read) && line_idle;

  // the bank's read data register is loaded three cycles after the access, four with the two-cycle read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[READ_STAGES-2:0], access && request_read};
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_STAGES; i++) begin
        read_select[i] <= '0;
      end
    end else begin
      read_select[0] <= request_select;
      for (int i = 1; i < READ_STAGES; i++) begin
        read_select[i] <= read_select[i - 1];
      end
    end
  end

  // The two-cycle read needs A_DOUT held for two cycles, and the port has no ready signal, so a request to the
  // macro that took an access in the cycle before is dropped and flagged rather than queued.
  if (DELAY_SAMPLES > 2048) begin : g_spacing
    logic access_previous;
    logic same_macro;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_previous <= 1'b0;
      end else begin
        access_previous <= access;
      end
    end

    assign same_macro = access_previous && read_select[0] == request_select;
    assign access = request && !same_macro;
    assign fault = request && same_macro;
  end else begin : g_spacing
    assign access = request;
    assign fault = 1'b0;
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(read_pending[READ_STAGES-1]),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      memtest_read_data <= '0;
    end else begin
      memtest_read_data <= bank_read_data[read_select[READ_STAGES-1]];
    end
  end

endmodule
