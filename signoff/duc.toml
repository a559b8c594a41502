include = "signoff/duc.limits.toml"
design = "design.json"

# The routed block holds about 95,000 cells, and the default time-outs were
# set for blocks of a few thousand.
patience = 4

# The ECO round writes the patched block into a folder of its own, and
# its synthesis of the new RTL is the netlist that the patched block must
# equal.
[files]
synth = "build/duc_eco/1_synth.v"
odb = "build/duc_eco/6_final.odb"
gds = "build/duc_eco/6_final.gds"

# ECO ROUND
# The layout of release 1.2 is held: no start cell moves, and the ports,
# pins, outline and clock tree stay as they were. The names under except are
# those of the round's patch record, listed by flow/frozen_except.py.
[frozen]
start = "build/duc_eco/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "place6352", "place6353", "_100279_", "_100284_", "_100285_",
  "_100286_", "_100287_", "_112700_", "_112702_", "_112705_",
  "_112707_", "_112709_", "_112715_", "_112717_", "_112718_",
  "_112719_", "_112720_", "_112721_", "_112722_", "_112723_",
  "_112724_", "_112725_", "_112726_", "_112727_", "_112728_",
  "_112729_", "_112730_", "_112732_", "_112733_", "_112735_",
  "_112736_", "_112737_", "_112738_", "_112739_", "_112740_",
  "_112741_", "_112742_", "_112743_", "_112744_", "_112745_",
  "_112746_", "_112747_", "_112748_", "_112749_", "_112750_",
  "_112751_", "_112752_", "_112754_", "_112755_", "_112756_",
  "_112757_", "_112758_", "_112759_", "_112760_", "_112761_",
  "_112762_", "_112764_", "_112765_", "_112766_", "_112767_",
  "_112768_", "_112769_", "_112770_", "_112771_", "_112773_",
  "_112774_", "_112775_", "_112776_", "_112777_", "_112778_",
  "_112779_", "_112780_", "_112782_", "_112784_", "_112785_",
  "_112786_", "_112787_", "_112788_", "_112789_", "_112790_",
  "_112791_", "_112792_", "_112793_", "_112794_", "_112795_",
  "_112796_", "_112797_", "_112799_", "_112800_", "_112802_",
  "_112803_", "_112804_", "_112805_", "_112806_", "_112807_",
  "_112809_", "_112810_", "_112811_", "_112812_", "_112813_",
  "_112814_", "_112815_", "_112816_", "_112817_", "_112818_",
  "_112819_", "_112820_", "_112822_", "_112823_", "_112824_",
  "_112825_", "_112826_", "_112827_", "_112828_", "_112829_",
  "_112830_", "_112832_", "_112833_", "_112834_", "_112835_",
  "_112836_", "_112837_", "_112838_", "_112839_", "_112841_",
  "_112842_", "_112843_", "_112844_", "_112845_", "_112846_",
  "_112847_", "_112848_", "_112850_", "_112852_", "_112853_",
  "_112854_", "_112855_", "_112856_", "_112857_", "_112858_",
  "_112859_", "_112860_", "_112861_", "_112862_", "_112863_",
  "_112864_", "_112865_", "_112866_", "_112867_", "_112868_",
  "_112869_", "_112870_", "_112871_", "_112872_", "_112873_",
  "_112874_", "_112875_", "_112876_", "_112877_", "_112878_",
  "_112879_", "_112880_", "_112881_", "_112882_", "_112883_",
  "_112884_", "_112885_", "_112886_", "_112887_", "_112888_",
  "_112889_", "_112890_", "_112891_", "_112892_", "_112893_",
  "_112894_", "_112895_", "_112896_", "_112897_", "_112898_",
  "_112899_", "_112900_", "_112901_", "_112902_", "_112903_",
  "_112904_", "_112905_", "_112906_", "_147529_", "_147530_",
  "_147531_", "_147532_", "_147533_", "_147534_", "_147535_",
  "_147536_", "_147537_", "_147538_", "_147539_", "_147540_",
  "_148150_",
]
reason = "the 201 gates named are the old cones of dac_i and dac_q (the data reset of release 1.4) and of u_align.fresh_q (_100279_ to _100287_ and _148150_, the flush mend of release 1.6), swept once the patch drove their D pins"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/duc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duc_shift.sdc"]

