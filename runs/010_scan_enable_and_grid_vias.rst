Run 010: scan_en to the clock gates and shorter via stacks in the grid
======================================================================

Run 010 takes the RTL of run 008 through the flow again with two fixes that the whole sign-off run of run 008 called for. It was judged by the sign-off command's electrical and DRC checks alone.

Cause and fix
-------------

The functional SDC holds `scan_en` low by case analysis, so repair saw no slew on that net. Repair after placement and after the clock tree removed some of its buffers (618 at the clock tree alone), and the tree builder moved clock gates away from the inverters that drove their SE pins: ``prm_ingest.g_param_gate[3]`` went from (77.8, 44.0) to (196.5, 73.2), about 150 um from its driver. Sign-off found 34 SE pins over the 320 ps limit at SS. The flow now lifts the case analysis, repairs `scan_en` with 20% slew and capacitance margins, restores the case and keeps the tree, once after placement and once after the clock tree.

The M5 to M8 via stacks of the power grid were as tall as the 1.6 um M8 strap, so their M6 pads were 1.536 um tall against the 0.64 um maximum width of M6. On the 0.12 um SRAM straps the V7 array also had one row more than V6, and its last cut stood outside the M7 enclosure. Both connections now take seven rows of cuts, which gives 0.522 um M6 pads.

Results
-------

============================================= ================== ==================
Figure                                        Run 008            Run 010
============================================= ================== ==================
SE pins over the slew limit at SS             34                 0
Worst slew at SS                              422 ps             263 ps
M6.W.2 markers                                317                0
V7.M7.EN.1 markers                            10                 0
Setup and hold slack, flow's final report     +5.4 / +6.3 ps     +6.4 / +7.3 ps
Detailed router violations                    0                  0
SLVT at the final stage                       15.6%              14.3%
============================================= ================== ==================

The DRC deck ran on 79 of the die's 392 windows in both runs, and every via stack changed the same way. The flow gate, the final check, the floorplan check and the Vt mix passed on run 010. A first attempt with M7 straps joined to M6 and M8 put M6 straps over the SRAMs' pin edges, left seven router violations with a short at bank 13 and was dropped. Not run on run 010: the whole sign-off run, the grid and IR drop checks (the stacks now have 7 rows of cuts in place of 20 or 21), and the Vt recovery ECO.
