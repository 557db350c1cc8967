Daydream-DDS integration notes
==============================

Daydream-DDS is one flat ASAP7 macro, `dds`, of 272.16 x 136.08 um (run 008) with 19 SRAMs. It runs on `clk` at 680 ps and on `axi_clk` at 1360 ps, takes activations and offsets on the west edge, sends results on the east edge and has its AXI4-Lite slave, clocks, resets and scan on the south edge. The Daydream-DDS specification and the Daydream-DDS interface give its function, ports and registers.

The design has not passed sign-off yet. The figures on this page come from run 007 in Daydream-DDS runs unless they name run 008, the latest routed layout, whose die is 272.16 x 136.08 um. They change with every layout until the RTL is frozen, so take them again from the release that you integrate.

Views
-----

`make` builds these views into `build/`. `make final` runs the layout stages before it in turn.

=============================== ============== ==================================================
View                            Target         File
=============================== ============== ==================================================
netlist after synthesis         `make synth`   `build/synth/dds.v`
netlist after routing           `make final`   `build/flow/results/asap7/dds/base/6_final.v`
GDS                             `make final`   `build/flow/results/asap7/dds/base/6_final.gds`
DEF                             `make final`   `build/def/final.def`
SPEF                            `make final`   `build/flow/results/asap7/dds/base/6_final.spef`
SDC, functional mode            `make final`   `build/flow/results/asap7/dds/base/6_final.sdc`
constraints by mode             (sources)      `constraints/func.sdc`, `constraints/shift.sdc`
=============================== ============== ==================================================

The routed netlist holds the scan chains, the clock trees and every repair buffer. The kit ships no GDS for the three SRAM macros, so the GDS holds them as empty cells, and you must merge their layouts at chip level. The kit's SRAM Liberty views are typical only, so every SRAM timing and power figure is an estimate. The SDC written by the flow refers each port delay to a register clock pin whose arrival stands for the mean arrival of its clock.

Pins
----

Each signal pin lies on the edge of its interface, and none lies over a macro. The pin placer orders the pins within each span for wire length, so the order is not fixed. Take the exact positions from the DEF or GDS of the release. Positions are from the lower-left corner of the die.

=========================================== ===== ===== =====================
Pins                                        Edge  Layer Span (um, run 007)
=========================================== ===== ===== =====================
`act_data[127:0]`                           west  M4    y = 10.67 to 22.86
`act_valid`, `act_ready`                    west  M4    y = 24.11 to 24.20
`prm_valid`, `prm_ready`, `prm_tag[1:0]`    west  M4    y = 31.31 to 32.36
`prm_data[127:0]`                           west  M4    y = 33.52 to 45.71
`out_data[63:0]`                            east  M4    y = 57.04 to 76.91
`out_valid`, `out_ready`                    east  M4    y = 60.68 to 60.78
`axil_*` (106 pins)                         south M5    x = 2.03 to 63.08
`axi_rst_n`, `rst_n`                        south M5    x = 39.95 to 40.72
`axi_clk`                                   south M5    x = 45.90
`scan_out[15:0]`                            south M5    x = 50.51 to 56.56
`scan_in[15:0]`                             south M5    x = 63.18 to 64.62
`clk`, `scan_en`                            south M5    x = 66.06 to 66.16
`VDD`, `VSS`                                top   M9    whole block
=========================================== ===== ===== =====================

Power
-----

`VDD` and `VSS` are pins on M9. Each net has 24 straps, 1.6 um wide, which run north-south over the full height of the block.

===== ============================ ================================
Net   M9 strap centres (x)         M8 strap centres (y)
===== ============================ ================================
VSS   7.56 + 10.8 k um, k = 0..23  7.56 + 10.8 k um, k = 0..11
VDD   12.96 + 10.8 k um, k = 0..23 12.96 + 10.8 k um, k = 0..11
===== ============================ ================================

Connect your grid to every M9 strap along its length, either by continuing your M9 straps across the block on the same pitch and offsets or through vias from above. The M8 straps run east-west and reach the west and east edges. The block's grid goes down from the mesh to M5 and M6 straps, the M1 and M2 followpins and, through a macro grid, the SRAMs' M4 supply pins. The block needs no other supply connection, and its signals use M2 to M7 only.

