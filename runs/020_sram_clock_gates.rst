Run 020: SRAM clock gates, first gated layout
=============================================

Run 020 takes the RTL of release 1.1 (commit dff6b1f), which puts a clock gate on each of the 35 SRAM clock pins, through the flow on the released outline, pins, bank order and power grid, and runs the sign-off power check on the first gated layout alone::

    signoff run signoff/dds.toml --only power --out build/signoff/power-gated

The power check needs routed wires (on a placed DEF it stopped with "extraction found no routed net"), so the first gated netlist was judged once it had been routed, before the layout was closed. Synthesis gives 86,519 cells with 59 clock gates, 35 of them on SRAM clock pins.

Clock gates in the layout
-------------------------

Four tries led to the flow of this run.

1. The ICGx1 that synthesis maps drove an SRAM clock pin (25 fF) with 197 ps of delay and 383 ps of slew at SS. The gates are now resized to ICGx8DC (56 ps and 55 ps at SS in RVT, 45 ps in LVT) and fixed beside their pins before placement (``flow/sram_gates.tcl``).
2. With each gate's clock pin put on the tree net that a formula predicted, several gates landed on branches behind register clock gates, and the SRAM pins were 13 to 100 ps late. The tree walk now follows buffers from the ``clk`` port alone.
3. A prediction from the nearest sink's arrival missed by up to 74 ps either way, because the gates loaded the nets that they joined. Each gate is now timed in place on every candidate net (the nets from its six nearest leaf buffers up three levels), one gate after the other, and keeps the best (``flow/cts_post.tcl``).
4. With the RVT gate the best candidates still left the SRAM pins 20 to 55 ps late, since the gate is slower than a leaf buffer. The LVT gate brought them within 23 ps at the clock tree step. (Run 021 later needed the SLVT gate and a wider search, see there.)

Global routing with the stock reserve of 25% on every layer ended with 57 tracks of overflow, against 38 in release 1.0, most of it on M6 over the banks and 14 tracks in a band across the middle of the die. The detailed router then left 11 violations at bank pins, among them shorts to the SRAMs' M4 supply pins, and the final extraction refused the layout. A region adjustment over the banks only adds to a layer's reserve (the overflow rose to 1,367 tracks, and the run was stopped). The M6 reserve is now 0.15 on the whole die, since no pin of the block lies on M6: 19 tracks of overflow. Rerouting the nets that the router leaves with violations failed on the same two write-data pins of banks 3 and 11 three times, because the neighbouring pins' wires hold the better access. The nets on the macro pins within a micron of each marker are now routed again with them (``flow/drt_post.tcl``): 58 nets in one round, 0 violations.

================ ======== ======== ========= ======= ======================
Stage            WNS (ps) TNS (ps) Hold (ps) Cells   RVT / LVT / SLVT (%)
================ ======== ======== ========= ======= ======================
floorplan                                    87,318  58.0 / 42.0 / 0
placement        +16.1    0        -8.0      91,878  48.8 / 38.0 / 13.2
clock tree       +11.5    0        +10.0     95,443  49.6 / 36.5 / 14.0
routing          +8.0     0        +8.2      97,192  50.5 / 35.7 / 13.8
final            +13.7    0        +8.9      97,192  50.5 / 35.7 / 13.8
ECO              +10.0    0        +8.4      97,192  76.2 / 16.3 / 7.5
================ ======== ======== ========= ======= ======================

Setup is at SS and hold at FF. The final and ECO rows time OpenROAD's extraction of the final DEF, one corner a session. The final check found every SRAM clock pin within 17.7 ps of the mean arrival of its driving registers at SS and within 18.2 ps at FF (limit 25 ps). Both whole sign-off runs of this layout and its ECO ended ``SIGNOFF PASS`` (dds 29 passed, dds-vt 30 passed, with ``--record``).

A comparison of this layout's final DEF with release 1.0's then showed that the pin placer, run again on the new netlist, had moved 407 of the 471 signal pins within their spans, by up to 9.2 um on the west and east edges and 59.6 um on the south edge. The released pins are part of the interface, so run 021 places every pin from a table of release 1.0's final DEF (``flow/release_pins.tcl``, written by ``scripts/pin_table.py``), and this layout was not released.

