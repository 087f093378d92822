Chasmophyte-ESP design review
=============================

The plan was reviewed by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the hierarchy and the
corners, the clock and power plans, and the design's own hazards. Each row is
a case that broke the plan, with the fix that "Chasmophyte-ESP plan" and
"Chasmophyte-ESP interface" now carry and the test or run that covers it.
Rows R1 to R17 come from the first review and rows S1 to S3 from a second
review of the fixed plan. Rows S4 and S5 came later, from the testbench's
reference model and from the protocol models. Rows E1 to E5 come from the
review of the coherent drop counters of release 1.1 ("Chasmophyte-ESP plan",
Coherent drop counters), and their runs are those of the top's
testbench. Rows P1 to P5 come from the review of the scan pattern plan that
followed release 1.1 ("Chasmophyte-ESP production test", Scan patterns), and
their runs are targets of ``make atpg``. Rows D1 and D2 are faults of the
laid-out design found after release 1.1, each shown by its failing case.

Testbench runs are named as in the top-level testbench. The slot protocol and
directory pipeline models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Eight misses in one beat on an idle block. The AR channel takes one
       address a cycle, so the eighth prefetch leaves at edge 15, past the
       11-cycle bound, and no single AR channel can do better.
     - high
     - The bound covers misses that do not wait behind an earlier miss. The
       burst is measured and reported as ``prefetch_latency_burst``.
     - run latency (lone misses in both halves of a beat, and a beat of eight
       misses)
   * - R2
     - A lane waits on head slot S while its fill lands. The slot is marked
       resident when beat 1 arrives, before it is written, and the head read
       returns the previous row with check bits that decode clean.
     - high
     - A slot becomes resident only when its later beat is written to the
       banks.
     - run hazards (waiting request, back-to-back fill beats, data compared),
       slot protocol model
   * - R3
     - R, X, R into one partition. The directory is read at edge 4 and written
       at edge 6, so the second R misses too, takes a second slot and issues a
       second read.
     - medium
     - Both younger lookups are compared against both inserts in flight.
     - directory pipeline model, run hazards (R, R and R, X, R)
   * - R4
     - With one entry per index lane the credit loop allows one index every
       four cycles, 0.25 lookups a cycle against 0.95. The prefetch lanes have
       the same loop.
     - medium
     - At least four entries per index lane in the partition and per prefetch
       lane at the arbiter.
     - run workload (``lookups_per_cycle``)
   * - R5
     - A lane that sends requests at edges 0 and 1 gets its second row at edge
       10, past the 8-cycle bound, while a lane that waits for each row gets
       only 0.14 rows a cycle.
     - medium
     - Requests are taken at most one every four cycles, and the bound counts
       from the accepted request.
     - run workload (``rows_per_cycle`` and ``delivery_latency`` together)
   * - R6
     - ``rst_n`` alone in mid-traffic. The directory SRAMs keep their entries
       while the allocator is reset, so an old row hits a slot that is never
       filled and its lane waits forever. In four-state simulation the
       unwritten SRAMs make the hit unknown.
     - high
     - After release each partition clears both ways in 128 cycles, and the
       stream, request and retire ports stay not ready until it ends.
     - run reset_core (reset in mid-traffic, access in the first cycle after
       the clear), four-state simulation
   * - R7
     - Across ``rst_n`` alone, a lane retires an old slot 0 that now holds a
       new row, or an outstanding read returns old beats for slot 0.
     - high
     - The fabric and lanes are reset with ``rst_n``. ``poolN_retire_ready``
       exists. Retires to a zero count and beats for a slot with no fill
       pending are dropped and counted.
     - run reset_core (stray retire and stray fill beat, COUNTERS read)
   * - R8
     - BIST started while rows are queued rewrites every macro and ends with
       all zeros, which decode clean, so the lane gets zero rows unflagged. A
       start bit left at 1 across ``rst_n`` starts BIST again.
     - high
     - The core is held in reset during BIST and the directory clear follows.
       The start is a rising edge whose history resets to 1. S1 closes the
       rest.
     - runs bist and bist_resets (``rst_n`` alone and ``trst_n`` alone during
       BIST)
   * - R9
     - With synchronous resets the ready and valid outputs keep their value at
       the first edge of reset, so a beat, an R beat and a request are taken
       and lost, and ``m_axi_arvalid`` stays high. A reader count behind a
       clock gate gets no edge during reset and is never cleared.
     - medium
     - The asynchronously asserted reset forces every ready and valid output
       to 0, on a path constrained as asynchronous. The clock-gate wrapper
       enables its clock during reset.
     - run reset_core (reset in the cycle of a handshake at every port),
       four-state simulation
   * - R10
     - A double-bit error in a hot row is flagged on every delivery, and the
       row stays resident until its slot is reused.
     - medium
     - An uncorrectable error poisons the slot, so the next lookup of the row
       fetches it again (made immediate by S3).
     - run errors (injected double error, next lookup misses)
   * - R11
     - Over the banks only M6 runs east to west, about 1,300 tracks, and the
       fill chain, lanes and bank write data need about 1,240 of them. The
       partition fails global route.
     - high
     - A 20 um macro-free corridor on the north side carries the fill chain,
       each bank is written from a tap on the passing chain, and the lanes use
       M6 over the banks.
     - global route of the partition with free tracks on every gcell edge
       and detailed route with 0 violations (F6)
   * - R12
     - With scan flops (about 6,500 at 0.36 um2) and about 4,500 hold buffers
       on 914 SRAM inputs, the partition's cells exceed the planned area by a
       third, so both utilizations and the ``SLOTS`` choice were wrong.
     - medium
     - Area is estimated from scan-flop area with an explicit SRAM hold plan
       (an early SRAM clock), and ``SLOTS`` is set from the placed count.
     - first synthesis and placement counts in ``runs/``
   * - R13
     - About 70 mW of logic on top of 112 mW of macros gives about 2.3 W/mm2,
       and the top's drop comes to about 2.1% at workload power, over its
       share.
     - medium
     - 0.5% for a partition and 2.5% for the top at 1.25 times peak (0.4% and
       2.0% at workload power), sources on the straps under each bump, strap
       widths derived from the power estimate.
     - sign-off ir at both levels
   * - R14
     - 673 AXI pins on a 55 um north edge, on every third M5 and M7 track, find
       only 667 places.
     - medium
     - Pins on every other M5 and M7 track, with the west region at least
       40 um wide (728 places).
     - pin placement of the top, held by the floorplan check
   * - R15
     - Way 0 set X holds {A, slot 5} with slot 5 unpinned. Lookup of B misses
       and writes {B, 5} at X on edge 6, the edge at which a lookup of A reads
       X. That lookup gets the old word, its owner check passes, and row B is
       later delivered as row A without a flag.
     - high
     - The compare stage uses the inserts in flight wherever the set matches,
       and the pipeline model's register file returns old data on a shared
       edge.
     - directory pipeline model, run hazards (B, X, A with A's slot reused)
   * - R16
     - A delayed SRAM clock branch makes SRAM hold worse. A directory read
       address launched about 30 ps after the flop clock at FF misses the
       50 ps hold by about 28 ps plus the delay.
     - medium
     - The SRAM clock is about 60 ps early, checked against SRAM input setup
       and the 100 ps skew limit, with a hold buffer where FF still fails.
     - hold at FF and SS in sign-off at both levels, the skew script
   * - R17
     - ``lookups_per_cycle`` over 512 random resident rows reads about 0.86,
       because the busiest partition stretches the burst, and a burst longer
       than the order queue falls to the delivery rate.
     - medium
     - The burst has at most ``SLOTS`` lookups a partition, and each group of
       four indices covers all four partitions.
     - run workload (``lookups_per_cycle``)
   * - S1
     - BIST started through the TAP under live traffic resets the core but not
       the fabric and lanes. A waiting ARVALID is withdrawn, which AXI
       forbids, accepted requests are lost, and old beats with ARID 0 later
       match a new fill of slot 0 for another row and are stored with valid
       ECC, so the lane gets the wrong row unflagged.
     - high
     - A start is refused once any port has made a transfer or raised a valid
       since ``rst_n`` was released, and BIST_STATUS shows the refusal.
     - run bist_resets
   * - S2
     - A batch whose length is not a multiple of eight cannot be sent. The
       stream had no byte enables, so the unused words of a last beat were
       looked up and shifted every later row of a lane.
     - high
     - ``s_axis_tkeep`` with whole words. Absent words are dropped at the
       stream input.
     - run config
   * - S3
     - A transient RRESP error on a hot row poisons its slot. Every new lookup
       hits the poisoned slot and raises its count, so the slot is never
       freed and every later delivery of the row is flagged.
     - medium
     - The slot's owner is cleared when it is poisoned, so the next lookup
       misses and fetches the row again. Readers already queued drain the old
       slot with the flag.
     - run errors
   * - S4
     - Every block of the hash matrix was the sum of two cyclic shifts, so
       every output byte of the hash had even parity and the matrix had rank
       14. Bit 8 of the hash followed from bits 2 to 7, so each partition
       reached only 64 of its 128 way-0 sets, halving way 0 and doubling its
       conflicts.
     - medium
     - Blocks (0, 0) and (1, 1) carry a third shift. The matrix then has
       rank 16 and all 512 pairs of partition and way-0 set are reached.
     - the reference model's rank check in run hazards
   * - S5
     - The collisions that the pipeline model found: R, R into a slot last
       owned by another set; a miss one cycle behind a miss in the same set;
       a stalled lookup behind an insert that reuses a slot. Each fetched a
       row twice or delivered the wrong row under the stated bypasses alone.
     - high
     - The owner bypass for the slot being allocated, replacement judged in
       the write stage, and the last insert held across a stall, as settled
       in "Protocol models".
     - ``make model``, run hazards
   * - E1
     - With ``clk`` stopped and request and acknowledge both at 1, an
       Update-IR toggles the request to 0 (not ready), and the read's
       Update-DR toggles it back to 1 with no answer in between, so the next
       read shows ready with the old snapshot. After ``trst_n`` the first read
       is already ready and stale.
     - high
     - The TAP toggles the request only when the synchronized acknowledge
       equals it, so an unanswered request is never withdrawn.
     - run counter_resets: three reads with ``clk`` stopped, and ``trst_n``
       with ``clk`` stopped, each 65 zeros
   * - E2
     - The TAP waits in Run-Test/Idle between scans. A batch drops three beats
       after the last Update, and the next read captures the snapshot of that
       Update marked ready, so each batch's drops show one read late.
     - high
     - While COUNTERS is selected the TAP keeps one request outstanding,
       toggling on each edge into Run-Test/Idle, Update-DR or an Update-IR
       that loads COUNTERS, so every capture is at most a few ``tck``
       periods younger than its snapshot.
     - run counters: a read after a batch with drops, with and without idle
       cycles before Select-DR-Scan
   * - E3
     - ``rst_n`` falls one ``clk`` cycle before a Capture-DR. A reset on the
       snapshot clears its 64 bits while the synchronized acknowledge still
       reads equal, so the capture mixes old bits and zeros with the ready
       bit set, or goes metastable.
     - medium
     - The snapshot has no reset and changes only at a load that the
       acknowledge announces.
     - run counter_resets: ``rst_n`` one ``clk`` cycle before a capture,
       swept over the ``tck`` phase; gate-reset on the top, the snapshot
       unknown and never read as ready
   * - E4
     - ``trst_n`` has a maximum delay in the SDC, so sign-off takes it as
       asynchronous, and the crossing entry of release 1.0 names the TAP
       registers that it clears one by one. The new request register is not
       among them, so the crossings check fails.
     - low
     - The request register joins that entry.
     - sign-off crossings on the changed top
   * - E5
     - The plan said that a read that is not ready loads zeros with a
       not-ready bit set, and also that bit 64 is 1 when ready, so a
       testbench and RTL written from the two sentences disagree.
     - low
     - A read that is not ready loads 65 zeros, and bit 64 is 1 only with a
       snapshot.
     - runs counters and counter_resets check bit 64 in both cases
   * - P1
     - Faults on the flops' scan inputs and enables, the lockup latches, the
       return lanes, the ``scan_en`` tree and the clock tree show only in
       shift, about a tenth of all faults. Counted as untested, they hold
       stuck-at test coverage under 98% whatever the macros do, and a broken
       chain fails every pattern without saying where.
     - high
     - Every set starts with a chain test (0011 through every chain), whose
       shift is fault-simulated. Its faults form the class DC.
     - the chain test in every STIL file and first in atpg-sim-serial; class
       DC in each set's report (218,241 faults at the top, run A2)
   * - P2
     - The functional inputs are held at idle values and the expected bits
       computed from them. In the chip they come from blocks that shift and
       capture too, so ``m_axi_rvalid`` may be 1 at a capture pulse and good
       dies fail at unload.
     - high
     - Every functional input is unknown and no functional output is
       observed in the counted figure. A held value would be a stated
       requirement on the chip, and none is used.
     - each set's report states the constraints; the free-ports runs give the
       labelled second figure
   * - P3
     - Random patterns and random fill switch about half the flops at the
       launch pulse and open many clock gates and macros at once, far above
       the workload that sized the grid, so the at-speed cycle sees more drop
       than its timing allowed.
     - high
     - The transition set has no random patterns and fills free bits with
       the adjacent bit. The flops switching at launch are counted for every
       pattern against the workload's busiest cycle, and a pattern over it is
       split.
     - workload-activity (busiest cycle 4,444 flops); atpg-summary fails a
       pattern over the limit, and atpg-summary-bad shows it
   * - P4
     - The open toolchain finishes on the partition and is adopted, but it
       cuts every flop into a port pair, so it takes every flop to capture at
       each pulse, which is wrong behind a closed clock gate. It makes no
       launch off capture set, and the flat top is five times the partition.
     - medium
     - The engine is chosen by capability tests on small project netlists
       and a bounded run on the flat top. The open toolchain failed both, and
       the project wrote its own.
     - atpg-capability and atpg-capability-bad in CI
   * - P5
     - Only a sample of patterns is simulated serially, so an engine error
       that touches some patterns reaches the tester. Forcing a net rather
       than a pin confirms a detection through another branch, and a held
       stuck value never checks a transition fault's launch.
     - medium
     - Every pattern is simulated by parallel load and unload, a sample
       serially. Sampled faults are injected at the cell pin, transition
       faults as the old value held from launch until after capture.
     - atpg-sim-parallel, atpg-sim-serial and atpg-inject with their bad
       cases
   * - D1
     - Lane 2 keeps the rows of a batch until it holds all three. Indices
       0x4167E893 (way-0 set 0x66, way-1 set 0x29), 0x6936C92B and
       0x9BC65C0C (both sets 0x66 and 0x7F) all go to partition 2. The first
       two take way 0 of set 0x66 and way 1 of set 0x7F and are kept, so the
       third finds both ways pinned and waits for a retire that never comes.
       Once partition 2's queues are full, every partition stops.
     - high
     - A miss whose two entries may both not be replaced takes a free slot
       with no owner and writes no entry. Lookups wait only for a free slot,
       the order queue, the prefetch lane or a full count.
     - run kept_rows; directory pipeline model with a lane that keeps rows
   * - D2
     - COUNTERS is read, the acknowledge is 1, and the read's Update-DR
       toggles the request to 0. ``rst_n`` falls a fraction of a ``clk``
       period later and clears the acknowledge, which then equals the
       request, so the next capture shows the snapshot from before the reset
       as ready. With the request going to 1 and answered before ``rst_n``
       falls, the reset makes it look outstanding, and the read returns 65
       zeros.
     - low
     - ``trst_n`` clears the acknowledge with the request, and ``rst_n``
       only holds off loads and their acknowledge, so an outstanding request
       is answered after the release with the counts after reset.
     - run counter_resets, both cases with each value of the request; the
       crossings check on ``trst_n``
