# Ayutthaya-RIM

Ayutthaya-RIM is the four-channel interference canceller of a 77 GHz FMCW
radar SoC, between the ADC and the range FFT. Each channel highpasses its
dechirped samples, marks the spans where a sweeping interferer crosses the IF
band, and replaces them with a Kalman estimate run forward across the chirp
and smoothed backward over the stored chirp. It is built in IHP SG13G2 at
115 MHz: one partition, `rim_channel` with five SRAM macros, placed four times
under `rim_top`.

![rim_top, release 2.0, with the spare cells in red](doc/images/rim_top_spares.png)

**Status: signed off, release 2.0.** Release 2.0 is commit 156210a: one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it gave
SIGNOFF PASS on `rim_channel` and `rim_top` at the release bars, and every one
of our own checks passed on both (run r10, runs/r10_release_2_0.rst). Every
figure below comes from that run unless it names another.

Release 2.0 is the block's second base-layer tapeout. Release 1.1's function
(`DISCARD_COUNT` at 0x08) is now in the RTL and `ID` reads revision 2
(0x5223). Both levels were implemented again on the same outline, floorplan,
grid and clock plan, and each now carries spare-cell clusters (37 in the
channel, 56 in the top's hub, 12 of them around the register port) so that a
change about the size of release 1.1 can be made in the metal layers alone,
and keeps 10% headroom on the antenna rules under a strict reading
(doc/specification.rst, "Spare cells", "Antenna headroom" and "Releases").

Earlier releases are rebuilt with `make signoff` from a checkout of commit
60910f4, which builds both: release 1.1 (run r09, a functional ECO of the 1.0
top: setup +1.606 ns, hold +0.112 ns, 106.27 mW, 0.61% drop) and release 1.0
(commit 7eb2a5a, run r08: setup +1.610 ns, hold +0.112 ns, 106.26 mW, 0.61%
drop). RTL freeze was declared at commit d08f09c.

## Targets and results

| target | specification | measured (release 2.0) | run |
|---|---|---|---|
| core clock, setup, slow corner (max RC) with OCV | 8.695 ns met | channel +0.142 ns; top +1.764 ns; flat +0.047 ns | r10 |
| hold, fast corner (min RC) | met, 50 ps uncertainty | channel +0.056 ns; top +0.093 ns; flat +0.049 ns | r10 |
| modes | func, shift, bist | all three timed at three corners; shift +19.61 ns flat | r10 |
| throughput | at most 2.0 core cycles per sample | 2.000 | bench `capacity`, r10 |
| outline | 3:2 with a quarter notch; goals 2,045,000 and 15,140,000 um2 | 4754.88 x 3167.64 um, notch 25.0%; 2,034,815 and 15,061,700 um2 | r10 |
| channel size | ceiling 36,000 cells | 23,008 routed with 851 spares (NUM_SLOPES = 3), 17,041 synthesized | r10 |
| top own logic | ceiling 20,000 cells | 10,170 routed with 1,288 spares, 5,350 synthesized | r10 |
| partition utilization at placement start | 53% | 52.89%, 53.40% with the spares | r10 |
| spare cells | within 150 um of every row; release 1.1's change near the register port | worst 137.3 um (channel), 137.7 um (top); 144 gates, 12 flops, 12 clock gates, 12 clock buffers, 12 buffers, 12 diodes within reach of the register port | r10 |
| plain channels between partitions | at most 30 um | 30.00 um (check_top) | r10 |
| supply taps | five per rail on TopMetal2, tap edge only | 5 + 5 on the top edge (check_top) | r10 |
| power at the peak workload | | 24.64 mW a channel, 105.77 mW in all | r10 |
| static IR drop at 1.25 x peak workload | 2% per rail | 0.67% (top 6.08 mV + channel 1.14 mV, VSS) | r10 |
| current density at 1.25 x peak workload | under 70% of the DC limit | worst 13.1% (channel Metal1), 10.5% (top TopVia2) | r10 |
| antennas | kit rules, and 90% of each rule under the strict reading | no net over the limit; strict check: worst 169.1 (channel), 169.3 (top merged GDS) of 200 | r10 |
| DRC, LVS | clean | 0 markers and LVS pass at both levels | r10 |
| verification | self-checking bench | 12 runs; lines 99.8%, branches 99.8% (top); mutants 28/30 and 19/20 (top), 28/30 and 19/20 (channel) | r10 |

## What is closed and what is open

Closed: the specification, the interface note and the review table (doc/,
every finding closed by its test or run except S1 and S4's use of the spares,
which release 2.1 will test), the integration notes with the spare tables
(doc/integration.rst), the note on the grid as built (doc/grid.rst), the
bit-exact reference model with its unit tests, the RTL of both levels, the
self-checking bench with a stuck-bit fault in one macro of each type during
BIST and the unit bench of the global registers, constraints for `func`,
`shift` and `bist` at both levels, both levels routed to GDS with spare cells
and antenna headroom, hand-off views at three corners each from its own RC
corner, flat timing across the hierarchy at both RC corners, the scan shift
check of all 21 chains and the chain check of both levels with spares left
off by test, the four-state reset check, the strict antenna check at both
levels, the spare reports, and our own floorplan, current density and clock
checks.

Open, and left to the chip: metal fill and density (not drawn and not checked
here; the sign-off does not ask for them, and density windows cross the
block's edge). Still listed: the mutants that survive, with their reasons in
tb/README.rst. A register write and a discard cannot meet in one cycle at the
ports, so that outcome of `DISCARD_COUNT` rests on the unit bench alone. The
spares themselves are first used by release 2.1, a metal-only ECO; until then
their fit is a count (spare report), not a trial. The router's extractor reads
the channel's worst path about 0.1 ns slower than the sign-off's, so the
flow's own setup figures are the more pessimistic ones.

## Running it

The test command, which CI runs (.ci/run installs what it needs first):

    make ci

It runs the model's unit tests, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks on the top and `lock`, `design`,
`bench` and `coverage` on the channel, the channel flow through placement with
its constraint, macro, supply, floorplan and chain checks, equivalence of the
placed channel with the RTL, the early sign-off runs of both levels, the
four-state reset check, the scan shift check of the channel, the unit bench of
the global registers, and the tests of our own checks (among them a copy of
the placed channel in which one spare flop drives a net, which the chain and
constraint checks must reject). Other targets:

    make place-channel place-top    # synthesis to placement with spares, both levels
    make signoff                    # both levels to GDS and views, sign-off and own checks
    make signoff SIGNOFF_FLAGS=--release   # the same, at the release bars
    make handoff                    # build/handoff/LEVEL: GDS, LEF, Liberty, netlist, SPEF, SDC, manifest
    make spare-report LEVEL=rim_top # spare count, area, tie fanout, reach and port cover
    make antenna-strict-top         # strict antenna check at 90% (antenna-strict-channel for the channel)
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
| tb/ | top-level testbench, unit bench of the global registers, SRAM fault wrappers |
| tests/cases/ | generated stimulus and expectations, and check fixtures |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts by level, hand-off rules, and a small Tcl library |
| tools/ | tool-specific scripts and make include |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | own checks and document generators |
| runs/ | table of runs and their records |
