Daydream-DDS specification
==========================

Daydream-DDS is the deformable depthwise sampler of an automotive perception NPU. For each output pixel it reads nine learned offsets, samples the activation strip bilinearly at the nine displaced kernel taps, multiplies each sample by an INT8 kernel tap, adds an INT32 bias and requantizes the eight channels to INT8. It is one flat ASAP7 macro, `dds`, clocked at 1.47 GHz (680 ps) at the SS corner, with 19 SRAMs. The ports, streams and registers are given in the Daydream-DDS interface; this page gives the function, the pipeline, the clocking and the physical plan.

The sizing parameter is `SAMPLE_LANES` (S) in `rtl/dds_pkg.sv`, the number of samples granted per cycle. It may be 1, 2 or 3. Peak throughput is one eight-channel output pixel every 9 / S cycles.

Arithmetic
----------

All arithmetic is exact two's complement. Let W and H be the input width and height, s the stride, and Wo, Ho the output size as the interface gives them.

Sample position
~~~~~~~~~~~~~~~

For output pixel (xo, yo) and tap t = 3 ky + kx, with offset entry (dy, dx) in Q11.4:

1. Clamp each offset to -128 to +128 (plus or minus 8.0 pixels): d' = min(max(d, -128), 128).
2. Form the position in sixteenths of a pixel: px = 16 (s xo + kx - 1) + dx', py = 16 (s yo + ky - 1) + dy'.
3. Split it: x0 = floor(px / 16), fx = px mod 16 (0 to 15), and likewise y0, fy.

The four corners and their weights are:

====== ============ ========================
Corner Pixel        Weight
====== ============ ========================
0      (x0, y0)     (16 - fx) (16 - fy)
1      (x0+1, y0)   fx (16 - fy)
2      (x0, y0+1)   (16 - fx) fy
3      (x0+1, y0+1) fx fy
====== ============ ========================

The weights are 0 to 256 and sum to 256. A corner is active when it lies in the image (0 <= x < W and 0 <= y < H) and its weight is not zero. An inactive corner requests no bank and contributes zero. A sample whose four corners are all inactive still passes through the pipeline and contributes zero.

Interpolation
~~~~~~~~~~~~~

For each channel, v = sum over active corners of weight x a, where a is the corner pixel's INT8 value. v is exact, in units of 1/256, and lies in -32,768 to 32,512, so it fits 16 signed bits.

Accumulation
~~~~~~~~~~~~

For each channel c, acc = bias[c] + sum over the nine taps of v_t x k[t][c], with k the INT8 kernel tap. The products are 24 bits. The accumulator is 32 bits and wraps modulo 2^32; the nine products alone reach at most 9 x 32,768 x 128, well inside that, so only an extreme bias can wrap. The bias is in the accumulator's units (activation x kernel / 256).

Requantization
~~~~~~~~~~~~~~

With scale m (unsigned 16 bits) and shift n (0 to 63) of channel c:

1. p = acc x m, exact in 48 signed bits.
2. r = floor((p + 2^(n-1)) / 2^n) for n > 0, and r = p for n = 0. This rounds half up.
3. The result is r saturated to -128 to 127.

The requantizer forms r as floor(p / 2^n) plus bit n - 1 of p, which gives the same value. It takes a shift above 48 as 48, because every product then rounds to zero.

From release 1.2, a job started with RELU set (CONFIG bit 9) applies a ReLU after step 3: the result is max(r, 0). Rounding and saturation do not keep the sign, since a small negative product rounds to 0 (p = -4 at n = 3 gives 0), but the result byte is two's complement, so it is negative exactly when its bit 7 is set. The ReLU therefore clears each result byte whose bit 7 is set, and a 0 from a negative product stays 0.

Datapath
--------

Sequencer and issue order
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer walks the output image row by row. In each row it takes the pixels in groups of G = max(2, S) neighbours, from xo = 0; the last group of a row may be short. Within a group it issues the samples tap by tap, and within a tap pixel by pixel: pixel p tap 0, pixel p+1 tap 0, pixel p tap 1, and so on. Up to S samples leave the sequencer per cycle. The group's offsets are read into a prefetch register before its first sample is issued, and the next group's offsets are read while a group is issued.

A pixel's first sample is issued only when an accumulator slot and an output FIFO credit are free. There are 2G accumulator slots. There are 4G FIFO credits and entries (eight at S = 2), so a credit covers a pixel from its first issue to its transfer at the east port. A stall at the east port therefore leaves between 4G - (G - 1) and 4G results waiting.

A pixel keeps its slot until its last sample is granted, and the slot is free for reuse two edges later. The count of free slots takes in the last samples of the grant register at edge 1 (see Pipeline after the grant), so the first sample of the pixel that reuses the slot reaches the issue register at edge 2 at the earliest. A sample is granted at least four edges after it enters the issue register, and a pixel's last sample enters it at least floor(8g / S) cycles after the first, where g is the number of pixels in the pixel's group. With `out_ready` high from a job's start, and no earlier result waiting, result n + 2G of the job is therefore transferred at least 6 + floor(8g / S) cycles after result n, with g taken for the group of pixel n + 2G. At S = 2 this is 14 cycles, or 10 when that pixel is alone in a row's short group.

Coordinate unit
~~~~~~~~~~~~~~~

Each issued sample passes a coordinate unit, one for each of the S issue positions, which clamps the offsets and forms the corners, banks, addresses and weights. The unit is pipelined over two stages and holds no state.

Pixel (x, y) of the strip is held in bank (x mod 4) + 4 (y mod 4), at address 16 ((y div 4) mod 8) + (x div 4). The four corners of a sample therefore always lie in four different banks.

Window and bank arbiter
~~~~~~~~~~~~~~~~~~~~~~~

Samples from the coordinate unit enter a window of eight entries, in issue order. Each cycle the arbiter grants up to S entries, oldest first. An entry is granted when:

- none of its active corners needs a bank that an older entry granted in the same cycle reads at another address (the same bank at the same address is shared, since one read feeds both through the crossbar), and
- it does not hold a pixel's last sample in issue order, or every older entry in the window is granted in the same cycle, and
- it does not hold a pixel's last sample, or no older entry in the window holds one.

The second rule makes pixels complete in issue order, so no result waits after its grant. The third lets at most one pixel complete per cycle, so one requantizer and one FIFO write port serve every lane. Granted entries leave the window at the end of the grant cycle, and new samples take the entries that are free at its start, so a granted entry takes a new sample from the next cycle on. The loop from window contents through the grant to the window's next contents is one cycle.

Pipeline after the grant
~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline after the grant never stalls. Edge 0 is the clock edge that ends the grant cycle.

====== ============ =======================================================================
Edge   Unit         Work
====== ============ =======================================================================
0      arbiter      grant register: the granted samples' corners, weights, tap and slot
1      banks        per-bank address and read enable selected from the grant register and
                    sampled by the SRAM, with no register between
