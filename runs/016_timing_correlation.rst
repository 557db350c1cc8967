Run 016: flow and sign-off timing correlation
=============================================

Run 016 compares the flow's timing of the frozen layout (run 011) and of the Vt recovery ECO with sign-off's, endpoint by endpoint. In run 011 the final report gave +6.4 ps of setup at SS where sign-off found +12.6 ps, and in run 012 the ECO timed ``out_ready`` to ``out_fifo.credit_return`` above its 10 ps margin where sign-off found +1.8 ps. The final report and the ECO now time the layout as sign-off does. The flow was run again from the clock tree step with the changed scripts (4 threads), and its final DEF is byte for byte that of run 011, so sign-off's run 011 figures stand for the closed layout. The ECO was run again, and its slack was checked by ``signoff run signoff/dds_vt.toml --only slack`` (``build/signoff/t-2``, ``t-3`` and ``t-4``, one for each setup margin tried).

Causes
------

Extraction. The final report and the ECO timed the router's own extraction, which gives 8.8% more net capacitance in total than OpenROAD's extraction that sign-off uses (median 14% a net, over the 105,639 nets of run 011). OpenROAD's extraction of the final DEF, with the cut resistance of the platform's setRC.tcl, gives the same SPEF as sign-off's (792,488 RC segments and 1,182,747 couplings in both). With sign-off's own SPEF the router's timer gave run 011 +12.61 ps of setup and +15.56 ps of hold at SS, sign-off's figures to the hundredth, so the 6.2 ps of the worst setup path were all extraction. On register paths the extra capacitance made the flow pessimistic on setup (5.7 ps on average over the 20 worst) and optimistic on hold, most of all at the SRAM pins (+4.6 ps on ``prm_ingest.params.sram/wd_in[104]``).

Port budgets. The SDC sets each port budget from the register nearest the mean clock arrival, which it finds on the arrivals of the moment. The final report and the ECO read the SDC before the wires, and held both corners in one session, where the register is the one nearest the mean at both. On run 011, with sign-off's SPEF, ``out_ready`` to ``out_fifo.credit_return`` read:

==================================================== ==========
Session                                              Slack (ps)
==================================================== ==========
SS alone, SDC after the wires (as sign-off)          +90.5
SS alone, SDC before the wires                       +98.4
SS and FF, SDC after the wires                       +94.1
SS and FF, SDC before the wires (old report and ECO) +98.4
sign-off, run 011                                    +90.4
==================================================== ==========

The ECO of run 012 therefore read its input paths up to 9.6 ps above sign-off (+11.4 ps against +1.8 on ``out_ready``), and swapped their cells down to its 10 ps margin.

Derates, SRAM views, drivers and loads. With sign-off's SPEF and the SDC read after it, the router's timer gave sign-off's slack to within 0.1 ps on the worst paths, so the derates (5%, 10% on the SRAMs' typical views) and the port drivers and loads are read alike. Two small differences remain between the two timers. The clock buffer that drives an SRAM's clock pin (25 fF) is 0.65 ps faster in the flow, so SRAM read paths read up to 0.6 ps better on setup and SRAM write pins up to 0.65 ps better on hold. An output's budget counts from the early arrival at its reference register in the flow, with credit for the shared clock path, and from the late arrival at sign-off, so the flow reads output setup 0.2 to 41 ps worse.

Shift mode. The flow timed only the functional mode. In shift mode `scan_en` holds the ICG's test enable high, and the condition on the kit's ICG clock arc then stops every gated clock in OpenSTA. The correlation reads ICG views without that condition, as sign-off does.

Fix
---

- ``make final`` extracts the final DEF with OpenROAD (``flow/extract.tcl``, cut resistance from setRC.tcl, which gives it in kohm) into ``6_final_rcx.spef``. The final report and the ECO read that SPEF. The ECO changes no wire, so the SPEF holds for its result too.
- ``flow/report.tcl`` loads the wires, reads the SDC, then reads the wires again, and the Makefile runs it in one session for each corner (fast first, then slow with the layout checks). Earlier stages report the same way on their own extraction or estimates.
- ``eco/vt_recovery.tcl`` reads the SPEF ahead of the SDC and again after it, and runs at the slow corner alone. Hold at FF is timed afterwards on the result in a session of its own, and must be at least 6 ps.
- ``flow/cts_post.tcl`` estimates the wires, the new SRAM clock nets included, before it reads the SDC. The layout came out the same.
- ``make flow-gate`` holds the final report to floors of 6 ps of setup at SS and of hold at FF, the reserves of the specification (Timing reserve) plus what the report can read above sign-off.
- ``make correlation`` times each mode and corner (``CORRELATE_LAYOUT=eco`` for the ECO) and compares with a sign-off timing folder (``SIGNOFF_TIMING``), through ``scripts/correlate.py``.

The repair steps (clock tree and routing) still time both corners in one session on the router's wires, so the hold reserve rests on the floor of the final report rather than on the repair margin (see Not done).

Correlation
-----------

Gap is flow minus sign-off, on sign-off's 20 worst endpoints of each table, in ps, as mean and largest. Above 0 the flow is optimistic. ``make correlation`` wrote the new rows (``build/reports/correlation_final.rpt`` against run 011's sign-off folder, ``correlation_eco.rpt`` against ``t-2``, ``t-3`` and ``t-4``). With the margin of 10 ps, sign-off found +9.3 ps of setup at SS and +6.8 ps of hold at FF on the ECO, and the ECO's input paths read at most 0.1 ps above sign-off.

