Chasmophyte-ESP plan
====================

Chasmophyte-ESP stages embedding rows for the pooling lanes of a
recommendation training accelerator, one copy per HBM stack. Software streams
the indices of upcoming batches. The block looks each index up in a directory,
fetches the rows that are missing from HBM into SRAM staging banks, and later
hands every row to its pooling lane in the order in which its index arrived.

It is built in ASAP7 at 850 MHz (1.176 ns) as one top level, ``esp_top``, with
four copies of one hardened staging partition, ``esp_stage`` (instances
``u_stage0`` to ``u_stage3``), and holds 30 SRAM macros. The requirements
estimated about 114,000 placed cells. The final layouts hold 184,839 when the
four partitions are counted flat (runs F7 and K4), and Sizing explains the
difference. What is seen at the ports and registers is specified in
"Chasmophyte-ESP interface", and this plan does not repeat it.

Data flow
---------

An index enters on the 256-bit stream, waits in the lookahead scanner, is
hashed, crosses to the partition that owns its hash slice, and is looked up
there. A miss takes a free slot and sends a prefetch out on the AXI read port.
The two read beats come back, travel along the fill chain to that partition,
and are written into its staging banks. When the pooling lane asks for its
next row, the partition reads the two beats of the slot at the head of its
order queue, corrects them and sends them out. The lane retires the slot when
it has used the row, and the slot is free again once its last reader has
retired.

As an example, take index 1 with the table base at 0. It hashes to 0x8425, so
it belongs to partition 1, with way-0 set 0x09 and way-1 set 0x42. On an empty
directory it misses, takes slot 0 and leaves as a read of address 128 with
``m_axi_arid`` = 0x080. The beats that return with ARID 0x080 pass partition 0's
fill register, are taken by partition 1 and written to bank rows 0 and 1. A
second index 1 that arrives later hits slot 0, raises its reader count to two
and fetches nothing.

Top level
---------

==========================  ====================================================
unit                        function
==========================  ====================================================
stream input                Registers each beat and drops absent words, as set
                            by ``s_axis_tkeep``. ``s_axis_tuser[0]`` marks a
                            configuration beat.
lookahead scanner           A 512-index FIFO in two ``fakeregfile_128x64``, two
                            indices a word, four indices written and four read
                            per cycle. An empty scanner is bypassed. A row with
                            absent words keeps its word mask in an eight-entry
                            side queue. The stream takes a beat only while the
                            scanner holds at most 124 rows and at most four
                            masks, so that the beat draining and a new one fit.
hash                        The fixed 16 x 32 GF(2) matrix of circulant 8 x 8
                            blocks, as XOR trees, four indices per cycle.
crossbar                    One queue per partition that takes up to four
                            indices a cycle and gives one a cycle to that
                            partition's index lane, with credits back.
configuration               Holds the table base and AXI attributes, and runs
                            the barrier and the directory clear of a
                            configuration beat.
prefetch arbiter            Round robin over the four prefetch lanes, four
                            entries a lane. Forms ``m_axi_ar*`` and registers
                            them.
fill router                 Takes each R beat into a two-entry buffer and sends
                            one beat a cycle into the fill chain, at most two
                            for one partition in any four cycles.
                            ``m_axi_rready`` is 1 while the buffer has room.
lane registers              One register stage per pooling lane on request,
                            retire and data, in the south band under each
                            partition. Requests are taken at most one every four
                            cycles.
TAP                         IEEE 1149.1 on ``tck``, with the instructions of
                            "Chasmophyte-ESP interface".
BIST controller             Runs March C- on all 30 collars at once, on ``clk``,
                            behind synchronizers from the TAP.
reset synchronizer          Asserts asynchronously and releases on ``clk``, and
                            drives the partitions' ``rst_n``.
==========================  ====================================================

Configuration beats are barriers. After one is accepted the stream stays not
ready until every earlier index has been looked up and its prefetch has left.
Set table base and invalidate also wait for every slot to be retired and then
clear both directory ways of every partition in 128 cycles. Set attributes only
waits for the prefetch lanes to empty.

Staging partition
-----------------

==========================  ====================================================
unit                        function
==========================  ====================================================
index input                 Four-entry queue for the partition's own index lane,
                            returning a credit per entry freed.
directory                   Two ``fakeregfile_128x64``, one per way, each read at
                            its own hashed set. An entry holds the 32-bit row ID,
                            the slot, a valid bit and even parity.
slot allocator              Per slot an 8-bit reader count, resident,
                            fill-pending and poisoned bits and the owner (way and
                            set, or none for a miss that wrote no entry). A free
                            vector and a first-free pick over all slots.
order queue                 ``SLOTS`` entries of slot numbers in arrival order.
prefetch lane               Four-entry queue of misses towards the arbiter.
fill path                   Registers every beat of the chain, takes those whose
                            ARID stage field matches ``stage_id``, and writes
                            them through a one-beat buffer to bank row
                            ``{slot, beat}``.
staging banks               Four ``fakeram_256x128`` for 512 data bits a row and
                            one ``fakeram_256x64`` for the 64 check bits. A slot
                            is two rows.
read path                   Reads the head slot's two rows, decodes eight
                            (72,64) SEC-DED words, corrects single errors and
                            flags double errors per beat.
collars                     One per macro, in the macro's wrapper, selected by
                            the BIST command.
==========================  ====================================================

