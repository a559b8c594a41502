include = "signoff/duc_t6.limits.toml"
design = "designs/duc_t6.json"

# The routed block holds about 95,000 cells, and the default time-outs were
# set for blocks of a few thousand.
patience = 4

# The ECO round writes the patched block into a folder of its own, and
# its synthesis of the new RTL is the netlist that the patched block must
# equal.
[files]
synth = "build/duc_t6_eco/1_synth.v"
odb = "build/duc_t6_eco/6_final.odb"
gds = "build/duc_t6_eco/6_final.gds"

# ECO ROUND
# The layout of release 1.2 is held: no start cell moves, and the ports,
# pins, outline and clock tree stay as they were. The names under except are
# those of the round's patch record, listed by flow/frozen_except.py.
[frozen]
start = "build/duc_t6_eco/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "spare_*",
  "_103471_", "_103472_", "_103474_", "_103476_", "_105767_",
  "_105768_", "_105769_", "_105770_", "_105771_", "_105772_",
  "_105773_", "_105774_", "_105775_", "_105776_", "_105777_",
  "_105778_", "_105779_", "_105780_", "_105781_", "_105782_",
  "_105783_", "_105784_", "_105785_", "_105786_", "_116657_",
  "_116659_", "_116662_", "_116664_", "_116666_", "_116672_",
  "_116674_", "_116675_", "_116676_", "_116677_", "_116678_",
  "_116679_", "_116680_", "_116681_", "_116683_", "_116684_",
  "_116685_", "_116686_", "_116687_", "_116688_", "_116689_",
  "_116690_", "_116692_", "_116693_", "_116694_", "_116695_",
  "_116696_", "_116697_", "_116698_", "_116699_", "_116700_",
  "_116701_", "_116702_", "_116703_", "_116704_", "_116705_",
  "_116706_", "_116707_", "_116708_", "_116709_", "_116711_",
  "_116712_", "_116713_", "_116714_", "_116715_", "_116716_",
  "_116717_", "_116718_", "_116719_", "_116721_", "_116722_",
  "_116723_", "_116724_", "_116725_", "_116726_", "_116727_",
  "_116728_", "_116730_", "_116731_", "_116732_", "_116733_",
  "_116734_", "_116735_", "_116736_", "_116737_", "_116739_",
  "_116741_", "_116742_", "_116743_", "_116744_", "_116745_",
  "_116746_", "_116747_", "_116748_", "_116750_", "_116751_",
  "_116752_", "_116753_", "_116754_", "_116755_", "_116756_",
  "_116757_", "_116759_", "_116760_", "_116761_", "_116762_",
  "_116763_", "_116764_", "_116765_", "_116766_", "_116767_",
  "_116768_", "_116769_", "_116770_", "_116771_", "_116772_",
  "_116773_", "_116774_", "_116775_", "_116776_", "_116778_",
  "_116779_", "_116780_", "_116781_", "_116782_", "_116783_",
  "_116784_", "_116785_", "_116786_", "_116788_", "_116789_",
  "_116790_", "_116791_", "_116792_", "_116793_", "_116794_",
  "_116795_", "_116797_", "_116798_", "_116799_", "_116800_",
  "_116801_", "_116802_", "_116803_", "_116804_", "_116806_",
  "_116808_", "_116809_", "_116810_", "_116811_", "_116812_",
  "_116813_", "_116814_", "_116815_", "_116817_", "_116818_",
  "_116819_", "_116820_", "_116821_", "_116822_", "_116823_",
  "_116824_", "_116825_", "_116826_", "_116827_", "_116828_",
  "_116829_", "_116830_", "_116831_", "_116832_", "_116833_",
  "_116834_", "_116835_", "_116836_", "_116837_", "_116838_",
  "_116839_", "_116840_", "_116841_", "_116842_", "_116843_",
  "_116844_", "_116845_", "_116846_", "_116847_", "_116848_",
  "_116849_", "_116850_", "_116851_", "_116852_", "_116853_",
  "_116854_", "_116855_", "_116856_", "_116857_", "_116858_",
  "_116859_", "_116860_", "_116861_", "_116862_", "_116863_",
  "_155032_", "_155033_", "_155034_", "_155035_", "_155036_",
  "_155037_", "_155048_", "_155049_", "_155050_", "_155051_",
  "_155052_", "_155053_", "_156391_",
]
reason = "spare cells, 80 flip-flops among them, are added for later metal-only changes; the 218 gates named are the old cones of u_regs.push_data_q[13] (_105767_ to _105786_, the ID value), of dac_i and dac_q (the data reset of release 1.4) and of u_align.fresh_q (_103471_ to _103476_ and _156391_, the flush mend of release 1.6), swept once the patch drove their D pins"

# Flat timing at a top has cost a block 4 to 6 ps of hold, so the block
# keeps 6 ps at every corner.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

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
committed = "views/duc_t6.lef"
built = "build/duc_t6_eco/handoff/duc_t6.lef"

[[rebuilt]]
committed = "views/duc_t6_func_SS.lib"
built = "build/duc_t6_eco/handoff/duc_t6_func_SS.lib"

[[rebuilt]]
committed = "views/duc_t6_func_FF.lib"
built = "build/duc_t6_eco/handoff/duc_t6_func_FF.lib"

[[rebuilt]]
committed = "views/duc_t6_shift_SS.lib"
built = "build/duc_t6_eco/handoff/duc_t6_shift_SS.lib"

[[rebuilt]]
committed = "views/duc_t6_shift_FF.lib"
built = "build/duc_t6_eco/handoff/duc_t6_shift_FF.lib"

