module pdet_stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        det_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] det_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        det_tvalid,
  input  logic        det_tready,
  output logic [63:0] det_tdata,
  output logic        det_tlast,
  output logic [15:0] drop_count
);

  // The 15 stored entries and the output register hold 16 detections. Bits 63:54 of a record are
  // always zero and are not stored.
  localparam int DEPTH = 15;
  localparam int WIDTH = 54;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       stored;
  logic [WIDTH-1:0] head;
  logic             full;
  logic             head_valid;
  logic             accept;
  logic             take;
  logic             refill;
  logic             bypass;

  // the full test ignores a beat leaving in the same cycle, to keep det_tready off the drop path
  assign full = stored == 4'(DEPTH);
  assign accept = det_valid & ~full;
  assign take = ~head_valid | det_tready;
  assign refill = take & (stored != 4'd0);
  assign bypass = take & (stored == 4'd0) & accept;

  // storage, one gated entry per write position
  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    pdet_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept & (write_pointer == 4'(n))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= det_data[WIDTH-1:0];
    end

    assign entry[n] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      stored <= 4'd0;
    end else begin
      if (accept & ~bypass) begin
        write_pointer <= (write_pointer == 4'(DEPTH-1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == 4'(DEPTH-1)) ? 4'd0 : read_pointer + 4'd1;
      end
      if ((accept & ~bypass) & ~refill) begin
        stored <= stored + 4'd1;
      end else if (~(accept & ~bypass) & refill) begin
        stored <= stored - 4'd1;
      end
    end
  end

  // output register
  logic             head_clk;
  logic [WIDTH-1:0] oldest;

  // a plain read of entry[read_pointer] could index past the last entry, which simulation and
  // synthesis take differently, so the pointer selects among the entries that exist
  always_comb begin
    oldest = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == 4'(index)) begin
        oldest = entry[index];
      end
    end
  end

  pdet_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((stored != 4'd0) | det_valid),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (refill) begin
      head <= oldest;
    end else if (bypass) begin
      head <= det_data[WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= (stored != 4'd0) | accept;
    end
  end

  // the register clears one edge after rst rises, so the port is masked to fall with pix_tready
  assign det_tvalid = head_valid & ~rst;

  assign det_tdata = {{(64-WIDTH){1'b0}}, head};
  assign det_tlast = 1'b1;

  // dropped detections, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 16'd0;
    end else if (det_valid & full & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
