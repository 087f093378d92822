Chasmophyte-ESP production test
===============================

Both levels of Chasmophyte-ESP have full scan, and the 30 SRAM macros are
tested by March C- memory BIST, which is started and read through an IEEE
1149.1 TAP. Every flop of the core domain is a mux-D scan flop (``SDFH``) with
a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
tester drives ``clk``, ``scan_in[7:0]``, ``scan_en`` and ``test_mode``
directly, and reaches BIST only through the TAP. The block has no clock
controller of its own, so the chip must deliver both the shift clock and the
at-speed capture pulses on ``clk``. The ports and the TAP's registers are
specified in "Chasmophyte-ESP interface" (Test access port).

Test modes
----------

=========  ===========  =============  ===========  ===============  ===============
mode       ``scan_en``  ``test_mode``  ``clk``      ``rst_n``        ``trst_n``
=========  ===========  =============  ===========  ===============  ===============
func       0            0              1.176 ns     system reset     0 if unused
shift      1            1              10 ns        1                0
capture    0            1              1.176 ns     1                0
bist       0            0              1.176 ns     pulsed, then 1   pulsed, then 1
=========  ===========  =============  ===========  ===============  ===============

The modes differ in what the SRAMs and the clock gates see.

=========  ==========================================  ===========================================
mode       SRAM enables                                clock gates
=========  ==========================================  ===========================================
func       functional                                  follow their enable
shift      forced off                                  open, because SE is ``scan_en``
capture    as the loaded state gives them, so a        follow their enable
           capture pulse can read or write a macro
bist       driven by the collars                       follow their enable, and stay open because
                                                       the core is held in reset
=========  ==========================================  ===========================================

In each SRAM wrapper the chip enable (the read and write enables of the register
files) is ANDed with the inverse of ``scan_en``, so shifting never reads or
writes a macro. Clock gates are the kit's ICG cells behind ``esp_clock_gate``,
with SE tied to ``scan_en``, so every flop shifts. The wrapper also opens the
gate while its reset is asserted.

``test_mode`` does one thing: it takes the core reset straight from the
``rst_n`` port, past the two synchronizer flops. The tester thus owns reset,
and no flop in the chains depends on the synchronizer.

Every mode's constraints set ``scan_en`` and ``test_mode`` by case analysis,
so no mode times their own trees. Change them only while ``clk`` is stopped,
and leave at least one shift period before the next edge.

Scan test leaves arbitrary values in every flop, and capture pulses may write
the macros. After scan test, assert ``rst_n`` with ``test_mode`` at 0 before
functional use. The directory clear that follows the reset makes whatever the
macros hold harmless.

Scan chains
-----------

Each level has eight chains, numbered by their ``scan_in`` and ``scan_out``
bits. They are ordered by placement. The stitching cuts a level's flops into
eight bands of equal count from south to north, gives them to the chains in
the order of their pins on the west edge, so that no chain reaches across
another, and runs each band west to east in 10 um columns, up one column and
down the next. Flops on one clock net are kept together, so a chain changes
clock branch as seldom as it can.

In ``esp_stage``, chain k runs from ``scan_in[k]`` through the partition's
flops and a closing lockup latch to ``scan_out[k]``. The return lane from
``scan_ret_in[k]`` to ``scan_ret_out[k]`` is a feedthrough that holds only
buffers and repair inverters.

At the top, chain k runs in this order:

#. ``scan_in[k]`` on the west edge,
#. chain k of ``u_stage0``, ``u_stage1``, ``u_stage2`` and ``u_stage3``, each
   partition's ``scan_out[k]`` feeding the next one's ``scan_in[k]``,
#. the loop in the east margin from ``u_stage3``'s ``scan_out[k]`` into its
   ``scan_ret_in[k]``, and the return lanes from ``u_stage3`` back west to
   ``u_stage0``,
#. the top's own segment k, which ends in a lockup latch,
#. ``scan_out[k]``.

The partitions' scan inputs are thus wired in the RTL as in the netlist, and
stitching rewires only the top's own flops and the ``scan_out`` ports. The
closing latch of ``u_stage3``'s chain covers the change of clock branch into
the top's segment.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch is a ``DLL`` cell of the kit, transparent while its clock is
low, clocked by the flop before it. One stands wherever a chain moves to
another clock net as the nets stand at stitching, before the tree is built
(between the root clock and a gated clock, or between two gated clocks), and
one at the end of every partition chain and every top segment. The latch
passes its bit on in the low phase, so the next flop may be clocked up to half
a period later without a hold race. Within one clock net the chain follows
placement, so neighbouring flops sit on nearby leaves, and sign-off checks hold
in the shift mode as in every other. A latch adds no shift cycle, so a chain is
as many shift cycles long as it has flops.

