Chasmophyte-ESP interface
=========================

``esp_top`` takes indices on a stream, fetches rows over an AXI read port and
delivers them to four pooling lanes. Its behaviour at the ports and registers,
and that of the staging partition ``esp_stage``, is specified here, and the
testbench and the reference model are written from it. Cycles are ``clk``
cycles, and "edge n" is the n-th rising edge of ``clk`` after the event named.

Top-level ports
---------------

============================  =====  ======================================================
port                          dir    function
============================  =====  ======================================================
``clk``                       in     core clock, 1.176 ns
``rst_n``                     in     core reset, active low, asserted asynchronously
``tck``                       in     test clock, 20 ns, asynchronous to ``clk``
``trst_n``                    in     TAP reset, active low
``tms``, ``tdi``              in     TAP mode select and data in, sampled on rising ``tck``
``tdo``                       out    TAP data out, changes on falling ``tck``
``s_axis_tdata[255:0]``       in     eight 32-bit words, word i in bits 32i+31:32i
``s_axis_tkeep[31:0]``        in     byte enables, whole words only (see below)
``s_axis_tuser[0:0]``         in     1 marks a configuration beat
``s_axis_tlast``              in     end of a batch; no effect on the block
``s_axis_tvalid``             in     beat valid
``s_axis_tready``             out    beat accepted when valid and ready
``m_axi_ar*``                 out    read address channel (fields below); ``arready`` in
``m_axi_r*``                  in     read data channel; ``m_axi_rready`` out
``poolN_req_valid``           in     lane N asks for its next row
``poolN_req_ready``           out    request taken when valid and ready
``poolN_data[511:0]``         out    one 64-byte beat of the row
``poolN_data_slot[6:0]``      out    slot that holds the row, for the retire
``poolN_data_last``           out    1 on the second beat of a row
``poolN_data_err[1:0]``       out    beat status (see below)
``poolN_data_valid``          out    beat valid
``poolN_data_ready``          in     beat taken when valid and ready
``poolN_retire_valid``        in     lane N has finished with a row
``poolN_retire_slot[6:0]``    in     the slot that ``poolN_data_slot`` gave for that row
``poolN_retire_ready``        out    retire taken when valid and ready
``scan_in[7:0]``              in     scan chain inputs
``scan_out[7:0]``             out    scan chain outputs
``scan_en``                   in     scan shift enable, 0 in functional use
``test_mode``                 in     1 in the scan modes, 0 in functional use and BIST
============================  =====  ======================================================

Every handshake follows AXI rules: a transfer happens at a rising edge of ``clk``
where valid and ready are both 1, and a valid, once raised, stays up with stable
payload until the transfer.

Index stream
------------

A beat with ``s_axis_tuser[0]`` = 0 carries up to eight indices. Word i is present
when ``s_axis_tkeep[4i]`` is 1. The other three bits of each group must equal it
and are not read. Absent words are dropped at the stream input and never looked
up, so a batch of any length can be sent, and a configuration beat may follow a
partial beat. Present words are taken in order of i, word 0 first.
``s_axis_tlast`` is accepted and ignored.

Indices are looked up in stream order, so a lane that stops taking rows holds
up every partition once its own partition's queues are full.

The beat rate is at most one beat every two cycles, because four indices are
hashed per cycle. ``s_axis_tready`` is low during reset, during the directory
clear that follows reset and BIST, while the lookahead scanner is full, and
while a configuration beat waits (below).

Configuration beats
-------------------

A beat with ``s_axis_tuser[0]`` = 1 is a configuration beat. ``s_axis_tkeep`` is
not read on it. The operation code is ``tdata[3:0]``.

======  ==============  ===========================================================
code    operation       fields
======  ==============  ===========================================================
0x1     set table base  ``tdata[111:64]``: table base, a byte address. Bits 6:0 are
                        taken as 0.
0x2     set attributes  ``tdata[35:32]``: ARCACHE, ``tdata[38:36]``: ARPROT,
                        ``tdata[43:40]``: ARQOS
0x3     invalidate      none
other   none            the beat is a barrier and changes nothing
======  ==============  ===========================================================

Bits not listed are not read.

