Closure: both levels at their outline goals
===========================================

The first full pass (runs R1 and R2, recorded in "G1 to R2: the first routed
partition and top") left the partition at 161.6 x 114.5 um and the die at
702.0 x 123.7 um, 46.7% and 43.7% by the project's utilization count against
54% and 52%. The limits now hold each
level to the outline that those targets give for the routed cells of R1 and
R2: 16,940 um2 for the partition and 78,650 um2 for the die. These runs
redrew both floorplans and closed the other misses of the first whole
sign-off. Figures are at SS with 5% OCV (10% on the memories). Global-route
figures use the router's wire estimates, and the rest extracted wires.

Utilization check
-----------------

The check used to pass anything from ten points under the target to one
over. It now holds a finished level within one point either side, and a
placed level from three under (the tree and the hold buffers are still to
come there). On the first full pass's layouts it fails as it must::

    MISS  utilization 46.7% against 54% (cells 5429 um2 over 11614 um2 free)
    MISS  utilization 44.6% over the die against 52%; the top's own density 36.4%

The top's flat figure now counts each partition's cells from its routed
layout (``esp_stage_final.area``, written with the final views), no longer
from the placed one.

Partition floorplan
-------------------

The partition's width was set by the macro row and a 46 um west region that
holds about 65% of its logic over the two directory ways, with the check
bank in a column of its own at the east end behind an 8.64 um channel. At
the same height (a 10 um south band, 84 um of banks and the 20 um corridor)
the goal leaves 147.7 um of width, so about 14 um had to go.

F1 stacked the check bank over the two ways in one 16.72 um column west of
bank 0, as suggested by the cut counts of the first pass, with a 32 um logic
column west of it. The column cut every low-layer path from the west logic to
the east: M2 to M4 are blocked over it from 10 to 94 um, so the fill bus, the
lanes and the directory's own wires all crowded into the corridor above it,
and global route read 6,129 gcell edges over their adjusted capacity. A
second hot spot sat at the east edge, where bank 3's back stood 3.24 um from
the east pins on M4.

F2 put the directory in a row along the bottom of the west region instead:
the ways as a facing pair with their 6.48 um channel, then the check bank
back to back with the east way, its pins facing a pocket of logic beside
bank 0. The lane pins on the west edge start at about 50 um, so the row
(10 to 52 um) blocks none of them, and the logic above it is one piece. The
east margin went to 5.4 um. F2 still guided west logic into the corridor
over bank 0, which was where the overflow stayed, and F3 left that out. F4 then
let global placement spread cells by the router's demand, with the lower
layers' shares held back as global route holds them.

=====  ===========================================  ============  ==========  =============
run    floorplan                                    edges over    WNS at      detailed
                                                    adjusted      global      route
                                                    capacity      route (ps)
=====  ===========================================  ============  ==========  =============
R1     first pass, 161.6 um wide                    453           -51.7       0 violations
F1     directory column west of bank 0, 147.7 um    6,129         -138.8      not run
F2     directory row, west region in the corridor   4,207         -123.7      not run
F3     F2 without the corridor over bank 0          3,111         -38.0       not run
F4     F3, placement by routing demand              2,440         -49.8       0 violations
=====  ===========================================  ============  ==========  =============

All four had free tracks on every gcell edge (the overflow is against the
capacity left after the per-layer shares), and F4 routed with 0 violations
and 0 antenna faults in 49 s. Sign-off's layout checks on F4 passed 19 of 19
groups, drc, lvs, equiv, gatesim, crossings, power and the die-area goal
(16,914 um2) among them, and slack, electrical and ir passed as well (setup
+5.4 ps, hold +8.0 ps, both rails inside 0.4%).

.. image:: pictures/stage_f1_placed.png

F1, placed: the check bank over the two ways in a column west of bank 0.

.. image:: pictures/stage_f4_placed.png

F4, placed: the directory row at the bottom of the west region.

The cost of the smaller die is in repair: F4 needed 5,607 um2 of cells by the
project's count (R1 5,429), 55.9% of the free area. Most of the difference is
timing and slew repair on the longer nets of the tighter west region
(``rebuffer`` +53 um2, ``remap`` +103 um2, ``load_slew`` +55 um2) and hold
buffers (+44 um2).

Port budgets in the flow and at sign-off
----------------------------------------

The partition's own timing read every feedthrough up to 22.5 ps late in R1
while sign-off passed them. Both read the same SDC, whose budgets count from
the clock arrival at one reference register. Sign-off's timer takes that
register's late arrival for both the launch of an input budget and the
capture of an output budget, so the clock's OCV cancels on a feedthrough;
the router's timer captures an output budget on the register's early
arrival, which on F4 is 28.8 ps less. The SDC now keeps each output budget
by port, and the flow moves them by that gap at the slow corner once the
wires are known (``align_output_budgets`` in ``flow/setup.tcl``), in the
clock-tree, global-route, ECO and final stages.

On F4 this took the flow's figure from -21.5 ps to -15.7 ps, against
sign-off's +5.4 ps on the same layout. The rest is the timers' cell delays:
on the same path one AO221 arc reads 52.9 ps in the router's timer and 48.8
ps in sign-off's, about 8% more, so the flow still reads port-to-port paths
about 20 ps worse than sign-off and repairs toward a stricter figure. That
part is left as it is, since it errs on the safe side.

Top floorplan
-------------

The band under the partitions was 8 um because each lane's 531 pool
registers are 1.35 um wide under pins about 0.24 um apart: global placement
stacked them eight rows deep, with rows for their inverters and the port
buffers and the 1.08 um halo. A script now places each lane's registers in
columns of six directly under their pins, in pin order, and holds them
through global placement; the request and retire registers go by pin too,
and the logic in front of each partition's pool inputs joins its lane.

The strip east of the last partition holds the ties of its unused east
inputs. Those inputs can only be reached from the east, because the top's
wiring over a partition is M7 alone and runs north to south. With the ties in
the band and a 1.3 um margin, 198 nets had to enter the margin from the
south over 89 tracks and global route failed (D below), so the ties keep a
column of their own, each beside its pin. The strip is the 1.08 um halo and
a 2.376 um piece of row, 3.456 um in all.

The north M5 pins above the west region, and the top's pool ports, now step
past the grid's M5 straps, as the partition's pool pins do, so that every
strap reaches its rail.

=====  ======================================  ============  ===============  =============
run    change                                  band / east   edges over       WNS at global
                                               (um)          adjusted cap.    route (ps)
=====  ======================================  ============  ===============  =============
R2     first pass                              8.1 / 6.48    1 over raw       +0.8
A      band only, placer decides               3.51 / 6.48   980              -767
B      registers in columns under their pins   3.51 / 6.48   14               -19.4
C      12 rows, north pins past the straps     3.24 / 6.48   901              -115.0
D      ties in the band, 1.296 um margin       3.51 / 1.296  failed           n/a
E      ties in the east strip, routed          3.51 / 3.456  5                -5.6
F      control registers placed by pin         same          22               -22.5
G      logic before pool inputs to its lane    same          22               -1.7
H      south ports clear of the M5 straps      same          18               -39.4
J      H on the present constraints            same          18               +1.4
=====  ======================================  ============  ===============  =============

A to H missed a scan path that the new chain order briefly left timed at
speed (below), so their WNS leaves out paths into SI pins; J counts every
path. J was built on the first pass's partitions: die 699.4 x 119.1 um
(83,280 um2), 0 router and antenna violations, WNS +30.0 ps and hold +2.7 ps
after the ECO, and sign-off's ir check read VDD 0.96% and VSS 1.15% against
2.0% (VSS was 2.98%, and E showed a second spot, 3.34% under partition 3,
where the pool ports had stopped the straps short of the bottom rail).

.. image:: pictures/top_j_band_placed.png

J, the band under partition 0: lane registers in columns of six under
their pins.

Scan order at the top
---------------------

Each top chain now runs from ``scan_in[k]`` through chain k of partitions 0
to 3, back along the return lanes, and through the top's own segment k to
``scan_out[k]``. Stitching rewires only the top's flops and ``scan_out``, so
sign-off's equiv check follows it: on a top stitched so it passed every
item, 4,372 of 4,372 macro inputs (8 failed before). The return path from the
last partition into the top's segment is more than a period, so the at-speed
modes take a setup false path through ``u_stage0/scan_ret_out[*]``, proved by
``make scan-return-proof`` (each return lane reaches only SI pins whose SE is
``scan_en``) and seen to fail on the pool data. The chain files carry each
element's inversion parity, which the shift simulation checks cell by cell.

Register names for the rtl check
--------------------------------

Sign-off's rtl check of the partition paired 946 RTL registers with nothing.
Its RTL reader keeps an unpacked array that is not a memory as one vector,
element 0 in the top bits (``owner_set_q[0][0]`` is ``owner_set[665]``),
where synthesis named the bits by element. The registers fed by them then
compared against free inputs, which made 2,170 next states and 18 macro
inputs read as differing. Synthesis now reads arrays bit by bit and keeps
every register under the reader's name, from a list that a Yosys read of the
RTL writes. On the synthesized partition the check then passed 7 of 7 (the
top 6 of 6), and the project's own proof of the RTL passes with the
reference named the same way.

Runs F5 and K
-------------

F5 is F4's floorplan on the synthesis that keeps the RTL reader's register
names, and K the top on F5, both built from an empty build folder. The new
netlist is 0.5% smaller and repaired with far less effort: global route read
-45.3 ps (TNS -391 ps, against F4's -5,303), and the partition came out at
146.88 x 114.48 um (16,815 um2), since its width follows the synthesized cell
area at the target.

==================================  ==========================  ==========================
figure                              F5 (esp_stage)              K (esp_top)
==================================  ==========================  ==========================
die                                 146.88 x 114.48 um,         648.432 x 119.070 um,
                                    16,815 um2 (goal 16,940)    77,209 um2 (goal 78,650)
utilization, own check              53.9% (54 +- 1)             52.8% flat (52 +- 1), own
                                                                density 48.0%
gcell edges over adjusted capacity  3,399, all with free        42, all with free tracks
at global route                     tracks
router and antenna violations       0 and 0                     0 and 0
flow timing, final (WNS / hold)     +3.4 / +10.8 ps             +14.9 / +7.0 ps
cells (fill, decap, taps aside)     38,667                      29,580
SLVT share                          7.6%                        4.0%, 7.0% flat
==================================  ==========================  ==========================

The clock now reaches every sink of the die within 81.7 ps at SS (insertion
444.7 ps at partition 3), 59.6 ps at FF and 67.1 ps at TT, against 93.1 ps at
SS in R2, so 18 ps of the 100 ps limit are left (``make clock-insertion-top``).
Flat timing across the hierarchy ran all eight mode and corner runs to an end:
setup +16.7 ps and hold +27.2 ps at SS in func, capture and bist, and at FF
hold +7.0 ps, above the 5 ps that the partition's own hold margin allows for.

Strap clearance, runs F6 and K2
-------------------------------

The top's whole sign-off on K failed drc alone, on 50 markers of M4.S.2 (37
nm against 40 nm), all inside the partition copies at the MY pin edges of
bank 2 and the check bank. The partition's GDS there shows an M5 supply strap
pair of the partition's grid just inside the pin edge, and its VIA45 onto the
bank's M4 supply pin (at x = 113.868 um, its pad reaching 113.891 um) 37 nm
from a signal pin and its wire (from 113.928 um). The partition's own run had
passed drc on 36 of its 180 windows, none of them there. The floorplan now
moves each memory, by under 0.5 um, until its pin edges sit between M5 tracks
and 0.15 um clear of every strap pair, and a new own check
(``make strap-clearance``) reads each final DEF for supply vias inside that
clearance: 161 at bank 2 and 185 at the check bank of F5, none on F6 and K2,
and it fails on a 3 um clearance.

==================================  ==========================  ==========================
figure                              F6 (esp_stage)              K2 (esp_top)
==================================  ==========================  ==========================
die                                 146.88 x 114.48 um,         651.456 x 119.070 um,
                                    16,815 um2                  77,569 um2 (west region
                                                                51.408 um)
utilization, own check              54.3%                       52.6% flat, own density
                                                                45.7%
global route, WNS and gcell edges   -19.6 ps, 3,409 over        +9.6 ps, 27 over adjusted
over adjusted capacity              adjusted capacity           capacity
router and antenna violations       0 and 0                     0 and 0
flow timing, final (WNS / hold)     +7.9 / +10.9 ps             +18.2 / +7.6 ps
cells (fill, decap, taps aside)     39,439                      29,000
SLVT share                          7.5%                        2.8%, 6.8% flat
clock insertion and skew, flat      n/a                         440.6 / 88.4 ps SS,
                                                                291.5 / 55.5 FF,
                                                                340.7 / 64.8 TT
==================================  ==========================  ==========================

Every edge of the gcell overflow had free tracks. The wider west region of K2
follows from the partition's routed cell area (5,396 um2 against F5's 5,352),
which the top's floorplan now reads. The skew across the die rose from 81.7 ps
(K) to 88.4 ps at SS, which leaves 11.6 ps of the 100 ps limit. Flat timing
ran all eight mode and corner runs to an end on F6 and K2: setup +19.1 ps and
hold +25.6 ps at SS in func, capture and bist, +321.2 ps of setup in shift,
and at FF hold +7.6 ps.

