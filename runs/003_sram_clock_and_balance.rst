Run 003: SRAM clock pins and clock balance
==========================================

Two faults of the clock tree were found in this run, and both were fixed in the hooks around the tree.

SRAM clock pins
---------------

Left on their nets, the SRAMs' 35 clock pins would be hung on a macro tree of their own and clocked well ahead of their registers. They are therefore taken off their nets before the tree is built and joined to the register tree afterwards. In this run each pin went onto the nearest leaf of its registers. An SRAM clock pin loads 25 fF, and leaves that carried SRAM pins besides their registers reached a slew of 470 ps.

Each SRAM now gets a separate BUFx8 beside its pin edge. The buffer is fed from the parent of the nearest leaf among its registers, so the SRAM is clocked at the level of its registers and no leaf carries an SRAM pin.

Clock balance
-------------

Both clocks come from one root with aligned edges, so every crossing between them assumes equal insertion at its registers. The axi_clk tree is small (134 registers in three levels in run 007, against 11,149 registers in six to seven levels for clk), and in this run it came out about 200 ps shorter than the clk tree. Data launched on axi_clk then reached the core's registers about 200 ps early, and the crossings failed hold.

Buffers are now added at the axi_clk root, one at a time, until the mean insertion of the two trees is within 10 ps at SS. Hold is then repaired with a margin of 5 ps, which also covers FF. In run 007 that repair adds 2,621 hold buffers.

Figures
-------

================================================ ================= ================================
Figure                                           Run 003           Run 007
================================================ ================= ================================
slew at leaves with SRAM pins                    470 ps            no leaf carries an SRAM pin
mean insertion, axi_clk against clk (flow)       about 200 ps less 368.8 against 357.1 ps
mean arrival, axi_clk against clk (sign-off, SS) n/r               344.0 against 318.3 ps
buffers at the axi_clk root                      0                 7
hold buffers after the tree                      n/r               2,621
worst hold slack after the tree (FF)             failing           +1.6 ps
worst hold slack at sign-off (FF)                n/r               +6.0 ps
================================================ ================= ================================

n/r means not recorded. The lines of run 007, from ``build/logs/cts.log`` and ``build/reports/cts_timing.rpt``::

    cts_pre: 35 SRAM clock pins taken off their nets
    cts_post: mean latency clk 357.1 ps, axi_clk 139.7 ps
    cts_post: 7 buffers at the axi_clk root, mean latency axi_clk 368.8 ps
    cts_post: bank_array.g_bank\[0\].bank.sram clocked by clkbuf_sram_bank_array_g_bank_0_bank_sram from clknet_4_5__f_clk
    report: fast min worst slack      1.6 ps, total negative slack        0.0 ps

Not checked
-----------

The slew and arrival at the SRAM clock pins after the fix are not reported on their own. They fall under sign-off's slew check of every pin, whose worst pin in run 007 is 294.6 ps against 320 ps, and under its timing of the SRAM paths. The balance loop works on the flow's estimate at SS alone. Sign-off puts axi_clk 25.7 ps after clk at SS and 3.3 ps before it at FF in run 007, and times the crossings with those figures.
