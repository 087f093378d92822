Chasmophyte-ESP integration notes
=================================

``esp_top`` is delivered as one hard block per HBM stack. It sits between the
stack's memory fabric on its north edge and the four pooling lanes on its south
edge, and software feeds it indices on its west edge. Inside are four copies of
the staging partition ``esp_stage``, but the chip sees only ``esp_top``. The
port and register behaviour is specified in "Chasmophyte-ESP interface", and
the design, floorplan and budgets in "Chasmophyte-ESP plan". These notes give
what chip integration needs on top of them.

Layout figures are read from the final runs, F7 for the partition and K4 for
the top, and each names its run. Budgets and clock figures without a run are
the plan's.

Outline
-------

The block is a rectangle of 650.160 x 119.070 um, and its core is its outline
(run K4). Positions here are in um from the die's south-west corner. The west
region holds the top's own logic and the scanner's two register files. East of
it the four partitions stand in one row, all in R0, each 146.448 x 114.48 um
(run F7). The partition's width follows its synthesized cell area, so the
outline of both levels can move by a few 0.432 um steps from one layout run to
the next (release 1.0's top was 651.456 um wide).

==================  ======================  ======================
part                x                       y
==================  ======================  ======================
west region         0 to 51.840             0 to 119.070
``u_stage0``        51.840 to 198.288       3.648 to 118.128
``u_stage1``        201.312 to 347.760      3.648 to 118.128
``u_stage2``        350.784 to 497.232      3.648 to 118.128
``u_stage3``        500.256 to 646.704      3.648 to 118.128
south band          51.840 to 646.704       0 to 3.648
east strip          646.704 to 650.160      0 to 119.070
==================  ======================  ======================

Pins
----

Every pin sits on the die edge with at least one free track beside it. The
table gives each group's span along its edge (run K4), and the LEF abstract
gives every pin's exact place.

===================================================  =====  =====  ======  ======================
pins                                                 count  edge   layers  span (um)
===================================================  =====  =====  ======  ======================
``clk``                                              1      west   M6      y = 0.528
``rst_n``                                            1      west   M4      y = 0.588
``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``       5      west   M4, M6  y = 0.656 to 0.876
``scan_en``, ``test_mode``                           2      west   M4, M6  y = 0.912 to 0.972
``scan_in[7:0]``                                     8      west   M4, M6  y = 1.040 to 1.424
``scan_out[7:0]``                                    8      west   M4, M6  y = 1.452 to 1.836
``s_axis_t{valid,ready,last,user}``                  4      west   M4, M6  y = 1.932 to 2.064
``s_axis_tkeep[31:0]``                               32     west   M4, M6  y = 2.124 to 3.852
``s_axis_tdata[255:0]``                              256    west   M4, M6  y = 3.856 to 17.868
``m_axi_ar*``                                        83     north  M5, M7  x = 0.528 to 5.136
``m_axi_r*``                                         590    north  M5, M7  x = 5.196 to 39.948
``pool0_*``                                          535    south  M5      x = 61.356 to 194.172
``pool1_*``                                          535    south  M5      x = 210.732 to 343.644
``pool2_*``                                          535    south  M5      x = 360.300 to 493.116
``pool3_*``                                          535    south  M5      x = 509.772 to 642.588
===================================================  =====  =====  ======  ======================

The west pins fill the lowest 18 um of the west edge from the south end up,
clock and reset first. The 673 fabric pins take every other M5 track (0.096 um)
and every other M7 track (0.128 um) above the west region. A place that would
lie under one of the top's M5 supply straps moves on by one track, because the
pin would otherwise stop that strap short of the top rail.

Each pool pin stands straight under the partition's own pin of the same bit,
so that the lane registers in the south band need no wire along the band.
Within a lane, words 0 to 3 of ``poolN_data`` come first from the west, then
the request, retire and data control, then words 4 to 7. A pool pin that would
lie under one of the top's M5 straps moves along the edge by at most 0.432
um.

Layers and keep-outs
--------------------

The block routes signals on M2 to M7. The partitions route up to M6, and the
top's wiring over a partition is on M7 alone, north to south. M8 and M9 carry
only the supply mesh. The abstract covers every layer that the block uses with
an obstruction over the whole block, so the chip routes nothing across it.

Inside the block the floorplan keeps these rules. The project's floorplan
check holds the channels, the band, the halo and the pin sides on the placed
and the finished top.

====================  ================================  ======================================
rule                  value (run K4)                    use
====================  ================================  ======================================
partition channel     3.024 um, wires only (3 um        wires from one partition's east pins
                      rounded up to the 0.432 um        straight to the next one's west pins
                      width step), at most 12 um
macro halo            1.08 um around the partitions     kept free of cells
                      and the two register files
south band            13 rows (3.51 um) in the          lane registers in columns of six under
                      floorplan, the partitions         their pins, their inverters and port
                      placed at y = 3.648 um, which     buffers, and the clock tree to the
                      leaves nine rows of cells         partitions
                      below the halo
east strip            3.456 um, the halo and a          ties of partition 3's unused east
                      2.376 um piece of row             inputs, each beside its pin, and the
                                                        loop from its scan outputs into its
                                                        return lanes
north margin          0.942 um above the partitions     inside the partitions' halo, free of
                                                        cells
====================  ================================  ======================================

Power
-----

The block's supply pins are its M9 straps. M9 runs north to south and M8 east
to west, both 0.96 um wide, with two straps of each net in every 10 um: VDD
at 5 + 10i and 7.5 + 10i um, VSS at 10 + 10i and 12.5 + 10i um, in x on M9 and
in y on M8 (run K4, 130 VDD and 128 VSS straps on M9). M7 straps, 0.544 um
wide on the same places, land on the partitions' M6 supply pins. Over the
scanner's two register files, M5 and M6 straps every 2.7 um join their M4
supply pins to the M7 straps.

The bumps must sit on a 50 um array for each rail, VDD at
(35 + 50i, 35 + 50j) um and VSS at (10 + 50i, 10 + 50j) um, 25 um off in both
directions. Every bump then stands on its own net's M9 straps, and a 20 um
bump covers five of them. Over the die that gives 26 VDD bumps (i from 0 to
12, j 0 or 1) and 39 VSS bumps (i from 0 to 12, j from 0 to 2).
``make bump-sources`` writes the points that sign-off feeds, every 2 um along
each M9 strap of the bump's net inside its 20 um footprint, from the final
layout into ``signoff/esp_top.bumps.toml`` (754 VDD and 1,094 VSS points), and
``make signoff`` checks that the committed file is the final layout's. The
grid script still computes a strap width from the plan's power estimate of
2.3 W/mm2 at 0.7 V with half a percent of drop for the mesh (0.64 um), but
takes 0.96 um, because straps of that estimate fed at the bumps dropped too
much in run K2 (see "Closure: both levels at their outline goals").

The static IR limit is 3% at 1.25 times peak power, split as 0.5% for a
partition and 2.5% for the top, which sign-off checks at the workload's power
as 0.4% and 2.0%. At the top, sign-off takes the supply as ideal at the bump
points above, so its figure covers the drop from the bumps down to the cells.
The partition is fed as ideal over its M6 supply pins. The chip's own drop above
the bumps is not part of it. At the workload's power sign-off read
1.63% (VDD) and 1.12% (VSS) at the top (run K4) and 0.34% and 0.35% in the
partition (run F7); at 1.25 times that power the two levels add up to 2.47%
and 1.84% against 3%. The top's worst VDD node lies in the strip of cells
west of the register file ``u_rows_a``, the farthest point from the VDD
bumps. Sign-off's power check reads 263.6 mW for the whole block at the
workload, at TT (K4), against the plan's estimate of about 180 mW.

Clocks and modes
----------------

``clk`` is the core clock and ``tck`` the test clock. They are asynchronous to
each other in every mode. The block has four timing modes, each with its own
SDC for each level. The top is timed with ``constraints/esp_top_MODE.sdc`` and
the partition with ``constraints/esp_stage_MODE.sdc``, where MODE is one of the
names below.

=========  =========  ========  ===========  =============  ========================
MODE       ``clk``    ``tck``   ``scan_en``  ``test_mode``  use
=========  =========  ========  ===========  =============  ========================
func       1.176 ns   20 ns     0            0              normal operation
shift      10 ns      20 ns     1            1              scan load and unload
capture    1.176 ns   20 ns     0            1              at-speed scan capture
bist       1.176 ns   20 ns     0            0              memory BIST
=========  =========  ========  ===========  =============  ========================

Every mode is timed with 35 ps setup and 8 ps hold uncertainty and 5% OCV, at
SS (0.63 V, 100 C) for setup and hold and at FF for hold.

Clock entry
~~~~~~~~~~~

``clk`` enters at the south end of the west edge (y = 0.528 um, M6) and
``tck`` just above it (y = 0.656 um, M6). The top's tree takes ``clk`` to the
fabric, stream and scanner registers in the west region, to the lane
registers in the south band, and to the partitions' clock pins, which sit at
the middle of each partition's south edge (x = 125.052, 274.524, 423.996 and
573.468 um, y = 3.648 um, from F7's pin and K4's placement). The top's own
registers are balanced to arrive as late as the partitions' flops. The SRAM
clock pins of both levels are fed one buffer level above the flops, so they
arrive earlier, which covers the SRAMs' hold. In F7 at SS they arrive at 151
to 163 ps against 170 to 197 ps for the flops.