# PORT BUDGETS
# The scan ports get 400 ps outside the block in every mode. In shift the
# functional ports keep their functional budgets.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]

# scan_en is held low in func and free in shift, where it is timed against
# every shift clock.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "lane*_data*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "lane*_valid"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "rb_*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

# HAND-OFF VIEWS
# The committed abstract and the timing models of both modes at both
# corners, renewed by make update-views, must equal those of every new build.
[[rebuilt]]
committed = "views/duc.lef"
built = "build/duc_eco/handoff/duc.lef"

[[rebuilt]]
committed = "views/duc_func_SS.lib"
built = "build/duc_eco/handoff/duc_func_SS.lib"

[[rebuilt]]
committed = "views/duc_func_FF.lib"
built = "build/duc_eco/handoff/duc_func_FF.lib"

[[rebuilt]]
committed = "views/duc_shift_SS.lib"
built = "build/duc_eco/handoff/duc_shift_SS.lib"

[[rebuilt]]
committed = "views/duc_shift_FF.lib"
built = "build/duc_eco/handoff/duc_shift_FF.lib"

# The reading of the views fails on a shift model without the scan_en arcs,
# and on an abstract that leaves the north edge open as release 1.0 did.
[[fault]]
name = "shift_model_without_scan_en"
build = "python3 tests/cases/damage_model_arcs.py build/duc_eco/handoff/duc_shift_SS.lib scan_en"
command = "make check-views"
says = "FAIL port scan_en: no constrained max path to core_clk"
release = true
needs = ["build/duc_eco/handoff/duc.lef", "build/duc_eco/handoff/duc.v", "build/duc_eco/handoff/duc_func_SS.lib", "build/duc_eco/handoff/duc_func_FF.lib", "build/duc_eco/handoff/duc_shift_SS.lib", "build/duc_eco/handoff/duc_shift_FF.lib"]

[[fault]]
name = "abstract_open_at_north_edge"
build = "python3 tests/cases/damage_abstract_gap.py build/duc_eco/handoff/duc.lef"
command = "make check-views"
says = "FAIL abstract: M2 open inside the outline at x 0.000 to 241.542 um, from y 161.159 um"
release = true
needs = ["build/duc_eco/handoff/duc.lef", "build/duc_eco/handoff/duc.v", "build/duc_eco/handoff/duc_func_SS.lib", "build/duc_eco/handoff/duc_func_FF.lib", "build/duc_eco/handoff/duc_shift_SS.lib", "build/duc_eco/handoff/duc_shift_FF.lib"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after global placement; the RTL has the scan ports with scan_out tied low"

# CROSSINGS
# Synthesis names a register after the port it drives where it can, so the
# Gray write pointer goes by the synchronizer's d and the lane reset flag by
# lane_rx's lane_rst. The names were read from the final netlist of the
# routed database (crossings/crossings.tsv of a signoff run).
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_wr_sync.d"]
to = ["u_lane*.u_wr_sync.stage_q"]
reason = "Gray write pointer from each lane clock into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.rd_gray"]
to = ["u_lane*.u_rd_sync.stage_q"]
reason = "Gray read pointer from the core into each lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.lane_rst"]
to = ["u_lane*.u_rst_flag_sync.stage_q"]
reason = "lane reset flag into the core, which then ignores the lane's pointer until the lane is flushed"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.core_flag_q"]
to = ["u_lane*.u_core_rst_sync.stage_q"]
reason = "core reset flag into each lane, which then stops writing; the flag is a core register that stays set until the lane shows a cleared write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.toggle_q"]
to = ["u_lane*.u_toggle_sync.stage_q"]
reason = "lane clock toggle into the core watchdog"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_word*.word_q"]
reason = "elastic buffer words, read through the head multiplexer only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane*_rst_n"]
reason = "outside reset pins, asserted asynchronously and released through their reset_sync chains"

