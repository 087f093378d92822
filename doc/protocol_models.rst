Protocol models
===============

The staging partition's directory, slot allocator and order queue decide which
slot a lane reads, so we check their protocol with two Murphi models before the
RTL is written. The first model follows the messages of the slot protocol
between the directory, the memory fabric and a pooling lane. The second follows
the directory and allocator pipeline edge by edge, with its stale reads and the
bypasses that correct them. ``make model`` turns each model into a C checker
with rumur (Debian package ``rumur``), compiles it with ``cc -O2 -mcx16``, runs
it with two threads into ``build/model/``, and fails unless every model ends
with "No error found" and every broken copy reports an error.

Both models are small on purpose: two slots, two rows and one set per way is the
smallest partition in which two requests can meet on one entry or one slot. No
rule of the interface specification (Directory and slots, Pooling lanes)
depends on the number of slots, but some collisions need two sets in one way,
so the pipeline model also runs with two. A miss whose two entries are both
pinned needs a third slot and a third row, so the pipeline model also runs with
three of each.

Slot protocol model
-------------------

``model/slot_protocol.m`` has one partition, the memory fabric and one pooling
lane. The directory is both ways of one set, so the two rows compete for the
same two entries. A lookup is taken in one step (hit, or miss with allocation
and prefetch) and is not taken while it would stall. Everything else travels as
a message, and each handler asserts that its state expects the message.

==================  ====================  =========================================
message             from, to              handler checks
==================  ====================  =========================================
prefetch (AR)       partition, fabric     slot has no beats owed (ARID not reused)
read data beat      fabric, fill buffer   slot has a fill pending, beat not seen
bank write          fill buffer, banks    none, sets resident after beat two
row request         lane, partition       none
row delivery        partition, lane       lane expects a row, row and data match
retire              lane, partition       slot has a reader
invalidate          stream, partition     none, lookups stop until the clear
==================  ====================  =========================================

The fabric returns the two beats of every outstanding read in any order and
interleaved with other reads, each with or without an error response. A beat
waits in a one-beat fill buffer before its bank write, as a beat does behind a
head read, so a head read can fall between the arrival of beat two and its
write. The lane requests rows, keeps up to two rows, and retires them in any
order. A head read may find a double error. An invalidate stops lookups,
waits until every slot has a count of zero and no fill pending, then clears
both entries.

The model carries reference state that the design does not have: the row each
slot was allocated for, the row whose data each bank row holds, and the rows
the lane expects in lookup order. The checks are:

* ownership: a hit and a delivery return a slot allocated for the row asked for
* data: delivered data is the row's own data, unless the row is flagged (error 2)
* order: the lane receives its rows in lookup order
* one prefetch: a miss finds no other unpoisoned slot that holds its row and is
  pinned, filling, or still named by its entry
* a fill pending only on a pinned slot, and a pinned slot keeps its entry
* every reader count equals the slot's queue entries, rows in flight and rows
  held by the lane
* deadlock: see below

Rows that were staged before a clear are marked as unknown, so a hit or a
delivery of one of them after the clear fails the ownership and data checks.

The constant ``RESIDENT_AT_WRITE`` holds the rule of design review R2, that a
slot becomes resident at the bank write of its second beat. ``make model``
also checks a copy that sets residency on the arrival of that beat, which must
fail the data check.

Directory pipeline model
------------------------

``model/dir_pipeline.m`` fires one rule per ``clk`` edge. In each cycle one
index (a row, a clear marker or nothing) enters the input register, and at most
one other event happens: a fill beat (with or without an error response), a
retire, a delivery (clean or with a double error), the arbiter taking the
prefetch, or a parity error in a directory entry. The stages follow the
prefetch latency table of the plan:

=====  ==================  ===================================================
edge   stage               model
=====  ==================  ===================================================
3      input register      index registered
4      directory read      both ways read at the row's sets, old word on a
                           write at the same edge
5      compare             row match, parity, owner and poison checks,
                           corrected by the inserts in flight, registered
6      write               hit: count up, slot queued. Miss: first free slot,
                           entry and owner written unless both entries are
                           pinned, fill pending, prefetch queued
=====  ==================  ===================================================

