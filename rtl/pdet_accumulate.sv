module pdet_accumulate
  import pdet_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                ls_valid,
  input  logic [LANES*11-1:0] ls_sum,
  input  logic [10:0]         ls_x,
  input  logic [10:0]         ls_y,
  input  logic [5:0]          ls_level,
  output logic                ps0_ce,
  output logic                ps0_we,
  output logic [7:0]          ps0_addr,
  output logic [255:0]        ps0_wdata,
  input  logic [255:0]        ps0_rdata,
  output logic                ps1_ce,
  output logic                ps1_we,
  output logic [7:0]          ps1_addr,
  output logic [255:0]        ps1_wdata,
  input  logic [255:0]        ps1_rdata,
  output logic                hs_valid,
  output logic [2:0]          hs_beat,
  output logic [63:0]         hs_data,
  output logic [7:0]          hs_cx,
  output logic [7:0]          hs_cy,
  output logic                hs_half,
  output logic [5:0]          hs_level
);

  // A3 segment sums, 14 bits per lane
  logic [LANES*14-1:0] segment;
  logic                segment_first;
  logic                segment_clk;

  assign segment_first = ls_x[2:0] == 3'd0;

  pdet_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (ls_valid),
    .test_enable (scan_en),
    .gclk        (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      segment[14*lane +: 14] <= (segment_first ? 14'd0 : segment[14*lane +: 14]) + {{3{ls_sum[11*lane+10]}}, ls_sum[11*lane +: 11]};
    end
  end

  // segment end and its tag
  logic       segment_end;
  logic       done;
  logic [7:0] done_cx;
  logic [7:0] done_cy;
  logic [2:0] done_row;
  logic [5:0] done_level;
  logic       done_fresh;
  logic       done_final;

  assign segment_end = ls_valid & (ls_x[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= segment_end;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_end) begin
      done_cx <= ls_x[10:3];
      done_cy <= ls_y[10:3];
      done_row <= ls_y[2:0];
      done_level <= ls_level;
    end
  end

  assign done_fresh = done_row[1:0] == 2'd0;
  assign done_final = done_row[1:0] == 2'd3;

  // partial-score port
  // The read of word cx goes out in the segment's second slot, so it can never meet the previous
  // segment's write, which leaves two cycles after that segment's last slot. Rows 0 and 4 start
  // from zero and read nothing, and rows 3 and 7 write nothing, as their sums go to the window stage.
  logic       segment_read;
  logic       write_back;
  logic       ps_ce;
  logic       ps_we;
  logic [7:0] ps_addr;
  logic       read_issued;
  logic       read_returned;

  assign segment_read = ls_valid & (ls_x[2:0] == 3'd1) & (ls_y[1:0] != 2'd0);
  assign write_back = done & ~done_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      ps_ce <= 1'b0;
      ps_we <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      ps_ce <= segment_read | write_back;
      ps_we <= write_back;
      read_issued <= segment_read;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_read | write_back) begin
      ps_addr <= write_back ? done_cx : ls_x[10:3];
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(segment_read && write_back));

  assign ps0_ce = ps_ce;
  assign ps0_we = ps_we;
  assign ps0_addr = ps_addr;
  assign ps1_ce = ps_ce;
  assign ps1_we = ps_we;
  assign ps1_addr = ps_addr;

  // read data register
  logic [511:0] partial;
  logic         partial_clk;

  pdet_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= {ps1_rdata, ps0_rdata};
  end

  // running half-cell sums, 16 bits per lane
  logic [511:0] total;
  logic         total_clk;

  pdet_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gclk        (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      total[16*lane +: 16] <= (done_fresh ? 16'd0 : partial[16*lane +: 16]) + {{2{segment[14*lane+13]}}, segment[14*lane +: 14]};
    end
  end

  assign ps0_wdata = total[255:0];
  assign ps1_wdata = total[511:256];

  // half-cell sums of rows 3 and 7 to the window stage, four lanes a beat
  logic       send_start;
  logic       sending;
  logic [2:0] send_beat;
  logic       send_clk;

  assign send_start = done & done_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      hs_valid <= 1'b0;
    end else begin
      if (send_start) begin
        sending <= 1'b1;
      end else if (sending & (send_beat == 3'd7)) begin
        sending <= 1'b0;
      end
      hs_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      send_beat <= 3'd0;
    end else if (sending) begin
      send_beat <= send_beat + 3'd1;
    end
  end

  pdet_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (sending),
    .test_enable (scan_en),
    .gclk        (send_clk)
  );

  always_ff @(posedge send_clk) begin
    hs_beat <= send_beat;
    hs_data <= total[64*send_beat +: 64];
    if (send_beat == 3'd0) begin
      hs_cx <= done_cx;
      hs_cy <= done_cy;
      hs_half <= done_row[2];
      hs_level <= done_level;
    end
  end

endmodule
