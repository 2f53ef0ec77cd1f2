read_db $::env(DATABASE)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps and fill have supply pins alone and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# FUNCTIONAL COPY
# The scan outputs are taken off, as they are off the reference; their
# drivers stay behind as unread logic.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Follows a scan segment back from a net to the net that it starts from, a
# port or a macro output, through scan flops and buffers.
proc segment_start {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set net [[$inst findITerm SI] getNet]
            set inverted 0
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            error "scan segment through [$inst getName] ($master)"
        }
    }
    if {$inverted} {
        error "scan segment starts inverted at [$net getName]"
    }
    return $net
}

# TILE SCAN INPUTS
# Layout threads the strip's scan flops into the chains ahead of a tile's
# scan inputs. With scan_en low the tile reads none of them, and its own
# proof leaves them free, so here each is fed again from where its segment
# starts, as in the RTL, and the strip's flops keep their scan links.
set relinked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match {scan_in*} [[$iterm getMTerm] getName]]} continue
        set start [segment_start [$iterm getNet]]
        if {$start ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $start
            incr relinked
        }
    }
}
puts "functional copy: $relinked macro scan inputs fed from their segment starts"
write_verilog -remove_cells $physical $::env(CHECKED_NETLIST)