The model holds every table the write stage touches: both directory ways (valid,
row, slot, parity), and per slot the reader count, fill pending, resident, owner
(valid, way and set) and poison, with the free vector taken as count zero and no
fill pending. Every owner is invalid after reset. The model also holds the order
queue, the prefetch lane, the beats outstanding at the fabric and the rows each
lane holds. Retires, fill beats and the pick all meet at the write edge. A hit
and a retire of one slot at one edge both take effect, and a slot freed by a
retire is picked from the next cycle on.

The bypasses and stalls are those of the interface specification, with the
settled rules below:

* The compare stage takes the insert being written at this edge and the insert
  written at the previous edge in place of the SRAM word wherever way and set
  match.
* A miss whose two entries are both pinned takes the first free slot with an
  invalid owner, writes no entry and issues its prefetch. Both bypasses take
  it as no insert, and the owner bypass gives its slot no owner, so no lookup
  in flight can hit it.
* The write stage stalls when a hit slot's count is at its limit, when no slot
  is free, or when the order queue or the prefetch lane is full. A clear marker
  stalls until every slot is retired.

Reference state and checks are those of the slot protocol model, with two more
assertions: no row hits in both ways, and a hit never returns a slot that holds
or is being filled with another row. The one-prefetch check is narrower here.
A miss must find no other unpoisoned slot that holds its row and is still named
by its own entry, because a pinned or filling slot with no owner may hold the
row. A second lookup of that row then misses and fetches it again, as the
interface specification states. Likewise, only a pinned slot with an owner
must keep its entry. A parity error may cost an entry of a pinned slot, so the
one-prefetch checks stop after the first corruption, while ownership and data
are still checked.

The lane normally retires any row it holds in any cycle. In the kept-rows run
it may hold back its retires, as a real lane may while it keeps fewer than 16
rows. It then retires only once it holds its limit of rows, or when no row is
due to it (no lookup in flight and none queued).

The model also asserts that it reaches each collision. A cover that is never
reached counts as an error in rumur, so these are part of the pass:

* a lookup meets an insert of its row at the write stage (R, R)
* a lookup meets an insert of its row written at its own read edge (R, X, R)
* a lookup reads an entry whose slot is being reallocated (design review R15)
* a retire to zero in the cycle of a hit on that slot
* a fill beat in the cycle of an allocation
* a clear marker waiting for pinned slots
* a lookup reading its own row with a parity error
* a hit waiting at the reader limit
* a miss with both entries pinned, which writes no entry (three-slot runs)
* a row fetched again while its copy with no owner is pinned (three-slot runs)

Deadlock
--------

Both models have an extra rule by which the index source can go quiet at any
point. Once quiet, no new lookup or invalidate is sent, while the lane keeps
requesting and retiring and the fabric keeps returning beats. A drained
partition (empty pipeline and queue, no fill pending, no row held) may resume.
rumur reports a deadlock in any state from which no rule changes the state, so
a partition that cannot drain after its lookups stop is found. Because every
event of a quiet partition is finite, this also excludes a livelock of a quiet
partition.

With a lane that keeps its rows, a stall for two pinned entries deadlocks. In
the trace found, rows 0 and 1 miss in consecutive cycles and take way 0 and
way 1 of the one set, with slots 0 and 1. Both are filled and delivered, and the
lane keeps them (two rows of its limit of three) because row 2 is still due. Row
2 then finds both entries pinned and waits for a retire that the lane holds back
until row 2 arrives. ``make model`` keeps this as a broken copy of the kept-rows
run with ``PINNED_STALL`` set, which must report the deadlock. With the stall
removed, the kept-rows run drains from every state.

Sizes and runs
--------------

=============================  ======================================  =========  =======
run                            size                                    states     time
=============================  ======================================  =========  =======
``slot_protocol``              2 slots, 2 rows, one set a way          221,364    1 s
``slot_protocol_rows3``        as above with 3 rows                    841,836    6 s
``dir_pipeline``               2 slots, 2 rows, one set a way          4,240,740  147 s
``dir_pipeline_sets2``         rows in different way-0 sets, one       1,318,194  49 s
                               way-1 set, no clear, no parity errors
``dir_pipeline_slots3``        3 slots, 3 rows, one set a way, no      2,273,552  107 s
                               clear, no parity errors, no poison
