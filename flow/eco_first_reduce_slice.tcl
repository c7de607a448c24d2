# USEFUL SKEW ON THE ROUTED EXTRACTION
# R3's routed tree clocked the decoder's first stage 75 ps before the queue's
# head select that feeds it, where its tree stage had read 35 ps on the
# placement estimate. On R3's routed database the three steps below, in this
# order and with the new buffers' nets not yet extracted, took setup at SS
# from -60.97 ps (TNS -13,581 ps) as follows (runs/slice_signoff.rst, R4):
# - the gates balanced once more (flow/gate_balance.tcl): -59.08 ps, TNS
#   -6,059 ps;
# - registers at the start of misses, with slack on their own inputs, clocked
#   one level higher (flow/launch_advance.tcl): -50.86 ps;
# - registers at the end of misses, with slack on their outputs and hold to
#   spare on their inputs, clocked through up to four delay buffers of their
#   own (flow/launch_advance.tcl); alone on R3, the first 40 of them with up
#   to three buffers took setup to -56.06 ps and TNS to -11,829 ps.
# The repairs that follow in flow/eco.tcl mend hold where these steps cost it.
source flow/gate_balance.tcl
source flow/launch_advance.tcl
balance_gates 1 0
launch_advance 64 10.0
capture_delay 400 4 20.0 12.0
puts "eco: after the useful-skew steps"
report_worst_slack -max
report_worst_slack -min
report_tns
