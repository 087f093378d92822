Whole sign-off of F6 and K3
===========================

Run F6 is the partition of the earlier whole sign-off below, rebuilt from an
empty build folder to the same DEF, and K3 is the top of K2 with its power
grid fed under the bumps ("Closure: both levels at their outline goals", Top
power grid under the bumps). Both were built by the committed flow at commit
``7c69157``, whose views script and floorplans commit ``40d8027`` then folded
together with no change to the DEF, Liberty, LEF or SPEF of either level. The
sign-off command ran whole on the partition and then on the top, both with
``--record``, and the project's own checks (``make signoff``'s list, four at a
time) ran on the same databases.

Partition, F6
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  size         2 of 2 items passed, 100 s
    PASS  structure    7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  lvs          7 of 7 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 489 s
    PASS  electrical   25 of 25 items passed, 491 s
    PASS  slack        72 of 72 items passed, 497 s
    PASS  corners      17 of 17 items passed, 498 s
    PASS  crossings    6 of 6 items passed, 591 s
    PASS  equiv        6 of 6 items passed, 728 s
    PASS  macros       15 of 15 items passed, 882 s
    PASS  bench        13 of 13 items passed, 1011 s
    PASS  coverage     3 of 3 items passed, 1322 s
    PASS  rtl          7 of 7 items passed, 1534 s
    PASS  gatesim      20 of 20 items passed, 1574 s
    PASS  drc          3 of 3 items passed, 1585 s
    PASS  routing      6 of 6 items passed, 1739 s
    PASS  mutants      2 of 2 items passed, 1800 s
    PASS  power        3 of 3 items passed, 1821 s
    PASS  ir           2 of 2 items passed, 1925 s
    PASS  exceptions   3 of 3 items passed, 3462 s
    PASS  clocks       20 of 20 items passed, 3464 s
    PASS  constrained  33 of 33 items passed, 3465 s
    PASS  sdc          38 of 38 items passed, 3476 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esp_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

    figures: synth_cells=30375 die_area_um2=16814.8 cell_area_um2=5293.68 power_mw=60.8384 setup_slack_ns=0.005666 hold_slack_ns=0.010301

Top, K3
-------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 69 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  structure    7 of 7 items passed, 136 s
    PASS  design       14 of 14 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 765 s
    PASS  electrical   25 of 25 items passed, 773 s
    PASS  corners      17 of 17 items passed, 785 s
    PASS  slack        84 of 84 items passed, 790 s
    PASS  equiv        6 of 6 items passed, 1378 s
    PASS  bench        14 of 14 items passed, 1488 s
    PASS  macros       11 of 11 items passed, 1494 s
    PASS  coverage     3 of 3 items passed, 1513 s
    PASS  crossings    12 of 12 items passed, 1561 s
    PASS  gatesim      20 of 20 items passed, 1592 s
    PASS  routing      6 of 6 items passed, 1644 s
    PASS  rtl          6 of 6 items passed, 1699 s
    PASS  power        4 of 4 items passed, 2048 s
    PASS  lvs          7 of 7 items passed, 2435 s
    PASS  ir           2 of 2 items passed, 2770 s
    PASS  exceptions   3 of 3 items passed, 2894 s
    PASS  clocks       32 of 32 items passed, 2897 s
    PASS  constrained  33 of 33 items passed, 2900 s
    PASS  sdc          39 of 39 items passed, 2923 s
    PASS  mutants      2 of 2 items passed, 2942 s
    PASS  drc          3 of 3 items passed, 4164 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

    figures: synth_cells=19494 die_area_um2=77568.9 cell_area_um2=4362.23 power_mw=267.233 setup_slack_ns=0.022061 hold_slack_ns=0.005787