Every configuration beat is a barrier. It is accepted, and then the stream stays
not ready until every index of earlier beats has been looked up and every
prefetch that they caused has left on ``m_axi_ar``. The change then takes effect,
so earlier indices use the old settings and later ones the new. Set table base
and invalidate then also clear both directory ways of every partition: each
partition first waits until every one of its slots has been retired (reader
count zero and no fill pending), then clears in 128 cycles. Indices that follow
wait behind the clear in their partition's queue. A lane must therefore keep
requesting and retiring rows across an invalidate, or the clear never starts.

Values after reset: table base 0, ARCACHE 0x3, ARPROT 0, ARQOS 0.

Hash and placement
------------------

Each 32-bit index x is hashed to 16 bits h = H x over GF(2). H is built from
circulant 8 x 8 blocks, as in the QC-LDPC encoders of "A Hardwired QC-LDPC Encoder
Generator" (Section III, multiplication by constant matrices in GF(2)). Block
(r, c), for output bits 8r+7:8r and input bits 8c+7:8c, is the sum of the
cyclic shifts listed for it: for each shift a, output bit 8r+i takes input bit
8c+((i+a) mod 8). Output bit 8r+i is the XOR over c of all such inputs.
Blocks (0, 0) and (1, 1) have three shifts, the others two. A block with two
shifts alone gives every output byte even parity, which would leave half the
way-0 sets unused. With the odd blocks on the diagonal H has full rank 16, and
every combination of partition and set is reached.

=====  ========  ========  ========  ========
r      c = 0     c = 1     c = 2     c = 3
=====  ========  ========  ========  ========
0      0, 3, 6   1, 5      2, 7      4, 6
1      1, 6      0, 2, 5   3, 5      4, 7
=====  ========  ========  ========  ========

``h[1:0]`` picks the partition, ``h[8:2]`` the way-0 set and ``h[15:9]`` the way-1
set. Example: x = 1 sets only input bit 0. For r = 0, output bit i takes input 0
from block c = 0 when (i+a) mod 8 = 0 for a = 0, 3 or 6, that is i = 0, 5 or 2.
For r = 1, i = 7 or 2. So h = 0x8425 (bits 0, 2, 5, 10, 15): partition 1, way-0
set 0x09, way-1 set 0x42.

Memory fabric port
------------------

=================  ==========================================================
field              value
=================  ==========================================================
``m_axi_arid``     ``{partition[1:0], slot[6:0]}``
``m_axi_araddr``   table base + index x 128, modulo 2^48
``m_axi_arlen``    1 (two beats)
``m_axi_arsize``   6 (64 bytes a beat)
``m_axi_arburst``  1 (INCR)
``m_axi_arcache``  from set attributes
``m_axi_arprot``   from set attributes
``m_axi_arqos``    from set attributes
=================  ==========================================================

One address is issued per cycle at most. The order of prefetches of different
partitions is round robin and otherwise free. A partition's own prefetches leave
in the order of its misses.

Read data ``m_axi_rdata`` carries 64 bytes, byte 0 in bits 7:0. The first beat of
a row holds row bytes 0 to 63, the second (``m_axi_rlast`` = 1) bytes 64 to 127.
``m_axi_rcheck[63:0]`` holds eight SEC-DED check bytes, byte j (bits 8j+7:8j)
protecting data bits 64j+63:64j. Beats of different ARIDs may interleave, and the
beat number is taken from ``m_axi_rlast``. ``m_axi_rresp`` other than 0
(OKAY) or 1 (EXOKAY) poisons the row.

``m_axi_rready`` is a registered output. Beats are taken into a two-entry
buffer, and ``m_axi_rready`` is 1 while the buffer holds fewer than two beats.
One beat a cycle leaves the buffer into the fill chain, the older first unless
its partition has had two beats in the last three cycles. From idle, beats for
one partition offered every cycle are taken at edges 1, 2, 3 and 4, and then
two in every four cycles. A beat whose ARID names a slot that has no fill
pending is dropped and counted. Beats are never refused for that reason.

SEC-DED code
~~~~~~~~~~~~

Each 64-bit word d has an 8-bit check c. c[6:0] is a Hamming code: number the
72 codeword positions 1 to 72, leaving positions 1, 2, 4, 8, 16, 32 and 64 for
c[0] to c[6], and put d[0] to d[63] in the other positions in rising order. c[k]
is the XOR of the data bits whose position has bit k set. c[7] is the XOR of all
64 data bits and c[6:0]. The decoder computes the syndrome s (seven bits) and the
overall parity p:

=======  =======  =====================================================
s        p        result
=======  =======  =====================================================
0        0        clean
any      1        single error at position s (s = 0: in c[7]), corrected
not 0    0        double error, not corrected
=======  =======  =====================================================

Odd parity with a syndrome above 71, which no single error gives, is reported
as a double error.

Pooling lanes
-------------

A row request asks for the next row of the lane's partition in arrival order of
its indices. Requests are taken at most one every four cycles:
``poolN_req_ready`` is low for the three cycles after each accepted request.
Requests may be made before the row has arrived, and the partition holds up to four
requests and delivers each row once it is resident. The lane may keep up to 16
rows delivered and not yet retired per partition. A seventeenth is not delivered
until a retire arrives.

A row goes out as two beats, beat 0 then beat 1 (``poolN_data_last`` = 1). Both
carry the same ``poolN_data_slot``. ``poolN_data_err``:

=====  ===========================================================
value  meaning
=====  ===========================================================
0      clean
1      a single-bit error was corrected in this beat
2      the beat is not good: a double error in this beat, or the row
       is poisoned (a fill beat had an error response, or an earlier
       read of the slot found a double error)
=====  ===========================================================

When both apply, 2 wins. Data on a beat with error 2 is the stored data, not
corrected. Beat 1 of a read whose beat 0 found a double error carries its own
status.

The lane retires the slot once per delivered row. A retire of a slot whose
reader count is zero is dropped and counted. ``poolN_retire_ready`` is 1
whenever the block is out of reset and not clearing or in BIST.

Latency with empty queues and ready ports: an index accepted at edge 0 that
misses gives ``m_axi_arvalid`` at edge 8 if it was among words 0 to 3 of its
beat and at edge 9 among words 4 to 7, unless it waits behind an earlier miss.
A request accepted at edge 0 for a resident row gives beat 0 at edge 5 and beat 1
at edge 6. A fill beat for the same partition can delay this by one cycle.

Directory and slots
-------------------

These rules decide what a lane receives. They are internal, but the outcomes below
are seen at the ports.

* Each partition has ``SLOTS`` slots, 96 in this design (chosen from the
  placed cell counts, within the 96 to 128 that the plan accepts). A slot
  holds one row and a reader count of 0 to 255.
* A lookup hits when either way holds the row with a valid, parity-clean entry
  whose slot's owner is that way and set and whose slot is not poisoned. A hit
  raises the count and queues the slot for its lane. The row is not fetched.
* A miss takes the lowest-numbered free slot (count zero, no fill pending),
  queues it, writes the entry into way 0 if way 0's entry may be replaced, else
  way 1, and issues one prefetch. An entry may be replaced when it is invalid,
  stale (its slot's owner is another way or set, or none, as after the slot is
  poisoned, even while queued readers still pin it) or points at a slot with
  count zero and no fill pending.
* A miss whose two entries may both not be replaced writes no entry. Its row is
  fetched, queued and delivered as usual, and no later lookup can hit its slot,
  which is free again after its retire. Rows that a lane keeps therefore never
  hold up a lookup.
* Lookups wait (no index is lost) while no slot is free, the order queue is
  full, the prefetch lane is full, or the count of a hit slot is 255.
* Two lookups of one row in flight: when the earlier one hit or wrote an entry,
  the later one hits the slot that the earlier one took or hit, and one prefetch
  is issued. This holds for the same row in consecutive cycles and with one or
  more other indices between. When the earlier one wrote no entry, the later one
  misses too and fetches the row again into another slot.
* A hit and a retire on one slot in one cycle: both take effect. The count goes
  up and down by one, the slot stays pinned and the hit is served from it.
* A retire that takes a count to zero frees the slot, unless its fill is still
  pending, and the slot may be taken by a miss in the next cycle.
* A parity error on a directory entry is a miss on that way, and the entry is
  replaced.
* A slot is resident once both of its beats are written to the banks. A request
  whose head slot is not resident waits. Beat order within a row and between
  rows is free.
* A fill beat with an error response, or a double error found on delivery,
  poisons the slot: its beats go out with error 2 to every reader already queued,
  and its directory entry stops matching at once, so the next lookup of the row
  misses, takes a new slot and fetches the row again. A double error poisons
  the slot at the edge at which its beat is corrected into the partition's
  output register (edge 4 after a request with ready ports), which can be
  before the lane takes the beat.
  A lookup that was compared before the poisoning edge still counts as a hit
  and is served from the poisoned slot with error 2. A poisoned slot is
  delivered only once both beats are written, like any other.