Inversion
~~~~~~~~~

``SDFH`` has only a QN output, and each chain runs from QN to the next flop's
SI, so the bit is inverted at every flop. Repair may also have put inverters
into a chain. A flop therefore holds the bit applied at ``scan_in``, inverted
once for every flop and inverter ahead of it, and the chain's output is the
complement when its total count is odd. In a chain of three flops and no
inverter, for example, a 1 applied at ``scan_in`` is held as 1, 0 and 1 as it
moves along and leaves ``scan_out`` as 0. The flop itself holds the RTL
register's value, not its complement. Pattern generation reads the polarity
of every element from the netlist, and the chain files give the totals to
check against.

Chain files
~~~~~~~~~~~

``make handoff`` puts the chain definitions of each level in
``build/handoff/LEVEL``, where LEVEL is ``esp_stage`` or ``esp_top``. They are
traced from the final layout by ``scripts/scan_chains.tcl``, which fails on a
chain that is open or holds any cell other than a scan flop, lockup latch,
buffer or inverter.

=====================  ===================================================================
file                   content
=====================  ===================================================================
``LEVEL.chains``       the chain definitions: a ``chain`` line for each chain (ports,
                       length, latches, inversions, parity at ``scan_out``), a ``cell``
                       line for each cell in shift order (position, flop or lockup,
                       parity of the bit held there against ``scan_in``), and in the
                       partition a ``return`` line for each return lane; the file's
                       header explains the columns
``LEVEL.scandef``      the chains as a DEF SCANCHAINS section, every element in order from
                       ``scan_in[k]``; at the top each partition chain is one element with
                       its length in BITS
=====================  ===================================================================

Chain lengths are taken from these files, and Measured figures below gives
them for the final layouts. The longest top chain takes about 39 us to load at
100 MHz. ``make scan-balance`` holds every chain of a level within 5% of that
level's mean, and ``make scan-shift-stage`` and ``make scan-shift-top`` shift a
random stream through every chain of the final netlist and compare it at
``scan_out`` with the expected inversion.

Scan patterns
-------------

The tester reaches the block through seven pins, and every other port is left
to the chip. In the chip the functional inputs come from neighbouring blocks,
which are shifting and capturing at the same time, so the patterns take every
functional input as unknown and never compare a functional output. No
functional input has to be held at a value during test.

=================  =========  ==============================================
pin                tester     value
=================  =========  ==============================================
``clk``            drives     shift clock at up to 100 MHz, capture pulses
``scan_in[7:0]``   drives     scan data
``scan_out[7:0]``  compares   scan data, strobed while ``clk`` is low
``scan_en``        drives     1 in shift, 0 in capture
``test_mode``      drives     1 throughout
``rst_n``          drives     1 throughout
``trst_n``         drives     0 throughout, so the TAP stays in
                              Test-Logic-Reset and its registers are constants
every other input  no         unknown (``tck``, ``tms``, ``tdi``, the index
                              stream, the memory fabric and the pooling lanes)
every other        no         not compared
output
=================  =========  ==============================================

Every pattern set starts with a chain test, which finds a broken chain before
any pattern runs and tells which chain it is. With ``scan_en`` at 1 the stream
0011 is shifted into every chain for twice the longest chain's length, and
``scan_out[k]`` is compared from the cycle at which the first bit arrives, with
the chain's inversion. The stream makes every element of the chain pass both
values and both edges.

A stuck-at pattern is applied as follows.

#. With ``clk`` stopped, set ``scan_en`` to 1.
#. Shift the pattern in, one cycle a flop of the longest chain, at up to
   100 MHz. The previous pattern's response shifts out at the same time.
#. Stop ``clk``, set ``scan_en`` to 0 and wait one shift period.
#. Apply one capture pulse.
#. Stop ``clk`` and set ``scan_en`` to 1 for the next load and unload.

A transition pattern is launched off capture, because ``scan_en`` is not timed
at speed. It differs from a stuck-at pattern only in step 4, where two pulses
1.176 ns apart (850 MHz) follow the shift period with ``clk`` stopped. The
first pulse launches the transitions from the loaded state, and the second
captures them at speed.