The static drop and the mutants, from each run's report::

    esp_stage  VDD       0.34071 % (at most 0.4), 2.38 mV at u_lookup.g_way[1].u_way.u_macro (20.1, 27.216)
    esp_stage  VSS       0.35 % (at most 0.4), 2.45 mV at u_lookup.g_way[1].u_way.u_macro (20.1, 26.832)
    esp_stage  all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    esp_stage  control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    esp_top    VDD       1.7767 % (at most 2), 12.4 mV at clkbuf_10_7__f_clk (2.862, 24.57)
    esp_top    VSS       1.1721 % (at most 2), 8.21 mV at u_stage3 (587.083, 65.578)
    esp_top    all       96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    esp_top    control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The partition is fed over its M6 supply pins and the top at the points of
``signoff/esp_top.bumps.toml``, on its M9 straps under each bump.

The project's own checks ran on the same databases::

    esp_stage  PASS  utilization 54.3% against 54% (cells 5396 um2 over 9933 um2 free)
    esp_stage  PASS  chains of 790 789 789 789 789 789 789 789 flops, each within 5% of their mean
    esp_top    PASS  utilization 52.6% over the die against 52%; the top's own density 45.6%
    esp_top    PASS  channels of 3.024 3.024 3.024 um between partitions, 2 to 4 um wanted
    esp_top    PASS  chains of 777 778 777 778 778 777 778 778 flops, each within 5% of their mean
    esp_stage  corner SS: insertion 209.7 ps at u_banks.g_data[0].u_bank.u_collar.addr_q[1]$_SDFFE_PP0P_/CLK (limit 595), skew 53.9 ps (limit 100)
    esp_top    corner SS: insertion 435.2 ps at u_stage1 (latest inside) (limit 595), skew 90.7 ps (limit 100)
    esp_top    corner FF: insertion 290.3 ps at u_stage3 (latest inside) (limit 595), skew 58.3 ps (limit 100)
    esp_top    corner TT: insertion 338.7 ps at u_stage3 (latest inside) (limit 595), skew 67.9 ps (limit 100)
    PASS  SLVT share 7.5% of esp_stage within 32%
    PASS  SLVT share 6.7% of esp_top flat within 32%
    flat func     SS           27.3         0.0      0       25.9         0.0      0   100.00%  PASS
    flat func     FF          268.9         0.0      0        6.9         0.0      0   100.00%  PASS
    flat shift    SS          323.3         0.0      0       25.9         0.0      0   100.00%  PASS
    flat shift    FF          687.1         0.0      0        7.5         0.0      0   100.00%  PASS
    flat capture  SS           27.3         0.0      0       25.9         0.0      0   100.00%  PASS
    flat capture  FF          268.9         0.0      0        6.9         0.0      0   100.00%  PASS
    flat bist     SS           27.3         0.0      0       25.9         0.0      0   100.00%  PASS
    flat bist     FF          268.9         0.0      0        6.9         0.0      0   100.00%  PASS
    PASS: 34 control outputs known in each of 600 cycles after reset
    PASS: BIST done with every one of 30 macros passing in 3750 cycles
    PASS: every chain shifts its stream through
    scan input proof: 8 inputs, 0 misses
    scan input proof: 8 inputs, 0 misses
    PASS  every supply via clear of the memories' pin edges
    PASS  every supply via clear of the memories' pin edges

In the same run the bad inputs failed as they must: an unbalanced chain
table, a 10 ps skew limit, ``stage_id`` in the scan input proof, the pool
data in the return-lane proof, a 3 um strap clearance, the partition's DEF in
the bump writer, a 1% SLVT bar and a missing DEF, a tight clock and a missing
SPEF in flat timing, a run without reset, a stuck bit in every macro
(``macros_failed 30``), a flipped parity and a longer chain in the scan shift,
the hand-off SDC writer without the reference pin of ``tck``, and the top's
hand-off SDC check on a constraint file with open ports.


Whole sign-off of F6 and K2
===========================

Runs F6 and K2 are F5 and K with the memories moved clear of the partition's
M5 strap pairs ("Closure: both levels at their outline goals", Strap
clearance), built from an empty build folder at commit ``0cb73b4``. The sign-off command ran whole on the partition and then on
the top, both with ``--record`` (the top from a clean clone of the same
commit), and the project's own checks ran on the same databases.