2      bank outputs SRAM data registered at the bank pins
3      crossbar     16 bank words to 4S corner slots, registered
4      interpolator four products of weight and pixel per channel
5      interpolator the exact sum v, and the sample's kernel tap selected
6      MAC lane     products v x k
7      MAC lane     accumulation into the pixel's slot; a pixel's last sample moves the
                    sum to the requantizer and reloads the slot with the bias
8      requantizer  four partial products of acc x m, each 16 x 8 bits
9      requantizer  the product p
10     requantizer  shift, rounding and saturation
11     output       result written to the output FIFO, whose head is the `out_data` register
====== ============ =======================================================================

With `out_ready` high since the grant, a pixel reaches `out_data` at edge 11, against the limit of 13. RTL assertions hold every pixel to exactly 11 edges from its last grant to the FIFO write, and to at most 13 edges to `out_data` whenever `out_ready` has been high since that grant.

Rolling buffer
~~~~~~~~~~~~~~

The sixteen banks hold 32 input rows of up to 64 pixels, row y at rows y mod 32 of the strip. The activation writer counts complete rows, and a row counts once its last beat has reached the banks. Two rules keep writes and reads apart:

- The sequencer starts output row r only when input rows 0 to min(H - 1, s r + 10) are complete and the row's offsets are buffered.
- The writer accepts input row i only when i <= s r_old + 22, where r_old is the output row of the oldest pixel whose samples have not all been read from the banks. Every sample of row r_old or later reads rows s r_old - 9 or higher, so row i - 32 is no longer needed.

With offsets clamped to plus or minus 8 an output row reads input rows s r - 9 to s r + 10, so the writer can run twelve rows ahead of the sequencer's needs. The writer writes two banks per beat through a pipelined bus with a register stage in the middle of the bank array.

Offsets and parameters
~~~~~~~~~~~~~~~~~~~~~~

Two 256 x 128 offset buffers hold one output row each, in turn. The offset ingest writes row r into buffer r mod 2 while the sequencer reads row r - 1 from the other, and waits when both are in use. At a job's start the core reads the group's four parameter words, one a cycle, into parameter registers that feed the MAC lanes and the requantizer.

Issue path structure
~~~~~~~~~~~~~~~~~~~~

The sequencer reads a group's offsets into the prefetch register one 128-bit word a cycle, from the word that holds the group's first entry to the word that holds its last. A word shared by two groups is read once for each. The reads start once the prefetch register is free and the group's row is buffered. The group moves from the prefetch register into the active group register at the end of the cycle in which the previous group issues its last sample, or as soon as its last word arrives if that is later. The sequencer releases a row's offset buffer in the cycle that reads the row's last word, so the ingest can refill it while the row's last groups are issued.

In each cycle the sequencer issues up to S consecutive samples of one group, so the last samples of a group and the first of the next never leave together. Accumulator slots are handed out in turn, in pixel order. Because pixels complete in order, a count of free slots is enough to track them.

The issue register, the two stages of the coordinate units and the window input move together. They advance in every cycle that starts with a free window entry for each sample in the last coordinate stage, and hold otherwise. This condition comes from registers alone, which keeps the hold out of the arbiter's loop. The coordinate unit gives an inactive corner a weight of zero.

The window keeps its entries in fixed places. When a sample is written into a free entry, its age and its collisions with every other entry are found and stored in two triangular matrices of 28 bits, so the loop compares no banks or addresses. A one-hot register marks the oldest entry, which is always granted on lane 0. Each further lane takes the oldest remaining entry that collides with no entry granted in the cycle and passes the rules on last samples.

An activation beat accepted at edge T is held in the port register, reaches the write register in the middle of the bank array at edge T + 1, and is written into its two banks at edge T + 2. When W is odd, the upper pixel of a row's last beat is not written. The writer counts a row at edge T + 2 of its last beat, the edge that writes it. The row start rule therefore needs no allowance for the write pipeline, because the first read of a newly started row reaches the banks at least six edges later. The sequencer counts r_old from the grant register, where each last sample retires one pixel in raster order. The banks read a granted sample one edge after the grant, and a write that the new r_old admits reaches the banks at least four edges after it.

The parameter registers of each of the four words sit behind a clock gate of their own, which opens only in the cycle that loads that word. They have no reset, because nothing reads them before the read at the job's start is done.

Job control
~~~~~~~~~~~

A job starts when the core takes a start from the slave, at the job's start edge. At that edge the core copies W, H, s, the group and, from release 1.2, RELU from the slave's start snapshot and clears the job counters. The parameter read follows, and issue begins once it is done. The core registers each transfer at the east port before it counts it, so the job ends at the `clk` edge after the transfer of its last result pixel, its end edge. The core then signals completion and is ready for the next start. The interface gives both edges as the ports see them.

Clocking
--------

`clk` (680 ps) and `axi_clk` (1360 ps) come from one root outside the block. `axi_clk` is `clk` divided by two, and their rising edges are aligned at the pins. Both clocks are created on their ports and timed together, so every crossing is a register-to-register path with one `clk` period from launch to capture in both directions. The block has no synchronizer.

Only levels and toggles cross. A `clk` register samples every `axi_clk` signal twice, and an `axi_clk` register sees only every second `clk` cycle, so an event crosses as a toggle: the sender inverts a register, and the receiver compares it with its own copy. Because every event is a toggle, the core needs no phase detector; this refines the plan, which named one.

============== ================ =====================================================================
Crossing       Direction        Form
============== ================ =====================================================================
start          slave to core    toggle, with the W, H, s, group and RELU snapshot held while it is pending
start taken    core to slave    toggle; the slave then clears its pending start
done           core to slave    toggle
busy           core to slave    level
job end        core to slave    the condition that ends a job, read by the START decision alone
core in reset  core to slave    level, the tree's in-reset register: high from edge 1 of the reset to edge 3 after the first edge that samples the pin high
slave in reset slave to core    level, the tree's in-reset register: high from edge 1 of the reset to edge 3 after the first edge that samples the pin high
counters       core to slave    JOB_CYCLES and JOB_PIXELS, read as levels
============== ================ =====================================================================

While either domain is in reset, and in the cycle after, a receiver loads its copy of each toggle from the sender instead of raising an event. A reset of one domain alone therefore never creates or loses an event in the other, whatever the number of earlier events. A start that the slave accepts stays pending there until the core's start-taken toggle returns. If the slave sees the core in reset while a start is pending, it drops the start and sets ABORTED.

