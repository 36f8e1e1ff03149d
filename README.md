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

Figures are at the commit named in each row's run record; `oderzo` figures
that rest on fft_engine's abstract or on the flow's own timer are estimates
until the chip's whole sign-off run.

| target | limit | fft_engine | oderzo | run |
|---|---|---|---|---|
| CORE_CLK setup, slow corner, 5% OCV, 0.3 ns | slack >= 0 at 9.775 ns | +1.455 ns | +1.453 ns (flow) | fft_engine_route_2 (sign-off run), oderzo_route_1 |
| hold, fast corner, 50 ps | slack >= 0 | +0.061 ns | +0.079 ns (flow) | as above |
| scan shift at 25 MHz, setup / hold | slack >= 0 | +31.68 / +0.213 ns | +3.458 / +0.079 ns (flow) | as above |
| placed WNS (first milestone) | >= -0.49 ns | +1.390 ns | +1.142 ns | fft_engine_place_3, oderzo_place_5 |
| cells, first synthesis at FFT_W 13 | about 31,000 over both | 7,979 | 23,319 | cell_count |
| 4 ms bin | 80,000 cycles | | 65,711 | bench workload |
| 3 ms bin | 60,000 cycles | | 51,336 | bench bins |
| 2 ms bin | 40,000 cycles | | 36,961 | bench bins |
| 1 ms bin (open, R3) | 20,000 cycles | | 24,638 | bench bins |
| code transform | | | 12,309 | bench workload |
| eight satellites by five 4 ms bins | 3.3 M cycles | | 2,726,912 | from the bench figures |
| utilization of the area left by macros and halos | 56% | 54.9% (routed) | 54.1% (routed) | fft_engine_route_2, oderzo_route_1 |
| static IR drop | 1.0% / 2.0% | 0.024% | not run | fft_engine sign-off run |
| DRC and LVS | clean | clean | not run | fft_engine sign-off run |
| core / die (um) | near-square, outline at RTL freeze | 973 x 748 / 989 x 764 | 1720 x 1497 / 2371 x 2147 | fft_engine_place_3, oderzo_place_5 |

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
- ``fft_engine``'s whole sign-off run: every layout, timing and electrical
  check, DRC and LVS pass.

Open:

- The 1 ms bin takes 24,638 cycles against 20,000 per coherent millisecond.
  This conflict within the requirements (design review R3) has no fix within
  the architecture and stays an open item of the throughput check.
- The chip's whole sign-off run, and the project's checks that read it (flat
  timing, IR sum, grid current), have not passed yet; see signoff/pending.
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