Partition, F6
-------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  size         2 of 2 items passed, 89 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 367 s
    PASS  parasitics   3 of 3 items passed, 386 s
    PASS  electrical   25 of 25 items passed, 390 s
    PASS  corners      17 of 17 items passed, 394 s
    PASS  slack        72 of 72 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 416 s
    PASS  crossings    6 of 6 items passed, 721 s
    PASS  bench        13 of 13 items passed, 1048 s
    PASS  coverage     3 of 3 items passed, 1270 s
    PASS  macros       15 of 15 items passed, 1276 s
    PASS  gatesim      20 of 20 items passed, 1318 s
    PASS  drc          3 of 3 items passed, 1347 s
    PASS  rtl          7 of 7 items passed, 1486 s
    PASS  routing      6 of 6 items passed, 1500 s
    PASS  power        3 of 3 items passed, 1511 s
    PASS  mutants      2 of 2 items passed, 1593 s
    PASS  ir           2 of 2 items passed, 1621 s
    PASS  exceptions   3 of 3 items passed, 3072 s
    PASS  clocks       20 of 20 items passed, 3073 s
    PASS  constrained  33 of 33 items passed, 3074 s
    PASS  sdc          38 of 38 items passed, 3081 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esp_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

    figures: synth_cells=30375 die_area_um2=16815 cell_area_um2=5293.7 power_mw=60.838 setup_slack_ns=0.005666 hold_slack_ns=0.010301

Top, K2
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  parasitics   3 of 3 items passed, 346 s
    PASS  electrical   25 of 25 items passed, 356 s
    PASS  slack        84 of 84 items passed, 370 s
    PASS  corners      17 of 17 items passed, 372 s
    PASS  crossings    12 of 12 items passed, 432 s
    PASS  routing      6 of 6 items passed, 485 s
    PASS  bench        14 of 14 items passed, 692 s
    PASS  macros       11 of 11 items passed, 777 s
    PASS  gatesim      20 of 20 items passed, 801 s
    PASS  coverage     3 of 3 items passed, 816 s
    PASS  rtl          6 of 6 items passed, 831 s
    PASS  power        4 of 4 items passed, 1021 s
    PASS  lvs          7 of 7 items passed, 1300 s
    PASS  mutants      2 of 2 items passed, 1317 s
    PASS  ir           2 of 2 items passed, 1319 s
    PASS  exceptions   3 of 3 items passed, 1391 s
    PASS  clocks       32 of 32 items passed, 1391 s
    PASS  constrained  33 of 33 items passed, 1393 s
    PASS  sdc          39 of 39 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 2366 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

    figures: synth_cells=19494 die_area_um2=77569 cell_area_um2=4379.6 power_mw=267.4 setup_slack_ns=0.024451 hold_slack_ns=0.007234

The static drop and the mutants, from each run's report::

    esp_stage  drop/VDD  0.34071 % (at most 0.4), 2.38 mV at u_lookup.g_way[1].u_way.u_macro (20.1, 27.216)
    esp_stage  drop/VSS  0.35 % (at most 0.4), 2.45 mV at u_lookup.g_way[1].u_way.u_macro (20.1, 26.832)
    esp_stage  note      static, with ideal supplies: VDD over its 66 pin shapes on M6; VSS over its 54 pin shapes on M6
    esp_top    drop/VDD  0.95214 % (at most 2), 6.66 mV at u_scanner.u_rows_b.u_macro (23.364, 21.552)
    esp_top    drop/VSS  1.5907 % (at most 2), 11.1 mV at u_stage0 (137.371, 65.578)
    esp_top    note      static, with ideal supplies: VDD over its 65 pin shapes on M9; VSS over its 65 pin shapes on M9
    esp_stage  all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    esp_stage  control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    esp_top    all       86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    esp_top    control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Both levels are fed over their supply pins as ideal supplies, the top over the