``dir_pipeline_kept_rows``     as ``dir_pipeline_slots3`` with a lane  2,350,064  105 s
                               that keeps its rows, reader limit and
                               lane limit 3
=============================  ======================================  =========  =======

Times are for two threads on a shared machine, and ``make model`` takes about
eight minutes in all. In both models the reader limit is 2 (255 in the design),
the order queue holds 2 entries and the lane keeps 2 rows (16). The slot
protocol model holds 2 row requests (4), and the pipeline model's prefetch lane
has one entry (4). With two sets in way 0 the full pipeline model ran past ten
minutes, so that run leaves out the clear marker and parity errors, which the
one-set run covers. The three-slot runs also leave out poison (fill beats with
an error response and double errors on delivery), because with it the three-slot
run ran past ten minutes. The kept-rows run raises the reader limit and the
lane's limit to 3, so the lane can keep two rows while it waits for a third.
Kept rows alone then never reach the reader limit, as in the design (16 against
255). Every run has a time-out of five minutes.

What the models leave out:

* Resets, BIST and the 128-cycle clear. The clear is one step, and stray
  retires and fill beats after a reset (design review R7) are not sent.
* Bank timing and the read path. A delivery is one step that reads both beats,
  and single-bit errors are not modelled.
* More than one event besides the lookup in one cycle of the pipeline model.
  We take events of different slots to commute, and two events of one slot
  are tried in consecutive cycles in both orders. The testbench must cover
  same-cycle pairs, such as a retire and a fill beat of other slots.
* Request pacing, the credit loops and the prefetch arbiter's order.
* SEC-DED, parity and hash arithmetic. A parity error is an event that marks an
  entry bad.
* A miss with no entry whose slot's old entry lies in another set. This needs
  two sets, three slots and four rows, and at that size the pipeline model ran
  past twenty minutes. The runs therefore do not show that the owner must be
  cleared at such a miss. With one set the slot's old entry is always one of
  the two pinned entries, which names another slot, so an owner left as it was
  would pass there too.
* A poisoned slot's entry. The model never replaces the entry of a pinned,
  poisoned slot, while the design clears the slot's owner at poisoning, so
  that entry counts as stale and may be replaced. A miss whose other way is
  pinned therefore writes an entry in the design where the model writes none.
* The slot protocol model still holds the old stall for two pinned entries.
  Its lane retires freely, so the stall cannot deadlock there.

Rules settled by the models
---------------------------

The interface specification leaves these open. The first three are constants in
``model/dir_pipeline.m``, and ``make model`` checks a copy with each switched
off, which must fail. The other three are built into the models.

#. **Owner bypass** (``OWNER_BYPASS``). In the compare stage, the owner and
   poison of the slot being allocated at this edge are taken from that
   allocation (its way and set, poison clear), not from the registers. Without
   it a lookup of the row just inserted, in the next cycle, fails the owner
   check whenever the slot last belonged to another way or set or was
   poisoned, and the row is fetched twice. The stated insert bypass alone does
   not fix R, R.
#. **Pin state at the write stage** (``REPLACE_AT_WRITE``). Whether an entry
   may be replaced, and so the choice of way or of no entry at all, is decided
   in the write stage from the entry words that the compare stage registered
   and the current counts and fill-pending bits. If it is
   registered in the compare stage, a lookup one cycle behind a miss sees the
   new entry's slot as free and overwrites the entry of a pinned slot. The
   write stage then reads, for each way's entry, its slot's free bit and owner,
   in parallel with the first-free pick.
#. **Stall holds the read stage and the last-write register**
   (``HOLD_ON_STALL``). When the write stage stalls, every stage behind it
   holds, and the register that holds the insert written at the previous edge
   holds too, because the read stage keeps the old word it read at that edge.
   Re-reading the directory every cycle of the stall is an equal choice. If the
   register is dropped, the held lookup hits a slot that is being refilled for
   another row.
#. **Clear marker**. No index enters the input register behind a clear marker
   until the clear has ended, so no lookup reads the directory across a clear.
#. **Poison after the compare**. A lookup that hit before its slot was
   poisoned is still queued on that slot and gets the beats with error 2.
   "Stops matching at once" applies to lookups compared after the poisoning
   edge.
