# Release 1.4 change list on B's spare types

# Spare types and their masters
set spare_masters {
  SDFH  SDFHx1
  INV   INVx1
  NAND2 NAND2x1
  NOR2  NOR2x1
  AOI22 AOI22x1
  OAI22 OAI22x1
  XOR2  XOR2x1
  BUF   BUFx4
  TIEHI TIEHIx1
  TIELO TIELOx1
}

# Types that can stand in for a type, the first preferred
# A NAND2 can be an AOI22 whose B pair stays on its tie-low, and an inverter a NAND2 or NOR2 with
# both inputs on one net.
set stand_ins {
  SDFH  {SDFH}
  INV   {INV NAND2 NOR2}
  NAND2 {NAND2 AOI22}
  NOR2  {NOR2}
  AOI22 {AOI22}
  OAI22 {OAI22}
  BUF   {BUF}
  TIEHI {TIEHI}
}

# Each STRIDE2 register with the register or port that its D input follows
# The mux at each D pin has a group of inputs that holds the register's own value under the hold
# select, and a group that loads the source under the load select, and for the CONFIG register also
# under the slave's reset (the clear term). Both selects come from the enable of the RTL register.
set counterparts {
  {slave.write_data[8]$} {port axil_wdata[8]}
  {slave.stride2$}       {register {slave.write_data[8]$}}
  {slave.snap_stride2$}  {register {slave.stride2$}}
  {job.cfg_stride2$}     {register {slave.snap_stride2$}}
}

# Cells of the change
# Inputs name a net of B by query: "new CELL" is the output of a cell of this list, "qn REGISTER" a
# register's output, "port NAME" the net that an input port's buffer drives, "d REGISTER" the net on a
# register's D pin, "load", "hold" and "clear REGISTER" the selects of the mux at its D pin, "readsel
# REGISTER" the word select that the read path takes with a CONFIG register, "take REGISTER" the read
# strobe at the D pin of the read data register that holds it. Loads name pins of B that move to the
# cell's output: "d REGISTER", "loads REGISTER" for every functional load of its output, and "tie
# INSTANCE" for the loads of a tie cell. A register joins the clock net of "clock", takes its scan
# enable, and goes into the scan chain just ahead of "counterpart".
set change_cells {}
proc change_cell { name type flavour group function inputs { loads {} } { extra {} } } {
  lappend ::change_cells [dict merge [dict create name $name type $type flavour $flavour group $group \
    function $function inputs $inputs loads $loads] $extra]
}

# Write-data holding bit 10, beside bit 8
# The port's path through an inverter and the AOI22 alone missed the 4 ps hold reserve at FF by 5.1 ps
# on the first layout with spares, so a buffer delays it.
change_cell write_data_10 SDFH R register "write-data holding bit 10" \
  {D {new write_data_10_d}} {} {clock {slave.write_data[8]$} counterpart {slave.write_data[8]$}}
change_cell write_data_10_hold BUF R hold "axil_wdata[10], delayed for hold" \
  {A {port axil_wdata[10]}}
change_cell write_data_10_in INV R cone "axil_wdata[10] inverted" \
  {A {new write_data_10_hold}}
change_cell write_data_10_d AOI22 R cone "D of bit 10: axil_wdata[10] on a write beat, else held" \
  {A1 {load {slave.write_data[8]$}} A2 {new write_data_10_in} B1 {hold {slave.write_data[8]$}} B2 {new write_data_10}}

# CONFIG bit 10, beside STRIDE2
change_cell symsat SDFH R register "CONFIG bit 10, SYMSAT" \
  {D {new symsat_d}} {} {clock {slave.stride2$} counterpart {slave.stride2$}}
change_cell symsat_data INV R cone "write-data bit 10" \
  {A {new write_data_10}}
change_cell symsat_load NAND2 R cone "not (write-data bit 10 and out of reset)" \
  {A {clear {slave.stride2$}} B {new symsat_data}}
change_cell symsat_d AOI22 R cone "D of SYMSAT: bit 10 on a CONFIG write with byte 1, 0 in reset, else held" \
  {A1 {load {slave.stride2$}} A2 {new symsat_load} B1 {hold {slave.stride2$}} B2 {new symsat}}

# Snapshot at START, beside the STRIDE2 snapshot
change_cell snap_symsat SDFH R register "snapshot of SYMSAT" \
  {D {new snap_symsat_d}} {} {clock {slave.snap_stride2$} counterpart {slave.snap_stride2$}}
change_cell snap_symsat_d AOI22 R cone "D of the snapshot: SYMSAT when a START is accepted, else held" \
  {A1 {load {slave.snap_stride2$}} A2 {new symsat} B1 {hold {slave.snap_stride2$}} B2 {new snap_symsat}}

# Job's copy, beside the job's STRIDE2
change_cell cfg_symsat SDFH R register "the job's SYMSAT" \
  {D {new cfg_symsat_d}} {} {clock {job.cfg_stride2$} counterpart {job.cfg_stride2$}}