Top power grid under the bumps, run K3
--------------------------------------

Sign-off fed K2 over the whole length of its 65 M9 straps of each net, so
the drop along the straps between the bumps was in no figure. With the feed
moved to points on the M9 straps under each 20 um bump, as the plan asks
(``make bump-sources``, ``signoff/esp_top.bumps.toml``), sign-off's ir check,
run alone, read K2 at 2.18% on VDD and 5.80% on VSS, against the top's 2.0%. In K2's drop
map the worst nodes lay along the partitions' centre columns (x = 124.85 +
149.904k um), where sign-off feeds a hardened partition's current in, and at
the centres of the scanner's register files. K2 had one M7 strap of each net
every 10 um, its VSS strap 4.85 um from the partitions' centre columns, and
M8 and M9 straps of 1.2 um.

K3a and K3 change the top's grid script only, and keep K2's floorplan,
placement settings and partition (F6).

* M7, M8 and M9 each carry two straps of each net in every 10 um, 2.5 um
  apart, so a strap of each net lies within 2.5 um of any column.
* M5 and M6 straps every 2.7 um over the two register files join their M4
  supply pins to the M7 mesh.
* The bumps moved 10 um, to VDD at (35 + 50i, 35 + 50j) um and VSS at
  (10 + 50i, 10 + 50j) um. The VSS array's first row and column then stand
  10 um inside the south and west edges, near the band and the register
  files, rather than on the edges, where no VSS strap runs. Of the
  registrations compared with OpenROAD's static drop analysis on copies of
  the layout (scripts not kept), this one gave the lowest drop on both
  rails.

