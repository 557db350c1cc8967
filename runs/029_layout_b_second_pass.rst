Run 029: layout B, a second pass that was not released
======================================================

Run 029 tried to close the three bars that run 027 left open on layout B: global routing without overflow, the specification's 5 ps setup reserve at sign-off, and a trial mapping of release 1.4 that passes. Its flow changes stand on branch ``layout-b-second`` (commit 8d6aa12), not on main, because no layout of the run passed every own check: the last ones put an SRAM clock pin 25.7 ps before its driver registers on the final report, against the 25 ps that the specification allows (the final check fails). Main keeps run 027's layout, which release 1.3 signs off (run 030). One change of this run is on main, the trial mapping's choice of spares (commit a46cceb). About twenty layouts were built in four working copies, each from placement or the clock tree to the Vt recovery ECO in 10 to 15 minutes on eight threads, and judged at global route and on the final report; one of them was also timed by sign-off (``--only timing``). The layouts of this run were not kept.

Global-route overflow
---------------------

The nets on the gcell edges over capacity were traced to their pins on the route's DEF. Three causes stood there.

- Write buses over the banks. Placement buffers each write-data and write-address bit into trees whose nets join pins in two or three bank channels, such as one net from a repeater 20 um west of the banks to ``wdata_in[34]`` of banks 9, 11, 13, 15 and 1. A bit's pins stand at the same height in every bank of a row, so the router joined them in a straight line across the banks on M6, the only horizontal layer open over them, and those nets filled M6 at the pin edges: 38 of the 51 bank nets on the edges over capacity. A placement hook moved each such net's pins, channel by channel, onto a buffer at the mouth of their channel (180 nets, 576 BUFx4 under dont_touch, 1,128 pins), so that the nets joined the mouths along the street. With the 71 buffers of a mouth at one point, the buses ran in one or two gcell rows and overflowed there; in a block of eight rows 2 um into the street, they did not.
- Logic deep in the channels. The placer had spread logic of the MAC lanes, the interpolators and the activation writer into the channels' far ends, and their nets joined cells in the next channel straight across the banks. A soft placement blockage over the part of each channel deeper than its read-data region kept global placement out, while detailed placement still put the tie cells and hold buffers of the pins there.
- The crossbar in the street, as run 027 found. Routability-driven placement aimed at 75% of capacity in place of 100%, with a steeper swelling (coefficient 3 in place of 2), and run on to a density overflow of 7% in place of 10%, spread it along the street.

What remained lay in the street's rows where the grid's stacks from the M8 straps down to the M5 straps take M6 tracks (y = 39.96, 83.16 and 93.96 um, every 10.8 um from 7.56 um). The grid is kept as planned. Tracks over capacity after the first global route and after the repairs, one change at a time:

=============================================================================== ================
Layout                                                                          Tracks over
=============================================================================== ================
B, run 027                                                                      24 / 20
routability aimed at 90%                                                        16 / 13
routability at 85%, swelling 3, overflow 7%                                     24 / 18 (street clear)
the same, with the write buses buffered at the mouths                           11 / 3
the same, with the soft blockages deeper in the channels                        1 / 0
then the setup margin of 9 ps and a wider spare mix                             17 / 7
routability at 80%                                                              4 / 2
routability at 80%, placement density 0.62 in place of 0.70                     3 (dropped)
routability at 75%, mouth buffers 4 um into the street at one point             0 / 0
the hold margin of 12 ps, the port registers moved, buffers 2 um out            2 / 1
the same, with the mouth buffers in a block of eight rows                       3 / 2
routability at 70%                                                              3 / 1
=============================================================================== ================

After the soft blockages, every change moved the overflow between 0 and 17 tracks with the placement, at the grid's stack rows or, with the buses in one gcell row, at the channel mouths. The one layout that reached 0 / 0 lost it with the next change of the clock tree step. Every edge over capacity had free tracks, and the detailed router left no violation on any layout of the run.

Setup and hold margins
----------------------

Sign-off's worst setup on B is +4.9 ps, on a scan input with six hold buffers, where the flow's final report reads +7.6 ps. With the repairs aimed at 9 ps in place of 6 (``SETUP_SLACK_MARGIN``), a layout of this run (routability at 85%, write buses buffered) read +10.0 ps on the final report after the Vt recovery, and ``signoff run signoff/dds_vt.toml --only timing`` put setup at SS at +9.9 ps and hold at FF at +8.6 ps, with all 36 slack items passing. A later layout ended at +5.7 ps of hold on the final report, under the flow gate's floor of 6 ps, so the hold margin went from 10 to 12 ps; the last layouts read +10.7 ps of setup and +10.4 ps of hold there.

Port registers and SRAM clocks
------------------------------