change_cell cfg_symsat_d AOI22 R cone "D of the job's copy: the snapshot at the start edge, else held" \
  {A1 {load {job.cfg_stride2$}} A2 {new snap_symsat} B1 {hold {job.cfg_stride2$}} B2 {new cfg_symsat}}

# Wire from the job's copy to the retimed copy
# The inverter beside the job's copy restores the polarity, so that the retimed copy holds SYMSAT as
# the RTL's register does. Repeaters follow at the pitch of release 1.2's wire.
change_cell symsat_wire_inv INV R wire "the job's SYMSAT, true, to the retimed copy" \
  {A {new cfg_symsat}}
set repeated_wires {
  symsat_wire_inv symsat_retimed BUF R 75
}

# Retimed copy beside the result registers, on the clock net of the RELU retimed copy
# Its clock must pulse at every edge at which the job's copy can change. In RVT the retimed copy's
# path to the FIFO missed setup by 70.7 ps in release 1.2, so it, its inverter and its driver are SLVT.
change_cell symsat_retimed SDFH SL register "SYMSAT retimed beside the result registers" \
  {D {wire symsat_wire_inv}} {} {clock {relu_retimed$} counterpart {relu_retimed$} follows {job.cfg_stride2$}}
change_cell symsat_true INV SL driver "SYMSAT, true, beside the retimed copy" \
  {A {new symsat_retimed}}
change_cell symsat_driver BUF SL repeater "SYMSAT to the eight bytes" \
  {A {new symsat_true}}

# Saturation of each result byte, between its register and its loads
# Bit 0 of a byte becomes its bit 0 or (SYMSAT and bit 7 and bits 6 to 1 clear). The registers drive
# their inverted value, so x, y and z are high when a pair of bits 6 to 1 holds a one, u is high when
# bits 4 to 1 are clear, q is low when bit 7 and SYMSAT are set, and v is high when bits 6 and 5 are
# clear as well.
# The last gate drives the inverse of the new bit 0, low on -128 with SYMSAT set or on a set bit 0, and
# takes every functional load of the bit 0 register; the scan chain keeps reading the register. A
# result bit passes four gates at most.
for { set byte 0 } { $byte < 8 } { incr byte } {
  set bit [lmap index {0 1 2 3 4 5 6 7} { list qn "requant.out_pixel\[[expr { $byte * 8 + $index }]\]\$" }]
  change_cell sat_${byte}_x NAND2 L saturation "bit 1 or bit 2 of byte $byte" \
    [list A [lindex $bit 1] B [lindex $bit 2]]
  change_cell sat_${byte}_y NAND2 L saturation "bit 3 or bit 4 of byte $byte" \
    [list A [lindex $bit 3] B [lindex $bit 4]]
  change_cell sat_${byte}_z NAND2 L saturation "bit 5 or bit 6 of byte $byte" \
    [list A [lindex $bit 5] B [lindex $bit 6]]
  change_cell sat_${byte}_sign INV L saturation "bit 7 of byte $byte" \
    [list A [lindex $bit 7]]
  change_cell sat_${byte}_low INV L saturation "bit 0 of byte $byte" \
    [list A [lindex $bit 0]]
  change_cell sat_${byte}_u NOR2 L saturation "bits 4 to 1 of byte $byte clear" \
    [list A [list new sat_${byte}_x] B [list new sat_${byte}_y]]
  change_cell sat_${byte}_q NAND2 L saturation "not (bit 7 of byte $byte and SYMSAT)" \
    [list A [list new sat_${byte}_sign] B {new symsat_driver}]
  change_cell sat_${byte}_v NOR2 L saturation "bits 6 and 5 of byte $byte clear, bit 7 and SYMSAT set" \
    [list A [list new sat_${byte}_z] B [list new sat_${byte}_q]]
  change_cell sat_${byte}_out AOI22 L saturation "bit 0 of byte $byte after saturation, inverted, to the bit's loads" \
    [list A1 [list new sat_${byte}_u] A2 [list new sat_${byte}_v] B1 [list new sat_${byte}_low] B2 [list new sat_${byte}_low]] \
    [list [list loads [lindex $bit 0 1]]]
}

# Read-back of CONFIG bit 10
# The present D of axil_rdata[10] stays and gains SYMSAT under the read strobe and the CONFIG word.
change_cell read_config NAND2 R read "not (read strobe and CONFIG word)" \
  {A {take {slave.axil_rdata[9]$} {slave.relu$}} B {readsel {slave.axil_rdata[9]$} {slave.relu$}}}
change_cell read_present INV R read "present D of axil_rdata[10] inverted" \
  {A {d {slave.axil_rdata[10]$}}}
change_cell read_bit_10 OAI22 R read "D of axil_rdata[10]: its present D, or SYMSAT on a CONFIG read" \
  {A1 {new read_config} A2 {new symsat} B1 {new read_present} B2 {new read_present}} \
  {{d {slave.axil_rdata[10]$}}}

# ID version 3: bit 8 moves from its tie-low to a tie-high
change_cell id_bit_8 TIEHI R id "ID bit 8, one for version 3" \
  {} {{tie {slave.u_id_version.g_bit[0].g_zero.tie}}}
