# Taps and end caps

# Drop row pieces under 14 um, since a piece that short beside a macro gets no tap
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# Fix the SRAM clock gates beside their pins
source $::env(FLOW_SCRIPTS)/sram_gates.tcl
