// Gather crossbar

module dds_xbar
  import dds_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // Grant register fields
  input  logic [SAMPLE_LANES-1:0]                      grant_valid,
  input  logic [SAMPLE_LANES-1:0]                      grant_last,
  input  logic [SAMPLE_LANES-1:0][SLOT_W-1:0]          grant_slot,
  input  logic [SAMPLE_LANES-1:0][TAP_W-1:0]           grant_tap,
  input  logic [SAMPLE_LANES-1:0][3:0]                 grant_active,
  input  logic [SAMPLE_LANES-1:0][3:0][BANK_W-1:0]     grant_bank,
  input  logic [SAMPLE_LANES-1:0][3:0][WEIGHT_W-1:0]   grant_weight,

  // Bank outputs
  input  logic [BANKS-1:0][63:0]                       bank_rdata,

  // Corner slots
  output logic [SAMPLE_LANES-1:0]                      lane_valid,
  output logic [SAMPLE_LANES-1:0]                      lane_last,
  output logic [SAMPLE_LANES-1:0][SLOT_W-1:0]          lane_slot,
  output logic [SAMPLE_LANES-1:0][TAP_W-1:0]           lane_tap,
  output booth_t [SAMPLE_LANES-1:0][WEIGHT_COPIES-1:0][3:0][BOOTH_DIGITS-1:0] corner_weight,
  output logic [SAMPLE_LANES-1:0][3:0][63:0]           corner_pixel
);

  logic [1:0][SAMPLE_LANES-1:0]                    valid_q;
  logic [1:0][SAMPLE_LANES-1:0]                    last_q;
  logic [1:0][SAMPLE_LANES-1:0][SLOT_W-1:0]        slot_q;
  logic [1:0][SAMPLE_LANES-1:0][TAP_W-1:0]         tap_q;
  logic [1:0][SAMPLE_LANES-1:0][3:0]               active_q;
  logic [1:0][SAMPLE_LANES-1:0][3:0][BANK_W-1:0]   bank_q;
  logic [1:0][SAMPLE_LANES-1:0][3:0][WEIGHT_W-1:0] weight_q;

  // Delay the grant to meet the bank data
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= {valid_q[0], grant_valid};
  end

  always_ff @(posedge clk) begin
    last_q <= {last_q[0], grant_last};
    slot_q <= {slot_q[0], grant_slot};
    tap_q <= {tap_q[0], grant_tap};
    active_q <= {active_q[0], grant_active};
    bank_q <= {bank_q[0], grant_bank};
    weight_q <= {weight_q[0], grant_weight};
  end

  // Steer bank words to corner slots
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= valid_q[1];
  end

  // Zero inactive corners, whose bank word is stale or was never written.
  // Recode the weights for the interpolator's multipliers here, where the register has time to spare,
  // and keep a copy for each group of channels, because every digit selects a whole pixel.
  always_ff @(posedge clk) begin
    lane_last <= last_q[1];
    lane_slot <= slot_q[1];
    lane_tap <= tap_q[1];
    for (int lane = 0; lane < SAMPLE_LANES; lane++) begin
      for (int corner = 0; corner < 4; corner++) begin
        for (int copy = 0; copy < WEIGHT_COPIES; copy++) begin
          corner_weight[lane][copy][corner] <= booth_recode(weight_q[1][lane][corner]);
        end
        if (active_q[1][lane][corner])
          corner_pixel[lane][corner] <= bank_rdata[bank_q[1][lane][corner]];
        else
          corner_pixel[lane][corner] <= '0;
      end
    end
  end

endmodule
