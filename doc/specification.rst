Steppe-TFU specification
========================

Steppe-TFU is the sampler of a mobile GPU texture unit, and each shader core has one. It takes a request for a
2x2 pixel quad, filters the quad's footprint window with a box or a programmed kernel of up to 31x31 taps, and
returns RGBA FP16 pixels, one a cycle, in request order. Eight identical filter slices do the arithmetic. The top
level dispatches requests, distributes texel fills, orders and normalizes the results, and holds the AHB-Lite
register file. The block is built in ASAP7 for 1.06 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels:
the slice partition ``tfu_slice``, hardened once and placed eight times, and the top level ``steppe_tfu``, an L
that wraps around the shader core's texture L1.

What you see at the ports and registers is specified in Steppe-TFU interface. This document describes how the
block meets that contract and derives its main sizes and margins. A figure that a run measured names that run,
and the run's record is kept in runs/. Every other figure is derived from the arithmetic shown here.

Data flow
---------

A request enters dispatch, which issues it to the slice named by its slot once that slice holds fewer than two
requests whose last tap group it has not yet read, so that the slice has a free footprint set. At issue,
dispatch sends the command to the slice and a fill grant to the L1, and a relay carries the slot to the order
queue at the far end of the long leg. The L1 answers with the window's fill beats, which the fill distribution
steers to the slice by ``fill_slot``. The slice filters the quad from one footprint set while its other set fills,
and announces the quad when it reads its last tap group. Each finished pixel waits in its accumulator until its
slot in the output register has drained. Result ordering pops the order queue and reads the four pixels of the
slot at its head over a shared bus. The normalizer divides each pixel by the quad's weight sum
and rounds it to FP16 on the way to the result port.

One window serves all four pixels of the quad, and each texel is fetched once. The thesis on space-varying
kernel processing of astronomical images with the T*CORE processor (Section 3.5.1) shows the same reuse for a
block of pixels under one kernel.

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
   * - Footprint banks
     - Two sets of four ``fakeram7_128x64`` banks. A set holds a 32x32 window, two texels a word. One set fills
       while the other is filtered.
   * - Fill staging
     - Two 512-bit beat registers. Each beat is written into the fill set over two cycles.
   * - Weight memory
     - One ``fakeram_256x64`` with ``TAPS`` signed 12-bit weights a word.
   * - Alignment crossbar
     - Rotates the bank words that hold ``TAPS`` consecutive texels, from any offset, into the tap registers.
   * - Multiply lanes
     - ``TAPS`` x 4 lanes, an unsigned 8-bit texel channel times a signed 12-bit weight, in two stages.
   * - Adder trees
     - One a channel, summing ``TAPS`` products, plus one tree for the weights.
   * - Accumulators
     - Four pixels x four channels x 30 bits, signed, and the quad's 22-bit weight sum. The accumulate loop
       closes in one cycle.
   * - Output register
     - One slot a pixel and the quad's weight sum, drained one pixel a pop. A pixel moves in from its
       accumulator once its slot has been popped, so the next quad finishes while the previous one drains.
   * - Memory BIST
     - A March C- engine for the slice's nine memories.

Bank map
~~~~~~~~

Window texel (x, y) belongs to pair p = x div 2 of row y. The pair is stored in bank (p + 2 (y mod 2)) mod 4 of
the set, at word 4y + p div 4, in bits 31:0 when x is even and 63:32 when x is odd. A row then uses four words
of each bank, and 32 rows fill the 128 words.

``TAPS`` consecutive texels of a row span at most ``TAPS`` div 2 + 1 consecutive pairs, which is three pairs for
``TAPS`` = 4 or 5. Because up to four consecutive pairs of one row fall in four different banks, a tap group reads
at most one word from each bank, and each bank is addressed separately. The crossbar selects the three words and
rotates them into the tap registers.

Fill beats
~~~~~~~~~~

The beat order and texel layout are given in Steppe-TFU interface, section Fill port. A beat carries a 4x4 block
that starts at an even column and an even row and covers two pairs in each of four rows. The two even rows land
in two banks and the two odd rows in the other two, and each bank takes two words of a beat. The
slice writes rows 0 and 1 of the block in the first cycle and rows 2 and 3 in the second, four words a cycle.
Beats of a slot go to the slice's oldest window that is not yet complete, and the window closes after n x n
beats. Texels that lie beyond the window are written and never read.

The same thesis (Section 4.3.5) uses a similar layout, spreading image columns over separate data memories so
that parallel multiply-accumulate units each read one memory a cycle.

Weight memory layout
~~~~~~~~~~~~~~~~~~~~

A weight word holds ``TAPS`` weights, weight j in bits 12j+11 to 12j. A kernel row takes ceil(k/``TAPS``) words, so
a kernel takes k ceil(k/``TAPS``) words from its base address, and the address wraps at 256. Tap group g of kernel
row ty reads word ``wbase`` + ty ceil(k/``TAPS``) + g. Taps beyond k in the last group of a row are masked to zero,
and the padding fields need not be written. Box mode forces unit weights inside k and does not read the weight
memory.

A 31x31 kernel takes 248 words at ``TAPS`` = 4 and 217 at ``TAPS`` = 5. At ``TAPS`` = 3 it would take 341 words,
more than the memory holds, and ``TAPS`` = 6 would need a 72-bit word. ``TAPS`` is therefore 4 or 5, and the
addresses in Steppe-TFU interface are those for 4.

``TAPS`` is 4. At that value the slice synthesizes to 23,908 cells with 3,577 flops (run synth-02), which is
within 1% of the planned 24,000 cells. No run has synthesized the slice at ``TAPS`` = 5.

Filtering schedule
~~~~~~~~~~~~~~~~~~

A slice filters pixel by pixel, and within a pixel kernel row by kernel row, ``TAPS`` taps a cycle. A quad takes
4 k ceil(k/``TAPS``) cycles, which equals k squared only where ``TAPS`` divides k.

.. list-table::
   :header-rows: 1

   * - k
     - Tap groups a row
     - Cycles a quad
     - k squared
     - Cycles a quad at ``TAPS`` = 5
     - Fill beats
     - Fill cycles in the slice
   * - 1
     - 1
     - 4
     - 1
     - 4
     - 1
     - 2
   * - 5
     - 2
     - 40
     - 25
     - 20
     - 4
     - 8
   * - 16
     - 4
     - 256
     - 256
     - 256
     - 25
     - 50
   * - 31
     - 8
     - 992
     - 961
     - 868
     - 64
     - 128