* A fill beat and a head read that want a bank in one cycle: the read goes
  first and the beat waits in a one-beat buffer. No beat is lost.

Resets
------

``rst_n`` resets the core. The memory fabric and the pooling lanes are reset
with it, by the system's convention. While ``rst_n`` is low every valid and
ready output (``s_axis_tready``, ``m_axi_arvalid``, ``m_axi_rready``,
``poolN_req_ready``, ``poolN_data_valid``, ``poolN_retire_ready``) is 0, forced
from the moment ``rst_n`` falls, so no transfer is taken at the first edge of
reset. After release each partition clears both directory ways in 128 cycles.
``s_axis_tready``, ``poolN_req_ready`` and ``poolN_retire_ready`` stay 0 until
the clear of every partition has ended. Prefetches, fills and deliveries in
flight when ``rst_n`` falls are lost. The system resets the fabric and lanes
with the block, so they drop them too.

``trst_n`` resets the TAP. It clears the BIST control register, which aborts a
running BIST, and the COUNTERS acknowledge, the core domain's side of the
TAP's handshake. The rest of the core domain is not reset by it.

Test access port
----------------

The TAP follows the IEEE 1149.1 state diagram. The instruction register has four
bits and captures 0001. After TAP reset IDCODE is selected.

=======  ============  =====  ==================================================
code     instruction   bits   data register
=======  ============  =====  ==================================================
0010     IDCODE        32     0x1E5A0001, read only
1000     BIST_CTRL     1      bit 0: start. Captures its current value.
1001     BIST_STATUS   34     read only, below
1010     COUNTERS      65     read only, below
1111     BYPASS        1      captures 0
other    BYPASS        1
=======  ============  =====  ==================================================

Data registers shift least significant bit first from ``tdi`` towards ``tdo``.

BIST_STATUS:

=========  ====================================================================
bits       meaning
=========  ====================================================================
0          done: the last BIST ran to its end
1          running
2          refused: the last rising edge of start was refused (below)
3          aborted: the last BIST was stopped by start falling or by ``trst_n``
33:4       pass, one bit per macro, valid when done: macro m on bit 4+m
=========  ====================================================================

Macros are numbered 0 and 1 for the scanner's two register files, and
2+7k to 8+7k for partition k: directory way 0, way 1, data banks 0 to 3 and
the check bank.

COUNTERS
~~~~~~~~

COUNTERS returns the eight drop counts as they stood at one ``clk`` edge, and
may be read at any time, in traffic or not.

============  =================================================================
bits          meaning
============  =================================================================
16k+7:16k     dropped retires of partition k
16k+15:16k+8  dropped fill beats of partition k
64            ready: 1 when bits 63:0 hold a snapshot, 0 when the read returns
              65 zeros
============  =================================================================

Each count saturates at 255 and is cleared by ``rst_n``. A dropped retire taken
on lane k at edge 0 is counted from edge 2 on. A dropped fill beat for
partition k taken at the port at edge 0 is counted from edge d+k+2, where d is
the number of cycles it waits in the fill router's buffer (Memory fabric port),
0 when nothing holds it.

The counts are copied into a snapshot register in the ``clk`` domain when the TAP
asks for it. The TAP holds a request bit and the core domain an acknowledge bit,
and a request is outstanding while the two differ. While COUNTERS is the current
instruction the TAP keeps one request outstanding. It toggles the request at
each rising ``tck`` edge whose next state is Run-Test/Idle or Update-DR, and at
the edge into Update-IR when the instruction being loaded is COUNTERS, but only
if the last request has been answered. An outstanding request is never
withdrawn or repeated. The TAP sees the acknowledge through a two-stage
synchronizer on ``tck``.

The request reaches ``clk`` through a two-stage synchronizer. Counting from the
rising ``tck`` edge that toggles it, the snapshot is loaded at ``clk`` edge 3
(edge 4 when the request changes too close to edge 1 to be taken there), and the
acknowledge toggles one edge later. The snapshot holds the counts that the
registers held just before its edge, so it contains every drop counted at edge
2 or earlier and none counted later. Capture-DR of COUNTERS loads the snapshot
with bit 64 at 1 when the acknowledge seen on ``tck`` equals the request, and 65
zeros otherwise.

A read is an instruction scan that loads COUNTERS, once, followed by one data
scan for each read:

