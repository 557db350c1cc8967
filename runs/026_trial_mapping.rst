Run 026: trial mapping of release 1.4 onto B's spare cells
==========================================================

Run 026 sizes release 1.3's spare cells for release 1.4, the symmetric saturation under CONFIG bit 10 (SYMSAT), which is to be a metal-only ECO on B. It synthesizes release 1.4's RTL patch, maps the change onto the spare types as release 1.2's cone copy was mapped, and times the mapping on the first layout of B with spares (the spare settings of commit 9e12675, 99 groups of 14 cells, 1,386 cells) and its Vt recovery database. That layout is not closed: its final report reads hold at -7.9 ps at FF, and its Vt recovery stopped on -2.1 ps of hold at SS after it had written its database, which the mapping read.

The synthesized change
----------------------

``make symsat-synth`` applies ``eco/symsat_rtl.patch`` to a copy of the RTL and synthesizes it as the frozen RTL is. The two netlists differ by 615 cells (85,637 patched against 86,252), because synthesis maps much of the design afresh, so ``make symsat-count`` (``scripts/change_cells.py``) counts the change by cones: the gates that only the changed registers read, in each netlist, and the new registers.

=================================== ========= ====== ====== ======
Group                               Endpoints Frozen Patch  Change
=================================== ========= ====== ====== ======
new registers                       5         0      5      +5
their input cones                   5         0      8      +8
result registers to their loads     512       336    394    +58
read-back                           32        88     95     +7
total                                                       +78
=================================== ========= ====== ====== ======

``make symsat-bench`` runs the patched testbench (``eco/symsat_tb.patch``) on the patched RTL from zero, seven lists of tests with seed 7, and each ends ``BENCH PASS``. Its test ``symsat`` raised 196 results of -128 to -127, of which RELU then cleared 57 more, kept 66 with SYMSAT clear, and wrote SYMSAT while BUSY both ways. On the frozen RTL the same test fails at the CONFIG read-back and at the first -128.

The change list
---------------

``eco/symsat_map.tcl`` holds the change in the spare types, with each cell's function, the nets of B that its inputs take and the loads that it takes over, all named by query. On B the mapping made 95 cells of it:

