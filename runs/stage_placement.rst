P2 and P5: partition placement and its feedthrough budget
=========================================================

The first placement of ``esp_stage`` (P2) used our own first feedthrough
budget of 200 ps a partition. It met timing with 10.9 ps to spare on the
feedthrough lanes, and the worst register path was the order-queue count
(``u_slots.count_q[60][2]`` to ``u_order.count_q[7]``, 34 levels, +87 ps).

The plan then fixed the partition's port budgets from the top floorplan
(160 ps a feedthrough, 20 ps a channel, 250 ps from the top's register to
partition 0, 351 ps between a pin and the partition's own register). With
those budgets (P5) the westward status and prefetch lanes miss::

    stat_in_drop_fill[13] -> stat_out_drop_fill[21]   7 levels   -23.5 ps
    pf_in_row lanes                                               -17 to -18 ps

The feedthrough takes 183 ps because the partition came out 156 um wide, not
the 137 um the plan assumed: the macro row sets the width, and the bank
channels are wider than planned. The miss is inside the -59 ps allowed at
placement. Either the budget moves to about 185 ps (top launch 220 ps, own
reach 306 ps) or the partition narrows. Both change the plan and are left to
the clock-tree stage, where the real launch times are known.

At the top (P5) the worst path is ``pool3_data_ready`` to
``u_stage3/pool_data_ready`` (+51.8 ps). The top forms the partition's
``pool_data_ready`` from the port through one gate, so the partition pin sees
the port's 470 ps budget plus the south band, about 769 ps, where the plan's
first table gave 300 ps. The path still meets because the partition uses the
signal only to move its output register. The plan's budget for this pin was
corrected to match.

===========  ========  ========  ======
run          WNS (ps)  TNS (ps)  cells
===========  ========  ========  ======
P2           +10.9     0         41,190
P5           -23.5     -520      41,824
===========  ========  ========  ======
