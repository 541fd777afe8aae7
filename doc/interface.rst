Steppe-TFU interface
====================

Steppe-TFU filters 2x2 pixel quads for one shader core. You send it a request that names a quad, a kernel size
k from 1 to 31 and a mode, and the texture L1 sends the quad's footprint window as fill beats. The block
returns one RGBA FP16 pixel per cycle, in request order. Software writes the kernels and controls memory BIST
through an AHB-Lite register file on the fabric clock.

All numbers in this document are for ``TAPS`` = 4, the taps filtered per slice per cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.06 GHz (0.943 ns). Drives everything but the register file.
   * - ``rst_n``
     - in
     - Core reset, active low. It can be asserted at any time and is released through a two-flop
       synchronizer in the block. A low pulse of any length is a whole core reset.
   * - ``hclk``
     - in
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``. Drives the register file.
   * - ``hresetn``
     - in
     - Fabric reset, active low. It must be released synchronously to ``hclk``, as AHB-Lite requires, with the
       timing of an ``ahb_*`` input.

Each clock may run at any frequency up to its rated one, in any ratio to the other.

Request port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - A request is presented.
   * - ``req_ready``
     - out
     - The block takes the request in this cycle. Registered, low while the core is in reset.
   * - ``req_data[63:0]``
     - in
     - The request word below.

A transfer takes place in a cycle in which ``req_valid`` and ``req_ready`` are both high. Once ``req_valid`` is
high it must stay high, with ``req_data`` unchanged, until the transfer.

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - ``slot``
     - The slice that filters the quad, 0 to 7. The requester chooses the slot.
   * - 7:3
     - ``ksize``
     - Kernel size k, 1 to 31. A value of 0 is filtered as k = 1.
   * - 8
     - ``mode``
     - 0 selects the box filter (every weight is 1), 1 the weighted filter.
   * - 16:9
     - ``wbase``
     - Weight memory address of the first word of the kernel. Not read in box mode.
   * - 63:17
     - reserved
     - Not read.

Fill port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fill_grant_valid``
     - out
     - A window has been opened for the slot in ``fill_grant_slot``. One-cycle pulse, registered. The L1
       must take every grant. There is no ready signal.
   * - ``fill_grant_slot[2:0]``
     - out
     - Slot of the window opened. Between grants it holds the last granted slot, 0 after a core reset.
   * - ``fill_valid``
     - in
     - A fill beat is presented.
   * - ``fill_ready``
     - out
     - The block takes the beat in this cycle. Registered, low while the core is in reset.
   * - ``fill_slot[2:0]``
     - in
     - The slot that the beat is for.
   * - ``fill_data[511:0]``
     - in
     - Sixteen RGBA8 texels.

The block opens a window for every accepted request, in request order, once the slot's slice has a free
footprint set. It then sends one grant. You must present the beats of a window only after its grant, and the
beats of one slot in grant order. The beats of different slots may be interleaved in any order. Valid and ready
follow the same rule as the request port.

A window for kernel size k is (k+1) x (k+1) texels from the window origin, which is the texel under the
upper-left pixel of the quad. It is sent as n x n beats, n = ceil((k+1)/4). Beat j carries the 4x4 texel block
at window offset (4 (j mod n), 4 (j div n)). Texel i of a beat, i = 0 to 15, lies at offset (i mod 4, i div 4)
in the block and occupies ``fill_data[32i+31:32i]``. A texel holds R in bits 7:0, G in 15:8, B in 23:16 and
A in 31:24, as unsigned 8-bit values. Texels of a beat that lie beyond the window are stored but never read.

.. list-table:: Beats a window
   :header-rows: 1

   * - k
     - Window
     - n
     - Beats
   * - 1
     - 2 x 2
     - 1
     - 1
   * - 5
     - 6 x 6
     - 2
     - 4
   * - 16
     - 17 x 17
     - 5
     - 25
   * - 31
     - 32 x 32
     - 8
     - 64

The requirements name only a valid/ready fill port. ``fill_slot`` is added because beats of different slots must
interleave to reach the fill rate, and the grant because a request can wait at dispatch after it has been
taken at the port. Without the grant, a beat for such a request would stop every other slot's beats.

