source flow/setup.tcl
source flow/scan.tcl
set_thread_count $threads

# DESIGN
read_db $build_dir/2_floorplan.odb
read_libraries {ss}
read_sdc constraints/duc_func.sdc

# Held at 0, scan_en carries no slew, so repair would leave the SE pin of
# every flop on one port buffer. It is set free here, without a clock in
# func, so that its fanout is buffered like any other net.
unset_case_analysis [get_ports scan_en]

set_parasitic_model
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# The detailed placer takes the partial blockages over the bank channels for
# full ones and cannot legalize the cells inside, so they go once global
# placement has spread the cells.
set blockages [[ord::get_db_block] getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
stitch_scan_chains $build_dir/reports/scan_chains.tsv
write_db $build_dir/3_1_global.odb

# PORT BUFFERS AND TIES
# Synthesis leaves one tie cell of each kind for the whole block. Each load
# gets its own next to it, so no constant crosses the die.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

# SCAN ENABLE TREE
build_enable_tree

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# Timing repair leaves some new drivers over their slew limit, which a
# second electrical repair mends.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 10
repair_design
detailed_placement
check_placement -verbose

# SUPPLIES
# Port buffers, ties and repair buffers come without supply connections.
global_connect

write_db $build_dir/3_place.odb