At every k a slice fills its next window faster than it filters the current one, even at the two beats in seven
cycles that its fill credits allow a lone slot (see Fill distribution). Two footprint sets therefore keep the filter
busy whenever the beats arrive in time.

For a lone slot they do not arrive in time at small k. Two loops start at a quad's last read. A set is granted
again only then, and the grant, the beats, the bank writes and the window's completion take about 9 cycles for a
one-beat window on slices 0, 1 and 5 and 11 on the others, and 16 and 20 for a four-beat window, since the other
slices' fill credits come back in seven cycles. The quad's pixel slots drain only when its pops arrive from the far
end of the long leg, so the quad after next can start its pixel 0 about 12 cycles after the read. With L the longer
loop and F the filter time, two sets and two places for each finished pixel give a quad every max(F, (F + L) / 2)
cycles. The lone_slot bench run measures it on slices 1 and 4 at every k, and the ksizes run holds every slice to
these figures at k = 1 to 3 (run bench-03):

.. list-table::
   :header-rows: 1

   * - k
     - 4 k ceil(k/4)
     - Lone slot, slices 0, 1 and 5
     - Lone slot, other slices
   * - 1
     - 4
     - 8
     - 8
   * - 2
     - 8
     - 10
     - 10
   * - 3
     - 12
     - 12
     - 12
   * - 4
     - 16
     - 16
     - 18
   * - 5 to 31
     - 4 k ceil(k/4)
     - 4 k ceil(k/4)
     - 4 k ceil(k/4)

Pipeline
~~~~~~~~

One tap group enters the pipeline each cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - Bank and weight memory addresses for the tap group, registered into the memory inputs.
   * - R
     - Bank read, set select, bank rotation and crossbar into the tap registers. Weight read into the weight
       registers.
   * - M1, M2
     - Multiply.
   * - T
     - Per-channel adder trees and the weight tree.
   * - C
     - Accumulate into the pixel's partial sums and the quad's weight sum.

From the read in R to the updated partial sum at the end of C is five cycles, against the six that the
architecture allows. One spare stage may be added where placed timing calls for it, which brings the path to
six. A pixel's first tap group waits at stage A while its accumulator still holds that pixel of the quad before,
which leaves once its slot in the output register has been popped. Once read, a tap group runs through to C
without a stop, and the latency stays at five cycles.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Width
   * - Product
     - 255 x 2,048 = 522,240
     - 20 bits signed
   * - Tree sum, ``TAPS`` = 4
     - 4 x 522,240 = 2,088,960 < 2^21
     - 22 bits signed
   * - Tree sum, ``TAPS`` = 5
     - 5 x 522,240 = 2,611,200 < 2^22
     - 23 bits signed
   * - Channel sum S
     - 961 x 522,240 = 501,872,640 < 2^29 = 536,870,912
     - 30 bits signed
   * - Weight sum W
     - 961 x 2,048 = 1,968,128 < 2^21 = 2,097,152
     - 22 bits signed

Neither S nor W can overflow for any 31x31 kernel, and each has about 7% headroom. In box mode S is at most
961 x 255 = 245,055 and W is k squared.

Normalization
~~~~~~~~~~~~~

The weight sum travels beside each pixel, and the normalizer forms the reciprocal of its magnitude for every
pixel from a 128-entry table and one Newton step. It multiplies the four channel sums by it and rounds to FP16,
nearest even, one pixel a cycle. A zero weight sum returns the unscaled sums and sets the sticky zero-sum flag,
a negative sum is divided by its magnitude with the sign restored, and a result beyond the FP16 range becomes
infinity of its sign. Kernels that sum to zero are a normal case, for example the edge-detection templates in
Design and Implementation of a Configurable Processor for Image Processing (Section 2.2.1.2). The integer steps
that make the result bit exact are given in Steppe-TFU interface, section Normalization.

The normalizer has ten stages and cannot stall. Each stage is clocked through its own gate only when a pixel
enters it. Every multiplier takes two stages: carry-save adders reduce its partial products to two rows in the
first, and the single carry chain falls in the second. Run top-place-06 showed the single-stage multipliers of an
earlier eight-stage split 300 to 350 ps short at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reciprocal
     - Each channel
   * - 1
     - Input register for the pixel and its weight sum.
     - Input register.
   * - 2
     - Magnitude of W and its leading zeros.
     - Magnitude and sign of S.
   * - 3
     - W normalized, table seed.
     - Leading zeros of the magnitude, position of the subnormal limit.
   * - 4
     - Newton product p, reduced to two rows.
     - Magnitude shifted left as far as the subnormal limit allows.
   * - 5
     - Newton product p, carry chain.
     - Waits for y.
   * - 6
     - Newton step t (2^21 - p), reduced to two rows.
     - Waits for y.
   * - 7
     - Newton step, carry chain, the reciprocal y.
     - Waits for y.
   * - 8
     -
     - Each half of the product by y reduced to two rows.
   * - 9
     -
     - Halves added, with a last shift of 0 or 1.
   * - 10
     -
     - Final normalization, rounding to nearest even, infinity on overflow, sign.

The sum is aligned before the product, so that only shifts of one place follow the multiplier. The reciprocal
computes the position of the subnormal limit in stage 2, and each channel registers a copy of it beside the
channel's alignment shifter.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Content
   * - Dispatch
     - Hub
     - Two-entry request buffer, issue to the slices, fill grant, kernel hold and BIST gating.
   * - Order queue
     - Far end of the long leg
     - 32 entries of slot and mode, four for each slice, fed by a relay from the hub.
   * - Fill distribution
     - Hub and spine
     - Two-beat input buffer, per-slot window and beat counts, two credits a slice, broadcast bus with one valid
       a slice.
   * - Result ordering
     - Far end of the long leg
     - Pops of the head slot, pipelined OR bus, result buffer of 27 pixels.
   * - Normalizer
     - End of the long leg
     - Reciprocal, multiply, sign and FP16 rounding.
   * - Register file
     - End of the short leg
     - AHB-Lite slave on ``hclk``, weight write crossing, status crossing.
   * - Reset synchronizers
     - Hub and end of the short leg
     - One for each reset in each domain.

Dispatch and fill grant
~~~~~~~~~~~~~~~~~~~~~~~

``req_ready`` is registered, and it cannot depend on the slot of the request it takes. ``req_data`` arrives
472 ps after the clock edge and ``req_ready`` must leave 472 ps before the next one, which leaves 943 - 944 =
-1 ps for any path between them. Dispatch therefore takes requests into a two-entry buffer and issues them in
order. The request at the head is issued when all of these hold:

