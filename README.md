# Oderzo-ACQ

Oderzo-ACQ is a snapshot GPS L1 acquisition chip in IHP SG13G2. It stores up to
4 ms of 2-bit I/Q samples from a front-end, searches up to eight assisted
satellites over a few Doppler bins each by FFT correlation at 102.3 MHz, and
leaves each satellite's code phase, best bin, peak and noise power in a result
file that a host reads over SPI. The chip level `oderzo` holds the 48-pad ring,
eleven SRAMs and the core; the 2048-point FFT, `fft_engine`, is hardened as a
partition of its own.

![The routed chip with its core ring wires 5 um apart (working build at c99062e, byte for byte the layout of run oderzo_ring_1, made by make doc-picture-oderzo)](doc/images/oderzo.png)

The specification is [doc/specification.rst](doc/specification.rst), the host
interface [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the pad list and bonding
diagram [doc/pads.rst](doc/pads.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Targets and results

Figures come from the run `oderzo_ring_1` (runs/oderzo_ring_1.rst):
`RECORD=1 make signoff` from a fresh clone of commit `c99062e` with an empty
build, which laid the chip out again with its core ring wires 5 um apart and
ran every project script on the chip and the changed chip, then `RECORD=1
make signoff-eco` in the same clone at `84d2198`, whose only change is the
changed chip's frozen except list. It gives SIGNOFF PASS at fft_engine
(unchanged since release 1.2), at the chip and at the chip with the
front-end format change, in both modes; the project scripts pass but the
throughput check with the listed 1 ms bin, at the chip and at the changed
chip. A second whole `RECORD=1 make signoff` from a fresh clone of `83620eb`
rebuilt the same layouts byte for byte, gave the same three verdicts and
figures, left `runs/signoff.csv` unchanged and passed 28 steps, failing only
the throughput check at both chips. Neither is a release run. Release 1.2's figures are in its own section
below. Cell counts come from the runs named.

| target | limit | fft_engine | oderzo | run |
|---|---|---|---|---|
| CORE_CLK setup, every corner and mode, 5% OCV, 0.3 ns | slack >= 0 at 9.775 ns | +2.536 ns | +1.501 ns (+1.536 ns between registers) | sign-off runs |
| hold, every corner and mode, 50 ps | slack >= 0 | +0.067 ns | +0.074 ns | sign-off runs |
| hold from CS_N rising at the SPI holding register, slow / fast | slack >= 0 | | +0.529 / +0.168 ns | own check |
| flat timing across both levels, slow / fast | slack >= 0 | | setup +1.243 ns, hold +0.065 ns | own check |
| cells, first synthesis at FFT_W 13 | about 31,000 over both | 7,979 | 23,319 | cell_count |
| cells, synthesized / placed | | 7,974 / 10,697 | 22,074 / 29,455 | sign-off runs |
| spare clusters, every row site within 200 um | 200 um | 12, 190.1 um, 1.8% of cell area | 30, 193.4 um, 1.3% of cell area | spare report, placement check |
| 4 ms bin | 80,000 cycles | | 65,711 | bench workload |
| 3 ms bin | 60,000 cycles | | 51,336 | bench bins |
| 2 ms bin | 40,000 cycles | | 36,961 | bench bins |
| 1 ms bin (open, R3) | 20,000 cycles | | 24,638 | bench bins |
| code transform | | | 12,309 | bench workload |
| eight satellites by five 4 ms bins | 3.3 M cycles | | 2,726,912 as 40 bins and 8 code transforms; 2,727,028 from the START landing to IRQ_N | sign-off goals, specification |
| die area, frozen at RTL freeze | 740,727 / 5,257,749 um2 | 740,726 | 5,257,749 | sign-off goals |
| utilization of the area left by macros and halos | 56% | 56.8% | 56.1% | own check |
| signals on Metal1 to Metal5, pad connections on the top metals | | sign-off limit | 24 shapes above Metal5, all on pad connections | sign-off routing, own check |
| space beside a TopMetal2 line wider than 5 um over a run of more than 50 um (kit rule TM2.bR) | 5 um | no TopMetal2 | 0 markers | own check |
| fft_engine's outputs from a power-on reset: known, valid bits low | every cycle | RTL (four states, three random starts) and netlist pass | | own check |
| static IR drop | 1.0% / 2.0%, 3% summed | 0.039% | 0.284% (sums 0.264% VDD, 0.303% VSS) | sign-off runs, own check |
| grid current, DC limit | 100% | 12.2% | 53.3% | own check |
| power, workload (chip with fft_engine) | 22.8 mW / 34.0 mW | 22.69 mW | 26.82 mW | sign-off goals |
| DRC / LVS | clean | clean / clean | clean / clean | sign-off runs |
| coverage lines / branches | 90% | 100% / 100% | 98.8% / 96.3% | sign-off runs |
| mutants, all / control | 85% / 70% | 29 of 30 / 19 of 20 | 28 of 30 / 19 of 20 | sign-off runs, runs/mutants.rst |
| scan: 4 chains within 2%, shift at 25 MHz | pass | 261-262 flops | 1,420-1,421 flops, 2 lockup latches | own scan shift simulation |
| room for the front-end format change: slack from the capture read register, free sites within 100 um | 1.0 ns | | +5.535 ns, 37,758 sites (68,508 um2) | make eco-room |

## The chip after release 1.2

The chip's present layout is a synthesis and layout of the RTL at commit
`28dc6e0`, on release 1.2's outline and pad ring, with fft_engine's release
1.2 layout as its partition and its core ring wires 5 um apart (commit
`c99062e`). Its RTL carries the per-satellite interrupt SAT_DONE
(IRQ_STATUS[3]; host interface, section Fields) and orders the requests that
meet as the host interface gives them (section Where requests meet). The
figures in the table above and below come from the run `oderzo_ring_1`; this
layout has had no release run.

SAT_DONE is part of the RTL, so the metal-only change that put it on release
1.2's chip is not built. Its patch, scripts, tests and sign-off configuration
(`eco/sat_done.patch`, `eco/metal_eco.mk`, `tests/metal_eco/`,
`signoff/oderzo_metal_eco.toml`) stay in the tree, outside the build and CI,
and run at commit `36d6f45`.

The front-end format change on this layout adds 82 cells and removes 7 of
29,455 (0.30%, limit 2%), with outline, pins, pin order and the placement of
kept cells unchanged (frozen check), and both equivalence steps give
EQUIVALENT. Its figures beside the chip's:

| figure | chip | with the front-end format change |
|---|---|---|
| sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| setup / hold, every corner and mode | +1.501 / +0.074 ns | +1.501 / +0.074 ns |
| setup from the capture read registers into the resampler | | +6.345 ns |
| hold from CS_N rising at the SPI holding register, slow / fast | +0.529 / +0.168 ns | +0.529 / +0.168 ns |
| flat timing across both levels, setup / hold | +1.243 / +0.065 ns | +1.243 / +0.065 ns |
| placed cells, utilization | 29,455, 56.1% | 29,530, 56.2% |
| IR sums VDD / VSS, grid current | 0.264% / 0.303%, 53.3% | 0.264% / 0.303%, 53.3% |
| scan chains | 1,420-1,421 flops | 1,420-1,422 flops (0.14% apart) |
| signals above Metal5 | 24, all on pad connections | 24, all on pad connections |
| TopMetal2 spacing beside wide lines (TM2.bR) | 0 markers | 0 markers |
| 1 ms bin (open, R3) | 24,638 cycles | 24,638 cycles |
| workload power (goal 34.0 mW) | 26.82 mW | 26.83 mW |

`runs/signoff.csv` holds this layout's chip and changed-chip rows; its
fft_engine and oderzo_metal_eco rows are release 1.2's.

## Release 1.2

Release 1.2 is commit `cb8b9e9`. It adds spare cells to the base layers of
both levels and a per-satellite interrupt (IRQ_STATUS[3] SAT_DONE) as a
metal-only change on the chip (specification, section Spare cells;
doc/integration.rst, section Metal-only fixes). The base RTL stays release
1.1's. Its release run (runs/release_3.rst) cloned that commit into an empty
folder, ran `RECORD=1 make signoff`, which rebuilt both levels to GDS, put
both changes on the rebuilt chip and signed all four off, and then
`signoff run --release` on each:

| configuration | make signoff | --release |
|---|---|---|
| fft_engine | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| oderzo (frozen chip) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| oderzo_eco (with the front-end format change) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks |
| oderzo_metal_eco (with the metal-only change) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks |

| figure | release 1.1 (`689c954`) | release 1.2 (`cb8b9e9`) |
|---|---|---|
| spare clusters (fft_engine / chip) | none | 12 / 30 of 14 cells, 1.8% / 1.3% of cell area |
| setup / hold, fft_engine | +2.401 / +0.077 ns | +2.536 / +0.067 ns |
| setup / hold, chip | +1.580 / +0.070 ns | +1.618 / +0.076 ns |
| power, fft_engine (goal 22.8 mW in 1.2) / chip (goal 34.0 mW) | 22.59 / 26.81 mW | 22.69 / 26.95 mW |
| hold buffers, fft_engine / chip | 612 / 478 | 361 / 477 |
| utilization, fft_engine / chip | 55.8% / 54.9% | 56.8% / 55.7% |
| front-end format change: cells changed, power | 0.35%, 26.82 mW | 0.32%, 26.96 mW |
| metal-only change | | 15 spare gates and 2 spare flops, no cell changed, masks equal but Metal1-5 and Via1-4, both equivalence steps EQUIVALENT, 26.96 mW, setup / hold +1.618 / +0.076 ns |
| mutants, chip all / control | 28 of 30 / 17 of 20 | 28 of 30 / 18 of 20 |

The power table by unit and kind is runs/power_release_3.rst (`make
power-table` in the release clone). `runs/signoff.csv` held release 1.2's
rows until the chip was laid out again; the release run wrote them
unchanged from the working build's. The commits from `cb8b9e9` to `36d6f45`
add records and two make targets that read the finished layouts: `make metal-eco-paths` (flow/scripts/metal_eco_paths.tcl,
the slack through every net that the metal-only change touched,
runs/metal_eco_paths.rpt) and `make metal-eco-buffer-test` (tests/metal_eco/,
a test of the metal-only plan's buffer, see Open), both in eco/metal_eco.mk,
with their rows in tools/README.rst. No stage that builds a level or a change
reads a file that they change: `git diff cb8b9e9 36d6f45 -- rtl constraints
designs signoff eco/*.patch flow/oderzo flow/fft_engine tools/*.mk tools/*.sh
tools/*.tcl` shows no change, and flow/scripts only gains
metal_eco_paths.tcl.

Release 1.2's chip, and with it the changed chip and the metal-only change,
breaks the kit's TopMetal2 spacing beside wide lines (TM2.bR) at two places
on its core ring, which its sign-off did not show (see Open).

## Release 1.1

Release 1.1 is commit `689c954`, a low-power spin of release 1.0: the chip's
register banks that hold for most of the workload run on clock gates whose
enables are their own load conditions (specification, section Clock gating),
while the function, cycle counts, pins, pad ring, macros and their places,
outline, clocks and every other limit stay those of release 1.0. fft_engine
is unchanged (runs/fft_engine_gating_1.rst). Its release run
(runs/release_2.rst) cloned that commit into an empty folder, ran
`RECORD=1 make signoff`, which rebuilt both levels and the engineering change
to GDS and signed them off, and then `signoff run --release` on each:

| level | make signoff | --release |
|---|---|---|
| fft_engine | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| oderzo (frozen chip) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| oderzo_eco (with the front-end format change) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks |

| figure | release 1.0 (`ee4a554`) | release 1.1 (`689c954`) |
|---|---|---|
| workload power, chip with fft_engine (goal 34.0 mW) | 43.02 mW | 26.81 mW |
| the chip without fft_engine | 20.42 mW | 4.22 mW |
| of which register clock pins / clock tree | 14.16 / 6.06 mW | 2.25 / 1.75 mW |
| fft_engine (goal 22.6 mW) | 22.59 mW | 22.59 mW (unchanged) |
| the chip with the engineering change (goal 34.0 mW) | 43.03 mW | 26.82 mW |
| workload energy, 5.56 ms run | 239 uJ | 149 uJ |
| setup / hold, worst corner, both modes | +1.241 / +0.078 ns | +1.580 / +0.070 ns |
| flat timing, setup / hold | +1.135 / +0.076 ns | +1.400 / +0.067 ns |
| clock gates / registers behind them | 48 / 1,128 | 88 / 3,897 |
| tree cells / hold buffers | 1,590 / 728 | 2,063 / 478 |
| placed cells, utilization (own check) | 30,749, 56.7% | 28,908, 54.9% |
| cycle counts (4/3/2/1 ms bins, code) | 65,711 / 51,336 / 36,961 / 24,638 / 12,309 | the same |
| mutants, chip, all / control | 27 of 30 / 16 of 20 | 28 of 30 / 17 of 20 |
| engineering change, cells changed | 0.64% | 0.35% |

The locked testbench passes unchanged, and `make equivalence-release` proves
each unit of both levels equal to release 1.0's RTL at every output and every
register but the 19 listed intended changes (tests/equivalence/README.rst).
The power tables by unit and kind are runs/power_release_1.rst and
runs/power_release_2.rst (`make power-table`); the working build's run
`oderzo_power_1` (runs/oderzo_power_1.rst) gives the clock tree through the
gates and where each margin moved. The project's own checks all pass but the
1 ms bin. `runs/signoff.csv` held release 1.1's rows from this run until
release 1.2's.

## Release 1.0

Release 1.0 is commit `ee4a554`. Its release run (runs/release_1.rst) cloned
that commit into an empty folder, ran `RECORD=1 make signoff`, which rebuilt
both levels and the engineering change to GDS and signed them off, and then
`signoff run --release` on each:

| level | make signoff | --release |
|---|---|---|
| fft_engine | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| oderzo (frozen chip) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| oderzo_eco (with the front-end format change) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks |

Its main figures (the rest are in runs/release_1.rst and in the release 1.1
table above): setup +2.401 ns at fft_engine and +1.241 ns at the chip, hold
+0.077 and +0.078 ns, flat timing +1.135 / +0.076 ns, 7,974 and 23,219
synthesized cells (30,749 placed at the chip), utilization 55.8% and 56.7%,
IR sums 0.294% / 0.363%, grid current 66.9%, workload power 22.59 mW at
fft_engine and 43.02 mW at the chip (43.03 mW with the change), coverage
98.5% / 95.6% and mutants 27 of 30 / 16 of 20 at the chip, 28 of 30 / 19 of 20
at fft_engine.

The project's own checks all pass but the 1 ms bin (see Open). The release
run reproduced the closure run's layouts: the DEF and netlists of both levels
are byte for byte those of `oderzo_signoff_5`, and `runs/signoff.csv` came out
unchanged. The commits between `ee4a554` and `04203e2`, where release 1.1's
work began, change no RTL, constraint or layout script. They add records and
documents, a testbench check that the release run's
mutant check called for, and the chip's remaining own checks on the changed
layout (all passing on the release layouts). `git diff ee4a554 04203e2 --
rtl constraints flow/scripts flow/oderzo flow/fft_engine designs signoff
eco/fe_format.patch tools` shows no change. Likewise, the commits after `689c954` change only
records and documents (`flow/README.rst` among them).

## Engineering change

The second-source front-end format (CONFIG[16] FE_FORMAT) is a patch in
`eco/` and a scripted stage on the signed-off chip, which `make signoff` runs
after the frozen levels (runs/oderzo_eco_1.rst). For release 1.1 the patch
was renewed where the gated RTL moved under it and the frozen table's list of
removed cells renewed from the new start (runs/oderzo_power_1.rst). In
release 1.1's release run it gave SIGNOFF PASS oderzo_eco, 31 checks, at the
chip's limits with its power goal, and SIGNOFF PASS, 32 checks, with the release bars
(runs/release_2.rst). Both new flops are on scan chain 1. For release 1.2
the patch's context and the frozen list were renewed once more on the chip
with spares: 87 cells added, 6 removed and 0 resized of 29,249 (0.32%), setup
+1.617 ns, hold +0.076 ns, 26.96 mW, SIGNOFF PASS with and without the
release bars (runs/release_3.rst). Its figures on the present layout are in
the section The chip after release 1.2.

| figure | release 1.0 with the change | release 1.1 frozen chip | release 1.1 with the change |
|---|---|---|---|
| setup / hold, worst corner | +1.241 / +0.078 ns | +1.580 / +0.070 ns | +1.576 / +0.070 ns |
| setup from the capture read registers into the resampler | +5.846 ns | | +6.141 ns |
| cells added / removed / resized | 128 / 69 / 0 of 30,749 (0.64%) | | 92 / 8 / 0 of 28,908 (0.35%, limit 2%) |
| outline, pins, pin order, placement of kept cells | unchanged | | unchanged (frozen check) |
| DRC / LVS | clean / clean | clean / clean | clean / clean |
| equivalence | both steps | | patched synthesis = patched RTL, changed netlist = patched synthesis |
| power, workload (goal 34.0 mW in release 1.1) | 43.03 mW | 26.81 mW | 26.82 mW |
| flat timing across both levels, setup / hold | +1.135 / +0.076 ns | +1.400 / +0.067 ns | +1.400 / +0.067 ns |
| IR sums VDD / VSS, grid current | 0.294% / 0.363%, 66.9% | 0.253% / 0.307%, 53.1% | 0.253% / 0.307%, 53.1% |
| scan chains | 1,418-1,420 flops | 1,418-1,420 flops | 1,418-1,420 flops (0.14% apart) |

## RTL freeze

The RTL is frozen at commit `030a4d9` (tree `rtl/` = `90fe922`), after the
whole pass of `oderzo_signoff_1` and the last changes that it called for; see
[runs/rtl_freeze.rst](runs/rtl_freeze.rst). From then on an RTL change needs a
reason from a report, a review finding or a failing test, and CI runs coverage
beside the mutants. The outline was fixed at the same time from the routed
cell area at 56% of the area left by macros and halos. Release 1.1 left that
freeze for its workload power goal (design review P1): its RTL is frozen at
commit `689c954` (tree `rtl/` = `b811777`), the commit that its release run
builds, with the same outline. The chip laid out again after release 1.2
changes the frozen RTL once more, for SAT_DONE and the mended request
interlock (commits `1156f82` and `28dc6e0`), with the same outline:

| level | core (um) | die (um) | die_area_um2 |
|---|---|---|---|
| fft_engine | 969.12 x 737.10 (1.31 : 1) | 984.72 x 752.22 | 740,726 |
| oderzo | 1609.0 x 1587.6 (1.01 : 1) | 2303 x 2283 | 5,257,749 |

## Closed and open

Closed:

- RTL of every unit at full size, with the eleven SRAMs, at ``FFT_W = 13``,
  frozen at `030a4d9`.
- The reference model with its R1 bank proof, and the testbenches of both
  levels against it; coverage of 90% or more of lines and branches at both
  levels, and the mutant bars.
- Four scan chains at both levels, stitched by location and by clock, with
  lockup latches where a chain changes clock, and a scan shift simulation at
  25 MHz through every chain (seen to fail on a broken chain and on three bad
  lockup latch cases).
- Both levels signed off: one whole run from a fresh clone gives SIGNOFF PASS
  at fft_engine and at the chip, with timing in both modes at every corner,
  DRC and LVS clean, and the die areas fixed at RTL freeze.
- The chip's DRC: the metal fill leaves out every piece that breaks the fill
  width or spacing, a corner contact included (runs/oderzo_drc_1.rst,
  runs/oderzo_signoff_4.rst).
- Signal layers: the chip's limits leave them to the project's own check,
  which holds every signal shape above Metal5 to the 24 pad connections on
  TopMetal2; fft_engine keeps its Metal5 limit.
- The project's own checks in `make signoff`: flat timing, utilization, the
  IR sum, grid current, the four-state reset check, signal layers, the hold
  of CS_N's rising edge, the TopMetal2 spacing beside wide lines and
  clock-path slew pass, at the chip and (but clock-path slew, which reads the
  shared constraints) at the changed chip, and the reset check of
  fft_engine's ports passes on its RTL and netlist; the throughput check keeps
  the 1 ms bin open at both.
- fft_engine's setup slack: the drop from +2.03 to +1.32 ns came from the
  repair undoing optional sizing beyond its 0.05 ns aim; with the aim at
  2.0 ns it signs off at +2.40 ns (runs/fft_engine_setup_1.rst).

- Release 1.0: from a fresh clone of `ee4a554`, `make signoff` and the
  release bars give SIGNOFF PASS at fft_engine, the chip and the changed chip
  (runs/release_1.rst).
- The engineering change: a patch and a scripted stage on the signed-off
  database, 0.64% of cells changed, proved equal to the patched RTL in two
  steps, signed off at the chip's limits, with every own check run on its
  layout.
- Hand-off: `make handoff` builds all three levels' views, the pad list and
  bonding diagram are in doc/pads.rst and the integration notes in
  doc/integration.rst.

- The mutant of the gated RTL that release 1.1's locked testbench let survive
  (the sequencer's assistance word counter cleared in the wrong state) is
  caught by the testbench's `search_time` run, which checks the search's
  exact cycle count (runs/mutants.rst).
- Release 1.2 (spare cells and a metal-only change): from a fresh clone of
  `cb8b9e9`, `make signoff` and the release bars give SIGNOFF PASS at
  fft_engine, the chip, the front-end format change and the metal-only change
  (runs/release_3.rst). Spare clusters of 14 cells cover every row site
  within 200 um at both levels, and the per-satellite interrupt SAT_DONE is
  put on the signed-off chip by wiring 15 spare gates and 2 spare flops, with
  every layer but Metal1 to Metal5 and Via1 to Via4 unchanged (frozen check
  and mask comparison) and both equivalence steps passing.

- The kit's TopMetal2 spacing beside wide lines (rule TM2.bR): the core
  ring's wires are 5 um apart, and `make top-metal-space` and `make
  top-metal-space-eco` find no marker on the chip and the changed chip. The
  check is seen to fail on small bad layouts in CI and on the chip's layout
  at `c13a556`, where it gives the two markers listed under Open.
- A lost reset at fft_engine's ports: `make partition-reset` samples every
  output of fft_engine from a power-on reset, and in CI it fails on a copy of
  the RTL without the read lanes' request reset, in four states and from
  three random starts (runs/mutants.rst).

- The requests that meet a capture's end, an ABORT, a soft reset or the
  release of RST_N, and the hold of CS_N's rising edge: mended in the RTL and
  constraints, tested by the chip bench, `make cs-n-hold` on the chip and
  `make cs-n-hold-eco` on the changed chip, and signed off on a new layout of
  the chip with SAT_DONE in its RTL and the front-end format change on it
  (runs/oderzo_requests_1.rst).

- Release 1.1 (workload power): from a fresh clone of `689c954`, `make
  signoff` and the release bars give SIGNOFF PASS at fft_engine, the chip and
  the changed chip (runs/release_2.rst). The chip's register banks run on
  clock gates derived from their own load conditions; the chip measures
  26.81 mW against 34.0 (release 1.0: 43.02), the changed chip 26.82 mW, and
  fft_engine, unchanged, 22.59 mW against 22.6, with the locked testbench
  unchanged and passing and every unit proved equal to release 1.0's RTL but
  the listed changes.

Open:

- `oderzo:drc:rule/TM2.bR` and `oderzo_eco:drc:rule/TM2.bR`: the chip of
  releases 1.0, 1.1 and 1.2, and every chip layout built before `c99062e`
  (whose grid script drew the ring with 4 um spacing from the first
  floorplan on), breaks the kit's rule 'Min. space beside a line wider than 5.0 um, over a run of
  more than 50.0 um, is 5.0 um' at two places, (1151.52, 330.76) and
  (1151.52, 1952.36) in oderzo: the core ring's 10 um TopMetal2 wires ran
  4 um apart along the south and north sides. `make top-metal-space` gives
  these two markers on the chip rebuilt from release 1.2's commit `cb8b9e9`
  and from `c13a556`; the changed chip and the metal-only change share the
  ring. The sign-off's DRC gives no marker there, and the kit's deck, run on
  its own, none either (flow/checks/README.rst). The present layout keeps
  5 um and has no marker, but it has had no release run.
- The release comparison with release 1.0 leaves 19 registers out on purpose
  (pipeline and read registers that now hold while empty), and through them
  about 550 bits that only those registers read (the resampler's NCO, window and
  point pipeline, the product unit's delay and operand stages, the search's
  input stage) are not compared. The testbench covers them; no proof does.
- The chip's present layout is signed off by `make signoff` from a fresh
  clone (`oderzo_ring_1`, twice), not by a release run: no release commit is
  named for it and the release bars (`signoff run --release`) have not run
  on it.
- The sign-off command's hold check leaves out the reset-to-output arcs, so
  it does not time CS_N's rising edge against the SPI holding register; the
  project's `make cs-n-hold` (chip) and `make cs-n-hold-eco` (changed chip)
  stand in. Its crossing check does not trace
  those arcs either, so the CS_N entry names the holding register and toggle
  only in its reason.
- The metal-only change runs at commit `36d6f45` only. The plan's buffering
  of a net at the fan-out limit by a spare AND2 is not needed by the SAT_DONE
  change. `make metal-eco-buffer-test` plans that change
  again with a limit of 7 loads: two taps take a buffer, and the result is
  proved equal to the patched synthesis (and different with a buffer's input
  tied low), but it is not routed.
- The chip bench's eleven runs take 55 s in all against the 40 s guidance
  (64 s with the front-end format change's patch, whose run brings the bench
  to the design check's limit of 12 runs).
- A second clock gate in fft_engine made the tree builder split the datapath
  gate's clusters and raised the partition's power by 0.24 mW
  (runs/fft_engine_gating_1.rst); fft_engine was left as in release 1.0. Of the
  two tree settings tried on that placement, a wider skew bound left 419 tree
  cells against release 1.0's 291, and ignoring the gates' delay spread the
  register arrivals over 0.93 ns.
- The 1 ms bin takes 24,638 cycles against 20,000 per coherent millisecond.
  This conflict within the requirements (design review R3) has no fix within
  the architecture: the bin's forward and inverse transforms alone take 22,528
  cycles at one butterfly per cycle. It stays in signoff/pending and fails the
  throughput check.
- fft_engine's outline is 1.31 : 1, not near-square: two 416.64 um banks and
  the gap through which its ports enter set its width (see
  runs/rtl_freeze.rst).
- Global routing reports congestion over the capacity that it keeps (the
  chip's route stage: 60 in release 1.0, 35 in release 1.1, 71 with the
  spares of release 1.2, 130 on the chip laid out again, 64 with the ring
  wires 5 um apart), while detailed
  routing ends with no violation.
- The own grid current check judges a pad cell's pin shapes at the layer's
  least width, far narrower than they are drawn; its figure at the bond pad
  junctions (67%) is therefore pessimistic, and no finer model was made.
- The scan shift simulation has no delays: the lockup latches' hold margin is
  judged by the shift mode's timing, not by the simulation.
- The chip's placed and routed netlist is compared with its RTL by the
  sign-off command's equiv and rtl checks, not by the own equivalence step in
  CI, which covers fft_engine only. The rtl check is not a full proof: 91 of
  4,069 compare points in fft_engine and 110 of 14,870 in the chip (the
  multiplier registers) rest on 20,000 random cycles. For the same reason the
  change is proved in two steps (patched synthesis against patched RTL, the
  changed layout against patched synthesis), not directly.
- The release runs' DRC did not run the kit's extra rules, which the sign-off
  command leaves out of a release of over 10,000 cells.
- Release 1.0's fft_engine testbench does not check that the read and stream
  data are 0 while their valid bits are low, which let one mutant survive in
  the release run; the check was added after the release commit (29 of 30
  caught; runs/mutants.rst).
- The kit's antenna deck in a stricter form, in which a diode does not clear a
  net's ratio, was run because the sign-off command's antenna check does not
  see a partition's pins. It found no marker in the chip GDS of releases 1.0
  and 1.1 nor in release 1.2's metal-only change (42 to 45 minutes, once each,
  runs/release_1.rst, runs/release_2.rst and runs/release_3.rst). It is not
  part of `make signoff`, and it was not run on a layout with a known antenna
  error.

## Building and testing

The landing test is `make test` (it runs `tests/ci.sh`): the reference model
and its R1 bank proof, the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, the flow of `fft_engine` through placement with
its floorplan and spare cell checks and their bad cases, the equivalence of
that netlist with the RTL, the early
sign-off of both levels, the scan shift check's lockup latch case, the reset
check of fft_engine's ports on its RTL and on a copy with a lost reset, the
TopMetal2 spacing check on its good and bad layouts, and the SRAM
pin reset rule. `make signoff` rebuilds both levels to GDS, puts the
engineering change on the rebuilt chip, and runs the sign-off command on all
three and the project's own checks; `RECORD=1 make signoff` also renews each row in runs/signoff.csv
(see [flow/README.rst](flow/README.rst) and
[flow/checks/README.rst](flow/checks/README.rst)). Each view can be built on
its own:

| view | command | result |
|---|---|---|
| fft_engine to GDS, with its timing models and LEF | `make finish-fft_engine` | build/fft_engine/6_final.*, views/ |
| the frozen chip to GDS, with seal ring and fill | `make finish-oderzo` (after fft_engine) | build/oderzo/6_final.* |
| the chip with the front-end format change | `make eco`, then `make eco-equivalence` | build/oderzo_eco/6_final.* |
| spare clusters of a level, by kind and place | `make spare-report-fft_engine`, `make spare-report-oderzo` | build/LEVEL/reports/6_final.spares.rpt |
| hand-off views of all three: GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode | `make handoff` (after the three above) | build/handoff/NAME/ with a MANIFEST |
| bonding diagram | `make bonding-diagram` | doc/images/bonding.png |
| room for a change at the capture read registers | `make eco-room LEVEL=oderzo` | build/checks |
| hold from CS_N rising at the SPI holding register | `make cs-n-hold`, `make cs-n-hold-eco` | build/checks/oderzo/cs_n_hold.*.rpt, build/checks/oderzo_eco/oderzo/ |
| TopMetal2 spacing beside wide lines, kit rule TM2.bR | `make top-metal-space`, `make top-metal-space-eco` | build/checks/oderzo/top_metal_space.log, build/checks/oderzo_eco/oderzo/ |
| fft_engine's outputs from a power-on reset | `make partition-reset` (`make partition-reset-rtl` without the netlist) | build/checks/fft_engine/partition_reset_*.log |

The project needs the `signoff` command (version 1.6d), which is the project's
sign-off; only its SIGNOFF PASS is signed off. Synthesis, place and route,
simulation and equivalence use the tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and
Python 3 with NumPy and KLayout's module beside them, and the IHP SG13G2 kit under `$PDK_ROOT`.
`build/` holds everything that is built and is never committed.
