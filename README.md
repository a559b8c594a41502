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

The project builds two levels from the same RTL:

| level | Farrow taps | what it is |
|---|---|---|
| `duc` | 4 | the released design of releases 1.0 and 1.1, unchanged in releases 1.2 and 1.3; release 1.4 patches its released layout by an ECO round: the converter bus data take the core reset with `dac_valid`; release 1.6 runs that round again with the aligner's flush mended |
| `duc_t6` | 6 | the six-tap derivative, new in release 1.2: the same ports, registers, clocks, modes, budgets and latency, with resampler images at least 70 dB down, on an outline of its own; release 1.3 patches its released layout by an ECO round: an `ID` of its own, hold margin, spare cells; release 1.4 runs that round again from release 1.2's layout with the data reset of `duc` added, and release 1.6 with the aligner's flush mended as well |

Every make target takes the level: `make LEVEL=duc_t6 signoff` builds into
`build/duc_t6/`, with `designs/duc_t6.json`, `flow/duc_t6.tcl` and
`signoff/duc_t6.toml`. Without `LEVEL`, make builds `duc`.

![placed cells of duc by unit](doc/layout.png)

`duc`: the patched database of its release 1.6 ECO round, drawn by `make
image` in the release clone at 7a7f691 (runs/flush_round.rst); the release
runs' databases at 1d99f21 (release 1.6) and 15c0457 (release 1.7) draw the
same picture byte for byte. The round
added 299 cells of the output stage and the lane aligner to the layout of
the fifth whole run (runs/signoff.rst).

![placed cells of duc_t6 by unit](doc/layout_duc_t6.png)

`duc_t6`: the patched database of its release 1.6 ECO round, drawn by
`make LEVEL=duc_t6 image` in the release clone at 7a7f691, with the 920
spare cells in black (runs/flush_round.rst); the release runs at 1d99f21
and 15c0457 draw the same picture.

Placed cells are coloured by unit, the 12 SRAM macros are outlined, and the
pins are ticks on their edges: lanes and read-back on the west, the
converter bus on the east, scan ports on the south. Registers keep their
unit's name in the flat netlist, and every other cell takes the unit of its
nearest named cells through the signal nets, so the clock trees stay grey.

## Status

Release 1.7 adds a test of the lane clock watch and changes no RTL,
constraint or flow file, so both levels' layouts are those of release 1.6.
The bench run `test=lane_faults` now ends with a stop of one lane clock for
5 lane cycles in which the lane's PCS holds its words, so that only the
clock watch can drop alignment, and it expects one loss of alignment. A
one-line fault of `rtl/lane_rx.sv` that keeps the watch's idle counter at
0 fails that run on both levels (runs/clock_watch.rst).

