Design review
=============

The plan was reviewed before design work started, by readers who had no part
in writing it and were given only the requirements and the plan. Each reader
looked for one kind of failure (ordinary operation, limits and mode changes,
or budgets), and one more reading had no set kind. They worked concrete cases
through the plan step by step, recomputed its budgets, and reported only
faults that they could show with a failing case.

The plan was fixed for every finding except DR-16. A second reading of the
corrected plan found R2-1 and R2-2, which were fixed in the specification.
The second review's cases R2-3 to R2-5 were settled after RTL freeze: R2-3
and R2-5 by the design as it stood, R2-4 by a change to the top's RTL.
A review of the specification's changes to the plan (configuration staging,
programmable expiry, the interleaved sweep order, the settings packet, the
seed unit and its exact region, and the staging pacing) found R3-1 to R3-7.
R4-1 comes from routing runs, not from a review. A review of its change
found R4-2 to R4-5. Release 1.1's RLAST check was reviewed the same way, by
one reader who had only the specification and the change. The reader
worked the beat timing through the RTL for back-to-back beats of one ID,
interleaved IDs with gaps, a second burst into a slice's other staging
half, RLAST with SLVERR or DECERR, a B error in the same cycle, RLAST
toggling while ``rready`` is low, and reset in mid-burst, and found only
R5-1.
Every later change to the architecture gets the same review, and its findings
are added to this table.

