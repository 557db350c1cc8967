Run 014: global-route overflow over the bank rows
=================================================

Run 014 takes the netlist, outline, pins and settings of run 011 and changes which bank stands at each place of the two bank rows. Global routing ends with 31 tracks of overflow against 58, the detailed router leaves no violation, and the flow's final report gives +7.0 ps setup and +6.3 ps hold with a TNS of 0. The overflow is not closed. Three tries were made, and this record keeps the second.

Cause
-----

Over a bank, M1 to M4 are the macro's obstruction and M8 and M9 carry no signal, so a net that crosses a bank row east-west has M6 alone. The global router gives an M6 gcell edge there 6 tracks (8 tracks in a 0.57 um gcell, less the 25% reserve). In run 011 every edge over capacity is horizontal, and 52 of the 58 tracks lie on edges over banks.

The global-route guides of run 011 show 227 to 297 nets on M6 across the middle of each of the twelve inner banks. About half of them (117 to 139 a bank) go to bank input pins, and nearly all of these carry write data. A beat writes its even pixel into the even banks and its odd pixel into the odd banks, so each bit is one net to the four banks of a parity in a row, with its pins at the same height in every bank. With the banks in index order from west to east, each of these nets reaches all four channels of a row and crosses six banks. Most of the other crossings are read data registered in another channel than their bank's (banks 6 and 7 into channel 1), buffer chains from the parameter ingest's input register on the west to the parameter memory in the north-east corner, and interpolator, MAC and requantizer cells that placement spread into the channels.

The power grid takes part of the capacity. The macro grid's M5 straps (every 2.16 um) reach the M8 straps (every 5.4 um) through via stacks whose M6 pads are 0.52 um tall, so over each bank one row of pads in every 5.4 um closes about 9 of the 84 M6 tracks. The gcell edges in these rows have 1 to 4 tracks instead of 6, and 31 of the 58 tracks of run 011 lie on them (18 of the 31 in this run).

Change
------

``flow/macros.tcl`` places the banks in the order 1 3 5 7 0 2 4 6 in the north row and 9 11 13 15 8 10 12 14 in the south row, mirrored and plain in turn, so that each channel faces two banks of one parity. A write-data net then reaches two neighbouring channels and crosses only the two back-to-back banks between them. The places, orientations and channels of the banks, the outline and the pin spans are those of run 011. The pin placer set 290 of the 473 pins at other places within their spans, and the floorplan and final checks find every port on its edge.

Tries
-----

===== ====================================== ================= ============ ========== ================
Try   Change                                 Overflow (tracks, Global wire  Router     Setup / hold
                                             edges)            (um)         violations (ps)
===== ====================================== ================= ============ ========== ================
011   none                                   58, 57            823,156      0          +6.4 / +7.3
1     placement blockage over each channel   96, 79            853,343      not routed +11.5 / +3.8 (a)
2     banks of one parity in each channel    31, 30            795,919      0          +7.0 / +6.3
3     try 2 and blockage over channel middle 17, 17            821,205      18         not reported
===== ====================================== ================= ============ ========== ================

(a) After the clock tree, since try 1 stopped at global routing. The other figures are from the final report, slow corner for setup and fast for hold.

Try 1 put a hard placement blockage over each channel, between its end caps, before global placement (the bank order of run 011). Placement then filled the remaining rows to 65.4% against 54.5%. The tie cells of the banks' write-mask pins, the banks' clock buffers and the read-data registers could no longer stand beside their pins, and their nets crossed the neighbouring banks instead. Overflow rose to 96 tracks, 31 of them at the east end of the north row, where the tie cells of banks 6 and 7 had gone.

Try 3 added to try 2 a blockage over the middle of each channel, leaving 3.24 um along each pin edge for the banks' own cells. The channels then held 406 to 722 cells, mostly read-data registers, buffers and tie cells, against 903 to 2,619 in try 2, and overflow fell to 17 tracks, one on each edge. The detailed router left 18 violations after its last round, all on M4 at six bank pins, where the wire into a pin runs on into the bank's M4 supply pin 0.048 um inside the edge::

    violation type: Short
        srcs: net:VSS net:net3965
        bbox = (95.3040, 110.3520) - (95.3400, 110.3760) on Layer M4

