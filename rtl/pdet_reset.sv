module pdet_reset (
  input  logic clk,
  input  logic lite_clk,
  input  logic rst_n,
  input  logic lite_rst_n,
  output logic rst,
  output logic core_hold,
  output logic lite_rst
);

  logic rst_n_sync;
  logic rst_seen;
  logic [2:0] rst_delay;
  logic rst_after;
  logic hold_tail;
  logic lite_rst_n_sync;

  pdet_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  pdet_sync u_lite_rst_sync (
    .clk(lite_clk),
    .d(lite_rst_n),
    .q(lite_rst_n_sync)
  );

  assign rst_seen = ~rst_n_sync;
  assign lite_rst = ~lite_rst_n_sync;

  // Core reset four cycles behind the synchronizer. The configuration side sees the hold at its
  // next lite_clk edge, so its ready outputs fall at least one lite_clk cycle before the core reset.
  always_ff @(posedge clk) begin
    rst_delay <= {rst_delay[1:0], rst_seen};
    rst <= rst_delay[2];
    rst_after <= rst;
  end

  // the tail keeps the hold up until two cycles after rst falls, for pulses of any length
  always_ff @(posedge clk) begin
    hold_tail <= rst_seen | (|rst_delay) | rst | rst_after;
  end

  assign core_hold = rst_seen | hold_tail;

endmodule