* its slice holds fewer than two requests whose last tap group it has not yet read,
* it is a box request, or the kernel hold is not seen,
* no BIST is waiting for its drain or running.

At issue, dispatch registers the command for the slice and the grant (``fill_grant_valid``, ``fill_grant_slot``),
which both leave in the next cycle. A request taken at the port in cycle 0 is at the head of the buffer in cycle 1,
so its grant pulses in cycle 2 at the earliest. The L1 sends a window's beats only after its grant. A beat
therefore cannot wait for a window that dispatch has not yet opened. The command, fill and weight buses share
one pipeline to each slice, so the window is open in the slice before its first beat arrives. A request that
waits at the head holds the requests behind it.

The pipeline to the slices has one register on each leg after the hub register. The command, a fill beat
or a weight word reaches slices 0, 1 and 5 straight from the hub register and the other five slices one cycle
later. Each slice's ``out_done`` and ``fill_credit`` return to the hub over the same number of registers.

A slot is freed when the slice reads its quad's last tap group, which releases the footprint set, rather than when
its fourth pixel has been popped. At k = 5 the pops of eight slices would otherwise delay the next window enough to
give 43 cycles per eight quads instead of 40. The slice announces the quad on ``out_done`` in the cycle after that
read. A slot then holds at most four requests whose pops have not started, two announced and two in the footprint
sets, so the order queue has 32 entries and needs no full check. The grant
registers feed a relay of two registers that carries the slot and mode to the order queue at the far end of the
long leg, where result ordering reads it.

Fill distribution
~~~~~~~~~~~~~~~~~

``fill_ready`` is registered, and the port takes beats into a two-entry buffer. As in the request buffer, the
entry that the next beat will fill loads the port's word on every cycle that ``fill_ready`` is high, and keeps it
once a beat is taken, so the entries' clock gates take their enables from registers alone. For each slot the top counts
its open windows, at most two, and the beats that the oldest one still needs, starting from n x n at its grant.
The beat at the head of the buffer leaves when its slot has an open window and its slice holds a credit.
Otherwise it waits, and the port waits behind it. Each slice starts with two credits after reset, one for each
staging register, and returns one with each ``fill_credit`` pulse.

A beat taken at the port in cycle 0 leaves the buffer in cycle 1 at the earliest and reaches the slice's pins in
cycle 2, or cycle 3 beyond the leg register. The credit loop runs from the cycle in which the hub sends a beat to
the first cycle in which its credit can send another:

.. list-table::
   :header-rows: 1

   * - Step
     - Slices 0, 1 and 5
     - Other slices
   * - Hub route register
     - 1
     - 1
   * - Leg register
     - 0
     - 1
   * - Staging register
     - 1
     - 1
   * - Two bank-write cycles, the second ending in the ``fill_credit`` register
     - 2
     - 2
   * - Return over the leg
     - 0
     - 1
   * - Credit counter
     - 1
     - 1
   * - Credit loop
     - 5
     - 7

With two credits, a lone slot therefore gets two beats in every five to seven cycles, not one every two. The
port still reaches one beat a cycle, because beats of different slots interleave. A slot that receives at most one
beat in every four cycles always finds a credit, since each credit is back within seven cycles. Four interleaved
slots, or three of slices 0, 1 and 5, keep the port at one beat a cycle. The sustained 16x16 workload needs only
200 beats in 256 cycles spread over eight slots, 25 a slot (see Throughput).

Result ordering
~~~~~~~~~~~~~~~

Each ``out_done`` pulse announces a quad whose last tap group the slice has read, and result ordering counts up to
two announced quads a slice. It takes the slot at the head of the order queue, waits until that slice has an
announced quad and the result buffer has room for four pixels, and sends four ``out_pop`` pulses. The first pop
reaches the slice ten cycles after ``out_done``. Pixel 3 lands in its accumulator five cycles after its read and
moves into its slot the cycle after, unless the slot still holds the quad before's pixel 3. Each pop comes four
pops after the same pixel's pop of the quad before, so it always finds its pixel in the slot. A slice drives
``out_pixel`` and ``out_wsum`` only in the cycle after a pop and zero in
every other cycle, and one slice is popped a cycle, so the eight slices merge on a pipelined OR bus along the
spine. The bus has four registers, and each slice joins it at the register nearest to it. The pops to each slice
are delayed by its distance, so every slice's pixel reaches the last register at the same time.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Pop decision to the pop register
     - 1
   * - Pop register through the pop delay, the slice's output register and the OR bus to the normalizer
     - 9
   * - Normalizer
     - 10
   * - Result buffer write and output register
     - 2
   * - Pop decision to ``res_valid``
     - 22
   * - Pixel taken at the port to its credit back at the pop decision
     - 3
   * - Result credit loop
     - 25

The normalizer cannot stall, so result ordering counts credits for every place that a pixel can occupy after its
pop. With quads starting every four cycles, 24 credits are still out when the next quad needs its four, so
25 + 3 = 28 credits give one pixel a cycle. The port's output register holds one of them, and the result buffer
has 27 entries. ``res_ready`` can drop at any time without loss. The transfer at the port is registered before
its credit returns, because ``res_ready`` arrives 472 ps into the cycle at the far end of the long leg.

Register file
~~~~~~~~~~~~~

The register file registers each address phase and answers with two wait states. The write data is captured in
the first, and the access is made in the second from flops alone, so every ``ahb_*`` input path ends at a
capture register. A transfer that starts in the first cycle after ``hresetn`` is released takes three
wait states (see Resets), and a write of ``WDATA_HI`` waits further while ``STATUS.WPEND`` is 1.

Kernel hold
~~~~~~~~~~~

The kernel hold is a four-phase handshake between ``CTRL.KHOLD`` on ``hclk`` and dispatch on ``clk``:

1. The register file raises the hold request.
2. Dispatch sees the synchronized request and stops issuing weighted requests. It raises the acknowledge once it
   has stopped and no weighted request that it issued is still unreturned.
3. ``STATUS.KHOLD_ACK`` reads 1. Weight writes are accepted only while it is 1.
4. Software clears ``KHOLD``. The request falls, dispatch resumes weighted requests and drops the acknowledge,
   and ``KHOLD_ACK`` falls.

A new hold is passed on only after the acknowledge of the previous one has fallen. The hold request falls only once
``STATUS.WPEND`` is 0, so the last weight word is on its way to the slices before dispatch can issue a weighted
request behind it. The hold request is set to 1 at both ends of its crossing by either reset. ``CTRL.KHOLD`` itself
returns to 1 only with ``hresetn``, so after a core reset alone the request follows the register again.