====================================  ==========  ============  ==================
clock arrival                         limit       plan, at SS   measured, at SS
====================================  ==========  ============  ==================
``clk`` pin to a partition clock pin              250 ps
partition clock pin to its flops                  200 ps        212.3 ps (F7)
``clk`` pin to any register           595 ps      about 450 ps  435.8 ps (K4)
skew, SRAM clock pins included        100 ps      about 80 ps   91.4 ps (K4)
====================================  ==========  ============  ==================

The project's clock insertion check measures these on each finished level,
and on the top flat with the partitions' sinks, at SS, FF and TT. The
fabric's and the lanes' registers must be clocked from the same spine as the
block, so that they see the same edge as its port registers. The budgets below
count from the mean clock arrival at the block's registers, which the layout
tool reads on K4's final layout as 352.4 ps at SS and 236.1 ps at FF, as the
comment above the budgets in each hand-off SDC gives. A chip
register that faces a port must therefore be clocked that much after the edge
at the ``clk`` pin, or take the difference out of its own side of the
budget.

Port budgets
~~~~~~~~~~~~

A budget is the part of the cycle that belongs to the chip outside the block.
For an input, the data may reach the pin up to the budget after the mean clock
arrival. For an output, the chip may use up to the budget from the pin to its
own register, setup included. Every minimum delay is 0. The at-speed modes are
``func``, ``capture`` and ``bist``. The functional budgets stand in ``shift``
as well, against its 10 ns period, and sign-off holds them in the three
at-speed modes.

