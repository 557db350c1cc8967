Run 023: ReLU ECO
=================

Run 023 is the first layout of release 1.2: the ReLU of CONFIG bit 9 as a functional ECO (``make relu-eco``, ``eco/relu.tcl``) on the routed database of release 1.1's Vt recovery ECO (run 022's layout, rebuilt unchanged), and the whole sign-off run of its configuration ``dds-relu`` with ``--record``, which wrote the ``dds-relu`` rows of ``runs/signoff.csv``. The patched RTL synthesizes to 87,076 cells, against 86,519 for the frozen RTL.

The first layouts missed setup
------------------------------

The plan put the job's copy of RELU beside ``cfg_stride2`` and let it drive the eight sign gates beside the output FIFO over one buffered wire, timed as one ``clk`` period. The flow's final report on the first layouts (all new cells RVT) read:

============================================== ================================ ===========================
Layout                                         Job's copy to ``out_data[52]``   Result register to the FIFO
============================================== ================================ ===========================
one buffer at the sign gates                   -636.5 ps                        -80.2 ps
five repeaters at 50 um, NOR2x2 sign gates     -481.2 ps                        -107.7 ps
retimed copy, gates beside their registers     -70.7 ps                         +13.0 ps
the same, fast cells on the sign path          +54.1 ps                         +46.7 ps
============================================== ================================ ===========================

The path from a sign gate through the FIFO's head to ``out_data`` takes about 330 ps at SS, and the head register's clock arrives 55 ps before the job copy's, which leaves the 224 um wire about 170 ps. Five RVT repeaters took 360 ps. The result registers' own path through the sign gates lost a further 100 ps because the sign and result gates sat at the middle of each bit's loads, spread over the FIFO, so that each sign gate drove 20 fF of wire. The fix (design review DR-25) keeps the four planned registers as planned, adds a copy of the job's RELU retimed by one edge beside the result register nearest the middle of the eight channel groups, on that register's clock net, and puts each sign gate beside its channel's registers and each result gate beside its register. The retimed copy, its driver and the sign gates are SLVT and the result gates LVT, because in RVT that path still missed by 70.7 ps. The job's copy reaches the retimed copy over three repeaters at a pitch of 75 um with a whole period (+181.0 ps).

Two more faults were found on the way. A result register's only functional load was, in one case, a slew buffer that also fed a scan input, so the first script put a scan chain through a result gate; the gate now goes behind such a buffer, and the script fails if a new gate reaches a scan input. The retimed copy first held the complement of RELU, which the equivalence checker proved equal (it pairs registers freely) but which sign-off's register by register proof failed on 513 registers: its first repeater is now an inverter, so that it holds RELU as the RTL does.

The ECO
-------

``make relu-eco`` took 11 s on 8 threads, incremental detailed routing 3.6 s of it, with 0 router violations::

    relu_eco: copied 11 gates of the STRIDE2 registers' cones
    relu_eco: job RELU wire 238.5 um with 3 repeaters to the retimed copy beside requant.out_pixel\[30\]$_DFF_P_
    relu_eco: placed 107 cells, at most 9.8 um from their targets
    relu_eco: 129 fillers removed under the new cells, 163 fillers added around them
    relu_eco: 209 nets routed again

================ ===== ============================================================================
Cells added      Count Nets routed again by the script (cause)
================ ===== ============================================================================
registers        4     12 (their clock, scan enable and output nets)
cone copies      11    21
read-back and ID 15    29
retimed copy     5     7, and 5 scan nets where the five registers join their chains
sign gates       8     16
result gates     64    119
total            107   209, of which 107 new nets and 102 existing ones
================ ===== ============================================================================