The rules of hit, miss, replacement, stalls, poisoning and retire are those of
"Chasmophyte-ESP interface" (Directory and slots). Two points set the
structure. A lookup hit counts only when the slot's owner is the way and set
that hit, so an old entry never returns a reused slot. A retire that takes a
count to zero frees the slot for a miss in the next cycle, so the count
update, the free vector, the first-free pick and the slot mux form one
combinational path, which is the partition's expected critical path. A lookup
never waits for a retire of a pinned entry: a lane may keep up to 16 rows
without retiring them, and two kept rows can cover both sets of a later row.
Such a miss takes a slot with no owner and writes no entry, so it is fetched
and delivered once and no later lookup hits it.

The parity and SEC-DED trees are plain balanced XOR trees. The narrow-value
shortcut of "Reducing Parity Generation Latency through Input Value Aware
Circuits" is not used, because row data is full width and the tree depth is
not what limits these stages.

Pipelines
---------

Latencies are in ``clk`` cycles with empty queues and ready ports. Both bounds
are tight because each path crosses the hierarchy twice, once into a
partition and once out of it.

Index to prefetch
~~~~~~~~~~~~~~~~~

An index is accepted at edge 0. The bound of 11 covers a miss that does not
wait behind an earlier miss.

====  ================================================================  =========
edge  register                                                          level
====  ================================================================  =========
0     stream beat register                                              top
1     hash result, words 0 to 3 (words 4 to 7 at edge 2)                top
2     crossbar queue                                                    top
3     partition index input register, through the index lanes           partition
4     both directory ways read                                          partition
5     tag compare and owner check registered                            partition
6     slot picked, entry written, prefetch lane register                partition
7     arbiter register, through the prefetch lanes                      top
8     ``m_axi_arvalid`` (9 for words 4 to 7), two or more cycles spare  top
====  ================================================================  =========

Through the scanner SRAM the path is two cycles longer, which is why an empty
scanner is bypassed.

The AR channel takes one address a cycle, so the k-th miss of a burst leaves
k - 1 cycles after the first. A beat of eight misses on an idle block issues at
edges 8 to 15, and no design with one AR channel can bring the eighth within 11.
The testbench therefore reports that case as its own figure,
``prefetch_latency_burst``, with no bound, and ``prefetch_latency`` covers only
misses that do not queue behind another.

Row request to data
~~~~~~~~~~~~~~~~~~~

A request for a resident row is accepted at edge 0.

====  ===================================================  =========
edge  register                                             level
====  ===================================================  =========
0     lane request register                                top
1     partition request register                           partition
2     head slot checked, bank read of beat 0               partition
3     beat 0 read data registered, bank read of beat 1     partition
4     beat 0 corrected into the partition output register  partition
5     beat 0 in the lane data register, on ``poolN_data``  top
6     beat 1 on ``poolN_data``, two cycles within bound    top
====  ===================================================  =========

The bound counts from the accepted request, which is why requests are taken at
most one every four cycles. A lane that sent requests in consecutive cycles
would see its second row at edge 10.

Fill and bank schedule
~~~~~~~~~~~~~~~~~~~~~~

An R beat accepted at the port at edge 0 is in the fill router's buffer after
edge 0 and waits there d cycles (d = 0 when nothing holds it). It is in
partition k's fill register after edge d + k + 1 and in the banks after edge
d + k + 2. A slot becomes resident when its later beat is written to the
banks, never when it arrives, so a head read that waits for the slot cannot
overtake the write.

A row read takes two bank cycles and a fill beat one. With one row read every
four cycles and at most two fill beats for the partition in any four cycles,
the banks are asked for at most four cycles in four. When a read and a fill
beat want the banks in one cycle the read goes first and the beat waits in the
one-beat buffer. If a second beat arrives while the buffer is full, the
buffered beat is written and the read waits one cycle. This is the one cycle of
delay that the delivery bound allows, and no beat is ever lost.

Lookup hazards
~~~~~~~~~~~~~~

The directory and allocator state is read at edge 4 and written at edge 6, so
the two younger lookups in the pipeline read stale words. The younger one whose
read shares the write edge gets the old word from the register file, and its
owner check still passes while the slot is being refilled for another row.
The compare stage therefore uses the inserts in flight (way, set and entry) in
place of the SRAM word wherever the set matches, for both older stages. The
same row twice in a row, and R, X, R, then hit the slot that the first lookup
took, and only one prefetch leaves.

The other collisions are settled as follows. A lookup that meets the
allocation of a slot in the same cycle sees the new owner through the same
bypass, so it hits only if it asks for the new row. A retire
to zero in the cycle of a hit on that slot leaves the count unchanged and the
slot pinned. A fill beat that meets the allocation of its slot in one cycle
sees the slot without a fill pending and is dropped and counted. A real beat
cannot arrive then, because the slot's own prefetch leaves two cycles after the
allocation. A parity error on either way is a miss on that way. The protocol
models in ``model/`` (run by ``make model``) check these rules at the smallest
size at which requests collide.

Performance figures
-------------------

The top-level testbench's workload run prints these figures, which sign-off
reads.

==========================  ===========================================  ===========
figure                      meaning                                      bound
==========================  ===========================================  ===========
``rows_per_cycle``          rows delivered per cycle per partition in    at least
                            the steady window, lowest partition          0.24
``lookups_per_cycle``       lookups per cycle per partition over a       at least
                            burst of resident rows, at most ``SLOTS``    0.95
                            lookups a partition, each group of four
                            indices covering all four partitions,
                            lowest partition
``prefetch_latency``        worst cycles from index accepted to          at most 11
                            ``m_axi_arvalid``, misses that do not wait
                            behind an earlier miss
``prefetch_latency_burst``  the same over beats of eight misses          reported
``delivery_latency``        worst cycles from an accepted request to     at most 8
                            the last beat, resident row
``bist_cycles``             ``clk`` cycles from the first TAP cycle to   at most
                            the last status bit                          50,000