============================================  ====  ==============  ======  =====  ===========
ports                                         dir   at speed (ps)   shift   clock  left at
                                                                    (ps)           speed
============================================  ====  ==============  ======  =====  ===========
``m_axi_*``                                   both  640             640     clk    501 ps
``s_axis_*``                                  both  530             530     clk    611 ps
``pool*``                                     both  470             470     clk    671 ps
``scan_in[7:0]``, ``scan_en``, ``test_mode``  in    400, hold only  4,000   clk
``scan_out[7:0]``                             out   400, hold only  3,000   clk
``tms``, ``tdi``                              in    4,000           4,000   tck
``tdo``                                       out   4,000           4,000   tck
============================================  ====  ==============  ======  =====  ===========

The last column is what the block keeps of the 1,141 ps that remain of the
period after the setup uncertainty.

``scan_en`` and ``test_mode`` are set by case analysis in every mode, so they
must be static within a mode. At speed the chains carry no data, so the scan
paths are checked for hold only (see Scan). ``tms`` and ``tdi`` are sampled on
the rising edge of ``tck`` and ``tdo`` changes on the falling edge.

``rst_n`` and ``trst_n`` are asynchronous and have no hold check. Every path
from ``rst_n`` is bounded at 1,816 ps, so its fall forces the valid and ready
outputs within one period inside the block and leaves the chip the fabric's
640 ps after them. ``trst_n`` clears the TAP within 20 ns.

