Chasmophyte-ESP integration notes
=================================

``esp_top`` is delivered as one hard block per HBM stack. It sits between the
stack's memory fabric on its north edge and the four pooling lanes on its south
edge, and software feeds it indices on its west edge. Inside are four copies of
the staging partition ``esp_stage``, but the chip sees only ``esp_top``. The
port and register behaviour is specified in "Chasmophyte-ESP interface", and
the design, floorplan and budgets in "Chasmophyte-ESP plan". These notes give
what chip integration needs on top of them.

Outline and pins
----------------

The block is about 602 x 114.5 um (an estimate until the first placement). Its
core is 600 x 112.5 um, and x below is measured from the core's west edge.

=======================  ==========  ==================================================
pins                     edge        place
=======================  ==========  ==================================================
``m_axi_*`` (673)        north       x = 0 to 40 um, on every other M5 and M7 track
``s_axis_*``, TAP,       west
``scan_*``,
``test_mode``
``clk``, ``rst_n``       west        south end
``pool0_*``              south       x = 43 to 180 um
``pool1_*``              south       x = 183 to 320 um
``pool2_*``              south       x = 323 to 460 um
``pool3_*``              south       x = 463 to 600 um
=======================  ==========  ==================================================

The block routes signals up to M7. M8 and M9 carry only the supply mesh, and the
block's supply pins are its M9 straps. The chip's bumps must sit on a 50 um array
for each rail, with VDD and VSS offset by 25 um, over the block's M9 straps.
The block meets its static IR limit (3% at 1.25 times peak power) from the
bumps down to the cells, and takes the supply at the bumps as ideal.

Resets
------

``rst_n`` is the core reset. It is asserted asynchronously, and the block
releases it internally through its own synchronizer, so the release may come
at any time relative to ``clk``. The memory fabric and the four pooling lanes
must be reset with ``rst_n``, from the same reset, because the block forgets
everything it had in flight:

* Prefetches issued and not yet returned are lost. The fabric must drop its
  outstanding reads to this block, or their beats arrive later as stray fill
  beats (dropped and counted, never stored).
* Rows delivered and not yet retired are lost. The lanes must forget them and
  send no retire for them.
* Indices accepted and not yet looked up are lost. Software resends the batch.

From the moment ``rst_n`` falls every valid and ready output of the block is 0,
so no transfer happens at the first edge of reset. After release each
partition clears its directory in 128 cycles. ``s_axis_tready``,
``poolN_req_ready`` and ``poolN_retire_ready`` stay 0 until every partition has
finished, about 130 cycles after the release. No port of the block is ready
while the logic behind it is in reset or clearing.

``trst_n`` resets the TAP alone. It aborts a running BIST and leaves the core
running. Tie it low in functional use if the TAP is not wired.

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

The block's clock tree reaches its registers at most 595 ps after the ``clk``
pin (about 450 ps at SS as planned), with at most 100 ps of skew across the
whole block. The fabric's and the lanes' registers must be clocked from the
same spine, so that they see the same edge as the block's port registers.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's port registers,
not from the ``clk`` pin. A budget is the part of the cycle that belongs to the
chip outside the block. For an input, the data may reach the pin up to the
budget after that arrival. For an output, the chip may use up to the budget
from the pin to its own register, setup included. The minimum delays are 0.

===============  =======  ==========================================================
ports            budget   left inside the block, of 1,141 ps
===============  =======  ==========================================================
``m_axi_*``      640 ps   501 ps
``s_axis_*``     530 ps   611 ps
``pool*``        470 ps   671 ps
===============  =======  ==========================================================

The budgets hold in ``func``, ``capture`` and ``bist``. The TAP pins are timed
against ``tck`` with a quarter of its period (5 ns) on each side, ``tdi`` and
``tms`` sampled on the rising edge and ``tdo`` launched on the falling edge.
``rst_n`` and ``trst_n`` are asynchronous. ``scan_en`` and ``test_mode`` are
static within a mode.

Index stream and configuration
------------------------------

A beat carries up to eight 32-bit indices. ``s_axis_tkeep`` marks the words
that are present, four bits per word and all four equal, so a batch of any
length can end in a partial beat. ``s_axis_tlast`` is accepted and ignored. The
block takes at most one beat every two cycles.

A beat with ``s_axis_tuser[0]`` = 1 is a configuration beat and a barrier. Once
it is accepted, the stream stays not ready until every earlier index has been
looked up and every prefetch it caused has left on ``m_axi_ar``. Set table base
and invalidate then also wait until every slot in every partition has been
retired, and clear the directory (128 cycles). The pooling lanes must therefore
keep requesting and retiring rows across such a beat, or the stream never
becomes ready again.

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
base (index 1 from the old base + 128). After beat 2 is accepted the stream waits, the lanes take and
retire the 13 rows, every partition clears its directory, and the stream
becomes ready. Index 1 in the next batch is then read from 0x0000_4000_0080.

Test access port
----------------

The TAP follows IEEE 1149.1 and holds five instructions, whose codes and
register layouts are in "Chasmophyte-ESP interface" (Test access port):

* IDCODE, selected after TAP reset, reads 0x1E5A0001.
* BIST_CTRL holds the BIST start bit.
* BIST_STATUS reads done, running, refused, aborted and one pass bit per macro.
* COUNTERS reads the dropped-retire and dropped-fill counts of each partition.
  Read it while no traffic runs.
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
still 1, repeat step 7. The whole sequence takes about 229 TCK cycles, 4.6 us or
about 3,900 ``clk`` cycles, against the 50,000-cycle limit.

Afterwards write start = 0 (step 4 with TDI 0), so that a later BIST needs only
a new rising edge. Clearing start while BIST runs aborts it and sets aborted.

Scan
----

The block has full scan with eight chains, from ``scan_in[k]`` to
``scan_out[k]``. Each chain runs through the top's own segment and then through
chain k of every partition, and comes back through return lanes, about 3,880
cells in all. Lockup latches sit wherever a chain leaves a partition or crosses
clock branches, so the chains shift safely at 100 MHz.

* Shift: ``scan_en`` = 1 and ``test_mode`` = 1, ``clk`` at up to 100 MHz.
* Capture: ``scan_en`` = 0 and ``test_mode`` = 1, ``clk`` at speed.
* Hold ``rst_n`` at 1 and ``trst_n`` at 0 throughout. The reset synchronizer
  and the TAP are not in the chains.

The SRAMs are not written while ``scan_en`` is 1. After scan test, assert
``rst_n`` before functional use. The exact order and length of every chain is
in the scan chain definitions.

Hand-off views
--------------

``make handoff`` builds these views for both levels, ``esp_top`` and
``esp_stage``, from a clean checkout and the installed tools, and collects
them under ``build/handoff/LEVEL``.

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
SDC                         one per mode, ``constraints/esp_top_MODE.sdc`` and
                            ``constraints/esp_stage_MODE.sdc``
scan chain definitions      for each chain the scan-in and scan-out ports, length,
                            order and lockup latches
==========================  ========================================================

The SRAM timing views are typical only, so Liberty figures on paths through the
macros are estimates carried with a 10% derate. A Liberty view of
``esp_top`` holds only its port paths, and the paths inside the partitions
are checked by the project's flat timing of the whole block.
