# Walks back from a scan input through repair buffers and inverter pairs to
# the flop or port that launches it, counting the inversions on the way.
proc scan_source {net} {
    set inverted 0
    while {1} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list [$term getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return [list [$inst getName] $inverted]
        }
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master] && ![string match HB* $master]} {
            error "scan: [$inst getName] ($master) on a scan path"
        }
        set net [[$inst findITerm A] getNet]
    }
}
