# NETS
# The slew at each load and the worst setup slack through each net named
# in NETS, at the corner CORNER, on the final top and its parasitics.
set corners [list [string tolower $::env(CORNER)]]
source flow/top/libraries.tcl
read_db $::env(TOP_DIR)/6_final.odb
read_spef $::env(TOP_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/ntd_top_func.sdc
read_spef $::env(TOP_DIR)/6_final.spef
foreach name $::env(NETS) {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set worst_slew 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    set path [find_timing_paths -through $net -path_delay max]
    set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
    puts [format "net %s driver %s loads %d worst load slew %.1f ps setup slack %s ps" $name \
        [get_full_name $driver] [llength [get_pins -of_objects $net -filter "direction == input"]] $worst_slew $slack]
}
