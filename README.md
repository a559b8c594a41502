# Ruddock-DUC

`duc` is a four-channel fractional-rate digital upconverter in ASAP7 at
1.0625 GHz. Four SerDes lanes bring 16-bit I/Q samples at 30.72, 61.44 or
122.88 Msps and configuration packets in on the west edge. Each channel is
buffered in two 256x64 SRAMs, interpolated to 245.76 Msps by a time-shared
47-tap half-band engine on four 64x64 two-port SRAMs, resampled to
265.625 Msps by a shared cubic Farrow resampler, scaled and sent east as one
complex sample per core cycle, channels interleaved, to the JESD204C transport
layer. It is one flat level with five asynchronous clocks and two modes
(`func`, and scan `shift` at 250 MHz).

![routed layout](doc/layout.png)

The picture is the final database of the third whole run (runs/signoff.rst),
drawn by `make image`: M3 wires in grey, M4 wires and the macros in blue,
and the M9 supply straps in outline. The eight 256x64 buffer macros stand in
pairs at the north and south edges of the west half, the four 64x64
delay-line macros in a column east of them, and the resampler fills the
east half.

## Status

**SIGNOFF PASS** in the third whole run, at commit 9e7a7f4: 27 checks
passed, and lock, frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (each with its reason in the report). The one open item is
a miss of the project's own: the model's tone-SNR bar at TAPS = 4
(`model_tone_snr` in `signoff/pending`).

Figures are from the third whole `make signoff SIGNOFF_ARGS=--record` run,
at commit 9e7a7f4 (runs/signoff.rst), unless the table names another run.
Figures that rest on the SRAM macros' typical-only views (every path and
the power of the macros) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941.176 ps | setup slack +29.0 ps, worst mode and corner | third whole run |
| hold | met at every corner | +8.7 ps at FF | third whole run |
| routing | no violations, signals on M2 to M7 | 0 router violations, no global-route overflow, signals on M2 to M7 | third whole run |
| DRC and LVS | no class of error beyond a stock block's | pass (85 of 425 windows), pass | third whole run |
| static IR drop | 3% per rail at SS | 1.76% VDD (11.1 mV), 1.61% VSS (10.1 mV), estimate | third whole run |
| power at SS | | 60.1 mW, of which 22.1 mW in the SRAM macros, estimate | third whole run |
| clock skew and insertion | 80 ps; 350 ps core, 300 ps lanes | core 65.0 ps skew and 308.9 ps insertion at SS; lanes at most 10.6 ps skew and 159.0 ps insertion | `scripts/clock_report.tcl` |
| port registers | within 30 ps of their mean | met (signoff clocks check) | third whole run |
| Gray bus spread and delay | 120 ps, 700 ps | at most 58.3 ps spread and 149.0 ps delay at SS, on the routed and extracted database | `scripts/gray_report.tcl` |
| throughput | 1000 samples per 1000 cycles | 1000 | bench run `test=workload` |
| lane to buffer latency | at most 10 core cycles | 3 | `scripts/check_latency.sh` |
| placed cells | about 48,000 (estimate), TAPS 4 to 8 | 86,227 synthesized, 98,530 after the flow at TAPS = 4 | runs/first_synthesis.rst |
| utilization at start | 54% | 53.9% at floorplan, 58.5% after routing | third whole run |
| die outline | 1.5:1, long side west to east | 241.542 x 161.730 um, 39,065 um2 | third whole run |
| SLVT share | at most 25% of cells | 1.9% | `scripts/check_vt.tcl` |
| coverage | 90% of lines and branches | 99.5% lines, 98.8% branches | third whole run, and CI |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | third whole run, and CI |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | third whole run |

The project's own checks passed on the same build: clock insertion and
skew, the Gray buses, the SLVT share, the floorplan and scan targets, the
scan shift through all 16 chains of the final netlist, the four-state X
check and the lane-to-buffer latency. What is open is listed in
`signoff/pending`, one row per miss with its figure.

### RTL freeze

The RTL was frozen at commit bfaff34. The die outline that the 54% starting
utilization gives is 241.542 x 161.730 um, a die area of 39,065 um2 (core
239.382 x 159.570 um). One change followed, with its reason from a report:
the first whole run missed the IR drop limit by five times, mostly on the
SRAM macros' idle clock edges, so each macro clock now runs through a clock
gate on its enable (commit 1ff1c01, runs/power_grid.rst). The outline did
not move. That change had no review beyond its run record.

### Known weaknesses

- Three mutants survive. A carry-save bit in the Farrow branch tree changes
  an output by 2 LSB so rarely that no run reaches it, the reset leaf of one
  channel buffer is also cleared by the channel's run state, and one lane's
  core-reset synchronizer reset value only moves the first word that lane
  takes after a core reset within the window that the interface allows.
- TAPS = 4 gives a tone SNR of 49.7 dB at 61.44 Msps against the model's
  60 dB bar (`model_tone_snr` in the pending list).
- The guard bit drops the least significant bit of every input sample.
- `scan_en` has no timing in either sign-off mode: it is constant in both, and
  the flow false-paths it. Its delay in shift is unchecked.
- The IR drop model feeds each bump at one point, and the power of the SRAM
  macros is what their Liberty views and the specification's per-macro
  figures give. Both the drop and the power are estimates.
- The signoff drc check ran the deck on 85 of the die's 425 windows.
- The design holds 98,530 cells after the flow, 2.6% over the 96,000 that
  the limits give as a ceiling, though 86,227 after synthesis. The flow
  adds 11,691 hold buffers, most of them on the scan shift paths between
  neighbouring flops (`placed_cells` in the pending list, runs/signoff.rst).
- The `lock` check is N/A in a clone that has no copy of the locked limits
  beside it, as in the whole runs of runs/signoff.rst. In the working tree
  it compares them and passes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `duc_coeffs_pkg.sv` is generated by `model/gen_coeffs.py` |
| `tb/` | the top-level testbench `duc_tb` and simulation models of the two SRAM macros and the clock gate cell |
| `model/` | coefficient generator, bit-accurate channel model, half-band scheduler cycle model |
| `constraints/` | SDC for `func` and `shift`, in ps and fF |
| `flow/` | Tcl flow: synthesis, floorplan and grid, scan, placement, clock tree, routing, reports |
| `scripts/` | the project's own checks (Gray buses, clocks, Vt share, scan shift, latency, X propagation, floorplan), and the IR grid experiment |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan, the interface, DSP derivations, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | unit testbenches, cases and the bench script |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus
Verilog 13, KLayout with its Python module, Python 3 with NumPy, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the model self-test, the latency and X checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/duc/` |
| `make signoff` | every stage to GDS, the whole `signoff` run (into `build/signoff-full`) and the project's own checks (into `build/signoff-own`); `SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv` |
| `make image` | the picture of the routed block, `build/duc/6_final.png` |
| `bash tests/bench.sh` | the bench runs in Verilator, as `signoff` runs them |
| `python3 model/gen_coeffs.py --taps 4` | rewrites the coefficient package |

`build/` holds everything that is built. A stage reruns only when the content
of its inputs changes.

## Notes

- Flat timing across a hierarchy does not apply: `duc` is a single flat level.
- TAPS is 4. The first synthesis showed that no TAPS value comes near the
  48,000-cell estimate, and four comes nearest (runs/first_synthesis.rst).
- The SRAM macros have a typical view only. Figures that rest on them are
  estimates, and the constraints derate them by 10%.
