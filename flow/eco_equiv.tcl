yosys -import

# NEXT STATES OF BOTH GENERIC NETLISTS
# The structural comparison of eco_compare.py also flags registers whose
# cones yosys only rebalanced, such as the operands of a wide AND swapped.
# equiv_simple proves every matched signal one clock step deep, and those
# left unproven mark the cones that really changed. The asynchronous reset
# flops are made synchronous for the solver, alike in both netlists.
read_json $::env(START_GENERIC)
yosys rename $::env(TOP) gold
async2sync
design -stash gold

read_json $::env(NEW_GENERIC)
yosys rename $::env(TOP) gate
async2sync
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
tee -o $::env(OUTPUT_DIR)/equiv_status.txt equiv_status
write_json $::env(OUTPUT_DIR)/equiv.json
