// Daydream-DDS package

package dds_pkg;

  // Sizing
  parameter int SAMPLE_LANES = 2;
  parameter int GROUP_PIXELS = (SAMPLE_LANES > 2) ? SAMPLE_LANES : 2;
  parameter int ACC_SLOTS = 2 * GROUP_PIXELS;
  parameter int FIFO_DEPTH = 4 * GROUP_PIXELS;
  parameter int WINDOW_ENTRIES = 8;

  // Fixed geometry
  parameter int CHANNELS = 8;
  parameter int TAPS = 9;
  parameter int BANKS = 16;
  parameter int BANK_ROWS = 2;
  parameter int BANK_WORDS = 128;
  parameter int STRIP_ROWS = 32;
  parameter int MAX_WIDTH = 64;
  parameter int MAX_HEIGHT = 1024;
  parameter int PRM_WORDS = 64;
  parameter int OFFSET_WORDS = 256;

  // Field widths
  parameter int SLOT_W = $clog2(ACC_SLOTS);
  parameter int CREDIT_W = $clog2(FIFO_DEPTH + 1);
  parameter int BANK_W = 4;
  parameter int ADDR_W = 7;
  parameter int WEIGHT_W = 9;
  parameter int TAP_W = 4;

  // Identification
  parameter logic [31:0] ID_VALUE = {16'h0DD5, 8'h02, 8'(SAMPLE_LANES)};

  // Radix-4 Booth digit of a multiplier, from -2 to +2
  typedef struct packed {
    logic neg;
    logic two;
    logic one;
  } booth_t;

  // Digits of the unsigned weights and scale bytes, and of the signed kernel taps
  parameter int BOOTH_DIGITS = 5;
  parameter int KERNEL_DIGITS = 4;

  // Copies of the recoded weights, each for a group of channels
  parameter int WEIGHT_COPIES = 4;

  // Booth digit of the bit group {v[2k+1], v[2k], v[2k-1]}, with a zero digit never negative
  function automatic booth_t booth_digit(logic [2:0] group);
    booth_t digit;
    digit.one = group[1] ^ group[0];
    digit.two = (group == 3'b011) | (group == 3'b100);
    digit.neg = group[2] & ~(group[1] & group[0]);
    return digit;
  endfunction

  // Recode an unsigned multiplier of up to nine bits
  function automatic booth_t [BOOTH_DIGITS-1:0] booth_recode(logic [8:0] value);
    booth_t [BOOTH_DIGITS-1:0] digit;
    logic [2*BOOTH_DIGITS:0] bits;
    bits = {1'b0, value, 1'b0};
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      digit[k] = booth_digit(bits[2*k +: 3]);
    end
    return digit;
  endfunction

  // Recode a signed kernel tap
  function automatic booth_t [KERNEL_DIGITS-1:0] booth_recode_tap(logic [7:0] tap);
    booth_t [KERNEL_DIGITS-1:0] digit;
    logic [2*KERNEL_DIGITS:0] bits;
    bits = {tap, 1'b0};
    for (int k = 0; k < KERNEL_DIGITS; k++) begin
      digit[k] = booth_digit(bits[2*k +: 3]);
    end
    return digit;
  endfunction

  // One corner of a granted sample
  typedef struct packed {
    logic active;
    logic [BANK_W-1:0] bank;
    logic [ADDR_W-1:0] addr;
    logic [WEIGHT_W-1:0] weight;
  } corner_t;

  // One granted sample, as held in the grant register
  typedef struct packed {
    logic valid;
    logic last;
    logic [SLOT_W-1:0] slot;
    logic [TAP_W-1:0] tap;
    corner_t [3:0] corner;
  } grant_t;

endpackage