Every layout of this run put some ``clk`` port registers 35 to 74 ps from the port registers' mean arrival on the final report, against the specification's 30 ps: the 29 registers of ``prm_data`` and four scan chain ends. Timed before the SRAM clock gates are hung on the tree, on one layout, the port registers lay within 4.0 ps of their mean, so the gates' load on the nets that they join makes the spread. The tree step then moved each ``clk`` port register further than 10 ps from the mean onto the nearby leaf net whose registers lie nearest the mean (78 registers on the last layout), which left them within 15.9 ps on the final report. But the ``prm_data`` registers also write the offset buffers, whose clock gate had been hung against them before they moved, and the offset buffers' clock then ended 25.7 ps before their drivers at SS, over the 25 ps allowed. Three remedies failed:

- hanging every SRAM clock gate again after the move moved the loads on the tree once more, and left a port register 66 ps from the mean and hold at +2.3 ps;
- hanging again only the gates whose SRAMs a moved register drives chose the same nets;
- a BUFx2 ahead of such a gate's clock pin added 40 to 53 ps at SS, too much, and the leaf nets of the 40 leaf buffers nearest the gate held none later than the one that it had.

Moving the port registers before the gates are hung did nothing, since they lay within 4 ps then. The tree step has to settle the port registers and the SRAM clocks together, which this run did not reach.

Spares and the trial mapping
----------------------------

On B the trial mapping failed on distance: seven saturation cells of bytes 2, 6 and 7 lay 26 to 40 um from a load. The mapping took the spare nearest a cell's target, the mean of its inputs and loads with the loads counted three times, and for a byte whose registers lie 80 um from its bit 0 loads that target lay beyond 20 um of the loads. A cell now takes, among the spares of its flavour or faster within 20 um of each of its loads, the one nearest its target, and only where there is none the nearest spare to its target as before (commit a46cceb). The distance that the mapping checks, and the planned change, are as they were. On one layout of this run the mapping stopped where hold repair had put six cells between the snapshot of STRIDE2 and its job copy's multiplexer, one more than it traced back; it now traces sixteen.

On B's Vt recovery database, with the new choice, ``make trial-mapping`` ends with five cells beyond 20 um of a load, against seven::

    trial_mapping: FAIL: sat_2_low (spare_29_inv_0) lies 26.6 um from a load; it belongs in the fifo region (south-east)
    trial_mapping: FAIL: sat_2_u (spare_29_nor2_0) lies 26.0 um from a load; it belongs in the fifo region (south-east)
    trial_mapping: FAIL: sat_2_v (spare_29_nor2_1) lies 26.4 um from a load; it belongs in the fifo region (south-east)
    trial_mapping: FAIL: sat_6_q (spare_59_nand2_3) lies 26.0 um from a load; it belongs in the core region (east)
    trial_mapping: FAIL: sat_7_out (spare_62_aoi22_0) lies 34.1 um from a load; it belongs in the fifo region (east)
    trial_mapping: fast needs: core, 1 more NAND2 spares of LVT or faster within 20.0 um of their loads
    trial_mapping: fast needs: fifo, 1 more AOI22 spares of LVT or faster within 20.0 um of their loads
    trial_mapping: fast needs: fifo, 1 more INV spares of LVT or faster within 20.0 um of their loads
    trial_mapping: fast needs: fifo, 2 more NOR2 spares of LVT or faster within 20.0 um of their loads

Every new path keeps both reserves: through the saturation +56.5 ps at SS and +52.8 ps at FF, the port path of write-data bit 10 +6.0 ps of hold at FF. Both faults of the mapping, run by hand on damaged copies of B's DEF with the new choice, still fail as named: the east spares made RVT (``no unused AOI22 spare of LVT or faster left for sat_0_out``, with 400 cells changed) and the south-west spares removed (``read_bit_10 (spare_31_oai22_0) lies 46.2 um from a load; it belongs in the axil region``).

The layouts of this run also tried a wider mix: the result region with three groups a byte (24 in place of 16), each with six NAND2, three NOR2 and two AOI22 in place of four, two and one, and the FIFO region's groups with three INV, three NOR2 and two AOI22, 1,526 spares in 93 groups (the larger groups leave fewer grid points free). With it and the new choice the mapping ended with one cell beyond 20 um of a load on one layout (``sat_6_v``, 27.0 um) and three on the last (``sat_2_out``, ``sat_6_v`` and ``sat_7_out``, 24.5 to 31.1 um), every new path keeping both reserves, and its counts asked for two more AOI22 in the FIFO region and one more NOR2 in the result region. No layout with those added reached the mapping. The branch holds the mix of the last layout.

Not met or not run
------------------

- No layout of the run passed every own check, so none was signed off or released. The open bars of B stay open on main: overflow 24 / 20 tracks, setup +4.9 ps at sign-off, and the trial mapping's distance.
- The overflow that remained lay where the grid's stacks take M6 tracks in the street, and moved between 0 and 17 tracks with small changes. No layout kept 0 through a change of the clock tree step.
- The SRAM clock and port register limits were not met together.
