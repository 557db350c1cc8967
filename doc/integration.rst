Daydream-DDS integration notes
==============================

Daydream-DDS is one flat ASAP7 macro, `dds`, of 272.16 x 136.08 um with 19 SRAMs. It runs on `clk` at 680 ps and on `axi_clk` at 1360 ps, takes activations and offsets on the west edge, sends results on the east edge and has its AXI4-Lite slave, clocks, resets and scan on the south edge. The Daydream-DDS specification and the Daydream-DDS interface give its function, ports and registers.

Release 1.0 is the closed layout of run 017 (RTL of commit 3fb6241) with the Vt recovery ECO on it, which the Daydream-DDS runs call run 017, ECO. The ECO changes only the Vt flavour of 28,366 cells in place and keeps the master of every register and clock buffer, so the outline, pins, wires and clock trees are those of run 017. The ECO ends ``SIGNOFF PASS`` in its whole sign-off run (run 017, ECO). The whole sign-off run of the closed layout passed every check but the faults check, whose copies of the build lacked the final extraction that the project's own checks then depended on. Once they depended on a stamp instead, the faults check passed on its own on the same build. The figures on this page come from these two runs, and each names its run. They are kept in tables so that a later run can replace them.

Views
-----

`make handoff` writes the views of the released layout into `build/handoff/`. It reads the ECO's database (`build/eco/dds_vt.odb`) and its GDS, and runs `make eco eco-gds` first if they are out of date.

=================================== ==================================== ===================================
View                                File in `build/handoff/`             Size (run 017, ECO)
=================================== ==================================== ===================================
abstract                            `dds.lef`                            79 kB
timing model at SS, TT and FF       `dds_slow.lib`, `dds_typical.lib`,   1.26 to 1.27 MB each
                                    `dds_fast.lib`
netlist                             `dds.v`                              20.5 MB
parasitics at SS, TT and FF         `dds_slow.spef`, `dds_typical.spef`, 108 MB each
                                    `dds_fast.spef`
constraints, functional mode        `dds_func.sdc`                       163 kB
constraints, scan shift mode        `dds_shift.sdc`                      163 kB
GDS                                 `dds.gds`                            130 MB
=================================== ==================================== ===================================

`make handoff-closed` writes the same views of the closed layout of run 017, before the ECO, into `build/handoff_closed/`. Use them only to compare the two layouts.

Each view is rebuilt when a digest of its inputs' content changes (the hand-off script and both mode constraints), or when the ECO is redone. You can also rebuild them by hand as follows.

=================================== =====================================================================
View                                How it is written
=================================== =====================================================================
timing model and parasitics         one session a corner on the ECO's database: extraction, then the
                                    mode constraints, then `write_timing_model` for that corner alone
abstract and netlist                in the SS session, by `write_abstract_lef` and `write_verilog`
SDC of each mode                    one session a mode with all three corners on their parasitics, by
                                    `write_sdc`
GDS                                 copied from `build/flow/results/asap7/dds/eco/6_final.gds`, which
                                    `make eco-gds` streams from the ECO's DEF
=================================== =====================================================================

Note the following about the views:

- Each corner's model is written in a session of its own. With several corners loaded, the fast model would take the slow corner's clock-to-output and hide hold misses at chip level.
- The views' constraints are the mode constraints without `set_driving_cell`. A timing model would otherwise count the clock port's driver into every arc. At chip level your own drivers take its place. The block was closed with the drivers in the port table below.
- The port budgets refer to one register clock pin (`-reference_pin`) whose arrival stands for the mean arrival of its clock. The views' SDC chooses the register nearest the mean at all three corners on the flow's extraction, and sign-off may choose another register near the same mean.
- The extraction rules hold one process corner, so the three SPEF files come from the same extraction. Sign-off also extracts once for all corners.
- The models carry the clock insertion of each clock as its `min_clock_tree_path` and `max_clock_tree_path`. Their area (22,154 um² in run 017, ECO) is the instance area. Take the outline from the LEF.

Outline and pins
----------------

