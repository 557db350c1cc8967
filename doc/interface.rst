Daydream-DDS interface
======================

Daydream-DDS is a hard macro with four interfaces: two streams on the west edge, one stream on the east edge and an AXI4-Lite slave on the south edge. This page gives everything that can be seen at the ports and in the registers. The arithmetic, the pipeline and the clocking are in the Daydream-DDS specification.

Ports
-----

Every port is synchronous to the clock named in the table. Inputs are sampled on the rising edge, and outputs change only after a rising edge.

============== ===== ======== ===== ======================================================
Port           Dir   Width    Clock Use
============== ===== ======== ===== ======================================================
clk            in    1              core clock, 680 ps
axi_clk        in    1              configuration clock, clk divided by two
rst_n          in    1        clk   core reset, active low, synchronous
axi_rst_n      in    1        axi   configuration reset, active low, synchronous
act_valid      in    1        clk   activation beat valid
act_ready      out   1        clk   activation beat accepted
act_data       in    128      clk   two pixels of eight INT8 channels
prm_valid      in    1        clk   offset or parameter beat valid
prm_ready      out   1        clk   offset or parameter beat accepted
prm_tag        in    2        clk   beat type
prm_data       in    128      clk   beat contents
out_valid      out   1        clk   result pixel valid
out_ready      in    1        clk   result pixel accepted
out_data       out   64       clk   one result pixel, eight INT8 channels
axil_awvalid   in    1        axi   write address valid
axil_awready   out   1        axi   write address accepted
axil_awaddr    in    12       axi   write byte address
axil_wvalid    in    1        axi   write data valid
axil_wready    out   1        axi   write data accepted
axil_wdata     in    32       axi   write data
axil_wstrb     in    4        axi   write byte strobes
axil_bvalid    out   1        axi   write response valid
axil_bready    in    1        axi   write response accepted
axil_bresp     out   2        axi   write response
axil_arvalid   in    1        axi   read address valid
axil_arready   out   1        axi   read address accepted
axil_araddr    in    12       axi   read byte address
axil_rvalid    out   1        axi   read data valid
axil_rready    in    1        axi   read data accepted
axil_rdata     out   32       axi   read data
axil_rresp     out   2        axi   read response
scan_en        in    1        both  scan shift enable, low in functional mode
scan_in        in    16       both  scan chain inputs
scan_out       out   16       both  scan chain outputs
============== ===== ======== ===== ======================================================

A transfer takes place on a rising edge at which both valid and ready are high. Valid never waits for ready. Once valid is high, the data must stay unchanged until the transfer. The block keeps the same rule on `out_valid` and `out_data`, and on the AXI4-Lite BVALID and RVALID. No ready output depends combinationally on an input: every handshake output is driven by a register.

In functional mode `scan_en` must be low. The scan ports are described in the specification's section on test.

Activation stream
-----------------

An activation beat carries two neighbouring pixels of one input row. Pixel 2k is in bits 63:0 and pixel 2k+1 in bits 127:64, with channel c of a pixel in bits 8c+7 to 8c. Channels are signed INT8.

A job of input width W and height H takes H rows of ceil(W / 2) beats each, rows from top to bottom and each row from left to right. When W is odd the upper half of a row's last beat is ignored. No other beats belong to the job.

The block accepts an activation beat only while a job is running and only up to the job's last beat. `act_ready` is low between jobs, and it is low while the row buffer has no room for the row that the beat belongs to (the specification's section on the rolling buffer). A source may therefore present the next job's first beat early: it is accepted once that job has started.

Offset and parameter stream
---------------------------

`prm_tag` gives the type of each beat.

=== ================= ===========================================================================
Tag Beat              Effect
=== ================= ===========================================================================
0   offset word       four offset entries of the current job
1   parameter low     bits 127:0 of a parameter word, held in the block
2   parameter high    bits 255:128 of a parameter word. The word, with the held low half, is
                      written to the parameter memory at the write pointer, and the pointer
                      steps by one, from 63 to 0.
3   parameter address sets the parameter write pointer to `prm_data[5:0]`; other bits are ignored
=== ================= ===========================================================================

Every tag code is defined, so there is no reserved code. A high half that follows no low half uses the low half held last (zero after reset). The write pointer and the held low half are reset by `rst_n`.