A receiver compares the sender's register with its copy directly, with no register between, so it sees an event at its first edge after the sender's. The slave also takes the core's job-end condition directly, so a START that takes effect at a job's end edge sees the job end first. That condition comes from the registered transfer, so the path from it to the slave's START registers starts at a register and takes one `clk` period. The slave passes the core-in-reset level through a register of its own before it uses the level for the copy rule. The core's toggles return to their reset values at `clk` edge 3 of a core reset, which the slave cannot see before that register is set. A toggle that changed just before the reset therefore still raises its event. A job ends at `clk` edge 2 of a core reset at the latest, because `out_valid` is low from edge 1, and the core stays busy until edge 3. The slave sets ABORTED from the busy level, not from the job end, whenever it sees the core in reset while the core is busy or a start is pending. Every job therefore either raises DONE or sets ABORTED. AWREADY, WREADY and the START and ABORTED decisions take the level directly. STATUS is read from registers alone, with the busy and in-reset levels registered in the slave, so a read never shows BUSY low before DONE or ABORTED is set.

Resets
------

Each reset is registered at its pin and fanned out by a pipelined tree of two more stages, and acts on its own domain alone. The port handshake registers take their reset from the pin register and are released only when every tree stage has left reset. Because an AXI4-Lite slave must drive BVALID and RVALID low during reset, those two registers are also cleared whenever the `axi_rst_n` pin is low, and fall at edge 0. The tree's in-reset level is a register that rises at edge 1 and falls at the edge at which the leaves first let the logic run, edge 3 after the first edge that samples the pin high. The lags are listed in the interface. The minimum lengths, 16 `clk` cycles for `rst_n` and 8 `axi_clk` cycles for `axi_rst_n`, cover the tree, the core-in-reset level's crossing to the slave, and the pipeline.

Both resets overlap during a job when the core reset's edge 0 comes no later than two `clk` edges after the first edge that samples `axi_rst_n` high, and from three edges on the core reset sets ABORTED. When they overlap, the core drops the job and clears its busy level at its edge 3. The configuration reset clears any ABORTED that the core reset set before the slave entered reset, and when the slave leaves reset the core is no longer busy and no start is pending. Nothing therefore records the dropped job, and STATUS reads its reset value, apart from CORE_RESET while the core is still in reset. A job that is running when both resets are asserted must be taken as lost.

Clock gates
-----------

Clock gates are instances of `dds_icg` around ICGx1_ASAP7_75t_R, with the test enable on `scan_en`. They gate each lane's interpolator and MAC registers, the parameter registers, the output FIFO's data and the register file. A gate whose registers have reset values is also enabled while its domain's reset is asserted, because the resets are synchronous. FIFO pointers and valid bits stay on the ungated clock. The valid bits of the interpolator and MAC stages also stay on the ungated clock, and each stage's gate is enabled by the valid of the stage before it. An accumulator slot is enabled when a lane hits it or the bias is loaded.

Each of the 35 SRAM clock pins has a gate of its own, which is enabled only in the cycles in which its port reads or writes.

==================== ========= ============================ ===================================================
Macro                Clock pin Enable                       Source of the enable
==================== ========= ============================ ===================================================
each bank (16)       `rclk`    the bank's read enable       per-bank select from the grant register, the same
                                                            signal as the bank's `ren_in`
each bank (16)       `wclk`    the bank's write enable      the write register in the middle of the bank array
each offset buffer   `clk`     read or write of the buffer  sequencer read and offset ingest write
(2)
parameter memory (1) `clk`     read or write                parameter read at a job's start and parameter
                                                            ingest write
==================== ========= ============================ ===================================================

The SRAMs have no reset, so their gates are not enabled during reset, unlike the register gates. No pipeline stage is added for the gates. The enable must be stable before the rising edge at the gate, which comes earlier than the edge at the SRAM by the gate's delay (see Clock insertion), so the enable path from the grant register gives up that delay and the gate's setup time and must still keep the setup reserve at SS.

The layout resizes each SRAM gate to ICGx8DC_ASAP7_75t_SL and fixes it beside its macro's clock pin before placement. At SS an ICGx1 drives the 25 fF clock pin with 197 ps of delay and 383 ps of slew, an RVT ICGx8DC with about 56 ps and 55 ps, and the LVT one with about 45 ps. The SLVT one is faster still, which the banks need where the tree arrives late (run 021). The flow finds the gates by their connection to the SRAM clock pins.

RTL assertions (`memory_clock_follows_access`, in one `dds_gate_check` instance for each gate) hold each gated SRAM clock to pulse in exactly the cycles in which its port reads or writes, and in every cycle with `scan_en` high. They start at the first reset and run in every testbench run. A bank read gate tied open in a copy of the RTL fails the smoke run on this assertion.

Test
----

Scan is inserted in the layout flow. Every register becomes an SDFHx1 scan flop, which has only QN, so the chains invert. There are 16 chains of about equal length: chains 0 to 14 hold `clk` registers and chain 15 holds `axi_clk` registers. Chain n runs from `scan_in[n]` to `scan_out[n]`. The flow balances chains 0 to 14 to within one flop. The ReLU ECO of release 1.2 stitches each of its five registers into the chain of the register beside it, so that its chains may differ by up to six flops. In shift mode `scan_en` is high, both clocks run at 5 ns and every clock gate is open, the SRAM gates included, because each takes `scan_en` as its test enable. In the RTL the scan outputs are tied low and the scan inputs are unread.

Memories
--------

============== ================== ===== ==============================================
Wrapper        Kit macro          Count Contents
============== ================== ===== ==============================================
dds_bank_ram   fakeregfile_128x64 16    activation strip, one read and one write port
dds_offset_ram fakeram_256x128    2     one output row of offsets each
dds_param_ram  fakeram7_64x256    1     16 channel groups of four words
============== ================== ===== ==============================================

A read takes one cycle. The clock pin of each memory is gated on its port's enables (see Clock gates). The macros' own enables still guard every access, so a gate that stays open changes no read, write or result, and shows only in the power. The kit has one typical Liberty view of each macro, so SRAM timing and power figures are estimates, and sign-off derates these instances by 10%.

Physical plan
-------------

The outline is a 2:1 rectangle, long side east-west, sized at 63% utilization of the core from the synthesized netlist. Streams enter on the west edge and leave on the east edge. The AXI4-Lite, clock, reset and scan pins lie on the south edge of the west quarter, so that no pin sits over a macro.

- West quarter: the stream inputs and their registers. The two offset buffers near the north-west corner, as a mirrored pair whose pins face a shared channel open to the south. The sequencer and coordinate units east of them, and the AXI4-Lite slave and register file in the south-west.
- Middle: the sixteen banks in two rows of eight, one flush with the north edge and one with the south edge. In each row the banks stand in pairs, a mirrored bank and a plain one with their pin edges facing a shared vertical channel. The channels open on a central east-west street that holds the window and arbiter at its west end and the crossbar along it.
- East: interpolators, MAC lanes, requantizer and output FIFO, with the parameter memory flush with the north-east corner, pins facing west.

