Run 032: release 1.3.1, the AXI4-Lite reset repair
===================================================

Run 032 repairs the AXI4-Lite slave's response valids at a configuration reset, in the RTL and in metal on release 1.3's routed layout, and signs the result off as release 1.3.1. It also takes the reference model's cycle model to the specification's issue rules and the documents to B's figures.

Cause
-----

With a write response waiting (BREADY low) or a read response waiting (RREADY low), BVALID and RVALID stayed high in the first `axi_clk` cycle of a configuration reset. Both registers took their reset from the port reset level, which ``dds_reset`` drives from the pin register, so they fell one edge after the first edge that samples `axi_rst_n` low. An AXI4-Lite slave must drive both low during reset, and with synchronous resets the earliest it can is that first edge (edge 0).

The new extra bench ``tests/axil_reset_tb.sv`` leaves a write response, a read response or both waiting when `axi_rst_n` falls, and checks both valids after every edge of the reset. On the RTL before the change all three runs failed::

    BENCH FAIL [24.888 ns] both: after axi_clk edge 0 of the reset BVALID 1 RVALID 1, both low expected
    BENCH FAIL [23.528 ns] write: after axi_clk edge 0 of the reset BVALID 1 RVALID 0, both low expected
    BENCH FAIL [22.168 ns] read: after axi_clk edge 0 of the reset BVALID 0 RVALID 1, both low expected

Fix in the RTL
--------------

``dds_axil`` takes the `axi_rst_n` pin, and the next state of ``axil_bvalid`` and ``axil_rvalid`` is ANDed with it (commit a03d0d0). The readies and every other reset lag are unchanged. The bench is an ``[[extra_bench]]`` of the sign-off settings, so coverage and mutants run it, and ``make function`` in CI. On the changed RTL the function group passed: coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20, with survivors 17 and 107 as before. The four-state reset runs and the runs from random start states passed.

Fix in metal
------------

The layout is still synthesized from release 1.3's RTL: ``make layout-synth`` takes ``eco/axil_reset_rtl.patch`` out of a copy of the RTL, and its netlist is the same as run 031's byte for byte, so the flow rebuilds B. After the port setup step, ``eco/axil_reset.tcl`` rewires four spares on the routed database::

    axil_reset: pin net net15611 at axi_reset.pin_q$_DFF_P_/D
    axil_reset: slave.axil_bvalid$_DFF_P_: spare_14_nand2_1 (NAND2x1_ASAP7_75t_R) 20.7 um from the register
    axil_reset: slave.axil_bvalid$_DFF_P_: spare_14_inv_0 (INVx1_ASAP7_75t_R) 20.0 um from the register
    axil_reset: slave.axil_rvalid$_DFF_P_: spare_14_nand2_0 (NAND2x1_ASAP7_75t_R) 18.4 um from the register
    axil_reset: slave.axil_rvalid$_DFF_P_: spare_14_inv_1 (INVx1_ASAP7_75t_R) 17.6 um from the register
    axil_reset: 8 nets to route again: spare_14_low slave._0358_ net15611 slave_axil_bvalid_pin_nand slave_axil_bvalid_pin_and slave._0344_ slave_axil_rvalid_pin_nand slave_axil_rvalid_pin_and
    axil_reset: 0 router violations

Incremental global and detailed routing took 10 s. The Vt recovery ECO still recovers on B's finished database and on that layout's extraction, and its DEF is the same as run 031's line for line. ``eco/vt_flavours.tcl`` then sets its 31,962 flavours on the repaired layout, so the closed layout and the Vt recovery ECO differ in flavours alone. The GDS differs from release 1.3's in three DRC windows, 6,0 to 6,2 (``scripts/drc_cover.py --write-changed``, ``signoff/drc_changed.txt``).

The spare check first failed on the repaired layout, because core group 14 no longer held a whole region's group of unused spares. A group now belongs to a region when its unused spares are part of that region's group, and the check lists the spares taken by region (core: INVx1 R 2, NAND2x1 R 2; 1,446 unused spares, 1.44%). Its fault, an SLVT spare made RVT, still fails it as before.

Equivalence
-----------

A proof of the repaired netlist against the RTL in one step did not finish. With the stages of the RTL's own synthesis as hints (600 s on 6 threads) it ended::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be axi_rst_n=0

and with the stages of the layout's synthesis it used up 900 s on 6 threads with the same verdict, and a try with both resets named and held for 16 cycles was stopped at 780 s of its 900 s without a verdict. The RTL's synthesis gives 85,398 cells and the layout's 86,252, so the first stages do not lead to the layout's netlist, and the second start from the RTL before the repair. ``make equivalence`` therefore proves in two steps: the netlist before the repair (``6_final_base.v``) against release 1.3's RTL with the layout synthesis's stages, and the repaired netlist against that netlist with the two gates added at the registers' D pins by name (``scripts/axil_reset_golden.py``). Both ended EQUIVALENT, in about a minute together on 8 threads. The fault ``gate_changed`` makes the second step fail (NOT-EQUIVALENT); it was seen to fail so in a configuration of its own before the release run. Sign-off's equiv and rtl checks compare the repaired netlists with the RTL as it stands, and passed.