Offset words
~~~~~~~~~~~~

An offset entry is 32 bits: dy in bits 31:16 and dx in bits 15:0, each a signed Q11.4 number of pixels. Entry j of an output row is in word floor(j / 4), bits 32(j mod 4)+31 to 32(j mod 4). Entry j belongs to output pixel floor(j / 9) and tap j mod 9, where tap t = 3 ky + kx for kernel row ky and column kx. Every output row starts on a new word, and the unused entries of its last word are ignored, so a row of Wo output pixels takes ceil(9 Wo / 4) words. The job's rows come in order, Ho rows in all.

An offset beat is accepted only while a job is running, only up to the job's last offset word, and only when the offset buffer for its row is free (a row is buffered while the row before it is issued). A beat with tag 0 that arrives between jobs waits at the head of the stream, with `prm_ready` low, until the next job starts. Beats behind it, parameter beats included, wait with it. A host must therefore send a job's parameter words before the job's offsets, and must start the job before its offsets can drain.

Parameter words
~~~~~~~~~~~~~~~

The parameter memory holds 16 channel groups of four 256-bit words. Group g uses addresses 4g to 4g+3.

==== ========= ======================================================================
Word Bits      Contents
==== ========= ======================================================================
0    255:0     kernel taps 0 to 3. Tap t, channel c is in bits 64t+8c+7 to 64t+8c
1    255:0     kernel taps 4 to 7. Tap t, channel c is in bits 64(t-4)+8c+7 to 64(t-4)+8c
2    63:0      kernel tap 8. Channel c is in bits 8c+7 to 8c
2    127:64    shifts. Channel c is in bits 64+8c+5 to 64+8c; bits 64+8c+7 and 64+8c+6 are ignored
2    255:128   scales, unsigned 16-bit. Channel c is in bits 128+16c+15 to 128+16c
3    255:0     biases, signed 32-bit. Channel c is in bits 32c+31 to 32c
==== ========= ======================================================================

Kernel taps are signed INT8. Parameter beats are accepted at any time while the core is out of reset, except while the job's group is read into the core at the start of a job. A job uses the parameter words as they were at its start, so a parameter write during a job, to any address, does not change that job.

A job's start edge is the `clk` edge at which the core takes the start, the first `clk` edge after the `axi_clk` edge at which the START write takes effect. `prm_ready` is low after each of the five `clk` edges that follow the start edge, while the group is read, so no beat is accepted at the second to sixth edges after the start edge. A parameter word whose high half is accepted at the first edge after the start edge, or earlier, is written before the read and belongs to the job.

`prm_ready` is a register, so it cannot depend on the tag of the beat that is presented in the same cycle. After each `clk` edge it is set by the first row of this table that matches the cycle before the edge.

================================================= ======================================================
Cycle before the edge                             `prm_ready` after the edge
================================================= ======================================================
the edge is one of the five after a start edge    low
a beat is presented and not accepted              high if a beat of that tag would be accepted
an offset beat is accepted                        high if the job's next offset word would be accepted
a parameter beat is accepted, or no beat is       high if an offset word would be accepted
presented
================================================= ======================================================

An offset word is accepted while a job runs, up to the job's last offset word, when the buffer for the word's row is free. During a job with an offset buffer free, beats of either type are therefore accepted every cycle. Wherever no offset word would be accepted (between jobs, after the job's last offset word, or while the next row's buffer is busy), `prm_ready` is low for one cycle after every parameter transfer, and a beat presented in that cycle is accepted in the cycle after it. Parameter beats then pass at most every second cycle. A parameter beat accepted at a start edge is followed by six cycles with `prm_ready` low.

Result stream
-------------

A result beat is one output pixel. Channel c is in bits 8c+7 to 8c, as a signed INT8. In a job started with RELU set in CONFIG, a channel that would be negative leaves as 0. Pixels leave in raster order of the output image: Ho rows of Wo pixels. `out_valid` stays high until the transfer, whatever `out_ready` does.

From the grant of a pixel's last sample to its result at `out_data` the latency is 11 edges when `out_ready` has been high since that grant, and never more than 13. Backpressure on `out_ready` stops the issue of new samples before it can delay a pixel that is past its grant; a pixel only waits in the output FIFO behind pixels that the east port has not accepted.