=====  =====================================  ==================================
step   TAP states                             effect
=====  =====================================  ==================================
1      Shift-IR with 1010, Exit1-IR,          request at the edge into
       Update-IR                              Update-IR
2      Run-Test/Idle for any number of        a new request at each edge into
       cycles, or none                        Run-Test/Idle once the last is
                                              answered
3      Select-DR-Scan, Capture-DR             snapshot and ready bit captured
4      Shift-DR for 65 cycles, with Pause-DR  bit 0 first, ready bit last;
       allowed in between                     Pause-DR changes nothing
5      Exit1-DR, Update-DR                    request at the edge into
                                              Update-DR
=====  =====================================  ==================================

Back-to-back reads go from Update-DR straight to Select-DR-Scan. Every capture
comes at least three ``tck`` periods after the last request edge (the request
edge, Select-DR-Scan and Capture-DR). In that time the core domain needs at most
five ``clk`` periods and two crossing wires, each bounded by one ``clk`` period
(1.176 ns) in the constraints, and the acknowledge must reach the first
synchronizer stage on ``tck`` before the next rising ``tck`` edge. Every read is
therefore ready when five ``clk`` periods and 2.35 ns fit in one ``tck`` period:
at a ``tck`` of 50 MHz, for every ``clk`` of 283 MHz (3.53 ns) or faster. At 850 MHz
the answer takes about 8.2 ns of the 20 ns. A read that is not ready does no
harm, and the next read can be made at once.

Special cases:

* ``clk`` stopped: a request made after ``clk`` stops is never answered, so the
  read that follows and every later read return 65 zeros. A read whose request
  was answered before ``clk`` stopped returns the counts from before the stop.
* Core in reset: ``rst_n`` leaves the request synchronizer, the acknowledge and
  the snapshot as they are, and no snapshot is loaded while the core is in
  reset. A read whose request was answered before ``rst_n`` fell returns that
  snapshot with bit 64 at 1. A read whose request is still outstanding, or is
  made while ``rst_n`` is low, returns 65 zeros while ``rst_n`` is low. It is
  never a mix of old counts and zeros.
* After ``rst_n`` alone: a request still outstanding is answered once the reset
  synchronizer releases the core, with the counts after reset (0 unless drops
  have already been counted).
* ``trst_n`` alone: it clears the request and the acknowledge to 0 and selects
  IDCODE. A request of 1 still in the request synchronizer can make the core
  domain take up to two more snapshots within six ``clk`` edges, after which
  the acknowledge is 0 again. The instruction scan that selects COUNTERS again
  makes a new request, and the first read after it is ready if ``clk`` runs.
* BIST running: the core is held in reset but ``rst_n`` is high, so reads are
  ready and show the counts, which are 0.
* Before the first read after power-up, both resets must have been applied, as
  for every other register.

Release 1.0 had a 64-bit COUNTERS without a ready bit that captured the counts
straight from the core domain, and could only be read while no traffic ran.

BIST
~~~~

BIST starts on a rising edge of the start bit, seen in the ``clk`` domain
through a synchronizer. The edge detector's history resets to 1, so a start
bit left at 1 across ``rst_n`` does not start BIST again. A start is refused,
and refused is set, if any port has taken a transfer or raised a valid since
``rst_n`` was released (``s_axis_tvalid``, ``m_axi_arvalid``, ``m_axi_rvalid``,
``poolN_req_valid``, ``poolN_data_valid``, ``poolN_retire_valid``). BIST
therefore runs only on an idle block straight after reset.

While BIST runs the core is held in reset, so every port refuses transfers and
all valid outputs are 0. BIST runs March C- at speed on all 30 macros at once:
w0 over all addresses, then up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0. A
256-word macro needs 2,560 cycles. The run ends with done and one pass bit per
macro. Clearing start to 0 while BIST runs, or ``trst_n``, aborts it. After BIST
ends or is aborted the macros hold test patterns, so the directory clear runs
before traffic resumes, as after reset.

Staging partition ports
-----------------------

The partition is hardened once and placed four times. Lanes pass through it
unregistered, except the fill chain, which is registered once per partition.
Each partition takes lane 0 of the index lanes entering on its west edge and
passes lanes 1 to 3 on as lanes 0 to 2. It puts its own prefetch and status on
lane 0 of the lanes leaving its west edge and shifts the lanes arriving from
the east up by one. At the top, lane k of every westward group therefore
belongs to partition k.

