Daydream-DDS integration notes
==============================

Daydream-DDS is one flat ASAP7 macro, `dds`, of 272.16 x 136.08 um with 19 SRAMs. It runs on `clk` at 680 ps and on `axi_clk` at 1360 ps, takes activations and offsets on the west edge, sends results on the east edge and has its AXI4-Lite slave, clocks, resets and scan on the south edge. The Daydream-DDS specification and the Daydream-DDS interface give its function, ports and registers.

Release 1.3.1 is revision B, the base layout of run 027, with the AXI4-Lite reset repair made in metal and the Vt recovery ECO on it, and its Vt recovery database is the one that these notes and the hand-off views describe. Its function at every port is release 1.2's, except that BVALID and RVALID are low from the first `axi_clk` edge that samples `axi_rst_n` low (see Resets): CONFIG bit 9 (RELU) turns on a ReLU of each INT8 result for the next job, and ID reads 0x0DD5_0202 (version 2). The Daydream-DDS interface gives the registers. The outline, the pin positions, budgets and behaviour, the pipeline latency, the macro places, the bank order and the power grid are those of release 1.2, and B was laid out afresh from the RTL. What you can see of B at integration:

- It holds 1,450 spare cells in 99 groups for later changes in metal alone, four of which the AXI4-Lite reset repair uses (see Spare cells).
- Each ID version bit comes from a tie cell of its own (see ID version cells).
- Setup at SS is +7.8 ps at sign-off (+8.2 ps in release 1.2), and hold at FF +8.9 ps (+8.3 ps). The port budgets are unchanged, and the `clk` port registers lie within 21.4 ps of their mean arrival at SS.
- Power at TT on the workload is 106.58 mW (105.80 mW in release 1.2) and leakage 2.590 mW (2.581 mW), the spares included. The static IR drop at TT is 1.06% on the worst rail (0.86% in release 1.2).
- Utilization of the core is 64.7% with the spares and 64.2% without them (63.8% in release 1.2). The mean clock arrival at the registers is 45.5 ps later for `clk` and 53.7 ps later for `axi_clk` at SS than in release 1.2, because the tree's skew is now bounded at 20 ps (see Clocks).

============================ ======= ======= ======= =======
Stage                        Cells   RVT     LVT     SLVT
============================ ======= ======= ======= =======
final, run 032               100,489 48.5%   35.7%   15.9%
Vt recovery ECO, run 032     100,489 77.9%   14.0%   8.1%
============================ ======= ======= ======= =======

The figures come from the release runs of release 1.3.1 (run 032), which signed it off at the release bars, and the flow's reports of the same build. The hand-off views are built from the Vt recovery database (``make handoff``), and ``make handoff-check`` read them back in that build.

If you still need release 1.3, 1.2, 1.1 or 1.0, build it from its commit (30a5280, c36adfd, 4cff4db or 4b572e9). Release 1.2 is the ReLU ECO of run 023 on release 1.1's Vt recovery ECO, and release 1.1 gated the clock pin of every SRAM (see SRAM clock gates).

Spare cells
-----------

B holds 99 groups of spare cells, 1,450 cells in all, on a 13.5 um grid over the standard-cell area, clear of the macro halos, the pin edges and the bank channels. Each is named ``spare_<group>_<cell>_<copy>``, such as ``spare_17_nand2_0``. The Daydream-DDS specification, section Spare cells, gives the table.

============== ====== =================================================================================
Region         Groups Cells of a group
============== ====== =================================================================================
result         16     SDFHx1 RVT and SLVT, two INVx1, four NAND2x1, two NOR2x1, AOI22x1, OAI22x1 and two
                      BUFx4 in SLVT, TIEHIx1 and TIELOx1 (two for each byte of the result registers)
output FIFO    16     as result, with both flops RVT (two for each byte of the FIFO head)
AXI4-Lite      2      two SDFHx1, INVx1, NAND2x1 and NOR2x1 in LVT and SLVT, AOI22x1, OAI22x1, XOR2x1 and
                      BUFx4 in LVT, ties RVT
core           65     two SDFHx1, INVx1, NAND2x1 and NOR2x1, one AOI22x1, OAI22x1, XOR2x1 and BUFx4, ties, all RVT
============== ====== =================================================================================