A slice takes at most one beat every two cycles, and it holds two beats of credit that return five to seven
cycles after a beat is taken. The port therefore runs at one beat a cycle only while beats of at least four slots
are interleaved, or three of slots 0, 1 and 5. A beat for a slot that has no open window waits, and so blocks all the beats behind
it, until a window of that slot opens. Because ``fill_ready`` cannot depend on ``fill_slot``, the port's two-entry
input buffer takes such a beat and at most one beat behind it before ``fill_ready`` falls.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``
     - out
     - A result pixel is presented. Registered, low while the core is in reset.
   * - ``res_ready``
     - in
     - The receiver takes the pixel in this cycle.
   * - ``res_data[63:0]``
     - out
     - One pixel as four FP16 values: R in 15:0, G in 31:16, B in 47:32 and A in 63:48.

Each request returns four pixels, in the order p = 0, 1, 2, 3 of the quad, where pixel p lies at
(p mod 2, p div 2) from the window origin. Requests return in the order in which they were accepted, whatever
their slots. ``res_data`` is held while ``res_valid`` is high and ``res_ready`` is low. A request has returned
once its fourth pixel has been taken.

Filter arithmetic
-----------------

For pixel p at (px, py) and channel c, the slice forms the sum

    S(p, c) = sum over ty = 0 .. k-1 and tx = 0 .. k-1 of w(tx, ty) * T(px + tx, py + ty, c)

where T is the texel at that window offset. In box mode w = 1. In weighted mode w(tx, ty) is the signed
12-bit field j = tx mod 4 of weight memory word

    (wbase + ty * ceil(k/4) + tx div 4) mod 256

which lies in bits 12j+11 to 12j of the word. A kernel row therefore takes ceil(k/4) words, and a 31x31 kernel
248 words. Bits 63:48 of a word, and the fields of a row's last word beyond k, are never read. The layout follows
``TAPS``: with ``TAPS`` = 5 a word holds five weights in bits 59:0 and a row takes ceil(k/5) words.

The weight sum W is the sum of w(tx, ty) over the same k x k taps (k squared in box mode). S is held in 30 bits
and W in 22 bits, signed, and neither can overflow.

Normalization
-------------

Each channel sum is divided by the weight sum and rounded to FP16. The reciprocal is formed from a 128-entry
table and one Newton step, so that the result is exactly defined by the integer steps below. All shifts
truncate.

1. If W = 0, set the zero-sum flag and take y = 2^22 and e = 0, so that the result is S itself.
2. Otherwise let w = abs(W), e the position of the leading one of w (0 to 20), and wn = w << (20 - e).
3. Let i = wn[19:13] and t = round(2^22 / (257 + 2i)), rounding halves up (t = 16320 at i = 0, 8208 at
   i = 127).
4. p = (wn * t) >> 14, d = 2^21 - p, and y = (t * d) >> 12.
5. For each channel, m = abs(S) and the exact value is v = m * y / 2^(22 + e).
6. The result is v rounded to the nearest FP16 value, ties to even, with subnormals. A value of 65520 or more
   becomes infinity, as IEEE 754 rounding gives. The sign bit is set when exactly one of S and W is negative.

So a zero sum returns the unscaled sums, rounded to FP16, a negative sum is divided by its magnitude with the sign
restored, and a result beyond the FP16 range becomes infinity of its sign. A sum of zero with a negative weight
sum gives -0. Apart from W = 0, y stays below 2^22, and a nonzero sum never rounds to zero.

Kernel updates
--------------

Weights are written through ``WADDR``, ``WDATA_LO`` and ``WDATA_HI``, and each word goes to the weight memories
of all eight slices. A kernel must never change under a weighted request, so weight writes are only accepted
under the kernel hold:

1. Set ``CTRL.KHOLD``. Dispatch then stops issuing weighted requests. Box requests go on.
2. Poll ``STATUS.KHOLD_ACK`` until it reads 1. It rises once dispatch has stopped and every weighted request
   that was issued to a slice before the hold has returned its last pixel.
