# Ayutthaya-RIM

Ayutthaya-RIM is the four-channel interference canceller of a 77 GHz FMCW
radar SoC, between the ADC and the range FFT. Each channel highpasses its
dechirped samples, marks the spans where a sweeping interferer crosses the IF
band, and replaces them with a Kalman estimate run forward across the chirp
and smoothed backward over the stored chirp. It is built in IHP SG13G2 at
115 MHz: one partition, `rim_channel` with five SRAM macros, placed four times
under `rim_top`.

![rim_top, release 1.1, with the ECO's cells in red](doc/images/rim_top_eco.png)

**Status: signed off, release 1.1.** Release 1.1 is commit 60910f4: one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it gave
SIGNOFF PASS on `rim_channel`, `rim_top` (release 1.0) and `rim_top_eco`
(release 1.1) at the release bars, and every one of our own checks passed on
all three (run r09, runs/r09_release_1_1.rst). Every figure below comes from
that run unless it names another. Release 1.0 is commit 7eb2a5a (run r08: top
setup +1.610 ns and hold +0.112 ns, 106.26 mW, 0.61% drop at 1.25 times the
workload), and the same checkout still builds it: `make signoff` rebuilds
release 1.0 first and then the ECO on its routed top.

Release 1.1 adds the register `DISCARD_COUNT` (0x08, chirps discarded since
the last core reset or clearing write) and the revision in `ID` bits 7:4
(0x5213). It changes only the top's own logic and was made as a functional ECO
of the routed release 1.0 top: eco/release_1_1.patch holds the RTL, bench and
model change, scripts/eco_patch.py plans the netlist change and
flow/rim_top_eco/eco.tcl makes it on the 1.0 database. It added 158 cells and
removed 51, moved no release 1.0 cell, kept every port, pin and the outline,
and left `rim_channel` as released (doc/specification.rst, "Releases"; the
interface's "Changes by release"). RTL freeze was declared at commit d08f09c.

## Targets and results

| target | specification | measured (release 1.1) | run |
|---|---|---|---|
| core clock, setup, slow corner (max RC) with OCV | 8.695 ns met | channel +0.159 ns; top +1.606 ns; flat +0.047 ns | r09 |
| hold, fast corner (min RC) | met, 50 ps uncertainty | channel +0.068 ns; top +0.112 ns; flat +0.065 ns | r09 |
| modes | func, shift, bist | all three timed at three corners; shift +19.06 ns flat | r09 |
| throughput | at most 2.0 core cycles per sample | 2.000 | bench `capacity`, r09 |
| outline | 3:2 with a quarter notch; goals 2,045,000 and 15,140,000 um2 | 4754.88 x 3167.64 um, notch 25.0%; 2,034,820 and 15,061,700 um2 | r09 |
| channel size | ceiling 36,000 cells | 22,668 routed (NUM_SLOPES = 3), 17,041 synthesized | r08, unchanged |
| top own logic | ceiling 20,000 cells | 9,274 routed, 5,320 synthesized | r09 |
| partition utilization at placement start | 53% | 52.89% | r08, unchanged |
| plain channels between partitions | at most 30 um | 30.00 um (check_top) | r09 |
| supply taps | five per rail on TopMetal2, tap edge only | 5 + 5 on the top edge (check_top) | r09 |
| power at the peak workload | | 24.69 mW a channel, 106.27 mW in all | r09 |
| static IR drop at 1.25 x peak workload | 2% per rail | 0.61% (top 6.10 mV + channel 0.49 mV, VSS) | r09 |
| current density at 1.25 x peak workload | under 70% of the DC limit | worst 12.8% (Metal1), 10.5% (TopVia2) | r09 |
| antennas | kit rules | no net over the limit; strict check of the merged GDS: no marker, worst ratio 199.4 of 200 | r09 |
| DRC, LVS | clean | 0 markers and LVS pass at all three configurations | r09 |
| verification | self-checking bench | 12 runs; lines 99.8%, branches 99.8% (release 1.1 top); mutants 28/30 and 19/20 (both tops), 28/30 and 19/20 (channel) | r09 |
| ECO | release 1.0 cells kept in place | 0 moved, 51 removed (listed), 158 added, 390 nets rerouted; goals met | r09 |

## What is closed and what is open

Closed: the specification, the interface note and the review table (doc/,
every finding closed by its test or run), the integration notes
(doc/integration.rst), the note on the grid as built (doc/grid.rst), the
bit-exact reference model with its unit tests, the RTL of both levels, the
self-checking bench with a stuck-bit fault in one macro of each type during
BIST, constraints for `func`, `shift` and `bist` at both levels, both levels
routed to GDS, the release 1.1 ECO with its own sign-off configuration,
hand-off views at three corners each from its own RC corner for the channel
and both releases of the top, flat timing across the hierarchy at both RC
corners, the scan shift check of all 21 chains, the four-state reset check,
the strict antenna check, and our own floorplan, current density and clock
checks.

Open, and left to the chip: metal fill and density (not drawn and not checked
here; the sign-off does not ask for them, and density windows cross the
block's edge). Still listed: the mutants that survive, with their reasons in
tb/README.rst (and, for release 1.1, in the patched copy's). A register write
and a discard cannot meet in one cycle at the ports, so that outcome of
`DISCARD_COUNT` rests on the unit bench alone. The router's extractor reads
the channel's worst path about 0.1 ns slower than the sign-off's, so the
flow's own setup figures (flat +0.047 ns) are the more pessimistic ones.

## Running it

The test command, which CI runs (.ci/run installs what it needs first):

    make ci

It runs the model's unit tests, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks on the top and `lock`, `design`,
`bench` and `coverage` on the channel, the channel flow through placement with
its constraint, macro, supply and floorplan checks, equivalence of the placed
channel with the RTL, the early sign-off runs of both levels, the four-state
reset check, the scan shift check of the channel, the tests of our own
checks, and for release 1.1, with the patch applied, the model's tests, the
unit bench of the global registers (with a copy that it must fail) and the
sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on
`rim_top_eco`. Other targets:

    make place-channel place-top    # synthesis to placement, both levels
    make signoff                    # release 1.0 and the 1.1 ECO to GDS and views, sign-off and own checks
    make signoff SIGNOFF_FLAGS=--release   # the same, at the release bars
    make route-eco                  # release 1.1: patch, synthesis, plan, edit and repair of the 1.0 top
    make handoff                    # build/handoff/LEVEL: GDS, LEF, Liberty, netlist, SPEF, SDC, manifest
    make antenna-strict-top         # strict antenna check of the merged top GDS (antenna-strict-eco for 1.1)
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
| tb/ | top-level testbench of release 1.0 |
| eco/ | release 1.1's RTL, bench and model change, as a patch against release 1.0 |
| tests/cases/ | generated stimulus and expectations, and check fixtures |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts by level, hand-off rules, and a small Tcl library |
| tools/ | tool-specific scripts and make include |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | own checks and document generators |
| runs/ | table of runs and their records |
