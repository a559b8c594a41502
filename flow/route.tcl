source flow/setup.tcl

# The routing stage follows the clock tree stage and is not written yet.
error "route: the routing stage is not written yet"
