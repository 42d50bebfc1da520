module pdet_gradient
  import pdet_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [MAG_BITS-1:0]       mag_threshold,

  input  logic                      px_valid,
  input  logic [PIXEL_BITS-1:0]     px_pixel,
  input  logic [COORD_BITS-1:0]     px_x,
  input  logic [COORD_BITS-1:0]     px_y,
  input  logic [LEVEL_BITS-1:0]     px_level,
  input  logic [COORD_BITS-1:0]     px_width,
  input  logic                      px_row_last,
  input  logic                      px_flush,
  input  logic                      px_level_first_row,

  output logic                      gr0_ce,
  output logic                      gr0_we,
  output logic [ADDR_BITS-1:0]      gr0_addr,
  output logic [GRAD_WORD_BITS-1:0] gr0_wdata,
  input  logic [GRAD_WORD_BITS-1:0] gr0_rdata,

  output logic                      gr1_ce,
  output logic                      gr1_we,
  output logic [ADDR_BITS-1:0]      gr1_addr,
  output logic [GRAD_WORD_BITS-1:0] gr1_wdata,
  input  logic [GRAD_WORD_BITS-1:0] gr1_rdata,

  output logic                      lb_valid,
  output logic [LABEL_BITS-1:0]     lb_label,
  output logic [COORD_BITS-1:0]     lb_x,
  output logic [COORD_BITS-1:0]     lb_y,
  output logic [LEVEL_BITS-1:0]     lb_level,
  output logic [COORD_BITS-1:0]     lb_width,
  output logic                      lb_row_last
);

  localparam int PB = PIXEL_BITS;
  localparam int CB = COORD_BITS;

  // row words
  logic [2:0]                column;
  logic                      word_read;
  logic                      word_write;
  logic [GRAD_WORD_BITS-1:0] row_word_q;
  logic [GRAD_WORD_BITS-1:0] row_word;

  assign column = px_x[2:0];

  // The last pixel of a row always comes from the edge registers, so a row's last word is
  // never read, and a word of one pixel is neither read nor written. A read (first pixel
  // of a word) and a write (last pixel of a word) therefore never share a cycle.
  assign word_read = px_valid && column == 3'd0 && !px_row_last;
  assign word_write = px_valid && !px_flush && (column == 3'd7 || (px_row_last && column != 3'd0));

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (px_valid && !px_flush && column == 3'(b)) begin
        row_word_q[PB*b +: PB] <= px_pixel;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      row_word[PB*b +: PB] = column == 3'(b) ? px_pixel : row_word_q[PB*b +: PB];
    end
  end

  // row y is written over row y-2 in the macro of its parity
  assign gr0_ce = word_read || (word_write && !px_y[0]);
  assign gr0_we = word_write && !px_y[0];
  assign gr0_addr = px_x[CB-1:3];
  assign gr0_wdata = row_word;

  assign gr1_ce = word_read || (word_write && px_y[0]);
  assign gr1_we = word_write && px_y[0];
  assign gr1_addr = px_x[CB-1:3];
  assign gr1_wdata = row_word;

  // level and width change at a level's row 1, after the previous level's labels have left
  logic [LEVEL_BITS-1:0] label_level_q;
  logic [CB-1:0]         label_width_q;

  always_ff @(posedge clk) begin
    if (px_valid && !px_level_first_row) begin
      label_level_q <= px_level;
      label_width_q <= px_width;
    end
  end

  // stage 1: macro read
  logic          s1_valid;
  logic          s1_read;
  logic [PB-1:0] s1_pixel;
  logic [CB-1:0] s1_x;
  logic [CB-1:0] s1_row;
  logic          s1_odd;
  logic          s1_second_row;
  logic          s1_labelled;
  logic          s1_row_last;
  logic          s1_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      s1_valid <= px_valid;
      s1_read <= word_read;
    end
  end

  always_ff @(posedge clk) begin
    s1_pixel <= px_pixel;
    s1_x <= px_x;
    s1_row <= px_y - 1'b1;
    s1_odd <= px_y[0];
    s1_second_row <= px_y == CB'(1);
    s1_labelled <= !px_level_first_row;
    s1_row_last <= px_row_last;
    s1_flush <= px_flush;
  end

  logic                      word_clk;
  logic [GRAD_WORD_BITS-1:0] even_word_q;
  logic [GRAD_WORD_BITS-1:0] odd_word_q;

  pdet_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (s1_read),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    even_word_q <= gr0_rdata;
    odd_word_q <= gr1_rdata;
  end

  // stage 2: pixel selection
  logic          s2_valid;
  logic [PB-1:0] s2_pixel;
  logic [CB-1:0] s2_x;
  logic [CB-1:0] s2_row;
  logic          s2_odd;
  logic          s2_second_row;
  logic          s2_labelled;
  logic          s2_row_last;
  logic          s2_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_pixel <= s1_pixel;
    s2_x <= s1_x;
    s2_row <= s1_row;
    s2_odd <= s1_odd;
    s2_second_row <= s1_second_row;
    s2_labelled <= s1_labelled;
    s2_row_last <= s1_row_last;
    s2_flush <= s1_flush;
  end

  // The labelled row is y-1: centre is I(x, y-1), south I(x, y) and north I(x, y-2),
  // replicated at the top and bottom of the level.
  logic [PB-1:0] even_pixel;
  logic [PB-1:0] odd_pixel;
  logic [PB-1:0] centre;
  logic [PB-1:0] north;
  logic [PB-1:0] edge_centre_q;
  logic [PB-1:0] edge_north_q;
  logic [PB-1:0] centre_sel;
  logic [PB-1:0] north_sel;
  logic [PB-1:0] south_sel;

  assign even_pixel = even_word_q[PB*s2_x[2:0] +: PB];
  assign odd_pixel = odd_word_q[PB*s2_x[2:0] +: PB];
  assign centre = s2_odd ? even_pixel : odd_pixel;
  assign north = s2_odd ? odd_pixel : even_pixel;
  assign centre_sel = s2_row_last ? edge_centre_q : centre;
  assign north_sel = s2_row_last ? edge_north_q : north;
  assign south_sel = s2_flush ? centre_sel : s2_pixel;

  // last column of the two rows above
  always_ff @(posedge clk) begin
    if (s2_valid && s2_row_last && !s2_flush) begin
      edge_centre_q <= s2_pixel;
      edge_north_q <= edge_centre_q;
    end
  end

  // stage 3: column record
  logic          s3_valid;
  logic [PB-1:0] s3_centre;
  logic [PB-1:0] s3_north;
  logic [PB-1:0] s3_south;
  logic [CB-1:0] s3_x;
  logic [CB-1:0] s3_row;
  logic          s3_first;
  logic          s3_labelled;
  logic          s3_row_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_centre <= centre_sel;
    s3_north <= s2_second_row ? centre_sel : north_sel;
    s3_south <= south_sel;
    s3_x <= s2_x;
    s3_row <= s2_row;
    s3_first <= s2_x == '0;
    s3_labelled <= s2_labelled;
    s3_row_last <= s2_row_last;
  end

  // vertical difference
  logic [PB:0]   dy_down;
  logic [PB:0]   dy_up;
  logic [PB-1:0] dy_abs;

  assign dy_down = {1'b0, s3_south} - {1'b0, s3_north};
  assign dy_up = {1'b0, s3_north} - {1'b0, s3_south};
  assign dy_abs = dy_down[PB] ? dy_up[PB-1:0] : dy_down[PB-1:0];

  // previous two columns
  logic [PB-1:0] h1_centre;
  logic [PB-1:0] h1_dy_abs;
  logic          h1_dy_positive;
  logic [CB-1:0] h1_x;
  logic [CB-1:0] h1_row;
  logic          h1_first;
  logic          h1_row_last;
  logic [PB-1:0] h2_centre;
  logic          tail_q;

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      h1_centre <= s3_centre;
      h1_dy_abs <= dy_abs;
      h1_dy_positive <= dy_up[PB];
      h1_x <= s3_x;
      h1_row <= s3_row;
      h1_first <= s3_first;
      h1_row_last <= s3_row_last;
      h2_centre <= h1_centre;
    end
  end

  // The label of column x-1 starts when column x arrives. The last column starts one cycle
  // after it arrives, in the cycle taken by the next row's column 0, which starts none.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= 1'b0;
    end else begin
      tail_q <= s3_valid && s3_labelled && s3_row_last;
    end
  end

  logic          label_start;
  logic [PB-1:0] east;
  logic [PB-1:0] west;
  logic [PB:0]   dx_right;
  logic [PB:0]   dx_left;
  logic [PB-1:0] dx_abs;

  assign label_start = tail_q || (s3_valid && s3_labelled && !s3_first);
  assign east = tail_q ? h1_centre : s3_centre;
  assign west = h1_first ? h1_centre : h2_centre;
  assign dx_right = {1'b0, east} - {1'b0, west};
  assign dx_left = {1'b0, west} - {1'b0, east};
  assign dx_abs = dx_right[PB] ? dx_left[PB-1:0] : dx_right[PB-1:0];

  // stage 4: magnitudes
  logic          s4_valid;
  logic [PB-1:0] s4_ax;
  logic [PB-1:0] s4_ay;
  logic          s4_dx_positive;
  logic          s4_dy_positive;
  logic [CB-1:0] s4_x;
  logic [CB-1:0] s4_row;
  logic          s4_row_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= label_start;
    end
  end

  always_ff @(posedge clk) begin
    s4_ax <= dx_abs;
    s4_ay <= h1_dy_abs;
    s4_dx_positive <= dx_left[PB];
    s4_dy_positive <= h1_dy_positive;
    s4_x <= h1_x;
    s4_row <= h1_row;
    s4_row_last <= h1_row_last;
  end

  // stage 5: products and sum
  localparam int PRODUCT_BITS = PB + 7;

  logic                    s5_valid;
  logic [PB-1:0]           s5_ax;
  logic [PB-1:0]           s5_ay;
  logic [PRODUCT_BITS-1:0] s5_ax_scaled;
  logic [PRODUCT_BITS-1:0] s5_ay_scaled;
  logic [PB:0]             s5_magnitude;
  logic                    s5_dx_positive;
  logic                    s5_dy_positive;
  logic [CB-1:0]           s5_x;
  logic [CB-1:0]           s5_row;
  logic                    s5_row_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_ax <= s4_ax;
    s5_ay <= s4_ay;
    s5_ax_scaled <= PRODUCT_BITS'(s4_ax) * PRODUCT_BITS'(106);
    s5_ay_scaled <= PRODUCT_BITS'(s4_ay) * PRODUCT_BITS'(106);
    s5_magnitude <= {1'b0, s4_ax} + {1'b0, s4_ay};
    s5_dx_positive <= s4_dx_positive;
    s5_dy_positive <= s4_dy_positive;
    s5_x <= s4_x;
    s5_row <= s4_row;
    s5_row_last <= s4_row_last;
  end

  // stage 6: orientation bin
  logic                  no_edge;
  logic                  horizontal;
  logic                  vertical;
  logic [LABEL_BITS-1:0] label;

  assign no_edge = MAG_BITS'(s5_magnitude) < mag_threshold || s5_magnitude == '0;
  assign horizontal = {s5_ay, 8'd0} <= (PB + 8)'(s5_ax_scaled);
  assign vertical = {s5_ax, 8'd0} <= (PB + 8)'(s5_ay_scaled);

  always_comb begin
    if (no_edge) begin
      label = LABEL_NONE;
    end else if (horizontal) begin
      label = s5_dx_positive ? 4'd0 : 4'd4;
    end else if (vertical) begin
      label = s5_dy_positive ? 4'd2 : 4'd6;
    end else if (s5_dx_positive) begin
      label = s5_dy_positive ? 4'd1 : 4'd7;
    end else begin
      label = s5_dy_positive ? 4'd3 : 4'd5;
    end
  end

  logic                  label_valid_q;
  logic [LABEL_BITS-1:0] label_q;
  logic [CB-1:0]         label_x_q;
  logic [CB-1:0]         label_row_q;
  logic                  label_row_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      label_valid_q <= 1'b0;
    end else begin
      label_valid_q <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    label_q <= label;
    label_x_q <= s5_x;
    label_row_q <= s5_row;
    label_row_last_q <= s5_row_last;
  end

  assign lb_valid = label_valid_q;
  assign lb_label = label_q;
  assign lb_x = label_x_q;
  assign lb_y = label_row_q;
  assign lb_level = label_level_q;
  assign lb_width = label_width_q;
  assign lb_row_last = label_row_last_q;

endmodule