============================ =============== =============== =============== ===============
Layout, flow timing          func setup SS   func hold FF    shift setup SS  shift hold FF
============================ =============== =============== =============== ===============
run 011, old final report    -5.69 / -3.44   +0.55 / +4.56   -5.21 / +16.31  +0.55 / +4.56
run 012, old ECO timing      +1.61 / +9.61   +0.54 / +4.56   -5.35 / +15.94  +0.54 / +4.56
run 011, new final report    -0.01 / +0.09   +0.03 / +0.65   -10.49 / +0.20  +0.03 / +0.65
ECO margin 5 ps, new timing  +0.08 / +0.56   +0.03 / +0.65   -9.04 / +2.77   +0.03 / +0.65
ECO margin 8 ps, new timing  +0.08 / +0.83   +0.03 / +0.65   -8.36 / +4.47   +0.03 / +0.65
ECO margin 10 ps, new timing +0.09 / +0.77   +0.03 / +0.65   -8.04 / +0.12   +0.03 / +0.65
============================ =============== =============== =============== ===============

The shift setup means are pulled down by the scan outputs, which the flow reads 36 to 41 ps worse, and the largest shift gaps are on the scan inputs. Over the 2,300 or so endpoints that the flow lists for each table, the new final report reads setup at most 0.9 ps and hold at most 1.5 ps (an input) above sign-off. The ECO's timing reads setup up to 1.0 ps above on register paths and up to 4.5 ps on input paths: after the swaps, the two timers can pick different registers near the mean arrival, whose late arrivals differ by that much. The old timing read hold up to 4.6 ps above sign-off (SRAM write pins) and setup up to 16 ps above (input paths).

``scripts/correlate.py`` stops on a line that it does not understand, on a missing file and on a sign-off file without its end line::

    correlate: FAIL: /tmp/exp/bad/func_slow.rpt:21: line not understood: Warning: partial timing update
    correlate: FAIL: build/signoff/missing/timing/func/SS/sta.tsv is missing
    correlate: FAIL: /tmp/exp/trunc/func/SS/sta.tsv stops before its end line

Before and after
----------------

=============================== ================= ================= ================= =================
Figure                          run 011 / 012     ECO margin 5 ps   ECO margin 8 ps   ECO margin 10 ps
=============================== ================= ================= ================= =================
final report setup / hold (ps)  +6.4 / +7.3       +12.6 / +6.8      +12.6 / +6.8      +12.6 / +6.8
ECO's setup / FF hold (ps)      +6.6 / +6.8       +5.0 / +7.7       +8.0 / +6.8       +10.0 / +6.8
sign-off, ECO setup / hold (ps) +1.8 / +6.4       +4.8 / +7.7       +7.4 / +6.8       +9.3 / +6.8
ECO leakage at SS, cells (uW)   697.9             678.8             689.5             697.9
ECO RVT / LVT / SLVT (%)        76.4 / 16.3 / 7.2 79.1 / 13.9 / 7.0 78.4 / 14.4 / 7.1 77.9 / 14.8 / 7.2
=============================== ================= ================= ================= =================

The final report's figures are sign-off's for run 011 (+12.6 ps setup at SS, +6.8 ps hold at FF), on the same DEF. The ECO with a margin of 5 ps left sign-off +4.8 ps, on an SRAM read path (``prm_ingest.g_offset[1].buffer.sram`` to ``seq.group_entry[0][66]``) that it read at +5.4. With 8 ps, the first margin derived from the gaps, sign-off found +7.4 ps, but the correlation of that ECO showed input paths read 4.5 ps above sign-off, where the ECO of 5 ps had shown 2.8. The margin is therefore the setup reserve of 5 ps plus 5 ps, or 10 ps, the same value as before, now on timing that reads the port budgets as sign-off does.

The flow gate, with floors of 6 ps, on a copy of the final report whose hold was set to 5.4 ps::

    flow_gate: fast min: worst slack 5.4 ps (floor 6 ps), total negative slack 0.0 ps
    flow_gate: FAIL: hold slack at the fast corner, against its floor, 1 findings

Not done
--------

- HOLD_SLACK_MARGIN stays at 5 ps. The repair steps read hold up to 4.6 ps above sign-off (at SRAM write pins), so a margin of 5 ps alone promises only about 0.4 ps at sign-off. Both layouts keep +6.8 ps at FF, and the flow gate and the ECO now hold the final report to 6 ps, the hold reserve of 4 ps plus the 1.5 ps (rounded up) that the final report can read above sign-off. A margin that keeps the reserve by itself would be 9 ps, which rebuilds the frozen layout from synthesis and needs a whole sign-off run.
- No whole sign-off run was made: only ``--only slack`` on the ECO (``t-2``, ``t-3`` and ``t-4`` with margins of 5, 8 and 10 ps). The closed layout's figures are run 011's, on the same DEF. The ECO of run 012 in ``runs/signoff.csv`` is replaced by the ECO of 10 ps in the build, which needs a whole sign-off run before it is recorded.
- The ECO's result was not checked by ``frozen``, ``electrical`` or ``power`` at sign-off, and its GDS was streamed but not checked.
- The run 011 and 012 rows of the correlation come from sessions outside the flow that repeat the old report and ECO timing (both corners, SDC before the wires, the router's extraction). They give the old figures to 0.1 ps.
- The load of the SDC's set_load was not separated from the reference register, since both change with the order of the SDC and the wires.
