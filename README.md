# Oderzo-ACQ

Oderzo-ACQ is a snapshot GPS L1 acquisition chip in IHP SG13G2. It stores up to
4 ms of 2-bit I/Q samples from a front-end, searches up to eight assisted
satellites over a few Doppler bins each by FFT correlation at 102.3 MHz, and
leaves each satellite's code phase, best bin, peak and noise power in a result
file that a host reads over SPI. The chip level `oderzo` holds the 48-pad ring,
eleven SRAMs and the core; the 2048-point FFT, `fft_engine`, is hardened as a
partition of its own.

![The routed chip (run oderzo_route_2, made by make doc-picture-oderzo)](doc/images/oderzo.png)

The specification is [doc/specification.rst](doc/specification.rst), the host
interface [doc/interface.rst](doc/interface.rst) and the review table
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Targets and results

Figures come from `make signoff` at commit `69ba0ba` (runs/oderzo_signoff_1.rst),
whose fft_engine run gave SIGNOFF PASS and whose chip run gave SIGNOFF FAIL;
the placement rows come from the first-milestone runs named.

| target | limit | fft_engine | oderzo | run |
|---|---|---|---|---|
| CORE_CLK setup, every corner and mode, 5% OCV, 0.3 ns | slack >= 0 at 9.775 ns | +2.026 ns | -2.187 ns (one scan path; otherwise met) | sign-off runs |
| hold, every corner and mode, 50 ps | slack >= 0 | +0.066 ns | +0.083 ns | sign-off runs |
| placed WNS, slow corner | >= -0.49 ns | +1.390 ns | +1.142 ns | fft_engine_place_3, oderzo_place_5 |
| cells, first synthesis at FFT_W 13 | about 31,000 over both | 7,979 | 23,319 | cell_count |
| 4 ms bin | 80,000 cycles | | 65,711 | bench workload |
| 3 ms bin | 60,000 cycles | | 51,336 | bench bins |
| 2 ms bin | 40,000 cycles | | 36,961 | bench bins |
| 1 ms bin (open, R3) | 20,000 cycles | | 24,638 | bench bins |
| code transform | | | 12,309 | bench workload |
| eight satellites by five 4 ms bins | 3.3 M cycles | | 2,726,912 | sign-off goals |
| utilization of the area left by macros and halos | 56% | 55.6% | 54.9% | own check |
| static IR drop | 1.0% / 2.0%, 3% summed | 0.038% | 0.31% (sum 0.35%) | sign-off runs, own check |
| grid current, DC limit | 100% | met | 355% on Metal3 (open) | own check |
| power, workload | | 22.6 mW | 42.2 mW | sign-off runs |
| DRC / LVS | clean | clean / clean | density only / clean | sign-off runs |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass; 28, 19 | pass; 27, 15 | sign-off runs, runs/mutants.rst |
| core / die (um) | near-square, outline at RTL freeze | 973 x 748 / 989 x 764 | 1720 x 1497 / 2415 x 2192 | fft_engine_route_2, oderzo_route_2 |

## Closed and open

Closed so far:

- RTL of every unit at full size, with the eleven SRAMs, at ``FFT_W = 13``
  (the width that brings the cell count nearest 31,000).
- The reference model with its R1 bank proof, and the testbenches of both
  levels against it: the sign-off command's lock, design, bench, coverage and
  mutant checks pass at both levels.
- Both levels placed, clock-tree built, routed and streamed to GDS, with
  positive setup and hold slack at the slow and fast corners in both modes
  by the flow's own timing.
- ``fft_engine`` is signed off: its whole run gives SIGNOFF PASS.
- The chip's whole run passes 21 checks, LVS, IR, power, clocks, bench,
  coverage and mutants among them.

Open:

- The 1 ms bin takes 24,638 cycles against 20,000 per coherent millisecond.
  This conflict within the requirements (design review R3) has no fix within
  the architecture and stays an open item of the throughput check.
- The chip is not signed off. Its misses stand in signoff/pending with their
  figures: one scan path 2.19 ns over setup, slew on two SRAM clock pins,
  crossings not yet listed, pad connections on TopMetal2 (which the locked
  Metal5 limit forbids and the requirements allow), scan inputs of the
  partition in the equivalence checks, a gate-level assertion from a random
  start, the pads' Liberty entries, density (an own fill now passes the
  density deck on a copy), grid current on Metal3 near the east edge, and the
  chip's record row.
- The outline is not frozen: the chip's core is 1.15 times as wide as tall,
  because the north row of macros sets its width.
- RTL freeze is not declared yet.

Nothing here is signed off until the sign-off command says SIGNOFF PASS at
both levels.

## Building and testing

The landing test is `make test` (it runs `tests/ci.sh`): the reference model
and its R1 bank proof, the sign-off command's lock, design, bench and mutant
checks at both levels, the flow of `fft_engine` through placement with its
floorplan check, the equivalence of that netlist with the RTL, the early
sign-off of both levels, and the SRAM pin reset rule. `make signoff` rebuilds
both levels to GDS and runs the sign-off command and the project's own checks
(see [flow/README.rst](flow/README.rst) and
[flow/checks/README.rst](flow/checks/README.rst)).

The project needs the `signoff` command (version 1.6d), which is the project's
sign-off; only its SIGNOFF PASS is signed off. Synthesis, place and route,
simulation and equivalence use the tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and
Python 3 with NumPy beside them, and the IHP SG13G2 kit under `$PDK_ROOT`.
`build/` holds everything that is built and is never committed.
