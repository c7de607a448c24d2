# GATE BALANCE
# R3's routed tree clocked the decoder's first stage 75 ps before the queue's
# head select that feeds it, where its tree stage had read 35 ps on the
# placement estimate. The gates are balanced again on the routed extraction,
# ahead of the repairs (flow/gate_balance.tcl).
source flow/gate_balance.tcl
balance_gates 1 0