Power check on the first gated layout
-------------------------------------

The check passed with ``power_mw=106.83``, against 218.56 mW for release 1.0 on the same workload (the same check run on the ``v1.0`` build). Its group figures (mW, TT, workload run):

=============== ======= =======
Figure          1.0     1.1
=============== ======= =======
total           218.56  106.83
internal        169.00  57.01
switching       20.26   20.48
leakage         2.60    2.64
macro group     168.07  55.29
=============== ======= =======

The per-instance report (``power/instances.tsv``) gives each SRAM's internal power, which is its clock pins' power. The duties come from ``make gate-duty`` on the workload run (15,552 ``clk`` cycles after the first reset). A pin open for a fraction d of the cycles is expected to draw d x 3.956 mW.

============== ======= ======= ============== ============== ============
SRAM           rclk    wclk    1.0 internal   1.1 internal   1.1 total
============== ======= ======= ============== ============== ============
bank 0         33.8%   2.5%    7.92           1.44           1.58
bank 1         29.7%   2.5%    7.92           1.27           1.41
bank 2         34.2%   2.5%    7.92           1.46           1.60
bank 3         29.7%   2.5%    7.92           1.28           1.42
bank 4         34.6%   2.5%    7.92           1.47           1.64
bank 5         30.2%   2.5%    7.92           1.29           1.44
bank 6         34.8%   2.5%    7.92           1.48           1.66
bank 7         30.2%   2.5%    7.92           1.30           1.44
bank 8         35.0%   2.5%    7.92           1.48           1.64
bank 9         30.5%   2.5%    7.92           1.31           1.44
bank 10        35.0%   2.5%    7.92           1.49           1.64
bank 11        30.3%   2.5%    7.92           1.30           1.43
bank 12        34.4%   2.5%    7.92           1.46           1.63
bank 13        29.8%   2.5%    7.92           1.28           1.43
bank 14        34.6%   2.5%    7.92           1.47           1.65
bank 15        29.6%   2.5%    7.92           1.27           1.41
offset 0       46.9%           3.96           1.86           1.99
offset 1       46.9%           3.96           1.86           2.00
parameters     0.2%            3.96           0.01           0.14
sum                    138.54         25.76          28.59
============== ======= ======= ============== ============== ============

Each SRAM's figure follows its gate's duty to within 0.01 mW (bank 0: 0.338 x 3.956 + 0.025 x 3.956 = 1.436 mW), so the command's figure follows the gated clocks and no fault of the command is listed. The even banks read more often than the odd ones (34% against 30%). The macro group exceeds the sum of the SRAM instances by 26.7 mW in both releases. That is the fixed array power that the specification's limits add for each macro (1.2 mW a bank, 2.5 mW for each other SRAM), which does not depend on the clocks.

Duties against the plan
-----------------------

================ ============== ======================== ========== =============
Gate group       Plan           Measured (run 020)       mW (1.1)   mW ungated
================ ============== ======================== ========== =============
bank ``rclk``    about 50%      32.3% (29.6% to 35.0%)   20.4       63.3
bank ``wclk``    1.4% to 5.6%   2.5%                     1.6        63.3
offset buffers   about 50%      46.9%                    3.7        7.9
parameter memory near 0         0.2%                     0.01       4.0
all 35 pins                                              25.7       138.5
================ ============== ======================== ========== =============

The bank read duty is below the plan's 50% because that figure is a ceiling (at most 4S = 8 of 16 banks a cycle at S = 2), and the window includes cycles in which no job runs. The expected block power is 218.6 - 138.5 + 25.7 = 105.8 mW. The measured 106.8 mW is 1.0 mW above it: the 35 larger gates draw 0.25 mW, and the rest lies in the netlist and layout, which differ from release 1.0's (switching +0.2 mW, sequential +1.1 mW, clock -0.4 mW).

Not checked here: the glitch power, which the command leaves out, and the SRAMs' real array power, for which the kit has no view.
