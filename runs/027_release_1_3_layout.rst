Run 027: release 1.3 layout B, with spare cells
===============================================

Run 027 is the layout of revision B, which ``make final`` and ``make eco`` build from commit 79ddae6: the RTL with release 1.2's ReLU in it and the ID version cells, the release 1.1 flow with the spare cells, and the changes below. Each change came from one of about fifteen layouts of this run, each built from synthesis or placement to the final report in 5 to 10 minutes on eight threads. Outline, pins, macro places, power grid and clock plan are release 1.1's. The layout was built twice from the same commit, once in a working copy and once in the clean checkout of the release run (run 028), and the two final reports agree line for line.

Bank pins
---------

On the first layout with the ReLU in the RTL, the detailed router left 57 violations at the pin edges of the plain (unmirrored) banks, all on M4, and three rounds of rerouting in ``flow/drt_post.tcl`` did not clear them (71, 77 and 84 nets, then 57 violations). Each bank's M4 supply stripes start 0.048 um inside its pin edge, and the M5 track 0.036 um inside a plain bank's pins let the router drop a via there, whose M4 landing reached the stripe::

    (95.304, 19.104) Short M4                  net:VSS net:net3858
    (95.340, 19.064) Lef58SpacingEndOfLine M4  net:net3858 inst:bank_array.g_bank\[11\].bank.sram

``flow/grt_pre.tcl`` now puts a V4 obstruction over the strip between each bank's pins and the end of its M4 opening, so every pin takes its via on the channel side. Every layout since has left the detailed router with no violation after its first pass.

Global-route overflow
---------------------

