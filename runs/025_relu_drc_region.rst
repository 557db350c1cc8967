Run 025: DRC of the ReLU ECO's changed region, and its setup loss
==================================================================

Run 025 takes the ReLU ECO's layout of run 023, as ``make relu-gds`` rebuilt it on commit 73cc34c (its final DEF and GDS equal run 024's), and draws the sign-off DRC check on it with further seeds until every window that holds a new cell or a rerouted wire of the ECO has been drawn, where the command draws it at all. It also finds the cause of the 1.7 ps of setup that the ECO cost.

The window grid
---------------

The command cuts the die (272.16 x 136.08 um) into 28 x 14 windows of 9.72 um and runs the kit's deck on 79 of them, a fifth, for a seed. ``scripts/eco_windows.py`` places each drawn window on that grid by the box of its vias V1 to V8, which the window's GDS cuts near the window's edge (at most 0.81 um past it), while it keeps wires, cells and V0 whole. Each of the 711 windows of the nine drawings of runs 022 to 024 fell on exactly one grid window.

The changed region is every grid window that a new cell or a segment of a rerouted net touches. The ECO script names 107 cells and 209 nets. Comparing each net's wiring with the Vt recovery ECO's final DEF (``--before``) finds the same 209 and the router's 10 neighbours, 219 in all, as sign-off counts: 3,021 um of wire, which touches 106 windows.

Choosing seeds
--------------

The drawing is not uniform. Over 54 seeds, windows among the standard cells were drawn 10 to 40 times, while windows over the SRAMs were drawn rarely or never (46 of the 392 windows never). A seed draws the same windows on every layout, and the command writes all of a drawing's window files before it runs the deck on any. So seeds 5 to 57 were started, up to eight side by side, each into a folder of its own, stopped as soon as their window files were written, and their windows read with ``eco_windows.py --windows-only``. The smallest set of the screened seeds that reaches every ECO window that any of them reaches has ten seeds (16, 23, 24, 26, 28, 35, 41, 43, 50 and 55), found by an exhaustive search over the screened seeds. Those ten, and seeds 4, 6 and 25, which were started before the screening ended, were then drawn in full::

    signoff run signoff/dds_relu.toml --only drc --seed N --out build/signoff/relu-drc-N -j 2
    python3 scripts/eco_windows.py --def build/flow/results/asap7/dds/relu/6_final.def \
      --before build/flow/results/asap7/dds/eco/6_final.def --cells build/relu/eco/eco_cells.txt \
      --lef TECH_LEF SC_LEF ADDITIONAL_LEFS --runs RECORD_RUN build/signoff/relu-drc-1 ... --require-all

Drawings
--------

Each drawing's verdict is the command's ``drc`` check (``SIGNOFF PARTIAL`` for the run, since ``--only`` leaves the rest out). Stock markers are those of the deck's rules that stock blocks break too, which the command counts and does not judge. ECO windows counts the windows of the changed region that the drawing drew, and New those that no drawing above it drew.

=========== ======= ====== ======= ======= === ====== ========
Drawing     Verdict Judged Stock   ECO     New In all Minutes
                    marks  markers windows
=========== ======= ====== ======= ======= === ====== ========
default     PASS    0      50,803  23      23  23     40.8
seed 1      PASS    0      51,771  18      10  33     46.5
seed 2      PASS    0      52,518  22      13  46     48.7
seed 3      PASS    0      53,278  24      11  57     46.2
seed 4      PASS    0      51,404  20      10  67     49.7
seed 6      PASS    0      53,927  21      6   73     50.3
seed 25     PASS    0      49,365  30      8   81     50.6
seed 50     PASS    0      52,033  31      5   86     53.0
seed 35     PASS    0      52,992  26      4   90     56.7
seed 55     PASS    0      51,911  26      3   93     55.4
seed 23     PASS    0      51,607  24      2   95     54.1
seed 26     PASS    0      50,847  26      1   96     53.2
seed 16     PASS    0      50,030  23      1   97     53.0
seed 28     PASS    0      51,098  26      1   98     47.9
seed 43     PASS    0      49,998  31      1   99     49.7
seed 41     PASS    0      52,776  17      1   100    50.6
seed 24     PASS    0      51,461  22      1   101    49.1
=========== ======= ====== ======= ======= === ====== ========