Note that dispatch decides which requests are "before the hold". A weighted request that has been taken at the
port but is still waiting at dispatch when the hold arrives is filtered with the new kernel.

Weight writes
~~~~~~~~~~~~~

A write of ``WDATA_HI`` copies ``WADDR``, ``WDATA_LO`` and ``WDATA_HI`` into held registers at the ``hclk`` end,
raises a request and increments ``WADDR``. The request and its acknowledge form a four-phase handshake, and
``STATUS.WPEND`` reads 1 until the acknowledge has fallen again. The ``clk`` end captures address and data once
it sees the request, broadcasts them to all eight slices with ``wgt_valid`` and raises the acknowledge. While
BIST holds dispatch, the ``clk`` end waits, so no weight write meets a test. Address and data are stable from
before the request rises until the acknowledge returns, which makes them safe to sample at the ``clk`` end.

BIST
~~~~

A write of 1 to ``CTRL.BIST_START`` sets ``STATUS.BIST_BUSY`` and clears ``BIST_DONE``. Once no weight word is
crossing, the start crosses to ``clk`` as a four-phase request. Dispatch stops issuing requests and waits only
until every request that it has issued to a slice has returned its last pixel. Requests that wait at dispatch
stay there until the test ends, so they never delay it. The top then sends ``bist_start`` to all slices in one
cycle and keeps dispatch stopped until all slices have lowered ``bist_busy``. Start and busy each pass the leg
registers, and the AND of the eight busy flags takes one more register at the spine's left end, so busy is
sampled only from six cycles after the start. The fail flags pass that register stage too, so that each stays
paired with its busy flag. At the end the top captures each slice's ``bist_fail`` into a held word and raises
the acknowledge. The register file copies the word into
``BIST_RESULT`` when it sees the acknowledge, clears ``BIST_BUSY`` and sets ``BIST_DONE``.

March C- takes ten operations a word. The nine memories of a slice step through the 256 addresses together, and
the 128-word banks sit out the upper half, so the test takes 10 x 256 = 2,560 cycles. It leaves zeros in all
memories.

Each reset acts on the test as follows:

* ``hresetn`` while the start still waits for the drain drops the request, and dispatch resumes.
* ``hresetn`` once the drain has ended lets the test run to its end, because the memories are in use.
  Dispatch stays stopped until then, and the result is dropped. ``BIST_BUSY`` reads 0 meanwhile, and a weight
  word written then waits at the ``clk`` end until the test has ended.
* ``rst_n`` stops the test in the slices and clears ``BIST_BUSY``, ``BIST_DONE`` and ``BIST_RESULT``, including the
  result of an earlier test. The memories are left part-way through the test.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 0.943 ns
     - The slices and all top units except the register file. Enters at the hub.
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - The register file. Enters at the end of the short leg.

In mode ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1. Clock uncertainty is 30 ps
for setup and 8 ps for hold. The top's clock is a trunk of BUFx12 repeaters from the ``clk`` pin, along the spine
and up the short leg's column on M7, routed at double width and spacing. Each region of the L (the spine below a
slice, the normalizer's end, a channel of the short leg, the register file's strip) has a line of buffers that
starts at the trunk. Each slice's clock pin, each clock gate and the root of each region's ungated registers hang
on the step of their line that brings their registers to one common arrival, with each slice's insertion delay
taken from its timing view. A gate whose registers lie in several regions has a copy in each. After global
routing the sinks are hung again by the arrivals on the routes' own layers, so that the top's registers land
within 30 ps of the slices' registers. The leaves hold at most 20 flops within 25 um, and each buffer of the local
trees stands in the middle of its loads, for the 60 ps clock slew limit. Run top-cts-05 gives the figures.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the gate wrapper, with their test enable on ``scan_en``. The
gated groups are a slice's lanes and accumulators while it is idle, the weight path in box mode, the fill staging
entries and the normalizer.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized into
     - Resets
   * - ``rst_n``
     - ``clk`` at the hub, ``hclk`` at the register file, both from the pin
     - The ``clk`` flops that need a reset, and the ``hclk`` ends of the crossings. Seen by the register file
       as ``STATUS.CORE_RST``.
   * - ``hresetn``
     - ``hclk`` at the register file from the pin, ``clk`` at the hub from the ``hclk`` synchronizer's output
     - The register file and the ``clk`` ends of the crossings.

Each synchronizer is two flops with asynchronous assertion. Functional flops take the synchronized reset as a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. Both ends of every crossing are reset while
either reset is active. The fabric reset enters the ``clk`` domain from its ``hclk`` synchronizer rather than from
the pin, because the pin is timed as an AHB-Lite input and its 1,125 ps budget leaves no room for the crossing
bound. Each slice takes the core reset from a flop beside it, so a slice enters and leaves reset one cycle after
the top.

The BIST status and the weight write live in crossings, so a core reset alone also clears ``BIST_BUSY``,
``BIST_DONE`` and ``BIST_RESULT`` and drops a weight word that is still crossing to ``clk``. A word that has just
left the crossing, in the hub register, reaches slices 0, 1 and 5 and not the others. ``WADDR`` has already moved
past the word in both cases. After a core reset during a kernel update, you therefore write the last word again.

AHB-Lite requires ``hresetn`` to be released synchronously to ``hclk``. The address-phase registers and
``ahb_hreadyout`` therefore take the raw ``hresetn`` as their synchronous reset and can capture a transfer in the
first cycle after the release. The data phase of that transfer waits until the synchronized reset of the
register file is released, which gives it three wait states instead of two. The raw ``hresetn`` path is forced
inactive by ``test_mode`` like the synchronizers.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Method
   * - Kernel hold
     - ``hclk`` to ``clk``, acknowledge back
     - Four-phase handshake. Request and acknowledge are levels, each through a two-flop synchronizer. Either
       reset sets the request to 1 at both ends.
   * - Weight write
     - ``hclk`` to ``clk``, acknowledge back
     - Four-phase handshake. Address and data are held at the ``hclk`` end and captured at the ``clk`` end.
   * - BIST start and result
     - ``hclk`` to ``clk``, acknowledge back
     - Four-phase handshake. The ``clk`` end holds the per-slice fail word from the end of the test, and the
       acknowledge qualifies it.
   * - ``STATUS.IDLE``
     - ``clk`` to ``hclk``
     - Level, two-flop synchronizer.
   * - ``FLAGS.ZERO_SUM``
     - ``clk`` to ``hclk``, acknowledge back
     - Four-phase request. Events that arrive while a request is out are gathered and sent with the next one.
   * - Core reset
     - Into ``hclk``
     - Reset synchronizer from the ``rst_n`` pin.
   * - Fabric reset
     - Into ``clk``
     - Reset synchronizer from the output of the ``hclk`` synchronizer.

