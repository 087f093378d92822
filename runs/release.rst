Release 1.0
===========

Release 1.0 is commit ``f828bb7``. We cloned it into an empty folder, gave it
an empty build folder, and ran ``make signoff SIGNOFF_RELEASE=--release``
there, which builds both levels from RTL to GDS with their hand-off views,
runs the sign-off command with the release bars on the partition and then on
the top, and then the project's own checks. The layouts it built are F6 and
K3, the same DEF, Liberty and SPEF as the whole sign-off of F6 and K3 before
it (GDS files differ only in their time stamps). The record check compared
every main figure with ``runs/signoff.csv`` and passed.

Partition, F6, with ``--release``
---------------------------------

The sign-off command's lines, with its notes of what each check left out or
estimated::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  structure    7 of 7 items passed, 95 s
            note: latches that are listed: 34
            note: unread inputs that are listed: 1
    PASS  equiv        6 of 6 items passed, 396 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 416 s
    PASS  electrical   25 of 25 items passed, 424 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        72 of 72 items passed, 456 s
            note: paths that touch fakeram_256x128, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      17 of 17 items passed, 460 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  crossings    6 of 6 items passed, 517 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  lvs          7 of 7 items passed, 619 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  bench        13 of 13 items passed, 642 s
            note: tested through a level above, as esp_tb.dut.u_stage0, esp_tb.dut.u_stage1, esp_tb.dut.u_stage2, esp_tb.dut.u_stage3
    PASS  macros       15 of 15 items passed, 820 s
    PASS  coverage     3 of 3 items passed, 1126 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  routing      6 of 6 items passed, 1154 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      20 of 20 items passed, 1312 s
    PASS  drc          3 of 3 items passed, 1375 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 36 of the die's 180 windows; --seed draws others
            note: 30350 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 1402 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 47 of 21405 compare points rest on 20000 random cycles (u_read.raw_parity_q[0], u_read.raw_parity_q[1], u_read.raw_parity_q[2] and 44 more)
    PASS  mutants      2 of 2 items passed, 1470 s
            note: survivor 15 (all): rtl/stage/esp_stage_slots.sv:171: u_slots.g_slot[1].allocate stuck at 0 as the condition of 'end else if (allocate) begin', in the logic of u_slots.first_beat_q
            note: survivor 18 (all): rtl/stage/esp_stage_slots.sv:66: u_lookup.saturated[74] stuck at 0
            note: survivor 28 (all): rtl/stage/esp_stage_slots.sv:167: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_slots.resident_q
            note: survivor 101 (control): rtl/stage/esp_stage_lookup.sv:337: u_lookup.way_hit[1] stuck at 0 as the condition of 'hit_way ? way_saturated[1] : way_saturated[0]', in the logic of u_lookup.hit_stall
            note: survivor 103 (control): rtl/common/esp_bist_collar.sv:98: u_banks.g_data[3].u_bank.u_collar.elem_write stuck at 1 in 'active_q & elem_write', in the logic of u_banks.g_data[3].u_bank.u_collar.test_write
    PASS  power        3 of 3 items passed, 1470 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram_256x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1571 s
            note: static, with ideal supplies: VDD over its 66 pin shapes on M6; VSS over its 54 pin shapes on M6
    PASS  exceptions   3 of 3 items passed, 2700 s
    PASS  clocks       20 of 20 items passed, 2701 s
    PASS  constrained  33 of 33 items passed, 2702 s
    PASS  sdc          38 of 38 items passed, 2711 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS esp_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, K3, with ``--release``