Registers
---------

The registers sit on `axi_clk`, at byte addresses in a 4 KB space. Every register is 32 bits wide and word aligned. `axil_awaddr[1:0]` and `axil_araddr[1:0]` are ignored.

======= ========== ====== ============ ===================================================
Address Name       Access Reset        Fields
======= ========== ====== ============ ===================================================
0x000   CTRL       W      0            bit 0 START: writing 1 requests a job. Reads 0.
0x004   STATUS     R/W1C  0x0000_0000  bit 0 BUSY (R), bit 1 DONE (W1C), bit 2 ABORTED
                                       (W1C), bit 3 START_IGNORED (W1C), bit 4 CORE_RESET (R)
0x008   CONFIG     R/W    0x0000_003F  bits 5:0 WIDTH_M1, bit 8 STRIDE2, bit 9 RELU,
                                       bits 15:12 GROUP, bits 25:16 HEIGHT_M1
0x00C   JOB_CYCLES R      0            core cycles of the running or last job
0x010   JOB_PIXELS R      0            result pixels sent by the running or last job
0x014   ID         R      0x0DD5_02S   bits 31:16 0x0DD5, bits 15:8 version 2, bits 7:0 S
======= ========== ====== ============ ===================================================

Unused bits read 0 and ignore writes. A write takes effect on the bytes whose WSTRB bit is set. CTRL and STATUS act only on byte 0.

CONFIG gives the next job's input width W = WIDTH_M1 + 1 (1 to 64), input height H = HEIGHT_M1 + 1 (1 to 1024), stride s = 2 when STRIDE2 is set and 1 otherwise, and channel group GROUP. The output image is Wo = floor((W - 1) / s) + 1 by Ho = floor((H - 1) / s) + 1 pixels.

RELU (reset 0) turns on a ReLU for the next job. Each channel's INT8 result q then leaves as max(q, 0), taken after rounding and saturation, so every result byte with bit 7 set becomes 0. A small negative product that rounds to 0 stays 0. The ReLU changes neither the latency nor the throughput.

ID reads 0x0DD5_0202 at S = 2. The release 1.1 block reads version 1 (0x0DD5_0102), ignores a write of CONFIG bit 9 and reads that bit as 0, so you can tell from ID whether RELU is there.

STATUS fields:

============= =========================================================================================
Field         Meaning
============= =========================================================================================
BUSY          a start is pending in the slave, or the core is running a job. BUSY reads 0 while CORE_RESET is high
DONE          set when a job has sent its last result pixel
ABORTED       set when a core reset drops a running job or a pending start
START_IGNORED set when START is written while BUSY is high
CORE_RESET    the core is in reset, including the lag of its reset tree
============= =========================================================================================

A job's end edge is the `clk` edge after its last transfer at the east port, because the core registers each transfer before it counts it. DONE is set at the first `axi_clk` edge after the end edge, and BUSY falls at the same edge unless a start is pending.

JOB_CYCLES is cleared at the job's start edge and counts each later `clk` edge up to and including the edge of the job's last transfer, where it stops. It ends at the number of `clk` cycles from the start edge to the last transfer, which is one less than the number from the `axi_clk` edge at which the START write takes effect. It wraps at 2^32. JOB_PIXELS counts the job's transferred pixels in bits 16:0. Both are cleared at the next start edge and by `rst_n`. They are core registers that the slave reads directly.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

AWREADY and WREADY are independent, so address and data may arrive in either order or together. Each is high while its holding register is empty, no write response is waiting and the core is not in reset (CORE_RESET low). A write takes effect at the edge that raises BVALID, which is the first edge at which both address and data are held. BVALID stays high until BREADY, and no new address or data is accepted until then. A write that takes effect at edge 0 of a configuration reset gets no response, because BVALID is held low from that edge (see Resets).

ARREADY is high while no read response is waiting. The register is read at the accepting edge, and RVALID rises there, apart from a read accepted at edge 0 of a configuration reset, which gets no response. The read returns the values that the registers hold just before that edge, so a field or count that changes at the accepting edge shows only in the next read. Reads are served while the core is in reset, so a host can poll STATUS.

