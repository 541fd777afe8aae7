Steppe-TFU design review
========================

Before design work began, the plan of the block was reviewed against its requirements. Each case was worked
through the plan step by step, and only faults that could be shown with a failing case were kept. The plan was
then fixed. Rows DR-1 to DR-12 come from that review. Rows R2-1 to R2-4 come from a second review of the fixed
plan, and the design fixes them too. Row TB-1 is a fault in the RTL that the testbench found during integration.
Row LS-1 is a shortfall against the filtering schedule found after the freeze, and rows R3-1 to R3-5 come from a
review of its fix.
The last column names the testbench run or the flow step that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 5x5 kernel is ten 48-bit words written over twenty AHB writes. A weighted request dispatched between
       two of them was filtered with word 0 new and words 1 to 9 old. Each write also waited as AHB wait states
       for quads in flight, with no bound under result back-pressure.
     - High
     - Kernel hold in ``CTRL`` and its acknowledge in ``STATUS``. Software holds, waits for the acknowledge,
       writes the words and releases. A weight write without the acknowledge gets ERROR.
     - kernel run
   * - DR-2
     - With ``hresetn`` alone during a pending weight write, the ``hclk`` side cleared address and data while the
       ``clk`` side could still write them. With ``rst_n`` alone, the register file accepted a write that the core
       then lost.
     - High
     - Each reset is synchronized into both domains and resets both ends of every crossing. Address and data
       are captured at the ``clk`` end. Weight and BIST writes get ERROR while the core is in reset.
     - reset_core and reset_fabric runs
   * - DR-3
     - BIST started with sixteen quads in flight overwrote their banks, returned 64 wrong pixels as valid,
       collided with fill writes and lost the kernel.
     - High
     - A BIST start stops issue and waits until every request issued to a slice has returned. Requests still at
       dispatch wait until the test ends. Kernels must be written again after the test.
     - bist run
   * - DR-4
     - The spine ran between s0 and s5, a gap of 24 to 32 um between partitions against the 12 um limit. At
       24 um it had about 600 usable tracks for about 750 nets.
     - High
     - The spine moves to the outer edge of the long leg, 41 um wide, with the long-leg slices placed MX.
       The short leg is reached on M7 over s0 and s5.
     - Floorplan check in CI (gaps between partitions), global route of the top with slice abstracts
   * - DR-5
     - A 31x31 window at texel (100, 60) sent as aligned L1 tiles spans 81 beats and 1,296 texels, more than a
       set holds. An odd origin puts texels of two tiles into one 64-bit word, which has no write mask.
     - High
     - A beat is the 4x4 block at a fixed offset from the window origin, gathered by the L1.
     - origins run
   * - DR-6
     - Fills in strict request order need 400 cycles for eight 16x16 quads. With two windows open for one slot,
       an L1 that answered the newer request first wrote it into the older window's set.
     - Medium
     - ``fill_slot`` sideband. Beats of one slot arrive in order, slots interleave freely, and a window's beats
       follow its grant (see R2-1).
     - sustained and fills runs
   * - DR-7
     - With the full memory figures on every instance, the virus drew about 152 mW in memories and 100 mW in
       logic. The top's drop was estimated at 2.8 to 3.6%, far above its share.
     - High
     - Memory power by activity, bumps as 16 um pads fed at the M9 strap points under them, wide M8 and M9
       straps. The 2.4% at virus power is shared 0.5% to the slice and 1.9% to the top.
     - Top-grid analysis on the first floorplan, IR check at both levels, flat IR analysis of all eight
       placements, virus run for the activity
   * - DR-8
     - The short leg is one slice wide, so its notch edge next to the corner is the edge of s5, where the top
       has only vertical M7 and cannot place pins.
     - Medium
     - Request pins at the notch end of the s0/s5 channel.
     - Floorplan check in CI (pin sides), global route of the top
   * - DR-9
     - A 3x3 Laplacian sums to 0, a single weight of -1 sums to -1, and a 2x2 kernel of 2047, -2046, 0, 0 turns
       255 into 521,985, beyond FP16. The plan gave none of them a result.
     - Medium
     - A zero sum returns the unscaled sums and sets a sticky flag. A negative sum divides by its magnitude
       and restores the sign. Overflow gives infinity.
     - norm run
   * - DR-10
     - Status bits synchronized one by one can arrive about 0.9 ns apart. Up to 36% of reads could then see BIST
       done without its fail bit.
     - Medium
     - A held status word qualified by one synchronized flag.
     - Clock-domain crossing check with the status declared as a qualified word, bist and regs runs
   * - DR-11
     - The schedule takes 4 k ceil(k/``TAPS``) cycles a quad, 40 at k = 5 and 992 at k = 31, not k squared.
     - Medium
     - The specification states the formula. ``TAPS`` stays 4 unless the first cell count calls for 5.
     - ksizes run (40, 256 and 992 cycles for eight quads)
   * - DR-12
     - R, M1, M2, T and C are five cycles, not four, so a spare stage brings read-to-sum to the limit of six.
     - Low
     - The specification states five cycles.
     - Assertion in the slice from bank read to accumulator write, in every run, under stalls in the
       backpressure run
   * - R2-1
     - ``req_data`` arrives 472 ps into the cycle and ``req_ready`` must leave 472 ps before its end, so
       ``req_ready`` cannot depend on the request's slot. Dispatch can take a request whose window cannot open
       yet. Its beats, sent once it was accepted, then waited at the head of the fill port and blocked the beats
       that the older windows needed, and the block hung.
     - High
     - Registered fill grant (``fill_grant_valid``, ``fill_grant_slot``) when the window opens. The L1 presents a
       window's beats only after its grant.
     - kernel run
   * - R2-2
     - Software polled the idle status, which could read 1 before dispatch had seen the kernel hold. A weighted
       request issued after that read met a half-written kernel.
     - High
     - Four-phase hold handshake. The acknowledge rises only once dispatch has stopped and no weighted request is
       in flight. Weight writes need the acknowledge, and a new hold waits until the previous acknowledge has
       fallen.
     - kernel run
   * - R2-3
     - ``hresetn`` alone cleared the hold and released requests into a half-written kernel or a running BIST.
     - High
     - The hold is set to 1 at both ends of its crossing by either reset. Requests are held while any slice's
       BIST engine is busy.
     - reset_fabric run
   * - R2-4
     - The first AHB access after ``hresetn`` was released met a register file still held by its synchronized
       reset, and was accepted and lost.
     - Medium
     - The address phase is captured on the raw ``hresetn``, which is released synchronously to ``hclk``. Wait
       states extend the data phase until the register file leaves reset.
     - reset_fabric run
   * - TB-1
     - The order queue held 24 entries, but its read and write indices wrapped at 32, so the 27th quad after
       reset was lost.
     - High
     - The indices wrap at the queue's depth, which need not be a power of two.
     - sustained, ksizes, kernel, fills and backpressure runs
   * - LS-1
     - A lone slot ran at one quad in 20 cycles at k = 1 to 4, against 4 k ceil(k/4). The quad's last tap group
       waited for an empty output register, which emptied on the fourth pop from the far end of the long leg.
     - Medium
     - Finished pixels wait in their accumulators until their slots drain, the slice announces the quad and frees
       its footprint set at the last read, and result ordering counts two announced quads a slice in a 32-entry
       order queue. The lone slot still misses at k = 1 and 2 and on slice 4 at k = 4, where the refill of a
       footprint set and the pop loop set the rate (Steppe-TFU specification, section Filtering schedule).
     - lone_slot run (make check-lone-slot, a listed miss), ksizes run
   * - R3-1
     - The order queue's bound of 32 entries was never reached by the bench, whose runs peaked at 21 entries. A
       31-entry queue passed every run, and a sequence with ``res_ready`` held low returns another quad's pixels
       with it.
     - Medium
     - A run fills the queue to 32 entries behind a held result port, and an assertion in the queue fails on a
       push into a full queue.
     - backpressure run
   * - R3-2
     - No sign-off run checked the lone-slot rates that the specification states. A mutant that frees pixel 0's
       slot one pop late, and slows a lone slot to 8.5, 10.5 and 12.5 cycles at k = 1 to 3, survived.
     - Low
     - The ksizes run checks a lone slot at k = 1 to 5 on slices 1 and 4, and at k = 1 to 3 on every other slice,
       against the specification's table. The mutant then drawn on slice 7 fails it too.
     - ksizes run
   * - R3-3
     - The specification gave the first pop nine cycles after ``out_done`` where the RTL takes ten, and claimed the
       quad's pixels in their slots six cycles after it, which a held result port can delay by far more.
     - Low
     - The specification gives ten cycles and the rule that holds: each pop comes four pops after the same pixel's
       pop of the quad before. An assertion fails on any pop that finds its slot empty.
     - every run (assertion)
   * - R3-4
     - The four slots' sums, written from four gated clocks, were one packed array, which Verilator's lint reports
       as driven from several processes. Comments in dispatch and the order queue still gave the old bounds.
     - Low
     - Each slot has a register of its own, as each accumulator has, and the comments state the new bounds.
     - Verilator lint (-Wall), run by hand
   * - R3-5
     - The specification said that two footprint sets keep the filter busy at every k. For a lone slot at k = 2 and
       on slice 4 at k = 4, the sequencer waits for a window, since a set is granted again only after its last
       read.
     - Low
     - The specification states the refill loop and the lone slot's measured rates.
     - lone_slot run
