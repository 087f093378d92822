# Clip abstract obstructions

# The obstructions reach 23 nm past the partition's south and north edges, over the pins there, so
# the top could reach a pool pin only by a via into the obstruction. Clipped to the die, a wire from
# below meets the pin along its own track.
proc clip_obstructions {lef} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]

    # Read the abstract
    set file [open $lef r]
    set text [read $file]
    close $file
    set start [string first "  OBS\n" $text]
    if {$start < 0} { error "no obstructions in $lef" }
    set stop [string first "  END\n" $text $start]

    # Clip each rectangle
    set clipped {}
    foreach line [split [string range $text $start [expr {$stop - 1}]] "\n"] {
        if {[regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
            set line [format "%s %.3f %.3f %.3f %.3f ;" $head [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
                [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
        }
        lappend clipped $line
    }

    # Write it back
    set file [open $lef w]
    puts -nonewline $file "[string range $text 0 [expr {$start - 1}]][join $clipped "\n"][string range $text $stop end]"
    close $file
}
