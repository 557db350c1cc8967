// Bilinear interpolator lane

module dds_interp
  import dds_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Corner slots of one lane
  input  logic                                   in_valid,
  input  logic                                   in_last,
  input  logic [SLOT_W-1:0]                      in_slot,
  input  logic [TAP_W-1:0]                       in_tap,
  input  booth_t [WEIGHT_COPIES-1:0][3:0][BOOTH_DIGITS-1:0] in_weight,
  input  logic [3:0][63:0]                       in_pixel,

  // Parameter registers
  input  logic [TAPS-1:0][CHANNELS-1:0][7:0]     kernel,

  // Interpolated sample
  output logic                                   out_valid,
  output logic                                   out_last,
  output logic [SLOT_W-1:0]                      out_slot,
  output logic [CHANNELS-1:0][15:0]              out_value,
  output booth_t [CHANNELS-1:0][KERNEL_DIGITS-1:0] out_kernel
);

  logic                                product_valid;
  logic                                product_last;
  logic [SLOT_W-1:0]                   product_slot;
  logic [TAP_W-1:0]                    product_tap;
  logic [3:0][CHANNELS-1:0][15:0]      product;
  logic                                product_clk;
  logic                                value_clk;

  // Gate each stage on the valid of the stage before
  dds_icg product_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  dds_icg value_gate (
    .clk     (clk),
    .en      (product_valid),
    .test_en (scan_en),
    .gclk    (value_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  // Weight times pixel for each corner and channel, from the recoded weight.
  // Each digit selects the pixel, twice the pixel or zero, inverted when negative, and the
  // carries that complete the negations are added as one more operand.
  always_ff @(posedge product_clk) begin
    product_last <= in_last;
    product_slot <= in_slot;
    product_tap <= in_tap;
    for (int corner = 0; corner < 4; corner++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic [15:0] pixel;
        logic [15:0] carries;
        logic [15:0] total;
        pixel = 16'($signed(in_pixel[corner][8*channel +: 8]));
        carries = '0;
        total = '0;
        for (int k = 0; k < BOOTH_DIGITS; k++) begin
          logic [15:0] selected;
          booth_t digit;
          digit = in_weight[channel / (CHANNELS / WEIGHT_COPIES)][corner][k];
          selected = ({16{digit.one}} & pixel) | ({16{digit.two}} & (pixel << 1));
          total = total + ((selected ^ {16{digit.neg}}) << (2 * k));
          carries[2 * k] = digit.neg;
        end
        product[corner][channel] <= total + carries;
      end
    end
  end

  // Sum the four corners in 16 bits, and pick the sample's kernel tap for the MAC lane, recoded for
  // its multiplier. The exact sum fits, so the wraps of the partial sums cancel.
  always_ff @(posedge value_clk) begin
    out_last <= product_last;
    out_slot <= product_slot;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      out_kernel[channel] <= booth_recode_tap(kernel[product_tap][channel]);
      out_value[channel] <= product[0][channel] + product[1][channel] + product[2][channel] + product[3][channel];
    end
  end

endmodule