==========================  ===========================================  ===========

The workload is also the peak power case. All four partitions fill at the
fabric's rate and deliver one row every four cycles.

Floorplan
---------

Both levels are rectangles. The memory fabric is on the north edge, the
pooling lanes on the south edge, and the index stream, TAP, clock, reset and
scan on the west edge. Partitions route up to M6 and the top up to M7. M8 and
M9 carry only power.

Staging partition
~~~~~~~~~~~~~~~~~

The partition's area follows from its cells at the target utilization. In the
partition, utilization is standard-cell area (taps, buffers and clock cells
counted, fill and decap not) over the core area less the macro footprints.
The cell estimate uses scan-flop area for every flop and the SRAM hold plan
chosen under Clocking.

=====================================  ========  =========  ===================
cells                                  count     um2        basis
=====================================  ========  =========  ===================
scan flops                             6,500     2,370      SDFHx1, 0.3645 um2
logic and repeaters                    15,000    1,730      0.115 um2 average
clock gates and tree                   400       120
hold buffers, flop to flop             1,200     70         HB1xp67
hold buffers, SRAM inputs              460       30         early SRAM clock
tap cells                                        40         not counted as cells
total                                  23,560    4,360
=====================================  ========  =========  ===================

At 54% the standard cells need 4,360 / 0.54 = 8,070 um2. The macros take
6,882 um2 (four 16.72 x 84 um data banks, one 16.72 x 42 um check bank and two
8.36 x 33.6 um register files), so the core is about 14,950 um2.

The height is set by the macro row. A 20 um corridor on the north side, the
84 um banks and a 5 um logic band on the south side give 109 um, and the width
is then 14,950 / 109 = 137 um. The partition is 137 x 109 um with its core equal
to its outline. Its utilization at the estimate is 4,360 / (14,933 - 6,882) =
54%.

From west to east, the macro row holds:

=========================================  ========  ============================
column                                     width     contents
=========================================  ========  ============================
west logic                                 22 um     index input, lookup pipeline,
                                                     allocator, order queue,
                                                     prefetch lane
directory                                  8.36 um   way 0 above way 1, R0, pins
                                                     west
bank 0 (MY), channel, bank 1 (R0)          39.44 um  SEC-DED slices, write taps
                                                     and collars in the 6 um
                                                     channel
bank 2 (MY), channel, bank 3 (R0)          39.44 um  as above
check bank (MY), channel                   22.72 um  check write tap and collar,
                                                     logic under the 42 um bank
gaps beside pinless macro sides            3 um      1 um each
edge margins                               2 um
=========================================  ========  ============================

Macro pins are on one side (M4). R0 puts them west and MY east, so each pair of
banks faces one channel, and the channel holds the decoders for the four
64-bit words of that pair. M1 to M4 are blocked over the macros and M5 runs
north to south, so M6 is the only east-west layer over the row.

The corridor keeps the fill chain off the macros. The chain has 589 nets (512
data, 64 check, 9 ID, 2 response, last and valid). The partition's M6 straps
take about a tenth of the M6 tracks, which leaves about 14 M6 and 21 M4 tracks
per um. A 20 um corridor offers about 700 tracks, and the fill pins sit at
matching heights on the west and east edges, so each net is one straight wire
on its own track (84% of the tracks). Each bank's write tap takes its 128 bits
straight down on M5 into its channel, so no second wide bus crosses the row.
The fill register and the west logic share the corridor's west end, where the
lanes enter.

The unregistered lanes (about 360 nets with the scan return lanes) run east to
west on M6 over the macro row, where about 1,190 tracks are free, so they use
under a third of it. Without the corridor, the chain, the lanes and the banks'
write data would all need M6 over the banks (about 1,240 nets on about 1,300
tracks), and the partition would fail global route.

The 5 um south band holds the partition output register and the request and
retire logic, under the pool pins. The pool pins are on the south edge, the
clock pin at the middle of the south edge, and the fill, lane and BIST pins on
the west and east edges.

Top level
~~~~~~~~~

The 673 ``m_axi_`` pins (83 on AR, 590 on R) sit on the north edge above the
west region, on every other M5 track (0.096 um) and every other M7 track
(0.128 um). That is 18.2 pins per um, so the pins need at least 36.9 um. The
west region is 40 um wide, which gives 728 pin places. It holds the stream
input, scanner and its two register files, hash, crossbar, configuration,
arbiter, fill router, TAP, BIST controller, reset synchronizer and clock entry.

The partitions stand in one row east of it, all in R0, 3 um apart and 3 um from
the west region. Channels hold only the wires that cross from one partition's
east pins to the next one's west pins, so 3 um is enough and well under the
12 um limit. A south band of 3.5 um under the row holds the four lanes'
registers (about 2,140 flops) and the clock spine. The die core is therefore

* width: 40 + 3 + 4 x 137 + 3 x 3 = 600 um
* height: 109 + 3.5 = 112.5 um

and the die adds a 1 um margin for pins, 602 x 114.5 um. The east margin also
carries the loop from partition 3's scan outputs back into its return lanes.

Top-level wiring over a partition is on M7 only, running north to south, so no
top net can cross the row from east to west. Everything that serves all four
partitions passes through them:

* The fill chain enters each partition on its west edge, is registered once,
  and leaves on the east edge at the same heights, one cycle a hop.
* The index lanes, prefetch lanes and their credits, the BIST command and
  status lanes, the status lanes and the scan return lanes pass through
  without a register. Each partition uses lane 0 and shifts lanes 1 to 3 down
  to 0 to 2.
* ``stage_id`` is tied at the top for the fill match, and ``rst_n`` comes
  along the south band.

