Daydream-DDS runs
=================

The flow has run at full size on three versions of the RTL, all at S = 2. The first full RTL synthesized to 78,144 cells, a later one to 90,116 (run 007), and the RTL of run 008, which registers the east-port transfer, to 87,614. The frozen RTL of run 011 differs from it only in simulation-only assertion code and synthesizes to 87,595 with today's settings. The RTL of release 1.1 adds the SRAM clock gates and synthesizes to 86,519. Run 027, layout B of release 1.3, with the port setup step's swap of one hold buffer (run 031) and the AXI4-Lite reset repair in metal (run 032), is the one that ``make final`` and ``make eco`` rebuild from the committed files. ``runs/signoff.csv`` holds the sign-off figures of release 1.3 (run 031), against which run 032 signs off release 1.3.1 at the release bars; run 031 signed off release 1.3, and run 030 run 027's layout before the swap. Releases 1.1 (run 021) and 1.2 (run 023, the ReLU ECO) are rebuilt from their commits. Release 1.0 (run 017) is rebuilt from tag ``v1.0``. The earlier runs are no longer kept, and their figures are those noted when they ran.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 9 9 9 9 7 11 14

   * - Run
     - Netlist and change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - RVT / LVT / SLVT
   * - 001
     - first full RTL, 78,144 cells
     - synthesis
     - n/r
     - n/r
     - n/r
     -
     -
     - n/r
     - n/r
   * - 002
     - bank pins on M5 tracks
     - routing
     - n/r
     - n/r
     - n/r
     - n/r
     - 1,723
     - n/r
     - n/r
   * - 002
     - pin edges between M5 tracks
     - routing
     - n/r
     - n/r
     - n/r
     - n/r
     - 18
     - n/r
     - n/r
   * - 002
     - 0.2 um gap between back-to-back banks
     - routing
     - n/r
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - n/r
   * - 003
     - SRAM clock pins on shared leaves, trees unbalanced
     - clock tree
     - n/r
     - n/r
     - failing
     -
     -
     - n/r
     - n/r
   * - 004
     - no SLVT budget
     - clock tree
     - n/r
     - n/r
     - n/r
     -
     -
     - n/r
     - SLVT 28.4%
   * - 005
     - first power grid
     - final
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - 006
     - port buffers free to repair
     - sign-off
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - 007
     - later RTL, 90,116 cells
     - synthesis
     - −281.9
     - n/r
     -
     -
     -
     - 20,695
     - 52.4 / 47.6 / 0
   * - 007
     -
     - floorplan
     -
     -
     -
     -
     -
     - 21,831
     - 52.6 / 47.4 / 0
   * - 007
     -
     - placement
     - −2.1
     - −5.7
     - −0.7
     -
     -
     - 22,259
     - 46.2 / 38.4 / 15.4
   * - 007
     -
     - clock tree
     - −40.2
     - −2,898
     - +1.6
     -
     -
     - 21,893
     - 45.3 / 38.4 / 16.3
   * - 007
     -
     - routing
     - −0.4
     - −0.4
     - +2.9
     - 167
     - 0
     - 22,062
     - 44.4 / 36.4 / 19.2
   * - 007
     -
     - sign-off timing on the final DEF
     - +5.8
     - 0
     - +6.0
     -
     - 0
     - 21,913
     - 44.4 / 36.4 / 19.2

   * - 008
     - registered east port, 87,614 cells
     - synthesis
     - −108.2
     - −38,913
     -
     -
     -
     - 20,960
     - 52 / 48 / 0
   * - 008
     -
     - final
     - +5.4
     - 0
     - +6.3
     - 143
     - 0
     - n/r
     - 48.8 / 35.6 / 15.6
   * - 008
     -
     - whole sign-off run
     - +11.7
     - 0
     - +6.0
     -
     - 0
     - 13,430 cells
     - 48.8 / 35.6 / 15.6
   * - 009
     - Vt recovery ECO on run 008
     - sign-off timing
     - +11.1
     - 0
     - +5.8
     -
     -
     - n/r
     - 75.1 / 16.9 / 8.0

   * - 010
     - scan_en repair, 7-row grid via stacks
     - final
     - +6.4
     - 0
     - +7.3
     - n/r
     - 0
     - n/r
     - n/r / n/r / 14.3

   * - 011
     - frozen RTL, fixed outline, 87,595 cells
     - final
     - +6.4
     - 0
     - +7.3
     - 58
     - 0
     - n/r
     - 52.2 / 33.5 / 14.3
   * - 011
     -
     - whole sign-off run
     - +12.6
     - 0
     - +6.8
     -
     - 0
     - 13,564 cells
     - 52.2 / 33.5 / 14.3
   * - 012
     - Vt recovery ECO on run 011
     - whole sign-off run
     - +1.8
     - 0
     - +6.4
     -
     - 0
     - 13,564 cells
     - 76.4 / 16.3 / 7.2
   * - 013
     - release bars on runs 011 and 012
     - whole sign-off runs
     - +12.6, +1.8
     - 0
     - +6.8, +6.4
     -
     - 0
     - 13,564 cells
     - as runs 011, 012
   * - 014
     - banks of one parity in each channel
     - final
     - +7.0
     - 0
     - +6.3
     - 31
     - 0
     - n/r
     - 48.9 / 37.2 / 13.9
   * - 015
     - 0.216 um SRAM straps, 7 x 3 stacks
     - final
     - +10.4
     - 0
     - +5.6
     - 51
     - 0
     - n/r
     - n/r
   * - 016
     - flow and ECO timed as sign-off
     - ECO, sign-off timing
     - +9.3
     - 0
     - +6.8
     -
     -
     - n/r
     - 77.9 / 14.8 / 7.2
   * - 017
     - runs 014 to 016, hold margin 10 ps
     - final
     - +15.5
     - 0
     - +6.5
     - 38
     - 0
     - n/r
     - 50.0 / 38.3 / 11.6
   * - 017
     -
     - whole sign-off run
     - +15.5
     - 0
     - +6.7
     -
     - 0
     - 13,482 cells
     - 50.0 / 38.3 / 11.6
   * - 017
     - Vt recovery ECO, registers kept
     - whole sign-off run
     - +9.6
     - 0
     - +6.7
     -
     - 0
     - 13,482 cells
     - 77.0 / 16.9 / 6.2
   * - 018
     - release 1.0, ``make signoff``
     - whole sign-off runs
     - +15.5, +9.6
     - 0
     - +6.7, +6.7
     -
     - 0
     - 13,482 cells
     - as run 017
   * - 019
     - five DRC drawings of the release 1.0 layout
     - DRC only
     -
     -
     -
     -
     - 0
     -
     -
   * - 020
     - SRAM clock gates, 86,519 cells
     - final
     - +13.7
     - 0
     - +8.9
     - 19
     - 0
     - n/r
     - 50.5 / 35.7 / 13.8
   * - 020
     - pins moved by the pin placer
     - whole sign-off runs
     - +13.6, +8.8
     - 0
     - +8.8, +8.3
     -
     - 0
     - 13,588 cells
     - 50.5 / 35.7 / 13.8, 76.2 / 16.3 / 7.5
   * - 021
     - release 1.0 pins, SLVT gates
     - final
     - +13.3
     - 0
     - +8.3
     - 17
     - 0
     - n/r
     - 48.5 / 37.6 / 13.9
   * - 021
     -
     - whole sign-off runs
     - +13.3, +9.9
     - 0
     - +8.3, +8.3
     -
     - 0
     - 13,518 cells
     - 48.5 / 37.6 / 13.9, 76.0 / 16.4 / 7.6
   * - 022
     - release 1.1, ``make signoff``
     - whole sign-off runs
     - +13.3, +9.9
     - 0
     - +8.3, +8.3
     - 17
     - 0
     - 13,518 cells
     - as run 021
   * - 023
     - release 1.2, ReLU ECO on run 022's Vt recovery ECO, patched RTL 87,076 cells
     - whole sign-off run (``dds-relu``)
     - +8.2
     - 0
     - +8.3
     - 17
     - 0
     - 13,529 cells
     - 75.9 / 16.5 / 7.6%
   * - 024
     - release 1.2, ``make signoff``
     - whole sign-off runs of the three configurations
     - +13.3, +9.9, +8.2
     - 0
     - +8.3, +8.3, +8.3
     - 17
     - 0
     - 13,518 / 13,529 cells
     - as runs 021 and 023
   * - 025
     - ReLU ECO of run 023, DRC of its changed region
     - 17 DRC drawings; own check on 5 windows
     - +8.2
     - 0
     - +8.3
     - 17
     - 0
     - as run 023
     - as run 023
   * - 027
     - release 1.3 layout B, ReLU in the RTL, 86,252 cells, 1,450 spares
     - final
     - +7.6
     - 0
     - +8.7
     - 20
     - 0
     - 22,828
     - 48.5 / 35.7 / 15.9, 77.9 / 14.0 / 8.1 after the ECO
   * - 028
     - release 1.3, whole runs with ``--record``
     - whole sign-off runs
     - +4.9, +4.9
     - 0
     - +9.2, +9.2
     - 20
     - 0
     - 13,816 cells
     - as run 027
   * - 029
     - layout B, second pass, not released (branch ``layout-b-second``)
     - final
     - +10.7
     - 0
     - +10.4
     - 0 to 17
     - 0
     - n/r
     - n/r
   * - 030
     - release 1.3, ``make signoff`` at the release bars
     - whole sign-off runs
     - +4.9, +4.9
     - 0
     - +9.2, +9.2
     - 20
     - 0
     - 13,816 cells
     - as run 027
   * - 031
     - release 1.3: port setup swap of one buffer, trial mapping mended, ``make signoff``
     - whole sign-off runs
     - +10.6, +7.8
     - 0
     - +9.2, +9.2
     - 20
     - 0
     - 13,816 cells
     - as run 027, one buffer RVT to LVT
   * - 032
     - release 1.3.1: AXI4-Lite reset repair in the RTL and on four spares in metal, ``make signoff``
     - whole sign-off runs
     - +10.6, +7.8
     - 0
     - +8.9, +8.9
     - 20
     - 0
     - 13,816 cells
     - as run 031

