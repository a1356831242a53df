source flow/open.tcl
set block [ord::get_db_block]
set faults {}

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $::env(REPORT).constrained.rpt
set report [open $::env(REPORT).constrained.rpt]
set findings {}
foreach line [split [read $report] "\n"] {
    if {[string trim $line] ne "" && ![regexp {^\[(INFO|WARNING) } $line]} {
        lappend findings $line
    }
}
close $report
if {[llength $findings]} {
    lappend faults "timing checks: see $::env(REPORT).constrained.rpt"
}

# Macros must be placed and fixed, inside the core, clear of each other and
# never turned by 90 degrees.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "grid $net: $message"
    }
}

foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] fault(s) in the placed design"
}
puts "placed design checks passed"