Signals use M2 to M7. The power grid has M1 and M2 followpins, straps on M5 and M6, and a mesh on M8 and M9 with the supply pins on M9. A macro grid joins the SRAMs' M4 supply pins. Static IR drop is judged at the typical corner with 1.2 mW per 128 x 64 bank and 2.5 mW per other SRAM, and may not exceed 2% on either rail.

The figures below come from run 017 (Daydream-DDS runs), the closing layout of release 1.0, unless a section names another run.

Outline
~~~~~~~

The outline is fixed at the RTL freeze (see RTL freeze below): the die is 272.16 x 136.08 um (37,035 um²) and the core 267.84 x 131.76 um (35,291 um²), inside a margin of 2.16 um. The layout flow takes these boxes as given, and the sign-off goals hold the die and core widths and heights to them.

The outline was sized from the netlist in run 008 and kept at the freeze. The netlist of the first freeze gives the same sizes in run 017. Its standard cells cover 13,193 um², each flop counted at the area of its scan twin, and the 19 SRAMs 8,859 um². At 63% the core needs 35,004 um². With a core margin of 2.16 um and a 2:1 die, the core height h satisfies (2h + 4.32 um) h = 35,004 um², so h = 131.2 um. It is rounded to 131.76 um, a multiple of 2.16 um (eight rows and 45 M4 tracks), so that macros flush with the core edges keep their pins on track. The floorplan check measures 62.4% on the floorplan of run 017. After layout, sign-off finds 63.7% of the core filled by cells, taps and SRAMs.

Banks and channels
~~~~~~~~~~~~~~~~~~

A bank is 8.36 x 33.6 um, with its 210 signal pins on one 33.6 um edge on M4, so a pair brings 420 pins to its channel. The channel is set at 17.28 um, eight steps of 2.16 um, and measures 17.40 um once the pin edges are moved between M5 tracks, as decided in run 002. About 320 M5, 270 M7 and 480 M3 tracks run through it to take those nets to the street, and the pair's 128 read-data registers take 47 um² of its 585 um². Four pairs, with 0.44 um between back-to-back banks, fill 137.8 um of each row, from x = 69.50 um, near a quarter of the core width, to 207.30 um. The rows are flush with the north and south core edges, which leaves a street 64.56 um high between them. East of the banks, 62.7 um of the core width and the east end of the street remain for the interpolators, MAC lanes, requantizer and output FIFO.

From west to east the banks stand in the order 1 3 5 7 0 2 4 6 in the north row and 9 11 13 15 8 10 12 14 in the south row, mirrored and plain in turn. Each channel therefore faces two banks of one parity, with the odd banks on the two west channels of a row and the even banks on the two east ones. The order follows the write data. A beat writes its even pixel into the even banks and its odd pixel into the odd banks, so each write-data bit is one net to the four banks of a parity in a row, and over a bank only M6 is open to a net that runs east-west. With the banks in index order each of these nets reached all four channels of its row and crossed six banks. In this order it reaches two neighbouring channels and crosses only the back-to-back pair between them, which brought the global router's overflow over the bank rows from 58 to 31 tracks in run 014. Run 017, which also has the wider SRAM straps below, ends global routing with 38 tracks of overflow, 36 of them on M6, and the detailed router leaves no violation.

From release 1.3 each channel keeps its banks' read-data registers in a region of its 12 um next to the street, and each tie cell of a bank's write-mask pins stands beside its pin on the channel side. Left free, the placer had pulled the east banks' registers up to 100 um west, and a tenth of the ties stood beyond their banks, and both sent nets east-west over the banks, where only M6 is open (run 027). A V4 obstruction covers the strip between each bank's pins and the end of its M4 opening, because the M5 track 0.036 um inside a plain bank's pins let a via land on the bank's M4 supply stripes.

Pins
~~~~

The pins of each edge lie in one span, at most one pin on every second track (0.096 um). The west span ends 2 um below the offset buffers and the south span 2 um short of the south bank row. The east span is the middle 20 um of the east edge.

===== ================================= ==== ========================= ===== ====
Edge  Ports                             Pins Span                      Slots Used
===== ================================= ==== ========================= ===== ====
west  `act_*`, `prm_*` (M4)             262  y = 2.00 to 47.92 um      478   55%
east  `out_*` (M4)                      66   y = 58.04 to 78.04 um     208   32%
south AXI4-Lite, clocks, resets, scan   143  x = 2.00 to 67.50 um      682   21%
      (M5)
===== ================================= ==== ========================= ===== ====

The pin placer orders the pins within each span for wire length. In the final DEF of run 017 the west pins lie between y = 12.40 and 47.92 um, the east pins between y = 58.09 and 77.96 um, and the south pins between x = 2.03 and 67.40 um. From run 021 on, the layout places each signal pin at its position in that DEF, from a table generated from it, and fixes it there.

Power grid
~~~~~~~~~~

The followpins run along every row boundary. The M5 straps are 0.216 um wide, in VDD and VSS pairs at 5.4 um pitch, and leave about nine tenths of the M5 tracks to signals. The M6 straps are 0.288 um wide at 10.8 um pitch. The mesh on M8 and M9 is 1.6 um wide at 10.8 um pitch for each net, which gives 24 VDD and 25 VSS straps on M9 across the die. Each M5 strap reaches every M8 strap that it crosses through a stack of V5, V6 and V7 arrays with seven rows of cuts, because a taller stack leaves M6 pads wider than the 0.64 um that the rule deck allows.

Each SRAM has straps of its own on M5 across its M4 supply pins. They are 0.216 um wide, in VDD and VSS pairs at 2.136 um pitch, so a bank has four pairs, and each strap joins every M8 strap above it through a stack of 7 x 3 cuts. No M6 strap crosses a bank row, because M6 is the only east-west signal layer there, and the pads of these stacks lie under the M8 straps, on tracks that no wire could take across a bank anyway.

Static drop
^^^^^^^^^^^

Each bank draws its current from the mesh through its own straps alone. In release 1.0 a bank drew about 8.1 mW (11.5 mA) in the workload's power at the typical corner, and the worst drop lay at the banks until run 015 widened their straps and restored the pair that the grid had dropped on the east bank of each back-to-back pair. With the SRAM clock gates a bank draws 2.6 to 2.9 mW (3.7 to 4.1 mA) in the analysis: the fixed 1.2 mW and, for most of the rest, the power of its clock pins, which follows the duties of its gates. Sign-off feeds each net at its M9 pins as an ideal supply of 0.7 V. The figures below are from the sign-off run of run 021.

======================== ================= =================
Figure (typical corner)  VDD               VSS
======================== ================= =================
worst drop               0.86% (6.05 mV)   0.80% (5.58 mV)
worst drop at a bank     0.24% (1.69 mV)   0.24% (1.68 mV)
margin to the limit      1.14 points       1.20 points
======================== ================= =================

