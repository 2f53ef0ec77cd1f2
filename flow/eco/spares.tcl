# CHANGE FILE
# A change is read as calls, in order:
#   eco_gate KIND OUTPUT {PIN NET ...}   a new gate on a spare of KIND
#   eco_connect INSTANCE PIN NET         an existing pin moved to NET
# A NET is the name of a net of the released layout, the OUTPUT of an
# earlier eco_gate, or INSTANCE/PIN, which names the net on that pin in the
# released layout. No edit is made until the whole change has been read,
# so INSTANCE/PIN never sees an earlier call's rewiring.
set eco_kinds {
    NAND2 {nand NAND2x1_ASAP7_75t_R Y}
    NOR2  {nor  NOR2x1_ASAP7_75t_R  Y}
    INV   {inv  INVx2_ASAP7_75t_R   Y}
    BUF   {buf  BUFx2_ASAP7_75t_R   Y}
    AO22  {ao22 AO22x1_ASAP7_75t_R  Y}
    OA22  {oa22 OA22x2_ASAP7_75t_R  Y}
    XOR2  {xor  XOR2x1_ASAP7_75t_R  Y}
}
set eco_gates {}
set eco_connects {}
set eco_new_nets {}

proc eco_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    set found [lmap candidate [$block getInsts] {
        if {![string match $name [$candidate getName]]} continue
        set candidate
    }]
    if {[llength $found] != 1} {
        error "eco: instance $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc eco_find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# Returns the net name that REFERENCE stands for.
proc eco_net {reference} {
    if {$reference in $::eco_new_nets} {
        return $reference
    }
    set block [ord::get_db_block]
    set net [$block findNet $reference]
    if {$net ne "NULL"} {
        return $reference
    }
    set slash [string last / $reference]
    if {$slash < 0} {
        error "eco: no net $reference"
    }
    set inst [eco_find_inst [string range $reference 0 [expr {$slash - 1}]]]
    set iterm [eco_find_iterm $inst [string range $reference [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: $reference is on no net"
    }
    return [$net getName]
}

# The spare flip-flops are not offered: their QN carries the scan chain,
# which a new output net would cut.
proc eco_gate {kind output pins} {
    if {![dict exists $::eco_kinds $kind]} {
        error "eco: no spare kind for $kind (kinds: [dict keys $::eco_kinds])"
    }
    if {[[ord::get_db_block] findNet $output] ne "NULL" || $output in $::eco_new_nets} {
        error "eco: the output net $output exists already"
    }
    set inputs {}
    foreach {pin reference} $pins {
        lappend inputs $pin [eco_net $reference]
    }
    lappend ::eco_new_nets $output
    lappend ::eco_gates [dict create kind $kind output $output inputs $inputs]
}

proc eco_connect {instance pin reference} {
    set inst [eco_find_inst $instance]
    eco_find_iterm $inst $pin
    lappend ::eco_connects [list [$inst getName] $pin [eco_net $reference]]
}

# SPARE CELLS
# Spares are named spare_<group>_<kind>, with a number after kinds that a
# group holds twice. A spare is free while its output is open and its
# inputs are on its group's tie, the net on spare_<group>_tie's output.
proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_tie_net {group} {
    set tie [[ord::get_db_block] findInst spare_${group}_tie]
    if {$tie eq "NULL"} {
        error "eco: group $group has no tie cell"
    }
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco: spare_${group}_tie drives no net"
}

proc eco_spare_is_free {inst group} {
    set tie [eco_tie_net $group]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            if {$net ne $tie} {
                return 0
            }
        }
    }
    return 1
}

proc eco_find_spares {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(\d+)_([a-z0-9]+?)(_\d+)?$} [$inst getName] - group kind] && $kind ne "tie"} {
            lappend spares [list $inst $group $kind [[$inst getMaster] getName]]
        }
    }
    if {![llength $spares]} {
        error "eco: the layout has no spare cells"
    }
    return $spares
}

