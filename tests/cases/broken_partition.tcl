# ==============================================================================
# broken_partition.tcl: placed partition with known floorplan faults
# ==============================================================================

# Input for flow/check_design.tcl, which must fail on the result: one macro
# turned so that its pins face its partner, one port moved to the south edge,
# one scan flop taken off scan_en and one chain cut at a flop's SI pin.
read_db build/rse_partition/5_2_place.odb
set block [ord::get_db_block]

set macro [$block findInst u_table.u_way_1.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM

set pin [lindex [[$block findBTerm fp_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$box xMin]}] 0 [expr {[$box xMin] + $width}] $height

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        break
    }
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect [[$inst findITerm QN] getNet]
        break
    }
}

write_db build/rse_partition/broken.odb