---------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  size         2 of 2 items passed, 70 s
            note: cells inside esp_stage are not counted
    PASS  structure    7 of 7 items passed, 75 s
            note: latches that are listed: 26
            note: constant outputs that are listed: 20
            note: unread inputs that are listed: 25
    PASS  design       14 of 14 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 274 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 285 s
    PASS  electrical   25 of 25 items passed, 299 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      17 of 17 items passed, 312 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        84 of 84 items passed, 320 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: esp_stage
    PASS  bench        14 of 14 items passed, 336 s
    PASS  macros       11 of 11 items passed, 338 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
            note: fakeram_256x64 is not placed at this level, so its views were not compared
    PASS  coverage     3 of 3 items passed, 400 s
            note: 5 points in constant functions, or in code that constants switch off, are not counted
    PASS  crossings    12 of 12 items passed, 410 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n, other/u_stage*.stat_out_drop_fill, other/trst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  routing      6 of 6 items passed, 499 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 830 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  gatesim      20 of 20 items passed, 837 s
    PASS  power        4 of 4 items passed, 1030 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each esp_stage counts with the 60.84 mW of its own run
            note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1282 s
            note: static, with ideal supplies: VDD at the 754 points of power.sources; VSS at the 1094 points of power.sources
    PASS  exceptions   3 of 3 items passed, 1288 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/esp_top_bist.sdc:24, constraints/esp_top_bist.sdc:30, constraints/esp_top_capture.sdc:23, constraints/esp_top_capture.sdc:29, constraints/esp_top_func.sdc:23 and 1 more
    PASS  clocks       32 of 32 items passed, 1288 s
    PASS  constrained  33 of 33 items passed, 1290 s
            note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
    PASS  sdc          39 of 39 items passed, 1308 s
    PASS  lvs          7 of 7 items passed, 1311 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: esp_stage
    PASS  mutants      2 of 2 items passed, 1401 s
            note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 0 (all): rtl/common/esp_ram_256.sv:50: 'test_read | test_write' stuck at 1, in the logic of u_stage0.u_banks.g_data[0].u_bank.macro_ce
            note: survivor 101 (control): rtl/stage/esp_stage_read.sv:191: u_stage2.u_read.out_valid_q stuck at 1 in 'out_valid_q & spare_valid_q', in the logic of u_stage2.u_read.output_full
    PASS  drc          3 of 3 items passed, 2494 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 159 of the die's 792 windows; --seed draws others
            note: 234840 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS esp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels read the same figures as in the whole sign-off of F6 and K3:
setup +5.7 ps and hold +10.3 ps in the partition, setup +22.1 ps and hold
+5.8 ps at the top, and a static drop of 0.34% and 0.35% in the partition and
1.78% and 1.17% at the top, fed at the bumps.

What the notes leave out
------------------------

* drc ran on a sample of windows (36 of 180 in the partition, 159 of 792 at
  the top), and a run with another ``--seed`` draws others.
* lvs traced metal and vias to the cells' pins, since the kit has no LVS
  deck, and extracted no device. The memories are black boxes at their LEF
  pins.
* rtl compared the partition's netlist with the RTL at scan_en = 0 and
  test_mode = 0, and 47 of its 21,405 compare points rest on 20,000 random
  cycles rather than a proof.
* Paths through the memories, and their power, are estimates, because their
  Liberty is typical only.
* The exceptions check proved none of the top's false paths inside one clock
  (the scan inputs of the partitions and the return lanes). The project's own
  proofs ``scan-in-proof`` and ``scan-return-proof`` cover them, and both
  passed in this run.

Own checks
----------

The project's own checks ran after the sign-off command, on the same build::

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

The bump feed points written from the release layout equalled the committed
``signoff/esp_top.bumps.toml`` (``bump-sources-check``), and the hand-off
views of both levels were built and read against their layouts.

Each bad input failed as it must::

    flat timing failed on clk at 300 ps, as it must
    flat timing failed without the partition's SPEF, as it must
    the BIST check failed on every faulty macro, as it must
    the SLVT check failed on a limit of 1%, as it must
    the SLVT check failed without a DEF, as it must
    the balance check failed on tests/cases/unbalanced.chains, as it must
    the clearance check failed on 3 um, as it must
    the insertion check failed on the tight limit, as it must
    the proof failed on stage_id, as it must
    the proof failed on the pool data, as it must
    the reset check failed without reset, as it must
    the shift simulation failed on tests/cases/flipped_parity.tcl, as it must
    the shift simulation failed on tests/cases/longer_chain.tcl, as it must
    the writer failed on the partition, as it must
    handoff_sdc: no reference pin for tck in constraints/esp_top_shared.sdc
    FAIL  check_setup:   m_axi_araddr[10]

``make signoff`` ended with exit status 0 after 134 minutes.