whole length of its M9 straps. The drop along M9 between the bumps is
therefore not in the top's figure, and no check of the project covers it.

The project's own checks ran on the same databases::

    esp_stage  PASS  utilization 54.3% against 54% (cells 5396 um2 over 9933 um2 free)
    esp_stage  PASS  chains of 790 789 789 789 789 789 789 789 flops, each within 5% of their mean
    esp_top    PASS  utilization 52.6% over the die against 52%; the top's own density 45.7%
    esp_top    PASS  channels of 3.024 3.024 3.024 um between partitions, 2 to 4 um wanted
    esp_top    PASS  chains of 777 778 777 778 778 777 778 778 flops, each within 5% of their mean
    esp_stage  corner SS: insertion 209.7 ps at u_banks.g_data[0].u_bank.u_collar.addr_q[1]$_SDFFE_PP0P_/CLK (limit 595), skew 53.9 ps (limit 100)
    esp_top    corner SS: insertion 440.6 ps at u_stage2 (latest inside) (limit 595), skew 88.4 ps (limit 100)
    esp_top    corner FF: insertion 291.5 ps at u_stage3 (latest inside) (limit 595), skew 55.5 ps (limit 100)
    esp_top    corner TT: insertion 340.7 ps at u_stage3 (latest inside) (limit 595), skew 64.8 ps (limit 100)
    PASS  SLVT share 7.5% of esp_stage within 32%
    PASS  SLVT share 6.8% of esp_top flat within 32%
    flat func     SS           19.1         0.0      0       25.6         0.0      0   100.00%  PASS
    flat func     FF          270.4         0.0      0        7.6         0.0      0   100.00%  PASS
    flat shift    SS          321.2         0.0      0       27.2         0.0      0   100.00%  PASS
    flat shift    FF          661.1         0.0      0        7.7         0.0      0   100.00%  PASS
    flat capture  SS           19.1         0.0      0       25.6         0.0      0   100.00%  PASS
    flat capture  FF          270.9         0.0      0        7.6         0.0      0   100.00%  PASS
    flat bist     SS           19.1         0.0      0       25.6         0.0      0   100.00%  PASS
    flat bist     FF          270.4         0.0      0        7.6         0.0      0   100.00%  PASS
    s_axis_tready rose in cycle 135 after reset
    PASS: 34 control outputs known in each of 600 cycles after reset
    PASS: BIST done with every one of 30 macros passing in 3750 cycles
    PASS: every chain shifts its stream through

In the same build the bad inputs failed as they must: a 10 ps skew limit, ``stage_id`` in the scan input
proof, the pool data in the return-lane proof, a 3 um strap clearance, a 1%
SLVT bar, a tight clock and a missing SPEF in flat timing, a run without reset,
a stuck bit in every macro (``macros_failed 30``), and a flipped parity and a
longer chain in the scan shift. The bad cases of the utilization and chain
balance checks left no log in the build folder, so they are not confirmed
here.


Whole sign-off of F5 and K
==========================

The partition of run F5 and the top of run K were built from a clean build
folder on the committed flow ("Closure: both levels at their outline goals"),
and the sign-off command ran whole on each, the partition first, both with
``--record``: ``signoff run signoff/esp_stage.toml --record`` and then the
same for ``esp_top`` (from a clean clone of the same commit). The partition
passed, and the top failed drc alone. The project's own checks ran on the
same databases (the targets that ``make signoff`` lists, four at a time).

