`timescale 1ns / 1ps

module scan_tb;

  localparam int Chains = 8;
  localparam int Depth = 1 << 16;

  // one line a cycle: scan_in, expected scan_out, compare mask
  logic [3 * Chains - 1:0] vectors [0:Depth - 1];

  logic clock = 1'b0;
  logic [Chains - 1:0] scan_in = '0;
  logic [Chains - 1:0] scan_out;
  logic [Chains - 1:0] expected;
  logic [Chains - 1:0] mask;

  int cycles;
  string vector_file;
  string observed_file;
  int observed;
  int mismatches [Chains];
  int first_mismatch [Chains];
  int failed;

  // shift mode: every clock from one 200 MHz source, resets inactive
  always #2.5 clock = ~clock;

  pdet dut (
    .clk(clock),
    .rst_n(1'b1),
    .lite_clk(clock),
    .lite_rst_n(1'b1),
    .link_clk(clock),
    .link_rst_n(1'b1),
    .pix_tvalid(1'b0),
    .pix_tready(),
    .pix_tdata('0),
    .pix_tkeep('0),
    .pix_tlast(1'b0),
    .pix_tuser('0),
    .det_tvalid(),
    .det_tready(1'b0),
    .det_tdata(),
    .det_tlast(),
    .cfg_awvalid(1'b0),
    .cfg_awready(),
    .cfg_awaddr('0),
    .cfg_wvalid(1'b0),
    .cfg_wready(),
    .cfg_wdata('0),
    .cfg_wstrb('0),
    .cfg_bvalid(),
    .cfg_bready(1'b0),
    .cfg_bresp(),
    .cfg_arvalid(1'b0),
    .cfg_arready(),
    .cfg_araddr('0),
    .cfg_rvalid(),
    .cfg_rready(1'b0),
    .cfg_rdata(),
    .cfg_rresp(),
    .link_in_data('0),
    .link_in_side('0),
    .link_out_data(),
    .link_out_side(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb needs +vectors=FILE and +cycles=N");
    end
    if (cycles < 1 || cycles > Depth) begin
      $fatal(1, "cycle count %0d outside 1 to %0d", cycles, Depth);
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);
    observed = 0;
    if ($value$plusargs("observed=%s", observed_file)) begin
      observed = $fopen(observed_file, "w");
    end
    for (int chain = 0; chain < Chains; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // drive after the falling edge, sample half a nanosecond before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      {scan_in, expected, mask} = vectors[cycle];
      #2.0;
      if (observed != 0) begin
        $fwrite(observed, "%02x\n", scan_out);
      end
      for (int chain = 0; chain < Chains; chain++) begin
        if (mask[chain] && scan_out[chain] !== expected[chain]) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end
    end
    if (observed != 0) begin
      $fclose(observed);
    end

    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("chain %0d: %0d mismatches, first in cycle %0d", chain, mismatches[chain], first_mismatch[chain]);
        failed++;
      end else begin
        $display("chain %0d: pass", chain);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains fail", failed, Chains);
    end
    $display("scan shift: %0d chains pass over %0d cycles", Chains, cycles);
    $finish;
  end

endmodule
