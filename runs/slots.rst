P6: choice of SLOTS
===================

``SLOTS`` moves the partition's size most, and the plan accepts 96 to 128 after
the first counts, taking the value whose placed partition comes nearest
24,000 cells.

==========  ================  ================  ========  ==============
SLOTS       synthesis cells   placement cells   WNS (ps)  run
==========  ================  ================  ========  ==============
128         36,741            41,824            -23.5     P1, P5
96          29,746            35,594            -16.8     P6
==========  ================  ================  ========  ==============

The count falls by about 195 cells a slot, so no value in the accepted range
reaches 24,000, and 96 comes nearest. The design now uses ``SLOTS`` = 96. The
rest of the excess over the plan is listed as open in the README.

P7 is the first placement of both levels with ``SLOTS`` = 96 in the RTL,
together with the reset fixes and the full-rank hash: the partition places
at -16.0 ps (TNS -234 ps) with 37,006 cells and 53.3% utilization, and the
top at +72.1 ps with 28,913 cells and 52.6% utilization over the die.