Partition, F5
-------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  parasitics   3 of 3 items passed, 348 s
    PASS  bench        13 of 13 items passed, 352 s
    PASS  electrical   25 of 25 items passed, 356 s
    PASS  corners      17 of 17 items passed, 366 s
    PASS  slack        72 of 72 items passed, 366 s
    PASS  crossings    6 of 6 items passed, 395 s
    PASS  macros       15 of 15 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 427 s
    PASS  coverage     3 of 3 items passed, 788 s
    PASS  routing      6 of 6 items passed, 1012 s
    PASS  gatesim      20 of 20 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1050 s
    PASS  rtl          7 of 7 items passed, 1115 s
    PASS  mutants      2 of 2 items passed, 1170 s
    PASS  power        3 of 3 items passed, 1172 s
    PASS  ir           2 of 2 items passed, 1269 s
    PASS  exceptions   3 of 3 items passed, 2588 s
    PASS  clocks       20 of 20 items passed, 2590 s
    PASS  constrained  33 of 33 items passed, 2591 s
    PASS  sdc          38 of 38 items passed, 2602 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esp_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's figures line, in part::

    figures: synth_cells=30375 die_area_um2=16815 cell_area_um2=5249.7 power_mw=60.79 period_ns=1.176 setup_slack_ns=0.003863 hold_slack_ns=0.010392

The static drop read 0.34% on VDD and 0.35% on VSS against 0.4% (``ir``), and
the mutants check left five survivors under its bars
(``mutants/mutants.csv``): two in the slot allocator, one in its reset, one in
the directory's hit stall and one in a BIST collar's write enable.

Top, K
------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 172 s
    PASS  parasitics   3 of 3 items passed, 341 s
    PASS  macros       11 of 11 items passed, 342 s
    PASS  electrical   25 of 25 items passed, 356 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  slack        84 of 84 items passed, 376 s
    PASS  corners      17 of 17 items passed, 376 s
    PASS  crossings    12 of 12 items passed, 472 s
    PASS  coverage     3 of 3 items passed, 485 s
    PASS  routing      6 of 6 items passed, 528 s
    PASS  bench        14 of 14 items passed, 640 s
    PASS  rtl          6 of 6 items passed, 825 s
    PASS  gatesim      20 of 20 items passed, 884 s
    PASS  power        4 of 4 items passed, 1136 s
    PASS  ir           2 of 2 items passed, 1468 s
    PASS  lvs          7 of 7 items passed, 1482 s
    PASS  exceptions   3 of 3 items passed, 1594 s
    PASS  clocks       32 of 32 items passed, 1595 s
    PASS  constrained  33 of 33 items passed, 1597 s
    PASS  sdc          39 of 39 items passed, 1612 s
    PASS  mutants      2 of 2 items passed, 1684 s
    FAIL  drc          3 of 4 items passed, 2714 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL esp_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

The failing rule, and the run's figures line in part::

    fail rule/M4.S.2: 50 of 'Min. horizontal spacing between M4 : 40nm' at (312.18, 35.86) in esp_top,
        (312.18, 38.17) in esp_top, (312.22, 38.17) in esp_top and 47 more; stock blocks have none
    figures: synth_cells=19494 die_area_um2=77209 cell_area_um2=4433.9 power_mw=267.41 setup_slack_ns=0.035089 hold_slack_ns=0.006671

Every marker lies inside a partition copy, at local x = 113.891 um (the pin
edge of bank 2, 113.952 um, turned MY) or 40.977 um (the check bank's pin
edge, 41.038 um), in runs of four 2.304 um apart. Reading the partition's GDS
there shows the cause: an M5 supply strap pair of the partition's grid lies
just inside the pin edge, and its VIA45 down to the bank's own M4 supply pin
(at x = 113.868 um, its M4 pad reaching 113.891 um) stands 37 nm from the
signal pin and its wire (from 113.928 um), against 40 nm. The partition's own
run passed drc because the deck ran there on 36 of 180 windows and drew none
of these; the top's run drew 156 of 780. The fault is the same in the
partition, so its pass does not clear it. The mend, a floorplan that keeps each
macro's pin edge clear of the M5 strap pairs as well as between M5 tracks,
passed drc at both levels in runs F6 and K2 above.

The static drop read 0.95% on VDD and 1.15% on VSS against 2.0%, levels passed
on the partition's run above, and the mutants check caught 26 of 30 and 18 of
20 (survivors listed in ``mutants/mutants.csv``).


