Runs
====

The table holds every layout run that decided something, in the order it was
made. Figures are at SS (0.63 V, 100 C) with 5% OCV (10% on the memories,
whose Liberty is typical only, so they are estimates), 35 ps setup and 8 ps
hold uncertainty. The P rows have ideal clocks and wires estimated from
placement, and their overflow is the global placer's final density overflow.
Hold with ideal clocks says little and is given for completeness. No DRC count
exists before routing. Cells exclude taps, fill and macros.

=====  =========  ==========  ========  =========  =========  ========  =====  ===========  ======  ===================
run    level      stage       WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC    area (um2)   cells   record
=====  =========  ==========  ========  =========  =========  ========  =====  ===========  ======  ===================
P1     esp_stage  synthesis   -42 est.  n/a        n/a        n/a       n/a    11,592       36,741  `first_synthesis`_
P1     esp_top    synthesis   n/a       n/a        n/a        n/a       n/a    3,582        19,175  `first_synthesis`_
P2     esp_stage  placement   +10.9     0          n/a        0.098     n/a    5,948 cells  44,721  `stage_placement`_
P3     esp_top    placement   failed    n/a        n/a        n/a       n/a    n/a          n/a     `top_placement`_
P4     esp_top    placement   0         0          n/a        0.099     n/a    n/a          n/a     `top_placement`_
P5     esp_stage  placement   -23.5     -520       +47.5      0.098     n/a    5,948 cells  41,824  `stage_placement`_
P5     esp_top    placement   +51.8     0          +27.8      0.099     n/a    n/a          29,872  `stage_placement`_
P6     esp_stage  placement   -16.8     -387       +17.2      0.100     n/a    11,935       35,594  `slots`_
P7     esp_stage  placement   -16.0     -234       +16.4      0.099     n/a    5,218 cells  37,006  `slots`_
P7     esp_top    placement   +72.1     0          +26.1      0.099     n/a    n/a          28,913  `slots`_
D4     esp_stage  clock tree  -17.1     -98        +7.1       n/a       n/a    13,117       n/a     `partition_route`_
D5     esp_stage  global rt.  failed    n/a        n/a        68,312    n/a    n/a          n/a     `partition_route`_
D8     esp_stage  global rt.  -261.9    -172,582   -7.7       0         n/a    13,051       n/a     `partition_route`_
T3     esp_top    clock tree  -228.1    -444       +4.9       n/a       n/a    78,360       n/a     `partition_route`_
G2     esp_stage  global rt.  -383.2    -112,924   n/a        0         n/a    n/a          n/a     `first_route`_
G1     esp_stage  global rt.  -76.5     -3,844     -9.6       0         n/a    n/a          n/a     `first_route`_
R1     esp_stage  final       -22.5     -308       +9.6       0         0      12,311       39,570  `first_route`_
T8     esp_top    global rt.  -115.6    -275       -6.9       1         n/a    n/a          n/a     `first_route`_
R2     esp_top    final       +24.2     0          +5.7       1         0      79,121       30,347  `first_route`_
F1     esp_stage  global rt.  -138.8    -19,674    n/a        0         n/a    n/a          n/a     `closure`_
F4     esp_stage  global rt.  -49.8     -5,303     -34.0      0         0      12,489       n/a     `closure`_
F5     esp_stage  final       +3.4      0          +10.8      0         0      12,234       38,667  `closure`_
J      esp_top    final       +30.0     0          +2.7       0         0      n/a          n/a     `closure`_
K      esp_top    final       +14.9     0          +7.0       0         0      72,330       29,580  `closure`_
F6     esp_stage  final       +7.9      0          +10.9      0         0      12,278       39,439  `closure`_
K2     esp_top    final       +18.2     0          +7.6       0         0      72,280       29,000  `closure`_
K3a    esp_top    final       +11.8     0          +7.2       n/a       n/a    n/a          n/a     `closure`_
K3     esp_top    final       +24.8     0          +6.6       0         0      72,263       28,892  `closure`_
E1     esp_top    ECO         +16.8     0          +6.5       0         0      72,303       29,141  `eco`_
E2     esp_top    ECO         +16.0     0          +6.9       0         0      72,305       29,166  `eco`_
F7     esp_stage  final       +1.8      0          +10.7      0         0      12,243       38,846  `mends`_
K4     esp_top    final       +8.3      0          +7.3       0         0      72,150       29,455  `mends`_
=====  =========  ==========  ========  =========  =========  ========  =====  ===========  ======  ===================

D8 is a trial floorplan (taller partition) that was not kept. Overflow in the
D rows is the global router's, in tracks over capacity. In the G, T, R, F, J
and K rows it is the count of gcell edges short of free tracks at global
route. The final rows give the ECO database's timing on its final extraction,
and their area is the router's design area with macros.

E1 and E2 are K3 after the functional ECO of Change 1, and E2 is the changed
top of release 1.1. Their overflow is that of the incremental global route,
where two gcell edges went over their adjusted capacity with free tracks
left.

F rows are the redrawn partition (F1 and F4 as attempts, F5 from the
synthesis that keeps the RTL reader's register names), J the top's last
attempt on the first pass's partitions, K the top on F5, and F6 and K2 the
same with the memories clear of the partition's M5 strap pairs. K3a and K3 are
K2 with the power grid fed under the bumps (K3a's second M8 and M9 strap of
each pair left out by the grid generator). K3a's overflow, DRC, area and
cells were not kept. F4's DRC and
area are those of its routed and repaired database. P2 counts taps among its
instances, and later rows do not. P6 is the first partition with ``SLOTS`` =
96, the value the design now uses.

F7 and K4 are the partition and the top laid out from RTL after the two
mends that followed release 1.1, the top from its own sources with Change 1
in them. Their overflow is that of the G to K rows: 3,637 gcell edges of F7
and 20 of K4 went over their adjusted capacity, all with free tracks.

The pattern generation runs after release 1.1 (A1 to A6, B1 to B3 and C1 to C3) change no
layout and are tabled in `patterns`_.

.. _first_synthesis: first_synthesis.rst
.. _stage_placement: stage_placement.rst
.. _top_placement: top_placement.rst
.. _slots: slots.rst
.. _partition_route: partition_route.rst
.. _first_route: first_route.rst
.. _closure: closure.rst
.. _eco: eco.rst
.. _patterns: patterns.rst
.. _mends: mends.rst
