P3 and P4: top placement, short rows in the channels
====================================================

The first top placement (P3) failed ``check_placement`` with 2,538 cells not
in rows. The 3 um channels between the partitions, less the halos, left row
pieces of 0.86 um, and the tap step put end caps (such as
``PHY_EDGE_ROW_12_5_Right_4``) on them. Legalization also moved cells up to
223 um and raised the wire length by 37%.

The tap stage now drops row pieces under 2 um (``tapcell -row_min_width 2``).
P4 was legal, with a largest displacement of 57 um and WNS 0.

The partition's timing views then showed 102 slew misses at the partitions'
``fill_in_data`` pins (worst 363.6 ps against 245.5 ps), because each pin
carried a wire across the partition to the fill register (19 fF). The
partition's inputs now carry ``set_max_capacitance 5`` and the partition ends
with a last ``repair_design``. After that ``fill_in_data[136]`` shows 1.24 fF
and neither level has a slew or load miss.