``BIST_BUSY`` and ``BIST_DONE`` are ``hclk`` flops, set and cleared by the start write and the BIST acknowledge,
so they need no crossing of their own. The BIST result is the only multi-bit status. The top captures it into a
held word in the same cycle as it raises the acknowledge, and the register file copies the word when it sees the
synchronized acknowledge. The word changes again only at the end of the next test, which cannot begin before the
acknowledge has fallen. No multi-bit value crosses bit by bit.

The zero-sum flag uses a request rather than a toggle, because the four pixels of a quad leave the normalizer in
consecutive cycles, and a toggle would lose an even number of events between two ``hclk`` edges.

All paths between the domains are bounded by ``set_max_delay`` of at most 0.943 ns. Held data therefore settles
well within the two cycles of the receiving clock that its qualifying signal needs.

Test
----

The design has full scan. The flow swaps in scan flops and stitches the chains by location.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 47
     - Slice s holds chains 6s to 6s+5
     - ``clk``
   * - 48 to 56
     - Top
     - ``clk``
   * - 57
     - Top, the register file and the ``hclk`` ends of the crossings
     - ``hclk``

The top has ten chains of its own, so the block has 6 x 8 + 10 = 58 (``SCAN_CHAINS`` in the shared package). A
chain holds at most 1,000 flops and stays within one clock domain. The first stage of each synchronizer is left
out of the chains. The reset synchronizers are left out too, because no ASAP7 scan flop has an asynchronous
reset. ``test_mode`` holds both resets inactive, and ``scan_en`` enables all clock gates during shift.

The first syntheses give the chain counts. A slice holds 3,577 flops, so its six chains take about 600 each (run
synth-02). The top held 7,363 flops at its first synthesis (run top-synth-01). The ten-stage normalizer, the
registered result handshake and the eight slice reset flops kept apart bring it to 8,294 (run top-place-11, before
the subnormal shift register was replicated), and the chains hold 8,277 of them, all but the synchronizers' first
stages and the reset synchronizer flops (run checks-03). Its nine ``clk`` chains take about 900 each and the
``hclk`` chain about 250.

Throughput
----------

With requests spread over all eight slots, eight quads take as long as the slowest of three resources needs.
The slices need 4 k ceil(k/``TAPS``) cycles, the fill port one cycle a beat, 8 n x n cycles, and the result port
one cycle a pixel, 32 cycles.

.. list-table::
   :header-rows: 1

   * - k
     - Filter
     - Fill port
     - Result port
     - Cycles for eight quads
   * - 1
     - 4
     - 8
     - 32
     - 32
   * - 5
     - 40
     - 32
     - 32
     - 40
   * - 8
     - 64
     - 72
     - 32
     - 72
   * - 16
     - 256
     - 200
     - 32
     - 256
   * - 31
     - 992
     - 512
     - 32
     - 992

At k = 16 a 17x17 window takes 25 beats, and eight quads need 200 beats every 256 cycles, 78% of the port. A
set of four 64-bit banks takes eight texels a cycle, so a slice takes a 16-texel beat every two cycles. Fills in
strict request order would hold the port at half rate and need 400 cycles. Beats of different slots therefore
interleave. While the L1 interleaves the beats of four or more slots with open windows, or three of slices 0, 1
and 5, each beat finds a credit, and the port takes one beat a cycle (see Fill distribution). The sustained 16x16
run prints ``cycles_per_8_quads``, which must be at most 256. At k = 8 the fill port sets the rate, 72 cycles
against 64 of filtering.

Floorplan
---------

The block is an L around the texture L1, which fills the notch at the upper right.

.. code-block:: text

           +--------+
           |  AHB   |   ahb_*, hclk, hresetn on the top edge
           | s7  R0 |   pins up into the AHB strip
           | s6  MX |   pins down into the s5/s6 channel
           | s5  R0 |   pins up into the s5/s6 channel
           |        |   req_* at the end of the s0/s5 channel
           |        +---fill_*--------------------------------------+
           | s0  MX | s1  MX | s2  MX | s3  MX | s4  MX |   norm    |   res_*
           |........:........:........:........:........:...........|
           | hub                   spine                            |
           +--------------------------------------------------------+

Fill pins sit on the notch edge above s1, and request pins on the notch edge at the right end of the s0/s5
channel. ``clk`` and ``rst_n`` enter at the hub. The test ports are on the outer edge of the long leg. The notch
edge stands 2.16 um above the long leg's slices: the strip between holds no rows and is there for the fill pins'
wires alone, so that the global router's tiles at the pins lie wholly in the block and a bit that must step to
a free M7 track does so off the slice (run top-route-17).

The plan sized a slice at 112 x 112 um, from 24,000 cells of 0.12 um2 and 3,590 um2 of memories at 53%
utilization. The memories are eight banks of 16.72 x 21.6 um and one weight memory of 16.72 x 42.0 um,
3,590 um2 in all. The cell count held, but the cells are larger. The slice's 23,908 cells take 3,259 um2, or
3,520 um2 once every flop is a scan flop (run synth-02), which is 0.147 um2 a cell. At 53% the core then needs
(3,520 + 3,590) / 0.53 = 13,415 um2, a square of 115.8 um, and with the 1.08 um margin on each side the slice is
about 118 um square. The floorplan of run place-02 makes it 118.044 x 118.260 um, where the synthesized cells and
the memories fill 52.9% of the core. After repair_design the placed design fills 55%.

The L grows with the slice. The first outline, about 650 x 540 um, was derived from 112 um slices, and run
top-ir-01 placed it at 649.944 x 539.920 um around a 112 um stand-in for the slice. The long leg holds s0, four
channels and slices, and the 42 um normalizer region, so with the 118 um slice it becomes about
118 + 4 x (12 + 118) + 42 = 680 um long. Routed, that slice filled 57.5%, and the outline is now sized for the
routed content, as section Area and outline derives: a slice of 123.714 x 124.200 um and an L of
684.126 x 597.510 um.

Routing and orientation
~~~~~~~~~~~~~~~~~~~~~~~

A slice has all its signal pins on its top edge, on M3 and M5. The top may route only M7 over a slice, and M7
runs vertically. The long leg therefore has a spine, a top-level strip of 41 um along its outer edge that
carries the fill, result, weight and command buses on M2, M4 and M6. The long-leg slices are placed MX, with
their pins down into the spine. The short leg is reached on M7 over s0 and s5, and the wires drop straight onto
the pins in the s5/s6 channel and the AHB strip, so no bus runs along a channel.