Clocks
------

`clk` and `axi_clk` must come from one root. `axi_clk` is `clk` divided by two, with rising edges aligned at the pins. The block times the two together and has no synchronizer, so every crossing inside it is a register-to-register path of one `clk` period. Any phase error between the two pins goes straight into those paths.

The port budgets count from the block's mean clock arrival at its registers. Your units that exchange signals with the block must therefore clock their boundary registers with the same insertion. At each of the SS, TT and FF corners, the insertion at your boundary registers must lie within 30 ps of the block's mean arrival in the table below (the Daydream-DDS specification, section Timing budget). A unit that clocks earlier launches its data into the hold window of the block's port registers.

====== ================ ==================== ============== ==================
Corner Mean `clk`       Mean `axi_clk`       `clk` port     `axi_clk` port
       arrival          arrival              skew           skew
====== ================ ==================== ============== ==================
SS     318 ps           344 ps               12.9 ps        2.3 ps
TT     231 ps           238 ps               13.7 ps        1.4 ps
FF     181 ps           178 ps               14.2 ps        0.9 ps
====== ================ ==================== ============== ==================

The figures are sign-off's, on the final DEF of run 007. The `clk` tree drives 11,149 registers through 537 leaf buffers. The `axi_clk` tree drives 134 registers and has seven buffers at its root, which bring its insertion to that of the `clk` tree. The worst clock slew at a register is 26.7 ps at TT.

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

Result latency
--------------

The pointwise engine may schedule on the result latency. A pixel reaches `out_data` at most 13 `clk` edges after the grant of its last sample, provided `out_ready` has been high since that grant, and the design takes 11. Results leave in raster order, and `out_valid` stays high with the data held until the transfer. Holding `out_ready` low stops new samples from issuing, and a pixel past its grant waits only behind pixels that the port has not yet taken (the Daydream-DDS interface, section Result stream).

Scan
----

Scan is inserted in the layout flow. Each register is a scan flop of the SDFH family, which has only a QN output, so each flop inverts and a chain of odd length delivers its input inverted at `scan_out`. A chain keeps to one clock, so the 134 `axi_clk` registers form chain 15 alone.

=========== ========= ================== ========
Chains      Clock     Flops (run 007)    Inverts
=========== ========= ================== ========
3, 7, 11,   `clk`     744                no
14
the other   `clk`     743                yes
0 to 14
15          `axi_clk` 134                no
=========== ========= ================== ========

Chain n runs from `scan_in[n]` to `scan_out[n]`. In shift mode `scan_en` is high, both clocks run at 5 ns with aligned edges and all clock gates are open. A full load therefore takes 744 shift cycles, 3.72 us. In functional mode `scan_en` must be low. The constraints hold `scan_en` constant in each mode, so its switching is not timed. The chain lengths change with the netlist, so take them from the release.

IR drop
-------

The specification allows a static drop of 2% on each rail, at the typical corner with the workload's activity and its SRAM powers (1.2 mW per bank, 2.5 mW per other SRAM). That 2% is the block's whole budget, from its M9 pins to its cells. Drops of the levels add, so your grid must keep its own drop down to these M9 pins within a share that you set apart, outside the block's 2%.

The sign-off analysis at the typical corner has not been run. The flow's analysis of run 007, at SS with its default activity of 363 mW, gives 3.4 mV average and 32.1 mV worst drop on VDD (5.1% of 0.63 V). It is not the specification's condition, but it shows that the block's share is not yet assured. The current that the block draws at the workload has not been measured either.

Vt
--

The block uses RVT, LVT and SLVT cells. The specification holds SLVT to 28% of cells or less after every stage, and asks for at least 35% RVT after the recovery ECO.

========== ======= ======= ======= =======
Stage      Cells   RVT     LVT     SLVT
========== ======= ======= ======= =======
synthesis  90,116  52.4%   47.6%   0%
placement  95,679  46.2%   38.4%   15.4%
clock tree 98,966  45.3%   38.4%   16.3%
final      100,843 44.4%   36.4%   19.2%
========== ======= ======= ======= =======

The recovery ECO has not been run, and its mix will replace the final row. Leakage has not been measured.
