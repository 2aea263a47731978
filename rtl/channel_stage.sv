module channel_stage #(
  parameter int K = 0,
  parameter int DELAY_SAMPLES = 2048
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        line_first,
  input  logic        line_run,
  input  logic        enabled,
  input  logic [15:0] line_count,
  input  logic [$clog2(DELAY_SAMPLES)-1:0] start_delay,
  input  logic        hold,
  input  logic        skip,
  input  logic        open,
  input  logic        fault_now,
  input  logic [31:0] read_word,
  input  logic        read_take,
  output logic        fetch,
  output logic [$clog2(DELAY_SAMPLES)-6:0] fetch_row,
  output logic        stage_bit,
  output logic        stage_live
);

  localparam int DELAY_BITS = $clog2(DELAY_SAMPLES);
  localparam int POSITION_BITS = DELAY_BITS + 2;
  localparam int INDEX_BITS = DELAY_BITS - 3;
  localparam int READ_LATENCY = (DELAY_SAMPLES > 2048) ? 5 : 4;

  // word q of the channel starts at sample 32 q + 8 K
  localparam logic [POSITION_BITS-1:0] WORD_OFFSET = POSITION_BITS'(8 * K);
  localparam logic [4:0] READ_SLOT = 5'(8 * K + 4);
  localparam logic [INDEX_BITS-1:0] FIRST_WORD = (K == 0) ? '0 : '1;
  localparam logic signed [POSITION_BITS-1:0] SAMPLE_ZERO = POSITION_BITS'(-8 * K);

  logic        stage_clk;
  logic        stage_enable;
  logic [POSITION_BITS-1:0] position;
  logic [INDEX_BITS-1:0] fetch_index;
  logic [1:0]  fetch_slot;

  logic [POSITION_BITS-1:0] start_position;
  logic [POSITION_BITS-1:0] position_base;
  logic [POSITION_BITS-1:0] position_next;
  logic [INDEX_BITS-1:0] word_index;
  logic [4:0]  bit_index;
  logic        valid;
  logic [INDEX_BITS-1:0] room_margin;
  logic [INDEX_BITS-1:0] frame_lead;
  logic        room;
  logic        written;
  logic [1:0]  slot_after;
  logic [1:0]  slot_before;
  logic [1:0]  read_slot;
  logic [2:0]  candidate;
  logic        bit_next;
  logic        live_next;

  // Position is held as p - 8 K modulo 8192 (16384 at 4,096 samples), so its
  // top bits are the word index modulo 256 (512). Word indices are only compared
  // by difference, which stays well inside that range for a channel that is not
  // faulted.
  assign start_position = POSITION_BITS'(0) - {2'b00, start_delay} - WORD_OFFSET;
  assign position_base = line_first ? start_position : position;
  assign word_index = position_base[POSITION_BITS-1:5];
  assign bit_index = position_base[4:0];

  // position update, carry last
  always_comb begin
    if (hold) begin
      position_next = position_base;
    end else if (skip) begin
      position_next = position_base + POSITION_BITS'(2);
    end else begin
      position_next = position_base + POSITION_BITS'(1);
    end
  end

  // Below count 4096 (8192) the sign of p is exact in the position's width, and
  // from there on p is positive for every delay in range.
  assign valid = (line_count[15:POSITION_BITS-1] != '0) | ($signed(position_base) >= SAMPLE_ZERO);

  // fetch rule
  assign room_margin = word_index + INDEX_BITS'(2) - fetch_index;
  assign frame_lead = line_count[POSITION_BITS-1:5] - fetch_index;
  assign room = !room_margin[INDEX_BITS-1];
  assign written = !frame_lead[INDEX_BITS-1] & (frame_lead != '0);
  assign fetch = line_run & enabled & !fault_now & (line_count[4:0] == READ_SLOT) & room & written;
  assign fetch_row = fetch_index[DELAY_BITS-6:0];

  // buffer slots, word F goes to fetch_slot
  assign slot_after = (fetch_slot == 2'd2) ? 2'd0 : fetch_slot + 2'd1;
  assign slot_before = (fetch_slot == 2'd0) ? 2'd2 : fetch_slot - 2'd1;

  // slot of the read word, F - 1, F - 2 or F - 3 for a room margin of 1, 0 or -1
  always_comb begin
    case (room_margin[1:0])
      2'b01: read_slot = slot_before;
      2'b00: read_slot = slot_after;
      default: read_slot = fetch_slot;
    endcase
  end

  // three word registers, each loaded by its own gate
  for (genvar slot = 0; slot < 3; slot++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(read_take & (slot_before == 2'(slot))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= read_word;
      end
    end

    assign candidate[slot] = word[bit_index];
  end

  // staging bit
  always_comb begin
    case (read_slot)
      2'd0: bit_next = candidate[0];
      2'd1: bit_next = candidate[1];
      default: bit_next = candidate[2];
    endcase
  end

  assign live_next = line_run & enabled & open & valid & !fault_now;

  // stage gate
  // It also opens once after the line, so that stage_live falls with the line.
  assign stage_enable = (line_run & enabled) | stage_live;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      fetch_index <= '0;
      fetch_slot <= '0;
      stage_bit <= 1'b0;
      stage_live <= 1'b0;
    end else begin
      position <= position_next;
      stage_bit <= bit_next;
      stage_live <= live_next;
      if (line_first) begin
        fetch_index <= FIRST_WORD;
        fetch_slot <= 2'd0;
      end else if (fetch) begin
        fetch_index <= fetch_index + INDEX_BITS'(1);
        fetch_slot <= slot_after;
      end
    end
  end

  // a live bit must come from a word that has landed
  landed_word : assert property (
    @(posedge clk) disable iff (!rst_n)
    !live_next || room_margin == '0 || room_margin == '1
      || (room_margin == INDEX_BITS'(1) && !$past(fetch, 1) && !$past(fetch, 2) && !$past(fetch, 3)
        && (READ_LATENCY < 5 || !$past(fetch, 4)))
  ) else $error("channel_stage: live bit from a word that has not landed");

endmodule
