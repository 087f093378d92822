Scan patterns after release 1.1
===============================

Release 1.1 handed off full scan and the chain definitions but no patterns. This
record covers the choice of pattern generator, the stuck-at and transition
sets of the partition F6 and of the flat changed top E2, and their proof by
simulation. The test protocol, the fault models and the classes are those of
"Chasmophyte-ESP production test" (Scan patterns, Fault models and coverage).

Choice of engine
----------------

None of the installed design tools generates patterns, so we first tried the
registry's open DFT toolchain (fault-dft 0.9.4 from PyPI, in a virtual
environment outside the repository) on the five capability cases of
``tests/cases/atpg`` and on the flat top. The package cuts every flop into a
port pair and grades random vectors by simulating each fault in an event
simulator. It has no transition model and no deterministic generator of its
own.

It failed every case on the point the case was written for:

=================  ==============================================================
case               what the toolchain did
=================  ==============================================================
clock gate         Every flop captures at every pulse after the cut. It claimed
                   the gated flop's D fault with a vector that closes the gate,
                   and missed the enable stuck-at-1 fault, which needs the gate
                   closed.
launch and         No transition model and no launch off capture, so the case
capture            cannot be expressed.
macro output       Macro outputs become controllable inputs and macro inputs
                   observed outputs, so the faults behind the macros are counted
                   as covered.
inverting chain    The scan path goes with the cut. No chain test, no chain file
                   read, and the repair inverter's and the lockup latch's output
                   faults are not covered. Their input faults are reported
                   covered only because the injection forces the whole net.
redundant fault    No redundancy proof. Two input faults of the consensus term,
                   redundant at the pin, are reported covered through the net's
                   other loads.
=================  ==============================================================

The released netlists also stop it outright. Their escaped instance names
break its testbench (42 elaboration errors), the kit's register file model
does not parse, and a bus bit on a cell pin ends the run with no message. On
the flat top, flattened and renamed outside the tool (186,952 instances,
31,541 scan flops), its netlist cut was stopped at the 30-minute bound still
in the parser, so it gave no fault list and no coverage for the top.

We therefore wrote the engine in ``atpg/`` (C++17, built with ``-O2``),
limited to fault simulation and pattern generation. It reads the cells'
functions from the kit's Liberty and the final netlists, flattens the top over
its four partitions, and keeps the macros as black boxes. Its model, chain
test and classes follow the production test notes.

Runs
----

Every run below used the engine of commit ``7ee1fc4`` (the sources in
``atpg/`` are unchanged up to ``0a92537``), 8 threads, seed 1 and an effort
limit of 100 backtracks, on the final netlists of the release 1.1 build: the
partition F6 and the flat changed top E2 over four copies of F6. The machine
ran other jobs beside them, so the engine times are wall times under load.
Coverage is counted over the uncollapsed faults.

====  =====================  ==========  =========  ======  ======  ========  =======  ========
run   level and set          faults      collapsed  FC %    TC %    patterns  tester   engine
====  =====================  ==========  =========  ======  ======  ========  =======  ========
A1    F6, stuck-at           299,416     209,762    73.92   77.31   3,823     30.3 ms  69 s
A2    E2 flat, stuck-at      1,417,278   985,346    81.05   85.79   6,584     260 ms   438 s
A3    F6, transition         299,416     229,066    40.98   47.88   6,591     52.3 ms  1,612 s
A5    F6, stuck-at, ports    299,416     209,762    83.61   87.45   3,841     30.4 ms  87 s
      driven and observed
A6    E2 flat, stuck-at,     1,417,278   985,346    83.65   88.54   6,401     253 ms   370 s
      ports driven and
      observed
====  =====================  ==========  =========  ======  ======  ========  =======  ========

Tester time is at 100 MHz shift: the longest chain plus one cycle for each
pattern, the capture cycles and the chain test. A5 and A6 are the labelled
second figure, with every functional input driven by the pattern and every
output observed. They are not the counted figure, and their patterns are not
handed off.