Each gap between two slices is at most 12 um and holds repeaters and pipeline flops. The spine, the normalizer
region and the AHB strip lie between slices and the die edge, not between two slices.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``fill_*``, ``fill_grant_*``
     - Notch edge of the long leg above s1, next to the inner corner, on M7. The pins are spread over the free
       M7 tracks across the whole of s1, about one in three, so that each bit drops straight down its own track
       to the spine.
   * - ``req_*``
     - Notch edge of the short leg at the right end of the s0/s5 channel.
   * - ``res_*``
     - Right edge of the long leg.
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - Top edge of the short leg.
   * - ``clk``, ``rst_n``
     - Outer edge at the hub.
   * - ``scan_*``, ``test_mode``
     - Outer edge of the long leg.

Slice internals
~~~~~~~~~~~~~~~

Set A is a column of four banks on the slice's left edge, placed MY so that its pins face inward. Set B is a
column on the right edge, placed R0. The memories' pins are on their left edge on M4, so both columns face the
logic between them, which is 118.044 - 2 x 16.72 = 84.6 um wide. The weight memory sits at the bottom centre. The
crossbar and tap registers sit between the columns at mid-height, the lanes and trees below them, and the
accumulators and fill staging at the pin edge.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Fed at
     - Share of the IR drop
   * - Slice
     - M1 and M2 rails, M5 and M6 straps, denser over the lanes
     - Its supply pins on M6
     - 0.5%
   * - Top
     - M1 and M2 rails, M7 straps over everything joining the slices' M6 pins, with a strap of each net within
       2.5 um of every vertical edge where rows end, M8 and M9 mesh of 1.6 um straps of each net at a 6 um
       pitch, VSS centred on its pads (run top-ir-02)
     - Bumps on a 48 um array over the L
     - 1.9%

The bumps alternate VDD and VSS, so each rail has one bump per 2 x 48 x 48 = 4,608 um2, about 30 a rail over
the first outline's 138,000 um2. Each bump is a 16 um pad, given to the IR analysis as sources at the M9 strap
points under the pad.

The limit is a 3% static drop at 1.25 times the power-virus power, which is 3 / 1.25 = 2.4% at the virus power.
The drops of the two levels add. The 2.4% is therefore shared as 0.5% for the slice, measured from its M6 pins, and
1.9% for the top. A flat analysis of all eight placements checks the sum.

Memory power for IR is 2.0 mW a 128x64 and 3.0 mW a 256x64 accessed every cycle, and 0.15 and 0.2 mW idle.
These figures come from an abstract model and are estimates. They are applied by activity. The idle figure is
added to each instance, and a run-time copy of each memory's Liberty carries only the access energy, 1.85 mW
and 2.8 mW at one access a cycle, which is 1.75 pJ and 2.64 pJ an access at 1.06 GHz. The virus run's activity
then sets each memory's figure, and nothing is counted twice. The copy is written by make memory-power
(flow/scripts/memory_power.py), and both levels' sign-off configurations read it. In the slice's virus run the
memories draw 10.66 mW in all, and the slice 17.77 mW (run signoff-11).

The following estimate for the virus workload (31x31 kernels) rests on the abstract memory model and on the
schedule, not on a run. A slice reads at most three banks and the weight memory each cycle. It writes four banks
on two cycles of each of 64 beats, 512 writes in 992 cycles, about 0.5 accesses a cycle.

.. list-table::
   :header-rows: 1

   * - Memory power a slice, estimate
     - mW
   * - Three bank reads a cycle, 3 x 1.85
     - 5.55
   * - Bank writes, 0.52 x 1.85
     - 0.96
   * - Weight reads, one a cycle
     - 2.80
   * - Idle, 8 x 0.15 + 0.2
     - 1.40
   * - Slice
     - 10.7
   * - Eight slices
     - 86

