# gatesyn script for one level

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# Settings from make
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Synthesis threads
set_thread_count $::env(SYNTH_THREADS)

# The first flavour's Liberty comes first, because it sets the units.
foreach lib [env_list SYNTH_LIBS] { read_liberty $lib }
foreach lib [env_list SYNTH_MACRO_LIBS] { read_liberty $lib }
read_lef [env_list SYNTH_LEFS]
set_dont_use [env_list SYNTH_DONT_USE]

# RTL sources
set rtl_options [list -top $top -arrays bits]
foreach dir [env_list SYNTH_INCLUDES] { lappend rtl_options -include $dir }
foreach box [env_list SYNTH_BLACKBOXES] { lappend rtl_options -blackbox $box }
foreach parameter [env_list SYNTH_PARAMETERS] { lappend rtl_options -parameter $parameter }
read_rtl {*}$rtl_options [env_list SYNTH_FILES]

# Registers keep the names and values of the RTL, for sign-off's register pairing. The list gives each
# bit the name that sign-off's RTL reader gives it, which for an unpacked array that is not a memory
# counts over the whole array with element 0 in the top bits.
set_design_rules -same_polarity
set_register_policy -like $::env(SYNTH_REGISTERS) keep
set_keep_registers

# Constraints with sign-off's helpers
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep hand-placed clock gates
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Synthesize with stages
synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.txt
report_memories > $out/synth_memories.txt