The classes, uncollapsed:

=====  =========  =========  =========  =========  =========
class  A1         A2         A3         A5         A6
=====  =========  =========  =========  =========  =========
DT     178,093    930,500    81,854     207,126    967,352
DC     43,219     218,241    40,840     43,219     218,241
PD     1,663      1,087      6,670      156        679
UC     32,238     60,409     33,417     4,745      24,008
UB     14,545     59,907     9,672      14,545     59,907
UO     15,206     62,409     357        15,181     62,397
RE     13,146     78,271     43,138     13,146     78,271
AB     1,306      6,454      83,468     1,298      6,423
=====  =========  =========  =========  =========  =========

The chain test of A2 runs 7,890 shift cycles and accounts for 218,241 faults:
133,084 on the scan path, 70,634 on clock paths that stop a chain flop or
latch, and 14,523 on ``scan_en`` where a flop captures a known D that differs
from the shifted bit. 436 faults on ``scan_en`` nets that also feed functional
logic are left to the patterns. A2's phases, from its report:

.. code-block:: text

   random: 56 batches of 64, 11.6504 s
   deterministic: 100 rounds, 239056 generator calls, 18671 faults merged into other cubes (first-fit and dynamic), 0 patterns split, 149.77 s
   reverse-order compaction: 7567 patterns down to 6584, 30.172 s
   classification: 204.234 s

Untested faults of A2 by unit, uncollapsed (the four partitions and the top's
largest units):

==================  =========  =======  =======  =======  =======  =======  =====
unit                faults     UC       UB       UO       RE       AB       PD
==================  =========  =======  =======  =======  =======  =======  =====
u_stage0            309,454    4,156    14,545   15,181   13,738   1,304    174
u_stage1            299,512    4,080    14,545   15,181   15,131   1,296    166
u_stage2            299,544    4,085    14,545   15,181   17,047   1,297    166
u_stage3            299,620    4,038    14,545   15,205   22,373   1,304    160
u_crossbar          72,252     1,133    0        0        4,816    1,191    0
u_fill_router       24,234     16,087   0        0        53       4        14
u_pool0 to u_pool3  41,538     18,115   0        0        95       8        102
u_stream_in         14,488     3,693    0        0        769      18       84
u_scanner           16,982     352      1,727    1,661    1,034    32       46
u_tap               3,472      2,816    0        0        628      0        6
==================  =========  =======  =======  =======  =======  =======  =====

A cell without a name of its own (most of the synthesized logic) is counted
in the unit of the named flops or macros its output reaches first, so
u_stage0 also holds some top cells on the path into it. The four partitions
are the same netlist but not the same context: u_stage3 has 8,635 more
redundant faults than u_stage0. The partitions sit in different places in the
chain of partitions and see different top logic at their inputs, and we have
not traced which of these makes the difference.

Transition set
--------------

The partition's transition set (A3) reaches a test coverage of 47.88%, far
under the 85% aim. Its largest class is AB: 83,468 faults on which the
generator gave up at 100 backtracks in the two-frame model, 51,286 of them in
the slot allocator (u_slots), in the logic of its 128-way first-free pick and
its reader counts. We have not yet found why so many abort there. The launch switching
stays under the workload's busiest cycle in every pattern (at most 3,049
flops against 4,444), so no pattern was split. Adjacent fill keeps the shift
quiet: on average 6.4% of the scan flops toggle in a shift cycle of A3,
against 46.6% for the randomly filled stuck-at set A1 and 49.2% for A2.

The flat top's transition set (A4) was stopped unfinished. With the same
engine at 8 threads, its deterministic phase had passed 768,450 of 875,236
target faults after 5,350 s, with 2,066 patterns and 615,763 faults still
open, and its classification had not started. Its coverage is therefore not
known, and its patterns are neither handed off nor proved.

Second attempt: PODEM with a SAT fallback
-----------------------------------------

