# Netlist copy with output ports turned into wires, for equivalence jobs
# Usage: tclsh drop_ports.tcl IN OUT PORT...

lassign $argv source target
set ports [lrange $argv 2 end]

# Read the netlist
set file [open $source r]
set text [read $file]
close $file

# Module header port list
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> list]} {
    error "no module header in $source"
}
lassign $list first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} { error "port $port is not in the module header of $source" }
    set names [lreplace $names $at $at]
    set declared [regsub "(\n\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]
    if {!$declared} { error "no output declaration of $port in $source" }
}
set text [string replace $text $first $last "\n    [join $names ",\n    "]"]

# Write the copy
set file [open $target w]
puts -nonewline $file $text
close $file
