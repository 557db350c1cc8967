Run 004: SLVT budget
====================

The specification holds SLVT to 28% of cells after every stage. In this run SLVT reached 28.4% after the clock tree. The repair sizes whole cones of logic to SLVT, and most of those cells sit on paths that already met.

Fix
---

After each repair (placement, clock tree and global routing) the flow now swaps SLVT cells with more than 20 ps of setup slack back to their LVT twins. It takes them in order of slack and in batches, and a batch that costs worst slack is undone and halved. The swaps stop once SLVT is under 24% of cells, which leaves room below the 28% cap for the stages that follow. The twins share footprint and pins, so placement and routes stay valid.

=========== ============ ================================
Stage       Run 004      Run 007 (RVT / LVT / SLVT)
=========== ============ ================================
synthesis   n/r          52.4% / 47.6% / 0%
placement   n/r          46.2% / 38.4% / 15.4%
clock tree  SLVT 28.4%   45.3% / 38.4% / 16.3%
routing     n/r          44.4% / 36.4% / 19.2%
final       n/r          44.4% / 36.4% / 19.2%
=========== ============ ================================

n/r means not recorded. The lines of run 007, from ``build/logs/place.log``, ``cts.log``, ``route.log`` and ``build/reports/final_vt.rpt``::

    vt_budget: 14754 of 95679 cells SLVT, aim 22962, 12562 with slack over 20 ps, worst slack -2.1 ps
    vt_budget: 16122 of 98966 cells SLVT, aim 23751, 9040 with slack over 20 ps, worst slack -40.1 ps
    vt_budget: 19357 of 100843 cells SLVT, aim 24202, 14470 with slack over 20 ps, worst slack -2.2 ps
    vt_mix: final: 100843 cells, RVT 44800 (44.4%), LVT 36686 (36.4%), SLVT 19357 (19.2%)

Not checked
-----------

In run 007 SLVT stayed under 24% at every stage, so the swap loop had nothing to do and was not exercised. The share after the clock tree in run 004 with the fix was not recorded. The recovery ECO, which swaps cells with setup slack to RVT, has not been run. Run 007 already ends at 44.4% RVT, above the 35% that the specification asks of the ECO.
