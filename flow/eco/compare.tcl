set folder $::env(ECO_DIR)
set reports $folder/reports

# DEF SECTIONS
# Returns a dict of section name to text, the nets one by one under
# "net NAME". Lines outside a section are kept under "header", comments
# aside, which only name the writer.
proc def_read {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set sections [dict create]
    set section header
    set entry ""
    foreach line $lines {
        if {$section eq "NETS"} {
            if {[string match "END NETS*" $line]} {
                set section header
                continue
            }
            if {[regexp {^\s+- (\S+)} $line - name]} {
                set entry "net [string map {\\ {}} $name]"
            }
            if {$entry ne ""} {
                dict append sections $entry "$line\n"
            }
            if {[string match {*;} [string trimright $line]]} {
                set entry ""
            }
            continue
        }
        if {[string match "#*" $line]} {
            continue
        }
        if {[regexp {^NETS \d+ ;} $line]} {
            set section NETS
            continue
        }
        if {[regexp {^(COMPONENTS|PINS|SPECIALNETS|VIAS|NONDEFAULTRULES|BLOCKAGES|REGIONS|GROUPS|FILLS) } $line - name]} {
            set section $name
        }
        dict append sections $section "$line\n"
        if {[regexp {^END (\S+)} $line - name] && $name eq $section} {
            set section header
        }
    }
    return $sections
}

set released [def_read $folder/released/6_final.def]
set changed [def_read $folder/6_final.def]
set channel [open $reports/touched.txt]
set touched [split [string trim [read $channel]] \n]
close $channel

# COMPARISON
# A net whose text differs has new pins or new wires. Every section but
# the nets must be as released.
set sections {}
foreach name [lsort -unique [concat [dict keys $released] [dict keys $changed]]] {
    if {[string match "net *" $name]} continue
    if {![dict exists $released $name] || ![dict exists $changed $name] || [dict get $released $name] ne [dict get $changed $name]} {
        lappend sections $name
    }
}
set rerouted {}
set others {}
set gone {}
foreach key [dict keys $changed] {
    if {![string match "net *" $key]} continue
    set name [string range $key 4 end]
    if {[dict exists $released $key] && [dict get $released $key] eq [dict get $changed $key]} continue
    if {$name in $touched} {
        lappend rerouted $name
    } else {
        lappend others $name
    }
}
foreach key [dict keys $released] {
    if {[string match "net *" $key] && ![dict exists $changed $key]} {
        lappend gone [string range $key 4 end]
    }
}
set unrouted [lmap name $touched {expr {$name in $rerouted ? [continue] : $name}}]

set out [open $reports/rerouted.txt w]
puts $out "# nets of the change whose wires changed"
foreach name $rerouted {
    puts $out "changed $name"
}
foreach name $unrouted {
    puts $out "same $name"
}
puts $out "# other nets whose wires changed"
foreach name $others {
    puts $out "moved $name"
}
foreach name $gone {
    puts $out "removed $name"
}
puts $out "# sections other than the nets that changed"
foreach name $sections {
    puts $out "section $name"
}
close $out
puts [format "compare: %d nets of the change rewired, %d other nets moved, %d removed, %d other sections changed" \
    [llength $rerouted] [llength $others] [llength $gone] [llength $sections]]
if {[llength $sections] || [llength $gone]} {
    error "compare: the layout outside the nets changed: [join [concat $sections $gone] {, }]"
}
if {[llength $unrouted]} {
    error "compare: nets of the change are as released: [join $unrouted {, }]"
}
# Held nets cannot move, so any that did points at the splice.
if {[llength $others] && $::env(ECO_METHOD) eq "held"} {
    error "compare: [llength $others] nets outside the change were moved: [lrange $others 0 9]"
}
