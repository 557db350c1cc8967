# Daydream-DDS layout settings

# Design and kit
export FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG)))
export PLATFORM = asap7
export DESIGN_NAME = dds
export DESIGN_NICKNAME = dds
export NUM_CORES = 8

# The first Vt gives flops, clock buffers, taps and fill
export ASAP7_USE_VT = RVT LVT SLVT

# Macros
MACRO_NAMES = fakeregfile_128x64 fakeram_256x128 fakeram7_64x256
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The kit ships no GDS for these macros
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/dds.v
export SDC_FILE = $(FUNC_SDC)
export FUNC_SDC

# Cells barred in layout
# The list is set with override, because the platform assigns its own after this file. Scan flops
# stay free, so that repair can size them, while falling-edge and non-scan flops stay out.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFF* DHL* DLL*

# Wire estimates
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# SLVT budget
# Every repair leaves SLVT under this share of cells, below the specification's 28%, so that later
# stages have room. Cells with more setup slack than the margin (ps) go back to LVT.
export VT_SLVT_BUDGET = 24
export VT_SWAP_MARGIN = 20

# Setup margin
# Repairs aim at the flow gate's floor on the final report, 6 ps, rather than at zero: the release 1.3
# layouts ended up to 3 ps short of it on paths that repair had left at +3 ps.
export SETUP_SLACK_MARGIN = 6

# Hold margin
# Repair times the router's own wires, which read hold up to 4.6 ps above sign-off's extraction, and
# the final report reads it up to 1.5 ps above. The margin (ps) covers both on top of the
# specification's 4 ps hold reserve.
export HOLD_SLACK_MARGIN = 10

# Signal layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Synthesis
SYNTH_LIB_FILES = $(foreach lib,$(WC_NLDM_LIB_FILES),$(if $(findstring _SLVT_,$(lib)),,$(lib))) $(MACRO_LIBS)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan
export FLOOR_UTILIZATION = 63
export CORE_MARGIN = 2.16
# Outline fixed at the RTL freeze
# outline.tcl sized it from the synthesized area at 63% (cells 13,193 um2 with each flop at its scan
# twin's area, macros 8,859 um2), and the freeze keeps that result: die 272.16 x 136.08 um
# (37,035 um2), core 267.84 x 131.76 um (35,291 um2). outline.tcl now only reports the utilization.
export DIE_AREA = 0 0 272.16 136.08
export CORE_AREA = 2.16 2.16 270.00 133.92
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACE_HALO = 1.08 1.08

# Clock gates of the SRAM clock pins
# At SS an ICGx8DC drives a 25 fF SRAM clock pin in 56 ps with 55 ps of slew, against 197 ps and
# 383 ps for the ICGx1 that synthesis maps. The LVT one is about 20 ps faster again, and the SLVT one
# faster still, which the banks need where the tree arrives late (bank 7's read clock stayed 32 ps late
# with the LVT gate on the earliest net within reach).
export SRAM_CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL

# Leave sizing to placement
# The repair that the floorplan step runs without placement swaps thousands of cells to faster Vt on
# guessed wires, and timing-driven placement removes its buffers anyway.
export REMOVE_ABC_BUFFERS = 1

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_R
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/bank_regions.tcl
export BANK_REGISTER_DEPTH = 12
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/gpl_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Spare cells
# Groups on a grid over the standard-cell area, made after global placement and scan stitching
# (spares.tcl), away from the macro halos, the pin edges and the channels between them, and the
# mouths of those channels (SPARE_PIN_REACH, um). The placement steps drop the floorplan's settings,
# so the halo is passed on as SPARE_MACRO_HALO. Each region's groups hold the cells of its CELLS
# row, each given as CELL:FLAVOURS with one flavour a copy. The regions of SPARE_REGIONS take, in
# turn, their GROUPS free grid points nearest the placed cells that match their UNIT, and the core
# takes the rest. A region with a SPLIT divides its unit's cells by the bit index in their names into
# that many parts (the eight result bytes, 50 um apart at most), and each part takes its share of the
# groups, so that every byte has spares within reach. SPARE_SHARE is the planned share of the placed cells (%), which the spare check
# holds to within SPARE_SHARE_TOLERANCE points.
export SPARE_PITCH = 13.5
export SPARE_PIN_REACH = 4.32
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export SPARE_SHARE = 1.5
export SPARE_SHARE_TOLERANCE = 0.2
export SPARE_REGIONS = result fifo axil
export SPARE_CORE_CELLS = SDFHx1:R,R INVx1:R,R NAND2x1:R,R NOR2x1:R,R AOI22x1:R OAI22x1:R XOR2x1:R BUFx4:R TIEHIx1:R TIELOx1:R
export SPARE_RESULT_UNIT = requant.out_pixel*
export SPARE_RESULT_SPLIT = 8
export SPARE_RESULT_GROUPS = 16
export SPARE_RESULT_CELLS = SDFHx1:R,SL INVx1:SL,SL NAND2x1:SL,SL,SL,SL NOR2x1:SL,SL AOI22x1:SL OAI22x1:SL BUFx4:SL,SL TIEHIx1:R TIELOx1:R
export SPARE_FIFO_UNIT = out_fifo.out_data*
export SPARE_FIFO_SPLIT = 8
export SPARE_FIFO_GROUPS = 16
export SPARE_FIFO_CELLS = SDFHx1:R,R INVx1:SL,SL NAND2x1:SL,SL,SL,SL NOR2x1:SL,SL AOI22x1:SL OAI22x1:SL BUFx4:SL,SL TIEHIx1:R TIELOx1:R
export SPARE_AXIL_UNIT = slave.*
export SPARE_AXIL_GROUPS = 2
export SPARE_AXIL_CELLS = SDFHx1:R,R INVx1:L,SL NAND2x1:L,SL NOR2x1:L,SL AOI22x1:L OAI22x1:L XOR2x1:L BUFx4:L TIEHIx1:R TIELOx1:R

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder spends skew on timing up to a tenth of the period unless it is bounded, which put
# port registers 50 ps from their mean arrival on the first layouts of release 1.3, against the
# specification's 30 ps, and SRAM clock pins 30 ps from their drivers' against 25 ps. cts_pre.tcl
# passes the bound (ps) to the tree builder.
export CTS_MAX_SKEW = 20
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/drt_post.tcl

# Global routing reserve on M6, against the stock 0.25 on every layer
export M6_ADJUSTMENT = 0.15

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
# Slack at the slow corner (ps) that each input-port path reaches by Vt after finishing: the setup
# reserve plus what a session of the flow can read above sign-off on input paths, the Vt recovery
# ECO's setup margin (flow/port_setup.tcl).
export PORT_SETUP_TARGET = 10