3. Write ``WADDR`` once, then ``WDATA_LO`` and ``WDATA_HI`` for each word. Writing ``WDATA_HI`` writes the word
   and increments ``WADDR``.
4. Clear ``CTRL.KHOLD``. ``KHOLD_ACK`` falls once dispatch has seen the release.

A write of ``WDATA_HI`` while the hold is not requested or ``KHOLD_ACK`` is 0, while the core is in reset, or while
BIST runs gets an ERROR response and writes nothing. A release of the hold while ``WPEND`` is 1 takes effect once
the word has been written, and a ``WDATA_HI`` write whose data phase starts while ``WPEND`` is 1 waits and is then
written; a later one gets ERROR. A write of ``WDATA_HI`` while the previous word is still crossing to ``clk``
(``STATUS.WPEND``) is held with wait states until it has been written. If ``KHOLD`` is set again before
``KHOLD_ACK`` has fallen from the previous hold, the new hold takes effect only after it has fallen, so wait until
``KHOLD_ACK`` reads 0 before you set ``KHOLD`` again.

``KHOLD`` is 1 after reset. After power-up you write the kernels and then clear ``KHOLD``. Weighted requests
sent before that wait at dispatch, and hold all requests behind them.

Memory BIST
-----------

Writing 1 to ``CTRL.BIST_START`` runs March C- on all 72 memories. Dispatch stops issuing requests, waits until
every request issued to a slice has returned its last pixel, and then starts the engines of all slices together.
Requests that still wait at dispatch stay there until the test ends. Set ``KHOLD`` before you start BIST and keep
it set until the kernels have been written again. Requests
are held until every engine has finished, which takes about 2,600 cycles of ``clk``. ``STATUS.BIST_DONE`` and
``BIST_RESULT`` then report the outcome. The test leaves zeros in every memory, so you must write the kernels
again before the next weighted request.

Register file
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[31:0]``
     - in
     - Address. Bits 7:2 are decoded, the others are not read.
   * - ``ahb_htrans[1:0]``
     - in
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - Write when high.
   * - ``ahb_hsize[2:0]``
     - in
     - Must be 2 (32 bits). Any other size gets an ERROR response.
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - Not read.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data.
   * - ``ahb_hready``
     - in
     - The previous transfer on the bus has completed.
   * - ``ahb_hreadyout``
     - out
     - The slave's transfer completes in this cycle.
   * - ``ahb_hresp``
     - out
     - OKAY (0) or ERROR (1), with the usual two-cycle ERROR response. An ERROR response follows the two OKAY
       wait states, so ``ahb_hreadyout`` is low for three cycles.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x54465501
     - Block identifier.
   * - 0x04
     - ``CTRL``
     - RW
     - 0x1
     - Bit 0 ``KHOLD``, the kernel hold. Bit 1 ``BIST_START``, write 1 to start BIST, reads 0.
   * - 0x08
     - ``STATUS``
     - RO
     - see text
     - Bit 0 ``KHOLD_ACK``, bit 1 ``WPEND``, bit 2 ``CORE_RST`` (the core is in reset), bit 3
       ``BIST_BUSY``, bit 4 ``BIST_DONE``, bit 5 ``BIST_FAIL`` (any memory failed), bit 6 ``IDLE`` (no
       request accepted and unreturned).
   * - 0x0C
     - ``FLAGS``
     - RW1C
     - 0x0
     - Bit 0 ``ZERO_SUM``, a quad had a weight sum of 0. Bit 1 ``BUS_ERR``, an access got an ERROR response.
       Sticky, cleared by writing 1.
   * - 0x10
     - ``WADDR``
     - RW
     - 0x0
     - Bits 7:0, the weight word address.
   * - 0x14
     - ``WDATA_LO``
     - RW
     - 0x0
     - Bits 31:0 of the weight word.
   * - 0x18
     - ``WDATA_HI``
     - RW
     - 0x0
     - Bits 63:32 of the weight word. A write writes the word to ``WADDR`` in every slice.
   * - 0x1C
     - ``BIST_RESULT``
     - RO
     - 0x0
     - Bit s is set when a memory of slice s failed the last BIST.

