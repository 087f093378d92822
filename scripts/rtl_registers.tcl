# RTL register bits as sign-off names them

# Settings from make
set top $::env(REGISTERS_TOP)
set out $::env(REGISTERS_OUT)
set files $::env(REGISTERS_FILES)
file mkdir $out

# Kit cells and memories
foreach lib $::env(REGISTERS_LIBS) { yosys read_liberty -lib $lib }

# RTL sources
set options [list --top $top --single-unit --keep-hierarchy --compat=vcs --timescale 1ns/1ps \
    --ignore-assertions --ignore-timing --unroll-limit 200000]
foreach dir [lsort -unique [lmap file $files { file dirname $file }]] { lappend options -I$dir }
foreach box $::env(REGISTERS_BLACKBOXES) { lappend options --blackboxed-module $box }
yosys read_slang {*}$options {*}$files
yosys hierarchy -top $top

# The reader's passes, up to single-bit flip-flops. An unpacked array that is not taken for a memory
# ends as one flat vector with element 0 in its top bits, and that is the name synthesis must give.
yosys setundef -zero t:\$buf
yosys proc -norom
yosys setattr -mod -unset keep_hierarchy
yosys setattr -unset keep_hierarchy
yosys tribuf
yosys flatten -noscopeinfo
yosys chformal -remove
yosys delete t:\$print
yosys opt_expr -keepdc
yosys opt_clean
yosys wreduce -keepdc
yosys opt_clean
yosys alumacc
yosys memory_collect
yosys memory_map
yosys techmap
yosys dfflegalize -cell \$_DFFSR_PPP_ x -cell \$_DLATCHSR_PPP_ x
yosys techmap
yosys opt_clean

# Registers and their names
proc list_registers {prefix} {
    yosys select -set flops t:\$_DFF* t:\$_DLATCH*
    yosys splitnets -ports @flops %co:+\[Q\] @flops %d
    yosys select -set flops t:\$_DFF* t:\$_DLATCH*
    yosys tee -q -o $prefix.cells select -list @flops
    yosys tee -q -o $prefix.names select -list @flops %co:+\[Q\] @flops %d
}
list_registers $out/read

# Registers that nothing reads once constants are folded are dropped, as synthesis drops them.
yosys opt_expr -keepdc
yosys opt_clean
list_registers $out/kept
