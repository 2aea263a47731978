// A top for the locked testbench that builds como_rbf with the FIR length of the define COMO_RBF_FIR_TAPS and
// release 2.1's delay depth, for the cases at 40 and 56 taps (tests/cases/generate_fir_taps.py). The define has
// no default, so a run that leaves it out does not compile.
module como_rbf_taps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bs_valid,
  input  logic [31:0] bs_data,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        rf_valid,
  output logic        rf_first,
  output logic [15:0] rf_data,
  output logic        rf_error,
  input  logic        memtest_enable,
  input  logic [2:0]  memtest_select,
  input  logic [7:0]  memtest_address,
  input  logic [31:0] memtest_write_data,
  input  logic        memtest_write,
  input  logic        memtest_read,
  output logic [31:0] memtest_read_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  como_rbf #(
    .FIR_TAPS(`COMO_RBF_FIR_TAPS),
    .DELAY_SAMPLES(2048)
  ) u_core (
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
