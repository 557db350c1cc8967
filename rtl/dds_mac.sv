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
  input  booth_t [SAMPLE_LANES-1:0][CHANNELS-1:0][KERNEL_DIGITS-1:0] in_kernel,

  // Parameter registers
  input  logic                                              params_loaded,
  input  logic [CHANNELS-1:0][31:0]                         bias,

  // Final sum of a pixel
  output logic                                              sum_valid,
  output logic [CHANNELS-1:0][31:0]                         sum
);

  localparam int PARTS = 2;
  localparam int PART_W = 32 / PARTS;

  logic [SAMPLE_LANES-1:0][CHANNELS-1:0][23:0]          product;

  // Slot decode of the samples at the MAC input
  logic                                                 params_loaded_q;
  logic                                                 load_bias_next;
  logic [SAMPLE_LANES-1:0][ACC_SLOTS-1:0]               hit_next;
  logic [SAMPLE_LANES-1:0][ACC_SLOTS-1:0]               add_next;
  logic [ACC_SLOTS-1:0]                                 reload_next;
  logic [ACC_SLOTS-1:0]                                 finish_next;
  logic [SAMPLE_LANES-1:0]                              contribute_next;
  logic [ACC_SLOTS-1:0]                                 slot_enable_next;

  // Registered decode, with a copy for each half of each channel
  logic [CHANNELS-1:0][PARTS-1:0][SAMPLE_LANES-1:0][ACC_SLOTS-1:0] add;
  logic [CHANNELS-1:0][PARTS-1:0][ACC_SLOTS-1:0]        reload;
  logic [CHANNELS-1:0][PARTS-1:0][ACC_SLOTS-1:0]        finish;
  logic [CHANNELS-1:0][PARTS-1:0][SAMPLE_LANES-1:0]     contribute;
  logic [ACC_SLOTS-1:0]                                 slot_enable;
  logic                                                 sum_enable;

  logic [ACC_SLOTS-1:0][CHANNELS-1:0][31:0]             total;
  logic [ACC_SLOTS-1:0][CHANNELS-1:0][31:0]             acc;
  logic [CHANNELS-1:0][31:0]                            finished_total;
  logic                                                 sum_clk;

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

    // Add the multiples of the value that the kernel digits select, with the carries of the negations
    always_ff @(posedge lane_clk) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic [23:0] value;
        logic [23:0] carries;
        logic [23:0] multiples;
        value = 24'($signed(in_value[lane][channel]));
        carries = '0;
        multiples = '0;
        for (int k = 0; k < KERNEL_DIGITS; k++) begin
          logic [23:0] selected;
          booth_t digit;
          digit = in_kernel[lane][channel][k];
          selected = ({24{digit.one}} & value) | ({24{digit.two}} & (value << 1));
          multiples = multiples + ((selected ^ {24{digit.neg}}) << (2 * k));
          carries[2 * k] = digit.neg;
        end
        product_q[channel] <= multiples + carries;
      end
    end

    assign product[lane] = product_q;
  end

  // Load every slot with the bias once the job's parameters are in.
  // The load is registered with the slot decode, one cycle after the parameters, which is long before
  // the job's first sample reaches the MAC lanes.
  always_ff @(posedge clk) begin
    if (!rst_n)
      params_loaded_q <= 1'b0;
    else
      params_loaded_q <= params_loaded;
  end

  assign load_bias_next = params_loaded & ~params_loaded_q;

  // Decode the slots, the completing slot and the lanes that add to it
  always_comb begin
    finish_next = '0;
    slot_enable_next = {ACC_SLOTS{load_bias_next}};
    for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
      hit_next[lane] = in_valid[lane] ? ACC_SLOTS'(1) << in_slot[lane] : '0;
      slot_enable_next = slot_enable_next | hit_next[lane];
      if (in_valid[lane] & in_last[lane])
        finish_next = finish_next | (ACC_SLOTS'(1) << in_slot[lane]);
    end
    reload_next = finish_next | {ACC_SLOTS{load_bias_next}};
    for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
      contribute_next[lane] = in_valid[lane] & finish_next[in_slot[lane]];
      add_next[lane] = hit_next[lane] & ~reload_next;
    end
  end

  // Register the decode alongside the products.
  // Each copy selects one half of a channel word, which keeps every select to a few loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add <= '0;
      reload <= '0;
      finish <= '0;
      contribute <= '0;
      slot_enable <= '0;
      sum_enable <= 1'b0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int part = 0; part < PARTS; part++) begin
          add[channel][part] <= add_next;
          reload[channel][part] <= reload_next;
          finish[channel][part] <= finish_next;
          contribute[channel][part] <= contribute_next;
        end
      end
      slot_enable <= slot_enable_next;
      sum_enable <= |finish_next;
    end
  end

  // Add every lane that hits a slot to the slot, or to the bias where the slot is reloaded.
  // The reload selects an operand ahead of the adder, and the lanes of a completing pixel add
  // nothing here, because its sum leaves through the requantizer path.
  always_comb begin
    for (int slot = 0; slot < ACC_SLOTS; slot++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic [PARTS-1:0][PART_W-1:0] reload_mask;
        logic [SAMPLE_LANES-1:0][PARTS-1:0][PART_W-1:0] add_mask;
        for (int part = 0; part < PARTS; part++) begin
          reload_mask[part] = {PART_W{reload[channel][part][slot]}};
          for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
            add_mask[lane][part] = {PART_W{add[channel][part][lane][slot]}};
          end
        end
        total[slot][channel] = (bias[channel] & reload_mask) | (acc[slot][channel] & ~reload_mask);
        for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
          total[slot][channel] = total[slot][channel] + (32'($signed(product[lane][channel])) & add_mask[lane]);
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

    always_ff @(posedge slot_clk)
      acc_q <= total[slot];

    assign acc[slot] = acc_q;
  end

  // Pass the completed sum to the requantizer.
  // It is added up apart from the slot totals, so that no choice follows the adders.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [ACC_SLOTS-1:0][PARTS-1:0][PART_W-1:0] finish_mask;
      logic [SAMPLE_LANES-1:0][PARTS-1:0][PART_W-1:0] contribute_mask;
      for (int part = 0; part < PARTS; part++) begin
        for (int slot = 0; slot < ACC_SLOTS; slot++) begin
          finish_mask[slot][part] = {PART_W{finish[channel][part][slot]}};
        end
        for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
          contribute_mask[lane][part] = {PART_W{contribute[channel][part][lane]}};
        end
      end
      finished_total[channel] = '0;
      for (int slot = 0; slot < ACC_SLOTS; slot++) begin
        finished_total[channel] = finished_total[channel] | (acc[slot][channel] & finish_mask[slot]);
      end
      for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
        finished_total[channel] = finished_total[channel] + (32'($signed(product[lane][channel])) & contribute_mask[lane]);
      end
    end
  end

  dds_icg sum_gate (
    .clk     (clk),
    .en      (sum_enable),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk)
    sum <= finished_total;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= sum_enable;
  end

  // Simulation checks
  // They start at the first reset, since from a random start state the reset level may read high.
`ifndef SYNTHESIS
  bit seen_reset = 1'b0;

  always_ff @(posedge clk)
    if (rst_n !== 1'b1)
      seen_reset <= 1'b1;

  // At most one pixel completes per cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) (finish[0][0] & (finish[0][0] - 1'b1)) == '0);
`endif

endmodule