K3a asked for M8 and M9 straps of 1.48 um. The grid generator left out the
second strap of each pair on M8 and M9 without a message, at 1.48 um (1.02 um
gaps) and at 1.2 um (1.3 um gaps), both of which the deck's 1 um rule for
wide metal allows. At 0.5 and 0.9 um both straps were drawn. K3 therefore has
straps of 0.96 um. Sign-off's ir check ran alone (``--only ir``), fed under
the bumps. Run that way it took the block at 23.9 mW in all on K3,
against 267.2 mW in the whole run, whose power check reads the bench's
activity, so these figures compare the grids with one another only:

=====  ===================================  ================  ================  =============
run    M8 and M9 straps, each net           VDD               VSS               flow WNS /
                                                                                hold (ps)
=====  ===================================  ================  ================  =============
K2     one of 1.2 um every 10 um            2.18%             5.80%             +18.2 / +7.6
K3a    one of 1.48 um every 10 um (second   1.91%, 13.4 mV    0.83%, 5.8 mV     +11.8 / +7.2
       left out)                            at the register
                                            file u_rows_a
K3     two of 0.96 um every 10 um           1.75%, 12.3 mV    0.83%, 5.8 mV     +24.8 / +6.6
                                            at a clock
                                            buffer west of
                                            u_rows_a
