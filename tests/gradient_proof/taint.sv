module gradient_taint (
  input  logic       clk,
  input  logic [7:0] read_taint_even,
  input  logic [7:0] read_taint_odd,

  input  logic       s1_read,
  input  logic [2:0] s2_column,
  input  logic       s2_odd,
  input  logic       s2_row_last,
  input  logic       s2_second_row,
  input  logic       s2_flush,
  input  logic       s3_valid,
  input  logic       tail_q,
  input  logic       h1_first,
  input  logic       lb_valid,
  input  logic       s_valid,
  input  logic       idle,

  output logic [7:0] even_taint,
  output logic [7:0] odd_taint,
  output logic       centre_taint,
  output logic       north_taint,
  output logic       s3_centre_taint,
  output logic       s3_north_taint,
  output logic       s3_south_taint,
  output logic       h1_centre_taint,
  output logic       h1_dy_taint,
  output logic       h2_centre_taint,
  output logic       s4_dx_taint,
  output logic       s4_dy_taint,
  output logic       s5_taint,
  output logic       label_taint,
  output logic       s_label_taint,
  output logic       partner_taint,
  output logic       index_taint,
  output logic       enable_taint,
  output logic       ram_ce_taint,
  output logic       ram_addr_taint
);

  // A set bit marks a value that may differ between two runs whose row-macro read data differ
  // only in tainted bytes. Selects and enables are the design's own, which read data never reach.
  initial begin
    even_taint = '0;
    odd_taint = '0;
    s3_centre_taint = 1'b0;
    s3_north_taint = 1'b0;
    s3_south_taint = 1'b0;
    h1_centre_taint = 1'b0;
    h1_dy_taint = 1'b0;
    h2_centre_taint = 1'b0;
    s4_dx_taint = 1'b0;
    s4_dy_taint = 1'b0;
    s5_taint = 1'b0;
    label_taint = 1'b0;
    s_label_taint = 1'b0;
    partner_taint = 1'b0;
    index_taint = 1'b0;
    enable_taint = 1'b0;
    ram_ce_taint = 1'b0;
    ram_addr_taint = 1'b0;
  end

  // captured words
  always_ff @(posedge clk) begin
    if (s1_read) begin
      even_taint <= read_taint_even;
      odd_taint <= read_taint_odd;
    end
  end

  // pixel selection
  logic even_pixel_taint;
  logic odd_pixel_taint;
  logic centre_sel_taint;
  logic north_sel_taint;
  logic south_sel_taint;

  assign even_pixel_taint = even_taint[s2_column];
  assign odd_pixel_taint = odd_taint[s2_column];
  assign centre_taint = s2_odd ? even_pixel_taint : odd_pixel_taint;
  assign north_taint = s2_odd ? odd_pixel_taint : even_pixel_taint;
  assign centre_sel_taint = s2_row_last ? 1'b0 : centre_taint;
  assign north_sel_taint = s2_row_last ? 1'b0 : north_taint;
  assign south_sel_taint = s2_flush ? centre_sel_taint : 1'b0;

  // column record and differences
  always_ff @(posedge clk) begin
    s3_centre_taint <= centre_sel_taint;
    s3_north_taint <= s2_second_row ? centre_sel_taint : north_sel_taint;
    s3_south_taint <= south_sel_taint;
  end

  logic dy_taint;
  logic east_taint;
  logic west_taint;

  assign dy_taint = s3_south_taint || s3_north_taint;

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      h1_centre_taint <= s3_centre_taint;
      h1_dy_taint <= dy_taint;
      h2_centre_taint <= h1_centre_taint;
    end
  end

  assign east_taint = tail_q ? h1_centre_taint : s3_centre_taint;
  assign west_taint = h1_first ? h1_centre_taint : h2_centre_taint;

  // magnitudes, products and the label
  always_ff @(posedge clk) begin
    s4_dx_taint <= east_taint || west_taint;
    s4_dy_taint <= h1_dy_taint;
    s5_taint <= s4_dx_taint || s4_dy_taint;
    label_taint <= s5_taint;
  end

  // pairs: the label rows, head labels and the label-row macro take only valid labels
  always_ff @(posedge clk) begin
    s_label_taint <= label_taint;
    partner_taint <= partner_taint || (lb_valid && label_taint) || (s_valid && s_label_taint);
    index_taint <= s_label_taint || partner_taint;
    enable_taint <= (s_valid && s_label_taint) || partner_taint;
    ram_ce_taint <= idle ? 1'b0 : enable_taint;
    ram_addr_taint <= idle ? 1'b0 : index_taint;
  end

endmodule