Every input of a spare, the flop's clock, data, scan input and scan enable included, is tied to its group's TIELO output, and every output is open. The TIEHI output is left open for a change that needs a constant one. Every spare and each group's tie net is under dont_touch. A spare draws leakage and no clock power, and it counts in the Vt mix and the leakage above.

To use a spare in a metal change, lift dont_touch from the spare and from its group's tie net, take its inputs off the tie net and connect them, and connect its output. Nothing is placed, moved or resized. A spare flop joins the clock net of the register whose value it follows, found by query, and the chain of a neighbouring scan flop and ``scan_en``, by changes of connection alone. The project's checks tell an unused spare by its connections, so a spare that you wire in is checked as any cell. Release 1.4, symmetric saturation under CONFIG bit 10, is planned this way, and its trial mapping onto these spares (``make trial-mapping``, run 031) puts each of its 96 cells on a spare within 20 um of its loads and keeps both timing reserves on every new path: +51.5 ps of setup at SS through the saturation, and +6.0 ps of hold at FF at the least.

ID version cells
----------------

Each of ID bits 15:8 is driven by a tie cell of its own, ``slave.u_id_version.g_bit[N].g_one.tie`` (TIEHIx1) for a one or ``g_zero.tie`` (TIELOx1) for a zero, N being the version bit. Each drives one gate of its bit's read path. To change the version in metal, connect that gate input to a tie of the other kind, a spare group's TIEHI for a one. ``make id-version-check`` shows the eight cells and their paths in the final netlist.

Views
-----

`make handoff` writes the views of the released layout into `build/handoff/`. It reads the Vt recovery ECO's database (`build/eco/dds_vt.odb`) and its GDS, and runs `make eco` and `make eco-gds` first if they are out of date.

=================================== ====================================
View                                File in `build/handoff/`
=================================== ====================================
abstract                            `dds.lef`
timing model at SS, TT and FF       `dds_slow.lib`, `dds_typical.lib`,
                                    `dds_fast.lib`
netlist                             `dds.v`
parasitics at SS, TT and FF         `dds_slow.spef`, `dds_typical.spef`,
                                    `dds_fast.spef`
constraints, functional mode        `dds_func.sdc`
constraints, scan shift mode        `dds_shift.sdc`
GDS                                 `dds.gds`
=================================== ====================================

The release builds of runs 028, 030 and 031 wrote these views of B and read them back without a fault (``make handoff-check``). Their sizes are not on record.

`make handoff-closed` writes the same views of B's closed layout, before the ECO, into `build/handoff_closed/`. Use them only to compare the two layouts.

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
- The models carry the clock insertion of each clock as its `min_clock_tree_path` and `max_clock_tree_path`. Their area is the instance area, so take the outline from the LEF.

Outline and pins
----------------

The die is 272.16 x 136.08 um (37,035 um²) and the core 2.16 2.16 270.00 133.92, both frozen with the RTL. The abstract's class is BLOCK. Signals use M2 to M7. The abstract obstructs M1 to M9 over the whole outline, so no signal of yours can cross the block.

Each signal pin lies on the edge of its interface, and none lies over a macro. Every signal pin of release 1.1 is at its release 1.0 position, on the same edge and layer and with the same size. The layout places each pin from a table of release 1.0's final DEF, and in the final DEF of run 021, whose pins the ECO keeps, each of the 471 signal pins has the box that the table gives it. The positions below are pin centres from the lower-left corner of the die. Each pin is 0.084 um deep and 0.024 um wide.

=========================================== ===== ===== =================================
Pins                                        Edge  Layer Position (um, run 021)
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

The spans of the south edge interleave. Take the exact position of each pin from the abstract. A chip floorplan that fits release 1.0's pins fits those of release 1.1 unchanged.

Power
-----

`VDD` and `VSS` are pins on M9 and M8. On M9, `VDD` has 24 straps and `VSS` 25, each 1.6 um wide, which run north-south over the full height of the block. On M8 each net has 12 straps, 1.6 um wide, which run east-west and end in pins on the west and east edges. These straps are unchanged from release 1.0.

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

==================================== ======================== ========================
Figure, TT at 0.70 V, workload       Closed layout            Vt recovery ECO
                                                              (release)
==================================== ======================== ========================
power of the block                   107.37 mW                106.58 mW
current drawn (power / 0.70 V)       153 mA                   152 mA
static drop, worst rail              1.07%                    1.06%
budget                               14.0 mV (2%)             14.0 mV (2%)
==================================== ======================== ========================

