Run 013: release bars on the frozen layout and its ECO
======================================================

Run 013 applies the sign-off command's release bars (``--release``) to the build of runs 011 and 012, before any change of this closure round: the frozen layout with ``signoff/dds.toml`` and its Vt recovery ECO with ``signoff/dds_vt.toml``, each with its own output folder. The locked limits had gained a goal on the die area (37,035 to 37,036 um²) and were copied into the project first. The runs took about 20 and 30 minutes, the second one beside layout experiments.

Both end SIGNOFF PASS, with no failed item::

    PASS  goals        11 of 11 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS dds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       21 of 21 items passed
    PASS  goals        16 of 16 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS dds-vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of runs 011 and 012 (setup +12.6 and +1.8 ps at SS, hold +6.8 and +6.4 ps at FF, IR drop 1.84%). No project fault was listed yet, so ``faults`` had nothing to judge.

Notes
-----

Both runs print the same notes. Each is listed here with what it leaves unchecked and where it is taken up.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Note
     - What follows
   * - mutants
     - survivor 21: the reset value of the sequencer's free accumulator-slot count set to 6 instead of 4; survivor 107: a bank's read enable stuck at 1 (bank 7)
     - each needs a better test; neither is a fault of the design
   * - rtl
     - 1,939 of 40,262 compare points (interpolator outputs) rest on 20,000 random cycles, not on a proof
     - the project's equivalence job (``make equivalence``) proves the final netlist equal to the RTL, with ``scan_en`` at 0, and passes only on a complete proof
   * - equiv, rtl
     - compared only with ``scan_en`` at 0, and the 16 scan outputs not compared
     - the scan shift simulation covers the chains
   * - drc
     - the deck ran on 79 of the die's 392 windows, and 49,442 markers in 14 rules that stock blocks break too are not judged
     - other windows are drawn with ``--seed``
   * - slack, power, ir
     - the SRAM views are typical only, so paths that touch them, the power and the drop are estimates
     - stated in the integration notes
   * - lvs
     - the kit has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted
     - none
   * - corners
     - one set of RC rules serves the slow and the fast corner
     - none
   * - sdc
     - the design's list of SDC files names the shift mode's SDC, which the functional mode does not list
     - by intent: each mode has its own SDC
   * - power
     - activity from a run without cell delays, so glitch power is left out
     - none
   * - crossings
     - ``clk`` and ``axi_clk`` are related and timed together, and shift mode was not searched
     - none
