Run 022: release 1.1
====================

Run 022 is ``make signoff`` on a clean checkout of commit 4cff4db (tag ``v1.1``) with an empty ``build/``. It rebuilt the layout of run 021 and its Vt recovery ECO, wrote the hand-off views from the ECO's database, ran both configurations at the release bars and then every own check on the same build, and took 111.3 minutes with a peak of 26.3 GiB::

    signoff: build PASS, dds SIGNOFF PASS dds: 30 passed; not applicable: frozen, antenna, rebuilt, levels,
      dds_vt SIGNOFF PASS dds-vt: 31 passed; not applicable: antenna, rebuilt, levels, flow-gate PASS,
      equivalence PASS, floorplan-check PASS, final-check PASS, vt-mix PASS, eco-check PASS, scan-sim PASS,
      xprop PASS, random-start PASS, gate-duty PASS, handoff-check PASS
    release-1.1: 111.3 min, peak memory 26.3 GiB, exit 0

================================ =========== ==================================================
Part                             Minutes     Notes
================================ =========== ==================================================
build, synthesis to hand-off     14.3        synthesis 21 s, placement 70 s, clock tree 187 s,
                                             routing 129 s, ECO 214 s
sign-off, closed layout (dds)    46.7        faults 395 s, after the checks of the layout
sign-off, ECO (dds_vt)           43.5        faults 549 s
own checks                       6.8         the read-back of the views took 4.8 of them
================================ =========== ==================================================

Release 1.0's run (run 018) took 60.1 minutes, and run 021's whole sign-off runs 30 to 40 minutes each. Which of the sign-off checks made this run's two sign-off runs longer was not looked into; the layout checks of the closed layout ended after 40 minutes (gate-level simulation at 29 minutes, DRC at 32, the exceptions at 40). The two DRC drawings that started first (see DRC beyond the drawn windows, below) overlapped the run's last half minute only.

The faults check caught 11 of 11 faults in each configuration, and the record check found each of the 13 main figures of both configurations equal to ``runs/signoff.csv``, which run 021 wrote. The rebuilt layout thus gives run 021's figures: the same synthesized cell count, cell area, wire length, timed endpoints, slack and power.

Figures against the README's targets
------------------------------------

Each figure of the targets table was read again from this run's reports (the two sign-off reports, the own checks' logs and the flow's logs in ``build/logs``). Every one equals the figure that run 021 gave. Where two figures are given, the second is the ECO's.

=============================== ============================================================ =========
Target                          Run 022                                                      Source
=============================== ============================================================ =========
Core clock at SS, 680 ps        setup +13.3 / +9.9 ps at SS, hold +8.3 / +8.3 ps at FF        sign-off
Timing reserve                  5 ps setup and 4 ps hold kept by both layouts                sign-off
Scan shift, 5 ns                setup +2.18 ns at SS, hold +8.3 ps at FF; shift simulation   sign-off,
                                of all 16 chains passed                                      scan-sim
Power at TT on the workload     106.42 / 105.78 mW (at most 140)                             sign-off
SRAM clock pin arrival          14.2 ps at SS, 12.3 ps at FF (limit 25)                      final-check
Standard cells                  86,519 at synthesis, 97,542 after layout                     sign-off,
                                                                                             vt-mix
SRAMs                           19, all placed and legal; 35 clock gates counted             sign-off,
                                                                                             gate-duty
Outline and pins                die 272.16 x 136.08 um, core 267.84 x 131.76 um, 471 ports   sign-off,
                                on their edges                                               final-check
Sustained throughput            98% (at least 60)                                            sign-off
Grant to out_data latency       11 edges, by the RTL assertions of the bench runs (16 of 16) sign-off
Port register skew, 30 ps       16.7 ps (clk), 0.5 ps (axi_clk) at SS                        sign-off
SLVT share, every stage         13.9% at most (routing and final); 7.6% after the ECO        vt-mix,
                                                                                             eco-check
RVT share after recovery        76.0% after the ECO (48.5% before)                           eco-check
Leakage at TT                   2.58 mW after the ECO, at most 2.63                          sign-off
Static IR drop per rail, 2%     VDD 0.86% (6.05 mV), VSS 0.80% (5.58 mV); ECO VSS 0.79%      sign-off
                                (5.56 mV)
Global-route overflow           17 tracks on 17 gcell edges (open; 38 in release 1.0)        route log
DRC and LVS                     0 judged DRC markers, LVS clean, 0 routing violations        sign-off
Slew, capacitance, fanout       0 pins over                                                  sign-off
RTL coverage                    100% of 1,062 lines and 100% of 304 branches                 sign-off
Mutants caught                  29 of 30 and 19 of 20 (survivors 16 and 107)                 sign-off
Equivalence                     proved (functional mode)                                     sign-off,
                                                                                             equivalence
Own checks seen to fail         11 of 11 faults caught in each configuration                 sign-off
=============================== ============================================================ =========

The per-instance power of the 19 SRAMs in this run's closed-layout report equals the table of run 021 to 0.01 mW (1.27 to 1.49 mW internal per bank, 1.86 mW per offset buffer, 0.01 mW for the parameter memory, 28.58 mW in all). The gate duties of the workload are those of runs 020 and 021: bank read clocks 32.27% on average (29.59% to 35.0%), write clocks 2.47%, offset buffers 46.91%, parameter memory 0.21%, and 25.71 mW at the 35 clock pins against 138.46 mW ungated (gate-duty).

Hand-off views
--------------

The views in ``build/handoff/`` were written from the ECO's database of this run, each corner's timing model in a session of its own, and read back without a fault (handoff-check). Their sizes: abstract 79 kB, timing models 1.25 to 1.26 MB each, netlist 20.2 MB, parasitics 112 MB each, constraints 166 kB each, GDS 128 MB. On the views, with ideal edges at the ports and the flow's extraction, the read-back's static timing gave −7.8 ps of setup and +2.2 ps of hold at SS in functional mode, +7.8 ps of hold at FF in functional mode, and +9.8 ps of hold at TT in shift mode. Sign-off, with BUFx2 at the ports and its own extraction, gives +9.9 ps of setup at SS on the same layout. The read-back reports these slacks and does not judge them.

DRC beyond the drawn windows
----------------------------

On this run's closed layout, the sign-off DRC check ran alone with four further seeds, each into its own folder (``signoff run signoff/dds.toml --only drc --seed N --out OUT-N -j 3``), and ``scripts/drc_windows.py`` counted the windows that the drawings covered together with the default drawing of the release run.

========= ======= ============== ============= ======= ================ =================
Drawing   Verdict Judged markers Stock markers Windows Not drawn before Windows in all
========= ======= ============== ============= ======= ================ =================
default   PASS    0              50,779        79      79               79
seed 1    PASS    0              51,760        79      52               131
seed 2    PASS    0              52,499        79      39               170
seed 3    PASS    0              53,266        79      25               195
seed 4    PASS    0              51,350        79      27               222
========= ======= ============== ============= ======= ================ =================

Together the five drawings covered 222 of the 392 windows (57%) without a judged marker, so no marker needed a fix. The default drawing is the release run's; the four seeds ran after it on the same build, two at a time, in 33 to 35 minutes each. The stock markers lie in the 12 or 13 rules that the command leaves unjudged because stock blocks break them too, and they were not read. The SRAMs are black boxes in every drawing, taken as their LEF pins. The 170 windows that no drawing reached were not checked, and the drawings of release 1.0's layout (run 019) were not combined with these, since the layouts differ.