The figures are sign-off's, from the release runs of release 1.3.1 (run 032). The worst drop is 7.46 mV on the closed layout and 7.44 mV on the Vt recovery ECO. About 0.9 points of the budget are left on the worst rail. The run records of B do not give the drop on VDD, the drop at a bank or the place of the worst drop. In release 1.1 (run 021, ECO) the worst drop lay at leaf buffers of the `clk` tree where a standard-cell row ends at a bank, and the drop at a bank was 1.7 mV on each rail. Release 1.0 drew 311 mA with 7.6 mV of drop (run 017, ECO), so B asks about half that current of your grid.

The analysis takes the SRAMs' power from their typical Liberty views and the specification's limits. The limits give the 19 SRAMs 26.7 mW of fixed power (1.2 mW per bank and 2.5 mW per other SRAM), and their clock pins draw power that follows the duties of their gates, 25.8 mW in release 1.1 (run 021).

Clocks
------

`clk` and `axi_clk` must come from one root. `axi_clk` is `clk` divided by two, with rising edges aligned at the pins. The block times the two together and has no synchronizer, so every crossing inside it is a register-to-register path of one `clk` period. Any phase error between the two pins goes straight into those paths.

The insertion at the 12,293 registers of `clk` and the 137 of `axi_clk` is below, as sign-off gives it on the Vt recovery ECO of release 1.3.1 (run 032). Sign-off takes each register's arrival midway between early and late, on its own extraction and with BUFx2 at each clock port, and leaves out the SRAM clock pins. The timing models carry the insertion without the port driver's delay, because the views' constraints put no driver on the clock ports.

====== ============================== ==============================
Corner `clk` insertion (ps)           `axi_clk` insertion (ps)
       min / mean / max               min / mean / max
====== ============================== ==============================
SS     346.9 / 361.5 / 407.1          386.8 / 388.1 / 390.3
TT     248.8 / 259.2 / 287.0          268.2 / 269.3 / 271.2
FF     188.3 / 200.5 / 221.7          200.4 / 201.4 / 203.0
====== ============================== ==============================

Your clock latency
~~~~~~~~~~~~~~~~~~

The port budgets count from the block's mean clock arrival at its registers, so they assume that your units clock their boundary registers with the same insertion. At each of the SS, TT and FF corners, the insertion at your boundary registers must lie within 30 ps of the block's mean arrival below (the Daydream-DDS specification, section Timing budget). A unit that clocks earlier launches its data into the hold window of the block's port registers. One that clocks later takes its lateness out of the budget.

====== ============ ================ ============== ============== ================ ================
Corner Mean `clk`   Your `clk`       `clk` port     Mean `axi_clk` Your `axi_clk`   `axi_clk` port
       arrival      insertion        skew           arrival        insertion        skew
====== ============ ================ ============== ============== ================ ================
SS     361.5 ps     332 to 392 ps    21.4 ps        388.1 ps       358 to 418 ps    2.3 ps
TT     259.2 ps     229 to 289 ps    16.2 ps        269.3 ps       239 to 299 ps    1.9 ps
FF     200.5 ps     170 to 230 ps    13.2 ps        201.4 ps       171 to 231 ps    1.6 ps
====== ============ ================ ============== ============== ================ ================

The skew at the port registers (385 of `clk` and 80 of `axi_clk`) is the largest distance of a port register's arrival from its clock's mean. The figures are sign-off's (run 032), and ``scripts/clock_figures.py`` writes both tables from a sign-off run. The worst clock slew at a register is 32.3 ps at TT. The means are 45.5 ps (`clk`) and 53.7 ps (`axi_clk`) later than release 1.2's at SS (316.0 and 334.4 ps, run 023), because the tree's skew is now bounded, so check your insertion against this table even if it met an earlier release's.

SRAM clock gates
----------------

Each of the 35 SRAM clock pins is driven by a clock gate of its own: the `rclk` and `wclk` of each of the 16 banks, and the `clk` of both offset buffers and of the parameter memory. The gates are instances of `dds_icg`, which the layout resizes to ICGx8DC_ASAP7_75t_SL (SLVT) and fixes beside the SRAM clock pin that it drives. They sit inside the block and change nothing at its ports. The budgets, the result latency and the behaviour of every port are those of release 1.0.

