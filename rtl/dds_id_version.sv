// Version field of the ID register (bits 15:8)
//
// Each bit comes from a tie cell of its own, a tie-high for a one and a tie-low for a zero, so that a
// later version can be set in metal by moving one connection per bit from one cell's output to a tie of
// the other kind. Synthesis keeps the cells (dont_touch on every instance of this module) and never
// shares them, and the bit's read path keeps a gate input for each. The instances are named
// g_bit[N].g_one.tie (tie-high) or g_bit[N].g_zero.tie (tie-low), N being the version bit, ID bit N + 8.

module dds_id_version
  import dds_pkg::*;
(
  output logic [7:0] version
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (ID_VALUE[8 + b]) begin : g_one
      TIEHIx1_ASAP7_75t_R tie (.H(version[b]));
    end else begin : g_zero
      TIELOx1_ASAP7_75t_R tie (.L(version[b]));
    end
  end

endmodule
