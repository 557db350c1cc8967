// Requantizer

module dds_requant
  import dds_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Final sum of a pixel
  input  logic                          in_valid,
  input  logic [CHANNELS-1:0][31:0]     in_sum,

  // Parameter registers
  input  booth_t [CHANNELS-1:0][3:0][BOOTH_DIGITS-1:0] scale,
  input  logic [CHANNELS-1:0][5:0]      shift,

  // Result pixel
  output logic                          out_valid,
  output logic [CHANNELS-1:0][7:0]      out_pixel
);

  logic                                 partial_valid;
  logic                                 product_valid;
  logic [CHANNELS-1:0][3:0][23:0]       partial;
  logic [CHANNELS-1:0][47:0]            product;
  logic [CHANNELS-1:0][5:0]             shift_amount;
  logic [CHANNELS-1:0][47:0]            upper_mask;
  logic [CHANNELS-1:0][47:0]            truncated;
  logic [CHANNELS-1:0]                  round_bit;
  logic [CHANNELS-1:0]                  in_range;
  logic [CHANNELS-1:0]                  round_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      product_valid <= partial_valid;
      out_valid <= product_valid;
    end
  end

  // Split the sum into halves and the scale into bytes.
  // A full 32 x 16 product does not fit one cycle, and 16 x 8 parts do. The scale bytes arrive as
  // Booth digits, and each part adds the selected multiples of its half of the sum.
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int part = 0; part < 4; part++) begin
        logic [23:0] half;
        logic [23:0] carries;
        logic [23:0] total;
        if (part < 2)
          half = {8'd0, in_sum[channel][15:0]};
        else
          half = 24'($signed(in_sum[channel][31:16]));
        carries = '0;
        total = '0;
        for (int k = 0; k < BOOTH_DIGITS; k++) begin
          logic [23:0] selected;
          booth_t digit;
          digit = scale[channel][part][k];
          selected = ({24{digit.one}} & half) | ({24{digit.two}} & (half << 1));
          total = total + ((selected ^ {24{digit.neg}}) << (2 * k));
          carries[2 * k] = digit.neg;
        end
        partial[channel][part] <= total + carries;
      end
    end
  end

  // Join the partial products
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      product[channel] <= {24'd0, partial[channel][0]}
                          + {16'd0, partial[channel][1], 8'd0}
                          + {{8{partial[channel][2][23]}}, partial[channel][2], 16'd0}
                          + {partial[channel][3], 24'd0};
    end
  end

  // Round half up by adding the last bit shifted out.
  // A shift above 48 is taken as 48, where every product already rounds to zero.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      shift_amount[channel] = (shift[channel] > 6'd48) ? 6'd48 : shift[channel];
      truncated[channel] = $signed(product[channel]) >>> shift_amount[channel];
      if (shift_amount[channel] == '0)
        round_bit[channel] = 1'b0;
      else
        round_bit[channel] = product[channel][shift_amount[channel] - 6'd1];
      upper_mask[channel] = {48{1'b1}} << (7'(shift_amount[channel]) + 7'd7);
      in_range[channel] = ((product[channel] ^ {48{product[channel][47]}}) & upper_mask[channel]) == '0;
      round_over[channel] = round_bit[channel] & (truncated[channel][7:0] == 8'h7f);
    end
  end

  // Saturate
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (in_range[channel] & ~round_over[channel])
        out_pixel[channel] <= truncated[channel][7:0] + 8'(round_bit[channel]);
      else if (product[channel][47])
        out_pixel[channel] <= 8'h80;
      else
        out_pixel[channel] <= 8'h7f;
    end
  end

endmodule