The shift constraints count from the mean clock arrival at the registers.

=========================  ==================================================
signal in shift            timing
=========================  ==================================================
``scan_in[k]``             may change from the rising edge of ``clk``, and must
                           be stable 4 ns after it
``scan_out[k]``            changes after the falling edge, when the closing
                           lockup latch opens, and is stable 3 ns before the
                           next rising edge
=========================  ==================================================

Some expected bits are unknown, and the pattern files mark them X so that the
tester does not compare them. A bit is unknown where the flop captures a value
that depends on a macro's read data, on a functional input, or on a clock gate
whose enable is unknown before the pulse. The SRAM macros are black boxes to
scan: their outputs are unknown at every capture, and nothing is observed at
their inputs.

Pattern files
~~~~~~~~~~~~~

``make patterns`` writes the patterns of each level as STIL (IEEE 1450) beside
its chain files: ``esp_stage_stuck.stil`` and ``esp_stage_transition.stil`` in
``build/handoff/esp_stage``, and ``esp_top_stuck.stil`` and
``esp_top_transition.stil`` in ``build/handoff/esp_top``. Each file holds the
signals and their held values, the timing of shift and capture, the chains
with every cell's inversion, the load and unload
procedure, and the burst: the chain test first, then every pattern with its
load and its expected unload. The files are generated from the final netlists
and are not kept in the repository.

Memory BIST
-----------

The BIST controller (``esp_bist_ctrl``) sits in the top's west region and runs
on ``clk``. Each SRAM wrapper holds a March C- collar with its own address
counter and comparator. The controller steps all 30 collars through the six
elements together and waits for every collar to finish an element before it
starts the next. While BIST runs the rest of the core is held in reset, so
every port refuses transfers.

The partition's collars also have a testbench of their own,
``tests/benches/esp_collar_tb.sv``, which instantiates ``esp_stage`` alone and
drives its BIST pins in place of the top's controller. It steps the seven
collars through all eight element codes in the order 0, 1, 6, 2, 3, 7, 4, 5
and checks done and the pass bits after each element, so a collar that
writes during code 6 or 7, which the controller never issues, fails the read
element that follows. A second run with ``+macro_fault=all`` expects every
pass bit to read 0 from element 1 on. Sign-off counts both runs towards the
partition's mutants and coverage, but not at a release.

Test access port
~~~~~~~~~~~~~~~~

The instruction register has four bits, captures 0001, and selects IDCODE
after a TAP reset. ``tms`` and ``tdi`` are sampled on the rising edge of
``tck`` and ``tdo`` changes on the falling edge. Registers shift least
significant bit first. ``tdo`` is driven low outside Shift-IR and Shift-DR
rather than left at high impedance, so a chip that puts several TAPs on one
line needs a multiplexer for it.

======  ===============  ======  =================================================
code    instruction      length  data register
======  ===============  ======  =================================================
0010    IDCODE           32      0x1E5A0001, read only
1000    BIST_CTRL        1       start bit, captures its present value
1001    BIST_STATUS      34      status and pass bits, read only
1010    COUNTERS         65      dropped retires and fill beats, ready bit, read only
1111    BYPASS           1       captures 0; every code not listed selects it too
======  ===============  ======  =================================================

=======  ===========  =================================================================
bits     name         meaning
=======  ===========  =================================================================
0        done         the last BIST ran to its end
1        running      BIST is running
2        refused      the last start was refused, because a port had been active
                      since reset
3        aborted      the last BIST was stopped by clearing start or by ``trst_n``
33:4     pass         one bit a macro, 1 for a pass, read as 0 until done
=======  ===========  =================================================================

Macro m is reported on BIST_STATUS bit 4 + m, where k below is the partition
(0 to 3).

==============  ==============  ==================================================
macro           bit             SRAM
==============  ==============  ==================================================
0, 1            4, 5            scanner register files (``fakeregfile_128x64``)
2 + 7k          6 + 7k          directory way 0 (``fakeregfile_128x64``)
3 + 7k          7 + 7k          directory way 1 (``fakeregfile_128x64``)
4 + 7k to       8 + 7k to       data banks 0 to 3 (``fakeram_256x128``)
7 + 7k          11 + 7k
8 + 7k          12 + 7k         check bank (``fakeram_256x64``)
==============  ==============  ==================================================