# The reading of the views fails on a shift model without the scan_en arcs,
# and on an abstract that leaves the north edge open as release 1.0 did.
[[fault]]
name = "shift_model_without_scan_en"
build = "python3 tests/cases/damage_model_arcs.py build/duc_t6_eco/handoff/duc_t6_shift_SS.lib scan_en"
command = "make LEVEL=duc_t6 check-views"
says = "FAIL port scan_en: no constrained max path to core_clk"
release = true
needs = ["build/duc_t6_eco/handoff/duc_t6.lef", "build/duc_t6_eco/handoff/duc_t6.v", "build/duc_t6_eco/handoff/duc_t6_func_SS.lib", "build/duc_t6_eco/handoff/duc_t6_func_FF.lib", "build/duc_t6_eco/handoff/duc_t6_shift_SS.lib", "build/duc_t6_eco/handoff/duc_t6_shift_FF.lib"]

[[fault]]
name = "abstract_open_at_north_edge"
build = "python3 tests/cases/damage_abstract_gap.py build/duc_t6_eco/handoff/duc_t6.lef"
command = "make LEVEL=duc_t6 check-views"
says = "FAIL abstract: M2 open inside the outline at x 0.000 to 245.160 um, from y 163.589 um"
release = true
needs = ["build/duc_t6_eco/handoff/duc_t6.lef", "build/duc_t6_eco/handoff/duc_t6.v", "build/duc_t6_eco/handoff/duc_t6_func_SS.lib", "build/duc_t6_eco/handoff/duc_t6_func_FF.lib", "build/duc_t6_eco/handoff/duc_t6_shift_SS.lib", "build/duc_t6_eco/handoff/duc_t6_shift_FF.lib"]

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
command = "make LEVEL=duc_t6 check-latency"
says = "not written within 10 cycles"

[[fault]]
name = "slot_count_no_reset"
patch = "tests/cases/slot_count_no_reset.patch"
command = "make LEVEL=duc_t6 check-xprop"
says = "xprop_tb: dac_channel unknown in 274 of 281 cycles"

[[fault]]
name = "horner_no_rounding"
patch = "tests/cases/horner_no_rounding.patch"
command = "make LEVEL=duc_t6 check-model"
says = "FAIL Horner case 0, h = [-1001, 0, 0, 0] mu = 32768: model -126, case -125"

[[fault]]
name = "gate_enable_low"
build = "DB=build/duc_t6/3_place.odb OUTPUT=build/duc_t6/3_place_damaged.odb openroad -exit -no_init tests/cases/damage_gate_enable.tcl && mv build/duc_t6/3_place_damaged.odb build/duc_t6/3_place.odb"
command = "make LEVEL=duc_t6 check-floorplan"
says = "FAIL 1 of 178 clock gates take SE from elsewhere than scan_en, first u_buf1.u_bank1.u_gate.u_icg"
needs = ["build/duc_t6/2_floorplan.odb", "build/duc_t6/3_place.odb"]

[[fault]]
name = "slvt_third"
build = "DB=build/duc_t6_eco/6_final.odb OUTPUT=build/duc_t6_eco/6_final_slvt.odb openroad -exit -no_init tests/cases/damage_vt.tcl && mv build/duc_t6_eco/6_final_slvt.odb build/duc_t6_eco/6_final.odb"
command = "make LEVEL=duc_t6 check-vt"
says = "FAIL SLVT share 34.3% over 25%"
release = true
needs = ["build/duc_t6_eco/6_final.odb"]

[[fault]]
name = "clock_leaf_slowed"
build = "DB=build/duc_t6_eco/6_final.odb OUTPUT=build/duc_t6_eco/6_final_damaged.odb openroad -exit -no_init tests/cases/damage_clock.tcl && mv build/duc_t6_eco/6_final_damaged.odb build/duc_t6_eco/6_final.odb"
command = "make LEVEL=duc_t6 check-clocks"
says = "FAIL core_clk at ss: skew 168.2 ps over 80 ps"
release = true
needs = ["build/duc_t6_eco/6_final.odb", "build/duc_t6_eco/6_final_SS.spef", "build/duc_t6_eco/6_final_FF.spef"]

[[fault]]
name = "gray_bit_delayed"
build = "DB=build/duc_t6_eco/6_final.odb OUTPUT=build/duc_t6_eco/6_final_damaged.odb openroad -exit -no_init tests/cases/damage_gray.tcl && mv build/duc_t6_eco/6_final_damaged.odb build/duc_t6_eco/6_final.odb"
command = "make LEVEL=duc_t6 check-gray"
says = "FAIL lane1.rd_gray: delay 1088.4 ps at ss, over 700 ps"
release = true
needs = ["build/duc_t6_eco/6_final.odb", "build/duc_t6_eco/6_final_SS.spef", "build/duc_t6_eco/6_final_FF.spef"]

[[fault]]
name = "scan_flops_swapped"
build = "DB=build/duc_t6_eco/6_final.odb OUTPUT=build/duc_t6_eco/6_final_damaged.odb openroad -exit -no_init tests/cases/damage_scan_order.tcl && mv build/duc_t6_eco/6_final_damaged.odb build/duc_t6_eco/6_final.odb"
command = "make LEVEL=duc_t6 check-scan"
says = "scan_shift: chain 7 position 99 holds u_hb.run_step_q\\[1\\]$_SDFF_PP0_ in the netlist, not u_hb.u_sched.g_chan\\[3\\].inflight_q\\[4\\]$_SDFF_PP0_"
release = true
needs = ["build/duc_t6_eco/6_final.odb", "build/duc_t6/reports/4_cts.scan_chains.tsv"]