The die is 272.16 x 136.08 um (37,035 um²) and the core 2.16 2.16 270.00 133.92, both frozen with the RTL. The abstract's class is BLOCK. Signals use M2 to M7. The abstract obstructs M1 to M9 over the whole outline, so no signal of yours can cross the block.

Each signal pin lies on the edge of its interface, and none lies over a macro. The pin placer orders the pins within each span for wire length. The positions below are pin centres from the lower-left corner of the die, read from the final DEF of run 017, whose pins the ECO keeps. Each pin is 0.084 um deep and 0.024 um wide.

=========================================== ===== ===== =================================
Pins                                        Edge  Layer Position (um, run 017)
=========================================== ===== ===== =================================
`act_data[127:0]`                           west  M4    y = 12.396 to 25.452
`act_ready`, `act_valid`                    west  M4    y = 30.252, 30.444
`prm_valid`, `prm_ready`, `prm_tag[1:0]`    west  M4    y = 35.340 to 35.628
`prm_data[127:0]`                           west  M4    y = 35.724 to 47.916
`out_ready`, `out_valid`                    east  M4    y = 61.356, 61.452
`out_data[63:0]`                            east  M4    y = 58.092 to 77.964
`axil_*` (106 pins)                         south M5    x = 2.028 to 67.404
`scan_in[15:0]`                             south M5    x = 3.660 to 66.060
`scan_out[15:0]`                            south M5    x = 52.620 to 58.188
`axi_clk`                                   south M5    x = 59.532
`axi_rst_n`, `rst_n`                        south M5    x = 63.660, 66.348
`scan_en`, `clk`                            south M5    x = 66.636, 66.732
=========================================== ===== ===== =================================

The spans of the south edge interleave. Take the exact position of each pin from the abstract of the release.

Power
-----

`VDD` and `VSS` are pins on M9 and M8. On M9, `VDD` has 24 straps and `VSS` 25, each 1.6 um wide, which run north-south over the full height of the block. On M8 each net has 12 straps, 1.6 um wide, which run east-west and end in pins on the west and east edges.

===== ============================ ================================
Net   M9 strap centres (x)         M8 strap centres (y)
===== ============================ ================================
VSS   7.56 + 10.8 k um, k = 0..24  7.56 + 10.8 k um, k = 0..11
VDD   12.96 + 10.8 k um, k = 0..23 12.96 + 10.8 k um, k = 0..11
===== ============================ ================================

Connect your grid to every M9 strap along its length, either by continuing your M9 straps across the block on the same pitch and offsets or through vias from above. The block's grid goes down from the mesh to M5 and M6 straps, the M1 and M2 followpins and, through a macro grid, the SRAMs' M4 supply pins. The block needs no other supply connection.

IR drop and current
-------------------

The specification allows a static drop of 2% on each rail, at the typical corner with the workload's activity. That 2% is the block's whole budget, from its M9 pins to its cells. Drops of the levels add, so your grid must keep its own drop down to these M9 pins within a share that you set apart, outside the block's 2%.

==================================== ================== ========================
Figure, TT at 0.70 V, workload       Run 017            Run 017, ECO (release)
==================================== ================== ========================
power of the block                   218.6 mW           218.0 mW
of which SRAMs                       168.1 mW           168.1 mW
current drawn (power / 0.70 V)       312 mA             311 mA
static drop on VDD                   7.5 mV (1.07%)     7.5 mV (1.07%)
static drop on VSS                   7.6 mV (1.08%)     7.6 mV (1.08%)
static drop at a bank, VDD / VSS     5.5 / 5.5 mV       5.5 / 5.5 mV
budget                               14.0 mV (2%)       14.0 mV (2%)
==================================== ================== ========================

The figures are sign-off's. The worst drop lies in the standard-cell rows at the top of the south bank row, beside the SRAM clock buffers, and 0.92 points of the budget are left on VSS. The analysis takes the SRAMs' power from their typical Liberty views, 168.1 of the 218.0 mW, where the specification sets 26.7 mW for the 19 SRAMs (1.2 mW per bank and 2.5 mW per other SRAM).