# POWER
# The activity is taken over the workload's steady window, after
# configuration and buffer fill, since the gated macro clocks make the run
# average about a quarter lower. One source point a bump, on the M9 strap of its net nearest the bump's
# centre. The bumps stand on a 50 um grid from (25, 25) um, VDD and VSS
# alternating. The points are copied from reports/bumps.txt of the floorplan
# stage.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["M9", 27.68, 25.0], ["M9", 123.68, 25.0], ["M9", 226.08, 25.0], ["M9", 72.48, 75.0], ["M9", 174.88, 75.0], ["M9", 27.68, 125.0], ["M9", 123.68, 125.0], ["M9", 226.08, 125.0]]
sources.VSS = [["M9", 75.68, 25.0], ["M9", 178.08, 25.0], ["M9", 24.48, 75.0], ["M9", 126.88, 75.0], ["M9", 222.88, 75.0], ["M9", 75.68, 125.0], ["M9", 178.08, 125.0]]

# OWN CHECKS
# One planted fault for each own check, which must fail on it and print its line.
[[fault]]
name = "late_payload"
patch = "tests/cases/late_payload.patch"
command = "make check-latency"
says = "not written within 10 cycles"

[[fault]]
name = "slot_count_no_reset"
patch = "tests/cases/slot_count_no_reset.patch"
command = "make check-xprop"
says = "xprop_tb: dac_channel unknown in 274 of 281 cycles"

[[fault]]
name = "horner_no_rounding"
patch = "tests/cases/horner_no_rounding.patch"
command = "make check-model"
says = "FAIL Horner case 0, h = [-1001, 0, 0, 0] mu = 32768: model -126, case -125"

[[fault]]
name = "gate_enable_low"
build = "DB=build/duc/3_place.odb OUTPUT=build/duc/3_place_damaged.odb openroad -exit -no_init tests/cases/damage_gate_enable.tcl && mv build/duc/3_place_damaged.odb build/duc/3_place.odb"
command = "make check-floorplan"
says = "FAIL 1 of 178 clock gates take SE from elsewhere than scan_en, first u_buf1.u_bank1.u_gate.u_icg"
needs = ["build/duc/2_floorplan.odb", "build/duc/3_place.odb"]

[[fault]]
name = "slvt_third"
build = "DB=build/duc_eco/6_final.odb OUTPUT=build/duc_eco/6_final_slvt.odb openroad -exit -no_init tests/cases/damage_vt.tcl && mv build/duc_eco/6_final_slvt.odb build/duc_eco/6_final.odb"
command = "make check-vt"
says = "FAIL SLVT share 34.8% over 25%"
release = true
needs = ["build/duc_eco/6_final.odb"]

[[fault]]
name = "clock_leaf_slowed"
build = "DB=build/duc_eco/6_final.odb OUTPUT=build/duc_eco/6_final_damaged.odb openroad -exit -no_init tests/cases/damage_clock.tcl && mv build/duc_eco/6_final_damaged.odb build/duc_eco/6_final.odb"
command = "make check-clocks"
says = "FAIL core_clk at ss: skew 160.4 ps over 80 ps"
release = true
needs = ["build/duc_eco/6_final.odb", "build/duc_eco/6_final_SS.spef", "build/duc_eco/6_final_FF.spef"]

[[fault]]
name = "gray_bit_delayed"
build = "DB=build/duc_eco/6_final.odb OUTPUT=build/duc_eco/6_final_damaged.odb openroad -exit -no_init tests/cases/damage_gray.tcl && mv build/duc_eco/6_final_damaged.odb build/duc_eco/6_final.odb"
command = "make check-gray"
says = "FAIL lane1.rd_gray: delay 1085.8 ps at ss, over 700 ps"
release = true
needs = ["build/duc_eco/6_final.odb", "build/duc_eco/6_final_SS.spef", "build/duc_eco/6_final_FF.spef"]

[[fault]]
name = "scan_flops_swapped"
build = "DB=build/duc_eco/6_final.odb OUTPUT=build/duc_eco/6_final_damaged.odb openroad -exit -no_init tests/cases/damage_scan_order.tcl && mv build/duc_eco/6_final_damaged.odb build/duc_eco/6_final.odb"
command = "make check-scan"
says = "scan_shift: chain 7 position 99 holds chan_step\\[38\\]$_DFF_P_ in the netlist, not chan_mu_recip\\[24\\]$_DFF_P_"
release = true
needs = ["build/duc_eco/6_final.odb", "build/duc/reports/4_cts.scan_chains.tsv"]
