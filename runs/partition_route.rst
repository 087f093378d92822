D1 to D8 and T1 to T3: scan, clock trees and the first global route
===================================================================

These runs were made in a separate build folder from the placed levels of P5,
with ``SLOTS`` = 128, to bring up the stages after placement.

Scan (D2, T2). The partition's 7,274 flops were stitched into eight chains of
909 or 910 with 29 lockup latches (``DLLx1``), one wherever a chain changes
clock branch, and the top's 6,216 flops into eight segments of 777 with 26
latches. The chain tracer and the balance check pass (largest deviation
0.03%), and the scan shift simulation of the D4 netlist shifts every chain and
return lane. Each check failed on its bad input (``tests/cases``).

Clock tree (D3, D4). Hanging the SRAM clock pins on the leaf buffers with the
flops (D3) spread the flops' arrivals from 189 to 265 ps, 244 ps of skew, and
took 1,375 hold buffers. Giving each SRAM clock pin its own buffer fed two
levels above the flops (D4) brought the SRAMs in 30 to 40 ps early (159 to
180 ps against 189 to 208 ps), 49.4 ps of skew, 224 ps of insertion and 191
hold buffers, which is the plan's early SRAM branch. The insertion and skew
check passes at SS, FF and TT on D4.

Global route (D5) failed::

    68,312 tracks over capacity on 54,430 edges, 75% of the die over 100%

About 5,772 nets must cross the row of bank macros between the corridor and
the south band, where about 3,786 tracks are free: the read path runs from
the banks' pins to the SEC-DED slices and on to the output register along the
south edge, and the lanes and fill slices come down from the corridor. No
router setting closes a deficit of that size. A taller partition (D6 to D8,
a 50 um corridor and a 20 um south band) routes globally with no overflow,
but its utilization falls to 39.0% against 54%, timing repair at global route
brought 1,183 overflowing edges back (D7), and without repair the slot
allocator's count-to-zero and first-free path misses by 262 ps with 573 slew
misses (D8). The committed floorplan was kept, and the partition's floorplan must
be redesigned around the read path before routing, which is the next work.

Top (T3). On the D4 partition views the top's tree gives a flat insertion of
539.2 ps and skew of 89.5 ps at SS, inside 595 ps and 100 ps (estimated wires,
SS only). Its worst paths, -228 ps, end at each partition's ``scan_in[k]``
from the top segment's closing lockup latch, which launches on the falling
edge. ``scan_en`` is 0 in the at-speed modes, so these paths carry no data
there, and the constraints need an exception with its reason.
