// Multiply-accumulate lanes and accumulator slots

module dds_mac
  import dds_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,

  // Interpolated samples and their kernel taps
  input  logic [SAMPLE_LANES-1:0]                           in_valid,
  input  logic [SAMPLE_LANES-1:0]                           in_last,
  input  logic [SAMPLE_LANES-1:0][SLOT_W-1:0]               in_slot,
  input  logic [SAMPLE_LANES-1:0][CHANNELS-1:0][15:0]       in_value,
  input  logic [SAMPLE_LANES-1:0][CHANNELS-1:0][7:0]        in_kernel,

  // Parameter registers
  input  logic                                              params_loaded,
  input  logic [CHANNELS-1:0][31:0]                         bias,

  // Final sum of a pixel
  output logic                                              sum_valid,
  output logic [CHANNELS-1:0][31:0]                         sum
);

  logic [SAMPLE_LANES-1:0][ACC_SLOTS-1:0]          hit;
  logic [SAMPLE_LANES-1:0]                         contribute;
  logic [SAMPLE_LANES-1:0][CHANNELS-1:0][23:0]     product;

  logic                                            params_loaded_q;
  logic                                            load_bias;
  logic [ACC_SLOTS-1:0]                            slot_enable;
  logic [ACC_SLOTS-1:0]                            finish;
  logic [ACC_SLOTS-1:0]                            finish_next;
  logic [SAMPLE_LANES-1:0]                         contribute_next;
  logic [ACC_SLOTS-1:0][CHANNELS-1:0][31:0]        total;
  logic [ACC_SLOTS-1:0][CHANNELS-1:0][31:0]        acc;
  logic [CHANNELS-1:0][31:0]                       finished_total;
  logic                                            sum_clk;

  // Multiply by the kernel tap, one gate per lane
  for (genvar lane = 0; lane < SAMPLE_LANES; lane++) begin : g_lane
    logic                       lane_clk;
    logic [CHANNELS-1:0][23:0]  product_q;

    dds_icg lane_gate (
      .clk     (clk),
      .en      (in_valid[lane]),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        product_q[channel] <= 24'($signed(in_value[lane][channel]) * $signed(in_kernel[lane][channel]));
      end
    end

    assign product[lane] = product_q;

    // Decode the slot ahead of the accumulation
    always_ff @(posedge clk) begin
      if (!rst_n)
        hit[lane] <= '0;
      else
        hit[lane] <= in_valid[lane] ? ACC_SLOTS'(1) << in_slot[lane] : '0;
    end
  end

  // Find the completing slot and the lanes that add to it, a cycle ahead
  always_comb begin
    finish_next = '0;
    for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
      if (in_valid[lane] & in_last[lane])
        finish_next = finish_next | (ACC_SLOTS'(1) << in_slot[lane]);
    end
    for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
      contribute_next[lane] = in_valid[lane] & finish_next[in_slot[lane]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= '0;
      contribute <= '0;
    end else begin
      finish <= finish_next;
      contribute <= contribute_next;
    end
  end

  // Load every slot with the bias once the job's parameters are in
  always_ff @(posedge clk) begin
    if (!rst_n)
      params_loaded_q <= 1'b0;
    else
      params_loaded_q <= params_loaded;
  end

  assign load_bias = params_loaded & ~params_loaded_q;

  // Add every lane that hits a slot
  always_comb begin
    for (int slot = 0; slot < ACC_SLOTS; slot++) begin
      slot_enable[slot] = load_bias;
      for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
        slot_enable[slot] = slot_enable[slot] | hit[lane][slot];
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        total[slot][channel] = acc[slot][channel];
        for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
          if (hit[lane][slot])
            total[slot][channel] = total[slot][channel] + 32'($signed(product[lane][channel]));
        end
      end
    end
  end

  // Reload a slot with the bias when its pixel is complete
  for (genvar slot = 0; slot < ACC_SLOTS; slot++) begin : g_slot
    logic                       slot_clk;
    logic [CHANNELS-1:0][31:0]  acc_q;

    dds_icg slot_gate (
      .clk     (clk),
      .en      (slot_enable[slot]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (load_bias | finish[slot])
        acc_q <= bias;
      else
        acc_q <= total[slot];
    end

    assign acc[slot] = acc_q;
  end

  // Pass the completed sum to the requantizer.
  // It is added up apart from the slot totals, so that no choice follows the adders.
  always_comb begin
    finished_total = '0;
    for (int slot = 0; slot < ACC_SLOTS; slot++) begin
      if (finish[slot])
        finished_total = finished_total | acc[slot];
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
        if (contribute[lane])
          finished_total[channel] = finished_total[channel] + 32'($signed(product[lane][channel]));
      end
    end
  end

  dds_icg sum_gate (
    .clk     (clk),
    .en      (|finish),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk)
    sum <= finished_total;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= |finish;
  end

  // At most one pixel completes per cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (finish & (finish - 1'b1)) == '0);

endmodule
