# A slice whose east residual SRAM faces the wall, one ingress pin moved to the
# north edge and one chain cut short. check_floorplan must reject it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set east $inst
    }
}
$east setPlacementStatus PLACED
$east setOrient MY

set pin [$block findBTerm "in_flit\[0\]"]
set die [$block getDieArea]
foreach bpin [$pin getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        set x [$die xCenter]
        odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 192}] [expr {$x + 12}] [$die yMax]
    }
}

set first [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$first getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    }
}
