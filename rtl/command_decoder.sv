module command_decoder #(
  parameter int FIR_TAPS = 32,
  parameter int DELAY_SAMPLES = 2048
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      cmd_valid,
  input  logic [31:0]               cmd_data,
  input  logic                      cmd_ready,
  input  logic                      line_armed,
  input  logic                      line_hold,
  output logic [31:0][$clog2(DELAY_SAMPLES)-1:0] start_delay,
  output logic [31:0][15:0]         start_depth,
  output logic [31:0][3:0]          weight,
  output logic [31:0][15:0]         rate,
  output logic [31:0][15:0]         rate_step,
  output logic [FIR_TAPS-1:0][11:0] coefficients,
  output logic [12:0]               line_samples,
  output logic [31:0]               line_mask,
  output logic                      arm,
  output logic                      disarm,
  output logic                      clear,
  output logic                      fault
);

  localparam logic [6:0] MARKER = 7'h5a;
  localparam logic [3:0] TYPE_LINE = 4'd1;
  localparam logic [3:0] TYPE_DISARM = 4'd2;
  localparam logic [3:0] TYPE_CLEAR = 4'd3;
  localparam logic [3:0] TYPE_CHANNEL = 4'd4;
  localparam logic [3:0] TYPE_COEF = 4'd5;
  localparam int REMAINING_WIDTH = $clog2(FIR_TAPS + 1);
  localparam int POINTER_WIDTH = $clog2(FIR_TAPS) > 5 ? $clog2(FIR_TAPS) : 5;

  typedef enum logic [1:0] {
    KIND_LINE,
    KIND_CHANNEL,
    KIND_COEF
  } packet_kind_t;

  logic                       word_clk;
  logic                       parser_clk;
  logic                       first_clk;
  logic                       second_clk;
  logic                       line_clk;
  logic [31:0]                word;
  logic                       word_valid;
  logic                       process_word;
  logic                       in_payload;
  packet_kind_t               kind;
  logic [REMAINING_WIDTH-1:0] remaining;
  logic [POINTER_WIDTH-1:0]   pointer;
  logic [30:0]                payload_first;
  logic [15:0]                payload_second;
  logic                       payload_delay_high;

  logic                       is_header;
  logic [3:0]                 header_type;
  logic [11:0]                header_index;
  logic [7:0]                 header_length;
  logic                       coef_fits;
  logic                       good_header;
  logic                       refused;
  logic                       starts_packet;
  logic                       payload_word;
  logic                       zero_samples;
  logic                       load_first;
  logic                       load_second;
  logic                       commit_line;
  logic                       commit_channel;
  logic                       write_coefficient;

  // word register, loaded whenever a word can be accepted
  clock_gate u_word_gate (
    .clk(clk),
    .enable(cmd_ready),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= cmd_data;
    end
  end

  // a word accepted in the first cycle of a line waits here until the drain ends
  assign process_word = word_valid && !line_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (cmd_ready) begin
      word_valid <= cmd_valid;
    end else if (process_word) begin
      word_valid <= 1'b0;
    end
  end

  // header check
  assign is_header = word[31];
  assign header_type = word[23:20];
  assign header_index = word[19:8];
  assign header_length = word[7:0];
  assign coef_fits = header_length != 8'd0 && 13'(header_index) + 13'(header_length) <= 13'(FIR_TAPS);

  always_comb begin
    good_header = 1'b0;
    if (is_header && word[30:24] == MARKER) begin
      case (header_type)
        TYPE_LINE: good_header = header_length == 8'd3;
        TYPE_DISARM: good_header = header_length == 8'd0;
        TYPE_CLEAR: good_header = header_length == 8'd0;
        TYPE_CHANNEL: good_header = header_length == 8'd3 && header_index[11:5] == 7'd0;
        TYPE_COEF: good_header = coef_fits;
        default: good_header = 1'b0;
      endcase
    end
  end

  assign refused = line_armed && (header_type == TYPE_CLEAR || header_type == TYPE_CHANNEL || header_type == TYPE_COEF);
  assign starts_packet = good_header && !refused && header_length != 8'd0;

  // payload
  assign payload_word = in_payload && !is_header;
  assign zero_samples = kind == KIND_LINE && remaining == REMAINING_WIDTH'(3) && word[12:0] == 13'd0;

  // any fault leaves the parser expecting a header, and the payload words that follow fault again while rf_error is already set
  assign fault = process_word && ((!is_header && !in_payload)
                             || (is_header && in_payload)
                             || (is_header && !good_header)
                             || (good_header && refused)
                             || (payload_word && zero_samples));

  assign arm = process_word && payload_word && kind == KIND_LINE && remaining == REMAINING_WIDTH'(1);
  assign disarm = process_word && good_header && header_type == TYPE_DISARM;
  assign clear = process_word && good_header && !refused && header_type == TYPE_CLEAR;

  // parser state
  // The staging, line and table gates hang on the parser clock, since each of
  // them opens only on a processed word, so that none is clocked during a line.
  clock_gate u_parser_gate (
    .clk(clk),
    .enable(process_word),
    .test_enable(scan_en),
    .gated_clk(parser_clk)
  );

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_payload <= 1'b0;
      kind <= KIND_LINE;
      remaining <= '0;
      pointer <= '0;
    end else if (is_header) begin
      in_payload <= starts_packet;
      remaining <= REMAINING_WIDTH'(header_length);
      pointer <= POINTER_WIDTH'(header_index);
      if (header_type == TYPE_LINE) begin
        kind <= KIND_LINE;
      end else if (header_type == TYPE_CHANNEL) begin
        kind <= KIND_CHANNEL;
      end else begin
        kind <= KIND_COEF;
      end
    end else if (in_payload) begin
      in_payload <= remaining != REMAINING_WIDTH'(1) && !zero_samples;
      remaining <= remaining - 1'b1;
      if (kind == KIND_COEF) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // staging of the first two payload words, written to the tables with the last
  assign load_first = process_word && in_payload && kind != KIND_COEF && remaining == REMAINING_WIDTH'(3);
  assign load_second = process_word && in_payload && kind != KIND_COEF && remaining == REMAINING_WIDTH'(2);

  clock_gate u_first_gate (
    .clk(parser_clk),
    .enable(load_first),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(parser_clk),
    .enable(load_second),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_first <= '0;
    end else begin
      payload_first <= word[30:0];
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_second <= '0;
    end else begin
      payload_second <= word[15:0];
    end
  end

  // The longer delay's top bit comes in bit 16 of a CHANNEL packet's second word, which release 2.0 ignores.
  if (DELAY_SAMPLES > 2048) begin : g_delay_high
    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        payload_delay_high <= 1'b0;
      end else begin
        payload_delay_high <= word[16];
      end
    end
  end else begin : g_delay_high
    assign payload_delay_high = 1'b0;
  end

  // line fields
  assign commit_line = arm;

  clock_gate u_line_gate (
    .clk(parser_clk),
    .enable(commit_line),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_samples <= '0;
      line_mask <= '0;
    end else begin
      line_samples <= payload_first[12:0];
      line_mask <= {word[15:0], payload_second};
    end
  end

  // channel tables
  assign commit_channel = process_word && payload_word && kind == KIND_CHANNEL && remaining == REMAINING_WIDTH'(1);

  for (genvar c = 0; c < 32; c++) begin : g_channel_table
    logic        table_clk;
    logic [30:0] table_first;
    logic [15:0] table_rate;
    logic [15:0] table_step;

    clock_gate u_table_gate (
      .clk(parser_clk),
      .enable(commit_channel && pointer[4:0] == 5'(c)),
      .test_enable(scan_en),
      .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        table_first <= '0;
        table_rate <= '0;
        table_step <= '0;
      end else begin
        table_first <= payload_first;
        table_rate <= payload_second;
        table_step <= word[15:0];
      end
    end

    if (DELAY_SAMPLES > 2048) begin : g_table_high
      logic table_delay_high;

      always_ff @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
          table_delay_high <= 1'b0;
        end else begin
          table_delay_high <= payload_delay_high;
        end
      end

      assign start_delay[c] = {table_delay_high, table_first[26:16]};
    end else begin : g_table_high
      assign start_delay[c] = table_first[26:16];
    end

    assign start_depth[c] = table_first[15:0];
    assign weight[c] = table_first[30:27];
    assign rate[c] = table_rate;
    assign rate_step[c] = table_step;
  end

  // coefficients, one load gate each so that no register needs a hold multiplexer
  assign write_coefficient = process_word && payload_word && kind == KIND_COEF;

  for (genvar i = 0; i < FIR_TAPS; i++) begin : g_coefficient
    logic        coefficient_clk;
    logic [11:0] coefficient;

    clock_gate u_coefficient_gate (
      .clk(parser_clk),
      .enable(write_coefficient && pointer == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(coefficient_clk)
    );

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= '0;
      end else begin
        coefficient <= word[11:0];
      end
    end

    assign coefficients[i] = coefficient;
  end

endmodule