An access to any other offset, a write of 1 to ``BIST_START`` while the core is in reset or BIST runs, and a write
to a read-only register get an ERROR response and change nothing. Bits that the table does not name read 0 and
ignore writes. Multi-bit status that comes from the core is a held word qualified by one synchronized flag, so a
read never returns part of an update.

Every transfer takes two wait states, and one that starts in the first cycle after ``hresetn`` is released takes
three.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - ``req_ready``, ``fill_ready``, ``res_valid`` and ``fill_grant_valid`` go low. They are low from the second
       rising edge of ``clk`` after ``rst_n`` falls, and a transfer at the first is dropped with the rest. Every
       accepted request, open window and result is dropped, and grants sent before the reset are void. A running
       BIST stops without a result. ``STATUS.CORE_RST`` reads 1, and weight writes and ``BIST_START`` get ERROR.
       ``BIST_DONE`` and ``BIST_RESULT`` are cleared. A weight word still on its way to the slices is dropped, or
       written in some slices only, and ``WADDR`` has already moved past it. The memories otherwise keep their
       contents, so the kernels need not be written again, unless the reset stopped a BIST or a weight write.
   * - ``rst_n`` released
     - ``req_ready`` and ``fill_ready`` are high by the fifth rising edge of ``clk`` after the release. A request
       presented in the first cycle after the release is taken when ``req_ready`` rises.
   * - ``hresetn`` low
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the second rising edge of ``hclk`` after ``hresetn``
       falls. Every register returns to its reset value, so ``KHOLD`` is 1 and dispatch holds new weighted
       requests. A weight word not yet written in the core is dropped. A running BIST completes, and requests stay
       held until it does, but its result is not reported. ``BIST_BUSY`` reads 0 meanwhile, and a weight write or
       BIST start made in that time waits in the core until the test ends. Requests waiting at dispatch may be
       issued between the two tests or held through both. A BIST start that still waits for requests to drain is
       dropped. Requests, fills and results otherwise go on.
   * - ``hresetn`` released
     - A transfer may start in the first cycle. Its data phase is extended with wait states until the
       register file has left reset, at most three cycles of ``hclk``.

Cases that meet on one resource
-------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests for one slot
     - The second opens the slice's other footprint set and is filtered after the first. A third opens a
       set once the first quad has been filtered, while the first quad's pixels may still wait to leave. A
       grant therefore never comes while two earlier windows of the slot are incomplete. A request that
       finds both sets busy waits at dispatch, and so do all requests behind it.
   * - A request whose slot has no free set
     - It waits at dispatch. Requests behind it wait too.
   * - Fill beat for a slot with no open window
     - The beat waits on the port until a window of that slot opens. It is a protocol error of the L1 and
       blocks the port.
   * - Weighted request during a kernel hold
     - It waits at dispatch until the hold is cleared, and requests behind it wait too. It is filtered with
       the whole new kernel.
   * - Weighted request issued to its slice before the hold
     - It is filtered with the whole old kernel. ``KHOLD_ACK`` waits for its last pixel. A request that was taken
       at the port but still waits at dispatch when the hold arrives is filtered with the new kernel.
   * - Weight write without ``KHOLD_ACK``
     - ERROR response. Nothing is written.
   * - BIST started with requests in flight
     - Every request issued to a slice completes with correct results before the test starts. Requests that
       still wait at dispatch are filtered after the test.
   * - Weight write or BIST start during BIST
     - ERROR response.
   * - Zero weight sum
     - The unscaled sums are returned and ``FLAGS.ZERO_SUM`` is set.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable of every scan chain. Also enables every clock gate.
   * - ``test_mode``
     - in
     - Holds both resets inactive, so that scan controls every flop. 0 in functional use.
   * - ``scan_in[57:0]``
     - in
     - Chain inputs. Chains 0 to 47 are six a slice (slice s has 6s to 6s+5), chains 48 to 56 the core
       clock's flops of the top, and chain 57 the register file's.
   * - ``scan_out[57:0]``
     - out
     - Chain outputs.