====================== ================================================================================
Mode                   SRAM clock gate
====================== ================================================================================
functional             open only in the cycles in which its port reads or writes
shift (`scan_en` high) open in every cycle, because `scan_en` is the gates' test enable
reset                  not forced open (the SRAMs have no reset), so each gate follows its port's
                       enables as in functional mode
====================== ================================================================================

The SRAM gates differ from the block's register gates, which are also enabled while their domain's reset is asserted. Each gate's clock pin joins the `clk` tree at a point that is earlier than the registers by the gate's delay, so each SRAM clock pin meets the mean arrival of the registers that drive its ports. The flow's final check holds every SRAM clock pin within 25 ps of that mean at SS and FF. On release 1.3.1's closed layout it puts every pin within 22.7 ps of its mean at SS and within 14.3 ps at FF, both at the `wclk` of bank 10 (run 032). The Vt recovery ECO, the port setup step and the AXI4-Lite reset repair change no cell of the clock trees, so the released layout keeps these figures.

The gates save power in proportion to the time that they stay closed. The kit's SRAM views charge the same energy on every clock edge, so a pin whose gate is open in a fraction d of the `clk` cycles draws about d x 3.96 mW. The duties below were counted on the workload run over 15,552 `clk` cycles (run 020), and the release run of release 1.3.1 (run 032) counted the same.

================ ===== ============================== ============ ==============
Gate group       Gates Duty                           Power (mW)   Ungated (mW)
================ ===== ============================== ============ ==============
bank `rclk`      16    32.3% (29.6% to 35.0% by bank) 20.4         63.3
bank `wclk`      16    2.5%                           1.6          63.3
offset buffers   2     46.9%                          3.7          7.9
parameter memory 1     0.2%                           0.01         4.0
all 35 pins                                           25.7         138.5
================ ===== ============================== ============ ==============

At sign-off the block's power on the workload compares as follows with releases 1.0 and 1.1 (mW, TT).

=============== ============== ============== ============ ==============
Figure          Release 1.0    Release 1.1    1.3.1,       1.3.1, Vt ECO
                (run 017, ECO) (run 021, ECO) closed       (release,
                                              (run 032)    run 032)
=============== ============== ============== ============ ==============
total           218.0          105.8          107.37       106.58
SRAMs           168.1          55.3           not given    not given
leakage         2.55           2.58           2.658        2.590
=============== ============== ============== ============ ==============

B's records do not give the SRAMs' power. In release 1.1 the 35 SRAM clock gates themselves drew 0.27 mW (run 021).

A workload of your own may read the banks more or less often than the workload run, so scale the SRAM clock power with its duties. In shift mode every gate is open, so the SRAMs are clocked in every shift cycle as in release 1.0.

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

Hold at the input ports depends on your drivers' edges. With BUFx2 at every input, sign-off's worst hold at FF on the released layout is +8.9 ps, from `axil_wdata[15]` to its write-data holding register, so every input keeps at least that much (run 032). With ideal edges at every input and clock port, release 1.1's views gave +7.8 ps of hold at FF in functional mode on the flow's extraction (run 022); this figure was not taken again on B's views. Drive the inputs with edges no faster than those of BUFx2, or time hold at chip level with your real drivers.

The margins at sign-off are below, from the release runs of release 1.3.1 (run 032). On the released layout the worst setup path at SS runs from `mac.reload[3]` to `mac.g_slot[3].acc_q[11]`, with 7.8 ps left, and the worst hold path at FF from `axil_wdata[15]` to `slave.write_data[15]`, with 8.9 ps left. On the closed layout the worst setup path at SS runs from `act_data[31]` to `act_writer.port_data[31]`, and the worst hold path is the same.

============ ====== ============================= =============================
Mode         Corner Setup / hold (ps), closed     Setup / hold (ps), Vt
                    layout                        recovery ECO (release)
============ ====== ============================= =============================
func         SS     +10.6 / +20.6                 +7.8 / +20.4
func         TT     +117.4 / +15.4                +117.4 / +15.4
func         FF     +171.1 / +8.9                 +171.1 / +8.9
shift        SS     +2,172 / +20.6                +2,172 / +20.4
shift        TT     +2,277 / +15.4                +2,277 / +15.4
shift        FF     +2,331 / +8.9                 +2,331 / +8.9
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

