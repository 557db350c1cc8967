Run 017: closing layout and its Vt recovery ECO
===============================================

Run 017 takes the frozen RTL (commit 3fb6241) and the frozen outline through the flow with the three changes of runs 014 to 016 together: the bank order that gives each channel the banks of one parity, the wider SRAM straps of the power grid, and the final report and ECO that time the layout as sign-off does. Two further changes came out of this run. Hold repair now keeps a margin of 10 ps, because with 5 ps the final report read +4.7 ps of hold at FF, under its floor of 6 ps. The ECO no longer swaps registers, because swapped registers moved the clock arrivals and took 0.6 ps of hold from the input port path ``prm_data[105]`` to ``prm_ingest.in_data[105]``, leaving it at +5.9 ps. The layout is the release 1.0 layout, and the whole sign-off runs of both configurations wrote ``runs/signoff.csv``.

Flow
----

================ ======== ======== ========= ======= ======================
Stage            WNS (ps) TNS (ps) Hold (ps) Cells   RVT / LVT / SLVT (%)
================ ======== ======== ========= ======= ======================
floorplan                                    88,406  55.7 / 44.3 / 0
placement        +19.7    0        -1.5      92,603  51.5 / 37.6 / 10.9
clock tree       +8.5     0        +10.0     96,449  48.6 / 38.9 / 12.4
routing          +10.9    0        +8.3      98,074  50.0 / 38.3 / 11.6
final            +15.5    0        +6.5      98,074  50.0 / 38.3 / 11.6
ECO              +10.0    0        +6.5      98,074  77.0 / 16.9 / 6.2
================ ======== ======== ========= ======= ======================

Setup is at SS and hold at FF. Up to routing the figures are the flow's reports on its own wires; the final and ECO rows time OpenROAD's extraction of the final DEF, one corner a session, as sign-off does. Clock insertion at SS in the final report: `clk` 332 to 393 ps over 12,310 registers (mean 341.9), `axi_clk` 367 to 370 ps over 134 (mean 368.2).

Global routing ended with 38 tracks of overflow on 36 gcell edges (36 horizontal on M6, 2 vertical), against 58 in run 011, 31 with the bank order alone (run 014) and 51 with the straps alone (run 015). The detailed router left no violation. Every remaining edge lies over a bank::

    congestion_map: 36 gcell edges over capacity, 38 tracks (36 horizontal, 2 vertical)
      124.7 |  m  m  .  m  m  .  m  .  m  m  .  m  m  .  m  m  .  .  .  .  .  m  m  m
      113.4 |  m  m  .  m  m  .  m  .  m  1  .  m  m  .  2  7  .  .  .  .  .  m  m  m
      102.1 |  m  m  .  m  m  .  m  .  3  3  .  m  1  .  4  2  .  .  .  .  .  m  m  m
       90.7 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  1  .  .  .  .  .  m  m  m
       79.4 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       68.0 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       56.7 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       45.4 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       34.0 |  .  .  .  .  .  .  .  .  .  2  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       22.7 |  .  .  .  .  .  .  m  .  m  2  .  m  m  .  m  m  .  .  .  .  .  .  .  .
       11.3 |  .  .  .  .  .  .  m  .  2  3  .  m  2  .  m  m  .  .  .  .  .  .  .  .
        0.0 |  .  .  .  .  .  .  m  .  m  1  .  m  2  .  m  m  .  .  .  .  .  .  .  .

The three tries of run 014 missed zero, so the overflow stays open with this figure. Its causes are the write-data nets that still cross the two back-to-back pairs of each row, and the M6 pads of the SRAM grid's via stacks, which close about 9 of every 84 M6 tracks over a bank. A lower router reserve on M6 over the bank rows alone, where no pin needs access, was not tried.

Whole sign-off runs
-------------------

Both configurations ran in full with ``--record`` on one build, the closed layout first. The closed layout's run failed only ``faults``: the final report then depended on the final SPEF itself, a file that the fault copies of the build leave out, so five own checks found their results out of date on the clean copy. The report now depends on a stamp of the extraction, and ``--only faults`` then passed 9 of 9 on the same build. The ECO's run, with that change, ended::

    PASS  frozen       21 of 21 items passed
    PASS  goals        16 of 16 items passed
    PASS  faults       9 of 9 items passed
    SIGNOFF PASS dds-vt: 30 passed; not applicable: antenna, rebuilt, levels, record

============ ====== ===================== =====================
Mode         Corner Setup (ps)            Hold (ps)
                    closed / ECO          closed / ECO
============ ====== ===================== =====================
func         SS     +15.5 / +9.6          +15.3 / +14.8
func         TT     +130.8 / +120.8       +12.6 / +12.1
func         FF     +179.9 / +174.0       +6.7 / +6.7
shift        SS     +2,201 / +2,197       +15.3 / +14.8
============ ====== ===================== =====================

TNS is 0 in every mode and corner. The ECO's worst setup path is an SRAM read, ``prm_ingest.g_offset[1].buffer.sram/rd_out[25]`` to ``seq.group_entry[0][57]``, which the ECO timed at +10.0 ps. Both layouts keep the specification's reserves of 5 ps of setup and 4 ps of hold.

================================= ===================== =====================
Figure                            Closed layout         ECO
================================= ===================== =====================
Static IR drop, VDD (TT)          1.07% (7.5 mV)        1.07% (7.5 mV)
Static IR drop, VSS (TT)          1.08% (7.6 mV)        1.08% (7.6 mV)
Power at TT on the workload       218.6 mW              218.0 mW
Leakage at TT                     2.60 mW               2.55 mW
Port-register skew, ``clk``       10.9 ps (limit 34)    10.9 ps
Clock slew at TT                  26.3 ps (limit 60)    26.3 ps
Cell area                         13,482 um²            13,482 um²
Utilization after layout          63.7%                 63.7%
DRC, judged markers               0 (79 of 392 windows) 0
LVS, router violations            clean, 0              clean, 0
Mutants caught                    30 of 30, 19 of 20    30 of 30, 19 of 20
================================= ===================== =====================

The worst drop lies at the clock buffers of banks 14 (VDD) and 9 (VSS), at the corners of the bank rows, as run 015 found. The SRAMs' power is that of their typical views, 168.1 mW of the 218.6 mW.

Correlation
-----------

``make correlation`` timed the closed layout in the flow and compared it with this run's sign-off timing, on sign-off's 20 worst endpoints of each mode (gap is the flow's slack less sign-off's, in ps)::

    mode   check  corner paths flow worst sign-off worst mean gap min gap max gap
    func   setup  SS        20       15.5           15.5    -0.06   -0.50   +0.07
    func   hold   FF        20        6.5            6.7    -0.02   -0.25   +0.02
    shift  setup  SS        20     2197.0         2200.6   -10.96  -37.98   -3.51
    shift  hold   FF        20        6.5            6.7    -0.02   -0.25   +0.02

The shift setup gap is the output budget that the flow counts from the reference register's early arrival (run 016), on the safe side. The ECO's own timing read +10.0 ps where sign-off found +9.6 ps.

Not checked
-----------

The DRC deck ran on 79 of the 392 windows. The notes of the run are those of run 013, less the slot-count survivor, which the bench now catches; the control survivor 107 (a bank read enable stuck at 1) stays, because its extra reads change no output, no memory content and no rule of the memory views. Current density in the grid was not checked, since the kit gives no limit.