The worst drop is in standard-cell rows beside the bank rows, where a row ends at a bank's halo up to 5 um from the nearest core M5 strap. In run 021 both rails peak at leaf buffers of the `clk` tree on such row ends, on VDD beside the west edge of bank 14 near the top of the south bank row, and on VSS beside the west edge of bank 3 in the north bank row. Those currents come from the workload and the cells' own Liberty.

The margin is kept for the SRAMs. The kit gives their models in one typical view only, and their power is an estimate, so a bank can draw more than the analysis assumes. At a bank the drop grows in proportion to its current, and the 1.7 mV of run 021 (bank 14 on VDD, bank 8 on VSS) reaches the limit of 14 mV only at about 8 times the estimated bank power. In release 1.0 a bank reached it at about 2.5 times (5.5 mV, run 017). The rows beside the banks share M8 straps with the banks, so part of their drop follows the bank current as well.

Clock insertion
~~~~~~~~~~~~~~~

The `clk` tree drives 12,293 registers, and the `axi_clk` tree 137. Buffers at the `axi_clk` root bring its mean near the `clk` tree's as the trees are built, as decided in run 003. The tree builder's skew is bounded at 20 ps, because unbounded it spent up to a tenth of the period on skew, and on the first layouts of release 1.3 a port register came 50 ps after the port registers' mean arrival, against the 30 ps that Timing budget allows. With extracted wires, sign-off puts the insertion at the registers, their mean arrival and the skew at the port registers as follows (Vt recovery ECO of release 1.3.1, run 032).

====== ============================== ============================== ================== =====================
Corner `clk` insertion (ps)           `axi_clk` insertion (ps)       `clk` port skew    `axi_clk` port skew
       min / mean / max               min / mean / max               (ps)               (ps)
====== ============================== ============================== ================== =====================
SS     346.9 / 361.5 / 407.1          386.8 / 388.1 / 390.3          21.4               2.3
TT     248.8 / 259.2 / 287.0          268.2 / 269.3 / 271.2          16.2               1.9
FF     188.3 / 200.5 / 221.7          200.4 / 201.4 / 203.0          13.2               1.6
====== ============================== ============================== ================== =====================

The port budgets count from the means, so the insertion itself costs no budget. The margin is in the skew at the port registers (385 of `clk` and 80 of `axi_clk`), which is the largest distance of a port register's arrival from its clock's mean. It is at most 21.4 ps for `clk` and 2.3 ps for `axi_clk` over the three corners, against the 30 ps allowed. The Daydream-DDS integration notes give the arrivals that the neighbours must match.

The SRAM gates are taken off the clock net while the tree is built. Each gate's clock pin is then joined to the `clk` tree at a point that is earlier than the registers by the gate's measured delay, so that the SRAM clock pin meets the mean clock arrival of the registers that drive its ports. A late SRAM clock costs hold at FF at the 136 write-side pins of each bank, where the view asks 50 ps of hold, derated by 10%. The final check reports each SRAM clock pin's arrival against that mean at SS and FF, and fails when a pin lies more than 25 ps from it. On release 1.3.1's layout the final report puts every pin within 22.7 ps of its mean at SS and within 14.3 ps at FF, both at the `wclk` of bank 10 (run 032).

Spare cells
~~~~~~~~~~~

From release 1.3 the layout holds groups of spare cells, so that a late change can be made in metal alone. ``flow/spares.tcl`` makes them after global placement and after the scan chains are stitched, so that no chain takes a spare flop, and the flow's detailed placement legalizes them with the design. They lie on a grid of 13.5 um pitch, centred in the core, with each group's two rows at a grid point. A point is left empty where its rows would not lie on placement rows or would touch a macro's halo (1.08 um), the 4.32 um in front of a macro's pin edge, or the channel between two pin edges that face each other, together with 4.32 um at each end of it. The script finds the pin edges and channels from the placed macros, so the eight bank channels and the offset buffers' channel are kept clear. Of the grid's 200 points, 99 take a group.

Each core group has two SDFHx1 flops, two each of INVx1, NAND2x1 and NOR2x1, one each of AOI22x1, OAI22x1, XOR2x1 and BUFx4, and a TIEHIx1 and a TIELOx1, all RVT. The groups beside the requantizer's result registers, the output FIFO's head and the AXI4-Lite slave carry faster gates, because a change in metal can neither resize nor swap a cell, and the saturation of release 1.4 adds four gate levels between the result registers and the FIFO. Their mix and density come from the trial mapping of release 1.4 (run 026): its saturation takes four NAND2, two NOR2, two INV and an AOI22 a byte, within 20 um of their loads, and its retimed copy of SYMSAT an SLVT flop, inverter and repeater beside the result registers.

The trial mapping (``make trial-mapping``) takes the change list of release 1.4 onto B's unused spares: each flop by its distance to the clock net that it joins, then each gate, the one nearest a spare first, the spare nearest its target among those of its flavour or faster within 20 um of each of its loads. Gates whose loads take their spares later can end beyond the reach of them, so a mending pass then moves each gate that lies more than 20 um from a point bounded at it, a load or a gate that drives it, to a spare from which every such point lies within 20 um: a free one, or another gate's where that gate can move to a free one or to the first gate's. On B it moves five saturation gates, and the mapping passes (run 031). It fails where a new path loses the 5 ps setup or 4 ps hold reserve, where a gate lies over 20 um from a load (repeaters aside) or where a type of the needed flavour runs out, and sign-off sees it fail with the east spares made RVT and with the south-west spares removed.

============== ========================== ====== =========================================================================
Region         Found by                   Groups Cells of a group
============== ========================== ====== =========================================================================
result         ``requant.out_pixel*``,    16     SDFHx1 RVT and SLVT; two INVx1, four NAND2x1, two NOR2x1, AOI22x1,
               two for each byte                 OAI22x1 and two BUFx4, all SLVT; tie cells RVT
output FIFO    ``out_fifo.out_data*``,    16     as result, with both flops RVT
               two for each byte
AXI4-Lite      ``slave.*``                2      flops and tie cells RVT; of each pair one LVT and one SLVT; the single
                                                 gates LVT
core           the other points           65     every cell RVT
total                                     99     1,450 cells
============== ========================== ====== =========================================================================

Each region takes in turn its number of free points nearest the placed cells whose names match its pattern. The result and FIFO regions divide their cells by bit index into the eight bytes, and each byte takes two points of its own, since the bytes' registers lie up to 50 um apart. The table stands in ``flow/config.mk`` (``SPARE_*``), which both the flow and ``make spare-check`` read, so that a change of mix, flavour or count is made there alone. The 1,450 cells are 1.5% of the placed cells, as planned, held to within 0.2 points. The grid's pitch is 13.5 um, not 16 um, because only 66 points of a 16.2 um grid are free of the macros, halos and channels, which holds 1% of the cells.