With the full figure on each instance the memories would draw 64 x 2.0 + 8 x 3.0 = 152 mW.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Cells
     - Slice 24,000 and top 16,000 in the requirements, 208,000 in all. The limits are twice each. Synthesized,
       the slice has 23,899 (run signoff-05) and the top 44,510 (run top-route-13), which is now the top's
       planned size (see Top size).
   * - Memories
     - 72, eight slices x (8 + 1).
   * - Read stage R
     - 240 ps memory clock to output (the Liberty's 218 ps with the 10% typical-view derate), 50 ps wire,
       150 ps select and crossbar, 30 ps setup, 30 ps uncertainty. That is 500 of 943 ps.
   * - Memory inputs
     - 50 ps of hold at all corners, room for about five hold buffers an input near the pins.
   * - Accumulate loop
     - 30-bit add and pixel select in one cycle.
   * - Placed slow-corner slack
     - Within 5% of the period (47 ps) with scan, clock gates, OCV and uncertainty in.
   * - Port delays
     - Requests 472 ps, fill 377 ps, results 472 ps, AHB-Lite 1,125 ps, in and out.
   * - Vt
     - At most 35% SLVT cells at each level, 8,400 in a slice.
   * - Layers
     - Slice signals M1 to M6, top M1 to M7, M8 and M9 for power only.
   * - Pins a slice
     - 764 on one 118 um edge, on M3 and M5. That is 382 a layer, one on every eighth M3 track (36 nm pitch)
       and every sixth M5 track (48 nm).
   * - Fill pins
     - 521 on M7 (64 nm pitch) over s1, one on every third track.
   * - Spine
     - About 750 nets in 41 um. M4 gives 855 tracks and M6 641. At the 69% of tracks found usable in a 24 um
       strip (600 of 875), that is about 1,030 tracks, with M2 in reserve. At 32 um (about 800 tracks) the
       spine's global routes used more than 90% of the tracks in 102 bins, and the detailed route did not
       converge beside s2's pins (run top-route-28).

Top size
~~~~~~~~

The requirements estimated the top at 16,000 cells. The RTL as frozen, with the subnormal shift register since
replicated in each normalizer channel, synthesizes flat to 44,510 cells (run top-route-13), 2.8 times that
estimate, and the top's planned size is corrected to this figure. The sign-off limits keep their ceiling of 32,000
cells, twice the requirements' estimate, and the size check accepts up to one and a half times it, 48,000 cells.
The check passed at 44,548 cells on the RTL before the replication (run top-signoff-02). With the spine flags and
the reciprocal held apart and the longer order queue of the lone slot's output path (see RTL freeze), the RTL of
commit d6e1c0b synthesizes flat to 44,856 cells (run top-route-27).

The table gives the planned size by unit. It comes from a synthesis made for it with the flow's own steps and
settings (the 600 ps target of the top's synthesis), in which the hierarchy is kept. Each unit is then mapped
within its own boundary, so the units add up to 50,427 cells, 12% more than the flat netlist of the same RTL
(44,856 cells). Use the table for each unit's share and the flat figure for the top's size.

.. begin generated unit sizes

.. list-table:: The top's cells by unit, generated by scripts/unit_sizes.py (make unit-sizes): synthesis of the top RTL of commit d6e1c0b with the hierarchy kept and the slices as black boxes
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Share
     - Flops
     - Cell area (um2)
   * - Normalizer
     - ``u_normalize``
     - 24,556
     - 48.7%
     - 2,287
     - 2,990
   * - Fill distribution
     - ``u_fill_dist``
     - 10,584
     - 21.0%
     - 2,741
     - 1,381
   * - Result ordering
     - ``u_result_order``
     - 3,201
     - 6.3%
     - 861
     - 427
   * - Result buffer
     - ``u_result_fifo``
     - 8,734
     - 17.3%
     - 1,871
     - 1,166
   * - Dispatch
     - ``u_dispatch``
     - 531
     - 1.1%
     - 116
     - 72
   * - Register file
     - ``u_regfile``
     - 820
     - 1.6%
     - 151
     - 102
   * - Command and weight spine
     - ``u_control_spine``
     - 1,109
     - 2.2%
     - 187
     - 117
   * - Crossings and BIST control
     - ``u_hold_cdc``, ``u_weight_cdc``, ``u_status_cdc``, ``u_bist_ctrl``
     - 836
     - 1.7%
     - 218
     - 114
   * - Reset synchronizers
     - ``u_core_reset``, ``u_fabric_reset``, ``u_core_reset_hclk``, ``u_fabric_reset_clk``
     - 24
     - 0.0%
     - 8
     - 4
   * - Slice reset flops and glue
     - ``steppe_tfu`` itself
     - 32
     - 0.1%
     - 8
     - 4
   * - Top
     -
     - 50,427
     - 100.0%
     - 8,448
     - 6,377

.. end generated unit sizes

Nearly nine tenths of the top lie in three units:

* The normalizer, 49% of the cells. Each of the four channels multiplies a 29-bit magnitude by the 22-bit
  reciprocal, the reciprocal takes two more multiplies, and each multiplier is registered in two stages.
* The fill distribution, 21%. Its two-entry input buffer holds 2 x 515 bits, and the fill bus has a hub
  register and a register on each leg, 3 x 512 bits.
* The result buffer, 17%. It holds 27 entries of 66 bits, 1,782 flops, with the read multiplexer in front of
  the port's output register.

The block as synthesized holds 8 x 23,899 + 44,510 = 235,702 cells (runs signoff-05 and top-route-13), 13% more
than the requirements' 208,000. The area cost is small. Routed, with its clock tree and hold buffers, the top's
own cells took 8,000 um2 in run top-signoff-02, about 2% of the L's 384,929 um2 bounding box in that run. Power
figures that rest on the requirements' count are low for the top. Run top-ir-01 spread the virus workload's
100 mW of logic power over the planned cells and gave the top 7.69 mW for its 16,000. The top's own sign-off run
on its routed design (top-signoff-02) measured 300.0 mW for the block, 284.7 mW of it in the eight slices, which
leaves about 15.3 mW to the top's own cells. Both power figures rest on the memories' abstract power model and
are estimates.

Slice boundary
--------------

Every slice port is registered inside the slice, and every slice output comes from a flop, so the top can
pipeline the buses along the spine. All signals are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from the top's reset synchronizer.
   * - ``scan_en``
     - in
     - Shift enable, also the test enable of every clock gate.
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - Six scan chains. The RTL ties ``scan_out`` low and the flow stitches the chains.
   * - ``cmd_valid``
     - in
     - Open a window in a free footprint set. The top issues it only while the slice holds fewer than two
       requests whose last tap group it has not read, so a free set always exists.
   * - ``cmd_ksize[4:0]``, ``cmd_mode``, ``cmd_wbase[7:0]``
     - in
     - The request's fields. ``cmd_ksize`` is never 0.
   * - ``fill_valid``
     - in
     - A fill beat for the oldest window that is not yet complete. A beat that arrives before its window
       opens waits in the fill staging.
   * - ``fill_data[511:0]``
     - in
     - The beat, as on the top's fill port.
   * - ``fill_credit``
     - out
     - One-cycle pulse for each beat that leaves the two-beat fill staging. The top starts with two credits
       after reset and sends a beat only while it holds one.
   * - ``wgt_valid``
     - in
     - Write ``wgt_data[63:0]`` to weight memory word ``wgt_addr[7:0]``. The top sends it only while no
       weighted quad is in the slice, and never during BIST.
   * - ``bist_start``
     - in
     - One-cycle pulse that starts March C- on the slice's nine memories. Sent only while the slice is empty.
   * - ``bist_busy``
     - out
     - High from the cycle after ``bist_start`` until the test ends.
   * - ``bist_fail``
     - out
     - A memory failed the last test. Valid while ``bist_busy`` is low, cleared by ``bist_start`` and reset.
   * - ``out_done``
     - out
     - One-cycle pulse in the cycle after the slice reads a quad's last tap group. The quad's pixel 3 is in its
       slot from the sixth cycle after the pulse, or from the cycle after the quad before's pixel 3 has been
       popped, whichever is later.
   * - ``out_pop``
     - in
     - Present the next pixel. The top sends exactly four pops for each ``out_done``, in order, the first no
       earlier than the sixth cycle after it.
   * - ``out_pixel[119:0]``
     - out
     - In the cycle after a pop, the pixel's four 30-bit signed sums, R in 29:0 up to A in 119:90. Zero in
       every other cycle, so the top can merge the slices with an OR.
   * - ``out_wsum[21:0]``
     - out
     - The quad's weight sum, beside each pixel. Zero in every other cycle.

A finished pixel moves from its accumulator into its slot of the output register only after the slot's previous
pixel has been popped, and the next quad's first tap group of that pixel waits until it has moved.

Slice port budgets
------------------

Every slice port is registered at the slice's pin edge, and the top's spine flops sit beside that edge. Each
slice has spine flops of its own, also where two slices' flops hold the same value, as the weight-write and
BIST-start flags do: synthesis would merge such flops into one that no placement can set beside every slice. A
path across the boundary therefore runs from one flop to another through a port buffer and a short wire on each
side. The period is shared between the two levels by the slice's port delays, which count from the mean clock
arrival at the slice's registers (``at_mean_arrival clk``), so a clock arrival difference between the levels
comes out of the outside share.

In functional mode every input and output gets half the period outside, 472 ps, the same share as the block's
own request and result ports. The minimum delays are 0 ps, so the slice keeps its own hold margin. The table
follows one input path at SS with the 5% derate. Output paths are the mirror image, with the slice's port
register launching and the spine flop capturing.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Outside (top)
     - Inside (slice)
   * - Spine flop clock to output
     - 60 ps
     -
   * - Wire and repeaters to the slice pin, up to 41 um of spine and channel
     - 50 ps
     -
   * - Clock arrival difference between the levels, which the top's clock tree must hold
     - 30 ps
     -
   * - Port buffer (BUFx2)
     -
     - 50 ps
   * - Wire to the port register, up to 60 um
     -
     - 60 ps
   * - Enable multiplexer ahead of the port register
     -
     - 30 ps
   * - Setup time (SDFH data 25 to 40 ps, scan enable 61 ps)
     -
     - 60 ps
   * - Setup uncertainty
     -
     - 30 ps
   * - Needed
     - 140 ps
     - 230 ps
   * - Budget
     - 472 ps
     - 471 ps

Both sides keep a margin of more than 200 ps for ordinary ports. ``rst_n`` and ``scan_en`` are the exception
inside the slice, because each fans out to as many as 3,600 flops across the whole slice. Their buffer tree
takes five levels of about 40 ps and about 100 ps of wire, so they need about 330 ps inside with setup and
uncertainty, which still fits. In run place-01 the tree that repair_design built took 389 ps from the
``scan_en`` pin to the farthest fill staging flop, 23 ps too late. In run place-02 the same path met with 60.9 ps
to spare, so it moves with placement, and timing repair after the clock tree must rebuild that tree.

The top must deliver ``rst_n`` and ``scan_en`` within the same 472 ps of the mean clock arrival. For ``rst_n``
that calls for a flop beside each slice. ``scan_en`` comes from a test port, so its tree in the top needs a
budget of its own in the top's constraints.

In shift mode the clock runs at 10 ns, ``scan_en`` is held at 1, and every port gets 40% of the period outside,
4,000 ps, as the block's own scan ports do. Every port is driven by a BUFx2 and loaded with 4 fF, one spine flop
and its wire.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``cmd_*``, ``wgt_*``, ``fill_valid``, ``fill_data``, ``bist_start``, ``out_pop``, ``rst_n``, ``scan_en``,
       ``scan_in``
     - func
     - 0, 472 ps
     -
   * - ``fill_credit``, ``bist_busy``, ``bist_fail``, ``out_done``, ``out_pixel``, ``out_wsum``, ``scan_out``
     - func
     -
     - 0, 472 ps
   * - every port but ``clk``
     - shift
     - 0, 4,000 ps
     - 0, 4,000 ps

RTL freeze
----------

The RTL of both levels is frozen at commit 177aad3. From then on the bench's coverage is checked in CI beside
its mutants, and an RTL change needs a reason from a report, a review or a failing test. A change asked for on
the routed design is made as an ECO: a script on the frozen database, with any RTL or test change as a patch in
eco/ that make applies to a copy.

After the freeze the subnormal shift register was replicated in each normalizer channel, because the single
register that fed all four channels' alignment shifters started the worst setup path of run top-signoff-02
(-233.2 ps at SS).

Two more changes followed the sign-off run top-signoff-03, each at one of its worst setup families at SS:

* The BIST controller registers the AND of the relayed busy flags, and the fail flags with it, before they reach
  the sequence and the held fail word (-105.2 ps, the AND sent across the L within one cycle). The settle count
  grows by one cycle to match.
* The two-entry request and fill buffers load their free entry while ``req_ready`` or ``fill_ready`` is high,
  instead of on a taken word, so that ``req_valid`` and ``fill_valid`` no longer reach the entries' clock gates
  (-102.4 and -50.9 ps into gate copies in other regions of the L). An entry that holds no word may then toggle
  while the port is idle.

The bench passes all sixteen runs on the changed RTL, with line and branch coverage and the mutants as before.

Two more changes hold equal registers apart that synthesis had merged or that the RTL shared, each at the worst
setup family of a run:

* Each slice's spine flags are flops of its own. The weight-write and BIST-start flags are equal in the chains of
  slices 2, 3, 4, 6 and 7, and synthesis merged them into one flop that drove all five slices across the L in
  one cycle: s7's ``bist_start`` at -171.6 ps at SS (sign-off run top-signoff-06), -165.2 ps flat.
* The weight sum's reciprocal is registered once for each normalizer channel. Each of its 22 bits selects a row
  of every channel's product, and the one register's wire across the normalizer started the 40 worst endpoints
  of run top-route-25 (-40.7 ps at SS on its global routes).

Both keep the function and the cycle counts; each copy carries the keep attribute, since synthesis would merge
it again.

A lone slot ran at one quad in 20 cycles at k = 1 to 4, because the sequencer issued a quad's last tap group only
into an empty output register, which emptied on the quad's fourth pop from the far end of the long leg. Each
pixel's sums now wait in its accumulator until its slot in the output register drains, and the slice announces the
quad and frees its footprint set at the quad's last read (see Pipeline and Result ordering). Result ordering
counts two announced quads a slice, and the order queue has 32 entries. Run bench-03 gives the lone slot's cycles
a quad before and after.

Area and outline
----------------

The routed slice of run signoff-02 had 4,157 um2 of cells (no fillers or taps), 53 um2 of taps and 3,591 um2 of
memories, 7,801 um2 in all, which filled 57.5% of its 13,567 um2 core. The tree, repair, hold buffers and taps
had grown the cells from the 3,575 um2 that the floorplan counted (the synthesized cells and the port buffers)
to 4,210 um2, 1.18 times as much. The floorplan therefore sizes the core for 1.18 times its cells plus the
memories at 53%. With the output path of commit d6e1c0b the floorplan counts 3,590 um2, which gives
(1.18 x 3,590 + 3,591) / 0.53 = 14,769 um2, rounded up on the row and site grid to a core of 121.554 x 122.040 um
and a die of 123.714 x 124.200 um (15,365 um2) with the 1.08 um margin.

The top's L is 684.126 x 597.510 um, a bounding box of 408,772 um2, with a spine of 41.040 um, 38 rows. The long
leg's slices stay 129.6 um apart, twelve steps of the M7 straps, so its channels are 5.886 um wide. The short leg's
channels are 11.880 um.

