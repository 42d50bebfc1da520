module pdet_link (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_side,
  output logic [511:0] out_data,
  output logic [63:0]  out_side
);

  logic [511:0] first_data;
  logic [63:0]  first_side;
  logic         rst_n_copy;

  // data bits carry no reset
  always_ff @(posedge link_clk) begin
    first_data <= in_data;
    out_data <= first_data;
  end

  // side band cleared directly in stage 1 and through one copy in stage 2
  always_ff @(posedge link_clk) begin
    rst_n_copy <= link_rst_n;
    if (!link_rst_n) begin
      first_side <= '0;
    end else begin
      first_side <= in_side;
    end
    if (!rst_n_copy) begin
      out_side <= '0;
    end else begin
      out_side <= first_side;
    end
  end

endmodule
