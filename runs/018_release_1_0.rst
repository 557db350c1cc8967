Run 018: release 1.0
====================

Run 018 is ``make signoff`` on a clean checkout of commit 4b572e9 with an empty ``build/``. It rebuilt the layout of run 017 (final DEF, ECO DEF and synthesized netlist equal to run 017's, comment lines aside), ran both configurations at the release bars and every own check, and took 60.1 minutes with a peak of 24.6 GiB::

    signoff: build PASS, dds SIGNOFF PASS dds: 30 passed; not applicable: frozen, antenna, rebuilt, levels,
      dds_vt SIGNOFF PASS dds-vt: 31 passed; not applicable: antenna, rebuilt, levels, flow-gate PASS,
      equivalence PASS, floorplan-check PASS, final-check PASS, vt-mix PASS, eco-check PASS, scan-sim PASS,
      xprop PASS, random-start PASS, handoff-check PASS
    make signoff: 60.1 min, peak memory 24.6 GiB, exit 0

The faults check caught 10 of 10 faults in each configuration, and the record check found every main figure within 2% of ``runs/signoff.csv``. The notes are those of run 013, less the slot-count survivor. A first try of this run failed the faults check on the equivalence fault, because the target echoed its failure text in its command line; commit 4b572e9 mends that.
