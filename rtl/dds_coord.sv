// Coordinate unit

module dds_coord
  import dds_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              cfg_stride2,
  input  logic [5:0]        cfg_width_m1,
  input  logic [9:0]        cfg_height_m1,
  input  logic              issue_valid,
  input  logic              issue_last,
  input  logic [SLOT_W-1:0] issue_slot,
  input  logic [TAP_W-1:0]  issue_tap,
  input  logic [5:0]        issue_x,
  input  logic [9:0]        issue_y,
  input  logic [15:0]       issue_dy,
  input  logic [15:0]       issue_dx,
  output grant_t            sample
);

  // Clamp an offset to plus or minus 8 pixels
  function automatic logic signed [8:0] clamp(logic signed [15:0] d);
    if (d > 16'sd128) begin
      return 9'sd128;
    end
    if (d < -16'sd128) begin
      return -9'sd128;
    end
    return d[8:0];
  endfunction

  // Split the tap into kernel column and row
  logic [1:0] kernel_x;
  logic [1:0] kernel_y;

  always_comb begin
    case (issue_tap)
      4'd0, 4'd3, 4'd6: kernel_x = 2'd0;
      4'd1, 4'd4, 4'd7: kernel_x = 2'd1;
      default:          kernel_x = 2'd2;
    endcase
    case (issue_tap)
      4'd0, 4'd1, 4'd2: kernel_y = 2'd0;
      4'd3, 4'd4, 4'd5: kernel_y = 2'd1;
      default:          kernel_y = 2'd2;
    endcase
  end

  // Form the grid position and add the whole part of the offset
  logic signed [8:0]  dx_clamped;
  logic signed [8:0]  dy_clamped;
  logic signed [7:0]  grid_x;
  logic signed [11:0] grid_y;
  logic signed [7:0]  base_x;
  logic signed [11:0] base_y;

  always_comb begin
    dx_clamped = clamp(issue_dx);
    dy_clamped = clamp(issue_dy);
    grid_x = $signed({1'b0, cfg_stride2 ? {issue_x, 1'b0} : {1'b0, issue_x}}) + $signed({6'd0, kernel_x}) - 8'sd1;
    grid_y = $signed({1'b0, cfg_stride2 ? {issue_y, 1'b0} : {1'b0, issue_y}}) + $signed({10'd0, kernel_y}) - 12'sd1;
    base_x = grid_x + 8'(dx_clamped >>> 4);
    base_y = grid_y + 12'(dy_clamped >>> 4);
  end

  // First stage
  logic               stage_valid;
  logic               stage_last;
  logic [SLOT_W-1:0]  stage_slot;
  logic [TAP_W-1:0]   stage_tap;
  logic signed [7:0]  stage_x;
  logic signed [11:0] stage_y;
  logic [3:0]         stage_fx;
  logic [3:0]         stage_fy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_last <= issue_last;
      stage_slot <= issue_slot;
      stage_tap <= issue_tap;
      stage_x <= base_x;
      stage_y <= base_y;
      stage_fx <= dx_clamped[3:0];
      stage_fy <= dy_clamped[3:0];
    end
  end

  // Test the corner columns and rows against the image
  logic x_low_in;
  logic x_high_in;
  logic y_low_in;
  logic y_high_in;

  always_comb begin
    x_low_in = (stage_x >= 8'sd0) && (stage_x <= $signed({2'b0, cfg_width_m1}));
    x_high_in = (stage_x >= -8'sd1) && (stage_x < $signed({2'b0, cfg_width_m1}));
    y_low_in = (stage_y >= 12'sd0) && (stage_y <= $signed({2'b0, cfg_height_m1}));
    y_high_in = (stage_y >= -12'sd1) && (stage_y < $signed({2'b0, cfg_height_m1}));
  end

  // Form weights, banks and addresses of the four corners
  grant_t sample_next;

  always_comb begin
    logic [4:0] left;
    logic [4:0] right;
    logic [4:0] top;
    logic [4:0] bottom;
    logic [5:0] col [2];
    logic [4:0] row [2];
    logic [3:0] in_image;
    logic [3:0] weighted;

    right = {1'b0, stage_fx};
    left = 5'd16 - right;
    bottom = {1'b0, stage_fy};
    top = 5'd16 - bottom;
    col[0] = stage_x[5:0];
    col[1] = stage_x[5:0] + 6'd1;
    row[0] = stage_y[4:0];
    row[1] = stage_y[4:0] + 5'd1;
    in_image[0] = x_low_in & y_low_in;
    in_image[1] = x_high_in & y_low_in;
    in_image[2] = x_low_in & y_high_in;
    in_image[3] = x_high_in & y_high_in;
    weighted[0] = 1'b1;
    weighted[1] = stage_fx != 4'd0;
    weighted[2] = stage_fy != 4'd0;
    weighted[3] = (stage_fx != 4'd0) && (stage_fy != 4'd0);

    sample_next.valid = stage_valid;
    sample_next.last = stage_last;
    sample_next.slot = stage_slot;
    sample_next.tap = stage_tap;
    for (int c = 0; c < 4; c++) begin
      logic [4:0] weight_x;
      logic [4:0] weight_y;
      logic [8:0] weight;
      weight_x = (c % 2 == 1) ? right : left;
      weight_y = (c / 2 == 1) ? bottom : top;
      weight = weight_x * weight_y;
      sample_next.corner[c].active = in_image[c] & weighted[c];
      sample_next.corner[c].bank = {row[c / 2][1:0], col[c % 2][1:0]};
      sample_next.corner[c].addr = {row[c / 2][4:2], col[c % 2][5:2]};
      sample_next.corner[c].weight = in_image[c] ? weight : '0;
    end
  end

  // Second stage, read by the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample.valid <= 1'b0;
    end else if (advance) begin
      sample.valid <= sample_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sample.last <= sample_next.last;
      sample.slot <= sample_next.slot;
      sample.tap <= sample_next.tap;
      sample.corner <= sample_next.corner;
    end
  end

endmodule
