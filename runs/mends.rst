Kept rows and COUNTERS across rst_n
===================================

Runs F7 and K4 are the partition and the top laid out from RTL after two
design mends ("Chasmophyte-ESP design review", D1 and D2). The top's sources
now hold Change 1 of release 1.1 themselves, so the top is a new layout and
not an ECO on K3. No flow script or setting changed, and both levels went
from RTL to GDS in one ``make signoff-build`` (about four minutes on 15
cores).

The faults and their tests
--------------------------

D1. A miss whose two directory entries were both pinned waited for a retire.
A pooling lane may keep up to 16 rows without retiring them, so two kept rows
whose sets cover a later row's two sets stopped that row for good, and the
in-order scanner then stopped every partition. The lookup now lets such a
miss take a free slot with no owner, write no entry and issue its prefetch
(``esp_stage_lookup.sv``, ``esp_stage_slots.sv``). The bench's new run
kept_rows holds the case of the review row, a row twice in one batch and
random batches of up to 16 kept rows. On the RTL before the mend it failed::

    kept rows: lane 2 delivered 2 of 3 rows within 1000 cycles
    row 9bc65c0c fetched 0 times, expected 1
    random kept batches: no row delivered for 2000 cycles (rows waiting per lane: 20 21 26 19)

and the directory pipeline model with a lane that keeps rows deadlocked in
21,286 states with the old stall (``make model`` now requires that). After
the mend kept_rows passes, the three rows arrive in slots 0 to 2 with their
prefetches at edges 192, 194 and 196, and the model passes with the lane that
keeps rows (2,350,064 states).

D2. The snapshot unit reset its acknowledge and request synchronizer with
``rst_n``, so a reset flipped the TAP's view of an outstanding request
whenever the acknowledge was 1. The acknowledge is now cleared by ``trst_n``,
the synchronizer has no reset, and no load is taken or acknowledged while the
core is in reset (``esp_counter_snapshot.sv``). The acknowledge has an
asynchronous clear, so it left the scan chains, and the top's sign-off
configuration gained its ``trst_n`` crossing. counter_resets adds the review
row's cases with each value of the request. Before the mend::

    ... rst_n falling 0.1 ns after a request from 1, low over the capture: ready 1, retires 1 2 0 1, fill beats 0 2 2 1, expected 65 zeros
    ... released after 3 cycles: ready 1, retires 0 1 2 1 ..., expected 65 zeros or zeros marked ready
    ... 7.2 ns after a request from 0, answered before: not ready, expected a snapshot

Bringing the bench to the new rules showed a fault of its own. The counters
run failed in sign-off's simulator with a dropped fill beat counted two edges
too early (``fill beats 45 47 54 48, expected 46 47 54 48``), because the bench
counted from edge k+2 after the port while a beat can wait in the fill
router's buffer. The interface now counts from d+k+2, the bench models the
buffer from the memory fabric port's rules, and four timed rounds of stray
beats in the counters run fail when d is forced to 0. The top's bench then
had thirteen runs, one over sign-off's twelve, so kept_rows runs at the top
as an extra bench of the same testbench.

Layout
------

Synthesis of the mended partition gave 30,158 cells against F6's 30,375, so
the floorplan script made it one 0.432 um step narrower, and the top's outline
with it. Both levels routed with no router violation.

=====================================  ================  ================  ================
figure (run)                           F6 / K3           E2 (release 1.1)  F7 / K4
=====================================  ================  ================  ================
partition setup / hold, sign-off       +5.7 / +10.3 ps   as F6             +2.6 / +10.2 ps
partition setup, flow final report     +7.9 ps           as F6             +1.8 ps
partition die                          146.88 x 114.48   as F6             146.448 x 114.48
partition cells, routed                39,439            as F6             38,846
partition static drop VDD / VSS        0.34% / 0.35%     as F6             0.34% / 0.35%
top setup / hold, sign-off             +22.1 / +5.8 ps   +13.8 / +5.8 ps   +11.8 / +6.8 ps
top setup / hold, flow final report    +24.8 / +6.6 ps   +16.0 / +6.9 ps   +8.3 / +7.3 ps
flat setup SS / hold FF (own check)    +27.3 / +6.9 ps   +23.3 / +6.9 ps   +13.9 / +7.2 ps
skew / insertion at SS (own check)     90.7 / 435.2 ps   91.0 / 434.9 ps   91.4 / 435.8 ps
top static drop VDD / VSS              1.78% / 1.17%     1.77% / 1.17%     1.63% / 1.12%
power at the workload                  267.2 mW          266.6 mW          263.6 mW
top die                                651.456 x 119.07  651.456 x 119.07  650.160 x 119.07
top cells, routed                      28,892            29,166            29,455
utilization flat / top's own           52.6% / 45.6%     52.7% / 46.0%     52.7% / 46.2%
SLVT share partition / flat            7.5% / 6.7%       n/a               9.3% / 8.3%
=====================================  ================  ================  ================

