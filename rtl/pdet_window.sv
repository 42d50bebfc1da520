module pdet_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         idle,
  input  logic         hs_valid,
  input  logic [2:0]   hs_beat,
  input  logic [63:0]  hs_data,
  input  logic [7:0]   hs_cx,
  input  logic [7:0]   hs_cy,
  input  logic         hs_half,
  input  logic [5:0]   hs_level,
  output logic         sl_ce,
  output logic         sl_we,
  output logic [7:0]   sl_addr,
  output logic [255:0] sl_wdata,
  input  logic [255:0] sl_rdata,
  input  logic         seq_ce,
  input  logic         seq_we,
  input  logic [7:0]   seq_addr,
  input  logic [255:0] stage_data,
  output logic [255:0] seq_rdata,
  output logic         det_valid,
  output logic [63:0]  det_data
);

  // half-cell sums of one beat, lanes 4j to 4j+3
  logic [15:0] half_sum [4];

  for (genvar i = 0; i < 4; i++) begin : g_half_sum
    assign half_sum[i] = hs_data[16*i +: 16];
  end

  // running sums of the window columns in flight, per beat j
  // first holds window cx (i = 0), second cx-1 (i = 0..1), third cx-2 (i = 0..2)
  logic [17:0] third_sum [8];

  for (genvar j = 0; j < 8; j++) begin : g_beat
    logic        beat_clk;
    logic [15:0] first;
    logic [16:0] second;
    logic [17:0] third;

    pdet_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (hs_valid & (hs_beat == 3'(j))),
      .test_enable (scan_en),
      .gclk        (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      first <= half_sum[0];
      second <= {first[15], first} + {half_sum[1][15], half_sum[1]};
      third <= {second[16], second} + {{2{half_sum[2][15]}}, half_sum[2]};
    end

    assign third_sum[j] = third;
  end

  // completed R_j of window column cx-3, stored by its score-line slot (cy-j) mod 8
  logic [17:0] row_sum_next;
  logic [2:0]  row_slot;
  logic [17:0] row_sum [8];

  assign row_sum_next = third_sum[hs_beat] + {{2{half_sum[3][15]}}, half_sum[3]};
  assign row_slot = hs_cy[2:0] - hs_beat;

  for (genvar s = 0; s < 8; s++) begin : g_row
    logic        row_clk;
    logic [17:0] value;

    pdet_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (hs_valid & (row_slot == 3'(s))),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= row_sum_next;
    end

    assign row_sum[s] = value;
  end

  // The word is read on beat 5 and written back three cycles later. Columns are at least eight
  // cycles apart, so a read never meets the write of the column before. A level's first column
  // updates no word and reads the level's threshold in that slot instead.
  logic       level_start;
  logic       column_update;
  logic       column_read;
  logic       column_end;
  logic [7:0] column_word;
  logic [7:0] read_address;

  assign level_start = (hs_cx == 8'd0) & (hs_cy == 8'd0) & ~hs_half;
  assign column_update = hs_cx >= 8'd3;
  assign column_read = hs_valid & (hs_beat == 3'd5) & (column_update | level_start);
  assign column_end = hs_valid & (hs_beat == 3'd7);
  assign column_word = hs_cx - 8'd3;
  assign read_address = level_start ? {5'b11111, hs_level[5:3]} : column_word;

  // column tag for the update cycle
  logic       update_valid;
  logic       update_word_valid;
  logic       update_threshold;
  logic [7:0] update_word;
  logic [7:0] update_cy;
  logic       update_half;
  logic [5:0] update_level;
  logic       store;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= column_end;
    end
  end

  always_ff @(posedge clk) begin
    if (column_end) begin
      update_word_valid <= column_update;
      update_threshold <= level_start;
      update_word <= column_word;
      update_cy <= hs_cy;
      update_half <= hs_half;
      update_level <= hs_level;
    end
  end

  assign store = update_valid & update_word_valid;

  // score-line port, sequencer while idle
  logic read_issued;
  logic read_returned;
  logic sequencer_owns;

  always_ff @(posedge clk) begin
    if (rst) begin
      sl_ce <= 1'b0;
      sl_we <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      sequencer_owns <= 1'b1;
    end else begin
      sl_ce <= idle ? seq_ce : (column_read | store);
      sl_we <= idle ? (seq_ce & seq_we) : store;
      read_issued <= idle ? (seq_ce & ~seq_we) : column_read;
      read_returned <= read_issued;
      sequencer_owns <= idle;
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      sl_addr <= seq_addr;
    end else if (store) begin
      sl_addr <= update_word;
    end else if (column_read) begin
      sl_addr <= read_address;
    end
  end

  // beats of a column come back to back
  assert property (@(posedge clk) disable iff (rst !== 1'b0) hs_valid && (hs_beat != 3'd7) |=> hs_valid && (hs_beat == $past(hs_beat) + 3'd1));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(column_read && store));

  // read data register, also the sequencer's read-back
  logic [255:0] read_word;
  logic         read_clk;

  pdet_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= sl_rdata;
  end

  assign seq_rdata = read_word;

  // slot update, slot cy mod 8 starts from zero on the half-0 pass
  logic [21:0] slot_sum [8];
  logic        slot_clk;

  pdet_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        slot_start;
    logic [21:0] value;

    assign slot_start = ~update_half & (update_cy[2:0] == 3'(s));

    always_ff @(posedge slot_clk) begin
      value <= (slot_start ? 22'd0 : read_word[32*s +: 22]) + {{4{row_sum[s][17]}}, row_sum[s]};
    end

    assign slot_sum[s] = value;
    assign sl_wdata[32*s +: 32] = sequencer_owns ? stage_data[32*s +: 32] : {{10{value[21]}}, value};
  end

  // level threshold, low 22 bits of slot level[2:0] in word 248 + level[5:3]
  logic [21:0] threshold;

  always_ff @(posedge clk) begin
    if (update_valid & update_threshold) begin
      threshold <= read_word[32*update_level[2:0] +: 22];
    end
  end

  // window (w, cy-7) completes on the half-1 pass at j = 7
  logic        judge;
  logic [2:0]  judge_slot;
  logic [7:0]  judge_column;
  logic [7:0]  judge_row;
  logic [5:0]  judge_level;
  logic [21:0] score;

  always_ff @(posedge clk) begin
    if (rst) begin
      judge <= 1'b0;
    end else begin
      judge <= store & update_half & (update_cy >= 8'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      judge_slot <= update_cy[2:0] + 3'd1;
      judge_column <= update_word;
      judge_row <= update_cy - 8'd7;
      judge_level <= update_level;
    end
  end

  assign score = slot_sum[judge_slot];

  // threshold compare and detection record
  logic [21:0] det_score;
  logic [7:0]  det_column;
  logic [7:0]  det_row;
  logic [5:0]  det_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= judge & ($signed(score) >= $signed(threshold));
    end
  end

  always_ff @(posedge clk) begin
    if (judge) begin
      det_score <= score;
      det_column <= judge_column;
      det_row <= judge_row;
      det_level <= judge_level;
    end
  end

  assign det_data = {10'd0, det_level, det_row, det_column, {10{det_score[21]}}, det_score};

endmodule
