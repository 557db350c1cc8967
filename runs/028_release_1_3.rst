Run 028: release 1.3 sign-off runs and DRC of B
===============================================

Run 028 signs off layout B (run 027) at commit 79ddae6. A clean checkout with an empty ``build/`` ran ``make signoff``, whose build took 12 minutes and whose own checks all passed, but whose sign-off runs did not start: the command refuses ``--release`` and ``--record`` in one run (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). On that same build, whole runs of both configurations with ``--record`` then wrote B's rows of ``runs/signoff.csv``::

    SIGNOFF PASS dds-vt: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

They took 46 and 30 minutes. The runs at the release bars, which compare their figures with these rows, were not run in this session, so release 1.3 has no ``make signoff`` that ends in two verdict lines yet.

=============================== ============================ ============================
Figure (sign-off)               Release 1.2 (runs 022, 023)  B (run 028)
=============================== ============================ ============================
setup at SS                     +9.9 / +8.2 ps               +4.9 ps, closed and Vt ECO
hold at FF                      +8.3 / +8.3 ps               +9.2 ps, closed and Vt ECO
clk port-register skew at SS    16.7 ps                      21.4 ps (limit 34 ps)
power at TT on the workload     105.78 / 105.80 mW           107.37 / 106.58 mW
leakage at TT                   2.58 / 2.581 mW              2.590 mW (Vt ECO)
static IR drop, worst rail      0.86%                        1.07% (VSS, 7.46 mV)
cell area                       13,518 / 13,529 um²          13,816 um²
wire length                     641,280 um                   672,669 um
=============================== ============================ ============================

Where two figures stand for release 1.2, they are release 1.1's Vt recovery ECO and release 1.2's ReLU ECO. Sign-off's worst setup on B is a scan input in functional mode, ``scan_in[0]`` to ``act_writer.port_data[64]/SI``, at +4.9 ps, 0.1 ps under the specification's 5 ps reserve; the flow's final report read +7.6 ps, 2.7 ps more than sign-off, against the 1 ps that the flow gate allows for. The path carries six hold buffers at the scan input. The reserve is not kept, and the fix, a scripted ECO on the routed database that takes a buffer off those paths where hold allows, is not made.

``make signoff``'s own checks on the release build, with the ID version and spare checks among them, all passed::

    build PASS
    flow-gate PASS, equivalence PASS, floorplan-check PASS, final-check PASS, spare-check PASS,
    id-version-check PASS, vt-mix PASS, eco-check PASS, scan-sim PASS, xprop PASS, random-start PASS,
    gate-duty PASS, handoff-check PASS

DRC
---

The command draws 79 of the die's 392 windows for a seed. Forty-one seeds (the default and 1 to 40) were screened by their window files on B's Vt recovery layout (``scripts/drc_cover.py``): together they reach 332 windows, and no drawing reached the other 60, listed in ``signoff/drc_unreached.txt``. Of those, 52 lie mostly over SRAMs and 8 at the die's edges or in the corner beside the offset buffers. The drawings that finished on B passed with 0 judged markers:

===================== ========= ============== ============
Drawing               Verdict   Judged markers Windows, new
===================== ========= ============== ============
default (``dds-vt``)  PASS      0              79
seed 13               PASS      0              63
seed 10               PASS      0              46
seed 19               PASS      0              32
===================== ========= ============== ============

Together they pass 220 of the 332 windows that the command reaches. Seeds 11 and 21 were started and stopped unfinished when the session's time ran out. A greedy choice over the screens needs about 20 drawings for all 332, and each took 45 to 50 minutes with two threads beside the sign-off runs, so the rest is open. ``make drc-unreached`` runs the flow's KLayout deck on clips of the unreached windows (``scripts/clip_drc.py``), with the rules that a passing drawing lists taken as unjudged. On three windows it passed one (6,12) and found judged markers in two (11,0 and 1,0), most of them M4.W.3 at the banks' abstract pins and gate and well rules of cells cut at the clip's edge, which no drawing of the command shows. Those markers were not read further, and the target stays out of ``make signoff``. On a copy of the GDS with a 12 nm M4 square added in window 6,12 (``tests/faults/gds_square.py``) it failed there with 3 judged markers (M4.W.5), against none on the clean GDS. The unreached windows stand in ``signoff/pending`` as a tool row.

CI
--

CI passed 17 of 17 steps on commit 473c68f, which has B's code, in 30.6 minutes with an empty ``HOME``, beside the sign-off runs.
