G1 to R2: the first routed partition and top
============================================

These runs took both levels from the placed netlist to a routed, extracted
database and a GDS for the first time, on the flow as committed with each
fix. Figures are at SS with 5% OCV (10% on the memories), extracted wires
after detailed route and wires estimated from global routes before it. The
"before" column of R1 and R2 is the ECO stage's own timing of the routed
database, the "after" column its final extraction (``final.slack.txt``).

Partition floorplan
-------------------

The committed floorplan overflowed at global route (D5). A cut across the
placed partition (P7, ``SLOTS`` = 96) counted about 1,800 nets across every
north-south line, of which about 930 are the fill chain and the lanes that
must pass. The rest came from three places: the slot allocator spread over
the whole die (about 250 nets at x = 80 um), the fill buffer writing banks
from away (about 180 to ``wd_in``), and the bank outputs reaching a read
register away from the banks (about 150). A fourth cause showed up once
the partition was stitched: the scan stitcher ordered each band's flops by
height alone, so every chain zigzagged across the die, and the stitched
partition had 49,545 gcell edges short where the placement had none.

With the stitcher fixed, global placement now holds each part in a region
(``flow/stage_guides.tcl``): the allocator, directory, order queue and fill
register in a west region widened from 30 to 46 um, the writes and read path
of each bank pair in its channel and the south band under it, and the check
bank's share east of it. The guides are taken off after global placement.

======  ===============================  ============  ========  ==========  ==========
run     floorplan                        stage         WNS (ps)  TNS (ps)    gcell edges
                                                                             short
======  ===============================  ============  ========  ==========  ==========
D5      as committed, 128 slots          global route  failed    n/a         54,430
G2      west 30 um, channels guided      global route  -383.2    -112,924    0
G1      west 46 um, all parts guided     global route  -76.5     -3,844      0
R1      G1 with the fixes below          global route  -51.7     -2,203      0
======  ===============================  ============  ========  ==========  ==========

G2 routed, but 41% of its die asked for more than detailed routing can fill
and the detours cost 380 ps, so G1's floorplan was taken: die 161.6 x 114.5
um (was 145.6 x 114.5), utilization 46.7% by the project's count in R1 against
54%.

Top floorplan
-------------

The top's global route then failed in the band under the partitions. The
runs below found one cause each.

=====  ======================================================  ===============================
run    change                                                  global route
=====  ======================================================  ===============================
T4     band 3 um, as planned                                   594 nets across partition 0
T5     band 8 um                                               1,862 nets across partition 1
T6     gated clock sinks let go in global placement,           1,562 nets across partition 1
       partition pool pins on every fifth track
T7     top guides: lane registers under their partition,       198 nets east of partition 3
       fabric logic in the west region
T8     last partition's ties in a strip east of it (6.48 um)   1 gcell edge over capacity
=====  ======================================================  ===============================

In T5 each lane's 512 pool registers sat up to 90 um east of their pins,
pulled by their lane's clock gate, and the fabric logic had spread out of
the west region into the band. In T7 the ties of the last partition's
unused east inputs were still in the west region, 650 um from their pins.

Detailed route
--------------

======  =========  ==========================================  ==========
run     level      change                                      violations
======  =========  ==========================================  ==========
R1      esp_stage  first detailed route                        0
T9      esp_top    first detailed route                        4,445
T10     esp_top    abstract clipped to the die, top's M6       265
                   straps at the partitions' strap heights
R2      esp_top    east register file off the M5 track grid    0
======  =========  ==========================================  ==========

4,002 of T9's violations were at the partitions' pool pins: the abstract's
obstructions reached 23 nm past the partition's south edge, so the top could
only reach a pin by a via into them. The 265 of T10 were all on the east
register file's pins, whose edge lay on an M5 track. The partition's own
register files sit between tracks and route clean, and moving the top's by
24 nm did the same there. Both levels have 0 antenna violations.

Sign-off fixes
--------------

The first whole sign-off runs of the partition found five more faults, each
fixed in the flow and the layout built again:

* The SRAM clock buffers hung on the nearest leaf of any branch, often one
  behind a clock gate, and the equivalence check found the five bank clock
  pins differing. Only leaves of the SRAM's own clock now qualify.
* The static drop read 0.69% on VDD and 0.77% on VSS against 0.4%. With M5
  straps every 2.7 um VDD met the limit, and VSS still read 0.73% on the
  bottom rail, where the pool pins had stopped the straps short. With the
  pins stepping past the straps, both pass.
* One input read 5.05 fF against 5 fF and one feedthrough 4 ps late, where
  the flow's extraction met both. The ECO now keeps a 10 ps setup margin and
  a 10% margin on loads.
* The scan enable tree is a constant under every mode's case analysis, so no
  repair saw its slew, and sign-off read 22 pins at up to 335 ps against
  320. The ECO repairs loads with ``scan_en`` and ``test_mode`` free.
* The gate-level run of the new scan section of ``reset_core`` stopped on a
  design assertion while the real chains shifted. The bench now switches
  the design's assertions off during scan mode.

Final figures
-------------

The flow's own timing on its final extraction (``final.slack.txt``):

==========  ======================  ======================  ==============
level       before ECO (WNS/TNS/    final (WNS/TNS/hold)    hold buffers
            hold, ps)                                       in the ECO
==========  ======================  ======================  ==============
esp_stage   -20.8 / -294 / +2.3     -22.5 / -308 / +9.6     454
esp_top     +20.2 / 0 / -8.1        +24.2 / 0 / +5.7        532
==========  ======================  ======================  ==============

Both levels route with 0 violations and 0 antenna violations. The partition
has 39,570 cells (9.9% SLVT) and the top 30,347 (3.1%), taps and fill aside.
Every partition miss in the flow's timing is a feedthrough between two edge
pins: the feedthrough takes about 160 ps, the plan's budget, but the port
budgets count from the mean clock arrival, so the clock's own OCV is lost
from each such path. Sign-off's timing of the same layout passes all 72
slack items of the partition.

Not run here: flat timing across the hierarchy, whose figures are in the
README with the run that made them.
