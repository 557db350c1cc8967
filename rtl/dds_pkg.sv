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
  parameter logic [31:0] ID_VALUE = {16'h0DD5, 8'h01, 8'(SAMPLE_LANES)};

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
