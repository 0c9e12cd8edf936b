# Ayutthaya-RIM

Ayutthaya-RIM is the four-channel interference canceller of a 77 GHz FMCW
radar SoC, between the ADC and the range FFT. Each channel highpasses its
dechirped samples, marks the spans where a sweeping interferer crosses the IF
band, and replaces them with a Kalman estimate run forward across the chirp
and smoothed backward over the stored chirp. It is built in IHP SG13G2 for a 125 MHz core
clock, and the same layouts are signed off at 115 MHz: one partition,
`rim_channel` with five SRAM macros, placed four times under `rim_top`.

![rim_top, release 3.0](doc/images/rim_top_3_0.png)

**Status: signed off, release 3.0.** Release 3.0 is commit 13eb392: one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it built both
levels and gave SIGNOFF PASS on `rim_channel_125`, `rim_top_125` (clk_core at
8.000 ns) and `rim_channel`, `rim_top` (8.695 ns) at the release bars, with
every one of our own checks passing (runs/r12_release_3_0.rst, run 3). Every
figure below comes from run r12 unless it names another.

Release 3.0 is release 2.1's function, unchanged at every port and register
(`ID` reads 0x5233), implemented again on new base layers with release 2.1's
outline, pins, floorplan, grid and taps. Only the clock and timing differ:
the correlator, detector hit, forward and highpass loops were retimed in the
RTL within their cycles, each SRAM's read registers sit at its pins with its
clock ahead of them, and the locked release 2.1 bench judged every change.

**Release 4.0, in progress.** Release 4.0 is release 3.0's function at every
port and register, implemented again with clock gating of every bank that
holds on the peak workload, correlator templates held for a chirp, a planned
reset tree, partition clock taps in place of the post-tree padding, and power
recovery. A sign-off of both levels at both grades on the working build
(runs/r13_release_4_0.rst, run 1) gave SIGNOFF PASS on all four
configurations, the power goals included: 24.04 mW a channel and 103.14 mW
for the top at 125 MHz (goals 24.5 and 105.0 mW). In that run our clock
hierarchy check failed (one copy's registers 0.720 ns from the mean against
0.5 ns). Run 2 at d62b76c, with the fix, passed every sign-off and every own
check: 24.06 mW a channel and 103.1 mW for the top at 125 MHz, setup
+0.032 ns in the channel and +0.023 ns flat, hold +0.047 and +0.060 ns.
Release 4.0 has had no release run from a clean checkout, so it is not signed
off, and the figures in the table below stay release 3.0's.

Earlier releases, each in a line:

* Release 2.1, commit c492da9 (run r11): a metal-only ECO of the 2.0 top
  adding `OUT_CHIRPS`; top setup +1.019 ns, hold +0.093 ns, 105.78 mW, 0.67%
  drop, no cell added.
* Release 2.0, commit 156210a (run r10): spare cells and antenna headroom; top
  setup +1.764 ns, hold +0.093 ns, 105.77 mW, 0.67% drop.
* Release 1.1 (run r09): a functional ECO of the 1.0 top; setup +1.606 ns,
  hold +0.112 ns, 106.27 mW, 0.61% drop.
* Release 1.0, commit 7eb2a5a (run r08): setup +1.610 ns, hold +0.112 ns,
  106.26 mW, 0.61% drop.

Release 3.0 is rebuilt with `make signoff SIGNOFF_FLAGS=--release` from a
checkout of commit bfd8cad without the later lock (which holds the 125 MHz
power goals); its sign-off there compares no lock. Releases 2.1 and 2.0 are
rebuilt with `make signoff SIGNOFF_FLAGS=--release` from a checkout of commit
c170597 without the later lock (which holds the release 3.0 bench and the
125 MHz limits); their sign-off there compares no lock. Releases 1.0 and 1.1 are rebuilt with `make signoff` from a checkout of
commit 60910f4. RTL freeze was declared at commit d08f09c.

## Targets and results