Running BIST
~~~~~~~~~~~~

#. Pulse ``rst_n`` and ``trst_n`` with ``scan_en`` and ``test_mode`` at 0.
   Hold every valid input (``s_axis_tvalid``, ``m_axi_rvalid``,
   ``poolN_req_valid`` and ``poolN_retire_valid``) at 0 until BIST ends,
   because the controller refuses a start once a port has been active since
   reset.
#. Wait for the directory clear to end, when ``s_axis_tready`` rises (135
   cycles after the release in the simulation of the final netlists).
#. Load BIST_CTRL and write 1. The start bit rises at Update-DR, crosses into
   ``clk`` through a two-flop synchronizer, and BIST starts on its rising edge.
#. Wait in Run-Test/Idle for at least 2,600 ``clk`` cycles (3.1 us), for
   example 160 ``tck`` cycles at 50 MHz.
#. Load BIST_STATUS and scan its 34 bits. A run in which every macro passes
   reads 0x3_FFFF_FFF1. If running still reads 1, scan again.
#. Write 0 to BIST_CTRL, so that a later BIST needs only a new rising edge.

"Chasmophyte-ESP integration notes" (Worked sequence) gives the same
sequence tck by tck. A failing macro reads 0 on its bit. For example,
0x3_FF7F_FFF1 has bit 23 clear, so macro 19, data bank 1 of partition 2,
failed. If refused reads 1, nothing ran. Assert ``rst_n`` again with the
valid inputs low, and write start 0 and then 1, because the edge detector
resets to 1 and ignores a start bit left at 1 across the reset.

A March C- element makes one pass over every address, and the read-write
elements take two cycles an address, so a 256-word macro needs
256 x (1 + 2 + 2 + 2 + 2 + 1) = 2,560 cycles and a 128-word register file
1,280. All 30 macros run at once, so the 256-word macros set the time. The
controller adds a few cycles an element to pass its command through the
partitions and collect their done bits, and a run takes about 2,600 cycles
(3.1 us at 850 MHz). After BIST the macros hold test patterns, so the directory
clear runs again before the ports become ready.

IDCODE
------

IDCODE reads 0x1E5A0001 (binary 0001 1110 0101 1010 0000 0000 0000 0001).

=======  =====================  ==========
bits     field                  value
=======  =====================  ==========
31:28    version                0x1
27:12    part number            0xE5A0
11:1     manufacturer identity  0x000
0        fixed by IEEE 1149.1   1
=======  =====================  ==========

The manufacturer field is 0, which is not an assigned JEDEC code, so the value
identifies the block and not its maker. A chip that needs its own code in this
field must change the ``IDCODE`` constant in ``esp_tap``, which is an RTL
change.

Coverage
--------

=============================================  ==========================================
part                                           tested by
=============================================  ==========================================
core flops and the logic between them, the     scan: chain test, stuck-at and at-speed
collars, clock gates, lockup latches, the      transition patterns
clock and ``scan_en`` trees
SRAM arrays                                    BIST only
TAP                                            TAP operations: IDCODE, BYPASS and a BIST
                                               run
reset synchronizer                             the ``rst_n`` pulse ahead of BIST
paths into the macros' functional inputs,      untested by scan, counted in the classes
and from their read data into the core         UO and UB below
=============================================  ==========================================

The SRAM arrays are black boxes to scan. Their write and read paths through the
collars, the address decoders and the cells are covered by March C- at speed.
The functional legs of the wrappers' input multiplexers end at a macro and
have no observe point in scan, and the logic that takes read data sees an
unknown value in capture.

The TAP stays out of the chains because it runs on ``tck`` and its state,
instruction, start and ``tdo`` flops are cleared asynchronously by ``trst_n``.
The reset synchronizer stays out because its two flops are cleared
asynchronously by the raw ``rst_n`` port, and no ASAP7 scan flop has an
asynchronous clear. In the scan modes ``test_mode`` takes the reset past them.
The counter snapshot's acknowledge stays out because ``trst_n`` clears it
asynchronously. These 93 flops of the top (90 in the TAP, 2 in the
synchronizer and the acknowledge) are the only ones outside the chains, and
the partition has none.

Fault models and classes
~~~~~~~~~~~~~~~~~~~~~~~~

