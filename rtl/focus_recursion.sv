module focus_recursion #(
  parameter int DELAY_SAMPLES = 2048
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        first_next,
  input  logic        line_run,
  input  logic        enabled,
  input  logic [15:0] line_count,
  input  logic [$clog2(DELAY_SAMPLES)-1:0] start_delay,
  input  logic [15:0] start_depth,
  input  logic [15:0] rate,
  input  logic [15:0] rate_step,
  output logic        hold,
  output logic        skip,
  output logic        open,
  output logic        fault_now,
  output logic        fault
);

  localparam int DELAY_BITS = $clog2(DELAY_SAMPLES);
  localparam logic [DELAY_BITS-1:0] SHORTEST_DELAY = DELAY_BITS'(44);
  localparam logic [4:0] LARGEST_EXCESS = 5'd24;

  logic        line_first;
  logic        update_clk;
  logic        update_enable;
  logic        delay_clk;
  logic [15:0] phase;
  logic [15:0] current_rate;
  logic [DELAY_BITS-1:0] delay;
  logic [4:0]  excess;
  logic        open_flag;

  logic        depth_reached;
  logic [16:0] phase_sum;
  logic        carry_up;
  logic        carry_down;
  logic        advance;
  logic [15:0] phase_next;
  logic [16:0] first_sum;
  logic [16:0] running_sum;
  logic [16:0] rate_sum;
  logic [15:0] rate_stepped;
  logic [15:0] rate_next;
  logic [DELAY_BITS-1:0] delay_base;
  logic [DELAY_BITS-1:0] delay_next;
  logic [4:0]  excess_base;
  logic [4:0]  excess_next;

  // The bank's line-start flag, registered again here because it selects the start values of every register
  // below, which would otherwise hang on one bank-wide net.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_first <= 1'b0;
    end else begin
      line_first <= first_next;
    end
  end

  // aperture, held open from the count that equals the start depth
  assign depth_reached = line_count == start_depth;
  assign open = (open_flag & !line_first) | depth_reached;

  // carry of the phase accumulator
  assign phase_sum = {1'b0, phase} + {1'b0, current_rate};
  assign carry_up = !current_rate[15] & phase_sum[16];
  assign carry_down = current_rate[15] & !phase_sum[16];

  // count zero carries nothing, since one half plus any rate stays in range
  assign advance = open & !line_first;
  assign hold = advance & carry_up;
  assign skip = advance & carry_down;

  // phase update
  always_comb begin
    if (!line_first) begin
      phase_next = phase_sum[15:0];
    end else if (open) begin
      phase_next = {!rate[15], rate[14:0]};
    end else begin
      phase_next = 16'h8000;
    end
  end

  // rate update, saturated
  // The line-start flag picks between two sums rather than ahead of one adder, since it reaches every channel
  // of the bank late and the adder is the recursion's longest chain.
  assign first_sum = {rate[15], rate} + {rate_step[15], rate_step};
  assign running_sum = {current_rate[15], current_rate} + {rate_step[15], rate_step};
  assign rate_sum = line_first ? first_sum : running_sum;

  always_comb begin
    if (rate_sum[16] == rate_sum[15]) begin
      rate_stepped = rate_sum[15:0];
    end else if (rate_sum[16]) begin
      rate_stepped = 16'h8000;
    end else begin
      rate_stepped = 16'h7fff;
    end
  end

  assign rate_next = open ? rate_stepped : rate;

  // delay and excess below the running maximum
  assign delay_base = line_first ? start_delay : delay;
  assign excess_base = line_first ? 5'd0 : excess;

  always_comb begin
    if (hold) begin
      delay_next = delay_base + DELAY_BITS'(1);
    end else if (skip) begin
      delay_next = delay_base - DELAY_BITS'(1);
    end else begin
      delay_next = delay_base;
    end
  end

  always_comb begin
    if (skip) begin
      excess_next = excess_base + 5'd1;
    end else if (hold && excess_base != 5'd0) begin
      excess_next = excess_base - 5'd1;
    end else begin
      excess_next = excess_base;
    end
  end

  // range and skip checks
  // A hold past the longest delay wraps the delay to zero, so the lower bound also catches the upper one.
  assign fault_now = (fault & !line_first) | (delay_base < SHORTEST_DELAY) | (excess_base > LARGEST_EXCESS);

  // update gate
  // It also opens once after the line to clear a fault, so no flag is left over for the next line.
  assign update_enable = (line_run & enabled & (line_first | depth_reached | (open & !fault))) | (!line_run & fault);

  clock_gate u_update_gate (
    .clk(clk),
    .enable(update_enable),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      current_rate <= '0;
      fault <= 1'b0;
      open_flag <= 1'b0;
    end else begin
      phase <= phase_next;
      current_rate <= rate_next;
      fault <= line_run & fault_now;
      open_flag <= open;
    end
  end

  // Delay and excess change only at line start and with a hold or a skip, so they have a gate of their own. It
  // sits beside the update gate rather than below it, so that it adds no level to the clock tree.
  clock_gate u_delay_gate (
    .clk(clk),
    .enable(update_enable & (line_first | hold | skip)),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      excess <= '0;
    end else begin
      delay <= delay_next;
      excess <= excess_next;
    end
  end

endmodule