At the top, utilization counts every standard cell of the die, the partitions'
included, over the die core less the 30 SRAM footprints. The top's own cells
are 18,000, with about 5,000 flops, and estimate at 3,200 um2. That gives
(4 x 4,360 + 3,200) / (67,500 - 28,090) = 52%. The top's own density, in the
west region, channels and band, is 3,200 / 7,206 = 44%. The west region is held
at its pin-limited width, because every 1,000 um2 of extra top area lowers the
flat figure by about 1.3 points.

As built
~~~~~~~~

Both floorplans were redrawn to bring the levels to their outline goals, and
the run record "Closure: both levels at their outline goals" gives the
attempts. Every change below is made by the flow's scripts, not by hand.
Utilization of both levels is given in the README's target table.

The partition is 146.448 x 114.48 um (run F7). Its height is the south band
(the banks stand at y = 10.272 um), the 84 um bank row and the 20.208 um
corridor above it. Its width is what the cells need at 54%, which F7's
floorplan put at 146.448 um against the 142.56 um that the macro rows need at
least. From west to east the partition holds:

==================  ==================  ==================================================
part                x (um)              contents
==================  ==================  ==================================================
west region         0 to 51.680         allocator, directory logic, order queue and fill
                                        register, over the directory row
directory row       1.08 to 41.278      way 0 (MY) and way 1 (R0) facing each other
                                        across a 6.48 um channel, then the check bank (MY)
                                        back to back with way 1, its pins facing the
                                        logic beside bank 0
banks 0 and 1       51.680 to 95.920    bank 0 (MY) and bank 1 (R0) facing a 10.8 um
                                        channel with the SEC-DED slices and write taps
banks 2 and 3       96.800 to 141.040   the same, 0.88 um east of bank 1
east margin         141.040 to 146.448  5.408 um
==================  ==================  ==================================================

The ways reach y = 43.872 um and the check bank 52.272 um, and the pins of the
west edge start at y = 49.836 um, so no pin lies beside a way and the logic
over the row is one piece. The pool pins take every fourth M5 track of the
south edge (0.192 um), and a pin that would lie under an M5 strap moves on to
the next track clear of it. Words 0 to 3 of the data lie on the side of the first bank pair's channel
(x = 9.516 to 71.964 um), the clock at the middle of the edge (73.212 um), the
lane's control next to it, and words 4 to 7 on the side of the second pair
(79.836 to 142.332 um). The partition's M5 straps come every 2.7 um for each
net, for the static drop, and its M6 straps, which are its supply pins, every
5.4 um.

The top is 650.160 x 119.070 um (run K4). Its west region is 51.840 um
wide. The 673 fabric pins need only 40 um of it (they end at x = 39.948 um), and the
floorplan widens the region to what the flat utilization target asks for. The
partitions stand 3.024 um apart, their lower edge at y = 3.648 um.

* The band under the partitions is 13 rows (3.51 um). Four rows lie under the
  partitions' halo, six hold each lane's registers in columns of six straight
  under their pins, in pin order, and three hold their inverters and the port
  buffers. The lane registers are placed by a script and held through global
  placement, and the request and retire registers go by pin as well.
* The 3.456 um strip east of partition 3 is the 1.08 um halo and a 2.376 um
  piece of row for the ties of its unused east inputs, each beside its pin.
  Those inputs can only be reached from the east, because the top's wiring
  over a partition runs north to south.
* The north fabric pins, on every other M5 and M7 track, step past the top's
  M5 straps (0.12 um wide, every 5.4 um for each net), so that every strap
  reaches the top rail. The top's pool pins step past the
  same straps, at most 0.432 um from the partition's own pin.
* The scanner's two register files stand as a facing pair low in the west
  region, and the east file's pin edge lies between M5 tracks.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is hardened once and placed four times, so its SDC must hold in
every position. The budgets below are what the partition SDC
(``constraints/esp_stage_MODE.sdc``) uses. Like the top's, they count from the
mean clock arrival at the registers, and every minimum delay is 0.

A signal from the west region to partition 3 crosses the feedthroughs of
partitions 0, 1 and 2 in one cycle, and a prefetch from partition 3 does the
same on its way west. We assume these figures at SS (0.63 V, 100 C), with the
5% late derate in:

* 55 ps per 100 um of buffered wire on M4 to M7. The kit's wire resistance and
  capacitance with BUFx12f repeaters about every 150 um give about 47 ps, and
  the rest covers the derate and coupling.
* 90 ps from a register's clock to a driven output, and 40 ps of setup
  (SDFHx1).
* 50 ps of clock skew allowance at the top-level end of each path, half of the
  die-wide skew limit. The partition's own clock is propagated in its timing,
  so its half needs no allowance here.

The time available is the period less the setup uncertainty,
1,176 - 35 = 1,141 ps.

Every unregistered lane is split into the same segments. The budgets add up to
exactly 1,141 ps for a signal that crosses three feedthroughs, so no margin is
counted twice when four partitions each meet their own SDC.

==========================================  ===========  ========  ==========
segment                                     length       estimate  budget
==========================================  ===========  ========  ==========
top register to partition 0 west pin        about 60 um  173 ps    250 ps
feedthrough, west pin to east pin           137 um       90 ps     160 ps
channel between partitions                  3 um         2 ps      20 ps
partition pin to its own register           up to 20 um  51 ps     351 ps
==========================================  ===========  ========  ==========

The first row holds the launch (90 ps), 60 um of wire (33 ps) and the skew
allowance (50 ps). A westward lane runs the other way, from the partition's
own register to its west pin (about 101 ps) and from partition 0's west pin to
the top register with setup and skew allowance (about 123 ps). The BIST lanes
are the long case inside a partition. The command reaches the farthest collar
and the done bit is the AND of seven collar flops, about 150 um and a gate from
the pin, which estimates at 153 ps for the command and 203 ps for the status.

