Run 031: release 1.3 closing, the setup reserve and the trial mapping
=====================================================================

Run 031 closes two of the bars that B left open after run 030 without a new placement: the specification's 5 ps setup reserve at SS, and the trial mapping of release 1.4. The layout is run 027's but for one cell, whose flavour a scripted step after finishing changes. The run then drew more DRC seeds on that layout, and signed it off with new ``--record`` rows and ``make signoff`` from a clean checkout (section Sign-off). Global-route overflow stays as it was on B.

Setup reserve: the port setup step
----------------------------------

Cause. Sign-off's worst setup on B was ``scan_in[0]`` to ``act_writer.port_data[64]/SI`` in functional mode, +4.9 ps at SS, where the flow's final report read +7.6 ps. The path is a port budget that counts from the register nearest the clocks' mean arrival, and sign-off found that arrival 2.7 ps later than the flow (a reference of 390.9 ps against 388.2 ps). The path carries the port buffer and seven hold buffers, and its hold slack at FF was +52.6 ps at sign-off.

Fix. ``flow/port_setup.tcl`` runs after the finishing step, in a session of the slow corner alone on an extraction of the finished DEF, as the stage reports time. Each path from an input port under 10 ps (the Vt recovery ECO's setup margin: the 5 ps reserve and up to 4.5 ps that a session of the flow reads above sign-off on input paths) gets the RVT buffers on it swapped to LVT, from the port on, until it reaches 10 ps. An LVT buffer has the RVT one's footprint and pins, so no wire changes. The step then writes the database, DEF and netlist again, and the GDS is streamed from them. The same step runs on the Vt recovery ECO's result.

The Vt recovery reads the finished database as it stood before the swap (``FINISHED_DB``). A first build that recovered after the swap changed 3,669 of the ECO's choices against run 027: the worst slack that the ECO starts from rose from 7.6 to 13.4 ps, and the floor of slack that it keeps, the smaller of that and its margin, rose from 7.6 to 10 ps. Recovering first keeps its choices, so both layouts differ from B's in the swapped cell alone (the DEFs compared line by line), and the DRC drawings of B hold for every window but the one around that cell (section DRC).

On B the step swaps one buffer::

    port_setup: before: slow setup 7.6 ps over 345 input ports, target 10 ps
    port_setup: scan_in[0] to act_writer.port_data[64]$_DFF_P_/SI: +7.6 ps, now +15.1 ps, 1 buffers to LVT: hold14937
    port_setup: after: slow setup 13.4 ps; 1 paths brought to the target, 0 left under it, 1 buffers now LVT

The Vt recovery ECO keeps 29,557 swaps to RVT and 2,405 from SLVT to LVT, as on run 027, and after the step its database reads 7.9 ps of setup at SS and 8.7 ps of hold at FF in the flow's timing.

=================================== ====================== ======================
Figure (sign-off, SS and FF)        B (runs 028, 030)      B with the swap (031)
=================================== ====================== ======================
setup at SS, closed layout          +4.9 ps                +10.6 ps
setup at SS, Vt recovery ECO        +4.9 ps                +7.8 ps
``scan_in[0]`` path, setup at SS    +4.9 ps                +12.4 ps
``scan_in[0]`` path, hold at FF     +52.6 ps               +50.6 ps
hold at FF, both layouts            +9.2 ps                +9.2 ps
power at TT on the workload         107.37 / 106.58 mW     107.37 / 106.58 mW
leakage at TT                       2.658 / 2.590 mW       2.658 / 2.590 mW
static IR drop, worst rail          1.07% / 1.06%          1.07% / 1.06%
``clk`` port-register skew at SS    21.4 ps                21.4 ps
=================================== ====================== ======================

The closed layout's worst setup is now ``act_data[31]`` to ``act_writer.port_data[31]/D``, +10.6 ps (13.4 ps on the final report), and the Vt recovery ECO's is ``mac.reload[3]`` to ``mac.g_slot[3].acc_q[11]``, +7.8 ps, as it was second on B. Both keep the 5 ps reserve.

The own checks on this build, before the sign-off runs, all passed: flow gate, final check, spare check, Vt mix, ECO check, ID version check and floorplan check.

Trial mapping of release 1.4
----------------------------

Cause. The mapping gives gates their spares one at a time, the gate nearest a spare first, each against the targets of the gates that it drives, and a gate whose load took its spare later could end beyond 20 um of it. On B five gates did (run 029). With every spare of the die made LVT in a copy of B's DEF, the same five failed, so the flavours were not the cause. Their points could be met by spares that other gates held, or that a stand-in had taken: ``sat_2_u`` needed a NOR2 within 20 um of ``sat_2_out`` at (252.7, 48.5) um and of its drivers near (265, 34) um, and the only ones, in group 28, were held by ``sat_4_v`` and by an inverter that a NOR2 stood in for.

Fix. After the assignment, a mending pass (``scripts/trial_mapping.tcl``) moves each gate that lies over 20 um from a point bounded at it (a load, or a gate that drives it) to a spare from which every such point lies within 20 um, of a type that can stand in for it and of its flavour or faster: a free one, or another gate's where that gate can move to a free one or to the first gate's, whichever shifts the two least, a stand-in type counting 20 um more. The distances that the mapping checks, the reserves and the planned change are as they were. On B's Vt recovery database with the swap (``make trial-mapping``)::

    trial_mapping: sat_2_low moves from spare_29_inv_0 to spare_28_inv_1
    trial_mapping: sat_2_u moves from spare_29_nor2_0 to spare_28_nor2_1
    trial_mapping: sat_2_v moves from spare_29_nor2_1 to spare_28_nor2_0, displace sat_4_v to spare_27_nor2_1
    trial_mapping: sat_6_q moves from spare_59_nand2_3 to spare_75_nand2_2
    trial_mapping: sat_7_out moves from spare_62_aoi22_0 to spare_78_aoi22_0, displace sat_7_q to spare_78_nand2_2
    trial_mapping: 5 moves mended distances
    trial_mapping: slow max result registers through the saturation    64 paths, worst slack    51.5 ps at out_fifo.out_data[48]$_DFF_P_/D
    trial_mapping: slow max existing paths through tapped nets        740 paths, worst slack    30.2 ps at job.cfg_group[1]$_DFFE_PP_/D
    trial_mapping: fast min port to write-data bit 10                   1 paths, worst slack     6.0 ps at spare_4_sdfh_0/D
    trial_mapping: slow PASS, 96 cells on spares
    trial_mapping: fast PASS, 96 cells on spares
    trial_mapping: PASS

All 96 cells map onto spares, 212 nets change or are new, every gate lies within 20 um of its loads, and every new path keeps both reserves: through the saturation +51.5 ps at SS and +52.8 ps at FF, and the least, the port path of write-data bit 10, +6.0 ps of hold at FF. The five new flops' clocks arrive within 0.4 ps of their counterparts'. The table of mapped cells is in ``build/reports/trial_mapping.rpt``.

Both faults fail as named on damaged copies of the DEF, by hand before they returned to the sign-off configuration:

- ``spares_east_rvt`` (400 spares of the east third made RVT): ``no unused NOR2 spare of LVT or faster left for sat_6_u within 20.0 um, in the result region (east); it takes a slower one``, with more lines of the kind.
- ``spares_region_removed`` (210 south-west spares removed): ``read_bit_10 (spare_31_oai22_0) lies 46.2 um from a load; it belongs in the axil region (south-west)``; the mending pass moved the five saturation gates and found no spare for these.

The two faults are back in the Vt recovery configuration, where sign-off plants them at a release, and ``make trial-mapping`` joins ``make signoff``'s own checks and CI.

DRC
---

Carried drawings. ``scripts/drc_cover.py`` now counts a drawing of an earlier GDS toward the windows passed where KLayout's layout comparison finds the two files the same within 2 um of the window. Every library cell matched, and the top cells differ in two instances, the buffer in its two flavours at (6.21, 12.42) um, so window 0,1 alone changed; a full XOR of the two GDS files, flattened, found one shape of layer 98 there, the cell's box. With a 12 nm M4 square added at (100, 50) um, windows 10,4 and 10,5 were kept back as well. The eight drawings of B (runs 028 to 030: seeds 13, 10, 19, 11, 21 and 23, and 25 and 6 of this run) are carried; the default seed's drawing is the release run's own.

Drawings on B with the swap, three threads each, each PASS with 0 judged markers:

======= ======= ===========================
Seed    Minutes Windows new to the drawings
======= ======= ===========================
83      33      10
65      33      7
85      31      6
54      30      5, window 0,1 among them
70      28      4
99      29      4
101     32      3
112     32      3
43      32      3
103     32      2
107     28      2
111     27      2
16      31      2
53      31      2
======= ======= ===========================

The last column counts the windows that none of the carried drawings, the default seed or the seeds before it in the table held. Seeds 70 to 53 in the table were drawn after the window lists below were written, 101 to 53 while ``make signoff`` ran or after it.

Seeds 25 and 6 were drawn on B in this run and passed with 0 judged markers in 33 minutes each. The release run's drawing of the default seed read a GDS that the layout comparison finds the same as this build's. Together, the fourteen drawings on B with the swap, the release run's and the eight carried ones pass 350 of the 376 windows that screens reach, each drawing with 0 judged markers (``scripts/drc_cover.py``); 26 reached windows wait for drawings.

Screens. As the tool row asked, seeds 49 to 112 were screened too (their window files kept as their via boxes alone, ``shrink`` in the run's scratch scripts). The reach grew with every batch: 113 seeds (the default and 1 to 112) reach 376 windows, 35 more than 49 seeds, and 16 stay unreached, 15 of them over or partly over SRAMs and one at the die's south edge (``signoff/drc_unreached.txt``). A seed draws 79 windows, and the windows over SRAMs come seldom, so each of the last windows that a seed reaches needs a drawing of its own: the greedy choice over these screens needs 33 more drawings for the 70 reached windows not yet passed when it was made.

Stand-in. ``make drc-unreached`` now runs on the 16 unreached windows, and ``make drc-undrawn`` on the 53 reached windows that no finished drawing of B had passed when the list was written, after seed 54, and that the release run does not draw (``signoff/drc_undrawn.txt``); the drawings after it pass 27 of these, and the list was left as the release commit has it; both are the flow's KLayout deck on clips, as before, split among four processes, and both join ``make signoff``. On six windows with a 12 nm M4 square in window 6,12, ``make drc-undrawn`` failed (``5 of 6 windows ... passed``, exit 2).

Sign-off
--------

Whole runs with ``--record`` on this build wrote the new rows of ``runs/signoff.csv``::

    SIGNOFF PASS dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dds-vt: 30 passed; not applicable: antenna, rebuilt, levels, record

in 46 and 42 minutes, beside two DRC drawings. ``make signoff`` then ran from a clean clone of commit 30a5280 with an empty ``build/``, beside the locked copy. Its summary::

    build PASS
    dds SIGNOFF PASS dds: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    dds_vt SIGNOFF PASS dds-vt: 31 passed; not applicable: antenna, rebuilt, levels
    flow-gate PASS, equivalence PASS, floorplan-check PASS, final-check PASS, spare-check PASS,
    id-version-check PASS, vt-mix PASS, eco-check PASS, scan-sim PASS, xprop PASS, random-start PASS,
    gate-duty PASS, handoff-check PASS, drc-unreached PASS, drc-undrawn PASS, trial-mapping PASS
    rc=0 108 min

The build took 12 minutes, the run of ``dds`` 39 and that of ``dds-vt`` 38, and the own checks 27; its peak memory was not measured. Both runs passed their record check, 15 of 15 figures within the tolerance of this run's rows, and their faults: 13 of ``dds`` and 15 of ``dds-vt``, the trial mapping's two among them (tried beforehand with sign-off's fault copies in a configuration of their own, where they passed in 197 s). The release run's DRC drawing, the default seed, passed in 32 minutes. The build reproduced this run's layout: the closed layout's DEF and the Vt recovery ECO's are the same line for line, dates aside. The stand-in ended::

    clip_drc: 16 of 16 windows of signoff/drc_unreached.txt passed in 4 processes
    clip_drc: 53 of 53 windows of signoff/drc_undrawn.txt passed in 4 processes

each window with 0 judged markers.

CI
--

``.ci/run`` passed 18 of 18 steps on commit 30a5280 in 23 minutes, from a clean clone with an empty ``HOME``; the trial mapping is its new last step (62 s).

Not met or not run
------------------

- Global routing still ends with 24 tracks over, 20 after the repairs: the placement and routes are run 027's. Run 029's changes that brought it to 0 to 17 tracks stand on branch ``layout-b-second``, with its clock limits unmet.
- DRC: drawings pass 350 of the 376 windows that seeds reach. The other 26 wait for drawings, 25 more of about 30 minutes by the greedy choice over the screens, with the stand-in passing on them, and 16 windows are reached by no seed (tool row, stand-in passing).
- Screens stopped at seed 112; more seeds would reach more of the 16 windows, each needing a drawing of its own.
