# Ayutthaya-RIM

Ayutthaya-RIM is the four-channel interference canceller of a 77 GHz FMCW
radar SoC, between the ADC and the range FFT. Each channel highpasses its
dechirped samples, marks the spans where a sweeping interferer crosses the IF
band, and replaces them with a Kalman estimate run forward across the chirp
and smoothed backward over the stored chirp. It is built in IHP SG13G2 at
115 MHz: one partition, `rim_channel` with five SRAM macros, placed four times
under `rim_top`.

![rim_top routed](doc/images/rim_top_routed.png)

**Status: signed off, release 1.0.** Release 1.0 is commit 7eb2a5a: one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it gave
SIGNOFF PASS on `rim_channel` and `rim_top` at the release bars, and every one
of our own checks passed (run r08, runs/r08_closure.rst). Every figure below
comes from that run. RTL freeze is declared at commit d08f09c: after it, an
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow corner (max RC) with OCV | 8.695 ns met | channel +0.159 ns; top +1.610 ns; flat +0.047 ns | r08 |
| hold, fast corner (min RC) | met, 50 ps uncertainty | channel +0.068 ns; top +0.112 ns; flat +0.065 ns | r08 |
| modes | func, shift, bist | all three timed at three corners; shift +19.06 ns flat | r08 |
| throughput | at most 2.0 core cycles per sample | 2.000 | bench `capacity`, r08 |
| outline | 3:2 with a quarter notch; goals 2,045,000 and 15,140,000 um2 | 4754.88 x 3167.64 um, notch 25.0%; 2,034,820 and 15,061,700 um2 | r08 |
| channel size | ceiling 36,000 cells | 22,668 routed (NUM_SLOPES = 3), 17,041 synthesized | r08 |
| top own logic | ceiling 20,000 cells | 9,167 routed, 5,284 synthesized | r08 |
| partition utilization at placement start | 53% | 52.89% | r08 |
| plain channels between partitions | at most 30 um | 30.00 um (check_top) | r08 |
| supply taps | five per rail on TopMetal2, tap edge only | 5 + 5 on the top edge (check_top) | r08 |
| power at the peak workload | | 24.69 mW a channel, 106.26 mW in all | r08 |
| static IR drop at 1.25 x peak workload | 2% per rail | 0.61% (top 6.10 mV + channel 0.49 mV, VSS) | r08 |
| current density at 1.25 x peak workload | under 70% of the DC limit | worst 12.7% (Metal1), 10.5% (TopVia2) | r08 |
| antennas | kit rules | no net over the limit; strict check of the merged GDS: no marker, worst ratio 199.4 of 200 | r08 |
| DRC, LVS | clean | 0 markers and LVS pass at both levels | r08 |
| verification | self-checking bench | 12 runs; lines 99.8%, branches 99.6% (top); mutants 28/30 and 19/20 (top), 27/30 and 19/20 (channel) | r08 |

## What is closed and what is open

Closed: the specification, the interface note and the review table (doc/,
every finding closed by its test or run), the integration notes
(doc/integration.rst), the note on the grid as built (doc/grid.rst), the
bit-exact reference model with 40 unit tests, the RTL of both levels, the
self-checking bench, constraints for `func`, `shift` and `bist` at both levels,
both levels routed to GDS, hand-off views at three corners each from its own
RC corner, flat timing across the hierarchy at both RC corners, the scan shift
check of all 21 chains, the four-state reset check, the strict antenna check,
and our own floorplan, current density and clock checks.

Open, and left to the chip: metal fill and density (not drawn and not checked
here; the sign-off does not ask for them, and density windows cross the
block's edge). Still listed: the mutants that survive, with their reasons in
tb/README.rst. The router's extractor reads the channel's worst path about
0.1 ns slower than the sign-off's, so the flow's own setup figures (flat
+0.047 ns) are the more pessimistic ones.

## Running it

The test command, which CI runs (.ci/run installs what it needs first):

    make ci

It runs the model's unit tests, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks on the top and `lock`, `design`,
`bench` and `coverage` on the channel, the channel flow through placement with
its constraint, macro, supply and floorplan checks, equivalence of the placed
channel with the RTL, the early sign-off runs of both levels, the four-state
reset check, the scan shift check of the channel and the tests of our own
checks. Other targets:

    make place-channel place-top    # synthesis to placement, both levels
    make signoff                    # both levels to GDS and views, sign-off and own checks
    make signoff SIGNOFF_FLAGS=--release   # the same, at the release bars
    make handoff                    # build/handoff/LEVEL: GDS, LEF, Liberty, netlist, SPEF, SDC, manifest
    make antenna-strict-top         # strict antenna check of the merged top GDS
    tb/run.sh [RUN ...]             # bench runs, for local use
    python3 model/make_cases.py     # regenerate tests/cases from the model

## Tools

The project needs the installed `signoff` command, which is its sign-off;
the synthesis, layout, simulation and equivalence tools that tools/README.rst
names, with their versions and the step each one runs; OpenROAD and KLayout
for pictures, the GDS and the strict antenna check; Verilator; Python 3 with
pytest and NumPy; GNU make; and the IHP SG13G2 PDK under `$PDK_ROOT`.
Everything that names the four team tools lives in tools/.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, grid note, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model, case generator, unit tests |
| tb/ | top-level testbench |
| tests/cases/ | generated stimulus and expectations, and check fixtures |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts by level, hand-off rules, and a small Tcl library |
| tools/ | tool-specific scripts and make include |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | own checks and document generators |
| runs/ | table of runs and their records |
