module pdet_weight_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         idle,
  input  logic [5:0]   pair_index,
  input  logic         pair_en,
  input  logic         seq_ce,
  input  logic         seq_we,
  input  logic [5:0]   seq_addr,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [5:0]   ram_addr,
  input  logic [255:0] ram_rdata,
  output logic [255:0] capture
);

  logic read_pair;
  logic read_access;
  logic capture_held;
  logic capture_enable;
  logic capture_clk;

  // pair register, drives the bank pins through wire only
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_pair <= 1'b0;
    end else begin
      ram_ce <= idle ? seq_ce : pair_en;
      ram_we <= idle & seq_ce & seq_we;
      read_pair <= idle ? (seq_ce & ~seq_we) : pair_en;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= idle ? seq_addr : pair_index;
  end

  // enable copy for the access cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_access <= 1'b0;
      capture_held <= 1'b1;
    end else begin
      read_access <= read_pair;
      capture_held <= read_access;
    end
  end

  // capture clocks while a read lands or to clear a held word, so a disabled bank reads as zero
  assign capture_enable = read_access | capture_held;

  pdet_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= ram_rdata & {256{read_access}};
  end

endmodule
