source flow/scan_reorder.tcl
reorder_chains

# GATE BALANCE
# Gated registers to the mean of the ungated ones (flow/gate_balance.tcl)
source flow/gate_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_gates 3 1