In the last column, a plain name is a run of the testbench (its ``+test``
value).

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Clock gates are closed in reset, so view registers, tags and lane
       valids keep their power-up state. A view can come up enabled with a
       random base, and the first sweep writes 8.4 MB there.
     - high
     - Every clock gate is open while its reset is asserted.
     - resets (random start, no configuration, no AXI transfer), four-state
       reset check (Icarus), signoff gatesim
   * - DR-2
     - Reset falls in mid-spoke and the radar source, which is not reset,
       resumes. A payload word is parsed as a header, so echo data can
       enable a view. A wrong ``spoke_last`` shifts the framing for good.
     - high
     - Framing by ``spoke_last``, discard to the next ``spoke_last`` after
       reset and after a drop, commit only at a correct ``spoke_last``, and a
       slot completes only on 64 words ending with ``bc_last``.
     - resets, malformed
   * - DR-3
     - The ports keep valid and ready high for three edges after ``rst_n``
       falls, and the memory still owes beats of a burst that reset cut.
     - high
     - ``rst_n`` is also ``ARESETn``. The synchronizer output forces
       ``spoke_ready`` and the AXI valids and readies low at once. Since
       R2-4, ``spoke_ready`` closes at the second edge instead.
     - resets, spokereset
   * - DR-4
     - No range bound. Past cell 511 the word field wraps and draws rings,
       and a row through an on-screen origin goes negative.
     - high
     - New sample only for range cells 0 to 510, a signed accumulator, and
       no bank address outside the bound.
     - range
   * - DR-5
     - A tick between the fields of a packet copies half of it. A tick during
       an overrunning sweep changes the base under the remaining tiles.
     - medium
     - Fields committed together, working set copied only at sweep start, a
       tick during a sweep counted and deferred, and each tile carries its
       own address.
     - cfgtick
   * - DR-6
     - At three lanes a group straddles two tile words and a row leaves a
       one-pixel tail, but the merge held one word.
     - medium
     - Groups never cross a row, the last group may be partial, and the
       merge holds two words. The 2.0 pixels per cycle cap of the staging
       macros is stated.
     - workload, range
   * - DR-7
     - A stopped or blanked radar leaves 32 complete slots, so every sweep
       redraws the same wedge at full brightness.
     - medium
     - Slots expire after a set time without a spoke header (see R2-1).
     - expiry
   * - DR-8
     - A lane passes the window test, slips for a conflict and a spoke write,
       and reads spoke a + 32 as spoke a, 2.8 degrees away.
     - medium
     - The slot is invalidated when the header reaches the slice's input
       register, and the window test is repeated at every read issue.
     - overwrite
   * - DR-9
     - A 256-bit R beat needs two writes of the 128-bit staging macro, so a
       back-to-back burst loses data. W has the same problem.
     - medium
     - ``rready`` at most every other cycle with a holding register, R
       writes before down-link reads, and W paced alike.
     - workload
   * - DR-10
     - Sending up and then loading down with two serial 1 KB reads costs
       704 + 2L cycles a tile, 0.97 pixels per cycle at L = 700.
     - medium
     - Next tile dealt when the read region is free, 512 B halves with
       16-beat bursts, and up and down interleaved word by word.
     - workload (``slice_pixels_per_cycle`` at a 256-cycle read latency)
   * - DR-11
     - An unpaced sweep that is fast in one frame and slow in the next
       revisits a tile after 23.7 ms, past the 18.9 ms window.
     - high
     - The sweep is paced (per tile position since R3-1), the revisit bound
       is stated, and late tiles are counted.
     - paced
   * - DR-12
     - Partition IR runs fed along whole M5 straps miss the drop between the
       top's M6 crossings (7 to 31 mV). The grids were sized for 3 W/mm2,
       but a 256x64 macro draws 8.5 W/mm2.
     - medium
     - Partition IR fed at the M6 crossings, M6 pitch of 10 um or less over
       the partitions, M7 feeds 20 um apart or less, and M5 straps sized from
       the macro density.
     - signoff ir at every level, IR share script
   * - DR-13
     - The west slices' links reach the tile manager over 165 um of
       unbuffered M6 and M7 (about 130 ps) and the east slices' over 10 um,
       so its link ports had two contexts.
     - low
     - A second top stage beside the tile manager for the west slices'
       links.
     - flat timing
   * - DR-14
     - The top's own logic left reset one edge before the partitions.
     - low
     - The top's own logic also gets two stages after the synchronizer.
     - resets (access in the first cycle after release)
   * - DR-15
     - With ``scan_en`` set by case analysis in the flow, shift hold (QN to
       SI) is repaired nowhere before sign-off.
     - low
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free, and
       only the sign-off modes set them.
     - signoff timing in mode shift, scan shift simulation
   * - DR-16
     - A spoke's 64 writes alternate between two banks and stall a lane that
       straddles a word for up to 64 cycles.
     - low
     - None. It happens once a spoke period (725,000 cycles) and costs less
       than 0.01% of throughput.
     - workload
   * - DR-17
     - The staging pair blocks the tile manager's west edge from about
       y = 83 to 167 um.
     - low
     - The north slices' link pins above the pair, the south slices' below
       it. Since R4-1 the pair stands 34 um from the west edge, which is
       free over its whole height.
     - floorplan check
   * - R2-1
     - Expiry after about two spoke periods clears the last echoes before a
       blanked sector before their tiles come round, because a tile is
       revisited only every 16.7 ms (27 spoke periods).
     - medium
     - Programmable expiry, by default 343 x 65,536 cycles (18.9 ms, 31
       spoke periods).
     - expiry
   * - R2-2
     - A tick between the configuration writes of one packet copies half of
       it into the working set.
     - medium
     - ``cfg_last`` added, and the tile manager stages the writes until it.
     - cfgtick
   * - R2-3
     - A bad packet of one to three words ends on its own ``spoke_last``. An
       ingest that discarded up to the next ``spoke_last`` after it, as it
       does after reset, would lose the good packet that follows.
     - medium
     - None needed. Only a packet that runs past its length is discarded to
       its own ``spoke_last``. After every other drop the word after the
       ``spoke_last`` is taken as a header.
     - framing (each view, settings and spoke packet right after a bad one),
       malformed
   * - R2-4
     - ``spoke_ready`` was gated by the synchronizer output, so it fell at
       the moment ``rst_n`` fell. The spoke source is not reset, and a fall
       in the last 460 ps of its cycle lands inside its setup window.
     - high
     - ``spoke_ready`` comes from registers alone. A copy of the top's second
       reset stage (``spoke_open`` in ``psc_top``) closes the spoke port at
       the second edge after ``rst_n`` falls, when the ingest's reset is
       asserted. The AXI port keeps its gating, because the frame memory is
       reset by the same ``rst_n``. The reset sequence and its minimum of 8
       edges are restated in the specification.
     - spokereset (8 edges alone and in mid-traffic, a word at the first edge
       after release), the port monitor in every run, four-state reset check
   * - R2-5
     - Enabling two more views between two ticks moves the tiles of the views
       that were already enabled later into the sweep, past the window.
     - medium
     - None needed. Since R3-1 the pace counts tile positions, so a tile's
       slot does not depend on how many views are enabled.
     - paced (views added between two sweeps, the first view's revisits
       checked against the bound)
   * - R3-1
     - With pace counted per tile over all enabled views, enabling seven more
       views between two ticks moves tile (59, 67) from 1.96 M to 15.7 M
       cycles into the sweep, so it is revisited after 28.2 ms and about 15
       spoke pairs never reach it.
     - medium
     - Pace counts tile positions, so a tile's slot does not depend on which
       views are enabled. The reset value is 3,840 (8 x 480), and a pace
       change of more than 656 cycles between sweeps is stated to break the
       bound for one sweep.
     - paced
   * - R3-2
     - At pace 0 no tile is late, so the revisit bound read as exact, which
       an unpaced sweep cannot keep.
     - low
     - The bound is stated for pace above 0 only.
     - none (text)
   * - R3-3
     - The specification and the interface description defined
       ``status_busy`` differently, by 1,300 cycles or more at the end of a
       sweep.
     - medium
     - Both now say busy lasts until every dealt tile is answered on B, as
       the tile manager does.
     - paced, cfgtick
   * - R3-4
     - A packet committed after a deferred tick applies from that tick's
       sweep, where the text said "the next".
     - low
     - A packet applies from the first sweep that starts after its commit.
     - cfgtick
   * - R3-5
     - The first edge after reset at which ``frame_tick`` is taken was not
       stated, and ticks at edges 1 to 3 are lost.
     - low
     - Stated: ``frame_tick`` from the fourth edge, ``spoke_ready`` from the
       fifth.
     - resets
   * - R3-6
     - The default pace asks 1.07 pixels per cycle of each slice, above the
       1.0 that the requirement guarantees.
     - low
     - None. The workload measures 1.86 pixels per cycle, and a slower
       design would count late tiles in ``status_late``.
     - workload, paced
   * - R3-7
     - A slice sets its expiry only when the count equals the limit, so a
       limit lowered below the running count waits about 3.6 s for the
       count to wrap.
     - low
     - The slice compares with "at or above".
     - expiry
   * - R4-1
     - The tile manager's staging pair spans its whole 46 um width at
       mid-height and blocks M1 to M4, so the traffic between the logic
       above and below it exceeds M3 in the pair's channel and M5 over the
       macros; global routing overflowed by about 4,500 at best.
     - high
     - The pair stands back to back at mid-height, the read macro's pins
       facing a 34 um west column of rows for the link logic and the write
       macro's pins a 22 um east column for the AXI logic, and the rows above
       and below the pair join the two columns. Pins use the upper and lower
       halves of the west and east edges (outline 92.61 x 136.08 um). Columns
       beside a facing pair (tm-route-4) left the pair's pin channel
       reachable only around the macros. Its review found R4-2 to R4-5.
     - runs tm-route-1 to tm-route-5, floorplan check
   * - R4-2
     - Each staging bank loaded its write-data registers on every request,
       so the read bank's 128-bit enable came from the down-link arbiter in
       the west column and crossed the pair twice in one cycle (-3.3 ps at
       global route, over wires of about 129 and 114 um).
     - high
     - The write data loads on writes only, so the read bank's enable comes
       from the AXI reader alone (``c42f21f``).
     - run tm-route-6, bench
   * - R4-3
     - The link ports' registers sit on both sides of the pair and on gated
       and free branches of the tree. At global route their clock arrivals
       spread from 50 ps below to 68 ps above the port registers' mean,
       where the partition budgets allow 30 ps.
     - high
     - The tree is built from an own trunk around the pair, with a tap for
       the registers and one for the clock gates in each region beside it,
       and its branches are balanced by delay buffers. In tm-route-7 the
       registers spread over 29.4 ps at SS and the port registers lie within
       11.5 ps of their mean (127 ps and 70.1 ps in tm-route-6).
     - run tm-route-7, signoff clocks
   * - R4-4
     - ``s1_up_valid`` runs from the west edge to the up arbiter in the east
       column (165 um) before its first register, with +15.3 ps at global
       route.
     - medium
     - None yet. The path meets timing, and sign-off's port check holds it.
     - signoff slack
   * - R4-5
     - Scan chain 2 zigzags between the west column and the rows above and
       below the pair (8.7 mm of hops against 3.4 to 4.8 mm for the others).
     - low
     - None. Shift runs at 5 ns, and no hop crosses the pair.
     - scan shift simulation
   * - R5-1
     - The status table said that ``status_axi_error`` is set by a beat
       whose ``m_axi_rlast`` is not high on exactly the 16th beat, which
       reads as a missing RLAST only. ID 1 with RLAST on beats 5 and 16
       then seems clean, yet the RTL flags beat 5.
     - low
     - The row now names both cases, RLAST high on beats 1 to 15 or low on
       the 16th, as the error rules already did.
     - rlast_early, rlast_mixed

Two points were left to the specification: the widths of ``cfg_field`` and
``cfg_data``, and the seed unit's interval, rate and exact region near the
origin, which must not hold a slice below 1.0 pixel per cycle.