================== ===== ===================================================================================
Group              Cells Spare types
================== ===== ===================================================================================
registers          5     SDFHx1: write-data bit 10, SYMSAT, its snapshot, the job's copy, the retimed copy
input cones        8     4 AOI22 (the counterparts' D muxes), 2 INV, 1 NAND2 (the clear term), 1 BUFx4 for hold
job's copy's wire  4     an inverter beside the job's copy and three BUFx4 over 200.7 um
SYMSAT driver      2     an inverter and a BUFx4 beside the retimed copy
saturation         72    9 a byte: 4 NAND2, 2 NOR2, 2 INV and an AOI22, four levels at most
read-back          3     NAND2, INV and OAI22 on the present D of ``axil_rdata[10]``
ID version 3       1     a spare TIEHI takes the read gate input of ID bit 8 from its tie-low
total              95    94 logic cells, at least the 78 synthesized, as the check asks
================== ===== ===================================================================================

The saturation takes 72 cells, above the 56 to 64 of the plan. A byte in eight cells needs five levels: on an earlier routing of the same spare settings, before its Vt recovery and all in RVT, that form missed setup by 163.1 ps from the retimed copy and 93.3 ps from the result registers, and the four-level form of nine cells by 76.5 and 36.8 ps. One cell comes from the layout: the port path of write-data bit 10 missed the hold reserve by 5.1 ps without its buffer. The mapping also puts a repeater beside a register whose loads lie more than 20 um apart; on B none needed one.

Results on B
------------

``make trial-mapping TRIAL_DEF=build/eco/dds_vt.def`` ran both corners in 40 s. Every new flop's clock arrives within 1.7 ps of its counterpart's at SS and 1.4 ps at FF, each on the clock net of the register that it follows (the retimed copy on that of the RELU retimed copy, which passes no clock gate), at most 5.1 um from it. The slack of each group of new paths, against its counterpart on B before the change:

======================================= ========== ========== ========== ========== ==========
Path                                    B, SS      RVT, SS    Planned,   B, FF      Mapped, FF
                                                              SS
======================================= ========== ========== ========== ========== ==========
port to write-data bit 8 / 10           +222.1     +314.1     +314.1     +11.6      +10.3
STRIDE2 write / CONFIG write            +775.1     +643.3     +643.3     +55.0      +58.1
snapshot at START                       +107.1     +145.4     +145.4     +56.0      +48.7
snapshot to the job's copy              +69.3      +88.4      +88.4      +37.1      +22.0
job's copy to the retimed copy          +232.5     +145.7     +145.7     +120.1     +165.8
retimed copy to the FIFO                           -153.3     -159.5                +134.9
result registers to the FIFO            +93.7      -132.7     -184.8     +35.5      +44.9
CONFIG read-back (RELU's on B)          +113.5     +8.3       +8.3       +28.3      +35.2
======================================= ========== ========== ========== ========== ==========

Slack is in ps. RVT plans every cell in RVT (``TRIAL_FLAVOURS=rvt``), and Planned gives the saturation gates LVT and the retimed copy, its inverter and its driver SLVT, where a spare of that flavour lies within 20 um. Hold at FF is the planned mapping's; the RVT one differs only from the retimed copy (+138.0 ps). With the planned flavours only 34 of the 72 saturation cells took an LVT or SLVT spare (19 LVT, 15 SLVT), and the retimed copy and its driver found no SLVT spare at all, so the planned mapping is slower than the RVT one, whose cells lie nearer. Without its hold buffer the port path of write-data bit 10 read -1.1 ps of hold at FF.

What fails, and why
-------------------

- Setup from the result registers and the retimed copy to the FIFO. Bit 0 of each byte now passes up to four spare gates (from bit 7's register through its inverter, q, v and the AOI22, for one) ahead of B's own bit 0 logic, which takes about 320 ps from there to the FIFO's head register on bit 48. From the retimed copy, the RVT flop's output (127.7 ps), its inverter and driver (139 ps over 94 um to the eight bytes) and three gates (173 ps) come first, and the head register's clock arrives 51 ps before the retimed copy's. On the worst path, from bit 55's register, the four RVT gates take 228.6 ps and the register's output 150.3 ps with its new load, against the 93.7 ps that B's cones hold.
- B's own cones lose slack in its Vt recovery. Before the recovery, the result registers' paths to the FIFO hold 164.8 ps and RELU's read-back 232.3 ps; after it, 93.7 and 113.5 ps. The recovery swaps the cells of these cones to RVT (bit 48's repeater ``rebuffer2332`` from SLVT, for one), because B's recovery does not yet leave them out (design review DR-27). On the layout before the recovery the RVT mapping misses by 94.4 ps from the retimed copy and 77.7 ps from the result registers, and the read-back holds 133.1 ps.
- Distance. 26 saturation cells in RVT, 30 with the planned flavours, lie more than 20 um from a load: a byte's bit 0 loads, in the FIFO, and its registers lie apart, and the spare grid between them holds too few NAND2, NOR2 and AOI22.
- Flavour. The four result and two FIFO groups hold 6 LVT and 6 SLVT NAND2 among them, against 32 planned, and no SLVT SDFHx1 or BUFx4 for the retimed copy and its driver.

The read-back keeps 8.3 ps, barely above the reserve. The present D of ``axil_rdata[10]`` carries bit 10 of JOB_CYCLES and JOB_PIXELS from the read address through the decode and two AND-OR gates, and the change adds two more; before the Vt recovery the same path holds 133.1 ps, so the recovery also takes the slack of the slave's read cones, which the plan does not list among those that it must leave.

Denser mixes, tried
-------------------

Two copies of the flow, whose settings were not committed, gave the result and FIFO regions 8 groups each, with the ties and

- LVT: ``SDFHx1:R,SL INVx1:L,SL NAND2x1:L,L,L,SL NOR2x1:L,SL AOI22x1:L OAI22x1:L BUFx4:L,SL`` (1,418 spares, 1.52% of the cells), mapped with the planned flavours;
- SLVT: ``SDFHx1:SL,SL INVx1:SL,SL NAND2x1:SL,SL,SL,SL NOR2x1:SL,SL AOI22x1:SL OAI22x1:SL BUFx4:SL,SL``, mapped with SLVT saturation gates.

=================================== ============ ============ ============ ============
Path at SS                          LVT, after   LVT, before  SLVT, after  SLVT, before
                                    recovery     recovery     recovery     recovery
=================================== ============ ============ ============ ============
B: result registers to the FIFO     +70.6        +148.9       +46.3        +141.7
retimed copy to the FIFO            -89.5        -52.5        -66.7        -15.1
result registers to the FIFO        -115.0       -79.0        -102.6       -53.8
CONFIG read-back                    -21.1        +130.6       +59.0        +182.3
=================================== ============ ============ ============ ============

With either mix every byte but one passes with room, and the one that fails is byte 6 in every layout. The worst slack through each byte's saturation at SS, after each layout's Vt recovery, against B's own RVT mapping:

==== ==================== ============ ============ ============
Byte Registers (um)       LVT mix      SLVT mix     B, RVT
==== ==================== ============ ============ ============
0    238, 14              +137.7       +168.3       +56.3
1    264, 51              +191.1       +190.3       +54.8
2    262, 30              +181.9       +209.3       +0.7
3    263, 70              +174.1       +201.5       -14.9
4    213, 27              +137.1       +190.5       +58.6
5    233, 121             +71.6        +80.9        -9.5
6    165, 109             -115.0       -102.6       -153.3
7    237, 84              +181.1       +99.8        +2.1
==== ==================== ============ ============ ============

Byte 6's registers lie 50 um west of the others, and the spare settings give the result region the grid points nearest the unit's cells, which all fall among the other seven bytes, so byte 6 maps onto the RVT spares of core groups, whose inputs reach back up to 94 um to its registers. Its path from bit 55's register passes four RVT gates (227 ps). Both copies' SLVT spare flops also came out of placement as RVT (all 198 SDFHx1 RVT in the placed DEF, against 16 and 32 made SLVT), so the retimed copy found no SLVT flop.

What each region needs
----------------------

=========== ==============================================================================================
Region      Need
=========== ==============================================================================================
result      8 groups, one within 20 um of each byte's registers and bit 0 loads, byte 6's (about 165,
            109 um) included, each with four NAND2, two NOR2, two INV and an AOI22 in LVT or SLVT;
            an SLVT SDFHx1, INVx1 and BUFx4 beside the RELU retimed copy, kept SLVT through placement
fifo        8 groups beside the FIFO's bit 0 logic of the bytes, with the same mix
axil        no change: its two groups and the core's hold the slave's cells within 20 um
core        no change: the job's copy and the wire's repeaters find RVT spares
=========== ==============================================================================================

LVT gates suffice where a group lies by the byte; SLVT gains little there. The Vt recovery must leave out of its swaps the cells from the result registers to the FIFO (71 to 95 ps of their slack on these layouts), from the FIFO head to ``out_data``, and, on these layouts, the slave's read cones, whose read-back of bit 10 lost up to 150 ps to it. For reference, B's requantizer to the result registers holds 10.0 ps after the recovery and the FIFO head to ``out_data`` 88.7 ps, so neither side of the result registers has room for the four levels instead.

On B
----

The spare settings of B (commit 79ddae6, run 027) take the needs above: 16 result groups and 16 FIFO groups, two for each byte, each with four NAND2, two NOR2, two INV, an AOI22, an OAI22 and two BUFx4 in SLVT, an SLVT flop in each result group, and every spare under dont_touch outside the clock tree step, so that the SLVT flops stay SLVT. B's Vt recovery leaves out the cells into the result registers' loads, the FIFO head and the slave's read data. ``make trial-mapping`` on B's Vt recovery database (``build/eco/dds_vt.def``) mapped 96 cells (95 of logic and the tie-high), against 78 synthesized::

    trial_mapping: unused spares by connection: SDFH: R 182, SL 16; INV: R 130, L 2, SL 66; NAND2: R 130, L 2, SL 130; NOR2: R 130, L 2, SL 66; AOI22: R 65, L 2, SL 32; OAI22: R 65, L 2, SL 32; XOR2: R 65, L 2; BUF: R 65, L 2, SL 64; TIEHI: R 99; TIELO: R 99
    trial_mapping: slow clock symsat_retimed   spare_29_sdfh_1 arrival  383.0 ps, counterpart relu_retimed$_DFF_P_  382.7 ps,  +0.3 ps, 6.9 um from its clock net
    trial_mapping: slow max result registers through the saturation    64 paths, worst slack    52.7 ps at out_fifo.out_data[48]$_DFF_P_/D
    trial_mapping: fast min port to write-data bit 10                   1 paths, worst slack     6.0 ps at spare_4_sdfh_0/D
    trial_mapping: FAIL: sat_7_x (spare_92_nand2_0) lies 39.8 um from a load; it belongs in the result region (east)

========================================= ========== ==========
New paths on B                            SS         FF
========================================= ========== ==========
port to write-data bit 10                 +369.8     +6.0
CONFIG write                              +672.5     +53.6
snapshot at START                         +98.4      +54.0
snapshot to the job's copy                +153.6     +25.9
job's copy to the retimed copy            +81.4      +194.4
retimed copy to the FIFO                  +86.6      +82.2
result registers through the saturation   +52.7      +52.8
result registers to the FIFO              +52.7      +49.5
CONFIG read-back                          +173.6     +18.8
========================================= ========== ==========

Every new path keeps the 5 ps setup and 4 ps hold reserves, and each new flop's clock arrives within 0.4 ps of its counterpart's at both corners. The mapping still fails, on distance: seven saturation cells of bytes 2, 6 and 7 lie 26.0 to 39.8 um from a load, because the bytes' bit 0 loads in the FIFO lie far from their registers and the groups between hold too few fast gates. By its count the result region needs two more fast NAND2 within 20 um, the FIFO region two NOR2, an AOI22 and an INV more, and the core one fast NAND2. B is released with this open, and its spare settings are the next to change.

Faults
------

Both faults damage a copy of B's Vt recovery DEF and run ``make trial-mapping`` on it. They stand outside the sign-off configuration while the mapping fails on B, since the sign-off command counts a fault only where its command passes on a clean copy; the lines below were seen when each was run by hand.

====================== ===========================================================================================
Fault                  Failing lines on the first layout with spares (each run ended FAIL)
====================== ===========================================================================================
spares_east_rvt        ``FAIL: no unused NAND2 spare of LVT or faster left for sat_4_y within 20.0 um, in the core
                       region (south-east); it takes a slower one``, 100 faults at SS against 64
spares_region_removed  ``FAIL: read_bit_10 (spare_32_oai22_0) lies 50.5 um from a load; it belongs in the axil
                       region (south-west)``, CONFIG read-back -170.1 ps at SS, 69 faults at SS
====================== ===========================================================================================

Excerpt
-------

The full table is ``build/reports/trial_mapping.rpt``. Some of its rows, from the RVT mapping:

.. code-block:: text

    Cell            Group      Type  Spare            Vt   Region             Fan-in   Loads
    write_data_10   register   SDFH  spare_4_sdfh_0   R    axil (south-west)     0.9     2.2
    symsat          register   SDFH  spare_4_sdfh_1   R    axil (south-west)    15.7    16.0
    cfg_symsat      register   SDFH  spare_24_sdfh_0  R    fifo (south-west)     0.8     1.9
    symsat_retimed  register   SDFH  spare_46_sdfh_0  R    fifo (east)          52.8     2.0
    symsat_driver   repeater   BUF   spare_46_buf_0   R    fifo (east)           1.5    94.1
    sat_3_x         saturation NAND2 spare_79_nand2_0 L    fifo (east)           6.9     0.3
    sat_3_out       saturation AOI22 spare_76_aoi22_0 R    core (east)          42.8    48.4
    read_bit_10     read       OAI22 spare_3_oai22_0  R    axil (south-west)    15.1     7.0
    id_bit_8        id         TIEHI spare_3_tiehi_0  R    axil (south-west)     0.0     6.1

Distances are in um, from the cell to the farthest driver of its inputs and to its farthest load. A
region is the one of the layout's spare settings whose unit lies nearest, within 20 um, and the core
otherwise.

Later
-----

Run 029 changed the mapping's choice of spares: a gate now takes, among the spares of its flavour or faster within 20 um of each of its loads, the one nearest its target. On B's Vt recovery database the mapping then ends with five saturation cells beyond 20 um of a load (bytes 2, 6 and 7) in place of seven, and every new path keeps both reserves.