For a lane to or from partition 3:

* budgets: 250 + 3 x (160 + 20) + 351 = 1,141 ps
* estimate, index lane: 173 + 3 x (90 + 2) + 51 = 500 ps
* estimate, BIST status lane: 203 + 3 x (90 + 2) + 123 = 602 ps

Both estimates leave more than 500 ps, which covers the SS corner's spread and
the SRAM derates on the paths that end at the lanes.

Lane k entering a partition's west edge belongs to the partition k places
further east, so it may already have made 3 - k hops. Westward, lane j leaving
the west edge carries the prefetch or status of the partition j places further
east, so up to 3 - j hops still lie ahead of it. Each input delay is the
latest arrival of its lane, and each output delay is what remains after the
pin. For every feedthrough, input delay + 160 ps + output delay = 1,141 ps, so
the SDC bounds each feedthrough at 160 ps.

Eastward lanes (index lanes, and the prefetch credits from the arbiter), in
picoseconds:

=============================================  ====  ====  ====  ====
port, by lane                                  0     1     2     3
=============================================  ====  ====  ====  ====
``idx_in_*`` and ``pf_out_credit``, input      790   610   430   250
``idx_out_*`` and ``pf_in_credit``, output     371   551   731
=============================================  ====  ====  ====  ====

Westward lanes (prefetch lanes, index credits, BIST status and the status
lanes), in picoseconds:

=============================================  ====  ====  ====  ====
port, by lane                                  0     1     2     3
=============================================  ====  ====  ====  ====
``pf_out_*``, ``idx_in_credit``,               790   610   430   250
``bist_out_done``, ``bist_out_pass``,
``stat_out_*``, output
``pf_in_*``, ``idx_out_credit``,               371   551   731
``bist_in_done``, ``bist_in_pass``,
``stat_in_*``, input
=============================================  ====  ====  ====  ====

A figure applies to every bit of its lane. For example ``idx_in_row[63:32]``
and ``idx_in_set0[13:7]`` are lane 1.

The BIST command (``bist_in_run``, ``bist_in_step``, ``bist_in_elem``) is not
a shifting lane. Every partition uses it and passes the same wires on. Its
input delay is the latest arrival, 790 ps (at partition 3), and the output
delay of ``bist_out_*`` is 1,141 - 790 - 160 = 191 ps. That output delay is
not a physical remainder. It only bounds the feedthrough at 160 ps, which is
what brings the command to partition 3 by 790 ps.

The other groups are registered on at least one side within the partition or
close to it:

=========================  =====  =====  ============================================
ports                      in     out    derivation
=========================  =====  =====  ============================================
``fill_in_*``              520           own register to east pin 500 ps and channel
                                         20 ps (estimate 195 ps with the fanout to
                                         the write taps)
``fill_out_*``                    641    channel 20 ps and west pin to register
                                         621 ps (estimate 101 ps with setup and
                                         skew)
``pool_req_valid``,        300           top lane register in the south band under
``pool_retire_valid``,                   the pin (estimate 157 ps)
``pool_retire_slot``
``pool_data_ready``        770           ``poolN_data_ready`` port (470 ps) through
                                         the top's lane stage (299 ps in run P5)
``pool_req_ready``,               300    to the top lane register (estimate 107 ps)
``pool_retire_ready``,
``pool_data*``
``rst_n``                  450           synchronizer in the west region, along the
                                         south band to partition 3, about 530 um
                                         (estimate 430 ps)
``stage_id``               250           tied at the top, the figure only keeps the
                                         path constrained
=========================  =====  =====  ============================================

The fill budgets split one cycle as 500 + 20 + 621 = 1,141 ps between the
launching partition, the channel and the capturing partition. The fill router
reaches partition 0 in about 160 ps, well inside 520 ps. ``pool_data_ready``
is the one pool input that does not start at a register: the top's lane stage
takes a beat whenever it is empty or the lane is ready, so the partition's
ready is formed from the ``poolN_data_ready`` port through one gate and
arrives at about 770 ps (run P5 in runs/ measured 769 ps at partition 3's
pin). The partition uses it only to move its output registers, which leaves
371 ps for that, the same as any other pin to an own register.

Scan ports carry data only in ``shift``. There, ``scan_in`` and
``scan_ret_in`` have 4,000 ps of input delay and ``scan_out`` and
``scan_ret_out`` 4,000 ps of output delay, which leaves 1,965 ps of the 10 ns
period for a return-lane feedthrough. In ``func``, ``capture`` and ``bist``,
``scan_en`` is held at 0 by case analysis, so the only timed scan paths are the
last lockup latch to ``scan_out`` and the return feedthrough. They get 400 ps
in and 400 ps out. ``scan_en`` and ``test_mode`` are set by case analysis in
every mode.

Clocking
--------

``clk`` enters at the south end of the west edge and runs east along the south
band to the middle of the partition row (x = 321.5 um). There it splits to
x = 181.5 and 461.5 um and again to the four partition clock pins at the
middle of each south edge (x = 111.5, 251.5, 391.5 and 531.5 um), so every pin
sits 531.5 um of spine from the port. Each leaf also feeds the lane registers
under its partition, and a branch matched in delay returns to the west region
for the fabric, stream and scanner registers. The spine runs on M6 and M7 with
double width and spacing, at about 40 ps per 100 um.

Insertion at SS, against the 595 ps limit:

==========================================  ==========
part                                        budget
==========================================  ==========
port to partition clock pin                 250 ps
partition pin to flop                       200 ps
margin                                      145 ps
==========================================  ==========

