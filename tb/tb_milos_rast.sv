// ============================================================
// tb_milos_rast.sv   top-level testbench
// ============================================================

module tb_milos_rast;

  timeunit 1ns;
  timeprecision 1ps;

  import milos_rast_test_pkg::*;

  // ==========================================================
  // Design under test
  // ==========================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tri_valid = 1'b0;
  logic [191:0] tri_data = '0;
  logic         tri_ready;
  logic         quad_valid;
  logic [63:0]  quad_data;
  logic         quad_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  milos_rast dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tri_valid  (tri_valid),
    .tri_data   (tri_data),
    .tri_ready  (tri_ready),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_ready (quad_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================
  // Clock and environment
  // ==========================================================

  string    test_name = "";
  int       seed = 0;
  real      period_ns = 0.8888;
  bench_env env;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    env = new(test_name, seed);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      env.run();
    join_none
  end

  // ==========================================================
  // One edge: monitor the cycle that ended, drive the next
  // ==========================================================

  always @(posedge clk) begin
    env.edge_of_clock(rst_n, tri_valid, tri_ready, tri_data, quad_valid, quad_ready, quad_data);
    rst_n      <= env.drive_rst;
    tri_valid  <= env.drive_tri_valid;
    tri_data   <= env.drive_tri_data;
    quad_ready <= env.drive_quad_ready;
    -> env.tick;
  end

endmodule