Whole sign-off of R1 and R2 (first full pass)
=============================================

The sign-off command ran whole on the partition of R1 (``signoff run
signoff/esp_stage.toml``) and then on the top of R2, on the layouts of the
committed flow; the project's own layout and gate-level checks ran on the same
databases (``make -k`` on the targets that ``make signoff`` lists). The lines
below are excerpts of their output.

Partition
---------

Earlier whole runs of the partition, on layouts since rebuilt, failed equiv
(five SRAM clock pins on gated branches), ir (0.69% and 0.77% against 0.4%),
electrical (one input at 5.05 fF, then the scan enable tree at 335 ps) and
gatesim (a design assertion while the real chains shifted). Each fix is in
"G1 to R2: the first routed partition and top". On R1::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 84 s
    PASS  size         2 of 2 items passed, 98 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  grid         7 of 7 items passed, 137 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  parasitics   3 of 3 items passed, 566 s
    PASS  electrical   25 of 25 items passed, 570 s
    PASS  slack        72 of 72 items passed, 578 s
    PASS  corners      17 of 17 items passed, 578 s
    PASS  crossings    6 of 6 items passed, 621 s
    PASS  equiv        6 of 6 items passed, 644 s
    PASS  bench        13 of 13 items passed, 1534 s
    PASS  macros       15 of 15 items passed, 1554 s
    PASS  gatesim      20 of 20 items passed, 1555 s
    PASS  coverage     3 of 3 items passed, 1560 s
    PASS  drc          3 of 3 items passed, 1571 s
    PASS  power        3 of 3 items passed, 1692 s
    PASS  routing      6 of 6 items passed, 1780 s
    PASS  ir           2 of 2 items passed, 1866 s
    PASS  mutants      2 of 2 items passed, 1866 s
    PASS  exceptions   3 of 3 items passed, 2195 s
    PASS  clocks       20 of 20 items passed, 2196 s
    PASS  constrained  33 of 33 items passed, 2196 s
    PASS  sdc          38 of 38 items passed, 2208 s
    FAIL  rtl          4 of 6 items passed, 4236 s
            fail registers: 2170 of 5376 registers' next states differ from the RTL: u_lookup.d_match_q[0], u_lookup.d_match_q[1], u_lookup.d_ok_q[0], u_l
            fail macros: 18 of 923 macro inputs differ from the RTL: u_lookup.g_way[1].u_way.u_macro/ren_in, u_lookup.g_way[1].u_way.u_macro/waddr_in[0], 
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL esp_stage (not signed off): 26 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 92 s
    PASS  size         2 of 2 items passed, 139 s
    ERROR rtl          0 of 1 items passed, 140 s
            error run: [[inserted]] ports: u_stage0/scan_in* matches no port of the final netlist
    ERROR equiv        0 of 1 items passed, 140 s
            error run: [[inserted]] ports: u_stage0/scan_in* matches no port of the final netlist
    PASS  structure    7 of 7 items passed, 147 s
    PASS  design       14 of 14 items passed, 151 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 1286 s
    PASS  electrical   25 of 25 items passed, 1302 s
    PASS  corners      17 of 17 items passed, 1311 s
    PASS  slack        84 of 84 items passed, 1312 s
    PASS  routing      6 of 6 items passed, 1333 s
    PASS  crossings    12 of 12 items passed, 1336 s
    PASS  macros       11 of 11 items passed, 1356 s
    PASS  bench        14 of 14 items passed, 1374 s
    PASS  coverage     3 of 3 items passed, 1446 s
    PASS  gatesim      20 of 20 items passed, 1480 s
    PASS  power        4 of 4 items passed, 1738 s
    PASS  lvs          7 of 7 items passed, 1960 s
    FAIL  ir           1 of 2 items passed, 2043 s
            fail drop/VSS: 2.9756 % (at most 2), 20.8 mV at _37404_ (0.297, 123.66)
    PASS  exceptions   3 of 3 items passed, 2504 s
    PASS  clocks       32 of 32 items passed, 2504 s
    PASS  constrained  33 of 33 items passed, 2506 s
    PASS  sdc          39 of 39 items passed, 2529 s
    PASS  mutants      2 of 2 items passed, 3318 s
    PASS  drc          3 of 3 items passed, 3477 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail esp_stage: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for esp_top: run once with --record, and commit it
    SIGNOFF FAIL esp_top (not signed off): 25 passed; failed: equiv, rtl, ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