**SIGNOFF PASS for both levels, release 1.7 (commit 15c0457).** Each level
ran in a clone of its own from an empty `build/`: the stages, views and
hand-off at 272413c, whose flow inputs equal 15c0457's, rebuilt release
1.6's databases byte for byte, and at 15c0457 `make LEVEL=... signoff
SIGNOFF_ARGS="--release -j 7"` ran signoff and the own checks and gave
`SIGNOFF PASS duc: 32 passed; not applicable: antenna, levels` and
`SIGNOFF PASS duc_t6: 32 passed; not applicable: antenna, levels`, with
bench 19 of 19 and gatesim 24 of 24 with the short stop, every figure that
the record of release 1.6 gives unchanged, and every own check passed (runs/signoff.rst, section
Release 1.7 runs). The first signoff make of `duc_t6` was killed by the
kernel when the machine ran out of memory with `make ci` beside it, and
ran again. `make ci` passed at 15c0457 in 21 min 24 s with the machine to
itself, over its 20-minute aim (runs/ci_time.rst). The figures in the
tables below come from the release 1.6 runs, which the release 1.7 runs
repeated, unless a row names another source.

Release 1.6 mends the flush of the lane aligner on both levels. A lane that
comes up during a flush and reaches 14 words while another lane is still
down is now popped by the flush, so lanes that come back far apart, after
resets or stopped clocks, acquire again without a core reset. The bench
runs `test=lane_reset` and `test=lane_stop_reset` now end with two lanes
taken down amid traffic and brought back 20 to 60 lane cycles apart, four
times each, and fail on the released aligner and pass on the mended one
(runs/flush_round.rst). Each level's released layout is patched again by
its ECO round, now with both the data reset of release 1.4 and the aligner
mend.

**SIGNOFF PASS for both levels, release 1.6 (commit 1d99f21).** At 1d99f21
`make LEVEL=... signoff SIGNOFF_ARGS="--release -j 7"`, each level in a
clone of its own with an empty `build/`, built the start stages, the ECO
round, the views, signoff and the own checks in one make, and gave
`SIGNOFF PASS duc: 32 passed; not applicable: antenna, levels` and
`SIGNOFF PASS duc_t6: 32 passed; not applicable: antenna, levels`, with
lock (2 of 2), rebuilt (5 of 5), faults (10 of 10 caught), record (19 of
19), `frozen` (7 of 7), `equiv` (6 of 6), bench (19 of 19) and gatesim (24
of 24) judged on both, and every own check passed (runs/signoff.rst,
section Release 1.6 runs). The makes took 11,186 s (`duc`) and 12,052 s
(`duc_t6`), side by side, and peaked at 21.3 and 22.3 GB. The first
release runs, at 77c5c20, failed the faults check (8 of 10), because two
planted faults of each level print figures that the new rounds moved;
1d99f21 sets them. `make ci` passed at 1d99f21 in 22 min 19 s beside the
release runs (runs/ci_time.rst). The figures in the tables below come
from the release 1.6 runs unless a row names another source.

Release 1.5 (commit be669f8) changes documents only: the interface note
and the integration notes now give alignment, flush, reset, read-back and channel timing as measured on
the RTL (runs/link_probe.rst, runs/sample_transit.rst), and the port
budgets from the sign-off bar of the port-register spread. They also list a
fault found by those runs: the lane aligner's flush can hang when lanes come
up 13 or more lane cycles apart, until a core reset, which release 1.6
mends. The design is that of release 1.4. At be669f8 `make LEVEL=... signoff
SIGNOFF_ARGS="--release -j 7"`, in the release 1.4 clones, ran signoff and
the own checks alone and gave `SIGNOFF PASS duc: 32 passed; not applicable:
antenna, levels` and `SIGNOFF PASS duc_t6: 32 passed; not applicable:
antenna, levels`, with every figure equal to release 1.4's and every own
check passed (runs/signoff.rst, section Release 1.5 runs). `make ci` passed
at be669f8 in 18 min 51 s (runs/ci_time.rst).

Release 1.4 (commit 6a4b350) mends the converter bus at core reset entry:
`dac_i` and `dac_q` now take the reset at the same edge as `dac_valid`,
and the bench run `test=core_reset_bus` fails on the released output stage
and passes on the new one (runs/reset_round.rst). Each level's released
layout is patched by an ECO round (`build/duc_eco/`, `build/duc_t6_eco/`).
At 6a4b350 `make LEVEL=... signoff SIGNOFF_ARGS="--release -j 7"` gave
SIGNOFF PASS on both levels, 32 passed, with lock, rebuilt (5 of 5), faults
(10 of 10 caught), record (19 of 19), `frozen` (7 of 7) and `equiv` (6 of
6) judged on both, and every own check passed (runs/signoff.rst, section
Release 1.4 runs). Each ran in a clone of its own beside the locked limits,
whose start stages were built from an empty `build/` at 625125b; the clone
then moved to 6a4b350, which changes no start stage's output (the start
synthesis ran again and gave the same netlist), and one make ran the round,
the views, signoff and the own checks. The makes at 6a4b350 took 4,501 s
(`duc`) and 5,059 s (`duc_t6`), side by side, and peaked at 21.2 and
22.3 GB.

Figures that rest on the SRAM macros' typical-only views (every path that
touches a macro, and the power and drop) are estimates.

What is open is listed in `signoff/pending`, one row per miss with its
figure. `duc` has one row, `model_tone_snr`, the model's tone-SNR bar at
TAPS = 4, a bar of the project's own. `duc_t6` has no row.

### Targets of `duc`

Figures are from the release 1.6 run at 1d99f21 on the ECO round's patched
block (runs/signoff.rst, section Release 1.6 runs), unless the table names
another source; the release 1.7 run at 15c0457 gave the same figures. Its start is the database of the fifth whole run, which the
later release runs built byte for byte.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941.176 ps | setup slack +28.4 ps, worst mode and corner | release 1.6 run |
| hold | met at every corner | +7.2 ps at FF in `func` and `shift`, +17.1 ps at SS | release 1.6 run |
| scan shift, 250 MHz | met, `scan_en` with 400 ps outside the block | setup +356.5 ps at SS, hold +7.2 ps at FF; through `scan_en` +2,769.0 ps setup at SS, +39.8 ps hold at FF | release 1.6 run, `scan_en` by `scripts/scan_en_report.tcl` on its build |
| routing | no violations, signals on M2 to M7 | 0 router violations, signals on M2 to M7; the round routed 515 nets again (732 nets with changed wires in `frozen`) | release 1.6 run |
| DRC and LVS | no class of error beyond a stock block's | pass (deck on 85 of 425 windows), pass | release 1.6 run |
| static IR drop | 3% per rail at SS | 2.32% VDD (14.6 mV), 1.86% VSS (11.7 mV), estimate | release 1.6 run |
| power at SS | | 69.6 mW over the workload's steady window, of which 23.8 mW in the SRAM macros, estimate | release 1.6 run |
| clock skew and insertion | 80 ps; 350 ps core, 300 ps lanes | core 60.1 ps skew and 322.4 ps insertion at SS; lanes at most 9.0 ps skew and 159.2 ps insertion | `scripts/clock_report.tcl`, release 1.6 run |
| port registers | signoff's clocks check, within 5% of the period of their mean | passed (clocks 34 of 34), signoff's figure `port_skew_ns` 0.038 | release 1.6 run |
| Gray bus spread and delay | 120 ps, 700 ps | at most 55.6 ps spread and 145.4 ps delay at SS, all eight buses (doc/integration.rst) | `scripts/gray_report.tcl`, release 1.6 run |
| throughput | 1000 samples per 1000 cycles | 1000 | bench run `test=workload` |
| lane to buffer latency | at most 10 core cycles | 3 | `scripts/check_latency.sh` |
| size | about 48,000 placed cells (estimate), TAPS 4 to 8; the limits' 96,000 | 86,674 synthesized (signoff's count), 90,104 after the round at TAPS = 4, of which 299 patch cells and 3,166 hold buffers | release 1.6 run |
| utilization at start | 54% | 54.0% at floorplan, 56.2% after the round | release 1.6 run |
| die outline | 1.5:1, long side west to east, at most 39,065 um2 | 241.542 x 161.730 um, 39,065 um2 | release 1.6 run |
| SLVT share | at most 25% of cells | 2.1% | `scripts/check_vt.tcl`, release 1.6 run |
| coverage | 90% of lines and branches | 99.5% lines, 98.8% branches | release 1.6 run, and CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | release 1.6 run, and CI |
| `frozen` | ports, pins, pin order, outline, placement and clock tree of the start kept | 7 of 7: 299 cells added, 201 removed, 0 resized, 0 moved, all under `except` | release 1.6 run |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, Gray report | built into `build/duc_eco/handoff/`; LEF byte-equal to release 1.3's, the four Liberty models equal to `views/`, read by `make check-views` in both modes at both corners | release 1.6 run |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`: lock 2 of 2, rebuilt 5 of 5, faults 10 of 10 caught, record 19 of 19, `frozen` 7 of 7, `equiv` 6 of 6 (385 s), bench 19 of 19 and gatesim 24 of 24 with the lanes-apart events in `test=lane_reset` and `test=lane_stop_reset` and the short stop in `test=lane_faults` | release 1.7 run at 15c0457 |

### Targets of `duc_t6`

