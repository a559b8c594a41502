source flow/setup.tcl

# The clock tree stage follows the placement stage and is not written yet.
error "cts: the clock tree stage is not written yet"
