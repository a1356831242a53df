# Every flop becomes its scan twin of the same size and threshold. The
# instance keeps its name, place and D, CLK and QN nets, SE joins scan_en,
# and SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $name -> base suffix]} continue
    if {![dict exists $scan_swap $base]} continue
    set new_master [$db findMaster "[dict get $scan_swap $base]_$suffix"]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $inst_name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $inst setOrigin {*}$origin
        $inst setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops"