The final report then stopped, because extraction keeps no parasitics where nets touch (RCX-0577). The registers packed along the pin edges probably leave the pins less room to leave on M4, but this was not examined. Try 3 is not kept.

Global routing
--------------

Run 011 (from its record)::

    congestion_map: 57 gcell edges over capacity, 58 tracks (58 horizontal, 0 vertical)
      124.7 |  m  m  .  m  m  .  m  .  m  m  .  m  m  .  m  m  .  .  .  .  .  m  m  m
      113.4 |  m  m  .  m  m  .  m  .  4  2  .  1  1  .  m  1  .  .  .  .  .  m  m  m
      102.1 |  m  m  .  m  m  .  m  .  2  2  .  3  5  .  1 10  .  .  .  .  .  m  m  m
       90.7 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  1  .  .  .  1  .  m  m  m
       79.4 |  m  m  .  m  m  .  .  .  .  .  1  .  .  .  .  1  .  .  .  .  .  .  .  .
       68.0 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       56.7 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       45.4 |  m  m  .  m  m  .  .  .  .  1  2  .  .  .  .  .  .  .  .  .  .  .  .  .
       34.0 |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       22.7 |  .  .  .  .  .  .  m  .  1  m  .  m  m  .  m  m  .  .  .  .  .  .  .  .
       11.3 |  .  .  .  .  .  .  4  .  6  m  .  2  5  .  m  m  .  .  .  .  .  .  .  .
        0.0 |  .  .  .  .  .  .  m  .  1  m  .  m  m  .  m  m  .  .  .  .  .  .  .  .

Run 014 (``make congestion-map``)::

    congestion_map: 30 gcell edges over capacity, 31 tracks (31 horizontal, 0 vertical)
      124.7 |  m  m  .  m  m  .  m  .  m  m  .  m  m  .  m  m  .  .  .  .  .  m  m  m
      113.4 |  m  m  .  m  m  .  m  .  1  3  .  m  m  .  m  4  .  .  .  .  .  m  m  m
      102.1 |  m  m  .  m  m  .  m  .  2  3  .  1  m  .  2  4  .  .  .  .  .  m  m  m
       90.7 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  m  m  m
       79.4 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       68.0 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       56.7 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       45.4 |  m  m  .  m  m  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       34.0 |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       22.7 |  .  .  .  .  .  .  m  .  m  m  .  m  2  .  m  m  .  .  .  .  .  .  .  .
       11.3 |  .  .  .  .  .  .  m  .  1  3  .  m  3  .  m  m  .  .  .  .  .  .  .  .
        0.0 |  .  .  .  .  .  .  m  .  m  1  .  m  1  .  m  m  .  .  .  .  .  .  .  .

Every remaining edge lies over a bank, and the street is clear. 24 of the 31 tracks lie over the two back-to-back pairs that a write-data net still crosses (x = 95 to 112 um and 164 to 181 um).

Flow
----

================ ======== ======== ========= ======= ======================
Stage            WNS (ps) TNS (ps) Hold (ps) Cells   RVT / LVT / SLVT (%)
================ ======== ======== ========= ======= ======================
floorplan                                    88,406  55.7 / 44.3 / 0
placement        +18.0    0        -2.5      92,818  49.6 / 38.1 / 12.3
clock tree       +11.6    0        +6.0      95,966  48.1 / 37.8 / 14.1
routing          +7.0     0        +6.3      97,504  48.9 / 37.2 / 13.9
final            +7.0     0        +6.3      97,504  48.9 / 37.2 / 13.9
================ ======== ======== ========= ======= ======================

The detailed router wrote 617,843 um of wire and 915,274 vias (run 011: 639,397 um and 933,460). Clock insertion at SS in the flow: `clk` 338 to 401 ps over 12,310 registers (mean 349.5), `axi_clk` 368 to 370 ps over 134 (mean 369.6). The two means are 20.1 ps apart against 10.9 ps in run 011. ``make floorplan-check``, ``make final-check`` and ``make flow-gate`` pass.

Not checked
-----------

The flow ran with 4 threads (``NUM_CORES=4``), and a run with the default 8 has not been made. No sign-off run has been made on this layout, so its slack, IR drop, DRC and LVS are those of the flow alone, and the port-register arrivals in the Daydream-DDS integration notes still give run 011's. The Vt recovery ECO, equivalence check and scan simulation have not been run on it. The ECO results in the build folder belong to run 011's layout.
