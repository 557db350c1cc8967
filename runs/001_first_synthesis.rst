Run 001: first synthesis
========================

The first synthesis of the full RTL at S = 2 gave 78,144 cells and the 19 SRAMs, against the 85,000 cells planned for the block. The MAC lanes, the requantizer and the two interpolators hold two thirds of the cells.

=============== ====== =====
Unit            Cells  Share
=============== ====== =====
mac             19,966 25.6%
requant         18,512 23.7%
interp (two)    13,475 17.2%
seq              6,382  8.2%
xbar             5,766  7.4%
window           5,638  7.2%
prm_ingest       2,094  2.7%
bank_array       1,930  2.5%
coord (two)      1,318  1.7%
out_fifo           913  1.2%
act_writer         647  0.8%
top level          639  0.8%
slave              426  0.5%
job                425  0.5%
resets              13  0.0%
Total           78,144  100%
=============== ====== =====

Choice of S
-----------

S sets the number of interpolator and MAC lanes and the crossbar's corner slots. Scaled from this run, one more lane costs about 6,700 cells of interpolator, 10,000 of MAC lane, 2,900 of crossbar and 700 of coordinate unit, 20,300 in all. That is about a third more datapath, counting the requantizer, which is shared.

===== ================= ===================
S     Cells             Against 85,000
===== ================= ===================
1     about 58,000      27,000 below
2     78,144 (this run) 6,900 below
3     about 98,400      13,400 above
===== ================= ===================

S = 2 is nearest the plan and stays. The window's arbiter also grows with S, so the estimate for S = 3 is a lower bound.

Later RTL
---------

The later RTL synthesizes to 90,116 cells in run 007, 6% above the plan, with S still at 2. Most of the growth is in the MAC lanes and interpolators. The unit report of run 007 (``build/reports/synth_units.rpt``) shows::

    Unit                                        Cells   Share  Macros
    mac                                         29992   33.3%       0
    requant                                     17270   19.2%       0
    g_interp[*]                                 16024   17.8%       0
    seq                                          6680    7.4%       0
    ...
    Total                                       90116  100.0%      19

Not checked
-----------

S = 1 and S = 3 were not synthesized, so their counts are scaled estimates. The unit report of this run is no longer in ``build/``, and its slack and area were not recorded. The outline was not sized from this run. The floorplan step sizes the outline from the netlist that it is given, and the present outline comes from run 007.
