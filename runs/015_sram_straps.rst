Run 015: wider SRAM straps in the power grid
============================================

Run 015 takes the frozen RTL through the flow of run 011 with one change to the power grid, and was judged by the sign-off command's ir, grid, routing and drc checks alone.

Cause and fix
-------------

In run 011 the static drop peaked at the banks, with 12.4 mV on VDD at bank 14 and 12.9 mV on VSS at bank 4 against the limit of 14 mV. A bank draws about 11.5 mA, and it reaches the mesh only through the M5 straps of the macro grid, each 0.12 um wide and joined to M8 by stacks of seven single cuts. The six east banks of the back-to-back pairs (2, 4, 6, 10, 12 and 14) had three pairs of straps, not four, because pdngen dropped the pair that came within spacing of the neighbouring bank's halo, so those six were the worst on both nets::

    drop/VDD  1.7751 % (at most 2), 12.4 mV at bank_array.g_bank[14].bank.sram (177.358, 19.104)
    drop/VSS  1.8413 % (at most 2), 12.9 mV at bank_array.g_bank[4].bank.sram (142.798, 116.88)

The straps over the SRAMs are now 0.216 um wide, which takes three columns of cuts in each stack (7 x 3), at a pitch of 2.136 um and an offset of 0.828 um. These values keep all four pairs of every bank clear of the neighbour's halo. No strap was added on M6, M7, M8 or M9, and the stacks still stop at seven rows. Their M6 pads lie under the M8 straps as before, so they take no M6 track that crosses a bank row.

Results
-------

============================================= ======================== ========================
Figure                                        Run 011                  Run 015
============================================= ======================== ========================
Worst drop, VDD (typical, workload)           1.78% (12.4 mV)          1.04% (7.3 mV)
Worst drop, VSS                               1.84% (12.9 mV)          1.34% (9.4 mV)
Worst drop at a bank, VDD / VSS               12.4 / 12.9 mV           5.5 / 5.5 mV
Worst drop in the cell rows, VDD / VSS        7.1 / 8.6 mV             7.3 / 9.4 mV
Power in the analysis                         219 mW                   218 mW
Setup and hold slack, flow's final report     +6.4 / +7.3 ps           +10.4 / +5.6 ps
Cells at the final stage                      98,173                   97,518
Global-route overflow, tracks (on M6)            58 (56)                  51 (48)
Router capacity, M5 / M6 / M7                 852,797 / 634,469 /      829,054 / 632,511 /
                                              671,604                  667,397
Signal wire length (M5 / M6 / M7, um)         104,444 / 114,449 /      105,293 / 112,333 /
                                              51,975                   51,213
Router violations, opens, shorts              0                        0
============================================= ======================== ========================

The worst places of run 015 are now standard-cell rows at the corners of the bank rows, beside the SRAM clock buffers::

    drop/VDD  1.0434 % (at most 2), 7.3 mV at clkbuf_sram_bank_array_g_bank_15_bank_sram (197.424, 33.75)
    drop/VSS  1.339 % (at most 2), 9.37 mV at g_interp[1].interp._12930_ (79.623, 34.02)

The same rows held 7.1 mV (VDD, at x = 197.3 um) and 8.6 mV (VSS, at x = 94.1 um) in run 011, hidden behind the banks. There a row ends at a bank's halo, up to 5 um from the nearest core M5 strap, so its followpins carry the current of the buffers alone. The worst bank is now bank 15 on VDD and bank 9 on VSS, both at 5.5 mV.

The global router counts 2.8% less M5 capacity, 0.6% less on M7 and 0.3% less on M6, all of it over the SRAMs, because the core grid did not change. On M6 the loss is in the wider stack pads. Over a bank these pads stand at the same heights as before and about 2 um apart, so a wire could not cross a bank on those tracks in run 011 either. Overflow on M6 fell from 56 to 48 tracks, 51 in all, and the congestion map still puts most of it in the bands of the two bank rows. The placement changed with the router's new capacity over the macros, so the clock trees differ: the flow's mean insertion at SS is 328.3 ps for `clk` (345.4 in run 011) and 366.3 ps for `axi_clk` (356.3).

DRC
---

The deck ran on 79 of the die's 392 windows, at least seven of them partly over banks with the new straps and stacks, and left no marker in a judged rule::

    PASS  drc          3 of 3 items passed, 762 s
            note: the deck ran on 79 of the die's 392 windows; --seed draws others
            note: 49805 markers lie in 12 rules that stock blocks break too, and are not judged

The windows are those of run 011 (77 of the 79 lie at the same places, by the extent of their V3), which had 49,442 such markers in 14 rules. The rules that the stacks touch counted more markers, because the stacks have three times the cuts (V5.M6.AUX.2 13,317 against 12,536, V6.M7.AUX.2 2,089 against 1,674, V7.M8.AUX.2 6,104 against 5,256), and V4.M5.AUX.2 went from 1,493 to none, because the V4 cuts under the wider straps now span the strap. The other 313 windows were not checked.

The flow gate, the final check, the floorplan check and the equivalence check of the final netlist against synthesis passed on run 015.

Not checked
-----------

The whole sign-off run was not made on run 015, so slack, clocks, electrical, LVS, power and the goals are open, and the sign-off timing has not confirmed the flow's slack. The clock insertions above moved by 17 ps and 10 ps, so the arrivals in the Daydream-DDS integration notes and the port-register skew must be checked again. The Vt recovery ECO (run 012) was not redone on this layout. Current density in the new stacks was not checked, because sign-off does not judge it and the kit gives no limit. The drop at the row corners beside the banks was left as it is.
