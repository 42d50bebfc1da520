module taint_check
  import pdet_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  idle,
  input  logic [9:0]            mag_threshold,
  input  logic                  px_valid,
  input  logic [PIXEL_BITS-1:0] px_pixel,
  input  logic [COORD_BITS-1:0] px_x,
  input  logic [COORD_BITS-1:0] px_y,
  input  logic [LEVEL_BITS-1:0] px_level,
  input  logic [COORD_BITS-1:0] px_width,
  input  logic                  px_row_last,
  input  logic                  px_flush,
  input  logic                  px_level_first_row,
  input  logic [7:0]            read_taint_even,
  input  logic [7:0]            read_taint_odd,
  input  logic [63:0]           rdata [2][2],
  input  logic [31:0]           lr_rdata [2],
  input  logic                  seq_ce,
  input  logic                  seq_we,
  input  logic [5:0]            seq_addr,
  input  logic [255:0]          ram_rdata
);

  // two copies of the read side, left and right, with the same control and inputs
  logic                          ce [2][2];
  logic                          we [2][2];
  logic [7:0]                    addr [2][2];
  logic [63:0]                   wdata [2][2];
  logic                          lb_valid [2];
  logic [LABEL_BITS-1:0]         lb_label [2];
  logic [COORD_BITS-1:0]         lb_x [2];
  logic [COORD_BITS-1:0]         lb_y [2];
  logic [LEVEL_BITS-1:0]         lb_level [2];
  logic [COORD_BITS-1:0]         lb_width [2];
  logic                          lb_row_last [2];
  logic                          lr_ce [2];
  logic                          lr_we [2];
  logic [7:0]                    lr_addr [2];
  logic [31:0]                   lr_wdata [2];
  logic [INDEX_BITS*OFFSETS-1:0] pair_index [2];
  logic [OFFSETS-1:0]            pair_en [2];
  logic                          pt_valid [2];
  logic [COORD_BITS-1:0]         pt_x [2];
  logic [COORD_BITS-1:0]         pt_y [2];
  logic [LEVEL_BITS-1:0]         pt_level [2];
  logic                          ram_ce [2];
  logic                          ram_we [2];
  logic [5:0]                    ram_addr [2];

  pdet_gradient u_gradient_left (
    .clk(clk), .rst(rst), .scan_en(1'b0), .mag_threshold(mag_threshold),
    .px_valid(px_valid), .px_pixel(px_pixel), .px_x(px_x), .px_y(px_y), .px_level(px_level),
    .px_width(px_width), .px_row_last(px_row_last), .px_flush(px_flush), .px_level_first_row(px_level_first_row),
    .gr0_ce(ce[0][0]), .gr0_we(we[0][0]), .gr0_addr(addr[0][0]), .gr0_wdata(wdata[0][0]), .gr0_rdata(rdata[0][0]),
    .gr1_ce(ce[0][1]), .gr1_we(we[0][1]), .gr1_addr(addr[0][1]), .gr1_wdata(wdata[0][1]), .gr1_rdata(rdata[0][1]),
    .lb_valid(lb_valid[0]), .lb_label(lb_label[0]), .lb_x(lb_x[0]), .lb_y(lb_y[0]),
    .lb_level(lb_level[0]), .lb_width(lb_width[0]), .lb_row_last(lb_row_last[0])
  );

  pdet_pairs u_pairs_left (
    .clk(clk), .rst(rst),
    .lb_valid(lb_valid[0]), .lb_label(lb_label[0]), .lb_x(lb_x[0]), .lb_y(lb_y[0]),
    .lb_level(lb_level[0]), .lb_width(lb_width[0]), .lb_row_last(lb_row_last[0]),
    .lr_ce(lr_ce[0]), .lr_we(lr_we[0]), .lr_addr(lr_addr[0]), .lr_wdata(lr_wdata[0]), .lr_rdata(lr_rdata[0]),
    .pair_index(pair_index[0]), .pair_en(pair_en[0]), .pt_valid(pt_valid[0]), .pt_x(pt_x[0]),
    .pt_y(pt_y[0]), .pt_level(pt_level[0])
  );

  pdet_weight_port u_port_left (
    .clk(clk), .rst(rst), .scan_en(1'b0), .idle(idle),
    .pair_index(pair_index[0][INDEX_BITS-1:0]), .pair_en(pair_en[0][0]),
    .seq_ce(seq_ce), .seq_we(seq_we), .seq_addr(seq_addr),
    .ram_ce(ram_ce[0]), .ram_we(ram_we[0]), .ram_addr(ram_addr[0]), .ram_rdata(ram_rdata), .capture()
  );

  pdet_gradient u_gradient_right (
    .clk(clk), .rst(rst), .scan_en(1'b0), .mag_threshold(mag_threshold),
    .px_valid(px_valid), .px_pixel(px_pixel), .px_x(px_x), .px_y(px_y), .px_level(px_level),
    .px_width(px_width), .px_row_last(px_row_last), .px_flush(px_flush), .px_level_first_row(px_level_first_row),
    .gr0_ce(ce[1][0]), .gr0_we(we[1][0]), .gr0_addr(addr[1][0]), .gr0_wdata(wdata[1][0]), .gr0_rdata(rdata[1][0]),
    .gr1_ce(ce[1][1]), .gr1_we(we[1][1]), .gr1_addr(addr[1][1]), .gr1_wdata(wdata[1][1]), .gr1_rdata(rdata[1][1]),
    .lb_valid(lb_valid[1]), .lb_label(lb_label[1]), .lb_x(lb_x[1]), .lb_y(lb_y[1]),
    .lb_level(lb_level[1]), .lb_width(lb_width[1]), .lb_row_last(lb_row_last[1])
  );

  pdet_pairs u_pairs_right (
    .clk(clk), .rst(rst),
    .lb_valid(lb_valid[1]), .lb_label(lb_label[1]), .lb_x(lb_x[1]), .lb_y(lb_y[1]),
    .lb_level(lb_level[1]), .lb_width(lb_width[1]), .lb_row_last(lb_row_last[1]),
    .lr_ce(lr_ce[1]), .lr_we(lr_we[1]), .lr_addr(lr_addr[1]), .lr_wdata(lr_wdata[1]), .lr_rdata(lr_rdata[1]),
    .pair_index(pair_index[1]), .pair_en(pair_en[1]), .pt_valid(pt_valid[1]), .pt_x(pt_x[1]),
    .pt_y(pt_y[1]), .pt_level(pt_level[1])
  );

  pdet_weight_port u_port_right (
    .clk(clk), .rst(rst), .scan_en(1'b0), .idle(idle),
    .pair_index(pair_index[1][INDEX_BITS-1:0]), .pair_en(pair_en[1][0]),
    .seq_ce(seq_ce), .seq_we(seq_we), .seq_addr(seq_addr),
    .ram_ce(ram_ce[1]), .ram_we(ram_we[1]), .ram_addr(ram_addr[1]), .ram_rdata(ram_rdata), .capture()
  );

  logic [7:0] even_taint;
  logic [7:0] odd_taint;
  logic       centre_taint;
  logic       north_taint;
  logic       s3_centre_taint;
  logic       s3_north_taint;
  logic       s3_south_taint;
  logic       h1_centre_taint;
  logic       h1_dy_taint;
  logic       h2_centre_taint;
  logic       s4_dx_taint;
  logic       s4_dy_taint;
  logic       s5_taint;
  logic       label_taint;
  logic       s_label_taint;
  logic       partner_taint;
  logic       index_taint;
  logic       enable_taint;
  logic       ram_ce_taint;
  logic       ram_addr_taint;

  gradient_taint u_taint (
    .clk(clk), .read_taint_even(read_taint_even), .read_taint_odd(read_taint_odd),
    .s1_read(u_gradient_left.s1_read), .s2_column(u_gradient_left.s2_x[2:0]),
    .s2_odd(u_gradient_left.s2_odd), .s2_row_last(u_gradient_left.s2_row_last),
    .s2_second_row(u_gradient_left.s2_second_row), .s2_flush(u_gradient_left.s2_flush),
    .s3_valid(u_gradient_left.s3_valid), .tail_q(u_gradient_left.tail_q),
    .h1_first(u_gradient_left.h1_first), .lb_valid(lb_valid[0]), .s_valid(u_pairs_left.s_valid),
    .idle(idle),
    .even_taint(even_taint), .odd_taint(odd_taint), .centre_taint(centre_taint), .north_taint(north_taint),
    .s3_centre_taint(s3_centre_taint), .s3_north_taint(s3_north_taint), .s3_south_taint(s3_south_taint),
    .h1_centre_taint(h1_centre_taint), .h1_dy_taint(h1_dy_taint), .h2_centre_taint(h2_centre_taint),
    .s4_dx_taint(s4_dx_taint), .s4_dy_taint(s4_dy_taint), .s5_taint(s5_taint), .label_taint(label_taint),
    .s_label_taint(s_label_taint), .partner_taint(partner_taint), .index_taint(index_taint),
    .enable_taint(enable_taint), .ram_ce_taint(ram_ce_taint), .ram_addr_taint(ram_addr_taint)
  );

  // read data differ only in tainted bytes, and the label-row macro only after a tainted write
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (!read_taint_even[b]) begin
        assume (rdata[0][0][8*b +: 8] == rdata[1][0][8*b +: 8]);
      end
      if (!read_taint_odd[b]) begin
        assume (rdata[0][1][8*b +: 8] == rdata[1][1][8*b +: 8]);
      end
    end
    if (!partner_taint) begin
      assume (lr_rdata[0] == lr_rdata[1]);
    end
  end

  // every value that the taint calls clean is equal on both sides
  `define GRADIENT(name) (u_gradient_left.name == u_gradient_right.name)
  `define PAIRS(name) (u_pairs_left.name == u_pairs_right.name)

  always_comb begin
    assert (ce[0][0] == ce[1][0] && we[0][0] == we[1][0] && addr[0][0] == addr[1][0] && wdata[0][0] == wdata[1][0]);
    assert (ce[0][1] == ce[1][1] && we[0][1] == we[1][1] && addr[0][1] == addr[1][1] && wdata[0][1] == wdata[1][1]);
    assert (lb_valid[0] == lb_valid[1] && lb_x[0] == lb_x[1] && lb_y[0] == lb_y[1] && lb_level[0] == lb_level[1]);
    assert (lb_width[0] == lb_width[1] && lb_row_last[0] == lb_row_last[1]);
    assert (label_taint || lb_label[0] == lb_label[1]);
    assert (lr_ce[0] == lr_ce[1] && lr_we[0] == lr_we[1] && lr_addr[0] == lr_addr[1]);
    assert (partner_taint || lr_wdata[0] == lr_wdata[1]);
    assert (index_taint || pair_index[0] == pair_index[1]);
    assert (enable_taint || pair_en[0] == pair_en[1]);
    assert (pt_valid[0] == pt_valid[1] && pt_x[0] == pt_x[1] && pt_y[0] == pt_y[1] && pt_level[0] == pt_level[1]);
    assert (ram_ce_taint || ram_ce[0] == ram_ce[1]);
    assert (ram_addr_taint || ram_addr[0] == ram_addr[1]);
    assert (ram_we[0] == ram_we[1]);

    for (int b = 0; b < 8; b++) begin
      assert (even_taint[b] || `GRADIENT(even_word_q[8*b +: 8]));
      assert (odd_taint[b] || `GRADIENT(odd_word_q[8*b +: 8]));
    end
    assert (`GRADIENT(row_word_q) && `GRADIENT(edge_centre_q) && `GRADIENT(edge_north_q));
    assert (`GRADIENT(label_level_q) && `GRADIENT(label_width_q));
    assert (`GRADIENT(h1_x) && `GRADIENT(h1_row) && `GRADIENT(h1_first));
    assert (`GRADIENT(h1_row_last) && `GRADIENT(tail_q));
    assert (s3_centre_taint || `GRADIENT(s3_centre));
    assert (s3_north_taint || `GRADIENT(s3_north));
    assert (s3_south_taint || `GRADIENT(s3_south));
    assert (h1_centre_taint || `GRADIENT(h1_centre));
    assert (h1_dy_taint || (`GRADIENT(h1_dy_abs) && `GRADIENT(h1_dy_positive)));
    assert (h2_centre_taint || `GRADIENT(h2_centre));
    assert (s4_dx_taint || (`GRADIENT(s4_ax) && `GRADIENT(s4_dx_positive)));
    assert (s4_dy_taint || (`GRADIENT(s4_ay) && `GRADIENT(s4_dy_positive)));
    assert (s5_taint || (`GRADIENT(s5_ax) && `GRADIENT(s5_ay) && `GRADIENT(s5_ax_scaled)));
    assert (s5_taint || (`GRADIENT(s5_ay_scaled) && `GRADIENT(s5_magnitude)));
    assert (s5_taint || (`GRADIENT(s5_dx_positive) && `GRADIENT(s5_dy_positive)));
    assert (s_label_taint || `PAIRS(s_label));
    assert (partner_taint || (`PAIRS(row_word_q) && `PAIRS(head0_q) && `PAIRS(head1_q)));
    assert (partner_taint || (`PAIRS(next_word_q) && `PAIRS(feed_word_q)));
    assert (partner_taint || (`PAIRS(current_history) && `PAIRS(previous_history)));
  end

endmodule
