Run 005: power grid
===================

The flow analyses the static drop of the power grid at its final stage, at SS with its default activity. On the first grid that analysis gave a drop of 16%. The change that cured it was to the M5 straps, which carry the current of the rows from the M1 and M2 followpins up to the mesh, so that is where the first grid lost its voltage.

Fix
---

M5 straps 0.216 um wide now run north-south in VDD and VSS pairs at 5.4 um pitch, and reach M8 through M6 and M7 with stacked cuts at the pitches that the rule deck asks for. M6 straps of 0.288 um at 10.8 um join them, and the mesh on M8 and M9 is 1.6 um wide at 10.8 um pitch. M5 keeps about nine tenths of its tracks for signals. The flow also gives M8 and M9 the resistance of the extraction rules' sheet figures before the analysis, because the kit's settings leave both at zero.

================================ ============== ==============================
Figure (flow analysis, SS)       First grid     Run 007
================================ ============== ==============================
M5 straps                        n/r            0.216 um at 5.4 um pitch
worst drop                       16%            32.1 mV VDD (5.1%),
                                                29.4 mV VSS (4.7%)
average drop                     n/r            3.4 mV VDD, 3.1 mV VSS
power in the analysis            n/r            363 mW
================================ ============== ==============================

n/r means not recorded. The figures of run 007 are the IR reports of VDD and VSS in ``build/logs/final.log``.

Not checked
-----------

The specification limits the drop to 2% on each rail at the typical corner, with the workload's activity and the SRAM powers that it gives. Sign-off makes that analysis, and it has not been run on run 007, so the limit is unchecked. The flow's figure is at SS with 363 mW of default activity and is not that figure. At 5.1% on VDD it is still well above 2%, so the typical-corner result is open and may call for a denser grid. The layout of the first grid was not kept, and where the worst drop of run 007 lies was not reported.