Resets
------

``rst_n`` is the core reset. It is asserted asynchronously, and the block
releases it internally through its own two-flop synchronizer, so the release
may come at any time relative to ``clk``. The flops themselves reset
synchronously, because no ASAP7 scan flop has an asynchronous reset, so
``clk`` must run while ``rst_n`` is low (the testbench holds it low for 40
cycles). The memory fabric and the four pooling lanes must be reset with
``rst_n``, from the same reset, because the block forgets everything it had in
flight:

* Prefetches issued and not yet returned are lost. The fabric must drop its
  outstanding reads to this block. After reset slots are taken from 0 again,
  so a late beat carries the ARID of a slot whose new fill may be pending, and
  is then stored as part of the new row. That row goes out with wrong data,
  silently when the stale beat's check bits are good. A late beat for a slot
  with no fill pending is dropped and counted.
* Rows delivered and not yet retired are lost. The lanes must forget them and
  send no retire for them.
* Indices accepted and not yet looked up are lost. Software resends the batch.

From the moment ``rst_n`` falls every valid and ready output of the block is 0,
so no transfer happens at the first edge of reset. After release each
partition clears its directory in 128 cycles. ``s_axis_tready``,
``poolN_req_ready`` and ``poolN_retire_ready`` stay 0 until every partition has
finished. The simulation of the final netlists (gate-reset, F7 and K4) sees
``s_axis_tready`` rise 135 cycles after the release. No port of the block is
ready while the logic behind it is in reset or clearing.

``trst_n`` resets the TAP and the COUNTERS handshake. It aborts a running BIST
and leaves the core running. Release it with ``tms`` at 1, so the TAP stays in Test-Logic-Reset at
the first ``tck`` edge. Tie it low in functional use if the TAP is not wired.

=========================  ==============================================  ==========================
event                      order                                           then
=========================  ==============================================  ==========================
power-on                   ``rst_n`` and ``trst_n`` low with ``clk``       ports ready 135 cycles
                           running, ``trst_n`` released (``tms`` at 1),    after ``rst_n`` rises
                           ``rst_n`` released with the fabric's and the
                           lanes' resets
core reset in traffic      ``rst_n`` with the fabric and the lanes         in-flight transfers lost,
                                                                           directory cleared
before BIST                ``rst_n`` and ``trst_n`` pulsed, every valid    start through the TAP
                           input held at 0 until BIST ends                 once ``s_axis_tready``
                                                                           rises
``rst_n`` during BIST      ends the run and clears its status              start again with a new
                                                                           rising edge of start
``trst_n`` during BIST     aborts the run (aborted set), core goes on      directory clear, then
                                                                           ports ready
after scan test            ``rst_n`` with ``test_mode`` at 0               directory clear, then
                                                                           functional use
=========================  ==============================================  ==========================

Index stream and configuration
------------------------------

A beat carries up to eight 32-bit indices. ``s_axis_tkeep`` marks the words
that are present, four bits per word and all four equal, so a batch of any
length can end in a partial beat. ``s_axis_tlast`` is accepted and ignored. The
block takes at most one beat every two cycles.

A beat with ``s_axis_tuser[0]`` = 1 is a configuration beat and a barrier. Once
it is accepted, the stream stays not ready until every earlier index has been
looked up and every prefetch it caused has left on ``m_axi_ar``, and then
becomes ready. Set table base and invalidate also clear the directory of every
partition (128 cycles), each once every one of its slots has been retired, and
the indices that follow wait behind the clear in their partition's queue. The
pooling lanes must therefore keep requesting and retiring rows across such a
beat, or the following indices are never looked up.

Example: a batch of 13 indices, then a new table base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software sends indices 1 to 13 of the current table and then moves the table
to byte address 0x0000_4000_0000. Words are listed as word 0 to word 7, word i
in ``s_axis_tdata[32i+31:32i]``.

====  ==========  ===============  ==================================================
beat  tuser[0]    tkeep            words
====  ==========  ===============  ==================================================
0     0           0xFFFF_FFFF      1, 2, 3, 4, 5, 6, 7, 8
1     0           0x000F_FFFF      9, 10, 11, 12, 13, then three words not read
2     1           not read         0x0000_0001, 0, 0x4000_0000, 0, then zeros
====  ==========  ===============  ==================================================