The aborts of A1 and A3 led to a second deterministic engine: after every
PODEM abort, and at each classification level, the fault's cone is handed to
a SAT solver as a dual-rail three-valued instance with the same semantics as
the simulation, bounded by the solver's deterministic resource limit so that
runs repeat exactly. Every SAT cube is checked by the engine's own simulation.
A transition fault that no launch off capture pattern can test is now counted
redundant only when its site stuck at the old value is proved redundant with
every state free, and untestable under the constraints (UC) otherwise. Runs B1
and B3 used the engine of commit ``bdbb12c`` (built from its sources before
the commit) and B2 the engine built from that commit, all with 8 threads
pinned to 6 processors, seed 1 and effort 100.

====  =====================  ======  ======  ========  ======  ======  ======  ========
run   set                    FC %    TC %    patterns  UC      RE      AB      engine
====  =====================  ======  ======  ========  ======  ======  ======  ========
A1    F6, stuck-at           73.92   77.31   3,823     32,238  13,146  1,306   69 s
B1    F6, stuck-at           73.92   77.62   3,819     32,262  14,277  19      877 s
A2    E2 flat, stuck-at      81.05   85.79   6,584     60,409  78,271  6,454   438 s
B2    E2 flat, stuck-at      81.05   86.17   6,501     60,439  84,066  93      1,575 s
A3    F6, transition         40.98   47.88   6,591     33,417  43,138  83,468  1,612 s
B3    F6, transition         41.21   43.03   6,726     72,255  12,626  63,360  3,357 s
====  =====================  ======  ======  ========  ======  ======  ======  ========

SAT settles almost every stuck-at abort (4,543 of 4,831 calls proved
untestable, 164 gave a cube), but the partition's stuck-at figure hardly
moves, because the aborts were mostly redundant. For the transition set it
decides few of the hard faults: 58,931 calls were skipped because the cone
had more than 60,000 nodes, and the sampled u_slots cones of 88,000 to
270,000 nodes ran out of budget. B3's test coverage is lower than A3's only
because 31,631 faults that A3 counted redundant are now counted UC, since
launch off capture cannot launch them although their stuck-at twins are
testable. B1 gave the same patterns at 1 and 8 threads (checksum
c39fb2d51dccd9dc). The SAT calls cost time: B1 took 877 s against A1's 69 s,
most of it in classification. At the flat top B2 settled all but 93 of
A2's aborts (23,448 SAT calls, 22,889 proved untestable, 516 cubes, none that
the simulation did not confirm) and raised the test coverage to 86.17%. B2's
patterns have not been simulated, and the top's transition set was not rerun
with this engine.

Proof by simulation
-------------------

Each set was simulated on the hand-off netlists with the cell models that
``scripts/cell_models.py`` writes from the Liberty and the memory models of
``rtl/models``, through the targets of ``make atpg``. Every pattern ran by
parallel load and unload. The serial run shifted the chain test and three
patterns through the chains from the STIL file's scan data, and the injection
run put 50 faults that the engine counts as detected and 20 that it proves
redundant on their cell pins.

========  ==============================  ==============================  ===================================
run       parallel, every pattern         serial, chain test and three    injection, 50 detected and 20
                                          patterns                        redundant
========  ==============================  ==============================  ===================================
A1        3,823 patterns, 0 mismatching   34,234 strobes, 0 mismatching,  every detected fault mismatched,
          bits, 31 s                      30 s                            no redundant one over any pattern,
                                                                          359 s
A2        6,584 patterns of 31,541 flops, 119,322 strobes, 0 mismatching, every detected fault mismatched,
          0 mismatching bits, 1,160 s     1,428 s                         no redundant one over every eighth
                                                                          pattern, 1,547 s
A3        6,591 patterns, 0 mismatching   31,403 strobes, 0 mismatching,  every detected fault mismatched,
          bits, 72 s                      31 s                            no redundant one over any pattern,
                                                                          470 s
========  ==============================  ==============================  ===================================