A spare is named ``spare_<group>_<cell>_<copy>``, such as ``spare_17_nand2_0``. Every input, the flop's clock, data, scan input and scan enable included, is tied to its group's TIELO output, and every output is left without a net. The TIEHI output is left open for a change that needs a constant one. Every spare and the tie nets are under dont_touch, and a change that uses a spare first lifts dont_touch from the spare and its group's tie net, since odb refuses to take a pin off a dont_touch net. The repairs after placement took the SLVT spare flops to RVT while they were free, so the flops are kept too, except during the clock tree step, which frees the unused spare flops for the tree builder (it stops on a dont_touch flop) and keeps them again after the tree. Each spare flop's clock pin is tied to its group's TIELO output, so the tree builder never sees it as a sink, and ``make spare-check`` confirms on the final layout that no spare was resized or removed.

Every check tells an unused spare by its connections, never by its name: each input on a net that a tie cell drives, and no output loaded. A group may therefore lack the spares that a change has taken, and ``make spare-check`` lists them by region (from release 1.3.1, two NAND2x1 and two INVx1 of core group 14). An unused spare flop is on no chain, draws no clock power and is timed in neither mode, and the SLVT budget and the Vt recovery ECO leave the flavours of unused spares as placed. The flow gate passes the unclocked clock pins of unused spare flops and judges any other unclocked register pin, and the floorplan, final and scan shift checks count the unused spare flops against those placed. A spare flop that a change connects to a clock is no longer unused and is checked as any register: it must be on a chain and under ``scan_en``.

Timing budget
-------------

Budgets are the outside delays on each port, counted from the mean clock arrival and given for inputs and outputs alike. The minimum delay is 0 on every port.

======================= ============ ==========================================================================================
Item                    Value        Note
======================= ============ ==========================================================================================
clk period              680 ps       SS, 0.63 V, 100 C
axi_clk period          1360 ps
shift period            5000 ps      both clocks in shift mode
setup uncertainty       20 ps
hold uncertainty        8 ps
derate                  5%           cells and nets, early and late; 10% on SRAMs
west port budget        270 ps       inputs and outputs
east port budget        305 ps       inputs and outputs
AXI4-Lite budget        750 ps       inputs and outputs
rst_n budget            340 ps       half a `clk` period, because the reset is driven by a `clk` register in the NPU's reset controller
axi_rst_n budget        680 ps       half an `axi_clk` period, for the same reason on the configuration clock
scan budget, shift      2500 ps      half the shift period, because the tester launches and captures on the shift clock
scan budget, functional 340 / 680 ps half the period of the chain's clock (340 ps for chains 0 to 14, 680 ps for chain 15),
                                     which keeps the idle scan ports timed without limiting the functional paths
port driver             BUFx2        BUFx2_ASAP7_75t_R on every input, clocks included
port load               4 / 10 fF    4 fF on west outputs, 10 fF on east and south outputs
======================= ============ ==========================================================================================

In shift mode `scan_en` is held high, and the stream, AXI4-Lite and reset ports keep their functional budgets, because the neighbours drive them the same way at either clock.

Port budgets count from this block's mean clock arrival at its port registers, at each corner. An abutting unit must therefore launch and capture its boundary signals with the same clock insertion at its own registers. This is an integration requirement: at each of the SS, TT and FF corners, the neighbour's insertion at its boundary registers must lie within 30 ps of this block's mean arrival at its port registers, the same skew that is allowed at the port registers themselves. With this block's tree planned at about 300 ps of insertion, a neighbour with 100 ps would launch its data about 200 ps before the input registers here see the same edge, so the data would change within their hold window and hold would fail by about 200 ps.

Timing reserve
~~~~~~~~~~~~~~

The final report and the Vt recovery ECO time the layout as sign-off does. OpenROAD extracts the wires from the final DEF, with the platform's via resistance, each corner is timed in a session of its own, and the constraints are read once the wires are loaded, so that every port budget counts from the same register as at sign-off. The steps that repair timing before the final report time both corners in one session on the router's own wires, so they can read setup and hold differently from sign-off.

Sign-off must find at least these reserves on the closed layout and on the ECO:

=========== ====== ==========================================================================
Reserve     Value  Kept by
=========== ====== ==========================================================================
setup at SS 5 ps   the ECO's setup margin of 10 ps, the port setup step's 10 ps on input paths,
                   and a floor of 6 ps on the final report
hold at FF  4 ps   a floor of 6 ps on the final report and on the ECO's hold at FF
=========== ====== ==========================================================================

Each figure comes from the gap between the flow's slack and sign-off's in run 016 (Daydream-DDS runs), over sign-off's 20 worst endpoints of each mode and about 2,300 more. The final report reads setup at most 0.9 ps and hold at most 1.5 ps above sign-off's slack, so its floors are the reserves plus 1 and 2 ps. The ECO's own timing reads setup up to 4.5 ps above sign-off's on input paths, whose budgets count from a register that the two timers can pick apart after the swaps, so a swap must leave 10 ps. Hold repair times the router's own wires, which read hold at the SRAM write pins up to 4.6 ps above sign-off's, so it keeps a margin of 10 ps: the 4 ps reserve, the 4.6 ps of the router's wires and the 1.5 ps that the final report can read above sign-off. With a margin of 5 ps the first pass of run 017 ended at +4.7 ps of hold in the final report, under its floor.

The final report can read more than that above sign-off on an input path too, since each picks the register nearest the mean clock arrival on its own timing: on B, ``scan_in[0]`` to ``act_writer.port_data[64]/SI`` read +7.6 ps there and +4.9 ps at sign-off (run 030). So once the database is finished, the port setup step (``flow/port_setup.tcl``) times it on the extraction of its DEF, at SS in a session of its own, and swaps the RVT buffers on each input-port path under the ECO's margin of 10 ps to LVT, from the port on, until the path reaches it. An LVT buffer has the RVT one's footprint and pins, so no wire changes. The step runs again on the Vt recovery ECO's result, which recovers on the database as finished before the swaps: recovering after them changed 3,669 of the ECO's choices, because a higher worst slack raises the floor of slack that it keeps. On B the step swaps one hold buffer of that path, the two layouts differ from run 027's in that cell alone, and sign-off's setup at SS rises from +4.9 ps (run 031).


Vt
--

Synthesis maps with RVT and LVT. SLVT is allowed only where repair needs it and is held to 28% of cells or less after every stage. The recovery ECO on the closed database swaps cells with setup slack to RVT until RVT reaches 35% of cells; setup is then checked at SS and hold at SS and FF. For release 1.1 the ECO is run again on the closed database of run 021.

Power
-----

Power is judged by `power_mw`, the sign-off command's total at TT on the workload. The target is at most 140 mW, for the closed layout and for the Vt recovery ECO.

