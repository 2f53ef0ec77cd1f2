set folder $::env(ECO_DIR)
set reports $folder/reports
set top_layer [dict get {tile M6 top M7} $::env(ECO_LEVEL)]
file mkdir $reports
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] layout.tcl]

# SCRATCH SESSION
# The method starts from the released DEF, into whose net entries the
# routes of the change are spliced at the end.
eco_read_layout $folder/released/6_final.def
drt::check_drc -output_file $reports/checker_released.rpt
source $::env(ECO_CHANGE)
eco_map $reports/spares.txt
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental
set touched [eco_apply]
eco_write_list $reports/touched.txt $touched

# HELD NETS
# Every other routed net becomes special, with each shape of its wire as a
# special shape, so that the router treats it as fixed metal and neither
# moves nor reroutes it. Plain wires can be moved to make way for the new
# routes, as two were in the top's trial (eco-top-1).
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
                [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held"

# ROUTE
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer $top_layer \
    -droute_end_iter 64
set drc [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations} {
    error "eco: $violations routing violations left"
}
write_def $reports/held.def

# SPLICE
# The routed nets of the change replace their entries in the released DEF,
# and new nets join its nets. Every other line stays as released. DEF
# escapes brackets in names, which are matched without the escapes.
proc def_name {text} {
    string map {\\ {}} $text
}

proc def_nets {file names} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set entries [dict create]
    set inside 0
    set entry ""
    foreach line $lines {
        if {[regexp {^NETS \d+ ;} $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s+- (\S+)} $line - name]} {
            set name [def_name $name]
            set entry [expr {$name in $names ? $name : ""}]
        }
        if {$entry ne ""} {
            dict append entries $entry "$line\n"
        }
        if {[string match {*;} [string trimright $line]]} {
            set entry ""
        }
    }
    return $entries
}

set routed [def_nets $reports/held.def $touched]
if {[dict size $routed] != [llength $touched]} {
    error "eco: [dict size $routed] of [llength $touched] nets of the change found in the routed DEF"
}
set channel [open $folder/released/6_final.def]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set out [open $folder/6_final.def w]
set inside 0
set skip 0
set written {}
foreach line $lines {
    if {[regexp {^NETS (\d+) ;} $line - count]} {
        set inside 1
        set released_nets [def_nets $folder/released/6_final.def $touched]
        set added [expr {[llength $touched] - [dict size $released_nets]}]
        puts $out "NETS [expr {$count + $added}] ;"
        continue
    }
    if {$inside && [string match "END NETS*" $line]} {
        foreach name $touched {
            if {$name ni $written} {
                puts -nonewline $out [dict get $routed $name]
            }
        }
        set inside 0
    }
    if {$inside && [regexp {^\s+- (\S+)} $line - name]} {
        set name [def_name $name]
        set skip [expr {$name in $touched}]
        if {$skip} {
            puts -nonewline $out [dict get $routed $name]
            lappend written $name
        }
    }
    if {!$skip} {
        puts $out $line
    }
    if {$inside && $skip && [string match {*;} [string trimright $line]]} {
        set skip 0
    }
}
close $out
