Run 008: registered east port and the first whole sign-off run
===============================================================

The RTL of this run registers the east-port transfer before the job end, decodes the MAC's slots and finish flags a stage early, and recodes the multipliers' operands one stage ahead. Synthesis gives 87,614 cells (12,425 registers) and an estimate of -3 ps, all on output ports, against -61 ps on the MAC before. The flow then closes timing without help, and the whole sign-off run is the first one made on this project.

Flow
----

================ ======== ======== ======== ======= ======================
Stage            WNS (ps) TNS (ps) Hold(ps) Cells   RVT / LVT / SLVT (%)
================ ======== ======== ======== ======= ======================
synthesis        -108.2   -38,913           87,614  52 / 48 / 0
routing          +5.4     0        +6.3     98,137  48.8 / 35.6 / 15.6
final            +5.4     0        +6.3     98,137  48.8 / 35.6 / 15.6
================ ======== ======== ======== ======= ======================

The synthesis figure is before any repair, with ideal clocks. The global router ended with an overflow of 143 tracks, and the detailed router left no violation. The die is 272.16 x 136.08 um, re-sized from this netlist at 63% utilization. Clock insertion at SS is 355.8 ps on average for `clk` and 372.4 ps for `axi_clk`, and the port registers of `clk` spread over 21 ps.

Whole sign-off run
------------------

The run read the final DEF and GDS of this flow run and took about 26 minutes. It ended ``SIGNOFF FAIL`` with 19 checks passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    FAIL  electrical   11 of 14 items passed
            fail slew/func/SS: 34 pins over; worst prm_ingest.g_param_gate[2].gate.gate/SE 0.4223 ns (at most 0.32)
    OPEN  gatesim      0 of 24 items passed
            fail synth/test=smoke: ... CONFIG after reset: 0x008 reads 00000000, expected 0000003f
    OPEN  drc          3 of 5 items passed
            fail rule/M6.W.2: 317 of 'Max. vertical width of M6 : 640nm' at (111.58, 77.76) ...
            fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    figures: setup_slack_ns=0.011653 hold_slack_ns=0.005977 die_area_um2=37036 core_area_um2=35291

Equivalence, the RTL comparison, LVS, structure, grid, macros, placement, parasitics, coverage (100% of lines and branches) and mutants passed. Equivalence, RTL, LVS and parasitics failed only on their stale pending rows, which were then removed.

Diagnosis
---------

The scan_en buffer tree reaches the scan flops but not the SE pins of the clock gates, which the flow times only under case analysis, so repair never saw their slew. The DRC markers lie in the power grid's M6 straps and M7 vias. The gate-level runs fail on every AXI4-Lite read, which returns 0, while every result pixel is right. Both netlists are proved equal to the RTL by the equivalence checker and by sign-off's rtl check, and a small harness reads ID 0x0DD50102 from the same synthesized netlist, so the fault lies in how the bench runs against a netlist. Power and IR drop need the workload run on the final netlist and were not measured.

All five open items stand in the sign-off pending list with these figures.