=====  ===================================  ================  ================  =============

K3's worst VDD node is in the 4.3 um strip of cells between the die's west
edge and the register file u_rows_a (x = 2.9 um, y = 24.6 um), the farthest
point from the VDD bumps, whose first column stands at x = 35 um. The whole
sign-off of K3, at 267.2 mW, read 1.78% on VDD (12.4 mV at the same clock
buffer) and 1.17% on VSS (8.21 mV inside u_stage3). Those are the figures
that the README and the integration notes give.

==================================  ==================================
figure                              K3 (esp_top, on F6)
==================================  ==================================
die                                 651.456 x 119.070 um, 77,569 um2
utilization, own check              52.6% flat, own density 45.6%
global route, WNS and gcell edges   +2.7 ps, 17 over adjusted capacity
over adjusted capacity              (all with free tracks)
router and antenna violations       0 and 0
flow timing, final (WNS / hold)     +24.8 / +6.6 ps
cells (fill, decap, taps aside)     28,892
SLVT share                          2.7%, 6.7% flat
clock insertion and skew, flat      435.2 / 90.7 ps SS, 290.3 / 58.3
                                    FF, 338.7 / 67.9 TT
flat timing, own check              setup +27.3 ps and hold +25.9 ps
                                    at SS in func, capture and bist,
                                    +323.3 ps of setup in shift; hold
                                    +6.9 ps at FF
==================================  ==================================

The skew across the die rose from 88.4 ps (K2) to 90.7 ps at SS, which
leaves 9.3 ps of the 100 ps limit.
