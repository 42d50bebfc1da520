module DLLx1_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  // transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
