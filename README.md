# Ayutthaya-RIM

Ayutthaya-RIM is the four-channel interference canceller of a 77 GHz FMCW
radar SoC, between the ADC and the range FFT. Each channel highpasses its
dechirped samples, marks the spans where a sweeping interferer crosses the IF
band, and replaces them with a Kalman estimate run forward across the chirp
and smoothed backward over the stored chirp. It is built in IHP SG13G2 at
115 MHz: one partition, `rim_channel` with five SRAM macros, placed four times
under `rim_top`.

![rim_top, release 2.1, around the register port: used spares in red, their new wires in white](doc/images/rim_top_eco_detail.png)

**Status: signed off, release 2.1.** Release 2.1 is commit c492da9: one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it built both
release 2.0 levels and the release 2.1 ECO of the top, and gave SIGNOFF PASS
on `rim_channel`, `rim_top` and `rim_top_eco` at the release bars, with every
one of our own checks passing on all three (run r11 run 3,
runs/r11_release_2_1.rst). Every figure below comes from that run unless it
names another.

Release 2.1 adds `OUT_CHIRPS` at 0x09, a count of the chirps sent on the
output stream, and moves `ID` to revision 3 (0x5233). It is a metal-only ECO
of the routed release 2.0 top: 61 spare cells of 2.0's clusters were wired
in, 137 nets were routed again with every other net's wires kept, and no cell
was added, removed, moved or resized. `rim_channel` is release 2.0's.

Release 3.0, a 125 MHz grade of release 2.1 on new base layers, is in
progress on main: rtl/, tb/ and model/ now hold release 2.1's function (the
2.1 patch applied), and tb/ holds the locked release 2.1 bench, which judges
every change for speed. Releases 2.1 and 2.0 are rebuilt with
`make signoff SIGNOFF_FLAGS=--release` from a checkout of commit c170597
without the later lock (which holds the release 3.0 bench); their sign-off
there compares no lock.

Earlier releases, each in a line:

* Release 2.0, commit 156210a (run r10): the base layers of 2.1, with spare
  cells and antenna headroom; top setup +1.764 ns, hold +0.093 ns, 105.77 mW,
  0.67% drop. `make signoff` at 156210a rebuilds it.
* Release 1.1 (run r09): a functional ECO of the 1.0 top; setup +1.606 ns,
  hold +0.112 ns, 106.27 mW, 0.61% drop.
* Release 1.0, commit 7eb2a5a (run r08): setup +1.610 ns, hold +0.112 ns,
  106.26 mW, 0.61% drop.

Releases 1.0 and 1.1 are rebuilt with `make signoff` from a checkout of
commit 60910f4. RTL freeze was declared at commit d08f09c.

## Targets and results

| target | specification | measured (release 2.1) | run |
|---|---|---|---|
| core clock, setup, slow corner (max RC) with OCV | 8.695 ns met | channel +0.142 ns; top +1.019 ns; flat +0.047 ns | r11 |
| hold, fast corner (min RC) | met, 50 ps uncertainty | channel +0.056 ns; top +0.093 ns; flat +0.049 ns | r11 |
| modes | func, shift, bist | all three timed at three corners; shift +19.56 ns flat | r11 |
| throughput | at most 2.0 core cycles per sample | 2.000 | bench `capacity`, r11 |
| outline | 3:2 with a quarter notch; goals 2,045,000 and 15,140,000 um2 | 4754.88 x 3167.64 um, notch 25.0%; 2,034,815 and 15,061,700 um2 | r11 |
| channel size | ceiling 36,000 cells | 23,008 routed with 851 spares (NUM_SLOPES = 3), 17,041 synthesized | r11 |
| top own logic | ceiling 20,000 cells | 10,170 routed, 61 of its 1,288 spares in use; 5,409 synthesized (the patched copy) | r11 |
| metal-only change | no cell added, removed, moved or resized; rerouted nets within the touched list | 0, 0, 0, 0; 137 nets rerouted of 137 listed | r11 |
| spare cells | within 150 um of every row | worst 137.3 um (channel), 137.7 um (top); 61 used (8 flops, 1 clock gate, 3 clock buffers, 49 gates), 1,227 left | r11 |
| plain channels between partitions | at most 30 um | 30.00 um (check_top) | r11 |
| supply taps | five per rail on TopMetal2, tap edge only | 5 + 5 on the top edge (check_top) | r11 |
| power at the peak workload | | 24.64 mW a channel, 105.78 mW in all | r11 |
| static IR drop at 1.25 x peak workload | 2% per rail | 0.67% (top 6.08 mV + channel 1.14 mV, VSS) | r11 |
| current density at 1.25 x peak workload | under 70% of the DC limit | worst 13.1% (channel Metal1), 10.5% (top TopVia2) | r11 |
| antennas | kit rules, and 90% of each rule under the strict reading | no net over the limit; strict check: worst 169.1 (channel), 169.3 (merged ECO top) of 200 | r11 |
| DRC, LVS | clean | 0 markers and LVS pass at all three | r11 |
| verification | self-checking bench | 12 runs; lines 99.8%, branches 99.8% (top); mutants 28/30 and 19/20 (patched top), 28/30 and 19/20 (channel) | r11 |

## What is closed and what is open

Closed: the specification, the interface note and the review table (doc/,
every finding closed by its test or run), the integration notes
(doc/integration.rst), the note on the grid as built (doc/grid.rst), the
bit-exact reference model with its unit tests, the RTL of both levels and the
release 2.1 patch, the self-checking bench with a stuck-bit fault in one macro
of each type during BIST and the unit bench of the global registers,
constraints for `func`, `shift` and `bist` at both levels, both 2.0 levels
routed to GDS with spare cells and antenna headroom, the 2.1 ECO of the top on
spare cells alone, hand-off views at three corners each from its own RC
corner, flat timing across the hierarchy at both RC corners, the scan shift
check of all 21 chains and the chain check with spares left off by test, the
four-state reset check, the strict antenna check of every level, the spare
reports, the check of hold on every register behind the ECO's clock tap, and
our own floorplan, current density and clock checks.

Open, and left to the chip: metal fill and density (not drawn and not checked
here; the sign-off does not ask for them, and density windows cross the
block's edge). Still listed: the mutants that survive, with their reasons in
tb/README.rst of each release. A register write and a discard cannot meet in
one cycle at the ports, so that outcome of `DISCARD_COUNT` rests on the unit
bench alone. After release 2.1, four free spare flops remain within 150 um of
the register port against the nine of a change the size of release 1.1
(spare report of the ECO). The router's extractor reads the channel's worst
path about 0.1 ns slower than the sign-off's, so the flow's own setup figures
are the more pessimistic ones.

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
