module pdet_lane_sum
  import pdet_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [256*OFFSETS-1:0]   capture,
  input  logic                     pt_valid,
  input  logic [10:0]              pt_x,
  input  logic [10:0]              pt_y,
  input  logic [5:0]               pt_level,
  output logic [LANES*11-1:0]      ls_sum,
  output logic                     ls_valid,
  output logic [10:0]              ls_x,
  output logic [10:0]              ls_y,
  output logic [5:0]               ls_level
);

  // banks whose pins face field A; with eight offsets the last two face field B
  localparam int WEST = (OFFSETS > 6) ? 6 : OFFSETS / 2;

  // tag through pair register, bank access and capture
  logic [2:0]  valid_delay;
  logic [10:0] x_delay [3];
  logic [10:0] y_delay [3];
  logic [5:0]  level_delay [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], pt_valid};
    end
  end

  always_ff @(posedge clk) begin
    x_delay[0] <= pt_x;
    y_delay[0] <= pt_y;
    level_delay[0] <= pt_level;
    for (int stage = 1; stage < 3; stage++) begin
      x_delay[stage] <= x_delay[stage-1];
      y_delay[stage] <= y_delay[stage-1];
      level_delay[stage] <= level_delay[stage-1];
    end
  end

  // A1 side sums, 11 bits per lane
  logic [LANES*11-1:0] west_next;
  logic [LANES*11-1:0] east_next;
  logic [LANES*11-1:0] west_sum;
  logic [LANES*11-1:0] east_sum;
  logic                side_valid;
  logic [10:0]         side_x;
  logic [10:0]         side_y;
  logic [5:0]          side_level;
  logic                side_clk;

  always_comb begin
    west_next = '0;
    east_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < OFFSETS; bank++) begin
        if (bank < WEST) begin
          west_next[11*lane +: 11] = west_next[11*lane +: 11] + {{3{capture[256*bank+8*lane+7]}}, capture[256*bank+8*lane +: 8]};
        end else begin
          east_next[11*lane +: 11] = east_next[11*lane +: 11] + {{3{capture[256*bank+8*lane+7]}}, capture[256*bank+8*lane +: 8]};
        end
      end
    end
  end

  pdet_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (valid_delay[2]),
    .test_enable (scan_en),
    .gclk        (side_clk)
  );

  always_ff @(posedge side_clk) begin
    west_sum <= west_next;
    east_sum <= east_next;
    side_x <= x_delay[2];
    side_y <= y_delay[2];
    side_level <= level_delay[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid <= 1'b0;
      ls_valid <= 1'b0;
    end else begin
      side_valid <= valid_delay[2];
      ls_valid <= side_valid;
    end
  end

  // A2 lane sums, 11 bits per lane
  logic lane_clk;

  pdet_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (side_valid),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      ls_sum[11*lane +: 11] <= west_sum[11*lane +: 11] + east_sum[11*lane +: 11];
    end
    ls_x <= side_x;
    ls_y <= side_y;
    ls_level <= side_level;
  end

endmodule