#. **Poisoned rows wait for residency**. A poisoned slot is delivered only
   after both beats are written, as any other slot, so a count never reaches
   zero with a fill pending.

Two results follow from the checks and need no new rule. A fill is pending only
on a pinned slot, so the "unless its fill is still pending" case of a retire to
zero is reached only by a stray retire, which is dropped anyway. A poisoned row
may be fetched a second time while beats of its first fill are still in flight,
as the specification intends, and a row whose entry failed parity may be
fetched a second time while its old slot is pinned. Both slots then deliver
correct or flagged data.

Testbench cases
---------------

Each case below comes from a counterexample of a broken copy and must pass on
the RTL. Cycle 0 is the edge at which the first listed index is in the
partition's input register (edge 3 of the prefetch latency table). An index
listed at cycle n reads the directory at n+1, is compared at n+2 and is written
at n+3. Indices in consecutive cycles at one partition come from words of one
stream beat that hash to that partition. A and B share their way-0 set unless
said otherwise.

**R, R and R, X, R** (insert bypass, design review R3). Empty directory.

=====  ============  =======================================================
cycle  index         check
=====  ============  =======================================================
0      A
1      A, or none,   with none here the second A at cycle 2 reads the old
       or X          word at the edge A is written
2      A             one prefetch for A; every A is queued on A's slot
=====  ============  =======================================================

The lane receives A three times from one slot and retires it three times.

**R, R into a slot with another owner** (owner bypass). B is pinned in way 0
(its row not yet retired), so the next miss of the set goes to way 1.

=====  ============  =======================================================
cycle  index         check
=====  ============  =======================================================
0      A             miss, takes a free slot whose owner register names way 0
1      A             must hit the slot of cycle 0; one prefetch for A
=====  ============  =======================================================

An equivalent case from reset: B, B in consecutive cycles, since every owner is
invalid after reset.

**Miss behind a miss in one set** (pin state at the write stage).
Empty directory, all slots free.

=====  ============  =======================================================
cycle  index         check
=====  ============  =======================================================
0      A             miss, way 0
1      B             miss, must go to way 1 and leave A's entry
5      A             must hit A's slot; one prefetch for A in the whole run
=====  ============  =======================================================

**Stall behind a reused slot** (stall hold, design review R15). A is resident
and unpinned in slot S, named by way 0, and S is the lowest free slot. Hold
``m_axi_arready`` low so that B's prefetch fills the partition's prefetch lane.

=====  ============  =======================================================
cycle  index         check
=====  ============  =======================================================
0      B             miss, takes S, writes way 0 over A's entry at cycle 3
1      A             reads the old entry {A, S}, misses through the bypass,
                     then stalls in the write stage on the full lane
2      A             reads at the edge of B's write, gets {A, S}, and waits
                     behind the stall
6      (release)     raise ``m_axi_arready``
=====  ============  =======================================================

The lane must receive B, then A twice from one new slot with A's data, never
B's data as A. Exactly one prefetch for A leaves.

**Two kept rows pin a third row's entries** (no stall for pinned entries).
A, B and C share their way-0 set and their way-1 set. Empty directory, all
slots free. The lane requests every row and retires none until it has received
all five.

=====  ============  =======================================================
cycle  index         check
=====  ============  =======================================================
0      A             miss, way 0
1      B             miss, way 1
n      C             sent once A and B are delivered: miss with both entries
                     pinned, takes a free slot and issues one prefetch, both
                     entries keep A and B
n+1    C             misses again, takes another slot, a second prefetch for C
n+2    A             hits A's slot, no prefetch
=====  ============  =======================================================

Every row must arrive with its own data. After the lane retires all five, the
two slots of C are free and no entry names them.

**Head read waiting on the last beat** (residency at the bank write, design
review R2, slot protocol model). Row A misses into slot S, whose banks hold
another row, behind a resident row E in the order queue. The lane requests E
and A before A's beats arrive. Beat 0 of A arrives and is written, then beat 1
arrives in the cycle of E's head read, so it waits in the fill buffer. The
delivery of A must wait for beat 1's bank write and carry A's data with
error 0.