Responses are OKAY (0) for every mapped address, read-only registers included (a write to them is ignored). An unmapped address gives SLVERR (2), reads return 0 and writes have no effect.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read and write of one register at one edge
     - the read returns the value before the write
   * - START while BUSY
     - ignored, START_IGNORED is set, the running job is unchanged
   * - START at the edge that a job ends in the core
     - the job end is seen first: BUSY stays high for the new job, DONE is set
   * - START while CORE_RESET is high
     - the start is dropped and ABORTED is set
   * - CONFIG written while BUSY
     - stored for the next job; the running job keeps its copy
   * - RELU written while BUSY
     - stored for the next job; the running job keeps the RELU that it started with
   * - RELU at a START
     - the slave takes RELU into its snapshot with the rest of CONFIG when it accepts the START, and the core copies the snapshot at the start edge
   * - W1C of DONE at the edge that sets DONE
     - DONE ends set
   * - W1C of ABORTED or START_IGNORED at the edge that sets it
     - the flag ends set
   * - STATUS read at the edge that sets DONE
     - the read returns BUSY high and DONE low for that job, and the next read shows DONE
   * - Core reset with a start pending
     - the start is dropped and ABORTED is set
   * - Core reset during a job
     - the job is dropped and ABORTED is set when the core reset is seen
   * - Configuration reset during a job
     - the job goes on with its copy. DONE is set if the job's end edge comes at or after `axi_clk` edge 4 after the first edge that samples `axi_rst_n` high. A job that ends earlier sets no flag
   * - Configuration reset with RELU set
     - RELU reads 0 afterwards; a running job keeps its copy, ReLU included, to its end
   * - Core reset with RELU set
     - RELU, its snapshot and the job's copy are kept, and the next job uses RELU as it was written
   * - Both resets overlapping during a job (the core reset's edge 0 no later than two `clk` edges after the first edge that samples `axi_rst_n` high)
     - the job is dropped, and afterwards BUSY, DONE and ABORTED read 0, so no flag records it
   * - Parameter beat during a job's parameter read
     - waits, `prm_ready` low
   * - Parameter write to the running job's group
     - stored; the running job keeps the parameters read at its start
   * - Offset beat between jobs or past the job's rows
     - waits, `prm_ready` low, until the next job starts
   * - Offset beat for a row whose buffer is busy
     - waits, `prm_ready` low
   * - Activation beat between jobs or past the job
     - waits, `act_ready` low, until the next job starts
   * - Activation row that would overwrite a needed row
     - waits, `act_ready` low (rolling buffer)

Resets
------

`rst_n` resets the core alone, and `axi_rst_n` the AXI4-Lite slave and register file alone. Both are synchronous and active low. The lags below count rising edges of the reset's own clock, with edge 0 the first edge at which the pin's register samples the reset asserted.

================================================ ===================================================
Event                                            Edge
================================================ ===================================================
`act_ready`, `prm_ready`, `out_valid` low        from edge 1
every core register in its reset state           from edge 3
CORE_RESET seen high by the slave                by the second `axi_clk` edge after `clk` edge 1
`act_ready`, `prm_ready` high at the earliest    edge 4 after the first edge that samples `rst_n` high
BVALID, RVALID low                               from `axi_clk` edge 0
AWREADY, WREADY, ARREADY low                     from `axi_clk` edge 1
register file in its reset state                 from `axi_clk` edge 3
AXI4-Lite readies high at the earliest           `axi_clk` edge 4 after the first edge that samples `axi_rst_n` high
================================================ ===================================================

The minimum reset lengths are 16 `clk` cycles for `rst_n` and 8 `axi_clk` cycles for `axi_rst_n`. Either may be asserted alone or together with the other, at any time.

A core reset drops the running job, the output FIFO, the row buffer contents and the offsets. It keeps the parameter memory contents. While the core is in reset the slave holds AWREADY and WREADY low and still serves reads. A configuration reset returns the register file to its defaults, RELU cleared, and leaves a running job to finish with its own copy of the configuration. A core reset leaves CONFIG as it is. A start accepted at edge 0 of the configuration reset, or earlier, still reaches the core, because the core takes a start one `clk` cycle after the slave accepts it. Neither reset alone ever raises a start or a completion in the other domain.
