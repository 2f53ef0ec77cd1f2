# LAYOUT FROM DEF
# The technology, the kit's cells and, at the top, the SRAMs and the
# tile's abstract as copied with the released top.
proc eco_read_layout {def} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$::env(ECO_LEVEL) eq "top"} {
        read_lef $platform/lef/fakeram_256x64.lef
        read_lef $platform/lef/fakeram7_64x256.lef
        read_lef $::env(TILE_ABSTRACT_DIR)/ntd_tile.lef
    }
    read_def $def
}

# ROUTING CHECK
# The router's own check, against that of the released layout: only
# violations that the released layout lacks count.
proc eco_violations {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    foreach record [regexp -all -inline {violation type[^\n]*\n[^\n]*\n[^\n]*} $text] {
        lappend found [string map {\t ""} $record]
    }
    return $found
}

proc eco_check_routing {released_report report} {
    drt::check_drc -output_file $report
    set released [eco_violations $released_report]
    set new [lmap record [eco_violations $report] {expr {$record in $released ? [continue] : $record}}]
    if {[llength $new]} {
        error "eco: [llength $new] routing violations that the released layout lacks: [join [lrange $new 0 4] {; }]"
    }
    puts "routing check: [llength [eco_violations $report]] violations, none new"
}