The partition's worst path in the flow is a feed-through of the prefetch lane
(``pf_in_row[29]`` to ``pf_out_row[61]``, +1.8 ps), which the flow reads worse
than sign-off does. The top's worst is again the idle lane from the reset
synchronizer, here into ``u_pf_arbiter.g_lane[3].arrival_valid_q`` (+8.3 ps
in the flow). F7 went through global route with 3,637 gcell edges over their
adjusted capacity, all with free tracks, and K4 with 20.

Sign-off
--------

The lines below are sign-off's own, from ``make signoff SIGNOFF_RECORD=--record``
on the build of these sources, which ``make signoff-build`` had made from RTL
in an empty build folder. The run took 50 minutes on 15 cores and exited 0.

Partition, F7::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 184 s
    PASS  parasitics   3 of 3 items passed, 229 s
    PASS  electrical   25 of 25 items passed, 230 s
    PASS  corners      17 of 17 items passed, 232 s
    PASS  slack        72 of 72 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 541 s
    PASS  crossings    6 of 6 items passed, 572 s
    PASS  routing      6 of 6 items passed, 612 s
    PASS  macros       15 of 15 items passed, 637 s
    PASS  bench        14 of 14 items passed, 656 s
    PASS  drc          3 of 3 items passed, 660 s
    PASS  gatesim      22 of 22 items passed, 674 s
    PASS  rtl          7 of 7 items passed, 693 s
    PASS  coverage     3 of 3 items passed, 704 s
    PASS  power        3 of 3 items passed, 713 s
    PASS  mutants      2 of 2 items passed, 785 s
    PASS  ir           2 of 2 items passed, 790 s
    PASS  exceptions   3 of 3 items passed, 1240 s
    PASS  clocks       20 of 20 items passed, 1241 s
    PASS  constrained  33 of 33 items passed, 1241 s
    PASS  sdc          38 of 38 items passed, 1245 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esp_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, K4::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 17 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 121 s
    PASS  electrical   25 of 25 items passed, 123 s
    PASS  corners      17 of 17 items passed, 128 s
    PASS  slack        84 of 84 items passed, 128 s
    PASS  macros       11 of 11 items passed, 162 s
    PASS  crossings    15 of 15 items passed, 166 s
    PASS  rtl          6 of 6 items passed, 183 s
    PASS  bench        16 of 16 items passed, 310 s
    PASS  coverage     3 of 3 items passed, 343 s
    PASS  routing      6 of 6 items passed, 358 s
    PASS  power        4 of 4 items passed, 467 s
    PASS  gatesim      24 of 24 items passed, 547 s
    PASS  lvs          7 of 7 items passed, 652 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  clocks       32 of 32 items passed, 717 s
    PASS  exceptions   3 of 3 items passed, 717 s
    PASS  constrained  33 of 33 items passed, 717 s
    PASS  sdc          39 of 39 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 1457 s
    PASS  drc          3 of 3 items passed, 1470 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first whole run on the same layouts failed the top's design check (``bench/runs:
13 runs (at most 12)``), which moved kept_rows at the top to an extra bench,
and sign-off's mutant draw renumbered the survivors (partition 16, 19 and 100,
top 0 and 102), so the proof patches were renamed before this run. Every own
check of ``make signoff`` passed in it, with its bad cases failing as they
must: the chains (789 to 790 flops in the partition, 3,942 to 3,946 at the
top), every chain shifted, insertion and skew at SS, FF and TT, the scan
proofs, strap clearance, the bump feed points (unchanged), gate-reset (ports
ready 135 cycles after the release), gate-bist (30 of 30 macros in 3,750
cycles), flat timing in every mode and the proofs of mutants 16 and 102.

Not run: a release run (``SIGNOFF_RELEASE=--release``) from an empty build
folder, and ``make patterns``, whose flat-top transition set has never
finished. The record check compares the next run with the figures this run
wrote.

The scanner full
----------------

The top's backpressure run now ends by filling the scanner, whose limits
"Chasmophyte-ESP plan" gives under Top level, while the fabric takes no read
address: first 48 beats whose halves both have absent words, then 112 whole
beats. With
the scanner's space check as designed, sign-off's bench check (Verilator)
took 11 of the 48 and 70 of the 112 beats before the stream stopped, and the
simulator took 10 and 69 (``make bench-faults``). With the check's AND made
an OR, or with its mask limit dropped, the stream took all 48 beats and
overwrote the side queue of masks, so words that were absent were fetched::

    scanner fill, rows with absent words: the stream took all 48 beats while no prefetch could leave
    prefetch ARID 08a ARADDR 00011d6ee000 ARCACHE 3 ARPROT 0 ARQOS 0 matches no waiting index of partition 1

and with its row limit dropped the stream took all 112 and rows came out of
order (``lane 3: next row is 9a237ffe ... but slot 7 holds address ...``).
These three faults are ``tests/faults``, which CI runs.

``make signoff`` on F7 and K4 rebuilt from RTL (the design files unchanged,
run at commit 8245ce3) gave SIGNOFF PASS on both levels, 29 checks on
esp_stage and 30 on esp_top, with the record check comparing 24 figures of
each with ``runs/signoff.csv`` and finding them unchanged. gatesim passed 22
and 24 items, and the top's mutants check caught 29 of 30 and 19 of 20 with
the same survivors, 0 and 102. Every own check passed, with its bad cases
failing as they must, in 40 minutes.