Release 1.0 drew 218.6 mW (run 018). The kit's SRAM views charge 1.345 pJ on every edge of every clock pin, whatever the enables, so each of the 35 SRAM clock pins took 3.95 mW (1.345 pJ x 2 edges x 1.47 GHz), 138.5 mW in all. Release 1.1 gates these pins (see Clock gates), so a pin draws that power only in the cycles in which its gate is open.

``make gate-duty`` counts the edges of each gate on the workload run, over every `clk` cycle after the first reset is released (15,552 cycles). Each group's power is its duty x 2 x 1.345 pJ x 1.47 GHz for each pin. The duties below are recorded in run 020.

================ ===== ============ =============================== ============= ==============
Gate group       Gates Plan         Measured duty                   Power (mW)    Ungated (mW)
================ ===== ============ =============================== ============= ==============
bank `rclk`      16    about 50%    32.3% (29.6% to 35.0% by bank)  20.4          63.3
bank `wclk`      16    1.4% to 5.6% 2.5%                            1.6           63.3
offset buffers   2     about 50%    46.9%                           3.7           7.9
parameter memory 1     near 0       0.2%                            0.01          4.0
total            35                                                 25.7          138.5
================ ===== ============ =============================== ============= ==============

The bank read duty lies below the plan's figure because 50% is its ceiling (at most 4S = 8 of the 16 banks are read in a cycle at S = 2), and the count also takes in cycles in which no job runs. The block is therefore expected at about 218.6 - 138.5 + 25.7 = 105.8 mW, plus the gates' own power, which is a few mW at most.

The total alone cannot show whether a gate works, so the SRAMs' per-instance power in the command's report must show each clock pin's power following its gate's duty. Where it does not, the figure is listed as a fault of the command, and the project's own power report on the workload's activity stands in. The measured figures of the first gated layout (run 020) and of the closed layout and its ECO (run 021) are given in their run records. The gates lower the bank current, so the power grid stays as released.

RTL freeze
----------

The RTL was first frozen at commit 3fb6241 ("Start the RTL assertions at the first reset, and run the bench from random start states in CI"), with the files under ``rtl/`` and ``rtl/macros/`` as they stood there, at S = 2, which synthesize to 87,595 cells. That freeze fixes the outline:

=========== ============ ============ =========
Box         Width (um)   Height (um)  Area (um²)
=========== ============ ============ =========
die         272.16       136.08       37,035
core        267.84       131.76       35,291
=========== ============ ============ =========

The core lies 2.16 um inside the die on every side. Its height is 61 steps of 2.16 um (488 rows), so that macros flush with its north and south edges keep their pins on M4 tracks.

The RTL was reopened after that freeze for one power recovery, release 1.1, because the SRAM clock pins took 138.5 mW of release 1.0's 218.6 mW (run 018, see Power). The change is limited to these points:

- a `dds_icg` gate on each of the 35 SRAM clock pins, in `dds_bank_ram`, `dds_offset_ram` and `dds_param_ram`,
- a `dds_gate_check` instance for each gate, with the assertion `memory_clock_follows_access`.

No pipeline stage is added, the ports and their behaviour are unchanged, the outline stays as fixed, and the testbench of release 1.0 is held unchanged. The RTL is frozen again at commit dff6b1f, which release 1.1 builds unchanged.

The RTL was reopened a second time for release 1.3, revision B, to take release 1.2's functional ECO into the source of the next base layout. The change is limited to these points:

- the ReLU of release 1.2, as its RTL patch had it (CONFIG bit 9, its write-data holding bit, snapshot, job copy and the copy retimed beside the result registers, and the sign gates ahead of the output FIFO),
- the ID version field (bits 15:8) taken from `dds_id_version`, which gives each bit a tie cell of its own (see ID version cells below).

ID stays 0x0DD5_0202, because nothing at the ports differs from release 1.2, and the testbench is release 1.2's, held unchanged. The outline stays as fixed. The RTL is frozen again at commit d779eaf, which release 1.3 builds unchanged.

The RTL was reopened a third time for release 1.3.1, because a test failed: with a write or read response waiting, BVALID and RVALID stayed high in the first `axi_clk` cycle of a configuration reset, where an AXI4-Lite slave must drive both low. The change is limited to one point: `dds_axil` takes the `axi_rst_n` pin, and the next state of `axil_bvalid` and `axil_rvalid` is ANDed with it (see Release 1.3.1 below). ID stays 0x0DD5_0202, the testbench is held unchanged, and the extra bench ``tests/axil_reset_tb.sv`` checks the change. The RTL is frozen again at commit a03d0d0. Release 1.3.1's layout is release 1.3's, synthesized from the RTL before this change (``eco/axil_reset_rtl.patch`` taken out of a copy), with the change made in metal.

ID version cells
~~~~~~~~~~~~~~~~

Each of ID bits 15:8 comes from a tie cell of its own, a TIEHIx1 for a one and a TIELOx1 for a zero, instantiated in `dds_id_version` as ``slave.u_id_version.g_bit[N].g_one.tie`` or ``slave.u_id_version.g_bit[N].g_zero.tie`` for version bit N (ID bit N + 8). Synthesis keeps the RTL's tie cells under dont_touch, so none is shared or folded into the read multiplexer, and each drives one gate input of its bit's read path. The floorplan marks the eight cells dont_touch before the tie repair, which would otherwise replace each with a copy beside its load, and stops when it does not find all eight. A later version is set in metal by moving the bit's gate input from its cell to the tie of the other kind, such as a spare group's tie-high.

After a freeze an RTL change needs a reason from a sign-off or run report, a design review finding or a failing test, and the commit that makes it names that reason. A change that is asked for as an ECO leaves the frozen RTL and flow scripts as they are and stands as a patch in ``eco/`` that the ECO applies to a copy.

Release 1.3.1: AXI4-Lite reset repair
-------------------------------------

Release 1.3.1 is release 1.3's layout with BVALID and RVALID cleared while the `axi_rst_n` pin is low, so that both are low from the first `axi_clk` edge that samples the pin low. The change is made in metal on the routed database, after the port setup step (``eco/axil_reset.tcl``). Each of the two registers gets its present D through a NAND2x1 with the net at the D pin of the reset pin register and an INVx1, all four the nearest RVT spares, of core group 14, 17.6 to 20.7 um from the registers. The gates take the pin's net after its port buffer and hold buffers, so the new paths start with the pin register's hold delay. Setup has about half an `axi_clk` period, so the slave's LVT and SLVT spares stay free for changes that need them.

The eight nets whose pins change are routed again under incremental global routing, and no cell is added, removed or moved, as sign-off's frozen check of the closed layout against release 1.3's confirms. The Vt recovery ECO recovers on release 1.3's finished database and extraction, so its swaps are release 1.3's, and ``eco/vt_flavours.tcl`` sets them on the repaired layout. The two layouts therefore differ in cell flavours alone. The new paths keep 33.9 and 35.8 ps of hold at FF (run 032).

