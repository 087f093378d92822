P1: first synthesis of both levels
==================================

Both levels were synthesized at the slow corner from the first complete RTL,
the partition with ``SLOTS`` = 128 and the top with the partition as a black
box.

=========================  =======  =========  ===========  ============
netlist                    cells    registers  clock gates  area (um2)
=========================  =======  =========  ===========  ============
esp_stage, SLOTS = 128     36,741   7,018      5            11,592
esp_stage, SLOTS = 96      30,940   6,121      5            10,898
esp_top (partitions out)   19,175   6,071      6            3,582
=========================  =======  =========  ===========  ============

The partition is about 1.5 times the plan's 24,000 cells, and the top about
1.07 times its 18,000. Most of the partition's excess is in the per-slot state
(an 8-bit count, resident, pending, poison and owner bits for every slot) and
the order queue, which both scale with ``SLOTS``, and in the fill buffer and
output registers, which do not. The synthesis estimate missed the period by
42 ps on ``u_lookup.prefetch_valid_q`` to ``pf_out_valid[0]``, a port path
timed against the estimated tree, and placement met it (P2).

Flat at placement the design comes to about 197,000 cells with ``SLOTS`` = 128,
against the plan's 114,000 (P5), so every area figure in the plan that rests
on the estimate is superseded by these counts.