.. list-table::
   :header-rows: 1
   :widths: 45 8 47

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - clock; synchronized core reset, low asynchronously, released synchronously
   * - ``stage_id[1:0]``
     - in
     - tied at the top, matched against ARID
   * - ``idx_in_valid[3:0]``
     - in
     - index lane valid, lane 0 is this partition's
   * - ``idx_in_row[127:0]``
     - in
     - row index, 32 bits a lane
   * - ``idx_in_set0[27:0]``
     - in
     - way-0 set, 7 bits a lane
   * - ``idx_in_set1[27:0]``
     - in
     - way-1 set, 7 bits a lane
   * - ``idx_in_clear[3:0]``
     - in
     - directory clear marker (no index)
   * - ``idx_in_credit[3:0]``
     - out
     - one-cycle credit return, lane 0 own
   * - ``idx_out_valid[2:0]`` etc.
     - out
     - lanes 1 to 3 passed on as 0 to 2
   * - ``idx_out_credit[2:0]``
     - in
     - credits from the east, passed to ``idx_in_credit[3:1]``
   * - ``pf_out_valid[3:0]``
     - out
     - prefetch lane valid, lane 0 own
   * - ``pf_out_row[127:0]``
     - out
     - row index of the miss
   * - ``pf_out_slot[27:0]``
     - out
     - slot, 7 bits a lane
   * - ``pf_out_credit[3:0]``
     - in
     - credit return from the arbiter
   * - ``pf_in_valid[2:0]`` etc.
     - in
     - lanes from the east, passed to lanes 1 to 3
   * - ``pf_in_credit[2:0]``
     - out
     - ``pf_out_credit[3:1]`` passed on
   * - ``fill_in_valid``, ``_id[8:0]``, ``_data[511:0]``, ``_check[63:0]``, ``_resp[1:0]``, ``_last``
     - in
     - fill chain from the west
   * - ``fill_out_*``
     - out
     - the same fields, registered
   * - ``pool_req_valid``
     - in
     - one-cycle request pulse
   * - ``pool_req_ready``
     - out
     - the partition can take a request
   * - ``pool_data*``, ``pool_data_valid``
     - out
     - as the top's ``poolN_data*``
   * - ``pool_data_ready``
     - in
     - the top's register can take the beat
   * - ``pool_retire_valid``, ``pool_retire_slot[6:0]``
     - in
     - one-cycle retire pulse
   * - ``pool_retire_ready``
     - out
     - the partition takes retires
   * - ``bist_in_run``, ``bist_in_step``, ``bist_in_elem[2:0]``
     - in
     - BIST command from the west
   * - ``bist_out_run`` etc.
     - out
     - the command passed on to the east
   * - ``bist_in_done[2:0]``, ``bist_in_pass[20:0]``
     - in
     - BIST status lanes from the east
   * - ``bist_out_done[3:0]``, ``bist_out_pass[27:0]``
     - out
     - lane 0 own: all seven collars done; pass bits in macro order
   * - ``stat_in_idle[2:0]``, ``stat_in_drop_fill[23:0]``, ``stat_in_drop_retire[23:0]``
     - in
     - status lanes from the east
   * - ``stat_out_idle[3:0]``, ``stat_out_drop_fill[31:0]``, ``stat_out_drop_retire[31:0]``
     - out
     - lane 0 own: idle, dropped fill beats, dropped retires
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - chain k of the partition
   * - ``scan_ret_in[7:0]``, ``scan_ret_out[7:0]``
     - in, out
     - return lanes, east to west
   * - ``scan_en``, ``test_mode``
     - in
     - scan controls

``stat_out_idle[0]`` is 1 when the partition is out of reset, not clearing, and
has no index in its input queue or lookup pipeline and no prefetch in its lane.
It is 0 during reset and the clear.

Each sender on the index and prefetch lanes starts with four credits after
reset. A clear marker (``idx_in_valid`` with ``idx_in_clear``) uses a credit
like an index. ``pool_req_valid`` and ``pool_retire_valid`` are one-cycle
pulses, sent only while the matching ready is 1, and requests may come in
consecutive cycles.

``bist_in_run`` is 1 for the whole BIST run and holds the partition's logic in
reset while its ``rst_n`` stays high. Each March element starts with a
one-cycle ``bist_in_step`` that carries the element's number on
``bist_in_elem``. ``bist_out_done[0]`` is 1 once the partition's seven collars
have finished the element.
