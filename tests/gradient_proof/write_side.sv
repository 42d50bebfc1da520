module write_side_proof
  import pdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        pix_tvalid,
  input  logic [63:0] pix_tdata,
  input  logic [7:0]  pix_tkeep,
  input  logic        pix_tlast,
  input  logic [7:0]  pix_tuser,
  input  logic [9:0]  mag_threshold,
  input  logic [63:0] gr0_rdata,
  input  logic [63:0] gr1_rdata
);

  logic                  idle;
  logic                  pix_tready;
  logic                  px_valid;
  logic [PIXEL_BITS-1:0] px_pixel;
  logic [COORD_BITS-1:0] px_x;
  logic [COORD_BITS-1:0] px_y;
  logic [LEVEL_BITS-1:0] px_level;
  logic [COORD_BITS-1:0] px_width;
  logic                  px_row_last;
  logic                  px_flush;
  logic                  px_level_first_row;

  pdet_stream_in u_stream_in (
    .clk(clk), .rst(rst), .scan_en(1'b0), .run(run), .idle(idle),
    .pix_tvalid(pix_tvalid), .pix_tready(pix_tready), .pix_tdata(pix_tdata), .pix_tkeep(pix_tkeep),
    .pix_tlast(pix_tlast), .pix_tuser(pix_tuser),
    .px_valid(px_valid), .px_pixel(px_pixel), .px_x(px_x), .px_y(px_y), .px_level(px_level),
    .px_width(px_width), .px_row_last(px_row_last), .px_flush(px_flush), .px_level_first_row(px_level_first_row)
  );

  // write ports of the original and the mutant
  logic        ce [2][2];
  logic        we [2][2];
  logic [7:0]  addr [2][2];
  logic [63:0] wdata [2][2];

  pdet_gradient u_original (
    .clk(clk), .rst(rst), .scan_en(1'b0), .mag_threshold(mag_threshold),
    .px_valid(px_valid), .px_pixel(px_pixel), .px_x(px_x), .px_y(px_y), .px_level(px_level),
    .px_width(px_width), .px_row_last(px_row_last), .px_flush(px_flush), .px_level_first_row(px_level_first_row),
    .gr0_ce(ce[0][0]), .gr0_we(we[0][0]), .gr0_addr(addr[0][0]), .gr0_wdata(wdata[0][0]), .gr0_rdata(gr0_rdata),
    .gr1_ce(ce[0][1]), .gr1_we(we[0][1]), .gr1_addr(addr[0][1]), .gr1_wdata(wdata[0][1]), .gr1_rdata(gr1_rdata),
    .lb_valid(), .lb_label(), .lb_x(), .lb_y(), .lb_level(), .lb_width(), .lb_row_last()
  );

  pdet_gradient_mutant u_mutant (
    .clk(clk), .rst(rst), .scan_en(1'b0), .mag_threshold(mag_threshold),
    .px_valid(px_valid), .px_pixel(px_pixel), .px_x(px_x), .px_y(px_y), .px_level(px_level),
    .px_width(px_width), .px_row_last(px_row_last), .px_flush(px_flush), .px_level_first_row(px_level_first_row),
    .gr0_ce(ce[1][0]), .gr0_we(we[1][0]), .gr0_addr(addr[1][0]), .gr0_wdata(wdata[1][0]), .gr0_rdata(gr0_rdata),
    .gr1_ce(ce[1][1]), .gr1_we(we[1][1]), .gr1_addr(addr[1][1]), .gr1_wdata(wdata[1][1]), .gr1_rdata(gr1_rdata),
    .lb_valid(), .lb_label(), .lb_x(), .lb_y(), .lb_level(), .lb_width(), .lb_row_last()
  );

  // reset first, and both copies power up alike
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (u_original.row_word_q == u_mutant.row_word_q);
    end
  end

  // Outside a write slot (px_valid high, px_flush low) the original makes no access, and the
  // read-side proof takes any access of the mutant there as writing unknown data.
  logic [2:0] column;
  logic       write_slot;
  logic       stray;

  assign column = px_x[2:0];
  assign write_slot = px_valid && !px_flush;
  assign stray = !write_slot && (column == 3'd7 || (px_row_last && column != 3'd0));

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (started && stray) begin
        assert (!ce[0][m]);
        assert (!ce[1][m] || (m == 0) == !px_y[0]);
        assert (!ce[1][m] || addr[1][m] == px_x[COORD_BITS-1:3]);
      end
      if (started && !stray) begin
        assert (ce[0][m] == ce[1][m]);
        assert (we[0][m] == we[1][m]);
        assert (!ce[0][m] || addr[0][m] == addr[1][m]);
        for (int b = 0; b < 8; b++) begin
          if (ce[0][m] && we[0][m] && b <= column) begin
            assert (wdata[0][m][8*b +: 8] == wdata[1][m][8*b +: 8]);
          end
        end
      end
    end
  end

endmodule
