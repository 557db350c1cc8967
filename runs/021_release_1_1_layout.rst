Run 021: release 1.1 closing layout and its Vt recovery ECO
===========================================================

Run 021 is the gated RTL of release 1.1 (commit dff6b1f, 86,519 cells at synthesis) on the released outline, pins, bank order and power grid. It differs from run 020 in two ways. Every signal pin is placed from a table of release 1.0's final DEF (``flow/release_pins.tcl``), and ``scripts/pin_table.py`` gives the same table again from run 021's final DEF. The SRAM clock gates are SLVT, and each is tried on the nets of its ten nearest leaf buffers up five levels of the tree. With the released pins and LVT gates on six leaves and three levels, bank 7's read clock stayed 32 ps late at the clock tree and 39 ps at the final report, against the limit of 25 ps.

Flow
----

================ ======== ======== ========= ======= ======================
Stage            WNS (ps) TNS (ps) Hold (ps) Cells   RVT / LVT / SLVT (%)
================ ======== ======== ========= ======= ======================
floorplan                                    87,318  58.0 / 42.0 / 0.0
placement        +16.5    -5.3     -2.1      92,192  50.6 / 37.4 / 12.0
clock tree       +1.1     0        +10.0     95,743  47.5 / 38.9 / 13.7
routing          +10.5    0        +8.9      97,542  48.5 / 37.6 / 13.9
final            +13.3    0        +8.3      97,542  48.5 / 37.6 / 13.9
ECO              +10.0    0        +8.3      97,542  76.0 / 16.4 / 7.6
================ ======== ======== ========= ======= ======================