| target | specification | measured (release 3.0) | run |
|---|---|---|---|
| core clock, setup, slow corner (max RC) with OCV | 8.000 ns and 8.695 ns met | channel +0.242 (+0.430) ns; top +1.245 (+1.762) ns; flat +0.245 (+0.919) ns, figures at 8.695 ns in brackets | r12 |
| hold, fast corner (min RC) | met, 50 ps uncertainty | channel +0.024 ns; top +0.099 ns; flat +0.003 ns | r12 |
| modes | func, shift, bist | all three timed at three corners at both grades; shift +19.04 ns flat | r12 |
| throughput | at most 2.0 core cycles per sample | 2.000 | bench `capacity`, r12 |
| outline | release 2.1's; goals 2,045,000 and 15,140,000 um2 | 4754.88 x 3167.64 um with 2.1's notch and 226 pins; channel 1524.96 x 1334.34 um with 2.1's 110 pins; 2,034,820 and 15,061,700 um2 | r12 |
| channel size | ceiling 36,000 cells; start utilization at most 53.5% | 17,806 synthesized; 53.26% at the start of placement (53.77% with spares) | r12 |
| top own logic | ceiling 20,000 cells | 5,376 synthesized, 5,083 without buffers and ties | r12 |
| spare cells | within 150 um of every row | worst 137.8 um (channel), 139.2 um (top); 851 and 1,288 spares | r12 |
| plain channels between partitions | at most 30 um | 30.00 um (check_top) | r12 |
| supply taps | five per rail on TopMetal2, tap edge only | 5 + 5 on the top edge (check_top) | r12 |
| power at the peak workload | | 25.93 mW a channel, 111.26 mW in all at 125 MHz; 109.76 mW at 115 MHz | r12 |
| static IR drop at 1.25 x peak workload (125 MHz) | 2% per rail | 0.756% (top 6.40 mV + channel 1.76 mV) | r12 |
| current density at 1.25 x peak workload (125 MHz) | under 70% of the DC limit | worst 21.8% (channel Metal1), 11.0% (top TopVia2) | r12 |
| antennas | kit rules, and 90% of each rule under the strict reading | no net over the limit; strict check worst 169.5 of 200 at both levels | r12 |
| DRC, LVS | clean | 0 markers and LVS pass at both levels | r12 |
| equivalence | routed netlists equal to the RTL | the equivalence checker ends with exit 0 on both levels (the top with the channels boxed) | r12 |
| verification | self-checking bench | 12 runs at 8.000 ns; lines 99.8%, branches 99.8% (top), 100% and 100% (channel); mutants 27/30 and 19/20 (top), 29/30 and 18/20 (channel) | r12 |

## What is closed and what is open

Closed: the specification and the interface note with both speed grades, the
review table (doc/design_review.rst, every finding closed by its test or run,
U1 to U5 for release 3.0), the integration notes (doc/integration.rst), the
note on the grid as built (doc/grid.rst), the bit-exact reference model with
its unit tests, the RTL of both levels, the locked self-checking bench with a
stuck-bit fault in one macro of each type during BIST and the unit bench of
the global registers, constraints for `func`, `shift` and `bist` at both
levels and both grades, both levels routed to GDS with spare cells and antenna
headroom on release 2.1's outline and pins, hand-off views at three corners
each from its own RC corner with an SDC per mode for each grade, flat timing
across the hierarchy at both RC corners and both grades, equivalence of both
routed netlists with the RTL, the scan shift check of all 21 chains and the
chain check, the four-state reset check, the strict antenna check of every
level, the spare reports, the SRAM clock check, and our own floorplan,
outline, current density and clock checks.

Open, and left to the chip: metal fill and density (not drawn and not checked
here; the sign-off does not ask for them, and density windows cross the
block's edge). Still listed: the mutants that survive, with their reasons in
tb/README.rst. The sign-off's `rtl` check of the channel is not a full proof:
134 of its 9,976 compare points (`half_low` bits of the first slope's
correlator) rest on 20,000 random cycles; `make signoff` proves both routed
netlists equal to the RTL with the equivalence checker instead (only exit 0
passes). Flat hold at the fast corner is +0.003 ns, on a forward store's data
input in two copies; the channel's own sign-off reads +0.024 ns there. A
register write and a discard cannot meet in one cycle at the ports, so that
outcome of `DISCARD_COUNT` rests on the unit bench alone. The router's
extractor reads the channel's worst path slower than the sign-off's, so the
flow's own setup figures are the more pessimistic ones.

## Running it

The test command, which CI runs (.ci/run installs what it needs first):

    make ci

It runs the model's unit tests, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks on the top and `lock`, `design`,
`bench` and `coverage` on the channel, all at 8.000 ns (the 125 MHz
configurations), the channel flow through placement with
its constraint, macro, supply, floorplan and chain checks, equivalence of the
placed channel with the RTL, the early sign-off runs of both levels, the
four-state reset check, the scan shift check of the channel, the unit bench of
the global registers, and the tests of our own checks (among them a copy of
the placed channel in which one spare flop drives a net, which the chain and
constraint checks must reject). Other targets:

    make place-channel place-top    # synthesis to placement with spares, both levels
    make signoff                    # both levels to GDS and views, four sign-offs and own checks
    make signoff SIGNOFF_FLAGS=--release   # the same, at the release bars
    make handoff                    # build/handoff/LEVEL: GDS, LEF, Liberty, netlist, SPEF, SDC, manifest
    make spare-report LEVEL=rim_top # spare count, area, tie fanout, reach and port cover
    make antenna-strict-top         # strict antenna check at 90% (antenna-strict-channel for the channel)
    make equiv-final                # routed netlists of both levels against the RTL
    tb/run.sh [RUN ...]             # bench runs at the period of $DESIGN (designs/rim_top_125.json)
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