Beat 1 holds five indices, so only ``tkeep[19:0]`` is set and words 5 to 7 are
dropped at the input. In beat 2 the operation code 0x1 (set table base) is in
``tdata[3:0]`` and the base in ``tdata[111:64]``, which is word 2 and the low
half of word 3. Those of the 13 indices that miss are fetched from the old
base (index 1 from the old base + 128). After beat 2 is accepted the stream
waits until those prefetches have left, and then becomes ready. Each partition
clears its directory once the lanes have taken and retired its rows, and the
indices of the next batch wait behind that clear. Index 1 in the next batch is
then read from 0x0000_4000_0080.

Test access port
----------------

The TAP follows IEEE 1149.1 and holds five instructions, whose codes and
register layouts are in "Chasmophyte-ESP interface" (Test access port):

* IDCODE, selected after TAP reset, reads 0x1E5A0001.
* BIST_CTRL holds the BIST start bit.
* BIST_STATUS reads done, running, refused, aborted and one pass bit per macro.
* COUNTERS reads the dropped-retire and dropped-fill counts of each partition
  as they stood at one ``clk`` edge, at any time, with a ready bit in bit 64.
  A read that finds ``clk`` stopped or the core in reset returns 65 zeros.
  Every read is ready while ``clk`` runs at 283 MHz or faster with ``tck`` at
  50 MHz.
* BYPASS.

BIST runs only on an idle block straight after ``rst_n``. A start given after
any port has made a transfer or raised a valid is refused and sets the refused
bit. To run BIST in the field, reset the block together with its fabric and
lanes first. While BIST runs the core is held in reset, and when it ends the
directory clear runs before the ports become ready.

Worked sequence
~~~~~~~~~~~~~~~

This runs BIST after ``rst_n`` and reads the result. Bits go in and out least
significant first.

====  ========================================  ==================================  =====
step  action                                    TMS, TDI                            TCK
====  ========================================  ==================================  =====
1     TAP reset                                 TMS 1 five times                    5
2     to Run-Test/Idle                          TMS 0                               1
3     load BIST_CTRL (1000) into the IR         TMS 1 1 0 0, then TDI 0 0 0 1 with  10
                                                TMS 0 0 0 1, then TMS 1 0
4     write start = 1                           TMS 1 0 0, then TDI 1 with TMS 1,   6
                                                then TMS 1 0 (start rises at
                                                Update-DR)
5     wait in Run-Test/Idle                     TMS 0                               160
6     load BIST_STATUS (1001) into the IR       TMS 1 1 0 0, then TDI 1 0 0 1 with  10
                                                TMS 0 0 0 1, then TMS 1 0
7     read 34 status bits                       TMS 1 0 0, then 34 shifts with      39
                                                TMS 1 on the last, then TMS 1 0
====  ========================================  ==================================  =====

Step 5 covers the BIST itself, about 2,600 ``clk`` cycles (2,560 for the
256-word macros and a few per March element), which is 3.1 us or about 153 TCK
cycles. A passing run reads 0x3_FFFF_FFF1 in step 7: done (bit 0), neither
running, refused nor aborted, and all 30 pass bits (33:4) set. If running is
still 1, repeat step 7. The whole sequence takes 231 TCK cycles, 4.6 us or
about 3,900 ``clk`` cycles, against the 50,000-cycle limit.

Afterwards write start = 0 (step 4 with TDI 0), so that a later BIST needs only
a new rising edge. Clearing start while BIST runs aborts it and sets aborted.

Scan
----

The block has full scan with eight chains, from ``scan_in[k]`` to
``scan_out[k]``. Chain k runs in this order:

#. from ``scan_in[k]`` on the west edge into chain k of ``u_stage0``, then
   through chain k of ``u_stage1``, ``u_stage2`` and ``u_stage3``, each
   partition's ``scan_out[k]`` feeding the next one's ``scan_in[k]``,
#. from ``u_stage3``'s ``scan_out[k]`` through the east strip into its own
   ``scan_ret_in[k]``, and back west along the return lanes of partitions 3 to
   0, which hold only buffers and repair inverters,
