Run 030: release 1.3 at the release bars
========================================

Run 030 is ``make signoff`` on layout B (run 027) from a clean checkout of commit 355b558, whose layout and check files are those of commit 79ddae6, with an empty ``build/`` beside the locked copy. It rebuilt every result to both GDS and the hand-off views, ran ``signoff run --release`` on both configurations, which compare their figures with the rows of ``runs/signoff.csv`` that run 028 wrote, and then the own checks. Its summary::

    build PASS
    dds SIGNOFF PASS dds: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    dds_vt SIGNOFF PASS dds-vt: 31 passed; not applicable: antenna, rebuilt, levels
    flow-gate PASS, equivalence PASS, floorplan-check PASS, final-check PASS, spare-check PASS,
    id-version-check PASS, vt-mix PASS, eco-check PASS, scan-sim PASS, xprop PASS, random-start PASS,
    gate-duty PASS, handoff-check PASS
    signoff: 105.4 min, peak memory 26.1 GiB, exit 0

The build took 13 minutes, the run of ``dds`` 45 and that of ``dds-vt`` 40, beside DRC drawings and the stand-in below; the own checks took about 7. Both runs passed their record check, 15 of 15 figures within 2% of run 028's rows, and their 13 faults.

The build reproduced run 027's layout: the final report is the same line for line, the Vt recovery ECO leaves 100,489 cells with 77.9% RVT, and the ECO's GDS has the same geometry as the one that run 028's DRC drawings read (KLayout's layout comparison).

=============================== ============================ ============================
Figure (sign-off)               Release 1.2 (runs 022, 023)  B (run 030)
=============================== ============================ ============================
setup at SS                     +9.9 / +8.2 ps               +4.9 ps, closed and Vt ECO
hold at FF                      +8.3 / +8.3 ps               +9.2 ps, closed and Vt ECO
clk port-register skew at SS    16.7 ps                      21.4 ps
power at TT on the workload     105.78 / 105.80 mW           107.37 / 106.58 mW
leakage at TT                   2.58 / 2.581 mW              2.658 / 2.590 mW
static IR drop, worst rail      0.86%                        1.07% / 1.06%
placed cells                    97,542 / 97,649              100,489
wire length                     641,280 um                   672,669 um
judged DRC markers (default)    0                            0
=============================== ============================ ============================

Where two figures stand, they are the closed layout's (``dds``) and the Vt recovery ECO's (``dds-vt``); those of release 1.2 are as run 028 gives them. Every figure equals run 028's: the layout is the same.

DRC
---

Release 1.3's DRC stands on the command's drawings, each of which judges 79 of the die's 392 windows, and on the project's stand-in for the windows that no drawing reaches.

- Drawings. Run 028's drawings (the default, and seeds 13, 10 and 19) and seeds 11, 21 and 23, drawn in this run with three threads each, each passed with 0 judged markers; together they pass 278 of the 341 windows that the command reaches (``scripts/drc_cover.py``). They took 38, 35 and 33 minutes.
- Screens. As the tool row asked, seeds 41 to 48 were screened by their window files as well: 49 seeds (the default and 1 to 48) reach 341 windows, 9 more than 41 seeds, and 51 stay unreached, 39 of them mostly over SRAMs, 5 partly and 7 at the die's edges and beside the offset buffers (``signoff/drc_unreached.txt``, written by ``scripts/drc_cover.py``). The row stays in ``signoff/pending``.
- Stand-in. ``scripts/clip_drc.py`` now takes every shape that touches a clip whole, with the tap cells within 15 um, counts a marker within an SRAM abstract's pin on its own layer apart (the SRAMs are empty abstracts in the GDS, and the router's wires end on their pins), and reads rule names as the deck writes them. On B's Vt recovery GDS it passed on all 60 windows of run 028's list, and on the 51 of the new list::

      clip_drc: window 0,5: PASS, 0 judged markers, 368 markers of rules that sign-off does not judge,
          143 within the macros' abstract pins, 164 tap cells, 39 s
      clip_drc: PASS on 26 windows
      clip_drc: PASS on 25 windows

  All 51 windows passed with 0 judged markers, in two processes of 26 and 25 windows; the markers that it
  counts apart are of the 14 rules that the passing drawings list (stock markers such as V5.M6.AUX.2)
  and, in the windows over SRAMs, up to 260 a window within the abstracts' pins. Before the change of
  how it reads rule names, two of the 60 windows of run 028's list failed on markers named
  ``LIG.LISD.S.7LIG.LISD.S.7 : ...``, the deck's own way of writing LIG.LISD.S.7, which the drawings
  list and sign-off does not judge; with the change both passed.

  On the same GDS with a 12 nm M4 square added in window 6,12 (``tests/faults/gds_square.py``) it failed there with 3 judged markers of M4.W.5. These runs read the rules left unjudged from the passing drawings of seeds 13, 10, 19 and 11.

  The stand-in joined ``make signoff``'s own checks after this run's ``make signoff`` started, so it ran after it, as ``make drc-unreached`` on the release build. With the rules of the release run's drawing alone it failed in windows 27,9 to 27,12, over the parameter SRAM at the east edge, on 102 markers of V4.M5.AUX.2, a stock rule that four other passing drawings list and the release run's windows do not hold: one drawing lists only the stock rules that its own windows hold. The rules of all eight passing drawings of B now stand in ``signoff/drc_unjudged.txt`` (14 rules, written by ``clip_drc.py --write-unjudged``), which the target reads besides the release run's drawing. At commit a13275b, ``make drc-unreached`` on the release build then ended ``clip_drc: PASS on 51 windows``, each with 0 judged markers, in 23 minutes.

Not met or not run
------------------

- Setup keeps +4.9 ps at SS, 0.1 ps under the specification's 5 ps reserve, on ``scan_in[0]`` to ``act_writer.port_data[64]/SI`` in functional mode. Sign-off's bar is met; the reserve is not.
- Global routing ends with 24 tracks over, 20 after the repairs (run 027). Run 029's second pass was not released.
- The trial mapping of release 1.4 leaves five cells beyond 20 um of a load (run 029), and its two faults stay outside the configuration.
- DRC: drawings pass 278 of the 341 windows that 49 seeds reach; 63 reached windows wait for a drawing. The 51 unreached ones stand in the tool row, with the stand-in passing.
- ``make drc-unreached`` joined ``make signoff`` after this run, so this run's summary does not list it.

CI
--

``.ci/run`` passed 17 of 17 steps on commit 50e0c31 in 22 minutes, from a clean clone with an empty ``HOME``; later commits change the DRC stand-in and the records, which CI does not run.