The layout's netlist before the repair is proved against release 1.3's RTL, and the repaired netlist against that netlist with the two gates added at the registers' D pins (``make equivalence``), while sign-off's equiv and rtl checks compare the repaired netlist with the RTL as it stands. ``make axil-reset-gates`` runs the extra bench on both final netlists. The GDS differs from release 1.3's in three DRC windows (6,0 to 6,2), where ``make drc-changed`` runs the flow's deck on clips.

Release 1.2: ReLU ECO
---------------------

Release 1.2 added the ReLU of Requantization, under CONFIG bit 9 (RELU), as a functional ECO on the routed database of release 1.1's Vt recovery ECO, and ID read version 2 (0x0DD5_0202 at S = 2). Its RTL and testbench changes were patches in ``eco/`` that the ECO applied to copies, with the frozen RTL and the layout flow left as they were. This section describes that ECO as it was released at commit c36adfd, from which it is rebuilt. From release 1.3 the ReLU is in the RTL (see RTL freeze), and the ECO's script, patches and sign-off configuration are no longer in the repository.

Function
~~~~~~~~

RELU is carried as STRIDE2 is. The slave's write-data holding register gains bit 9, which synthesis had removed from release 1.1 because no register read it. The configuration register RELU is written from it under byte 1 of the write strobe and cleared by the configuration reset, its snapshot is taken when a START is accepted, and the core copies the snapshot at the job's start edge. A core reset clears none of them. A copy of the job's RELU, retimed by one `clk` edge, drives the ReLU (see Timing below). It applies from the edge after the start edge, while a job's first result reaches the FIFO at least 11 edges after that, and the previous job's last result has left the block before its end edge, so every result of a job sees the RELU that the job started with. The ReLU is one gate level on each result bit between the requantizer's result register and the output FIFO, so no stage is added: 11 edges from the last grant to `out_data`, and the throughput is unchanged.

The ECO
~~~~~~~

``eco/relu.tcl`` reads the Vt recovery ECO's database and finds each object that it changes by query, by register name, port name or the net that a pin is on. It adds these cells:

================================ ===== ====================================================================
Cells                            Count Where
================================ ===== ====================================================================
registers                        5     write-data bit 9, RELU, its snapshot and the job's copy, each beside
                                       its STRIDE2 counterpart on the counterpart's clock net and in its
                                       chain; the retimed copy beside the result register nearest the
                                       middle of the eight result register groups, on that register's
                                       clock net and in its chain
cone copies                      11    the gates between each STRIDE2 register's own sources and its D pin,
                                       beside the gates that they copy: bit 8's port buffer, mux and hold
                                       buffer, the muxes of the other three, and the inverters and
                                       buffers on their outputs
read-back and ID                 15    beside ``axil_rdata[8]`` and ``[9]``: the decode of the CONFIG and ID
                                       words from the read address, the read strobe, and one gate on each
                                       bit's D that adds RELU and the ID to bit 9 and takes the ID from bit 8
retimed copy's wire              4     three repeaters, the first an inverter, on the job's copy's 238 um to the retimed copy, at a
                                       pitch of 75 um, and the inverter beside the retimed copy that drives
                                       the sign gates
sign gates                       8     one NOR for each channel beside its result registers, high when RELU
                                       and the result's bit 7 are set
result gates                     64    one OR for each result bit beside its register, which forces the
                                       register's inverted output high and so clears the bit
total                            107   the goal ``cells_added`` of ``dds-relu``
================================ ===== ====================================================================

A result gate goes on the register's output net and takes every load but the scan chain, which keeps reading the register. Where the register's only functional load is a buffer that also feeds a scan input, the gate goes behind that buffer. The script fails if a new gate reaches a scan input.

Each new cell goes on the free sites nearest its target, in rows near it. Every free site holds a filler or a decap, so a site counts as free where only these stand. The fillers under the new cells are removed, and the rows are filled again around them. No other cell moves or is removed, and no cell changes size, so the goals ``cells_moved``, ``cells_removed`` and ``cells_resized`` are 0. The sign-off command counts no filler or decap as a change, and it fails an exception that matches no change, so the ``[frozen]`` table of ``dds-relu`` keeps placement, pins and outline with no exception, and a comment there gives the reason. The ECO's record counts the fillers removed and added.

Only the new nets and those whose pins changed are routed again, by incremental global and detailed routing: the new cells' 107 output nets and 102 existing nets, which are the clock, scan enable and scan nets of the new registers' neighbours, the counterparts' cones' inputs, and the result registers' outputs and loads. That is 209 nets. The detailed router can also reroute a few nets beside the new pins, and can name a net whose pin it cannot reach, which is then routed again too. The goal ``nets_rerouted`` allows 10% over the script's nets for these, 230 nets.

Timing
~~~~~~

The job's copy sits with the job control, 224 um from the middle of the result register groups. From a sign gate, the path through the FIFO's head to `out_data` takes about 330 ps at SS, and the head register's clock arrives 55 ps before the job copy's, which leaves the wire about 170 ps of the period. With five RVT repeaters that path missed setup by 481 ps (design review DR-25). The retimed copy beside the result registers takes the job's copy over a whole period. In RVT the retimed copy's path to the FIFO still missed setup by 70.7 ps, so the retimed copy, its driver and the sign gates are SLVT, and the result gates LVT. The first repeater inverts, so that the retimed copy holds RELU itself, as the RTL's register does. The other new cells are RVT.

No timing exception is added, and the reserves of Timing reserve hold for the ECO's layout. The paths that the ECO adds, from ``make relu-paths`` on the ECO's database at each corner (run 023), are:

================================= ============= =============
Path                              Setup at SS   Hold at FF
================================= ============= =============
port to write-data bit 9          +255.7 ps     +25.7 ps
CONFIG write                      +754.1 ps     +67.1 ps
snapshot at START                 +101.2 ps     +58.3 ps
snapshot to the job's copy        +157.4 ps     +32.8 ps
job's copy to the retimed copy    +181.0 ps     +142.7 ps
retimed copy to the FIFO          +63.7 ps      +67.3 ps
result register to the FIFO       +46.9 ps      +44.1 ps
CONFIG and ID read-back           +113.6 ps     +26.9 ps
================================= ============= =============

Hold at FF on every new path is above the 4 ps reserve without repair, so the ECO adds no hold buffer.

Power and Vt
~~~~~~~~~~~~

``dds-relu`` restates the product's goals, power at most 140 mW at TT on the workload and leakage at most 2.63 mW, the Vt recovery ECO's goal. The ECO's cells are 0.1% of the block's, so both stay near release 1.1's figures. The Vt rules hold for the ECO's database, which ``make relu-vt-mix`` checks: SLVT at most 28% and RVT at least 35% of cells.

