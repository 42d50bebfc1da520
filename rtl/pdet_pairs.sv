module pdet_pairs
  import pdet_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            lb_valid,
  input  logic [LABEL_BITS-1:0]           lb_label,
  input  logic [COORD_BITS-1:0]           lb_x,
  input  logic [COORD_BITS-1:0]           lb_y,
  input  logic [LEVEL_BITS-1:0]           lb_level,
  input  logic [COORD_BITS-1:0]           lb_width,
  input  logic                            lb_row_last,

  output logic                            lr_ce,
  output logic                            lr_we,
  output logic [ADDR_BITS-1:0]            lr_addr,
  output logic [LABEL_WORD_BITS-1:0]      lr_wdata,
  input  logic [LABEL_WORD_BITS-1:0]      lr_rdata,

  output logic [INDEX_BITS*OFFSETS-1:0]   pair_index,
  output logic [OFFSETS-1:0]              pair_en,
  output logic                            pt_valid,
  output logic [COORD_BITS-1:0]           pt_x,
  output logic [COORD_BITS-1:0]           pt_y,
  output logic [LEVEL_BITS-1:0]           pt_level
);

  localparam int LB = LABEL_BITS;
  localparam int CB = COORD_BITS;

  // window reach; the previous row is read two columns ahead, the table's furthest east
  localparam int CURRENT_WEST = current_west_reach();
  localparam int PREVIOUS_WEST = previous_west_reach();
  localparam int EAST = 2;
  localparam int WEST = CURRENT_WEST > PREVIOUS_WEST ? CURRENT_WEST : PREVIOUS_WEST;

  // edge flags, kept for the partner replication at the level's edges
  logic [WEST:1] west_edge;
  logic [EAST:1] east_edge;

  always_comb begin
    for (int d = 1; d <= WEST; d++) begin
      west_edge[d] = lb_x < CB'(d);
    end
    for (int d = 1; d <= EAST; d++) begin
      east_edge[d] = {1'b0, lb_x} + (CB + 1)'(d) >= {1'b0, lb_width};
    end
  end

  // label-row macro: row y-1 is read ahead of the labels and overwritten by row y word by word.
  // Words are read at columns 0 and 8g+6, and written at 8g+7 and the row's end, so the two
  // never share a cycle. Column x+2 of the next row (x >= W-2) is taken from head registers.
  logic [2:0]           column;
  logic                 word_cross;
  logic                 word_complete;
  logic                 next_word_exists;
  logic [ADDR_BITS-1:0] read_addr;

  assign column = lb_x[2:0];
  assign word_cross = lb_valid && (west_edge[1] || (column == 3'd6 && !east_edge[2]));
  assign word_complete = lb_valid && (column == 3'd7 || lb_row_last);
  assign next_word_exists = {1'b0, lb_x} + (CB + 1)'(11) <= {1'b0, lb_width};

  always_comb begin
    if (west_edge[1]) begin
      read_addr = ADDR_BITS'(1);
    end else if (next_word_exists) begin
      read_addr = lb_x[CB-1:3] + ADDR_BITS'(2);
    end else begin
      read_addr = '0;
    end
  end

  logic                       lr_ce_q;
  logic                       lr_we_q;
  logic [ADDR_BITS-1:0]       lr_addr_q;
  logic                       read_return_q;
  logic [LABEL_WORD_BITS-1:0] row_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lr_ce_q <= 1'b0;
      lr_we_q <= 1'b0;
      read_return_q <= 1'b0;
    end else begin
      lr_ce_q <= word_cross || word_complete;
      lr_we_q <= word_complete;
      read_return_q <= lr_ce_q && !lr_we_q;
    end
  end

  always_ff @(posedge clk) begin
    lr_addr_q <= word_complete ? lb_x[CB-1:3] : read_addr;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LABELS_PER_WORD; j++) begin
      if (lb_valid && column == 3'(j)) begin
        row_word_q[LB*j +: LB] <= lb_label;
      end
    end
  end

  assign lr_ce = lr_ce_q;
  assign lr_we = lr_we_q;
  assign lr_addr = lr_addr_q;
  assign lr_wdata = row_word_q;

  // first two labels of the row, the next row's previous-row columns 0 and 1
  logic [LB-1:0] head0_q;
  logic [LB-1:0] head1_q;

  always_ff @(posedge clk) begin
    if (lb_valid && lb_x == CB'(0)) begin
      head0_q <= lb_label;
    end
    if (lb_valid && lb_x == CB'(1)) begin
      head1_q <= lb_label;
    end
  end

  // pair stage
  logic                  s_valid;
  logic [LB-1:0]         s_label;
  logic [CB-1:0]         s_x;
  logic [CB-1:0]         s_y;
  logic [LEVEL_BITS-1:0] s_level;
  logic                  s_first_row;
  logic                  s_cross;
  logic [2:0]            s_feed_column;
  logic [WEST:1]         s_west_edge;
  logic [EAST:1]         s_east_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= lb_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_label <= lb_label;
    s_x <= lb_x;
    s_y <= lb_y;
    s_level <= lb_level;
    s_first_row <= lb_y == '0;
    s_cross <= word_cross;
    s_feed_column <= column + 3'd2;
    s_west_edge <= west_edge;
    s_east_edge <= east_edge;
  end

  // previous-row words: the one being used and the one read ahead
  logic [LABEL_WORD_BITS-1:0] feed_word_q;
  logic [LABEL_WORD_BITS-1:0] next_word_q;
  logic [LABEL_WORD_BITS-1:0] feed_source;
  logic [LB-1:0]              feed_label;

  always_ff @(posedge clk) begin
    if (read_return_q) begin
      next_word_q <= lr_rdata;
    end
    if (s_cross) begin
      feed_word_q <= next_word_q;
    end
  end

  assign feed_source = s_cross ? next_word_q : feed_word_q;

  // previous row at x+2
  always_comb begin
    if (s_east_edge[1]) begin
      feed_label = head1_q;
    end else if (s_east_edge[2]) begin
      feed_label = head0_q;
    end else begin
      feed_label = feed_source[LB*s_feed_column +: LB];
    end
  end

  // windows: current row x-CURRENT_WEST .. x, previous row x-PREVIOUS_WEST .. x+2
  logic [LB-1:0] current_history [CURRENT_WEST];
  logic [LB-1:0] previous_history [PREVIOUS_WEST + EAST];
  logic [LB-1:0] current_row [-CURRENT_WEST:0];
  logic [LB-1:0] previous_row [-PREVIOUS_WEST:EAST];

  always_ff @(posedge clk) begin
    if (s_valid) begin
      current_history[0] <= s_label;
      for (int i = 1; i < CURRENT_WEST; i++) begin
        current_history[i] <= current_history[i-1];
      end
      for (int i = 0; i < PREVIOUS_WEST + EAST - 1; i++) begin
        previous_history[i] <= previous_history[i+1];
      end
      previous_history[PREVIOUS_WEST + EAST - 1] <= feed_label;
    end
  end

  always_comb begin
    current_row[0] = s_label;
    for (int i = 1; i <= CURRENT_WEST; i++) begin
      current_row[-i] = current_history[i-1];
    end
    for (int i = -PREVIOUS_WEST; i < EAST; i++) begin
      previous_row[i] = previous_history[i + PREVIOUS_WEST];
    end
    previous_row[EAST] = feed_label;
  end

  // Base revision: a partner column outside the level takes the nearest edge column. The
  // flags are applied from the far offset inwards, so the nearest edge wins.
  logic [LB-1:0]                   partner [OFFSETS];
  logic [OFFSETS-1:0]              enable;
  logic [INDEX_BITS*OFFSETS-1:0]   index;

  always_comb begin
    for (int k = 0; k < OFFSETS; k++) begin
      if (OFFSET_DY[k] == 0) begin
        partner[k] = current_row[OFFSET_DX[k]];
        for (int d = -OFFSET_DX[k]; d >= 1; d--) begin
          if (s_west_edge[d]) begin
            partner[k] = current_row[1 - d];
          end
        end
      end else begin
        partner[k] = previous_row[OFFSET_DX[k]];
        for (int d = -OFFSET_DX[k]; d >= 1; d--) begin
          if (s_west_edge[d]) begin
            partner[k] = previous_row[1 - d];
          end
        end
        for (int d = OFFSET_DX[k]; d >= 1; d--) begin
          if (s_east_edge[d]) begin
            partner[k] = previous_row[d - 1];
          end
        end
      end
      enable[k] = s_valid && !s_label[3] && !partner[k][3] && !(OFFSET_DY[k] != 0 && s_first_row);
      index[INDEX_BITS*k +: INDEX_BITS] = {s_label[2:0], partner[k][2:0]};
    end
  end

  // pair registers
  logic [INDEX_BITS*OFFSETS-1:0] index_q;
  logic [OFFSETS-1:0]            enable_q;
  logic                          valid_q;
  logic [CB-1:0]                 x_q;
  logic [CB-1:0]                 y_q;
  logic [LEVEL_BITS-1:0]         level_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      valid_q <= 1'b0;
    end else begin
      enable_q <= enable;
      valid_q <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_q <= index;
    x_q <= s_x;
    y_q <= s_y;
    level_q <= s_level;
  end

  assign pair_index = index_q;
  assign pair_en = enable_q;
  assign pt_valid = valid_q;
  assign pt_x = x_q;
  assign pt_y = y_q;
  assign pt_level = level_q;

endmodule
