Run 002: bank pin DRC
=====================

The first detailed route ended with 1,723 router violations, nearly all along the pin edges of two banks. The banks' pins are M4 shapes on one 33.6 um edge. Where an M5 track crossed a pin, the router dropped a via at the pin's outer edge, and the vias crowded M4 along the whole edge into spacing faults.

Fix
---

The macro placement now steps each macro east by the site width (0.054 um) until the centre of its pin edge lies midway between two M5 tracks, 0.036 um into the 0.048 um pitch. Every pin then leaves on M4. That left 18 violations, between banks of neighbouring pairs that stand back to back. The bank width of 8.36 um is off the site grid, so two nearly abutting banks left slivers narrower than the M1 to M3 spacing between their obstructions. A gap of 0.2 um between back-to-back banks cleared them.

============================================== ================= =========
Run                                            Change            Violations
============================================== ================= =========
002, first route                               none              1,723
002, second route                              pins between M5   18
                                               tracks
002, third route                               0.2 um bank gap   0
007, later RTL                                 same placement    0
============================================== ================= =========

Report lines of run 007
-----------------------

The placement of one back-to-back pair, from ``build/logs/floorplan.log``. The gap is 0.442 um once the second bank's x is put on the site grid and its pins between tracks::

    macros: bank_array.g_bank\[1\].bank.sram         R0    93.960   98.160
    macros: bank_array.g_bank\[2\].bank.sram         MY   102.762   98.160

The floorplan check on the placed design, and the routing rules of the sign-off layout checks on the final DEF (``build/signoff/layout_checks/report.json``)::

    check_floorplan: pass: north bank pairs face channels of 14 um or more (17.40, 17.40, 17.40, 17.40)
    rules | 0 violations

Not checked
-----------

The router reports of run 002 are no longer in ``build/``. DRC of the GDS has not been run, so the router's count is the only DRC figure so far.