The spine estimates at 233 ps to the partition pins. The top's own registers
must be as late as the partitions' flops, so the branches to the lane registers
and the west region carry about 200 ps of delay of their own. Skew across
every sink of the die, SRAM clock pins included, must stay within 100 ps at
every corner, because the fabric and the pooling lanes balance to the same
spine.

SRAM hold plan
~~~~~~~~~~~~~~

The SRAM models ask for 50 ps of hold at every corner (55 ps with the 10%
derate for a typical-only view). At FF a flop's data reaches an SRAM input
about 30 ps after the clock, so without help every SRAM input misses hold by
about 33 ps with the 8 ps uncertainty. A partition has 914 SRAM inputs (138 on
each data bank, 74 on the check bank, 144 on each register file), and the top
has 288. The two fixes compare as follows.

=================================  ===================  ============================
                                   hold buffers         SRAM clock 60 ps early
=================================  ===================  ============================
cells per partition                about 4,570          about 10 clock buffers, and
                                   (five an input)      at most 460 hold buffers
area per partition                 265 um2 (3.3 points  30 um2 (0.4 points of
                                   of utilization)      utilization)
cells in the design                about 19,700 (17%)   about 2,000
SRAM input setup                   loses about 150 ps   loses 60 ps
                                   at SS
SRAM read paths                    unchanged            gain 60 ps
skew at SS                         flops only           SRAM pins 60 ps early
=================================  ===================  ============================

We use the early SRAM clock. In each partition the nine SRAM clock pins (four
data banks, the check bank, and the read and write clocks of both register
files) are taken from the tree one level above the flops' leaves, so they
arrive about 60 ps early at SS. The top's two register files get the same
branch in the west region. A branch made of buffer stages shrinks with the
corner, to about 33 ps at FF, which only just covers the 33 ps shortfall
there. The hold repair may therefore add one buffer on the shortest SRAM input
paths (the directory addresses and the bank read addresses, whose flops sit
beside the pins), and the area above counts half the inputs for that.

The skew check at SS: the flops of the whole die must stay within about 30 ps
of each other, and the SRAM pins within about 10 ps of each other, 60 ps
before the flops. That gives about 80 ps of skew, 20 ps inside the limit. At FF
every offset shrinks with the cell delays. The SRAM input setup paths (the slot
pick into the directory write data is the longest) estimate at 620 ps of 1,141
with the 60 ps included.

Two findings of the design review shaped this. R12 showed that the area was
short by a third once scan flops and the hold buffers were counted, which is
why the estimate above starts from scan-flop area and names its hold plan.
R16 showed that a late SRAM clock branch makes hold worse, so the branch is
early, never late. Hold at FF and SS in sign-off and the project's skew script
check both.

``tck`` (20 ns) has its own small tree in the west region for the TAP. It is
asynchronous to ``clk``. The BIST start crosses to ``clk`` through a two-flop
synchronizer, done, running, refused and aborted cross back the same way, and
the pass bits are captured only once done is seen, while they are stable.
COUNTERS reads a snapshot of the drop counts that the core domain takes on the
TAP's request (below).

Power
-----

The partition builds its grid on M1 to M6. M1 and M2 carry the rails along the
rows, M5 straps run north to south and also cross the macros, and the M6
straps are the partition's supply pins. The top adds M7 straps over the
partitions, landing on every M6 pin, and an M8 and M9 mesh fed from bumps on a
50 um array for each rail, the rails offset by 25 um.

The 3% static IR limit at 1.25 times peak power is shared as 0.5% for a
partition and 2.5% for the top, since their drops add. Sign-off computes the
drop at the workload's power, which is the peak case, so the limits there are
0.4% (2.8 mV at 0.7 V) for a partition and 2.0% (14 mV) for the top.

================================  =====  =========  ==========
power at TT                       count  each       total
================================  =====  =========  ==========
``fakeram_256x128``               16     5.0 mW     80 mW
``fakeram_256x64``                4      3.0 mW     12 mW
``fakeregfile_128x64``            10     2.0 mW     20 mW
logic, about 31,000 flops                           70 mW
total                                               182 mW
================================  =====  =========  ==========

On a 0.0675 mm2 core that is 2.7 W/mm2, or 3.9 A/mm2 at 0.7 V. A partition
draws about 42 mW (60 mA), and the whole die 260 mA.

Each rail has 24 bumps (12 columns and 2 rows, the array centred on the die),
about 10.8 mA each. The straps are derived from this current. We take 0.4
ohm/sq for M5 to M9, from the kit's wire resistance, and a 20 um bump
footprint whose strap crossings are all source points.

===========  ==================  ======================  ===============
layer        width               pitch, one rail         drop, estimate
===========  ==================  ======================  ===============
M1, M2       rails, 0.018 um     0.54 um                 0.03 mV
M5           0.12 um             2.16 um                 0.26 mV
M6 (pins)    0.288 um            8.64 um                 0.23 mV
vias M2-M6                                               0.3 mV
M7           0.768 um            6.4 um                  0.3 mV
M8, M9       1.6 um              12.8 um                 6 mV
===========  ==================  ======================  ===============

The partition's part (rails to M6) comes to about 0.8 mV, and 1.0 mV under the
macros, where the density is about 1.3 times the mean. That is well inside 2.8
mV, so the M6 pitch is set by the corridor's tracks rather than by the drop.
The top's part is dominated by the spread of each bump's current into the mesh.
For a mesh of coverage c per layer, fed at the four strap crossings under a
bump (radius about 6 um) in a cell of equal-area radius 30 um, the drop is
about I / (4 pi) x (0.4 / c) x (2 ln 5 - 1). With c = 1.6 / 12.8 that is about
6 mV, and 8 mV under the macros. The M8 and M9 straps are 1.6 um wide, the
widest below the width at which the kit asks for two via cuts, and their pitch
is the result. With M7 and its vias the top totals about 9 mV of 14 mV. The
power grid script takes these widths and pitches from this estimate.