#. from ``u_stage0``'s ``scan_ret_out[k]`` through the top's own segment k,
   which ends in a lockup latch,
#. to ``scan_out[k]`` on the west edge.

Every partition chain ends in a lockup latch, and one more stands wherever a
chain changes clock branch, so the chains shift safely at up to 100 MHz. The
way back from partition 3 to the top's segment takes more than one ``clk``
period, so the at-speed modes time the return lanes and the partitions' scan
inputs for hold only. Each chain's length, order, lockup latches and inversion
parity are in the hand-off chain files (``esp_top.chains`` and
``esp_top.scandef``), and the shift and capture protocol is in
"Chasmophyte-ESP production test".

* Shift: ``scan_en`` = 1 and ``test_mode`` = 1, ``clk`` at up to 100 MHz.
* Capture: ``scan_en`` = 0 and ``test_mode`` = 1, ``clk`` at speed.
* Hold ``rst_n`` at 1 and ``trst_n`` at 0 throughout. The reset synchronizer,
  the TAP and the counter snapshot's acknowledge are not in the chains.

The SRAMs are not written while ``scan_en`` is 1. After scan test, assert
``rst_n`` with ``test_mode`` at 0 before functional use.

The scan patterns need nothing of the chip during test beyond these pins.
Every functional input may take any value at any time, because the patterns
take them as unknown, and no functional output is compared. ``make patterns``
writes the pattern sets as STIL beside the chain files
(``esp_top_stuck.stil`` and ``esp_top_transition.stil`` for the top), each
starting with a chain test. Their coverage and what is still open are in
"Chasmophyte-ESP production test" (Measured figures) and the README.

Hand-off views
--------------

``make handoff`` builds these views for both levels, ``esp_top`` and
``esp_stage``, from a clean checkout and the installed tools, and collects
them under ``build/handoff/LEVEL``. The top includes the coherent COUNTERS of
release 1.1 and is laid out from its own sources, so its views take the place
of both release 1.0's top and release 1.1's changed top
(``build/handoff/esp_top_eco`` in that release).

==========================  ========================================================
view                        content
==========================  ========================================================
GDS                         full layout with the kit's cells merged in; the SRAMs
                            have no layout in the kit and stay empty cells
LEF                         abstract with pins, obstructions and supply pins (M9
                            straps for ``esp_top``, M6 straps for ``esp_stage``)
Liberty                     one timing view per corner (SS, FF and TT), each written
                            in its own session from the ``func`` constraints
                            without input drivers
netlist                     final Verilog netlist with scan
SPEF                        extracted parasitics; the kit has one set of
                            extraction rules, which serves every corner
SDC                         one file per mode (``esp_top_MODE.sdc`` and
                            ``esp_stage_MODE.sdc``), self-contained, with the
                            budgets counted from a named register clock pin
scan chain definitions      for each chain the scan-in and scan-out ports, length,
                            order and lockup latches
==========================  ========================================================

The hand-off SDC is the project's constraints for that mode with the shared
part read in. Where the project's constraints find the register whose clock
arrival lies nearest the mean of the final layout at run time, the hand-off
file names that register's clock pin as the ``-reference_pin`` of every port
budget, so it needs nothing outside itself. A comment above the budgets gives
the mean arrival at SS and FF. ``make handoff`` reads every mode's file
against the final layout of its level and stops on any object that matches
nothing or any endpoint left unconstrained. The top's unused stream inputs
(``s_axis_tkeep`` bits other than every fourth, and ``s_axis_tlast``) drive
nothing and are the only exception.

The design needs the two-port register files to hold their last read word on
``rdata_out`` while ``ren_in`` is low, because the scanner's head group and the
directory compare use it across stalls. A memory without that hold needs a
holding register in the register-file wrapper (``esp_regfile_128x64``). The
project's simulation model of the register file models this hold.

The SRAM timing views are typical only, so Liberty figures on paths through the
macros are estimates carried with a 10% derate. A Liberty view of
``esp_top`` holds only its port paths, and the paths inside the partitions
are checked by the project's flat timing of the whole block.
