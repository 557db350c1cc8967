Run 019: DRC beyond the drawn windows
=====================================

The sign-off DRC check cuts the die into 392 windows and runs the kit's deck on 79 of them, drawn from a seed. Run 019 took the released layout of release 1.0 (tag ``v1.0``, rebuilt from a clean checkout with ``make eco-gds`` in 8.9 minutes, the final DEF equal to run 017's) and ran the check alone with the default drawing and with further seeds, each into its own folder::

    signoff run signoff/dds.toml --only drc --out OUT
    signoff run signoff/dds.toml --only drc --seed N --out OUT-N

``scripts/drc_windows.py`` reads each drawing's report and window files and counts the distinct windows that the drawings covered together. A window's GDS keeps the die outline and every wire that crosses the window whole, so the script knows a window by its smallest layer box, where vias and cells are cut at the window's edges.

========= ======= ============== ============= ======= ================ =================
Drawing   Verdict Judged markers Stock markers Windows Not drawn before Windows in all
========= ======= ============== ============= ======= ================ =================
default   PASS    0              52,254        79      79               79
seed 1    PASS    0              51,277        79      56               135
seed 2    PASS    0              51,908        79      41               176
seed 3    PASS    0              52,457        79      27               203
seed 4    PASS    0              51,717        79      17               220
========= ======= ============== ============= ======= ================ =================

Together the five drawings covered 220 of the 392 windows (56%) without a judged marker, so no marker needed a fix. The stock markers lie in the 12 rules that the command leaves unjudged because stock blocks break them too, and they were not read. Each drawing took 14 to 23 minutes, depending on how many ran side by side. The SRAMs are black boxes in every drawing, taken as their LEF pins. The 172 windows that no drawing reached were not checked.

The script was seen to fail on a folder without a DRC report (``drc_windows: FAIL: /tmp holds no DRC report``).