As built (runs F7 and K4), the partition's M5 straps come every 2.7 um per pair
rather than 2.16 um. The grid script derives a width for the top's mesh from
a power density of 2.3 W/mm2 at 0.7 V (0.64 um for two straps of each net
every 10 um) and takes no less than 0.96 um, because straps of the width it
derived before (1.2 um, one of each net every 10 um, run K2) dropped 2.18%
(VDD) and 5.80% (VSS) when fed only under the bumps. K4 has two M8 and M9
straps of 0.96 um and two M7 straps of 0.544 um of each net every 10 um, M5
and M6 straps over the scanner's register files, and bumps on the 50 um
array of each rail, VDD at (35 + 50i, 35 + 50j) um and VSS at
(10 + 50i, 10 + 50j) um. Sign-off feeds the top at points on the M9 straps
under each 20 um bump, and the partition over its M6 supply pins. It read
0.34% (VDD) and 0.35% (VSS) in the partition and 1.63% and 1.12% at the top,
at the workload's power. At 1.25 times that power the rails drop 0.43% and
0.44% in the partition and 2.04% and 1.40% at the top, 2.47% and 1.84% in all
against the 3% of the requirement.

Test
----

The design has full scan with synchronous resets, because no ASAP7 scan flop
has an asynchronous reset. The reset synchronizer and the TAP stay out of the
chains.

Each partition has eight chains of about 813 flops, each ending in a lockup
latch. The top has eight chains. Top chain k runs from ``scan_in[k]`` through
chain k of each partition in turn, back through the return lanes of all four
partitions, and then through the top's own segment k (about 625 flops) and a
lockup latch to ``scan_out[k]``, about 3,880 cells in all. The partitions'
scan inputs are thus wired as the RTL wires them, and stitching rewires only
the top's own flops and ``scan_out``. (The first full pass put the top's
segment first, which left the partitions' scan inputs rewired.) A lockup latch
also goes wherever a chain crosses from one clock branch to another. Chains
are ordered by placement, and every chain of a level is within 5% of that
level's mean length. A load at 100 MHz takes about 39 us.

Clock gates are ICG cells behind a wrapper, with SE tied to ``scan_en``, so
every flop shifts. The wrapper also enables its clock while reset is asserted.
The SRAM chip enables are held off while ``scan_en`` is 1, so shifting writes
no SRAM.

Memory BIST runs March C- at speed on all 30 macros at once: w0 over all
addresses, then up r0 w1, up r1 w0, down r0 w1, down r1 w0, and r0. Each collar
keeps an address counter for its own depth and compares locally, and the
controller waits for every collar before it starts the next element. A 256-word
macro needs 2,560 cycles, the 128-word register files half that. The testbench
runs BIST through the TAP on the final netlist and must read a pass for every
macro within 50,000 ``clk`` cycles, counted from the first TAP cycle to the
last status bit. The sequence in "Chasmophyte-ESP integration notes" takes
about 3,900.

Coherent drop counters (release 1.1)
------------------------------------

Release 1.0 captured the eight 8-bit drop counts straight from the core domain
in Capture-DR of COUNTERS, so a read during traffic could take some bits of a
count before an increment and some after. Release 1.1 reads them from a
snapshot, so that chip integration can watch the fabric between batches
without stopping the block. Release 1.1 made the change as a functional ECO
on the released top, with the partition and every top port as released. It
is now part of the top's own sources, and the top is laid out from them.

A new top unit ``esp_counter_snapshot`` runs on ``clk`` beside ``u_stage0``'s
status pins, where the counts arrive with the least slack. It holds a 64-bit
snapshot register and the ``clk`` side of a two-phase handshake. The TAP
toggles a request bit, which reaches ``clk`` through a two-stage
synchronizer. When the synchronized request differs from the unit's
acknowledge, the unit loads the snapshot from the counts in one cycle and
toggles the acknowledge in the next. The acknowledge reaches ``tck`` through a
two-stage synchronizer in the TAP, and Capture-DR takes the snapshot with a
ready bit only when that equals the request. COUNTERS grows to 65 bits, and
with it the TAP's shared data register and its length select.

The snapshot has no reset. A fall of ``rst_n`` then never changes bits that the
TAP may be capturing, since the snapshot changes only at a load that the
acknowledge announces. The handshake belongs to the TAP, so ``trst_n`` clears
the request and the acknowledge, and ``rst_n`` leaves both and the request
synchronizer alone. A reset of the core alone then never makes an unanswered
request look answered, or an answered one outstanding. While the core is in
reset no snapshot is loaded, and a load cut short by the reset is not
acknowledged, so an outstanding request is answered after the release with
the counts after reset. The request synchronizer has no reset and follows the
request within two edges. The TAP keeps one
request outstanding while COUNTERS is selected and never withdraws one that is
unanswered, so every capture is at most a few ``tck`` periods younger than its
snapshot, and a read with ``clk`` stopped is never ready.

The round trip sets the slowest ``clk``. From a request edge to the capture
there are three ``tck`` periods (60 ns at 50 MHz). The ``clk`` side needs up to
five cycles (one to catch the request, two synchronizer stages, the load and
the acknowledge), and each crossing wire is bounded by one ``clk`` period
(1.176 ns) in the constraints. The acknowledge must reach the first ``tck``
stage before the ``tck`` edge after the request, so five cycles and 2.35 ns
must fit in 20 ns, which holds down to 283 MHz. At 850 MHz the round trip is
about 8.2 ns, which leaves about 12 ns.