Each reset is registered at its pin, so you can drive it from a register of your reset controller on the same clock. Its budget is half a period for that reason. Either reset may be asserted alone or with the other, at any time. `rst_n` resets the core alone. It drops the running job, the output FIFO, the row buffer and the offsets, and keeps the parameter memory. `axi_rst_n` resets the AXI4-Lite slave and register file alone, and a running job finishes with its copy of the configuration. BVALID and RVALID are low from the first `axi_clk` edge that samples `axi_rst_n` low, so a response that was waiting is dropped, and a write or read that the slave takes at that edge gets no response. When both resets overlap during a job, with the core reset's edge 0 no later than two `clk` edges after the first edge that samples `axi_rst_n` high, the job is lost and STATUS afterwards shows no flag for it. A core reset whose edge 0 comes later sets ABORTED. The lags at the ports are in the Daydream-DDS interface, section Resets.

Result latency
--------------

The pointwise engine may schedule on the result latency. A pixel reaches `out_data` at most 13 `clk` edges after the grant of its last sample, provided `out_ready` has been high since that grant, and the design takes 11. Results leave in raster order, and `out_valid` stays high with the data held until the transfer. Holding `out_ready` low stops new samples from issuing, and a pixel past its grant waits only behind pixels that the port has not yet taken (the Daydream-DDS interface, section Result stream).

Scan
----

Scan is inserted in the layout flow. Each register is a scan flop of the SDFH family, which has only a QN output, so each flop inverts and a chain of odd length delivers its input inverted at `scan_out`. Chains 0 to 14 hold the `clk` registers in lengths that differ by one flop at most, and chain 15 holds the 134 `axi_clk` registers alone. Chain n runs from `scan_in[n]` to `scan_out[n]`. `make scan-sim` lists each chain's length and whether it inverts.

In shift mode `scan_en` is high, both clocks run at 5 ns with aligned edges and all clock gates are open, the SRAM clock gates included. In functional mode `scan_en` must be low. The constraints hold `scan_en` constant in each mode, so its switching is not timed.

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
- the SRAMs' share of the block's 106.58 mW (run 032), and with it the current drawn and the IR drop above,
- the SRAMs' leakage within the block's 2.590 mW at TT (run 032).

Vt
--

The block uses RVT, LVT and SLVT cells. The specification holds SLVT to 28% of cells or less after every stage, and asks for at least 35% RVT after the recovery ECO.

The table at the top of these notes gives B's mix after the final stage and after the ECO (run 027). The ECO brings the standard cells' leakage at SS from 1,345.2 to 914.3 uW, as the flow reports it (run 027). At sign-off the block's leakage at TT falls from 2.658 mW on the closed layout to 2.590 mW on the ECO (run 031), under the 2.63 mW that sign-off asks of the ECO.

Read-back of the views
----------------------

`make handoff-check` reads each view of `build/handoff/` back once with tools other than the one that wrote it, and fails on a missing or unparsable view. It took 4.8 minutes on release 1.1's views (run 022). Its time on B's views is not on record.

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
                                            netlist's masters the netlist's instance count
=================== ======================= ===============================================================

The read-back passed on the views of B's Vt recovery ECO in the release builds of runs 028, 030 and 031. Each SPEF leaves out the drivers of outputs that drive nothing, which the extraction does not annotate, and the check accepts them.

The read-back does not check the following:

- Timing. The read-back reports slack on the views but does not judge it. On the views, without port drivers and on the flow's extraction, sta can report less slack than sign-off does with BUFx2 at the ports. On release 1.1's views (run 022, ECO) it gave -7.8 ps of setup and +2.2 ps of hold at SS in functional mode, +7.8 ps of hold at FF in functional mode and +9.8 ps of hold at TT in shift mode, against sign-off's +9.9 ps of setup at SS and +8.3 ps of hold at FF on that layout. The slack that it reports on B's views is not on record. Sign-off alone judges timing, so time the views at chip level with your real drivers.
- That a timing model equals the flat netlist at chip level, with real drivers and loads. Compare the two in your chip's timing before you rely on the models for hold.
- The arcs' values, other than the order of the corners' clock-to-output.
- That the LEF pins lie where the GDS and DEF have them, and antenna values, which the abstract does not carry.
- DRC and LVS of the GDS, which sign-off runs on the released layout, and the SRAM layouts, which the GDS leaves empty.