Setup is at SS and hold at FF (the placement TNS is hold's, before the tree). The final and ECO rows time OpenROAD's extraction of the final DEF, one corner a session. Global routing ended with 17 tracks of overflow on 17 gcell edges (38 in release 1.0), and the detailed router left no violation after routing 58 nets at the bank pins again. SLVT stays under 28% after every stage, at 13.9% at most. The ECO swapped cells to RVT until setup reached its 10 ps margin and kept every register, clock buffer and clock gate.

SRAM clock arrivals
-------------------

The final check compares each SRAM clock pin's arrival with the mean arrival of the registers that drive its ports (figures in ps, positive when the SRAM pin is later). Release 1.0 joined each SRAM to the tree through a buffer of its own, and its figures come from the same report section run on the release 1.0 layout.

=============== ======== ======== ======== ========
Pin             1.0 SS   1.1 SS   1.0 FF   1.1 FF
=============== ======== ======== ======== ========
bank0 rclk      +52.9    +2.1     +25.8    +8.5
bank0 wclk      +51.9    -3.4     +23.0    +5.5
bank1 rclk      +45.1    -5.3     +22.9    +0.7
bank1 wclk      +45.3    +6.6     +20.1    +1.6
bank2 rclk      +52.5    +1.4     +25.7    +7.6
bank2 wclk      +50.9    -3.0     +22.3    +3.2
bank3 rclk      +50.5    +3.0     +22.4    +6.8
bank3 wclk      +50.5    +5.2     +19.5    +5.2
bank4 rclk      +51.6    +3.0     +24.3    +10.5
bank4 wclk      +50.7    +0.6     +21.6    +2.2
bank5 rclk      +48.7    +7.0     +20.3    +6.3
bank5 wclk      +48.6    +0.2     +17.3    +2.8
bank6 rclk      +50.0    +0.6     +22.8    +5.7
bank6 wclk      +49.0    -2.1     +20.0    +7.8
bank7 rclk      +50.4    +7.5     +23.5    +6.3
bank7 wclk      +50.3    +7.8     +20.5    +3.6
bank8 rclk      +46.2    -1.1     +23.7    +2.4
bank8 wclk      +45.4    +7.3     +20.9    +7.8
bank9 rclk      +38.9    -12.1    +20.2    -5.2
bank9 wclk      +39.0    -7.6     +17.1    -3.0
bank10 rclk     +45.8    +14.2    +23.6    +12.3
bank10 wclk     +44.9    -2.7     +20.6    +6.6
bank11 rclk     +43.4    +0.6     +22.0    +3.4
bank11 wclk     +43.5    -6.6     +19.0    -3.6
bank12 rclk     +38.0    +0.3     +21.3    +0.2
bank12 wclk     +37.2    -4.9     +18.5    +4.3
bank13 rclk     +45.0    -0.7     +22.2    +2.0
bank13 wclk     +45.0    +0.2     +19.1    -0.6
bank14 rclk     +37.3    -0.1     +20.8    -0.3
bank14 wclk     +36.4    -8.4     +17.8    +0.8
bank15 rclk     +43.5    -9.2     +20.8    +0.8
bank15 wclk     +43.6    +11.1    +17.8    +5.3
offset0 clk     +21.9    -4.8     +9.9     +2.6
offset1 clk     +21.7    -4.0     +9.9     +3.6
parameters clk  +13.7    -6.2     +7.3     -3.1
=============== ======== ======== ======== ========

Every pin of run 021 lies within 14.2 ps at SS and 12.3 ps at FF, against the specification's 25 ps. The worst hold at FF in the whole block is now a bank write-side pin, ``act_writer.write_addr[7]`` to ``waddr_in[0]`` of bank 14, at +8.3 ps, above the 4 ps reserve.

Enable paths
------------

The flow's timing of the closed layout gives these worst slacks at each bank's gate enables (ps, read gate from the grant register at SS and FF, write gate from the write register at SS). The offset buffer gates have +88.5 and +83.4 ps at SS and the parameter memory's +105.3 ps.

====== =============== =============== ===============
Bank   read, SS        read, FF        write, SS
====== =============== =============== ===============
0      +96.0           +164.2          +198.8
1      +93.5           +160.7          +330.1
2      +90.9           +159.8          +145.6
3      +110.5          +160.0          +312.4
4      +104.0          +156.6          +234.5
5      +90.1           +142.1          +304.6
6      +81.1           +170.5          +159.6
7      +94.7           +148.2          +209.4
8      +65.7           +154.5          +183.9
9      +137.6          +133.3          +260.2
10     +125.6          +131.3          +285.6
11     +103.8          +126.9          +277.0
12     +87.7           +151.4          +318.4
13     +119.3          +133.8          +315.4
14     +64.8           +161.2          +249.7
15     +103.9          +149.5          +348.1
====== =============== =============== ===============

Whole sign-off runs
-------------------

Both configurations ran in full with ``--record`` on one build, the closed layout first::

    SIGNOFF PASS dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dds-vt: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO then ran at the release bars on the same build (``--release``, 29.5 minutes, 25.8 GiB) and ended ``SIGNOFF PASS dds-vt: 31 passed; not applicable: antenna, rebuilt, levels``. The closed layout did not run at the release bars.

============ ====== ===================== =====================
Mode         Corner Setup (ps)            Hold (ps)
                    closed / ECO          closed / ECO
============ ====== ===================== =====================
func         SS     +13.3 / +9.9      +11.1 / +11.0
func         TT     +117.5 / +114.2     +14.9 / +14.7
func         FF     +175.8 / +174.1     +8.3 / +8.3
shift        SS     +2,183 / +2,183    +11.1 / +11.0
============ ====== ===================== =====================

TNS is 0 in every mode and corner. The ECO's worst setup path at SS is ``xbar.corner_pixel[390]`` to ``g_interp[1].interp.product[270]``, and its worst hold at FF is the bank 14 write address pin of the closed layout. The ECO's leakage of 2.58 mW at TT is under the goal of 2.63 mW, and its goals show no cell added, removed or moved and no net rerouted. Both layouts keep the reserves of 5 ps of setup at SS and 4 ps of hold at FF.

============================== ======================= ======================= =======================
Figure                         Release 1.0 (run 017)   Closed layout           ECO
============================== ======================= ======================= =======================
Power at TT on the workload    218.6 mW                106.4 mW                105.8 mW
of which the SRAM group        168.1 mW                55.3 mW                 55.3 mW
internal / switching           169.0 / 20.3 mW         56.7 / 20.3 mW          56.3 / 20.2 mW
Leakage at TT                  2.60 mW                 2.64 mW                 2.58 mW
Static IR drop, VDD (TT)       1.07% (7.5 mV)          0.86% (6.05 mV)         0.86% (6.05 mV)
Static IR drop, VSS (TT)       1.08% (7.6 mV)          0.80% (5.58 mV)         0.79% (5.56 mV)
Worst drop at a bank, VDD/VSS  5.5 / 5.5 mV            1.69 / 1.68 mV          1.69 / 1.68 mV
Port-register skew, ``clk``    10.9 ps (limit 34)      16.7 ps                 16.7 ps
Clock slew at TT               26.3 ps (limit 60)      26.4 ps                 26.4 ps
Cell area                      13,482 um²              13,518 um²              13,518 um²
Utilization after layout       63.7%                   63.8%                   63.8%
DRC, judged markers            0 (79 of 392 windows)   0                       0
Mutants caught                 30 of 30, 19 of 20      29 of 30, 19 of 20      29 of 30, 19 of 20
============================== ======================= ======================= =======================

The power target of at most 140 mW holds for both layouts, with 105.8 mW for the ECO. The expected figure is 105.8 mW (the specification, Power); the closed layout draws 0.6 mW more, of which the 35 SLVT gates take 0.27 mW. The SRAM group is 26.7 mW of fixed array power from the specification's limits plus 28.6 mW summed over the SRAM instances, whose clock pins take 25.8 mW.

The worst static drop on VDD lies at the clock buffer ``clkbuf_6_41__f_clk`` (196.2, 31.6), beside the top corner of bank 14, and on VSS at ``clkbuf_6_25__f_clk`` (93.6, 110.2), beside bank 3. At the macros the worst drop is 1.69 mV on VDD (bank 14) and 1.68 mV on VSS (bank 8). The tie cells beside each bank, whose names also contain ``sram``, reach 6.0 and 3.5 mV; release 1.0's 5.5 mV was not traced to either kind. The margin to the 14 mV limit is 1.14 points on VDD.

Per-SRAM power at TT on the workload (mW), with each gate's duty (``make gate-duty``):

============== ======= ======= ============== ============== ============
SRAM           rclk    wclk    1.0 internal   1.1 internal   1.1 total
============== ======= ======= ============== ============== ============
bank 0         33.8%   2.5%    7.92           1.44           1.58
bank 1         29.7%   2.5%    7.92           1.27           1.41
bank 2         34.2%   2.5%    7.92           1.46           1.60
bank 3         29.7%   2.5%    7.92           1.28           1.42
bank 4         34.6%   2.5%    7.92           1.47           1.64
bank 5         30.2%   2.5%    7.92           1.29           1.43
bank 6         34.8%   2.5%    7.92           1.48           1.65
bank 7         30.2%   2.5%    7.92           1.30           1.43
bank 8         35.0%   2.5%    7.92           1.48           1.64
bank 9         30.5%   2.5%    7.92           1.31           1.44
bank 10        35.0%   2.5%    7.92           1.49           1.65
bank 11        30.3%   2.5%    7.92           1.30           1.44
bank 12        34.4%   2.5%    7.92           1.46           1.63
bank 13        29.8%   2.5%    7.92           1.28           1.43
bank 14        34.6%   2.5%    7.92           1.47           1.64
bank 15        29.6%   2.5%    7.92           1.27           1.41
offset 0       46.9%           3.96           1.86           1.99
offset 1       46.9%           3.96           1.86           2.00
parameters     0.2%            3.96           0.01           0.14
sum                            138.54         25.76          28.58
============== ======= ======= ============== ============== ============

The mutant draw of the gated RTL keeps both bars with survivors 16 (all draw: ``scan_en`` inverted at the test pin of bank 14's read gate) and 107 (control draw: bank 7's read enable stuck at 1). The RTL assertion ``memory_clock_follows_access`` catches the change of survivor 16 in an RTL simulation, but the command simulates each mutant on its own netlist of the RTL without assertions, and the locked testbench sees no SRAM clock pin, so both survivors are listed (``tb/README.rst``).

Not checked: the DRC windows that the default drawing leaves out on this layout (run 019 drew more on release 1.0), the SRAMs' real timing and power, for which the kit has typical views only, and the duty on workloads other than the bench's.