Clocks
------

`clk` and `axi_clk` must come from one root. `axi_clk` is `clk` divided by two, with rising edges aligned at the pins. The block times the two together and has no synchronizer, so every crossing inside it is a register-to-register path of one `clk` period. Any phase error between the two pins goes straight into those paths.

The insertion at the registers of each clock is below, as the hand-off sessions of run 017, ECO report it (late arrival of the rising edge at each register clock pin, SRAMs excluded, on the flow's extraction). The views' constraints put no driver on the clock ports, so these figures leave out the port driver's delay, which is part of the arrivals that sign-off gives below. The closed layout of run 017 has the same clock trees, because the ECO swaps no clock buffer or register.

====== ========= ========= ============================== ==============================
Corner Registers Registers `clk` insertion (ps)           `axi_clk` insertion (ps)
       of `clk`  of        min / mean / max               min / mean / max
                 `axi_clk`
====== ========= ========= ============================== ==============================
SS     12,310    134       312.4 / 321.9 / 373.9          361.5 / 362.6 / 364.2
TT     12,310    134       222.2 / 231.9 / 267.0          250.0 / 250.5 / 251.2
FF     12,310    134       170.5 / 180.6 / 206.3          184.8 / 186.0 / 187.0
====== ========= ========= ============================== ==============================

Your clock latency
~~~~~~~~~~~~~~~~~~

The port budgets count from the block's mean clock arrival at its registers, so they assume that your units clock their boundary registers with the same insertion. At each of the SS, TT and FF corners, the insertion at your boundary registers must lie within 30 ps of the block's mean arrival below (the Daydream-DDS specification, section Timing budget). A unit that clocks earlier launches its data into the hold window of the block's port registers. One that clocks later takes its lateness out of the budget.

====== ============ ================ ============== ============== ================ ================
Corner Mean `clk`   Your `clk`       `clk` port     Mean `axi_clk` Your `axi_clk`   `axi_clk` port
       arrival      insertion        skew           arrival        insertion        skew
====== ============ ================ ============== ============== ================ ================
SS     315.9 ps     286 to 346 ps    10.9 ps        342.0 ps       312 to 372 ps    0.6 ps
TT     227.4 ps     197 to 257 ps    8.9 ps         236.4 ps       206 to 266 ps    0.8 ps
FF     176.9 ps     147 to 207 ps    8.8 ps         175.9 ps       146 to 206 ps    1.0 ps
====== ============ ================ ============== ============== ================ ================

The mean arrivals and the skews at the port registers (384 for `clk`, 79 for `axi_clk`) are sign-off's, run 017, ECO, and the closed layout of run 017 gives the same. Sign-off takes each arrival midway between early and late, on its own extraction and with the port drivers, and its means lie 4 to 21 ps below the hand-off sessions' late arrivals. The worst clock slew at a register is 26.3 ps at TT (run 017, ECO).

Port timing
-----------

A budget is the delay that your side may use on a port, counted from the block's mean clock arrival, for inputs and outputs alike. The minimum delay is 0 on every port, so your signals may change at the clock edge itself, provided that your insertion follows the block's. The block was timed with the drivers and loads below. Each input that the logic reads, clocks aside, has a buffer at its port, each output is driven by a buffer, and no repair may remove these buffers.

========================================== ========= ============= =========== =========
Ports                                      Clock     Budget        Driver      Load
========================================== ========= ============= =========== =========
`act_valid`, `act_data`, `prm_valid`,      `clk`     270 ps        BUFx2
`prm_tag`, `prm_data`
`act_ready`, `prm_ready`                   `clk`     270 ps                    4 fF
`out_ready`                                `clk`     305 ps        BUFx2
`out_valid`, `out_data`                    `clk`     305 ps                    10 fF
`axil_*` inputs                            `axi_clk` 750 ps        BUFx2
`axil_*` outputs                           `axi_clk` 750 ps                    10 fF
`rst_n`                                    `clk`     340 ps        BUFx2
`axi_rst_n`                                `axi_clk` 680 ps        BUFx2
`scan_in[14:0]`, `scan_out[14:0]`          `clk`     340 ps        BUFx2       10 fF
`scan_in[15]`, `scan_out[15]`              `axi_clk` 680 ps        BUFx2       10 fF
`scan_en`                                            held constant BUFx2
`clk`, `axi_clk`                                                   BUFx2
========================================== ========= ============= =========== =========

BUFx2 is BUFx2_ASAP7_75t_R. The scan budgets hold in functional mode, where the scan ports idle. In shift mode the scan ports have 2500 ps, and every other port keeps its functional budget.

Hold at the input ports depends on your drivers' edges. On the released layout at FF, with BUFx2 at every input, sign-off finds the block's worst hold slack, +6.7 ps, on an input (`prm_data[105]` to `prm_ingest.in_data[105]`). On the hand-off views of run 012, ideal edges took 5.0 ps from the worst input's hold (+6.9 to +1.9 ps on `scan_in[12]`), and this comparison has not been repeated on run 017. Drive the inputs with edges no faster than those of BUFx2, or time hold at chip level with your real drivers.

The margins at sign-off are below. On the released layout the worst setup path at SS is an SRAM read, from `prm_ingest.g_offset[1].buffer.sram` to `seq.group_entry[0][57]`, with 9.6 ps left.

============ ====== ============================= =============================
Mode         Corner Setup / hold (ps), run 017    Setup / hold (ps), run 017,
                                                  ECO (release)
============ ====== ============================= =============================
func         SS     +15.5 / +15.3                 +9.6 / +14.8
func         TT     +130.8 / +12.6                +120.8 / +12.1
func         FF     +179.9 / +6.7                 +174.0 / +6.7
shift        SS     +2,201 / +15.3                +2,197 / +14.8
============ ====== ============================= =============================

Resets
------

====================== ========= ======================== ================ ==========
Reset                  Clock     Kind                     Minimum length   Budget
====================== ========= ======================== ================ ==========
`rst_n`                `clk`     active low, synchronous  16 `clk` cycles  340 ps
`axi_rst_n`            `axi_clk` active low, synchronous  8 `axi_clk`      680 ps
                                                          cycles
====================== ========= ======================== ================ ==========

Each reset is registered at its pin, so you can drive it from a register of your reset controller on the same clock. Its budget is half a period for that reason. Either reset may be asserted alone or with the other, at any time. `rst_n` resets the core alone. It drops the running job, the output FIFO, the row buffer and the offsets, and keeps the parameter memory. `axi_rst_n` resets the AXI4-Lite slave and register file alone, and a running job finishes with its copy of the configuration. When both resets overlap during a job, the job is lost and STATUS afterwards shows no flag for it. The lags at the ports are in the Daydream-DDS interface, section Resets.

Result latency
--------------

The pointwise engine may schedule on the result latency. A pixel reaches `out_data` at most 13 `clk` edges after the grant of its last sample, provided `out_ready` has been high since that grant, and the design takes 11. Results leave in raster order, and `out_valid` stays high with the data held until the transfer. Holding `out_ready` low stops new samples from issuing, and a pixel past its grant waits only behind pixels that the port has not yet taken (the Daydream-DDS interface, section Result stream).

Scan
----

Scan is inserted in the layout flow. Each register is a scan flop of the SDFH family, which has only a QN output, so each flop inverts and a chain of odd length delivers its input inverted at `scan_out`. Chains 0 to 14 hold the `clk` registers in lengths that differ by one flop at most, and chain 15 holds the 134 `axi_clk` registers alone. Chain n runs from `scan_in[n]` to `scan_out[n]`. `make scan-sim` lists each chain's length and whether it inverts.

In shift mode `scan_en` is high, both clocks run at 5 ns with aligned edges and all clock gates are open. In functional mode `scan_en` must be low. The constraints hold `scan_en` constant in each mode, so its switching is not timed.

SRAMs
-----

The block holds 19 SRAM macros of the kit. The kit ships no layout for them, so the GDS holds each as an empty cell of the macro's name, placed and oriented. You must merge their layouts at chip level, by cell name, before DRC and LVS of the chip.

====================== ===== =============================================
GDS cell               Count Use
====================== ===== =============================================
`fakeregfile_128x64`   16    activation banks, in the north and south rows
`fakeram_256x128`      2     offset buffers
`fakeram7_64x256`      1     parameter memory
====================== ===== =============================================

Estimates
~~~~~~~~~

The kit has only a typical Liberty view of each SRAM. Every corner uses that view, with a derate of 10% on the SRAMs' cell delays in place of 5%. The following figures therefore rest on it and are estimates:

- the SRAM paths inside the block at SS and FF, and any arc of the SS and FF models whose path passes through an SRAM,
- the SRAMs' 168.1 mW of the block's 218.0 mW, and with it the current drawn and the IR drop above (run 017, ECO),
- the SRAMs' leakage within the block's 2.55 mW at TT (run 017, ECO).

Vt
--

The block uses RVT, LVT and SLVT cells. The specification holds SLVT to 28% of cells or less after every stage, and asks for at least 35% RVT after the recovery ECO.

============================ ======= ======= ======= =======
Stage                        Cells   RVT     LVT     SLVT
============================ ======= ======= ======= =======
final, run 017               98,074  50.0%   38.3%   11.6%
Vt recovery ECO, run 017     98,074  77.0%   16.9%   6.2%
============================ ======= ======= ======= =======

The ECO brings the standard cells' leakage at SS from 982.7 to 670.9 uW, as the flow reports it (run 017, ECO). At sign-off the block's leakage at TT falls from 2.60 mW (run 017) to 2.55 mW (run 017, ECO).

Read-back of the views
----------------------

`make handoff-check` reads each view of `build/handoff/` back once with tools other than the one that wrote it, and fails on a missing or unparsable view. It took about 3.5 minutes on the views of run 012. It has not been run on the views of run 017, ECO, so the figures of this section are still those of run 012.

=================== ======================= ===============================================================
View                Read by                 Checked
=================== ======================= ===============================================================
LEF                 OpenROAD `read_lef`     macro `dds` of class BLOCK, 272.16 x 136.08 um, 471 signal
                                            pins, supply pins VDD and VSS on M8 and M9
Liberty, 3 corners  OpenROAD `read_liberty` cell `dds` in each, with the abstract's 471 pins
Liberty, 3 corners  text                    every one of the 124 outputs leaves the clock later at SS than
                                            at TT, and later at TT than at FF
netlist             sta, once a corner      links on the kit's cells of that corner, 471 ports
SDC, func           sta, at SS and FF       reads without an error or a warning, two clocks
SDC, shift          sta, at TT              reads without an error or a warning, two clocks
SPEF, 3 corners     sta, each at its corner every driver with a load annotated
GDS                 KLayout                 one top cell `dds` with the die's box, and for each of the
                                            netlist's 345 masters the netlist's instance count
=================== ======================= ===============================================================

On the views of run 012 it passed. The largest clock-to-output is that of `scan_out[14]`, 532.4, 377.4 and 289.7 ps at SS, TT and FF. Each SPEF leaves 157 drivers without parasitics, all of them outputs that drive nothing (unused full-adder outputs and one repair inverter), which the extraction leaves out. The GDS holds 205,756 cell instances, the netlist's count, of which 107,564 are taps, fill and decap.

The read-back does not check the following:

- Timing. The read-back reports slack on the views but does not judge it. On the views, without port drivers and on the flow's extraction, sta gives +6.5 ps of setup at SS and +1.9 ps of hold at FF in functional mode, against sign-off's +1.8 and +6.4 ps (run 012). Sign-off alone judges timing.
- That a timing model equals the flat netlist at chip level, with real drivers and loads. Compare the two in your chip's timing before you rely on the models for hold.
- The arcs' values, other than the order of the corners' clock-to-output.
- That the LEF pins lie where the GDS and DEF have them, and antenna values, which the abstract does not carry.
- DRC and LVS of the GDS, which sign-off runs on the released layout, and the SRAM layouts, which the GDS leaves empty.