# MAPPING
# Each gate's place is the mean of the cells that it joins in the released
# layout: the drivers of its inputs and the pins moved onto its output.
# Gates joined to new gates alone take the mean of those gates' places.
# Gates are then mapped in the order of the change, each to the nearest
# free spare of its kind.
proc eco_map {report} {
    set block [ord::get_db_block]
    set places [dict create]
    foreach gate $::eco_gates {
        set points {}
        foreach {pin name} [dict get $gate inputs] {
            if {$name in $::eco_new_nets} continue
            set net [$block findNet $name]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [eco_center [$iterm getInst]]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        foreach connect $::eco_connects {
            lassign $connect instance pin name
            if {$name eq [dict get $gate output]} {
                lappend points [eco_center [$block findInst $instance]]
            }
        }
        if {[llength $points]} {
            dict set places [dict get $gate output] [eco_mean $points]
        }
    }
    foreach gate $::eco_gates {
        set output [dict get $gate output]
        if {[dict exists $places $output]} continue
        set points {}
        foreach {pin name} [dict get $gate inputs] {
            if {[dict exists $places $name]} {
                lappend points [dict get $places $name]
            }
        }
        foreach other $::eco_gates {
            if {$output in [dict values [dict get $other inputs]] && [dict exists $places [dict get $other output]]} {
                lappend points [dict get $places [dict get $other output]]
            }
        }
        if {![llength $points]} {
            error "eco: gate $output joins no placed cell"
        }
        dict set places $output [eco_mean $points]
    }

    set spares [eco_find_spares]
    set used {}
    set map {}
    set lacking {}
    foreach gate $::eco_gates {
        lassign [dict get $::eco_kinds [dict get $gate kind]] kind master
        lassign [dict get $places [dict get $gate output]] x y
        set best {}
        foreach spare $spares {
            lassign $spare inst group spare_kind spare_master
            if {$spare_kind ne $kind || $spare_master ne $master || $inst in $used} continue
            if {![eco_spare_is_free $inst $group]} continue
            lassign [eco_center $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst $group]
            }
        }
        if {$best eq ""} {
            lappend lacking "[dict get $gate kind] for [dict get $gate output]: no free $kind spare ($master)"
            continue
        }
        lassign $best distance inst group
        lappend used $inst
        lappend map [list $gate $inst $group $distance $x $y]
    }

    set out [open $report w]
    puts $out [format "%-20s %-6s %-18s %5s %-6s %18s %18s %9s" \
        net kind spare group cell "spare at um" "gate place um" "distance"]
    foreach entry $map {
        lassign $entry gate inst group distance x y
        lassign [eco_center $inst] sx sy
        puts $out [format "%-20s %-6s %-18s %5s %-6s %18s %18s %9.2f" \
            [dict get $gate output] [dict get $gate kind] [$inst getName] $group \
            [lindex [dict get $::eco_kinds [dict get $gate kind]] 0] \
            [format "(%.2f, %.2f)" [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]] \
            [format "(%.2f, %.2f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            [ord::dbu_to_microns $distance]]
    }
    foreach line $lacking {
        puts $out "unmapped: $line"
    }
    close $out
    if {[llength $lacking]} {
        error "eco: [llength $lacking] gates cannot be mapped: [join $lacking {; }]"
    }
    set ::eco_map $map
}

proc eco_mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# EDITS
# The spares and their ties are untouchable after the floorplan, so each
# used spare is freed and each tie is locked again after the edit. Returns
# the nets whose pins changed, new nets included.
proc eco_apply {} {
    set block [ord::get_db_block]
    set touched {}
    set ties {}
    foreach name $::eco_new_nets {
        odb::dbNet_create $block $name
        lappend touched $name
    }
    foreach entry $::eco_map {
        lassign $entry gate inst group
        set tie [eco_tie_net $group]
        $tie setDoNotTouch 0
        lappend ties $tie
        $inst setDoNotTouch 0
        lassign [dict get $::eco_kinds [dict get $gate kind]] kind master output_pin
        set pins [concat [dict get $gate inputs] [list $output_pin [dict get $gate output]]]
        foreach {pin name} $pins {
            set iterm [eco_find_iterm $inst $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend touched [$old getName]
                $iterm disconnect
            }
            $iterm connect [$block findNet $name]
            lappend touched $name
        }
    }
    foreach connect $::eco_connects {
        lassign $connect instance pin name
        set iterm [eco_find_iterm [$block findInst $instance] $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend touched [$old getName]
            $iterm disconnect
        }
        $iterm connect [$block findNet $name]
        lappend touched $name
    }
    foreach tie $ties {
        $tie setDoNotTouch 1
    }

    # Every touched net keeps exactly one driver and, ties aside, a load.
    set touched [lsort -unique $touched]
    set tie_names [lmap tie $ties {$tie getName}]
    foreach name $touched {
        set net [$block findNet $name]
        set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers != 1 || ($loads < 1 && $name ni $tie_names)} {
            error "eco: net $name has $drivers drivers and $loads loads after the edit"
        }
    }
    return $touched
}

proc eco_write_list {file items} {
    set out [open $file w]
    foreach item $items {
        puts $out $item
    }
    close $out
}