Release 1.1 ends global routing with 17 tracks over, 15 after the repairs, 14 of them on M6. Its map (``make congestion-map`` on release 1.2's build, tiles of 11.34 um, tracks over) shows them at the pin edges of the mirrored banks of the middle pairs and in the street before the second pair::

    congestion_map: 17 gcell edges over capacity, 17 tracks (17 horizontal, 0 vertical)
      102.1 |  m  m  .  m  m  .  m  .  m  m  .  m  1  .  m  1  .  .  .  .  .  m  m  m
       68.0 |  m  m  .  m  m  .  .  .  .  1  6  .  .  .  .  .  .  .  .  .  .  .  .  .
       56.7 |  m  m  .  m  m  .  .  .  .  1  1  .  .  .  .  .  .  .  .  .  .  .  .  .
       45.4 |  m  m  .  m  m  .  .  .  .  3  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       11.3 |  .  .  .  .  .  .  m  .  m  m  .  m  1  .  m  m  .  .  .  .  .  .  .  .
        0.0 |  .  .  .  .  .  .  m  .  m  m  .  m  2  .  m  m  .  .  .  .  .  .  .  .

The nets over capacity at the bank edges were read from the route and traced to their pins. Two causes stood there, both nets that run east-west over the banks, where M6 is the only open layer:

- Read-data registers away from their banks. Left free, the placer pulls the read-data registers of the east banks 40 to 100 um west toward the crossbar: 435 of the 1,024 stood more than 18 um from their pins, and their nets crossed the banks on M6. ``flow/bank_regions.tcl`` gives each channel a region that holds the registers which its banks' read-data pins drive. The region keeps to the 12 um of the channel next to the street, because the tree builder leaves its buffers at the channel's mouth, and with the whole channel in the region the registers deeper in were clocked up to 40 ps late, past the 30 ps port-register limit for the one that ended a scan chain.
- Tie cells of the write-mask pins. The floorplan's tie repair puts a tie cell beside each of the banks' 1,024 constant write-mask pins, and a tenth of them stood on the far side of their bank or beyond the next (the tie of bank 4's ``wmask_in[31]`` at x = 209 um, over bank 6, 27 um from its pin). ``flow/sram_ties.tcl`` moves each one beside its pin, in the pin's row outside the halo, after global placement.

With both, no overflow is left over a bank or at a bank's pin edge. The overflow that remains lies in the street in front of the second pair, where the crossbar's own nets fill M2, M4 and M6 (118 of the 148 nets over capacity there run between crossbar cells), at the mouths of two channels and in the offset buffers' channel. Across the layouts of this run it moved between 4 and 24 tracks with the placement, and B's ends at 24 tracks after the first pass and 20 after the repairs, above release 1.1's, so the bar of no overflow is not met. Three tries that did not fix it were dropped: a soft placement blockage at 45% over the street (36 tracks), padding of one site on each side of the crossbar's cells (15 tracks, and setup fell to +4.9 ps), and more rip-up rounds of the global router, which stopped at its seventh round of 100 with the same 14 tracks. B's map::

    congestion_map: 20 gcell edges over capacity, 20 tracks (14 horizontal, 6 vertical)
      113.4 |  m  m  .  m  m  .  m  .  3  m  .  m  m  .  m  1  .  .  .  .  .  m  m  m
      102.1 |  m  m  .  m  m  .  m  .  m  1  .  m  m  .  m  m  .  .  .  .  .  m  m  m
       79.4 |  m  m  .  m  m  .  .  .  .  .  1  .  .  .  .  .  .  .  .  .  .  .  .  .
       68.0 |  m  m  .  m  m  .  .  .  .  .  4  .  .  .  .  .  .  .  .  .  .  .  .  .
       56.7 |  m  m  2  m  m  .  .  .  .  .  4  1  .  .  .  .  .  .  .  .  .  .  .  .
       22.7 |  .  .  .  .  .  .  m  .  m  m  .  m  1  .  m  m  .  .  .  .  .  .  .  .
       11.3 |  .  .  .  .  .  .  m  .  m  m  .  m  1  .  m  m  .  .  .  .  .  .  .  .
        0.0 |  .  .  .  .  .  .  m  .  m  1  .  m  m  .  m  m  .  .  .  .  .  .  .  .

Rows without a figure are left out of both maps. Every edge over capacity has free tracks, and the detailed router leaves no violation.

Spare cells
-----------

``flow/spares.tcl`` lays 99 groups, 1,450 cells (1.44% of the 100,489 cells after layout), on a 13.5 um grid after global placement and scan stitching. The mix is the one that the trial mapping of release 1.4 asked for (run 026): 16 groups for the result registers and 16 for the FIFO head, two for each byte, with SLVT gates, two beside the AXI4-Lite slave with LVT and SLVT gates, and 65 RVT groups elsewhere. The repairs after placement took the result groups' SLVT flops to RVT while the flops were free, so every spare is now under dont_touch, except while the tree is built: ``cts_pre`` frees the 198 unused spare flops and ``cts_post`` keeps them again. ``make spare-check`` on B::

    check_spares: 1450 spare cells in 99 groups, R 1030, L 14, SL 406
    check_spares: pass: spares are 1.44% of 100489 cells, within 0.2 points of 1.5%
    check_spares: utilization of the core 64.7% with the spares, 64.2% without: cells, taps and macros fill 22827.8 of 35290.6 um2, the spares 183.7 um2

The tree builder passes over the spare flops (``Clock net "clk" has 12293 sinks``, as without them), and so do the scan stitching, which runs before they exist, and the clock and scan checks::

    cts_pre: 198 unused spare flops freed for the tree
    flow_gate: 198 unclocked register pins, 198 of them on unused spare flops
    check_final: 12628 flops: 12430 on the clk and axi_clk trees, 198 unused spares with their clock pins on tie nets, of 198 spare flops placed

Clock tree and setup
--------------------

With the spares and the channel regions, the tree builder spent up to a tenth of the period on skew, and the port registers came out up to 50 ps after their mean arrival, against the 30 ps of the specification, and the SRAM clock pins 30 ps from their drivers', against 25 ps. ``flow/cts_pre.tcl`` now bounds the tree's skew at 20 ps (``CTS_MAX_SKEW``). Bounding the leaf clusters' span at 15 um, leaving no skew on purpose and evening out the tree again after routing were tried and dropped: the first two changed nothing or made it worse, and the last took setup to -0.0 ps and hold to -0.5 ps. With the regions at the channels' mouths, the first layout kept the skew limits but left a scan input path at +2.9 ps on the final report, with six hold buffers on it, under the flow gate's floor of 6 ps. The repairs now aim at that floor (``SETUP_SLACK_MARGIN = 6``) rather than at zero.

Before and after
----------------

B's figures are the flow's final report and the Vt recovery ECO's own timing; those of releases 1.1 (closed layout, run 021) and 1.2 (ReLU ECO, run 023) are sign-off's, as their records give them. Sign-off's figures of B are in run 028.

=============================== ======================= =======================
Figure                          Release 1.1 / 1.2       B (run 027)
=============================== ======================= =======================
cells after layout              97,542 / 97,649         100,489, 1,450 of them spares
setup at SS                     +13.3 / +8.2 ps         +7.6 ps
hold at FF                      +8.3 / +8.3 ps          +8.7 ps
clk port registers from mean    16.7 ps                 28.0 ps
SRAM clock pins from drivers    14.2 ps                 23.4 ps
SLVT, most of any stage         13.9%                   15.9% (route)
global-route overflow           17 / 15 tracks          24 / 20 tracks
router violations               0                       0
utilization of the core         63.8%                   64.7% (64.2% without the spares)
=============================== ======================= =======================

The Vt recovery ECO on B takes RVT from 48.5% to 77.9% and the standard cells' leakage at SS from 1,345.2 to 914.3 uW, with setup at SS +7.6 ps and hold at FF +8.7 ps as before it. It leaves the spares and the cones that release 1.4 lengthens as they were, and reports the worst slack through each cone's cells before and after the swaps::

    vt_recovery: before: cone result registers to FIFO: 318 cells, worst setup 52.8 ps
    vt_recovery: before: cone into FIFO head: 347 cells, worst setup 136.2 ps
    vt_recovery: before: cone into read data: 217 cells, worst setup 134.2 ps
    vt_recovery: after: cone result registers to FIFO: 318 cells, worst setup 52.8 ps
    vt_recovery: after: cone into FIFO head: 347 cells, worst setup 136.2 ps
    vt_recovery: after: cone into read data: 217 cells, worst setup 48.6 ps

The read data cone's cells keep their flavours, but some of them also drive paths that leave the cone, whose other cells were swapped. The read-back of CONFIG bit 10 that release 1.4 adds keeps +173.6 ps at SS in the trial mapping on this database (run 026).

Not met or not run
------------------

- Global routing ends with 20 tracks over, not none.
- The slew at 22 pins exceeds 320 ps at SS in the flow's own timing (367 ps at most), all on the banks' write-data pins, which sign-off's electrical check passed on the layouts of this run that it read.
- The layouts that tried the dropped changes were not kept.
