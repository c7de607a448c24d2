# LEAF BALANCE
# The tree builder leaves the top's leaf buffers 70 ps apart at placement (tree
# K7, 542 to 612 ps, a tenth of them after 588 ps), while the registers at the
# ports must arrive within 47 ps of each other and the ingress paths into the
# far slices have no picoseconds to spare. The top registers' delay chain first
# gives back what lets the latest tenth of the leaves meet the slices' flops.
# Early leaves then get delay buffers in front of them. Moving a late leaf up
# the tree loaded its new parent and made the parent's other leaves late.
source flow/leaf_balance.tcl
set leaf_tolerance 8.0

# The chain's last buffer goes: its loads take its input net.
proc remove_chain_end {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match top_register_delay_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set chained 0
        foreach iterm [$output getITerms] {
            if {[string match top_register_delay_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                set chained 1
            }
        }
        if {$chained} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        return $name
    }
    return ""
}

estimate_parasitics -placement
set target [expr {[group_arrival 0] + $slice_insertion}]
for {set pass 0} {$pass < 3} {incr pass} {
    set late_tenth [quantile [dict values [leaf_arrivals reduce_slice]] 0.9]
    if {$late_tenth < $target + $leaf_tolerance} {
        break
    }
    set removed [remove_chain_end]
    if {$removed eq ""} {
        break
    }
    estimate_parasitics -placement
    puts [format "leaf balance: latest tenth of the leaves at %.1f ps against %.1f ps, %s removed" \
        $late_tenth $target $removed]
}

delay_early_leaves reduce_slice $target $leaf_tolerance
move_late_sinks reduce_slice $target $leaf_tolerance
report_leaves reduce_slice [expr {[group_arrival 0] + $slice_insertion}]

# SCAN REORDER
source flow/scan_reorder.tcl
reorder_chains