WNS and TNS are setup at SS in functional mode, and hold is the worst hold slack at FF. Before the clock tree they use ideal clocks, and the synthesis figure is an estimate that synthesis makes before any repair. The flow's stage reports estimate wires until routing and extract them from routing on. Overflow is the global router's overflow in tracks, and DRC the detailed router's violations, or at sign-off the routing rule check. Area is the instance area with the SRAMs (8,859 um²) as the flow reports it, and at sign-off the cell and SRAM area of the final DEF. n/r means not recorded, and no run has repeated it. An empty cell has no figure at that stage.

Each run that decided something has a record under its number:

- Run 001: first synthesis
- Run 002: bank pin DRC
- Run 003: SRAM clock pins and clock balance
- Run 004: SLVT budget
- Run 005: power grid
- Run 006: port buffers
- Run 008: registered east port and the first whole sign-off run
- Run 009: Vt recovery ECO
- Run 010: scan_en to the clock gates and shorter via stacks in the grid
- Run 011: frozen RTL and the first whole sign-off pass
- Run 012: Vt recovery ECO on the frozen layout
- Run 013: release bars on the frozen layout and its ECO
- Run 014: bank order and the global-route overflow over the bank rows
- Run 015: wider SRAM straps in the power grid
- Run 016: flow and sign-off timing correlation
- Run 017: closing layout and its Vt recovery ECO
- Run 018: release 1.0
- Run 019: DRC beyond the drawn windows
- Run 020: SRAM clock gates, first gated layout
- Run 021: release 1.1 closing layout and its Vt recovery ECO
- Run 022: release 1.1
- Run 023: ReLU ECO
- Run 024: release 1.2
- Run 025: DRC of the ReLU ECO's changed region, and its setup loss
- Run 026: trial mapping of release 1.4 onto B's spare cells
- Run 027: release 1.3 layout B, with spare cells
- Run 028: release 1.3 sign-off runs and DRC of B
- Run 029: layout B, a second pass that was not released
- Run 030: release 1.3 at the release bars, and DRC of B
- Run 031: release 1.3 closing, the setup reserve and the trial mapping
- Run 032: release 1.3.1, the AXI4-Lite reset repair

Run 007
-------

Run 007 meets setup and hold at sign-off, at SS, TT and FF in both modes, with +5.8 ps of setup slack (``out_ready`` to ``out_fifo.out_data[10]``) and +6.0 ps of hold slack at FF. The flow's report after routing, with the flow's extraction, still shows −0.4 ps on ``g_interp[0].interp.out_value[15]``. The floorplan check measures 63.4% utilization at the floorplan. The global router ended with an overflow of 167 tracks, 165 of them on M6, and the detailed router cleared every violation.

===================== ========
Stage                 Time (s)
===================== ========
synthesis             15
floorplan             6
power grid            2
placement             41
clock tree            20
routing               92
final                 24
===================== ========

Not run on run 007: static IR drop at the typical corner, power, DRC and LVS of the GDS, gate-level simulation of the routed netlist, and the whole sign-off run. The sign-off runs in ``build/signoff/`` found 26 nets of the routed layout with no or partial parasitics, eleven of them ``scan_out`` bits.
