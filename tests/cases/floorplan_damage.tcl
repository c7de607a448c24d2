set block [ord::get_db_block]

# EAST SRAM FACING THE WALL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set east $inst
    }
}
$east setPlacementStatus PLACED
$east setOrient MY

# INGRESS PIN ON THE NORTH EDGE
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

# FIRST CHAIN CUT AT ITS HEAD
set net [[$block findBTerm "scan_in\[0\]"] getNet]
while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            set next NULL
            break
        }
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set net $next
}