Faults sit on every pin of every standard cell: flops, latches, clock gates,
tie cells and the clock and ``scan_en`` buffers included, and fill, tap and
decap cells having no signal pin. The stuck-at model puts a stuck-at-0 and a
stuck-at-1 fault on each pin. The transition model puts a slow-to-rise and a
slow-to-fall fault on the same pins, and a pattern detects one when the pin
holds its old value at the launch pulse, the new value is needed at the
capture pulse, and the difference reaches a flop. Both lists are also
collapsed by equivalence, and both counts are given. Coverage is counted over
the uncollapsed list.

Every fault ends in one class.

=====  ==========================================================================
class  meaning
=====  ==========================================================================
DT     detected by a pattern: good and faulty unload differ in a known bit
DC     detected by the chain test: faults on the scan path, on a clock path
       that stops a chain flop or latch, and on ``scan_en`` where a flop would
       capture D in shift
PD     possibly detected: the faulty unload is unknown where the good one is
       known; not counted as detected
UC     untestable under the test constraints: testable only with a
       functional input driven, a functional output observed, or ``test_mode``,
       ``rst_n`` or ``trst_n`` at another value; for a transition fault also
       one that launch off capture cannot launch although its site stuck at
       the old value is testable
UB     blocked by a macro: testable only if a macro output were controllable
UO     unobservable at a macro input: testable only if a macro input were
       observed
RE     redundant: the complete search of the generator finds no pattern even
       with every constraint lifted (for a transition fault, its site stuck at
       the old value is redundant too)
AB     aborted at the generator's effort limit, or a transition fault whose
       only pattern switched more flops at launch than allowed; undetected
=====  ==========================================================================

The classes UC, UB and UO come from running the generator again on each fault
without a pattern, with the constraints lifted in that order. Fault coverage is
(DT + DC) over all faults, and test coverage is (DT + DC) over all faults but
RE. The usual production aims are a stuck-at test coverage of at least 98% and
a transition test coverage of at least 85%.

Measured figures
----------------

The figures come from the final layouts, runs F7 (partition) and K4 (top),
whose chains are in the order above.

==========================================  ==============  ==================================
figure                                      value           run
==========================================  ==============  ==================================
scan flops, partition and top's own         6,313, 6,288    final netlists, F7 and K4
partition chain length                      789 to 790      ``make scan-chains-stage``, F7
top chain length, with all four partitions  3,942 to 3,946  ``make scan-chains-top``, K4
top's own segment                           786             ``make check-top-final``, K4
flops outside the chains, top               93              final netlist, K4
``bist_cycles``, RTL                        3,758           testbench, bist run
``bist_cycles``, final netlists             3,750           ``make gate-bist``, F7 and K4
macros passing, final netlists              30 of 30        ``make gate-bist``, F7 and K4
macros reported failing with a cell fault   30 of 30        ``make gate-bist-bad``, F7 and K4
in every macro
``bist_cycles`` limit                       50,000          requirement
==========================================  ==============  ==================================

The pattern figures come from runs C1 to C3 ("Scan patterns after release
1.1" in ``runs/``), on the partition F7 and on the flat top K4 with four
copies of F7, by the engine as committed. Coverage counts uncollapsed faults.
The top's transition set has not finished a run, so it has no figure.

==========================================  ==============  ==================================
figure                                      value           run
==========================================  ==============  ==================================
stuck-at faults, partition and flat top     297,234,        C1, C2
                                            1,409,630
stuck-at test coverage, partition           78.26%          C1
stuck-at test coverage, flat top            86.28%          C2 (aim at least 98%)
stuck-at fault coverage, flat top           81.10%          C2
faults detected by the chain test, top      219,894         C2
stuck-at patterns, partition and top        3,847, 6,572    C1, C2
transition test coverage, partition         44.44%          C3 (aim at least 85% at the top)
flops switching at launch, partition        at most 3,027   C3, every pattern
tester time of the top's stuck-at set       260 ms          C2, at 100 MHz shift
flops switching in the workload's busiest   4,427           ``make workload-activity``, K4
cycle, the transition set's launch limit
==========================================  ==============  ==================================

``bist_cycles`` counts ``clk`` cycles from the first TAP cycle after reset to
the last status bit read. ``make gate-bist`` runs ``scripts/gate_tb.sv`` on the
final netlists of both levels with the memory models, loads BIST_CTRL, and
scans BIST_STATUS back to back until done reads 1, so it reads done within one
34-bit scan (about 660 cycles) of the end of the run.