Figures are from the release 1.6 run at 1d99f21 (runs/signoff.rst,
section Release 1.6 runs) on the ECO round's patched block, which the
release 1.7 run at 15c0457 repeated, unless the
table names another source. The targets are those of `duc`, with the
round's own goals: hold at FF at least +6 ps in both modes
(`signoff/duc_t6.toml`) and the locked die area of at most 40,246 um2.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 941.176 ps | setup slack +27.1 ps, worst mode and corner (release 1.4: +28.1 ps) | release 1.6 run |
| hold | met at every corner; the round's goal +6 ps at FF | +11.1 ps at FF in `func` and `shift`, +17.5 ps at SS (release 1.2: +5.0 ps) | release 1.6 run |
| scan shift, 250 MHz | met, `scan_en` with 400 ps outside the block | setup +331.9 ps at SS, hold +11.1 ps at FF; through `scan_en` +2,751.3 ps setup at SS, +45.0 ps hold at FF (`scripts/scan_en_report.tcl` on the same build) | release 1.6 run |
| routing | no violations, signals on M2 to M7 | 0 router violations, signals on M2 to M7; the round routed only 1,388 nets again (1,825 nets with changed wires in `frozen`) | release 1.6 run |
| DRC and LVS | no class of error beyond a stock block's | pass (deck on 85 of 425 windows), pass | release 1.6 run |
| static IR drop | 3% per rail at SS | 2.34% VDD (14.8 mV, at the core clock's root buffer), 2.10% VSS (13.2 mV), estimate (release 1.4: 2.46%) | release 1.6 run |
| power at SS | beside release 1.2's 72.7 mW | 72.8 mW over the workload's steady window, of which 23.8 mW in the SRAM macros, estimate | release 1.6 run |
| clock skew and insertion | 80 ps; 350 ps core, 300 ps lanes | core 75.7 ps skew and 334.8 ps insertion at SS; lanes at most 9.5 ps skew and 159.0 ps insertion | `scripts/clock_report.tcl`, release 1.6 run |
| port registers | signoff's clocks check, within 5% of the period of their mean | passed (clocks 34 of 34), signoff's figure `port_skew_ns` 0.044 | release 1.6 run |
| Gray bus spread and delay | 120 ps, 700 ps | at most 57.2 ps spread and 146.1 ps delay at SS, all eight buses (doc/integration.rst) | `scripts/gray_report.tcl`, release 1.6 run |
| tone SNR, model | at least 60 dB at each rate, eight tones | 70.4, 70.6 and 65.6 dB at 30.72, 61.44 and 122.88 Msps; resampler images at most -80.2, -76.2 and -70.2 dBc | `make LEVEL=duc_t6 check-model` (runs/tone_snr.rst) |
| throughput | 1000 samples per 1000 cycles | 1000 | bench run `test=workload` on `duc_t6`, release 1.6 run |
| lane to buffer latency | at most 10 core cycles | 3 | `scripts/check_latency.sh` on `duc_t6` |
| `ID` | the level's own value | `32'h4455_6301`, tap count 6 in bits 15:12; bench run `test=registers` | release 1.6 run |
| size | the measured size of `duc`, TAPS 6 for the derivative; the limits' 96,000 | 91,426 synthesized (signoff's count), 95,609 after the round, of which 920 spares, 395 patch cells and 278 new hold buffers | release 1.6 run |
| utilization at start | 54% | 54.0% at floorplan, 56.4% after the round | release 1.6 run |
| die outline | 1.5:1, long side west to east, 54% at start; locked goal at most 40,246 um2 | 245.160 x 164.160 um, 40,245 um2, core 243.000 x 162.000 um, as in release 1.2 | release 1.6 run |
| `frozen` | ports, pins, pin order, outline, placement and clock tree of the start kept | 7 of 7: 1,593 cells added, 218 removed, 0 resized, 0 moved, all under `except` | release 1.6 run |
| SLVT share | at most 25% of cells | 2.0% | `scripts/check_vt.tcl`, release 1.6 run |
| coverage | 90% of lines and branches | 99.5% lines, 98.8% branches | release 1.6 run, and CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | release 1.6 run, and CI |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, Gray report, spare cells | built into `build/duc_t6_eco/handoff/`; LEF byte-equal to release 1.2's, the four Liberty models equal to `views/` and held by signoff's rebuilt check, read by `make LEVEL=duc_t6 check-views` in both modes at both corners | release 1.6 run |
| sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`: lock 2 of 2, rebuilt 5 of 5, faults 10 of 10 caught, record 19 of 19, `frozen` 7 of 7, `equiv` 6 of 6 (203 s), bench 19 of 19 and gatesim 24 of 24 with the lanes-apart events in `test=lane_reset` and `test=lane_stop_reset` and the short stop in `test=lane_faults` | release 1.7 run at 15c0457 |

The project's own checks passed on the same builds of both levels: clock
insertion and skew, the Gray buses, the SLVT share, the floorplan and scan
targets (with the level's outline and every clock gate on `scan_en`), the
scan shift through all 16 chains of the final netlist compared with their
clock tree order, the four-state X check, the lane-to-buffer latency, the
model self-test and the reading of the hand-off views. Each of them has a
planted fault that signoff judges, ten for each level (runs/faults.rst).

## Release 1.7

Release 1.7 is commit 15c0457. It adds the short lane clock stop to the
bench run `test=lane_faults` (runs/clock_watch.rst); its release runs are
described under Status. The RTL, the constraints, the
flow, the layouts and the views are those of release 1.6 (commit 1d99f21),
so both levels build the same databases. Nothing changed for the chip
team: the block's behaviour is the one that the interface note gives for
a lane clock that has not toggled for 16 core cycles.

Listed misses at the release: `duc`: `model_tone_snr`, as at releases 1.0
to 1.6. `duc_t6`: none.

## Release 1.6

Release 1.6 is commit 1d99f21. It mends the flush of the lane aligner on
both levels and patches each level's released layout by its ECO round again
(runs/flush_round.rst). Its release runs are described under Status.

What changed for the chip team (doc/interface.rst, doc/integration.rst):

- The five resets can be released in any order. Release 1.5 asked for
  `core_rst_n` after the four lane resets, and that rule is withdrawn.
- A lane that comes up during a flush keeps its words for the hunt. If it
  reaches 14 words before the flush ends, because another lane is still
  down, the flush pops it from then on, and those words are lost and
  counted in `DROPPED_WORDS`. The flush ends at most 24 core cycles after
  the last lane is seen up, and the block acquires on the first frame
  whose markers arrive after it. Lanes that come back a few lane cycles
  apart can cost one more frame, when the later lane keeps a marker whose
  copies the flush popped.
- Both LEF abstracts are byte-equal to release 1.5's. The Liberty models
  were written again from the patched blocks, and their values moved by
  at most 4.6 ps (`duc`, at SS) and 2.4 ps (`duc_t6`), most of it on the
  converter bus outputs, whose nets the round routed again.

What the rounds did to the layouts: every start cell stayed in place with
its master. `duc` gained 299 patch cells and lost 201 swept gates, with 515
nets routed again. `duc_t6` gained 395 patch cells, 278 hold buffers and
920 spares and lost 218 swept gates, with 1,388 nets routed again. Both
routes ended with no violation in one try.

Every released layout stays buildable. `make final` and `make LEVEL=duc_t6
final` build the starts of the rounds into `build/duc/` and `build/duc_t6/`
from `designs/*_start.json`, which now list the released aligner,
`rtl/lane_align_start.sv`. Release 1.4's and 1.5's patched layouts are
built at commit be669f8 (`make round`, `make LEVEL=duc_t6 round`). The
rounds of release 1.6 use the same scripts, so no script of an earlier
round is left unused.

Listed misses at the release: `duc`: `model_tone_snr`, as at releases 1.0
to 1.5. `duc_t6`: none.

## Release 1.5

Release 1.5 changes documents only. The RTL, the bench, the flow, the
layouts and the views are those of release 1.4 (commit 6a4b350), so both
levels build the same databases.

What changed for the chip team (doc/interface.rst, doc/integration.rst):

- The flush of the lane aligner can hang. A lane that comes up during a
  flush is not popped, and when it reaches 14 words while another lane is
  still down, only a core reset ends the flush. Lane resets that end 13 or
  more lane cycles apart can cause it (runs/link_probe.rst). The chip must
  release `core_rst_n` after the four lane resets.
- Alignment, flush, reset and read-back timing is given in core and lane
  cycles as measured on the RTL over many clock phases
  (runs/link_probe.rst). Two figures were corrected: a lane takes words
  again at most 17 lane cycles after `core_rst_n` rises (16 before), and a
  false marker can cost the frame marker up to 17 words after it.
- Underrun: the samples that never reach the resampler when the input stops
  are `d + L mod 8` with d = 21, 18 or 12 at 30.72, 61.44 or 122.88 Msps,
  and a stored sample took at most 176 core cycles at full load to reach
  the resampler after the store that completes its block (simulation, not
  a bound, runs/sample_transit.rst). The engine keeps up for any N < M.
- Port budgets: the sign-off clocks check holds the port registers to 5%
  of the period of their mean (47.1 ps on `core_clk`). The release 1.4 runs
  measured 34.8 ps on `duc` and 31.4 ps on `duc_t6`, over the 30 ps that
  the documents gave before, and the time left inside the block is now
  derived from the 47.1 ps bar.

Listed misses at the release: `duc`: `model_tone_snr`, as at releases 1.0
to 1.4. `duc_t6`: none. The flush hang stood open under Known weaknesses
on both levels.

## Release 1.4

Release 1.4 is commit 6a4b350. It mends the converter bus at core reset
entry on both levels and patches each level's released layout by an ECO
round (runs/reset_round.rst). Its release runs are described under Status.

What changed for the chip team (doc/integration.rst, section Release 1.4):

- From the edge at which `dac_valid` falls after `core_rst_n` is asserted,
  `dac_i` and `dac_q` are 0 too. Before, the first slot with `dac_valid` =
  0 carried the sample that was due in it, once in every core reset amid
  traffic. Nothing else changes at the ports, and the read-back port keeps
  its behaviour (`rb_valid` falls with `core_rst_n`, `rb_data` holds its
  beat until the unit's reset two edges later).
- Both LEF abstracts are byte-equal to release 1.3's, so the blocks drop
  into the same places. The four Liberty models of each level were
  written again from the patched blocks: the converter bus outputs and a
  few scan and frame inputs moved by at most 3.6 ps.
- `duc` now has an ECO round too, and its hand-off is built into
  `build/duc_eco/handoff/`. Its round adds 258 cells and no spare cell.
  `duc_t6`'s round runs again from release 1.2's layout with both
  changes, and keeps release 1.3's hold margin and its 920 spares.

What the rounds did to the layouts: every start cell stayed in place with
its master; `duc` gained 258 patch cells and lost 195 swept gates, with
431 nets routed again; `duc_t6` gained 350 patch cells, 278 hold buffers
and 920 spares and lost 213 swept gates, with 1,299 nets routed again. Both
routes ended with no violation in one try.

Every released layout stays buildable. `make final` and `make LEVEL=duc_t6
final` build the layouts of release 1.2 into `build/duc/` and
`build/duc_t6/`, the starts of the rounds. Release 1.3's patched layout of
`duc_t6` is built at commit c7fe5bb (`make LEVEL=duc_t6 round`); the
current round of `duc_t6` uses the same scripts with the data reset added,
so no script of an earlier round is left unused.

Listed misses at the release: `duc`: `model_tone_snr`, as at releases 1.0
to 1.3. `duc_t6`: none.

## Release 1.3

Release 1.3 is commit c7fe5bb. It changes `duc_t6` by one ECO round on
its released layout, and leaves `duc` as released. At that commit `make
LEVEL=duc_t6 signoff SIGNOFF_ARGS="--release -j 7"` ran in a fresh clone
beside the locked limits with an empty `build/`, from the start stages
through the ECO round to the own checks in one make with no fast-forward,
and gave `SIGNOFF PASS duc_t6: 32 passed; not applicable: antenna, levels`
(see Status; runs/signoff.rst, section Release 1.3
runs). `duc` ran its release run at b5ac02e, and no later commit changes
an input of its stages.

What changed for the chip team (doc/integration.rst, section Release 1.3
of duc_t6):

- `duc_t6` reads `32'h4455_6301` from `ID`: tap count 6 in bits 15:12.
  `duc` keeps `32'h4455_4301`, so software tells the blocks apart.
- Hold at FF is +11.1 ps in `func` and `shift` as signoff measures it,
  against +5.0 ps in release 1.2, for the 4 to 6 ps that flat timing at a
  top can cost. Setup at SS is +28.2 ps (release 1.2: +29.7 ps).
- 920 spare cells (1.0% of the block) in 40 clusters over the core, for
  later metal-only fixes: NAND, NOR, AOI, OAI, an AO22 as a mux,
  inverters, buffers and flip-flops, inputs tied low, outputs open, named
  `spare_*`. The hand-off lists each one (`spare_cells.tsv`).
- The LEF abstract is byte-equal to release 1.2's, so the block drops into
  the same place. The four Liberty models were written again from the
  patched block: the round's hold buffers moved the lane, `scan_in` and
  `rb_ready` input arcs by at most 28 ps at SS and 13 ps at FF
  (setup up, hold down). Power at SS is 72.7 mW (estimate), as in
  release 1.2.
- The hand-off of `duc_t6` is built into `build/duc_t6_eco/handoff/`.

What the round did to the layout (runs/eco_round.rst): every start cell
stayed in place with its master; 1,290 cells were added (92 for the `ID`
cone, 278 hold buffers, 920 spares) and 20 gates of the old cone swept,
and only the 866 nets of new cells were given up and routed again (1,075
nets with changed wires in signoff's `frozen`), in a patch stage of
2,564 s (2,168 s in the run at 040378a) against the 1,893 s whole reroute
of release 1.2's ECO stage.

Listed misses at the release: `duc`: `model_tone_snr`, as at releases 1.0
to 1.2. `duc_t6`: none.

## Release 1.2

Release 1.2 is commit 34fdbdb. It adds the six-tap derivative `duc_t6`
beside `duc`, which keeps its layout. At that commit both levels ran `make
signoff SIGNOFF_ARGS=--release` side by side, each in a fresh clone beside
the locked limits with an empty `build/`, with no fast-forward between
stages, and both gave SIGNOFF PASS (see Status). The derivative was made for
the failing test `model_tone_snr` (section RTL freeze).

What changed for the chip team:

- A second block, `duc_t6`, with views of its own under its cell name:
  `views/duc_t6.lef` and `views/duc_t6_func_SS.lib`, `duc_t6_func_FF.lib`,
  `duc_t6_shift_SS.lib` and `duc_t6_shift_FF.lib`, and the full hand-off
  from `make LEVEL=duc_t6 handoff`. Its ports, registers, clocks, modes,
  budgets and latency are those of `duc`: the two extra taps add no cycle,
  and channel 0 still follows `dac_frame` by four cycles. Its resampler
  images lie at most -80.2, -76.2 and -70.2 dBc at the three rates, against
  -60.9, -51.3 and -49.4 dBc in `duc` (runs/tone_snr.rst).
- `duc_t6` has an outline of its own, 245.160 x 164.160 um (40,245 um2),
  3.6 um wider and 2.4 um taller than `duc`'s, with the same macro
  arrangement, pin edges and pin order at positions scaled to it, and the
  same 15 bump points (doc/integration.rst, section Derivative duc_t6). It
  takes 72.7 mW at SS over the steady window against 69.6 mW (estimates),
  and holds at FF by +5.0 ps against +7.2 ps.
- `duc` is the block of release 1.1: the release 1.2 run built the same
  figures, and its LEF is unchanged. Its four Liberty models hold the arcs
  of release 1.1, with each pin's timing groups now sorted by related pin
  and timing type (`flow/liberty_order.py`); each equals its release 1.1
  model put through the same sort. `write_timing_model` had ordered the
  groups of `scan_en` by the session's memory layout (runs/handoff.rst).
- Every make target takes `LEVEL`, and `make ci` runs both levels side by
  side in 16 min 33 s (runs/ci_time.rst).

How the release was reached (runs/signoff.rst, section Release 1.2 runs):
the first release runs, at a0956e3, gave SIGNOFF PASS for `duc`, but the
rebuilt check of `duc_t6` failed on its `shift` model at FF, which differed
from the committed one in the order of the `scan_en` timing groups alone,
and that run's signoff step then ran out of memory. Commit 6e96e27 sorts
the groups. The runs at 6e96e27 built both levels' databases and views
equal to the committed ones, but their machine was replaced during the
signoff step, so they gave no verdict. The runs at 34fdbdb, which differs
from 6e96e27 in two documents only, are the release runs.

The setup and the floorplan script, which every stage of `duc` reads,
changed for the levels, so `duc`'s stage stamps differ from those of
release 1.1 (all but the GDS stamp) and `duc` was run again whole in its
release run. Its figures are those of release 1.1 (setup +28.5 ps, hold
+7.2 ps, 69.55 mW, 86,442 synthesized cells among them), its LEF is the one
committed at release 1.1, and its Liberty models equal release 1.1's after
the sort. `signoff run signoff/duc.toml --record` on the release build
wrote `runs/signoff.csv` unchanged, and `duc` built again at release 1.1's
commit gave the same netlist, databases and DEF byte for byte.

Listed misses at the release: `duc`: `model_tone_snr`, as at releases 1.0
and 1.1. `duc_t6`: none.

## Release 1.1

Release 1.1 is commit 2a27910. It changes the hand-off views, the own
checks and CI, and no input of a flow stage, so the layout is that of
release 1.0. At that commit `make signoff SIGNOFF_ARGS=--release` gave
`SIGNOFF PASS duc: 31 passed; not applicable: frozen, antenna, levels`,
with `faults` judged (10 of 10 planted faults caught), the rebuilt views
equal to `views/`, and every own check passing on the same build. The flow stages were built in a fresh clone at commit 0436627,
beside the locked limits, with an empty `build/`. The clone was
fast-forwarded to 396fadc before the hand-off views and to 2a27910 before
the signoff step (runs/signoff.rst). Its final database, netlist and DEF
equal those of release 1.0 byte for byte.

What changed for the chip team:

- Four timing models, one per mode and corner: `views/duc_func_SS.lib`,
  `duc_func_FF.lib`, `duc_shift_SS.lib` and `duc_shift_FF.lib`. The `func`
  models are those of release 1.0 (`duc_SS.lib`, `duc_FF.lib`) under new
  file and library names. The `shift` models add setup and hold of
  `scan_en` against all five shift clocks, next to the arcs of `scan_in`
  and `scan_out`. doc/integration.rst gives the Liberty, SDC and SPEF of
  each mode and corner.
- The abstract obstructs M1 to M9 over the whole outline, open only at the
  pin shapes. In release 1.0 the obstructions ended at y = 161.159 um,
  0.571 um short of the north edge.
- `make check-views` reads the top in both modes at both corners, times
  `scan_en` in `shift` with its 400 ps against every clock, and fails on
  any part of the outline left open on a routing layer. It failed on the
  release 1.0 abstract and on a `shift` model without the `scan_en` arcs
  (runs/handoff.rst).
- Each own check has a planted fault that signoff's `faults` check judges
  (runs/faults.rst). The scan shift check missed two swapped flops, since a
  shift sees only the length and polarity of a chain. It now also compares
  every chain with the clock tree stage's order.
- `make ci` runs its parts side by side and took 16 min 27 s and 14 min
  15 s in two fresh clones, against 27 and 33 minutes before
  (runs/ci_time.rst).

Listed misses at the release: `model_tone_snr`, as at release 1.0.

## Release 1.0

Release 1.0 is commit 5fe8c02. At that commit `make signoff
SIGNOFF_ARGS=--release` ran in a fresh clone with an empty `build/`, beside
the locked limits, and gave `SIGNOFF PASS duc: 30 passed; not applicable:
frozen, antenna, levels, faults`. Its flow stages were built at fc75527, and
the clone was fast-forwarded to 5fe8c02, which changed no input of a flow
stage, before the signoff step. The own checks passed on the same build, and
`make handoff` built every view into `build/duc/handoff/`: GDS, LEF, Liberty
at SS and FF, the scan-inserted netlist, the scan chain table, SPEF at SS and
FF, stand-alone SDC for `func` and `shift`, and the Gray bus report. The LEF
and Liberty are committed under `views/`. The chip team's page is
doc/integration.rst.

Listed misses at the release:

- `model_tone_snr`: worst tone SNR 59.1, 49.7 and 47.9 dB at 30.72, 61.44
  and 122.88 Msps against the model's 60 dB bar. The four-tap resampler's
  images (-60.9, -51.3 and -49.4 dBc) set it, and TAPS = 4 is set by the
  cell-count rule (runs/tone_snr.rst).

## RTL freeze

The RTL was frozen at commit bfaff34, with a die of 241.542 x 161.730 um
(39,065 um2, core 239.382 x 159.570 um) from the 54% starting utilization.
The floorplan now takes that outline as figures, and the floorplan check
fails if the die differs or the starting utilization leaves 54% by more
than one point. Three RTL changes followed, each with its reason from a
report or a failing test:

- every SRAM macro clock runs through a clock gate on its enable (commit
  1ff1c01), because the first whole run missed the IR drop limit by five
  times, mostly on the macros' idle clock edges (runs/power_grid.rst);
- channel buffers 1 to 3 take `scan_en` (commit c656d77), whose open input
  had tied the test enables of six macro clock gates low (finding G7 of the
  review of the macro clock gates in doc/design_review.rst);
- the six-tap level `duc_t6` (commit 6f52f6b, release 1.2) was made for the
  failing test `model_tone_snr`: at TAPS = 4 the model's worst tone SNR is
  59.1, 49.7 and 47.9 dB against its 60 dB bar (runs/tone_snr.rst). It adds
  a generated top `rtl/duc_t6.sv` and coefficient package
  `rtl/duc_t6_coeffs_pkg.sv`, and changes no file that `duc` reads. `duc`
  stays at TAPS = 4 with its outline and the test as a listed miss.

- `duc_t6`'s own `ID` value (commit cca36de, release 1.3): the bench's
  `registers` run, which builds the expected value from the specification's
  fields and the level, fails on release 1.2's `duc_t6` (reads 44554301,
  expected 44556301; runs/eco_round.rst). `rtl/config_regs.sv` reads the
  value from the level's coefficient package, which `model/gen_coeffs.py`
  writes from the fields. `duc`'s value and netlist are unchanged, and
  release 1.2's function of `duc_t6` stays buildable through
  `designs/duc_t6_start.json`.

- the aligner's flush mend (commit 4131f78, release 1.6): the link
  probe hung the flush when lane resets ended 13 or more lane cycles
  apart (runs/link_probe.rst), and the bench runs `test=lane_reset` and
  `test=lane_stop_reset`, with their new events, fail on the released aligner
  (runs/flush_round.rst). `rtl/lane_align.sv` clears a lane's fresh mark
  when the lane is up and at the overflow level. The released functions
  stay buildable through `designs/duc_start.json` and
  `designs/duc_t6_start.json`, which list `rtl/lane_align_start.sv`.

- the converter bus data reset (commit 6a4b350, release 1.4): the bench
  run `test=core_reset_bus`, which checks every empty slot around four core
  resets amid traffic, fails on the released output stage of both levels,
  which loaded `dac_i` and `dac_q` at the edge where `dac_valid` fell to 0
  (runs/reset_round.rst). `rtl/out_stage.sv` qualifies the data registers
  with the reset. The released function of each level stays buildable
  through `designs/duc_start.json` and `designs/duc_t6_start.json`, which
  list the released output stage, `rtl/out_stage_start.sv`.

No RTL change was needed during the layout of `duc_t6`: its resampler's
worst placed endpoint had +93.7 ps (runs/duc_t6_layout.rst).

## Known weaknesses

- The lanes-apart events of `test=lane_reset` and `test=lane_stop_reset`
  check the mended flush at the ports, with the markers 24 lane cycles
  after the later lane is up. They do not check `DROPPED_WORDS`, the
  24-cycle bound of the flush or the case where the later lane keeps a
  marker that the flush popped on the other lanes. Those were measured
  with the link probe only, which no check runs (runs/flush_round.rst).
  No bench run stops two lane clocks apart.
- The short stop of `test=lane_faults` checks that a lane clock stopped
  for 5 lane cycles drops alignment once. No run checks that a shorter
  stop keeps alignment, so a clock watch with a limit below 16 core
  cycles would pass, and the run does not check `DROPPED_WORDS` after the
  stop (runs/clock_watch.rst).
- Two mutants survive on each level (29 of 30 caught, 19 of 20 in
  control). Lane 3's core-reset synchronizer reset value moves the first
  word that the lane takes after a core reset by one lane cycle, inside the
  window that the interface leaves open, so no check written from the
  specification can see it. A reset leaf of channel buffer 2 is also
  cleared through the channel's run flag by another leaf of the same tree on
  the same edge, and the extra cycle only touches data that is written
  again before it is read, so no input sequence can tell it from the
  design. The release 1.2 runs of both levels left the same two survivors.
- The bench run `test=farrow_carry` reaches its carry-save bit only with the
  present coefficients and sample pattern, now with steps of its own for
  each TAPS. A coefficient change leaves it passing without reaching the
  bit, until `tests/cases/farrow_carry_search.py` is run again and the
  bench's steps are renewed.
- TAPS = 4 gives a worst tone SNR of 59.1, 49.7 and 47.9 dB at 30.72, 61.44
  and 122.88 Msps against the model's 60 dB bar, limited by the four-tap
  resampler's images (`model_tone_snr` in the pending list,
  runs/tone_snr.rst). At TAPS = 6 the largest image at 122.88 Msps is
  -70.2 dBc, 0.2 dB inside the 70 dB image target.
- The tone figures are model figures with eight tones per rate; no
  modulated carrier was run, so the resampler's share of the ACLR is not
  measured.
- Release 1.2's `duc_t6` held at FF by +5.0 ps. Hold inside a block has
  been seen 4 to 6 ps worse in flat timing at a top than in the block
  alone. The ECO round repairs to 12 ps and signoff read +11.1 ps at FF in
  both modes in the release 1.3, 1.4 and 1.6 runs; a top that costs more than 5 ps of
  hold still needs its own repair.
- The ECO round repairs `shift` with its constraints read over those of
  `func`, whose exceptions stay, so `shift` may get less repair than it
  needs; signoff times each mode alone.
- The ECO route stopped with DRT-1231 on nets that the round had not
  touched when the nets of abutting start cells were given up too; the
  cause beyond the ripped-up untouched nets was not found. The stage keeps
  a guard that gives up the named nets' wires and tries again, at most
  three times (runs/eco_round.rst).
- The ECO round's incremental global route routes only nets whose pins
  change after it starts; try 4 left all 92 patch nets open while the
  router reported 0 violations, and reconnecting their pins after its start
  did not help (try 5). `flow/eco_wires.tcl` now checks for nets without
  wires, and the route starts before the patch (try 6 and the release 1.3 run, routed clean).
- `make ci` took 34 min 26 s at ea6c9af and 34 min 8 s at c7fe5bb, each in
  a fresh clone beside an 8-thread layout run, over the 20-minute aim, and
  18 min 16 s at 6a4b350 beside an ECO patch stage. With the machine to
  itself it took 18 min 51 s at be669f8 and 21 min 24 s at 15c0457, with
  placements slower than before on a new machine, and 22 min 19 s at
  1d99f21 beside the start stages of both release runs (runs/ci_time.rst).
  Its longest chain runs through placement.
- The planted fault `slvt_third` once failed to build on the round's
  do-not-touch spares (release run at 040378a); its damage now passes over
  do-not-touch cells, so the spares are never swapped to SLVT by it.
- The release 1.6 runs built everything from an empty `build/` at 1d99f21.
  `duc_t6`'s start netlist, routed and final databases carry release 1.2's
  SHA-256, and `duc`'s start netlist equals that of releases 1.3 to 1.5;
  `duc`'s later start files were not compared with an earlier release's.
  The release 1.4 runs had built their start stages at 625125b and moved to
  6a4b350 before the rounds.
- The ECO round's comparison proves next states equal with
  `equiv_simple -seq 1` and patches every register forward of an unproven
  signal. A cone that it wrongly judged unchanged would leave the patched
  block unequal to the new synthesis, which only signoff's `equiv` check
  would then show; the rounds of releases 1.4 and 1.6 passed it.
- `rtl/out_stage_start.sv` repeats `rtl/out_stage.sv` but for the data
  reset, and `rtl/lane_align_start.sv` repeats `rtl/lane_align.sv` but for
  the flush mend, so that the start stages rebuild the released layouts; a
  change to either unit must go into `rtl/out_stage.sv` or
  `rtl/lane_align.sv` alone.
- After `core_rst_n` falls, `rb_data` holds its last beat for two edges
  while `rb_valid` is already 0. The read-back rule allows it, and no check
  asks for zero data there.
- The planted clock and Gray faults read figures that move with each ECO
  round: after the release 1.6 rounds 160.4 ps of skew on `duc` and 168.2 ps
  on `duc_t6`, and 1,085.8 ps and 1,088.4 ps of Gray delay, against 159.9,
  167.8, 1,085.7 and 1,088.5 ps after the release 1.4 rounds
  (runs/flush_round.rst). The planted damage is the same; the cause of the
  small moves was not traced.
- The guard bit drops the least significant bit of every input sample.
- The IR drop model feeds each bump at one point, and the power of the SRAM
  macros is what their Liberty views and the specification's per-macro
  figures give. Both the drop and the power are estimates.
- The signoff drc check runs the deck on 85 windows of the die, a different
  draw in each run; in the release 1.2 runs 85 of 425 windows on each level, with 124,606 (`duc`) and 127,406 (`duc_t6`) markers, 127,197 in `duc_t6`'s release 1.3 run, 124,612 and 127,358 in the release 1.4 runs, and 124,621 and 127,305 in the release 1.6 runs, in the 17 rules that stock blocks break too, which signoff does not judge.
- Each own check has one planted fault. The older damage cases of the
  floorplan, outline, placement and scan checks in `tests/cases/` are not
  listed as faults and were not run for releases 1.1 and 1.2.
- `make check-views` times the top with ideal clocks through the models'
  clock tree arcs, so its slacks are model figures and not the block's
  sign-off figures (runs/handoff.rst).
- The hand-off SDC names one reference register for each clock at SS and FF
  together, where signoff picks one a corner. Its slack agrees within
  0.17 ps for `duc` and 0.25 ps for `duc_t6` (runs/handoff.rst).
- `write_timing_model` wrote the timing groups of `scan_en` in an order
  that followed the session's memory layout. The views are sorted by
  `flow/liberty_order.py` since release 1.2; a model written without that
  sort can differ from the committed one in order alone (runs/handoff.rst).
- The chains still cost hold buffers on scan inputs where a chain passes
  from one clock leaf to another within the same 10 ps band: 417 in
  `duc` and 420 in `duc_t6` (`scripts/hold_buffers.tcl`, release 1.2 runs),
  and 538 of 3,398 in `duc_t6` after the round's repair to 12 ps (release
  1.3 run).
- `make ci` runs both levels side by side and took 16 min 33 s in a fresh
  clone at 97bcca9, under the 20-minute aim. Its longest chain is the
  synthesis, placement and early run of `duc_t6`, and beside an 8-thread
  layout run it took 22 min 44 s at bab3cd4, over the aim
  (runs/ci_time.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `duc_coeffs_pkg.sv` and `duc_t6_coeffs_pkg.sv` are generated by `model/gen_coeffs.py`, and `duc_t6.sv` by `model/gen_level_top.py` |
| `designs/` | the design JSON of each derivative level (`duc` uses `design.json`), and of each level's released function, the start of its ECO round (`LEVEL_start.json`) |
| `tb/` | the top-level testbench `duc_tb` and simulation models of the two SRAM macros and the clock gate cell |
| `model/` | coefficient generator, level top generator, bit-accurate channel model, half-band scheduler cycle model |
| `constraints/` | SDC for `func` and `shift`, in ps and fF, shared by both levels |
| `flow/` | Tcl flow: synthesis, floorplan and grid, scan, placement, clock tree, routing, ECO, final, hand-off views, picture, and the ECO round (`eco_*`); `flow/duc_t6.tcl` holds the outline of `duc_t6` |
| `scripts/` | the project's own checks (Gray buses, clocks, Vt share, scan shift, latency, X propagation, floorplan, hand-off views), the hold buffer report and the IR grid experiment |
| `signoff/` | sign-off configuration and locked limits of each level, and the pending list |
| `views/` | the LEF abstract and the Liberty models of `func` and `shift` at SS and FF of each level, written by `make update-views` |
| `doc/` | the plan, the interface, DSP derivations, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | unit testbenches, cases and the bench script; `tests/probes/` holds the probe testbenches that measure the figures of runs/link_probe.rst and runs/sample_transit.rst, which no check runs |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus
Verilog 13, KLayout with its Python module, Python 3 with NumPy, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

## Commands

Each command takes `LEVEL=duc_t6` for the derivative.

| command | what it does |
|---|---|
| `make ci` | the test command, for both levels side by side: `signoff run --only lock,design,bench,coverage,mutants`, the model self-test, the latency and X checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/LEVEL/` |
| `make round` | the released layout into `build/LEVEL/` from `designs/LEVEL_start.json`, then the ECO round that patches the new function into a copy of it, in `build/LEVEL_eco/` |
| `make signoff` | every stage to GDS, the hand-off views, the whole `signoff` run (into `build/signoff-full/LEVEL`) and the project's own checks (into `build/signoff-own/LEVEL`); `SIGNOFF_ARGS=--record` rewrites the level's rows of `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` judges the release bars |
| `make handoff` | every view of the chip top into `build/LEVEL_eco/handoff/`, with `contents.txt` naming each file and the stage that wrote it |
| `make check-views` | reads the LEF, each Liberty model and the netlist as the chip top does, in both modes at both corners, times the block's ports against their budgets (`scan_en` in `shift`), and fails where the abstract leaves part of the outline open |
| `make check-clocks`, `check-gray`, `check-vt`, `check-scan`, `check-latency`, `check-xprop`, `check-floorplan`, `check-model` | the project's own checks, one at a time, on what is already built; `make signoff` runs them all |
| `make update-views` | copies the LEF and Liberty of the hand-off into `views/`, which the rebuilt check holds to every new build |
| `make image` | the picture of the routed block by unit, `doc/layout.png` (`doc/layout_duc_t6.png` for `duc_t6`) |
| `bash tests/bench.sh` | the bench runs in Verilator, as `signoff` runs them |
| `tests/probes/run_link_probe.sh TEST SEEDS` | one case of the link and read-back timing probe, over SEEDS draws of the clock phases |
| `tests/probes/sweep_hb_transit.sh tests/cases/hb_transit_sweep.args` | the sample transit runs, with their summary |
| `python3 model/gen_coeffs.py --taps 4` | rewrites the coefficient package of `duc` (`--taps 6 --out rtl/duc_t6_coeffs_pkg.sv` for `duc_t6`) |

`build/` holds everything that is built. A stage reruns only when the content
of its inputs changes.

## Notes

- Flat timing across a hierarchy does not apply: each level is a single flat
  block.
- TAPS is 4 for `duc`. The first synthesis showed that no TAPS value comes
  near the 48,000-cell estimate, and four comes nearest
  (runs/first_synthesis.rst). The planned size is now the measured
  synthesized count, 86,442 cells at release 1.0 and 86,444 in Yosys's
  count from release 1.4's function. `duc_t6` synthesizes to 90,958 cells
  in Yosys's count (90,946 in signoff's) from release 1.2's function, to
  91,199 (91,187 in signoff's) from release 1.3's, with its own `ID`, and
  to 91,466 (91,454 in signoff's) from release 1.4's. From release 1.6's
  function `duc` synthesizes to 86,686 cells in Yosys's count (86,674 in
  signoff's) and `duc_t6` to 91,438 (91,426 in signoff's).
- The SRAM macros have a typical view only. Figures that rest on them are
  estimates, and the constraints derate them by 10%.
