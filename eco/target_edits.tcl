set block [ord::get_db_block]

# The target is the frozen routed netlist with every name kept, plus the
# mask registers and one clear gate of each polarity for each element.
# The same edits are made on the routed database, so every other gate
# keeps its name, type and place.

proc master {name} {
    set cell [[ord::get_db] findMaster $name]
    if {$cell eq "NULL"} {
        error "target: no cell $name"
    }
    return $cell
}

# Names in the database escape the brackets of the RTL's names.
proc escaped {name} {
    return [string map {[ {\[} ] {\]}} $name]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc add_cell {block master_name name pins} {
    set inst [odb::dbInst_create $block [master $master_name] [escaped $name]]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

proc add_net {block name} {
    return [odb::dbNet_create $block [escaped $name]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Registers are found by their RTL name, without the suffix that synthesis
# adds for the register kind.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        dict set registers [regsub {\$_\w+_$} [plain_name $inst] {}] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "target: no register $name"
    }
    return [dict get $::registers $name]
}

proc output_net {name} {
    return [[[register $name] findITerm QN] getNet]
}

# nets of a repeater tree with their polarity, and the pins that it feeds
proc tree {net {inverted 0}} {
    set nets [list [list $net $inverted]]
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set child [[$inst findITerm Y] getNet]
            set flip [string match INV* [[$inst getMaster] getName]]
            lassign [tree $child [expr {$inverted ^ $flip}]] child_nets child_pins
            lappend nets {*}$child_nets
            lappend pins {*}$child_pins
        } else {
            lappend pins [list $iterm $inverted]
        }
    }
    return [list $nets $pins]
}

# a net of the given polarity in the repeater tree of a register output
proc polar_net {name inverted} {
    foreach entry [lindex [tree [output_net $name] 1] 0] {
        lassign $entry net polarity
        if {$polarity == $inverted} {
            return $net
        }
    }
    error "target: no net of polarity $inverted behind $name"
}

# accumulators that a cell's output reaches through logic
set reached [dict create]
proc reach {inst} {
    global reached
    set name [$inst getName]
    if {[dict exists $reached $name]} {
        return [dict get $reached $name]
    }
    dict set reached $name {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            lappend found port
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {[is_register $other]} {
                if {[regexp {^(g_slice\[\d+\]\.u_slice\.u_line_\w+\.g_element\[\d+\])\.u_accumulator\.} \
                        [plain_name $other] -> element]} {
                    lappend found $element
                } else {
                    lappend found [$other getName]
                }
            } else {
                lappend found {*}[reach $other]
            }
        }
    }
    set found [lsort -unique $found]
    dict set reached $name $found
    return $found
}

set reset [polar_net rst 0]
set commit [polar_net u_line_control.commit 0]
set commit_n [output_net u_line_control.commit]
set commit_nets [lmap entry [lindex [tree $commit_n] 0] {lindex $entry 0}]

# pending mask, loaded from the entry registers by a type 3 entry at address 0
set entry_gate [$block findInst u_param_rx.u_entry_gate.u_cell]
set type_three [add_net $block u_param_rx.mask_type]
add_cell $block NOR3x1_ASAP7_75t_R u_param_rx.mask_type_gate [dict create \
    A [output_net u_param_rx.valid_q] B [output_net {u_param_rx.type_q[0]}] \
    C [output_net {u_param_rx.type_q[1]}] Y $type_three]
set group_zero [add_net $block u_param_rx.mask_group]
add_cell $block AND4x1_ASAP7_75t_R u_param_rx.mask_group_gate [dict create \
    A [output_net {u_param_rx.entry_group[0]}] B [output_net {u_param_rx.entry_group[1]}] \
    C [output_net {u_param_rx.entry_group[2]}] D [output_net {u_param_rx.entry_group[3]}] Y $group_zero]
set mask_enable [add_net $block u_param_rx.mask_enable]
add_cell $block AO21x1_ASAP7_75t_R u_param_rx.mask_enable_gate [dict create \
    A1 $type_three A2 $group_zero B $reset Y $mask_enable]
set mask_clock [add_net $block u_param_rx.mask_clk]
add_cell $block ICGx1_ASAP7_75t_R u_param_rx.u_mask_gate.u_cell [dict create \
    CLK [[$entry_gate findITerm CLK] getNet] ENA $mask_enable SE [[$entry_gate findITerm SE] getNet] GCLK $mask_clock]

set pending_nets {}
for {set bit 0} {$bit < 64} {incr bit} {
    set entry [register "u_param_rx.entry\[$bit\]"]
    set data [add_net $block "u_param_rx.mask_next\[$bit\]"]
    add_cell $block NOR2x1_ASAP7_75t_R "u_param_rx.mask_next_gate\[$bit\]" [dict create \
        A $reset B [[$entry findITerm QN] getNet] Y $data]
    set pending_n [add_net $block "u_param_rx.mask_n\[$bit\]"]
    add_cell $block SDFHx1_ASAP7_75t_R "u_param_rx.mask\[$bit\]\$_DFF_P_" [dict create \
        CLK $mask_clock D $data SE [[$entry findITerm SE] getNet] QN $pending_n]
    lappend pending_nets $pending_n
}