Sign-off checks the new crossings as two synchronizers (request into ``clk``,
acknowledge into ``tck``) and the snapshot as qualified data under the
acknowledge. The 1.0 entry that took the counts into the TAP as unverified
goes, and the request register joins the ``trst_n`` entry of the TAP's other
registers, and the acknowledge, which ``trst_n`` clears, has an entry of its
own. The unit's other 67 ``clk`` flops join the top's scan chains by
placement, split over all eight chains so that each stays within 5% of the
mean. The acknowledge has an asynchronous clear, so like the TAP's four new
flops it stays out of the chains, held at 0 by ``trst_n`` during scan test.

Release 1.1 made the change by a script on the released top's routed
database (K3), with the RTL and bench changes as patches. Those scripts and
patches run at release 1.1's commit. The findings of the change's review are
in "Chasmophyte-ESP design review" (E1 to E5).

The testbench models the TAP, both sides of the handshake and
the drop counts edge by edge, and compares every COUNTERS read with the counts
at its snapshot's edge. For dropped fill beats it models the fill router's
two-entry buffer from the interface's rules, so each beat is counted after its
wait. Reads run all through the workload, and two runs hold the cases of the
change: counters (reads in traffic and after a batch, back to back, with rests
in Pause-DR, at a 3.5 ns ``clk``, with ``clk`` stopped, and stray beats of each
partition timed so that one waits two cycles and is counted at the snapshot's
edge) and counter_resets (``rst_n`` swept over the ``tck`` phase before a
capture, a reset with a request outstanding, ``rst_n`` falling 0.1 to 0.9 ns
after a request edge from 1 and 7 to 12 ns after an answered one from 0, and
the first read after each reset). The gate-level reset run reads COUNTERS with
the core in reset and after it.

The run backpressure ends by filling the scanner while the fabric takes no
read address: 48 beats with absent words in both halves, which fill the side
queue of masks, then 112 whole beats, more than the scanner's 512 indices and
the queues after it hold. Each time the stream must stop with beats still
waiting, and once addresses are taken again every index must come out once and
in order, with no absent word looked up. ``make bench-faults`` runs the bench
in the simulator on each one-line fault of the RTL in ``tests/faults`` (the
scanner's space check with an OR for its AND, and with either limit dropped),
and requires the run and the failure line that each fault's header names; the
unchanged RTL must pass that run. CI runs it, and ``make bench-faults-bad``,
which must refuse a reworded comment and a fault named with the wrong line.

The run kept_rows holds the lane that keeps a batch's rows until the batch is
complete: the three rows of design review D1, a row twice in one batch, and
random batches of up to 16 kept rows on every lane. The scoreboard keeps its
own copy of each partition's directory and slot owners, replayed in lookup
order, and fails a miss that an entry surely holds or a hit that no entry
explains. Since the bench cannot see the cycle of a lookup, a lookup close to
a retire or a poisoning accepts either outcome.

Resets and mode changes
-----------------------

Resets follow "Chasmophyte-ESP interface" (Resets). ``rst_n`` resets the core,
and the memory fabric and pooling lanes are reset with it. Its fall forces
every valid and ready output to 0 at once, and that path from the port is
constrained as asynchronous with a written maximum delay. After release each
partition clears both directory ways in 128 cycles, because the SRAMs keep
their contents through a reset and power up unknown. The stream, request and
retire ports stay not ready until every partition has finished. Transfers in
flight when ``rst_n`` falls are lost.

``trst_n`` resets the TAP alone. It clears the BIST control register, which
aborts a running BIST, and does not touch the core.

A BIST start is the rising edge of the start bit, synchronized into ``clk``.
The edge detector's history resets to 1, so a start bit left at 1 across
``rst_n`` does not start BIST again. A start is refused, and shown as refused in
BIST_STATUS, once any port has made a transfer or raised a valid since
``rst_n`` was released. BIST therefore runs only on an idle block straight after
reset, never under traffic, where it would reset the core while the fabric
and lanes still hold transfers. While BIST runs the core is held in reset, and
when it ends or is aborted the directory clear runs before traffic resumes.

Scan test leaves arbitrary values in every flop, and capture cycles may write
the SRAMs. After scan test the block needs ``rst_n`` before functional use, and
the directory clear that follows makes the old SRAM contents harmless.

Sizing
------

``SLOTS`` sets the number of slots per partition, 128 planned and 96 to 128
accepted. The reader counts, the per-slot state, the first-free pick and the
order queue scale with it, about 26 flops and 80 cells a slot, so a step of 32
slots moves a partition by about 830 flops and 2,600 cells. The banks do not
change, and the slot fields stay seven bits wide. The first synthesis and the
first placement count both levels, and ``SLOTS`` is then set so that the placed
count, with scan, hold buffers and the tree, comes nearest 24,000 cells per
partition. The first placement measured about 195 cells a slot (runs P1,
P5 and P6 in ``runs/``), more than the estimate above, and no value in the
range reaches 24,000, so the design uses ``SLOTS`` = 96 (37,006 placed cells
in run P7).

Estimates and measured figures
------------------------------

Every figure in this plan is an estimate made before synthesis. The SRAM
Liberty views are typical only, so timing through the macros is an estimate
carried with a 10% derate, and the power figures use the stated per-macro
estimates. Measured figures (cell counts, utilization, timing, skew, IR drop
and BIST cycles) come from the runs recorded in ``runs/``, and where they
differ from this plan, the runs decide.
