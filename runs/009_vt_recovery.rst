Run 009: Vt recovery ECO
========================

The specification asks for a recovery ECO on the closed database that swaps cells with setup slack to RVT until RVT reaches 35% of cells, with setup still met at SS and hold at SS and FF, and SLVT at or below 28% throughout. The closed design in ``build/`` (98,137 cells) already ends at 48.8% RVT, so the ECO goes on swapping every cell whose slack allows, to cut leakage as far as timing allows.

Method
------

``make eco`` runs ``eco/vt_recovery.tcl`` in place and route on ``6_final.odb``, with the slow and fast libraries and the final report's extraction of the same database. It takes every LVT and SLVT cell outside the clock tree and outside dont_touch, in order of setup slack, and swaps its master to the RVT twin, which has the same footprint and pins. Groups of 2,048 cells are swapped and timed incrementally, and a cell is taken back when its setup slack falls to 10 ps or below, when its hold slack falls under 5 ps (or under its own slack before, if that was lower), or when a slew at its outputs or their loads rises over 300 ps (or over its own slew before). Failed cells are retried in groups of 512, 128, 32 and 8, with their slack timed afresh. SLVT cells that cannot reach RVT are then tried at LVT in the same way. No cell moves and no wire changes, so ``make eco-gds`` streams the ECO's DEF through the flow's own GDS merge, as the variant ``eco``.

The first pass had no slew guard. Sign-off then found 43 pins over the 320 ps slew limit at SS, against 34 on the closed design. The nine new ones were outputs of hold and repair buffers swapped to RVT, for example::

    hold14841/Y    0.320000    0.344033   -0.024033 (VIOLATED)

The slew guard was added, and the second pass, recorded here, leaves exactly the closed design's 34 pins, none of them worse.

Results
-------

Lines of ``build/reports/eco_timing.rpt`` and ``eco_vt.rpt``::

    vt_recovery: before: slow setup 5.4 ps, slow hold 14.3 ps, fast hold 6.3 ps, setup TNS 0.0 ps
    vt_recovery: before: worst slew 406.0 ps, 26 pins over 320 ps, leakage 1182.5 uW
    vt_recovery: L/SL to R in groups of 8: 24734 candidates, 24074 taken back, 25820 swapped so far, worst setup 5.5 ps
    vt_recovery: SL to L in groups of 8: 7575 candidates, 7436 taken back, 3171 swapped so far, worst setup 5.8 ps
    vt_recovery: after: slow setup 5.8 ps, slow hold 13.9 ps, fast hold 6.2 ps, setup TNS 0.0 ps
    vt_recovery: after: worst slew 405.9 ps, 26 pins over 320 ps, leakage 758.7 uW
    vt_mix: eco: 98137 cells, RVT 73701 (75.1%), LVT 16563 (16.9%), SLVT 7873 (8.0%)

The sign-off figures of the closed design come from a whole sign-off run of its final DEF. Those of the ECO come from ``signoff run signoff/dds_vt.toml --only slack,frozen,electrical``.

=============================================== ======================= =======================
Figure                                          Closed design           ECO
=============================================== ======================= =======================
RVT / LVT / SLVT                                48.8% / 35.6% / 15.6%   75.1% / 16.9% / 8.0%
Cells swapped (L to R, SL to R, SL to L)                                21,569 / 4,251 / 3,171
Setup at SS, flow extraction (ps)               +5.4                    +5.8
Setup at SS, sign-off (ps)                      +11.7                   +11.1
Setup at TT, sign-off (ps)                      +121.0                  +113.7
Hold at SS, sign-off (ps)                       +15.4                   +15.0
Hold at FF, sign-off (ps)                       +6.0                    +5.8
Pins over the slew limit at SS, sign-off        34                      34
Cell leakage at SS, flow (uW)                   1,182.5                 758.7
Leakage at TT with the SRAMs, flow (mW)         2.621                   2.557
Cells added, removed or moved, nets rerouted                            0
=============================================== ======================= =======================

The split of swaps by flavour is counted from the two DEFs. The TT leakage was read from both databases in a separate place-and-route session with the TT libraries (``sta::design_power``), outside ``make eco``, and the closed design's figure is the bound of the ECO's leakage goal in ``signoff/dds_vt.toml``. The SRAMs' 2.449 mW is the same in both, so the standard cells' share falls from 0.172 mW to 0.108 mW.

Sign-off of the ECO passed ``slack`` (36 of 36 items) and ``frozen`` (placement, pins, outline, logic and every layer from M1 to M9 and V1 to V8 unchanged, with 28,991 cells resized). ``electrical`` failed on slew at SS in both modes, on the same 34 pins as the closed design (worst ``prm_ingest.g_param_gate[2].gate.gate/SE``, 0.422 ns against 0.32 ns). The ECO leaves this as it found it. ``scripts/check_vt_recovery.py`` passes on the ECO's DEF (RVT 75.1%, SLVT 8.0%). On a copy of the closed design's DEF with every RVT cell renamed to LVT it failed as it should::

    check_vt_recovery: FAIL, RVT 0.0% is under 35%
    check_vt_recovery: 1 passed, 1 failed

Not checked
-----------

The power check was not run on the ECO, so the leakage goal has no sign-off figure yet. On the closed design the workload fails on the final netlist, which gives no power figure either. The goal ``bench_sustained_pct`` is unmeasured for the same reason. Gate-level simulation, equivalence, routing, clocks, parasitics, DRC and LVS were not run on the ECO's netlist, DEF or GDS. The closed design's slew failure at SS is not listed in ``signoff/pending``.