The default drawing is run 023's, and seeds 1 to 3 are run 024's. The minutes are the command's time for the check, with four to seven drawings side by side on 15 cores.

Seventeen drawings, all PASS with 0 judged markers, drew 101 of the 106 windows of the changed region. Every one of the 107 new cells lies in drawn windows alone, and 2,971 of the 3,021 um of rerouted wire (counted in each window that it crosses) lies in drawn windows::

    eco_windows: 107 of 107 new cells lie in drawn windows alone; 2971 of 3021 um of rerouted wire, counted in
      each window that it crosses, lies in drawn windows
    eco_windows: 101 of 106 ECO windows drawn, 5 not drawn: 14,2 25,9 25,10 25,11 25,12
    eco_windows: FAIL: an ECO window is not drawn by a finished drawing

The last line is ``--require-all`` failing on the five windows below, which no seed draws.

Windows that no seed draws
--------------------------

Five windows of the changed region were drawn by none of the 58 drawings (the default, seeds 1 to 57), though a rerouted wire crosses each: 25,9 to 25,12, which lie inside the parameter SRAM (``prm_ingest.params.sram``, 33.25 x 46.8 um at 236.5, 87.1), and 14,2, three quarters of which lies over bank 8's SRAM. The command cannot be made to draw them by a seed, so the item stands in ``signoff/pending`` as a tool row, and ``make relu-drc-undrawn`` (``scripts/eco_clip_drc.py``) stands in for it. For each window it clips the window with a 2 um margin out of the Vt recovery ECO's GDS and out of the ReLU ECO's GDS, flattens both clips, runs the flow's KLayout deck for the kit (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on each, and fails on a marker of the ReLU clip inside the window that no marker of the same rule in the other clip overlaps. A rule that stands in the violation list of a passing sign-off drawing is one that sign-off does not judge: its new markers are printed and do not fail. It was run with the default drawing's folder for that list::

    make relu-drc-undrawn RELU_UNJUDGED_FROM=$PWD/build/signoff/relu-record

    eco_clip_drc: 13 rules not judged, from the violation lists of 1 passing sign-off drawings: GATE.S.1
      LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 V2.M3.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2 V7.M8.AUX.2
    eco_clip_drc: window 14,2: PASS, 0 new judged markers, 0 new markers of rules that sign-off does not judge
    eco_clip_drc: window 25,9: PASS, 0 new judged markers, 2 new markers of rules that sign-off does not judge
    eco_clip_drc: window 25,10: PASS, 0 new judged markers, 0 new markers of rules that sign-off does not judge
    eco_clip_drc: window 25,11: PASS, 0 new judged markers, 2 new markers of rules that sign-off does not judge
    eco_clip_drc: window 25,12: PASS, 0 new judged markers, 1 new markers of rules that sign-off does not judge
    eco_clip_drc: PASS on 5 windows

In these windows 0.31 to 0.73 um² of layout differ between the two clips. The five new markers are V5.M6.AUX.2 (a V5 as wide as its M6), which every drawing lists some 15,000 times and sign-off does not judge. Both clips hold many markers of judged rules where the clip cuts shapes at its edge and on the SRAMs' own pin and blockage shapes, which sign-off reads as a black box; they are the same in both clips and were not judged here.

The check was seen to fail: on a copy of the ReLU GDS with a 12 nm square of M4 added at (248.0, 100.0) it reported ``window 25,10: FAIL, 3 new judged markers`` (M4.W.1 and two M4.W.5), and it fails when the folder given for the unjudged rules holds no finished drawing. ``eco_windows.py`` was seen to fail with ``--require-all`` while windows were undrawn, and on a folder without a drawing.

What it does not show: the stand-in reads only what the deck flags inside a clip, and judges new markers against the Vt recovery layout, which sign-off passed in its drawn windows only. It was not run on the 101 drawn windows, which the command judged.

The setup loss
--------------

The worst setup path of the ReLU ECO at sign-off, +8.2 ps at SS, runs from ``mac.reload[60]`` to ``mac.g_slot[0].acc_q[251]``, cells that the ECO did not touch. Timing that path alone, from the release run's sign-off databases and SS parasitics (run 024) in an OpenROAD session of one corner with the functional constraints, gave +11.5 ps on the Vt recovery ECO and +8.2 ps on the ReLU ECO. The clock arrivals are equal; the data arrives 3.3 ps later. The wiring of the two nets at the path's start, ``mac._01693_`` (the register's QN) and ``mac._01710_`` (its INVx3's output), is the same in both DEFs, but their capacitance rose from 11.78 to 12.44 fF and from 9.65 to 10.25 fF, which slows the register by 0.7 ps, the inverter by 1.5 ps and the next gate by 1.0 ps. The ECO's new net ``eco_relu_sign_driver_out``, from the driver of the retimed RELU copy to the sign gates, runs on a neighbouring track of the same layer, within 0.2 um, for 9.8 um beside the first net and 9.0 um beside the second, in window 19,10. Its coupling is the cause. The path keeps 3.2 ps more than the specification's 5 ps reserve, so nothing was changed.

Equivalence in one step
-----------------------

In run 023 the equivalence checker gave no answer on the ReLU ECO's netlist against the patched RTL at once within 900 s, so ``make relu-equivalence`` proved it in two steps through the patched RTL's own netlist. On this run's build the same one-step proof, with the synthesis stages as hints, 4 threads and a budget of 3600 s, ended EQUIVALENT in 58 s, with the registers free rather than paired one to one and ``scan_en`` held at 0. ``make relu-equivalence`` now runs the one-step proof first and the two steps after it, and fails unless all three end equivalent.

Rebuild
-------

Moving the equivalence call's options into the tool commands changed the synthesis stage's inputs, so ``make signoff-build`` rebuilt every result here (934 s). The final DEF of each of the three layouts, the ReLU ECO's final netlist and the patched RTL's netlist came out byte for byte the same as those that the drawings above read. The GDS files carry their write dates: the rebuilt ReLU GDS differs from run 024's in 2,888 bytes, all of them in the date fields of its 361 library and structure headers.

Sign-off on the rebuilt layout
------------------------------

With the tool row in ``signoff/pending`` and the new equivalence recipe, ``signoff run signoff/dds_relu.toml --release -j 6`` on the rebuilt layout (commit c03af8b's files) took 50.1 minutes, its largest process peaking at 11.1 GiB, and ended::

    SIGNOFF PASS dds-relu: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal run 023's (setup +8.187 ps at SS, hold +8.299 ps at FF, 105.8 mW, 13,529 um² of cells). The faults check caught 6 of 6 faults, the changed gate among them, which the one-step proof now reports. ``make relu-drc-undrawn`` with that run's DRC folder as the list of unjudged rules (as ``make signoff`` runs it) ended ``PASS on 5 windows``, with the same 13 unjudged rules and the same five new V5.M6.AUX.2 markers. CI passed 21 of 21 steps on commit ee25399 from a clean checkout with an empty ``HOME`` in 31.1 minutes, the one-step proof of the ReLU ECO in 45 s of it, and again on commit 6d8e5a1, this record's commit before this line, in 27.4 minutes.

Not run here: a whole ``make signoff`` on the final commit, and DRC of the release 1.1 layouts beyond run 022's drawings.