::

    esp_stage  PASS  utilization 46.7% against 54% (cells 5429 um2 over 11614 um2 free)
    esp_stage  PASS  chains of 790 789 789 789 789 789 789 789 flops, each within 5% of their mean
    esp_top    PASS  utilization 43.7% over the die against 52%; the top's own density 37.3%
    esp_top    PASS  channels of 3.024 3.024 3.024 um between partitions, 2 to 4 um wanted
    esp_top    PASS  chains of 777 778 777 778 778 777 778 778 flops, each within 5% of their mean
    scan shift, partition and top: PASS: every chain shifts its stream through
    esp_stage  corner SS: insertion 232.4 ps (limit 595), skew 65.4 ps (limit 100)
    esp_top    corner SS: insertion 468.1 ps at u_stage1 (latest inside) (limit 595), skew 93.1 ps (limit 100)
    esp_top    corner FF: insertion 308.0 ps at u_stage3 (latest inside) (limit 595), skew 68.1 ps (limit 100)
    esp_top    corner TT: insertion 360.7 ps at u_stage3 (latest inside) (limit 595), skew 71.3 ps (limit 100)
    scan input proof: 8 ports, 0 misses
    gate-reset: PASS: 34 control outputs known in each of 600 cycles after reset
    gate-bist:  bist_cycles 3750

Each of these checks also failed once on its bad input in the same run: an
unbalanced chain table, a chain one flop too long, a skew limit of 10 ps,
``stage_id`` in the scan input proof, a run without reset, and a stuck bit in
every macro (``macros_failed 30``).

Flat timing
-----------

``make flat-timing`` first ran on an earlier build of both levels (the
layout before the last three fixes of "G1 to R2: the first routed partition
and top") and missed in
every mode:

=======  ======  =============  =========  =============
mode     corner  setup WNS      failing    hold WNS
=======  ======  =============  =========  =============
func     SS      -412.4 ps      7          +25.9 ps
func     FF      +55.2 ps       0          +8.0 ps
shift    SS      -307.0 ps      7          +25.9 ps
shift    FF      +183.0 ps      0          +8.0 ps
capture  SS      -412.4 ps      7          +25.9 ps
bist     SS      -412.4 ps      7          +25.9 ps
=======  ======  =============  =========  =============

The causes were the partitions' memories timed without their 10% derate at
the top, the at-speed false path into the partitions' scan inputs matching
nothing when flat, the shift-mode scan outputs of the last partition left
with too little of the period, and ties named like their nets, which left
434 drivers without parasitics. Three reset paths from the synchroniser to
lane 3's registers also missed, by up to 71.5 ps. The constraints and the tie
names were mended, and on R1 and R2, where the top's rst_n has its port
buffer, the reset paths pass too::

    flat mode     corner  setup WNS   setup TNS   fail   hold WNS    hold TNS   fail  annotated
    flat func     SS           19.6         0.0      0       24.2         0.0      0   100.00%  PASS
    flat func     FF          273.6         0.0      0        5.7         0.0      0   100.00%  PASS
    flat shift    SS          365.0         0.0      0       24.2         0.0      0   100.00%  PASS
    flat shift    FF          674.0         0.0      0        5.7         0.0      0   100.00%  PASS
    flat capture  SS           19.6         0.0      0       24.2         0.0      0   100.00%  PASS
    flat capture FF not finished in this session
    flat bist     SS           19.6         0.0      0       24.2         0.0      0   100.00%  PASS
    flat bist FF not run in this session
