module read_side_proof
  import pdet_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         pix_tvalid,
  input  logic [63:0]  pix_tdata,
  input  logic [7:0]   pix_tkeep,
  input  logic         pix_tlast,
  input  logic [7:0]   pix_tuser,
  input  logic [9:0]   mag_threshold,
  input  logic [63:0]  gr0_rdata,
  input  logic [63:0]  gr1_rdata,
  input  logic [31:0]  lr_rdata,
  input  logic         seq_ce,
  input  logic         seq_we,
  input  logic [5:0]   seq_addr,
  input  logic [255:0] ram_rdata
);

  logic                  idle;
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
    .pix_tvalid(pix_tvalid), .pix_tready(), .pix_tdata(pix_tdata), .pix_tkeep(pix_tkeep),
    .pix_tlast(pix_tlast), .pix_tuser(pix_tuser),
    .px_valid(px_valid), .px_pixel(px_pixel), .px_x(px_x), .px_y(px_y), .px_level(px_level),
    .px_width(px_width), .px_row_last(px_row_last), .px_flush(px_flush), .px_level_first_row(px_level_first_row)
  );

  logic                  ce [2];
  logic                  we [2];
  logic [7:0]            addr [2];
  logic                  lb_valid;
  logic [LABEL_BITS-1:0] lb_label;
  logic [COORD_BITS-1:0] lb_x;
  logic [COORD_BITS-1:0] lb_y;
  logic [LEVEL_BITS-1:0] lb_level;
  logic [COORD_BITS-1:0] lb_width;
  logic                  lb_row_last;

  pdet_gradient u_gradient (
    .clk(clk), .rst(rst), .scan_en(1'b0), .mag_threshold(mag_threshold),
    .px_valid(px_valid), .px_pixel(px_pixel), .px_x(px_x), .px_y(px_y), .px_level(px_level),
    .px_width(px_width), .px_row_last(px_row_last), .px_flush(px_flush), .px_level_first_row(px_level_first_row),
    .gr0_ce(ce[0]), .gr0_we(we[0]), .gr0_addr(addr[0]), .gr0_wdata(), .gr0_rdata(gr0_rdata),
    .gr1_ce(ce[1]), .gr1_we(we[1]), .gr1_addr(addr[1]), .gr1_wdata(), .gr1_rdata(gr1_rdata),
    .lb_valid(lb_valid), .lb_label(lb_label), .lb_x(lb_x), .lb_y(lb_y), .lb_level(lb_level),
    .lb_width(lb_width), .lb_row_last(lb_row_last)
  );

  logic [INDEX_BITS*OFFSETS-1:0] pair_index;
  logic [OFFSETS-1:0]            pair_en;

  pdet_pairs u_pairs (
    .clk(clk), .rst(rst),
    .lb_valid(lb_valid), .lb_label(lb_label), .lb_x(lb_x), .lb_y(lb_y), .lb_level(lb_level),
    .lb_width(lb_width), .lb_row_last(lb_row_last),
    .lr_ce(), .lr_we(), .lr_addr(), .lr_wdata(), .lr_rdata(lr_rdata),
    .pair_index(pair_index), .pair_en(pair_en), .pt_valid(), .pt_x(), .pt_y(), .pt_level()
  );

  // the eight bank ports are alike, so bank 0 stands for all
  logic       ram_ce;
  logic [5:0] ram_addr;

  pdet_weight_port u_port (
    .clk(clk), .rst(rst), .scan_en(1'b0), .idle(idle),
    .pair_index(pair_index[INDEX_BITS-1:0]), .pair_en(pair_en[0]),
    .seq_ce(seq_ce), .seq_we(seq_we), .seq_addr(seq_addr),
    .ram_ce(ram_ce), .ram_we(), .ram_addr(ram_addr), .ram_rdata(ram_rdata), .capture()
  );

  // reset for the first four cycles, so that every pipeline register has been loaded
  logic [2:0] age = 3'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (age != 3'd4) begin
      age <= age + 1'b1;
    end
  end

  assign started = age == 3'd4;

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // levels of the interface: every row as long as the first, at most 1920 pixels and 1080 rows
  always_comb begin
    if (u_stream_in.emit_pixel) begin
      assume (u_stream_in.x_q < 11'd1920);
      assume (u_stream_in.y_q < 11'd1080);
      if (u_stream_in.y_q != '0) begin
        assume (u_stream_in.row_done == (u_stream_in.x_q == u_stream_in.width_last_q));
      end
    end
  end

  // One word address is followed, and it holds any value for the whole run. Taint only ever
  // spreads by OR, so a proof for every single word covers all words together.
  logic [7:0] tracked;

  always_ff @(posedge clk) begin
    tracked <= tracked;
  end

  // taint sources: bytes past the column of a write, and any access of a slot that writes
  // nothing (px_valid low or px_flush high) where the word-write mutant writes
  logic [2:0] column;
  logic       stray;
  logic [7:0] past_column;

  assign column = px_x[2:0];
  assign stray = !(px_valid && !px_flush) && (column == 3'd7 || (px_row_last && column != 3'd0));

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      past_column[b] = 3'(b) > column;
    end
  end

  // tracked word and read register of each macro; a read during a write returns the old word
  logic [7:0] word_taint [2];
  logic [7:0] read_taint [2];

  initial begin
    word_taint[0] = '0;
    word_taint[1] = '0;
    read_taint[0] = '0;
    read_taint[1] = '0;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (stray && (m == 0) == !px_y[0]) begin
        read_taint[m] <= 8'hff;
        if (px_x[COORD_BITS-1:3] == tracked) begin
          word_taint[m] <= 8'hff;
        end
      end else if (ce[m]) begin
        read_taint[m] <= addr[m] == tracked ? word_taint[m] : 8'h00;
        if (we[m] && addr[m] == tracked) begin
          word_taint[m] <= past_column;
        end
      end
    end
  end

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
    .clk(clk), .read_taint_even(read_taint[0]), .read_taint_odd(read_taint[1]),
    .s1_read(u_gradient.s1_read), .s2_column(u_gradient.s2_x[2:0]), .s2_odd(u_gradient.s2_odd),
    .s2_row_last(u_gradient.s2_row_last), .s2_second_row(u_gradient.s2_second_row), .s2_flush(u_gradient.s2_flush),
    .s3_valid(u_gradient.s3_valid), .tail_q(u_gradient.tail_q), .h1_first(u_gradient.h1_first),
    .lb_valid(lb_valid), .s_valid(u_pairs.s_valid), .idle(idle),
    .even_taint(even_taint), .odd_taint(odd_taint), .centre_taint(centre_taint), .north_taint(north_taint),
    .s3_centre_taint(s3_centre_taint), .s3_north_taint(s3_north_taint), .s3_south_taint(s3_south_taint),
    .h1_centre_taint(h1_centre_taint), .h1_dy_taint(h1_dy_taint), .h2_centre_taint(h2_centre_taint),
    .s4_dx_taint(s4_dx_taint), .s4_dy_taint(s4_dy_taint), .s5_taint(s5_taint), .label_taint(label_taint),
    .s_label_taint(s_label_taint), .partner_taint(partner_taint), .index_taint(index_taint),
    .enable_taint(enable_taint), .ram_ce_taint(ram_ce_taint), .ram_addr_taint(ram_addr_taint)
  );

  // the claim: no taint in a valid label, an enabled pair or an enabled bank access
  always_comb begin
    if (started) begin
      assert (!(lb_valid && label_taint));
      assert (!(pair_en != '0 && (index_taint || enable_taint)));
      assert (!(ram_ce && ram_addr_taint));
      assert (!ram_ce_taint);
    end
  end

`ifdef COVER
  // the taint does travel: into a label register that holds no valid label, and from the
  // flush row's writes of the word-write mutant
  always_comb begin
    if (started) begin
      cover (lb_valid);
      cover (!lb_valid && label_taint);
      cover (stray && px_flush && px_x[COORD_BITS-1:3] == tracked);
      cover (word_taint[0] != '0 && word_taint[0] != 8'hff);
    end
  end
`endif

`ifndef CLAIM_ONLY
  // The rest are invariants that let the proof close by induction.

  // width of the level as the write port sees it
  logic        after_reset;
  logic [10:0] width_last;
  logic        row0_done;

  always_ff @(posedge clk) begin
    after_reset <= rst;
    if (px_valid && !px_flush && px_row_last && px_y == '0) begin
      width_last <= px_x;
    end
  end

  assign row0_done = px_y != '0 || px_flush;

  // the tracked word's bytes inside the level, and its write column
  logic [7:0]  in_width;
  logic        has_write;
  logic [10:0] write_x;
  logic        written;
  logic        clean [2];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      in_width[b] = {tracked, 3'(b)} <= width_last;
    end
  end

  assign has_write = tracked < width_last[10:3] || (tracked == width_last[10:3] && width_last[2:0] != 3'd0);
  assign write_x = tracked == width_last[10:3] ? width_last : {tracked, 3'd7};
  assign written = px_x > write_x;
  assign clean[0] = (word_taint[0] & in_width) == '0;
  assign clean[1] = (word_taint[1] & in_width) == '0;

  always_comb begin
    if (started && !after_reset) begin
      // input buffer
      assert (u_stream_in.y_q <= 11'd1080);
      assert (u_stream_in.fill_q != 2'd3);
      if (!u_stream_in.flush_q) begin
        assert (u_stream_in.byte_q == u_stream_in.x_q[2:0]);
      end else begin
        assert (u_stream_in.byte_q == 3'd0);
      end
      if (u_stream_in.fill_q == 2'd0) begin
        assert (u_stream_in.byte_q == 3'd0);
        assert (u_stream_in.write_slot_q == u_stream_in.read_slot_q);
      end else begin
        assert (u_stream_in.write_slot_q == (u_stream_in.read_slot_q ^ (u_stream_in.fill_q == 2'd1)));
      end
      if (u_stream_in.fill_q == 2'd2 || (u_stream_in.fill_q == 2'd1 && !u_stream_in.read_slot_q)) begin
        assert (!u_stream_in.beat0_q[68] || u_stream_in.beat0_q[67]);
        assert (u_stream_in.beat0_q[67] || u_stream_in.beat0_q[66:64] == 3'd7);
      end
      if (u_stream_in.fill_q == 2'd2 || (u_stream_in.fill_q == 2'd1 && u_stream_in.read_slot_q)) begin
        assert (!u_stream_in.beat1_q[68] || u_stream_in.beat1_q[67]);
        assert (u_stream_in.beat1_q[67] || u_stream_in.beat1_q[66:64] == 3'd7);
      end
      if (u_stream_in.y_q != '0 || u_stream_in.flush_q) begin
        assert (u_stream_in.x_q <= u_stream_in.width_last_q);
      end

      // the slot at the write port against the next one
      if (px_valid && !px_row_last) begin
        assert (u_stream_in.x_q == px_x + 1'b1 && u_stream_in.y_q == px_y && u_stream_in.flush_q == px_flush);
      end
      if (px_valid && px_row_last && !px_flush) begin
        assert (u_stream_in.x_q == '0 && u_stream_in.y_q == px_y + 1'b1);
      end
      if (px_valid && px_row_last && px_flush) begin
        assert (u_stream_in.x_q == '0 && u_stream_in.y_q == '0 && !u_stream_in.flush_q);
      end
      if (!px_valid) begin
        assert (u_stream_in.x_q == px_x && u_stream_in.y_q == px_y && !px_flush && !px_row_last);
      end
      if (row0_done && !(px_valid && px_flush && px_row_last)) begin
        assert (width_last == u_stream_in.width_last_q);
      end

      // the tracked word is clean inside the level in every macro row that a later read uses
      if (row0_done && has_write) begin
        assert (clean[!px_y[0]]);
        if (!px_flush && (written || px_y >= 11'd2)) begin
          assert (clean[px_y[0]]);
        end
        if (px_flush && !written && px_y >= 11'd2) begin
          assert (clean[px_y[0]]);
        end
      end
      if (!row0_done && px_x > {tracked, 3'd7}) begin
        assert (word_taint[0] == '0);
      end
    end
  end

  // slots in flight follow one another, and h1 and h2 hold the last two
  logic [10:0] h2_x;
  logic [10:0] h2_row;
  logic [1:0]  loads;

  always_ff @(posedge clk) begin
    if (u_gradient.s3_valid) begin
      h2_x <= u_gradient.h1_x;
      h2_row <= u_gradient.h1_row;
    end
    if (rst) begin
      loads <= 2'd0;
    end else if (u_gradient.s3_valid && loads != 2'd2) begin
      loads <= loads + 1'b1;
    end
  end

  logic [10:0] s2_prev_x;
  logic [10:0] s2_prev_row;
  logic [10:0] s1_prev_x;
  logic [10:0] s1_prev_row;
  logic [10:0] px_prev_x;
  logic [10:0] px_prev_row;
  logic [10:0] next_prev_x;
  logic [10:0] next_prev_row;
  logic [10:0] oldest_x;
  logic        h1_labelled;
  logic        h2_labelled;

  always_comb begin
    s2_prev_x = u_gradient.s3_valid ? u_gradient.s3_x : u_gradient.h1_x;
    s2_prev_row = u_gradient.s3_valid ? u_gradient.s3_row : u_gradient.h1_row;
    s1_prev_x = u_gradient.s2_valid ? u_gradient.s2_x : s2_prev_x;
    s1_prev_row = u_gradient.s2_valid ? u_gradient.s2_row : s2_prev_row;
    px_prev_x = u_gradient.s1_valid ? u_gradient.s1_x : s1_prev_x;
    px_prev_row = u_gradient.s1_valid ? u_gradient.s1_row : s1_prev_row;
    next_prev_x = px_valid ? px_x : px_prev_x;
    next_prev_row = px_valid ? px_y - 1'b1 : px_prev_row;
    oldest_x = u_gradient.s3_valid ? u_gradient.s3_x : u_gradient.s2_valid ? u_gradient.s2_x :
               u_gradient.s1_valid ? u_gradient.s1_x : px_valid ? px_x : u_stream_in.x_q;
  end

  assign h1_labelled = u_gradient.h1_row != 11'h7ff;
  assign h2_labelled = h2_row != 11'h7ff;

  always_comb begin
    if (started) begin
      assert (px_level_first_row == (px_y == '0));
      assert (u_gradient.s1_labelled == (u_gradient.s1_row != 11'h7ff));
      assert (u_gradient.s2_labelled == (u_gradient.s2_row != 11'h7ff));
      assert (u_gradient.s3_labelled == (u_gradient.s3_row != 11'h7ff));
      assert (u_gradient.s2_second_row == (u_gradient.s2_row == '0));
      assert (loads != 2'd3);
      if (loads == 2'd0) begin
        assert (oldest_x == '0);
      end
      if (loads == 2'd1) begin
        assert (u_gradient.h1_first && u_gradient.h1_x == '0);
      end
      if (u_stream_in.x_q != '0) begin
        assert (next_prev_x + 1'b1 == u_stream_in.x_q && next_prev_row == u_stream_in.y_q - 1'b1);
      end
      if (px_valid && px_x != '0) begin
        assert (px_prev_x + 1'b1 == px_x && px_prev_row == px_y - 1'b1);
      end
      if (u_gradient.s1_valid && u_gradient.s1_x != '0) begin
        assert (s1_prev_x + 1'b1 == u_gradient.s1_x && s1_prev_row == u_gradient.s1_row);
      end
      if (u_gradient.s2_valid && u_gradient.s2_x != '0) begin
        assert (s2_prev_x + 1'b1 == u_gradient.s2_x && s2_prev_row == u_gradient.s2_row);
      end
      if (u_gradient.s3_valid && !u_gradient.s3_first) begin
        assert (u_gradient.h1_x + 1'b1 == u_gradient.s3_x && u_gradient.h1_row == u_gradient.s3_row);
      end
      if (!u_gradient.h1_first && loads == 2'd2) begin
        assert (h2_x + 1'b1 == u_gradient.h1_x && h2_row == u_gradient.h1_row);
      end
      if (u_gradient.tail_q) begin
        assert (u_gradient.h1_row_last && h1_labelled);
      end

      // taint stays in the unlabelled first row of a level
      if (u_gradient.s2_valid && u_gradient.s2_labelled && !u_gradient.s2_row_last) begin
        assert (!centre_taint);
        if (!u_gradient.s2_second_row) begin
          assert (!north_taint);
        end
      end
      if (u_gradient.s3_valid && u_gradient.s3_labelled) begin
        assert (!s3_centre_taint && !s3_north_taint && !s3_south_taint);
      end
      if (h1_labelled) begin
        assert (!h1_centre_taint && !h1_dy_taint);
      end
      if (h2_labelled) begin
        assert (!h2_centre_taint);
      end
      if (u_gradient.s4_valid) begin
        assert (!s4_dx_taint && !s4_dy_taint);
      end
      if (u_gradient.s5_valid) begin
        assert (!s5_taint);
      end
      if (u_pairs.s_valid) begin
        assert (!s_label_taint);
      end
      assert (!partner_taint);
    end
  end

`endif

endmodule