The bad cases failed as they must on the partition's stuck-at set and on A2
(the transition set's own bad cases were not run): an expected bit
flipped in one pattern, the parity of the middle flop of chain 3 flipped in
the chain file (the serial run fails at that flop in the chain test and in
the patterns), faults moved to another cell, and redundant faults swapped for
detected ones. The summary fails A3 when its launch limit is set to 10 flops.
At the top the redundant faults ran over every eighth pattern only, because
one pattern takes about 0.09 s there and 20 faults over every pattern would
take about three hours.


Runs on F7 and K4
-----------------

The mends after release 1.1 gave new netlists, the partition F7 and the top
K4 ("Kept rows and COUNTERS across rst_n"), so the stuck-at sets of both
levels and the partition's transition set were generated again, by the
engine as committed (the SAT fallback of B1 to B3 included), at 8 threads
with seed 1 and effort 100. The launch limit is the busiest cycle of the
workload on K4's netlists, 4,427 flops. The engine seconds were taken with
sign-off runs beside them, so they are slower than the engine alone.

=====  =====================  ==========  =========  ======  ======  ========  ========  =======
run    level and set          faults      collapsed  FC %    TC %    patterns  tester    engine
=====  =====================  ==========  =========  ======  ======  ========  ========  =======
C1     F7, stuck-at           297,234     208,924    74.44   78.26   3,847     30.5 ms   195 s
C2     K4 flat, stuck-at      1,409,630   980,981    81.10   86.28   6,572     260 ms    738 s
C3     F7, transition         297,234     228,780    42.50   44.44   7,511     59.6 ms   1,287 s
=====  =====================  ==========  =========  ======  ======  ========  ========  =======

The classes, uncollapsed:

=====  ========  ==========  ========
class  C1        C2          C3
=====  ========  ==========  ========
DT     177,690   923,333     85,292
DC     43,579    219,894     41,045
PD     1,568     998         5,946
UC     30,702    60,615      70,455
UB     14,504    59,748      18,687
UO     14,658    60,286      2,939
RE     14,502    84,665      12,928
AB     31        91          59,942
=====  ========  ==========  ========

C3's UC counts 30,952 faults that launch off capture cannot launch, and 51,114
of its aborts lie in the slot allocator. C3's patterns switch at most 3,027
flops at launch. The flat top's transition set was not run on K4.

The proofs ran as for A1 to A3, through ``make atpg``'s targets for the three
sets:

=====  ==============================  ==============================  ===================================
run    parallel, every pattern         serial, chain test and three    injection, 50 detected and 20
                                       patterns                        redundant
=====  ==============================  ==============================  ===================================
C1     3,847 patterns, 0 mismatching   35,893 strobes, 0 mismatching,  every detected fault mismatched,
       bits, 15 s                      15 s                            no redundant one over any pattern,
                                                                       92 s
C2     6,572 patterns of 31,540 flops, 115,500 strobes, 0              every detected fault mismatched,
       0 mismatching bits, 398 s       mismatching, 439 s              no redundant one over every eighth
                                                                       pattern, 575 s
C3     7,511 patterns, 0 mismatching   31,029 strobes, 0 mismatching,  every detected fault mismatched,
       bits, 11 s                      6 s                             no redundant one over any pattern,
                                                                       116 s
=====  ==============================  ==============================  ===================================

Every bad case failed as it must on the three sets, but one. The serial bad
case of C1, the parity of chain 3's middle flop (``u_slots.poisoned_q[13]``)
flipped in the chain file, failed the serial run, but on ``scan_out[0]``
(pattern 551, flops 520 and 521 of chain 0) and not at the flipped flop, so
its target fails as written::

    FAIL unload of pattern 551, shift cycle 268: scan_out[0] is 1, expected 0 (flop at position 521)
    FAIL unload of pattern 551, shift cycle 269: scan_out[0] is 0, expected 1 (flop at position 520)
    the serial check failed, but without the expected line

The flipped parity also inverts the bit loaded into that flop, and the wrong
load reaches chain 0 at capture, while the flop's own captured bit is not
compared in the three sampled patterns. The case needs a flop whose unload is
compared. It stays in as a listed miss.
