Run 012: Vt recovery ECO on the frozen layout
=============================================

``make eco`` and ``make eco-gds`` ran ``eco/vt_recovery.tcl``, unchanged since run 009, on the final database of run 011 (4 threads, about 7 minutes). The whole sign-off run of ``signoff/dds_vt.toml`` with ``--record`` ended ``SIGNOFF PASS`` (29 checks passed; antenna, rebuilt, levels and faults not applicable) and added the ``dds-vt`` rows of ``runs/signoff.csv``.

Lines of ``build/reports/eco_timing.rpt`` and ``eco_vt.rpt``::

    vt_recovery: before: slow setup 6.4 ps, slow hold 16.6 ps, fast hold 7.3 ps, setup TNS 0.0 ps
    vt_recovery: before: worst slew 398.7 ps, 32 pins over 320 ps, leakage 1085.4 uW
    vt_recovery: after: slow setup 6.6 ps, slow hold 16.7 ps, fast hold 6.8 ps, setup TNS 0.0 ps
    vt_recovery: after: worst slew 398.7 ps, 32 pins over 320 ps, leakage 697.9 uW
    vt_mix: final: 98173 cells, RVT 51291 (52.2%), LVT 32845 (33.5%), SLVT 14037 (14.3%)
    vt_mix: eco: 98173 cells, RVT 75049 (76.4%), LVT 16030 (16.3%), SLVT 7094 (7.2%)

The script's slew count is its own, at SS with the case analysis of the functional mode lifted; sign-off's electrical check finds no pin over its limit on either layout.

Sign-off figures
----------------

============ ====== =========================== ===========================
Mode         Corner Setup / hold (ps), run 011  Setup / hold (ps), run 012
============ ====== =========================== ===========================
func         SS     +12.6 / +15.5               +1.8 / +15.6
func         TT     +128.7 / +12.0              +116.8 / +12.0
func         FF     +177.7 / +6.8               +173.0 / +6.4
shift        SS     +2,188 / +15.5              +2,189 / +15.6
============ ====== =========================== ===========================

TNS is 0 in every mode and corner. The worst setup path after the ECO is ``out_ready`` to ``out_fifo.credit_return`` at +1.8 ps, an input-port path whose cells the script timed at more than its 10 ps margin with its own extraction; sign-off's extraction and port budget leave 1.8 ps. The frozen check passed: 26,549 cells resized, none added, removed or moved, no net rerouted, and pins and outline unchanged. Power at TT on the workload is 218.0 mW against 218.7, leakage at TT 2.55 mW against 2.62 (the SRAMs' share does not change; the flow puts the standard cells' leakage at SS at 698 uW against 1,085), static IR drop 1.78% on VDD and 1.84% on VSS, port-register skew 9.7 ps, DRC 0 judged markers on the 79 windows drawn, LVS clean, gate-level simulation passing all 12 bench runs on the synthesized and on the ECO netlist.
