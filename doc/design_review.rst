Design review
=============

The plan was reviewed by reading the requirements and the plan alone, looking for faults in ordinary operation, at limits, on errors and at mode changes, and against the budgets. Each finding below was worked through to a failing case. The first round (DR-1 to DR-10) changed the plan before any design work. The second round (DR-11 to DR-14) came after the plan was fixed and was taken into the specification and the tests. The plan of release 1.1, which gates the SRAM clocks, was reviewed in the same way, and its findings (DR-15 to DR-18) were taken into the specification, the RTL assertions and the layout flow. The plan of release 1.2, which adds the ReLU as a functional ECO, was reviewed in the same way (DR-19 to DR-24). DR-25 was found in the ECO's first layouts and changed that plan. The plan of release 1.3, the base layout B with spare cells, was reviewed in the same way (DR-26 to DR-30), and its findings were taken into the spare settings, the trial mapping of release 1.4, the Vt recovery ECO and the project's checks. The last column names the testbench run, assertion, check or flow run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Stride 1, S = 2, a constant field spreading the taps four pixels apart. All nine taps of a pixel use banks 0, 1, 4 and 5 at nine addresses, and the same tap of the next pixel is nine samples behind, outside the eight-entry window. One grant per cycle gives 50% of peak against 60%.
     - high
     - Taps of G = max(2, S) neighbouring pixels are issued interleaved from a prefetch register, with 2G accumulator slots. The reference model shows the 50% case only where every corner requests its bank, and 75% or more with interleaving at S = 1 to 3.
     - bench run ``test=workload`` (smooth and dilation-4 fields at both strides); model figures
   * - DR-2
     - W = 30 at stride 1 gives 270 offsets per row, 67.5 words. Word 67 holds taps of two rows, so every second row reads its offsets two taps late.
     - high
     - Each output row starts on a new offset word and pads its last word, ceil(9 Wo / 4) words a row.
     - bench runs at output widths that are not multiples of 4, odd and even, at both strides
   * - DR-3
     - A start written while ``rst_n`` is low, or just after, gets OKAY, reaches core registers held in reset and is lost. The host waits for ever.
     - high
     - While the core is in reset, counting the tree's lag, the slave holds AWREADY and WREADY low and still serves reads. A job dropped by ``rst_n`` shows as ABORTED.
     - bench core-reset run: a start attempted in every cycle of a minimum-length core reset and in the first cycles after it
   * - DR-4
     - Synchronous reset behind a clock gate whose enable is low leaves the register file stale after ``axi_rst_n``, and the output FIFO with entries and ``out_valid`` high through ``rst_n``.
     - high
     - Every gate whose registers have reset values is enabled while its domain's reset is asserted. FIFO pointers and valid bits stay on the ungated clock.
     - bench reset runs in mid-traffic with the east port stalled; four-state simulation after reset
   * - DR-5
     - A one-cycle core event raised between two ``axi_clk`` edges is never seen by the slave, and a one-cycle slave strobe is seen twice by the core. Timing analysis passes both.
     - medium
     - Only levels and toggles cross. Every event is a toggle, so no phase detector is needed.
     - bench crossing run: every crossing in both ``clk`` phases
   * - DR-6
     - With an address register in the bank channel, the SRAM samples at edge 2 and the result reaches ``out_data`` at edge 14 against 13.
     - medium
     - The grant register drives the SRAM pins through the per-bank select, with no register between. The latency is 11 edges.
     - RTL latency assertions; placed timing of the grant-to-SRAM path in the run record
   * - DR-7
     - A reset tree of depth d keeps the stream readies high for d+1 edges after ``rst_n`` falls, and can raise ``act_ready`` before the writer leaves reset, so beats are lost. BVALID and RVALID stay high during ``axi_rst_n``.
     - medium
     - Port handshake registers take their reset from the pin register and are released only after every tree stage. BVALID and RVALID are also cleared while the ``axi_rst_n`` pin is low, so both are low from the first edge that samples it. The interface gives the lags in edges.
     - bench reset runs, checking the ports edge by edge and an access in the first cycle after each reset; extra bench ``dds_axil_reset_tb`` (BVALID and RVALID low from edge 0 with responses waiting)
   * - DR-8
     - The south bank row covers the middle of the south edge, so the AXI4-Lite slave would land in the crossbar street with about 150 south pins over macros.
     - medium
     - The slave and register file sit in the south-west, and the south pins on the south edge of the west quarter.
     - floorplan check in CI (pin sides, no pin over a macro); layout picture
   * - DR-9
     - Two offset buffers side by side, both mirrored, put one buffer's pins against the other's obstruction.
     - low
     - The two buffers are a mirrored pair facing a shared channel open to the south.
     - floorplan check of macro orientation; global route without overflow at the channel
   * - DR-10
     - With ``out_ready`` low for 20 cycles, a pixel reaches ``out_data`` 18 cycles after its last grant, so a plain 13-cycle assertion fires under ordinary backpressure.
     - low
     - The assertions hold exactly 11 edges from the last grant to the FIFO write, and at most 13 to ``out_data`` only while ``out_ready`` has been high since the grant.
     - the RTL assertions, with the bench's backpressure runs
   * - DR-11
     - After one job, ``rst_n`` alone is pulsed. The core's copy of the start toggle returns to 0 while the slave's toggle stays 1, so the core starts a job that nobody asked for. ``axi_rst_n`` alone gives the same with a default configuration, and the done toggle reports an aborted job as done. After an even number of jobs nothing shows.
     - high
     - While either domain is in reset, and in the cycle after, each receiver loads its copy of a toggle from the sender without raising an event.
     - bench reset runs after an odd and an even number of jobs, each reset alone
   * - DR-12
     - Port budgets count from the clock pins while the block's insertion is about 300 ps, and nothing obliges the neighbours to match it. A fetch unit with 100 ps insertion launches 200 ps early and breaks hold on a short input path.
     - medium
     - Port budgets count from the mean clock arrival at the port registers, and the specification makes the neighbours' insertion an integration requirement within the allowed skew.
     - sign-off port budgets and port skew; integration notes
   * - DR-13
     - Offsets of the next job arrive while a job with another width runs. If a free buffer takes them, two rows of the new job are stored as one; if they wait, parameters behind them wait too and a host that waits for the parameters hangs.
     - medium
     - Offset and activation beats are accepted only while their job runs and only up to its last beat. A job's parameters must precede its offsets on the stream.
     - bench runs with beats presented before their job starts
   * - DR-14
     - A start accepted by the slave as the core enters reset reaches the core after its registers are in reset, so it is lost with OKAY and no ABORTED, and the host polls for ever.
     - medium
     - A start stays pending in the slave until the core's start-taken toggle returns. If the slave sees the core in reset first, it drops the start and sets ABORTED.
     - bench core-reset run with a start in every cycle around the reset
   * - DR-15
     - The sign-off power figure may not show whether a gate works. In run 018 the command puts 168.1 mW in the SRAM group total but 141.4 mW in the SRAM instances summed, 7.92 mW of it clock-pin power in each bank. If the command timed a gated clock pin at the clock's full rate, or kept the macros' share fixed, release 1.1 would read about 219 mW, or would pass with a gate tied open.
     - high
     - The first gated layout goes through the command's power check, and the SRAMs' per-instance power must show each clock pin's power following its gate's duty. Where it does not, the figure is listed as a fault of the command, and the project's own power report on the workload's activity stands in.
     - sign-off power check on the first gated layout (run 020), with the SRAMs' per-instance power in its run record; the same for the closed layout (run 021)
   * - DR-16
     - A gate enable stuck at 1, for example on a bank's ``rclk``, changes no read, write or result, because the macro's own enables still guard every access. The unchanged testbench passes, and the mutant survives while nothing checks the duty on which the power figure rests.
     - medium
     - RTL assertions hold each gated SRAM clock to pulse in exactly the cycles in which its port reads or writes, and in every cycle with ``scan_en`` high. The duty of each gate group on the workload is measured.
     - assertion ``memory_clock_follows_access`` in every bench run; ``make gate-duty``; mutant draw of the gated RTL, with survivors 16 and 107 listed in the Daydream-DDS testbench, Known weaknesses
   * - DR-17
     - The flow of release 1.0 joins each SRAM clock pin to the register tree once the tree is built. With a gate in front, the joined pin is the gate's clock pin, and the SRAM pin arrives later than its neighbouring registers by the gate's delay into the 25 fF pin. Hold at FF at the 136 write-side pins of each bank loses that delay.
     - medium
     - Each gate's clock pin joins the tree at a point earlier than the registers by the gate's measured delay. The final check reports each SRAM clock pin's arrival against the mean arrival of the registers that drive it, at SS and FF, within the specification's limit.
     - SRAM clock arrival limit of the final check, seen to fail on the fault ``sram_clock_late``; hold at FF at sign-off with the 4 ps reserve
   * - DR-18
     - The plan counted about one access a pixel for each offset buffer. The buffers are clocked about 4.75 times a pixel (2.5 words read, because a group of two pixels spans five words, and 2.25 written), so each buffer's gate is open about half the time, and the plan's estimate of the SRAM clock power should be about 37 mW, not 35 mW.
     - low
     - The plan gives the expected duty of each gate group, and the estimate is corrected. The 140 mW target stands.
     - duty table of run 020's record against the plan
   * - DR-19
     - The job's copy of RELU is placed by the sign gates at the output FIFO and joins the nearest leaf net, which belongs to a FIFO data gate that opens only on a FIFO write. At the start edge of a job with RELU set no result is written, so the copy never loads and negative results pass. A CONFIG bit on another register's gated leaf neither writes nor resets. A snapshot on a leaf 150 um from the ``axi_clk`` tree breaks the clock slew limit and moves the arrival of that leaf's registers.
     - high
     - Each new register is placed beside its STRIDE2 counterpart and joins that counterpart's clock net, found by query, so it sees the same gate enable (open during reset) and arrival. The retimed copy of DR-25 joins the clock net of the result register beside it, which no gate stops.
     - gate-level runs of the patched testbench on the ECO's final netlist (``relu`` and ``relu_reset`` in the runs ``arith,relu`` and ``axi_reset,relu_reset``); clock skew and slew of the final check and sign-off on the ECO (run 023); equivalence of the ECO's netlist with the patched RTL
   * - DR-20
     - Every free site of the Vt recovery database holds a filler. Placing about 90 cells removes fillers, so a ``[frozen]`` table that keeps placement, and a ``cells_removed`` goal of 0, fail on them.
     - medium
     - Fillers are removed only under the new cells and the rows are filled again. The sign-off command counts no filler or decap as a change and fails an exception that matches none, so the ``[frozen]`` table keeps placement with no exception, and the removed-cell goal stays 0.
     - ``dds-relu`` sign-off run (frozen check and goals), with the filler counts in run 023's record
   * - DR-21
     - ``dds-relu`` with only the locked limits and its own cell goals lets the hand-off database pass with neither the 140 mW power goal nor the leakage goal checked, since both sit in the other configurations, which it cannot include.
     - medium
     - ``dds-relu`` restates the power goal (at most 140 mW) and the leakage goal (at most 2.63 mW), and the Vt mix check runs on the ReLU database.
     - ``dds-relu`` sign-off run with both goals (run 023); ``make relu-vt-mix`` in ``make signoff``
   * - DR-22
     - "Rounding and saturation keep the sign" is false: a product of -4 with shift 3 rounds to 0. The plan's test of bit 7 is still right, because the byte is two's complement.
     - low
     - The specification argues the ReLU from two's complement (Requantization).
     - the ``relu`` test counts the zeros from negative products in jobs with RELU set and fails without them; the reference model's self-test case -4 at shift 3
   * - DR-23
     - The ECO touches about 160 nets. An ECO's detailed routing on this kit can stop on nets that were not touched, when a pin has no access point, and a ``nets_rerouted`` goal derived from the touched nets alone then fails.
     - low
     - The script also reroutes the nets that the router names, and the goal has an allowance for them, derived in the specification.
     - run 023's record, with the rerouted nets counted by cause
   * - DR-24
     - No register in release 1.1 reads ``axil_wdata[9]``, so synthesis removed its write-data holding bit and the sign-off settings allow the input as unread. An ECO with three registers has nothing to write RELU from.
     - medium
     - The ECO adds a register holding bit 9 beside holding bit 8, with a port buffer beside bit 8's. ``axil_wdata[9]`` leaves the unread list of ``dds-relu``.
     - the patched testbench's write and read-back of RELU on the ECO's final netlist; the structure and electrical checks of ``dds-relu`` (run 023)
   * - DR-25
     - The job's copy beside ``cfg_stride2`` lies 224 um from the centre of the eight result register groups. From the sign gates, the FIFO's head path takes about 330 ps to ``out_data`` at SS, whose clock arrives 55 ps before the copy's, which leaves the wire about 170 ps. With five RVT repeaters the path missed setup by 481 ps, and the result registers' own path through the sign gates by 108 ps.
     - high
     - A copy of the job's RELU, retimed by one ``clk`` edge, sits beside the result register nearest the groups' middle and drives the sign gates, and the job's copy reaches it over a whole period. The sign and result gates sit beside their result registers. A job's first result reaches the FIFO at least 11 edges after its start edge, and the previous job's last result has left it by then, so the port behaviour is the plan's. The ECO adds five registers instead of four. The path needed faster cells, so the copy, its driver and the sign gates are SLVT and the result gates LVT.
     - slack of the ECO's new paths at SS and FF (``make relu-paths``, run 023); the patched testbench, in which RELU written while BUSY and at a START applies to the next job alone
   * - DR-26
     - A trial mapping that checks only distance passes RVT spares for release 1.4's saturation gates. Release 1.2's ReLU path missed setup at SS by 70.7 ps in RVT with its cells beside their registers and needed SLVT and LVT, and a metal change can neither resize nor swap a cell, so the miss would first show after B is released.
     - high
     - The spare groups beside the result registers and the output FIFO carry SLVT gates, and those beside the AXI4-Lite slave LVT and SLVT gates, all counted in the Vt mix. The trial mapping passes only when every new path keeps the 5 ps setup and 4 ps hold reserves with the spares' own flavours.
     - the trial mapping's slack table at SS and FF (``make trial-mapping``, runs 026, 029 and 031), which passes on B from run 031, and the sign-off fault ``spares_east_rvt``, with the east spares made RVT, which makes it fail (run 031)
   * - DR-27
     - The trial mapping times B's placement, but release 1.4 starts from B's Vt recovery database, whose swaps stop at 10 ps of setup slack. The cones that release 1.4 lengthens are left near 10 ps, and its added levels fail although the mapping passed.
     - high
     - The trial mapping runs on B's Vt recovery database. The recovery leaves out of its swaps the cells from the result registers to the output FIFO, into the FIFO head and into the slave's read data register, with the reason in its script.
     - ``make trial-mapping`` on the Vt recovery ECO's DEF (run 026); the recovery's report of those cones' slack before and after the swaps (run 027)
   * - DR-28
     - A used spare flop joined to the clock net of whatever registers lie beside it repeats DR-19. A CONFIG bit on a parameter register's gated leaf loses writes and ignores ``axi_rst_n``, a retimed copy on a FIFO data leaf loads only on a FIFO write and saturates a job's first pixel with the previous job's setting, and a south-west spare can put an ``axi_clk`` register on ``clk``.
     - high
     - Each used spare flop joins the clock net of the register whose value it follows, found by query, and the trial mapping chooses spare flops by their distance to that net and reports each one's clock arrival against its counterpart's.
     - the trial mapping's arrival table (run 026); release 1.4's testbench patch (``make symsat-bench``) on its RTL. The gate-level runs of that patch on release 1.4's ECO netlist belong to release 1.4 and are not run here.
   * - DR-29
     - About 200 spare SDFHx1 flops with tied clocks fail the flow gate (unclocked register pins), the floorplan check (every scan flop on a chain, ``scan_en`` at every scan flop) and the scan simulation, and stop scan stitching when they exist before it. An exemption by the name ``spare_*`` would then pass a used spare left off its chain or with its scan enable tied in release 1.4.
     - medium
     - Spares are made after scan stitching. The checks tell an unused spare by its connections (clock pin on a tie net, QN unloaded) and report that count against the number placed, and a spare with a clock is checked as any register.
     - CI on B's routed layout (flow gate, floorplan check, scan simulation, final check, ``make spare-check``); the faults that tie a used spare's scan enable low and leave it off its chain belong to release 1.4
   * - DR-30
     - The sketch of release 1.4 counts about 45 cells, but release 1.2's change of the same kind took 107 (input cone copies, read decode, repeaters), and with two-input gates and QN-only flops the -128 detect alone takes 56 to 64. A pool sized from the sketch holds about half of what the change needs.
     - medium
     - Release 1.4's RTL patch is written and synthesized during release 1.3, and its change list, mapped onto the spare types with cones, repeaters and inverters, sets the pool's mix and density.
     - ``make symsat-synth`` and ``make symsat-count`` (78 cells of changed logic) against the trial mapping's table of 95 mapped cells (run 026); its counts of the spares that each region lacks within reach of the loads (run 029); the mapping on B with every gate within 20 um of its loads, and the sign-off fault ``spares_region_removed`` (run 031)
