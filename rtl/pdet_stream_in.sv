module pdet_stream_in
  import pdet_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  run,
  output logic                  idle,

  input  logic                  pix_tvalid,
  output logic                  pix_tready,
  input  logic [63:0]           pix_tdata,
  input  logic [7:0]            pix_tkeep,
  input  logic                  pix_tlast,
  input  logic [7:0]            pix_tuser,

  output logic                  px_valid,
  output logic [PIXEL_BITS-1:0] px_pixel,
  output logic [COORD_BITS-1:0] px_x,
  output logic [COORD_BITS-1:0] px_y,
  output logic [LEVEL_BITS-1:0] px_level,
  output logic [COORD_BITS-1:0] px_width,
  output logic                  px_row_last,
  output logic                  px_flush,
  output logic                  px_level_first_row
);

  // IDLE rises DRAIN_CYCLES + 1 cycles after the last slot leaves this unit. The count covers
  // the slot's way through gradient, pairs, weight ports, lane sums, accumulator and window
  // stage to its last score-line write, and stays below the 64 cycles allowed for IDLE.
  localparam int DRAIN_CYCLES = 56;
  localparam int DRAIN_BITS = 6;

  logic                  ready_q;
  logic                  idle_q;
  logic                  in_level_q;
  logic                  hold_q;
  logic [LEVEL_BITS-1:0] level_q;
  logic [DRAIN_BITS-1:0] drain_q;

  logic [1:0]            fill_q;
  logic                  write_slot_q;
  logic                  read_slot_q;
  logic [2:0]            byte_q;
  logic                  flush_q;
  logic [COORD_BITS-1:0] x_q;
  logic [COORD_BITS-1:0] y_q;
  logic [COORD_BITS-1:0] width_q;
  logic [COORD_BITS-1:0] width_last_q;
  logic [COORD_BITS-1:0] width_before_last_q;

  // buffered beat: data, last byte, row end, level end, level
  localparam int LAST_BYTE_AT = 64;
  localparam int ROW_END_AT = 67;
  localparam int LEVEL_END_AT = 68;
  localparam int LEVEL_AT = 69;
  localparam int BEAT_BITS = LEVEL_AT + LEVEL_BITS;

  logic [BEAT_BITS-1:0]  beat0_q;
  logic [BEAT_BITS-1:0]  beat1_q;

  // input side
  // Outside a level, a beat without the level-start flag is accepted and
  // dropped. After a core reset in mid-level the source goes on with the rest
  // of that level, and the block must not stall it or take it for a new level.
  logic                  accept;
  logic                  take;
  logic                  level_end_in;
  logic [2:0]            last_byte_in;
  logic [LEVEL_BITS-1:0] level_in;

  assign pix_tready = ready_q && !rst;
  assign accept = pix_tvalid && pix_tready;
  assign take = accept && (in_level_q || pix_tuser[0]);
  assign level_end_in = pix_tlast && pix_tuser[1];
  assign level_in = in_level_q ? level_q : pix_tuser[7:2];

  // tkeep is 2^k-1 on a row's last beat
  always_comb begin
    last_byte_in = 3'd7;
    if (pix_tlast) begin
      last_byte_in = 3'd0;
      for (int b = 1; b < 8; b++) begin
        if (pix_tkeep[b]) begin
          last_byte_in = 3'(b);
        end
      end
    end
  end

  // two-beat buffer
  logic [BEAT_BITS-1:0] beat_in;
  logic                 beat0_clk;
  logic                 beat1_clk;

  assign beat_in = {level_in, level_end_in, pix_tlast, last_byte_in, pix_tdata};

  pdet_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (take && !write_slot_q),
    .test_enable (scan_en),
    .gclk        (beat0_clk)
  );

  pdet_clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (take && write_slot_q),
    .test_enable (scan_en),
    .gclk        (beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_q <= beat_in;
  end

  always_ff @(posedge beat1_clk) begin
    beat1_q <= beat_in;
  end

  // slot generation
  logic                  head_valid;
  logic                  emit_pixel;
  logic                  emit_flush;
  logic                  emit;
  logic                  beat_done;
  logic                  head_row_end;
  logic                  head_level_end;
  logic                  row_done;
  logic                  level_done;
  logic                  flush_row_last;
  logic                  slot_row_last;
  logic [BEAT_BITS-1:0]  head;
  logic [PIXEL_BITS-1:0] head_pixel;
  logic [2:0]            head_last_byte;
  logic [LEVEL_BITS-1:0] head_level;

  assign head_valid = fill_q != 2'd0;
  assign emit_pixel = head_valid && !flush_q;
  assign emit_flush = flush_q;
  assign emit = emit_pixel || emit_flush;
  assign head = read_slot_q ? beat1_q : beat0_q;
  assign head_pixel = head[8*byte_q +: 8];
  assign head_last_byte = head[LAST_BYTE_AT +: 3];
  assign head_row_end = head[ROW_END_AT];
  assign head_level_end = head[LEVEL_END_AT];
  assign head_level = head[LEVEL_AT +: LEVEL_BITS];
  assign beat_done = emit_pixel && byte_q == head_last_byte;
  assign row_done = beat_done && head_row_end;
  assign level_done = beat_done && head_level_end;
  assign flush_row_last = emit_flush && x_q == width_last_q;
  assign slot_row_last = row_done || flush_row_last;

  // next state for ready and idle
  logic [1:0]            fill_next;
  logic                  in_level_next;
  logic                  hold_next;
  logic                  quiet;
  logic                  idle_next;
  logic                  ready_next;

  assign fill_next = fill_q + 2'(take) - 2'(beat_done);
  assign in_level_next = take ? !level_end_in : in_level_q;

  // beats wait from a level's last beat until the flush row's last slot, so the next level's
  // first pixel follows the flush row without a gap
  always_comb begin
    hold_next = hold_q;
    if (emit_flush && x_q == width_before_last_q) begin
      hold_next = 1'b0;
    end
    if (take && level_end_in) begin
      hold_next = 1'b1;
    end
  end

  assign quiet = !in_level_q && !take && fill_q == 2'd0 && !flush_q && !hold_q && drain_q == '0;
  assign idle_next = idle_q ? !run : !run && quiet;
  assign ready_next = !idle_next && (run || in_level_next) && fill_next != 2'd2 && !hold_next;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      idle_q <= 1'b1;
      in_level_q <= 1'b0;
      hold_q <= 1'b0;
      drain_q <= '0;
      fill_q <= 2'd0;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      byte_q <= 3'd0;
      flush_q <= 1'b0;
      x_q <= '0;
      y_q <= '0;
    end else begin
      ready_q <= ready_next;
      idle_q <= idle_next;
      in_level_q <= in_level_next;
      hold_q <= hold_next;
      fill_q <= fill_next;

      if (emit) begin
        drain_q <= DRAIN_BITS'(DRAIN_CYCLES);
      end else if (drain_q != '0) begin
        drain_q <= drain_q - 1'b1;
      end

      if (take) begin
        write_slot_q <= !write_slot_q;
      end

      if (beat_done) begin
        read_slot_q <= !read_slot_q;
        byte_q <= 3'd0;
      end else if (emit_pixel) begin
        byte_q <= byte_q + 3'd1;
      end

      if (level_done) begin
        flush_q <= 1'b1;
      end else if (flush_row_last) begin
        flush_q <= 1'b0;
      end

      if (slot_row_last) begin
        x_q <= '0;
      end else if (emit) begin
        x_q <= x_q + 1'b1;
      end

      if (flush_row_last) begin
        y_q <= '0;
      end else if (row_done) begin
        y_q <= y_q + 1'b1;
      end
    end
  end

  // level index from the level's first beat
  always_ff @(posedge clk) begin
    if (take) begin
      level_q <= level_in;
    end
  end

  // width of the level's first row
  always_ff @(posedge clk) begin
    if (row_done && y_q == '0) begin
      width_q <= x_q + 1'b1;
      width_last_q <= x_q;
      width_before_last_q <= x_q - 1'b1;
    end
  end

  // slot outputs
  logic                  valid_q;
  logic                  flush_slot_q;
  logic [PIXEL_BITS-1:0] pixel_q;
  logic [COORD_BITS-1:0] slot_x_q;
  logic [COORD_BITS-1:0] slot_y_q;
  logic [LEVEL_BITS-1:0] slot_level_q;
  logic                  row_last_q;
  logic                  first_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      flush_slot_q <= 1'b0;
    end else begin
      valid_q <= emit;
      flush_slot_q <= emit_flush;
    end
  end

  always_ff @(posedge clk) begin
    pixel_q <= head_pixel;
    slot_x_q <= x_q;
    slot_y_q <= y_q;
    row_last_q <= slot_row_last;
    first_row_q <= y_q == '0;
  end

  always_ff @(posedge clk) begin
    if (emit_pixel) begin
      slot_level_q <= head_level;
    end
  end

  assign idle = idle_q;
  assign px_valid = valid_q;
  assign px_pixel = pixel_q;
  assign px_x = slot_x_q;
  assign px_y = slot_y_q;
  assign px_level = slot_level_q;
  assign px_width = width_q;
  assign px_row_last = row_last_q;
  assign px_flush = flush_slot_q;
  assign px_level_first_row = first_row_q;

endmodule
