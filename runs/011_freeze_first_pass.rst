Run 011: frozen RTL and the first whole sign-off pass
=====================================================

Run 011 takes the frozen RTL (commit 3fb6241) through the flow of run 010 with the outline fixed at 272.16 x 136.08 um. The RTL differs from run 008's only in its assertions, which now start at the first reset and stand outside synthesis, so synthesis gives the same netlist as before that change (87,595 cells, 12,425 registers; run 008 counted 87,614 with the synthesis settings of its time), and the final DEF is byte for byte the same with the outline fixed as with the outline sized from the netlist. The whole sign-off run with ``--record`` wrote ``runs/signoff.csv``.

Flow
----

================ ======== ======== ========= ======= ======================
Stage            WNS (ps) TNS (ps) Hold (ps) Cells   RVT / LVT / SLVT (%)
================ ======== ======== ========= ======= ======================
floorplan                                    88,406  55.7 / 44.3 / 0
placement        +12.2    0        -5.0      92,876  50.3 / 36.7 / 13.0
clock tree       +12.2    0        +5.3      96,594  51.0 / 35.3 / 13.8
routing          +6.4     0        +7.3      98,173  52.2 / 33.5 / 14.3
final            +6.4     0        +7.3      98,173  52.2 / 33.5 / 14.3
================ ======== ======== ========= ======= ======================

These are the flow's own reports (slow corner for setup, fast for hold, TNS of setup). Hold at placement is before the clock tree and its hold repair. Clock insertion at SS in the flow: `clk` 332 to 398 ps over 12,310 registers (mean 345.4), `axi_clk` 355 to 357 ps over 134.

Global routing ended with 58 tracks of overflow on 57 gcell edges, all on M6 and all horizontal, and the detailed router then left no violation. The map (``make congestion-map``) puts 51 of the 58 tracks in the bands of the two bank rows::

    congestion_map: 57 gcell edges over capacity, 58 tracks (58 horizontal, 0 vertical)
    congestion_map: die 272.16 x 136.08 um in tiles of 11.34 x 11.34 um, north at the top; figures are tracks over, '.' none, 'm' a tile whose centre lies on an SRAM
      124.7 |  m  m  .  m  m  .  m  .  m  m  .  m  m  .  m  m  .  .  .  .  .  m  m  m
      113.4 |  m  m  .  m  m  .  m  .  4  2  .  1  1  .  m  1  .  .  .  .  .  m  m  m
      102.1 |  m  m  .  m  m  .  m  .  2  2  .  3  5  .  1 10  .  .  .  .  .  m  m  m
       90.7 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  1  .  .  .  1  .  m  m  m
       79.4 |  m  m  .  m  m  .  .  .  .  .  1  .  .  .  .  1  .  .  .  .  .  .  .  .
       68.0 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       56.7 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       45.4 |  m  m  .  m  m  .  .  .  .  1  2  .  .  .  .  .  .  .  .  .  .  .  .  .
       34.0 |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       22.7 |  .  .  .  .  .  .  m  .  1  m  .  m  m  .  m  m  .  .  .  .  .  .  .  .
       11.3 |  .  .  .  .  .  .  4  .  6  m  .  2  5  .  m  m  .  .  .  .  .  .  .  .
        0.0 |  .  .  .  .  .  .  m  .  1  m  .  m  m  .  m  m  .  .  .  .  .  .  .  .

Over a bank M1 to M4 are the macro's obstruction and M8 and M9 carry no signal, so a net that crosses a bank row east-west has M6 alone. A try with the global router's reserve on M5 to M7 lowered from the platform's 25% to 10% ended global routing without overflow, but the detailed router then left 58 violations (shorts and spacing on M4 and M5 over bank 1) and reported that the count no longer fell; the reserve stays at 25%, and the overflow stays open.

Whole sign-off run
------------------

The run read the final DEF and GDS and took about 17 minutes. Every check passed but ``record``, which failed only on its stale pending row; the row was removed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        9 of 9 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row dds:record: remove the row
    SIGNOFF FAIL dds (not signed off): 28 passed; failed: record

============ ====== ============ ============ ============
Mode         Corner Setup (ps)   Hold (ps)    TNS (ps)
============ ====== ============ ============ ============
func         SS     +12.6        +15.5        0
func         TT     +128.7       +12.0        0
func         FF     +177.7       +6.8         0
shift        SS     +2,188       +15.5        0
shift        TT     +2,294       +12.0        0
shift        FF     +2,344       +6.8         0
============ ====== ============ ============ ============

Worst setup paths at SS in func::

    0.0126 prm_ingest.scale[76]$_DFF_P_ -> requant.partial[141]$_DFF_P_
    0.0134 prm_ingest.scale[76]$_DFF_P_ -> requant.partial[142]$_DFF_P_
    0.0136 prm_ingest.scale[15]$_DFF_P_ -> requant.partial[45]$_DFF_P_

Worst hold paths at FF, all through scan inputs::

    0.0068 xbar.corner_pixel[44]$_DFF_P_ -> xbar.corner_weight[146]$_DFF_P_
    0.0078 prm_ingest.scale[270]$_DFF_P_ -> prm_ingest.scale[271]$_DFF_P_

Other figures of the run: port-register skew 9.8 ps for `clk` and 1.2 ps for `axi_clk` at SS (limit 34 and 68 ps); clock slew 33.0 ps at TT (limit 60); no slew or capacitance over its limit (worst slew 263 ps at SS); power 218.7 mW at TT on the workload (macros 168.1, leakage 2.6 mW); static IR drop 1.78% (12.4 mV) on VDD and 1.84% (12.9 mV) on VSS, both at banks of the north and south rows, against 2%; DRC 0 markers in judged rules (the deck ran on 79 of the die's 392 windows, and 49,442 markers lie in 14 rules that stock blocks break too, which sign-off does not judge); LVS clean; 0 router violations; coverage 100% of 1,048 lines and 301 branches; mutants 29 of 30 and 19 of 20 caught.

IR drop rose from 1.09% (run 008's grid) to 1.84%, because run 010 holds each M5-to-M8 via stack to seven rows of cuts. It passes with 0.16 points to spare.

A second whole run on the same build, after the row was removed and the record written, ended::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
