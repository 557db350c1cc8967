Run 024: release 1.2
====================

Run 024 is ``make signoff SIGNOFF_JOBS=12`` on a clean checkout of commit c36adfd (tag ``v1.2``) with an empty ``build/``. It rebuilt the closed layout of run 021, its Vt recovery ECO and the ReLU ECO of run 023, synthesized the patched RTL, wrote the hand-off views from the ReLU ECO's database, ran the three configurations at the release bars and then every own check on the same build, and took 137.7 minutes with a peak of 29.7 GiB::

    signoff: build PASS, dds SIGNOFF PASS dds: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
      dds_vt SIGNOFF PASS dds-vt: 30 passed; not applicable: lock, antenna, rebuilt, levels,
      dds_relu SIGNOFF PASS dds-relu: 30 passed; not applicable: lock, antenna, rebuilt, levels,
      flow-gate PASS, equivalence PASS, floorplan-check PASS, final-check PASS, vt-mix PASS, eco-check PASS,
      scan-sim PASS, xprop PASS, random-start PASS, gate-duty PASS, relu-flow-gate PASS, relu-equivalence PASS,
      relu-final-check PASS, relu-vt-mix PASS, relu-scan-sim PASS, relu-xprop PASS, relu-gate-duty PASS,
      handoff-check PASS
    signoff: 137.7 min, peak memory 29.7 GiB, exit 0

================================ =========== ==================================================
Part                             Minutes     Notes
================================ =========== ==================================================
build, synthesis to hand-off     14.8        routing 135 s, Vt recovery ECO 175 s, patched RTL's
                                             synthesis 19 s, ReLU ECO 9 s
sign-off, closed layout (dds)    38.8        faults 490 s
sign-off, Vt ECO (dds_vt)        40.2        faults 519 s
sign-off, ReLU ECO (dds_relu)    35.4        faults 267 s
own checks                       18.0        the read-back of the views took most of it
================================ =========== ==================================================

The checkout lay in ``/tmp``, where no locked copy is beside it, so the command's lock check had nothing to compare and is not applicable in all three runs (release 1.1's run 022 had it pass). The same commit's files pass ``signoff lock`` in the project's own checkout, and the whole run of the ReLU ECO (run 023) passed its lock check. The faults check caught 11 of 11 faults in each release 1.1 configuration and 6 of 6 in ``dds-relu``, the equivalence fault included, and the record check found every main figure of the three configurations equal to ``runs/signoff.csv``.

Figures
-------

Each figure below was read from this run's reports and equals run 023's (ReLU ECO) and run 022's (release 1.1).

============================== ================================= ==================================
Figure                         Release 1.1, Vt ECO               Release 1.2, ReLU ECO
============================== ================================= ==================================
setup at SS / hold at FF       +9.9 / +8.3 ps                    +8.2 / +8.3 ps
scan shift setup at SS         +2.18 ns                          +2.18 ns
power at TT, workload          105.78 mW                         105.80 mW
leakage at TT                  2.58 mW                           2.581 mW (at most 2.63)
static IR drop                 0.86% (6.05 mV)                   0.86% (6.05 mV)
SRAM clock pins, SS / FF       14.2 / 12.3 ps                    14.2 / 12.3 ps
cells added, removed, moved    0, 0, 0                           107, 0, 0, none resized
nets rerouted                  0                                 219 (at most 230)
mutants caught                 29 of 30, 19 of 20                29 of 30, 19 of 20
============================== ================================= ==================================

The hand-off views of the ReLU ECO were read back (``handoff-check``). Their sizes: ``dds.lef`` 79 kB, ``dds.v`` 20.2 MB, each Liberty file 1.26 to 1.27 MB, each SPEF 112 MB, each SDC 166 kB, ``dds.gds`` 128 MB.

DRC of the changed region
-------------------------

The command draws 79 of the die's 392 windows a run, the same ones on every layout for a seed. On the ReLU ECO's layout, the default drawing (run 023) and seeds 1 to 3, each into its own folder (``signoff run signoff/dds_relu.toml --only drc --seed N --out OUT-N -j 2``), ended PASS with 0 judged markers and covered 195 windows together. ``scripts/eco_windows.py`` counts what of the ECO they reached:

========= ======= ====== ======= ========== ===================
Drawing   Verdict Judged Windows New cells  Rerouted wire (um)
                  marks  in all  reached    in touched segments
========= ======= ====== ======= ========== ===================
default   PASS    0      79      8 of 107   514 of 2,725
seed 1    PASS    0      131     21 of 107  858
seed 2    PASS    0      170     23 of 107  994
seed 3    PASS    0      195     23 of 107  1,081
========= ======= ====== ======= ========== ===================

Each drawing took 46 to 49 minutes beside the release run. 84 of the 107 new cells, and about three fifths of the rerouted wire, lie in windows that no drawing reached, so they are not DRC-checked. The window counts are those of release 1.1's drawings with the same seeds (run 022), because a seed draws the same windows on every layout. The router's own check found no violation on the whole layout (sign-off's routing check), and the cells are the kit's own, placed on free sites by the legal row grid, but that does not stand in for the deck. A seed 4 drawing was stopped before it ended, for lack of time, and further seeds are needed to reach the rest.