``make axil-reset-gates`` runs the extra bench on both final netlists with the kit's cell models: all six runs pass. On the layout synthesis's netlist, which lacks the repair, the run ``case=both`` fails at edge 0 as the RTL did.

Timing of the new paths
-----------------------

The new paths run from the `axi_rst_n` pin to the two registers' D pins. At sign-off on the Vt recovery ECO (run 032), the worst setup at those D pins still comes from `axil_arvalid` and `axil_bready` (+215.3 and +286.1 ps at SS), and the new paths keep +33.9 ps (BVALID) and +35.8 ps (RVALID) of hold at FF. The worst hold of the layout, `axil_wdata[15]` to ``slave.write_data[15]``, went from +9.2 to +8.9 ps on the repaired layout; the cause of the 0.3 ps was not traced.

Sign-off
--------

``make signoff`` ran from a clean clone of commit b22a9aa with an empty ``build/``, beside the locked copy, and ended::

    build PASS
    dds SIGNOFF PASS dds: 31 passed; not applicable: antenna, rebuilt, levels
    dds_vt SIGNOFF PASS dds-vt: 31 passed; not applicable: antenna, rebuilt, levels
    flow-gate PASS
    equivalence PASS
    floorplan-check PASS
    final-check PASS
    spare-check PASS
    id-version-check PASS
    vt-mix PASS
    eco-check PASS
    scan-sim PASS
    axil-reset-gates PASS
    xprop PASS
    random-start PASS
    gate-duty PASS
    handoff-check PASS
    drc-unreached PASS
    drc-undrawn PASS
    drc-changed PASS
    trial-mapping PASS

in 117 minutes (04:18 to 06:16), with CI running beside it for the first 31 minutes; its peak memory was not measured. The stand-in passed on the 3 changed windows, the 53 undrawn at release 1.3's commit and the 16 that no seed reaches::

    clip_drc: window 6,0: PASS, 0 judged markers, 443 markers of rules that sign-off does not judge, 0 within the macros' abstract pins, 231 tap cells, 118 s
    clip_drc: window 6,1: PASS, 0 judged markers, 680 markers of rules that sign-off does not judge, 0 within the macros' abstract pins, 321 tap cells, 168 s
    clip_drc: window 6,2: PASS, 0 judged markers, 674 markers of rules that sign-off does not judge, 0 within the macros' abstract pins, 359 tap cells, 169 s
    clip_drc: 3 of 3 windows of signoff/drc_changed.txt passed in 3 processes

The record check of both runs compared their figures with release 1.3's rows (run 031), 15 of 15 within tolerance; no run with ``--record`` was made. Faults: 13 of ``dds`` and 15 of ``dds-vt``. The closed layout's run now has a frozen check against the layout before the repair (``build/def/final_base.def``): no cell added, removed, moved or resized, and 8 nets rerouted, the most that its goal allows.

============================== ====================== ======================
Figure (sign-off)              Release 1.3 (run 031)  Release 1.3.1 (run 032)
============================== ====================== ======================
setup at SS, closed / Vt ECO   +10.6 / +7.8 ps        +10.6 / +7.8 ps
hold at FF, both layouts       +9.2 ps                +8.9 ps
power, closed / Vt ECO         107.37 / 106.58 mW     107.37 / 106.58 mW
leakage, closed / Vt ECO       2.658 / 2.590 mW       2.658 / 2.590 mW
IR drop, closed / Vt ECO       1.07 / 1.06%           1.07 / 1.06%
synthesis cells (files.synth)  86,252                 85,398
wire length                    672,669 um             672,765 um
============================== ====================== ======================

Both release runs' DRC drawings (the default seed) cover the three changed windows and passed with 0 judged markers. CI passed 19 of 19 steps on commit b22a9aa in 31 minutes from a clean clone with an empty ``HOME``, started beside the release run.

Documents
---------

The cycle model of the reference model now follows four rules of the specification that it broke: at most one pixel's last sample is granted per cycle, an entry granted in a cycle takes a new sample from the next cycle on, issued samples pass the issue register and two coordinate stages that advance only when the window has room, and a group's last samples never leave with the next group's first. Its cycle counts then equal the RTL's on the model's own fields (smooth 8,966 and 4,497 cycles at S = 2; smooth 6,789 and 3,601, dilation-4 7,195 and 3,791 at S = 3). The S = 3 figures fall from 97.2, 94.4, 97.5 and 87.0% to 87.7, 82.6, 82.7 and 78.5%, and the lowest interleaved figure, with every corner requesting its bank, to 75.0%; every case still meets 60%. The interface, the specification and the integration notes now give the reset edges of the AXI4-Lite valids, six points that a reader had to guess, and sign-off's clock tables of release 1.3.1 (``scripts/clock_figures.py``).

Not run
-------

- No run with ``--record`` was made on release 1.3.1; ``runs/signoff.csv`` holds release 1.3's rows.
- No DRC drawing beyond the release runs' was made on the repaired GDS; the earlier drawings hold outside the three changed windows, which the release drawing covers.
- The global-route overflow (24 tracks, 20 after repair) is release 1.3's.
