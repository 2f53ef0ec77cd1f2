# SCAN FLOPS
# Each plain strip flop becomes the SDFH of its size and threshold. SDFH
# has pins that DFFHQN lacks, so the flop is rebuilt under its own name
# with its nets, SE on scan_en and SI on one tie cell. The strip's segments
# are stitched into the chains by location after global placement and take
# the tie's place.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
        lappend flops [list $inst [$db findMaster SDFHx${size}_ASAP7_75t_$vt]]
    }
}

set swapped 0
foreach flop $flops {
    lassign $flop inst master
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}
global_connect

# CHECK
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0 || $swapped == 0} {
    error "scan swap: $swapped flops swapped, $plain plain flops left"
}
puts "scan swap: $swapped strip flops now SDFH"