Sign-off counted 219 rerouted nets. The 10 beyond the script's are nets beside the new pins that the detailed router rerouted on its own (``_5081_``, ``_5675_``, ``_5692_``, ``act_writer._0169_``, ``bank_array._0153_``, ``job._090_``, ``out_fifo._0539_``, ``prm_ingest._0465_``, ``slave._0081_``, ``slave._0089_``), found by comparing each net's wiring in the two DEFs. The router named no net with an unreachable pin. The specification derives the goal of at most 230 nets from the script's 209 with 10% for these.

The slack of the new paths, from ``make relu-paths`` (the flow's timing of the final layout, one corner a session):

================================= ============= =============
Path                              Setup at SS   Hold at FF
================================= ============= =============
port to write-data bit 9          +255.7 ps     +25.7 ps
CONFIG write                      +754.1 ps     +67.1 ps
snapshot at START                 +101.2 ps     +58.3 ps
snapshot to the job's copy        +157.4 ps     +32.8 ps
job's copy to the retimed copy    +181.0 ps     +142.7 ps
retimed copy to the FIFO          +63.7 ps      +67.3 ps
result register to the FIFO       +46.9 ps      +44.1 ps
CONFIG and ID read-back           +113.6 ps     +26.9 ps
================================= ============= =============

No hold buffer was needed. The picture shows the ECO's cells in red over the placed layout (``make relu-image``, ``scripts/eco_image.py``): the read-back gates, the three slave registers and the job's copy at the south-west, the repeaters along the south, and the retimed copy, sign and result gates among the result registers in the east half.

.. image:: 023_relu_eco_region.png
   :width: 600
   :alt: the ReLU ECO's cells in red over the placed layout, from x = 40 um to the east edge

Sign-off
--------

``signoff run signoff/dds_relu.toml --record`` took 41.9 minutes at a peak of 23.8 GiB::

    SIGNOFF PASS dds-relu: 30 passed; not applicable: antenna, rebuilt, levels, record

============================ ============================ ============================
Figure                       Vt recovery ECO (run 022)    ReLU ECO (run 023)
============================ ============================ ============================
setup at SS / hold at FF     +9.9 / +8.3 ps               +8.2 / +8.3 ps
scan shift setup at SS       +2.18 ns                     +2.18 ns
power at TT, workload        105.78 mW                    105.80 mW
leakage at TT                2.58 mW                      2.581 mW (goal at most 2.63)
static IR drop               0.86% (6.05 mV)              0.86% (6.05 mV)
placed cells                 97,542                       97,649
cells added, removed, moved  0, 0, 0                      107, 0, 0 (none resized)
nets rerouted                0                            219 (goal at most 230)
RVT / LVT / SLVT             76.0% / 16.4% / 7.6%         75.9% / 16.5% / 7.6%
mutants caught               29 of 30, 19 of 20           29 of 30, 19 of 20
coverage, lines and branches 100%, 100%                   100%, 100%
============================ ============================ ============================

The worst setup path moved from +9.9 ps to +8.2 ps at a MAC accumulator (``mac.g_slot[0].acc_q[251]``), which the ECO did not touch. Its cause was not looked into; the clock nets that gained a register and the rerouted neighbours are the likely ones. The gate-level runs of the patched testbench on the final netlist passed from all four starts, so RELU set, cleared, changed between jobs, written while BUSY and across each reset behave on the layout as in the RTL. The default DRC drawing passed with no judged marker, and it reached 8 of the 107 new cells (see the release run's record for the further drawings).

Own checks on the same build, run by hand: flow gate, final check (SRAM clock pins within 14.2 ps at SS and 12.3 ps at FF), Vt mix and recovery floor, scan shift through all 16 chains with the five new flops, four-state reset run on the patched RTL, gate duties (unchanged, 25.71 mW) and equivalence, all PASS. The equivalence checker did not decide the ECO's netlist against the patched RTL in one proof (no answer in 900 s, with and without the synthesis stages as hints), so ``make relu-equivalence`` proves it in two: the patched RTL against its own netlist, with the stages as hints, and that netlist against the ECO's (EQUIVALENT in 103 s together).