# Active mask of each slice, taken at the commit, bit 8 h + k for slot k of
# line h. Slot k of slice s is element 8 row + column of the partition.
set line_names {u_line_west u_line_east}
set tree_nets {}
set active_nets [dict create]
set added_gates 0
set moved_pins 0
for {set slice 0} {$slice < 4} {incr slice} {
    set prefix "g_slice\[$slice\].u_slice"
    set control [register "$prefix.control_active\[14\]"]
    for {set bit 0} {$bit < 16} {incr bit} {
        set line [expr {$bit / 8}]
        set slot [expr {$bit % 8}]
        set row [expr {4 * ($slice / 2) + $slot / 2}]
        set column [expr {4 * ($slice % 2) + 2 * $line + $slot % 2}]
        set pending [lindex $pending_nets [expr {8 * $row + $column}]]
        set active_n [add_net $block "$prefix.mask_active_n\[$bit\]"]
        dict set active_nets $slice $bit $active_n
        set data [add_net $block "$prefix.mask_active_next\[$bit\]"]
        add_cell $block AOI221x1_ASAP7_75t_R "$prefix.mask_active_gate\[$bit\]" [dict create \
            A1 $commit A2 $pending B1 $commit_n B2 $active_n C $reset Y $data]
        add_cell $block SDFHx1_ASAP7_75t_R "$prefix.mask_active\[$bit\]\$_DFFE_PP_" [dict create \
            CLK [[$control findITerm CLK] getNet] D $data SE [[$control findITerm SE] getNet] QN $active_n]
    }

    # The slice's clear is the OR of commit and the inverted enable bit, and
    # reaches the accumulators through a tree of buffers and inverters. Its
    # gate is the one whose inputs all come from these two registers.
    set enable_nets [lmap entry [lindex [tree [output_net "$prefix.control_active\[14\]"]] 0] {lindex $entry 0}]
    set clear_gate ""
    foreach entry [lindex [tree [output_net "$prefix.control_active\[14\]"]] 1] {
        set gate [[lindex $entry 0] getInst]
        if {[$gate findITerm Y] eq "NULL"} continue
        set sources {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                lappend sources [expr {$net in $commit_nets ? "commit" : ($net in $enable_nets ? "enable" : "other")}]
            }
        }
        if {[lsort $sources] eq {commit enable}} {
            set clear_gate $gate
        }
    }
    if {$clear_gate eq ""} {
        error "target: no clear gate in slice $slice"
    }
    lassign [tree [[$clear_gate findITerm Y] getNet]] clear_nets clear_pins
    lappend tree_nets {*}[lmap entry $clear_nets {lindex $entry 0}]

    # clear pins by element and polarity
    set pins [dict create]
    foreach entry $clear_pins {
        lassign $entry iterm inverted
        set elements [reach [$iterm getInst]]
        if {[llength $elements] != 1 || [string first "$prefix.u_line_" [lindex $elements 0]] != 0} {
            error "target: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the clear of slice $slice\
                reaches [join $elements {, }]"
        }
        dict lappend pins [lindex $elements 0] [list $iterm $inverted]
    }

    # Each element takes its clear from the inverted clear net that already
    # feeds most of its pins, so the new gate replaces no repeater.
    for {set bit 0} {$bit < 16} {incr bit} {
        set element "$prefix.[lindex $line_names [expr {$bit / 8}]].g_element\[[expr {$bit % 8}]\]"
        if {![dict exists $pins $element]} {
            error "target: no clear pin of $element"
        }
        set sources [dict create]
        foreach entry [dict get $pins $element] {
            lassign $entry iterm inverted
            if {$inverted} {
                dict incr sources [[$iterm getNet] getName]
            }
        }
        if {[dict size $sources] == 0} {
            foreach entry $clear_nets {
                if {[lindex $entry 1]} {
                    dict set sources [[lindex $entry 0] getName] 0
                }
            }
        }
        set source [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $sources] 0]]
        set active_n [dict get $active_nets $slice $bit]
        set element_nets [dict create]
        foreach entry [dict get $pins $element] {
            lassign $entry iterm inverted
            if {![dict exists $element_nets $inverted]} {
                set suffix [expr {$inverted ? "element_clear_n" : "element_clear"}]
                set cell [expr {$inverted ? "AND2x2_ASAP7_75t_R" : "NAND2x1_ASAP7_75t_R"}]
                set net [add_net $block "$element.$suffix"]
                add_cell $block $cell "$element.${suffix}_gate" [dict create A $source B $active_n Y $net]
                dict set element_nets $inverted $net
                incr added_gates
            }
            $iterm disconnect
            $iterm connect [dict get $element_nets $inverted]
            incr moved_pins
        }
    }
    puts "target: slice $slice clear from [$clear_gate getName], [llength $clear_pins] pins on [llength $clear_nets] nets"
}
puts "target: $added_gates element clear gates, $moved_pins pins moved to them"

# Repeaters of the clear trees that lost all their loads go, leaves first.
set swept 0
foreach net [lreverse $tree_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set source [driver $net]
    if {$loads == 0 && $source ne "" && [is_repeater [$source getInst]]} {
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $net
        incr swept
    }
}
puts "target: $swept repeaters without loads removed"
