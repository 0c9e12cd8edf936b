# Ayutthaya-RIM

Ayutthaya-RIM is the four-channel interference canceller of a 77 GHz FMCW
radar SoC, between the ADC and the range FFT. Each channel highpasses its
dechirped samples, marks the spans where a sweeping interferer crosses the IF
band, and replaces them with a Kalman estimate run forward across the chirp
and smoothed backward over the stored chirp. It is built in IHP SG13G2 for a 125 MHz core
clock, and the same layouts are signed off at 115 MHz: one partition,
`rim_channel` with five SRAM macros, placed four times under `rim_top`.

![rim_top, release 4.3](doc/images/rim_top_4_3.png)

**Status: signed off, release 4.3.** Release 4.3 is commit 83abe49: one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it built both
levels and gave SIGNOFF PASS on `rim_channel_125`, `rim_top_125` (clk_core at
8.000 ns) and `rim_channel`, `rim_top` (8.695 ns) at the release bars, the
power goals included, passed the sign-off's drc with the kit's extra rules on
both levels (`make drc-extra`), and every one of our own checks
(runs/r17_release_4_3.rst). Every figure below comes from that run unless it
names another.

Release 4.3 mends one fault of release 4.2. Its five VSS taps, 36 um wide and
55 um long on TopMetal2, broke the kit's slit rule Slt.c.TM2, which allows
30 um in both directions. The release sign-off leaves the kit's extra rules,
where the slit rules are, out at this size, so a release now also runs them
on both levels. The taps are 30 um wide. The function (`ID` still reads
0x5233), the channel's layout and the top's placement and signal wiring are
release 4.2's. At the peak workload at 125 MHz a channel takes 24.06 mW and
the top 103.16 mW (goals 24.5 and 105.0 mW).

Known weaknesses: the copies' registers no longer arrive together at the slow
corner. Against the mean of all register clock pins, `u_ch1`'s reach 0.300 ns
early at worst and the top's own 0.188 ns late (clock hierarchy check, limit
0.5 ns, cause not traced); setup at 125 MHz is thin (+0.032 ns in the channel, +0.023 ns flat);
four mutants survive (top 6, 24 and 106, channel 98), and the equivalence
checker found no answer for any of them. The GDS has no metal fill and metal
density is not checked. The run records give the causes.

![rim_top's first tap pair, release 4.3: the VSS tap (left) and the VDD tap, TopMetal2 from the top edge onto the two TopMetal1 headers](doc/images/rim_top_taps_4_3.png)

Earlier releases, each in a line:

* Release 4.2, commit 8aab87f (run r15): the register port's held request
  mended, both headers on TopMetal1 and each tap open to the chip from the
  edge; its 36 um VSS taps break Slt.c.TM2. Top setup +1.285 ns, hold
  +0.092 ns, 103.16 mW, 0.599% drop.
* Release 4.1, commit 8fccf07 (run r14): release 4.0's function and layouts
  with the project's own bench and its new tests; top setup +1.216 ns, hold
  +0.092 ns, 103.04 mW, 0.614% drop.
* Release 4.0, commit a63655e (run r13): power recovery at 125 MHz, 24.06 mW
  a channel and 103.04 mW in all; the same layouts and figures as 4.1, judged
  by the locked release 2.1 bench.
* Release 3.0, commit 13eb392 (run r12): the 125 MHz grade; channel setup
  +0.242 ns, top +1.245 ns, flat hold +0.003 ns, 111.26 mW, 0.756% drop.
* Release 2.1, commit c492da9 (run r11): a metal-only ECO of the 2.0 top
  adding `OUT_CHIRPS`; top setup +1.019 ns, hold +0.093 ns, 105.78 mW, 0.67%
  drop, no cell added.
* Release 2.0, commit 156210a (run r10): spare cells and antenna headroom; top
  setup +1.764 ns, hold +0.093 ns, 105.77 mW, 0.67% drop.
* Release 1.1 (run r09): a functional ECO of the 1.0 top; setup +1.606 ns,
  hold +0.112 ns, 106.27 mW, 0.61% drop.
* Release 1.0, commit 7eb2a5a (run r08): setup +1.610 ns, hold +0.112 ns,
  106.26 mW, 0.61% drop.

Release 4.2 is rebuilt with `make signoff SIGNOFF_FLAGS=--release` from a
checkout of commit 8aab87f, and release 4.1 from one of commit 8fccf07. Release 4.0 is rebuilt with `make signoff SIGNOFF_FLAGS=--release` from a
checkout of commit a63655e without the later lock (which holds the RIM-L
limits and no longer the bench); its sign-off there compares no lock.
Release 3.0 is rebuilt with `make signoff SIGNOFF_FLAGS=--release` from a
checkout of commit bfd8cad without the later lock (which holds the 125 MHz
power goals); its sign-off there compares no lock. Releases 2.1 and 2.0 are
rebuilt with `make signoff SIGNOFF_FLAGS=--release` from a checkout of commit
c170597 without the later lock (which holds the release 3.0 bench and the
125 MHz limits); their sign-off there compares no lock. Releases 1.0 and 1.1 are rebuilt with `make signoff` from a checkout of
commit 60910f4. RTL freeze was declared at commit d08f09c. The scripts of
release 2.1's metal-only ECO (flow/lib/eco.tcl, flow/lib/eco_spare.tcl and
scripts/eco_*.py) stay in the tree outside the build and CI; they run at
commit c492da9.

## RIM-L, the 1024-sample derivative

RIM-L (`rim_channel_long` placed four times under `rim_top_long`, 115 MHz
only) is Ayutthaya-RIM with every line buffer and forward store at 1024 words.
Its specification and interface sections, the reference model at either depth
and the RTL with the depth as a parameter are in; the 512-sample block's
synthesized netlists are byte-identical with that RTL. RIM-L has no bench,
layout or sign-off yet, and its RTL is not frozen.

| target | specification | RIM-L so far | run |
|---|---|---|---|
| channel size | ceiling 36,000 cells | 18,720 synthesized (rim_channel 17,576), 313,606 um2 of cells against 279,776 | first synthesis at 2a5e840, before placement |
| core clock | 8.695 ns, slow corner with OCV | -1.116 ns worst estimated slack at synthesis (ideal clocks), read paths of the 1024-word macros not yet placed at their pins | CI's synthesis at 2a5e840 |
| top own logic | ceiling 20,000 cells | 5,410 synthesized, channel boxed | first synthesis at 2a5e840 |
| outline | 3:2 with a notch of about a quarter | planning figure 3.08 mm2 of channel core at 53% from the first synthesis (specification); not floorplanned | none yet |

## Targets and results

| target | specification | measured (release 4.3) | run |
|---|---|---|---|
| core clock, setup, slow corner (max RC) with OCV | 8.000 ns and 8.695 ns met | channel +0.032 (+0.220) ns; top +1.285 (+1.930) ns; flat +0.023 (+0.697) ns, figures at 8.695 ns in brackets | r17 |
| hold, fast corner (min RC) | met, 50 ps uncertainty | channel +0.047 ns; top +0.092 ns; flat +0.060 ns (SRAM inputs: +0.060 ns flat at worst) | r17 |
| modes | func, shift, bist | all three timed at three corners at both grades; shift +19.70 ns flat | r17 |
| throughput | at most 2.0 core cycles per sample | 2.000 | bench `capacity`, r17 |
| outline | release 3.0's (2.1's); goals 2,045,000 and 15,140,000 um2 | 4754.88 x 3167.64 um with 2.1's notch and 226 pins; channel 1524.96 x 1334.34 um with 2.1's 110 pins; 2,034,815 and 15,061,748 um2 | r17 |
| channel size | ceiling 36,000 cells; start utilization at most 53.5% | 17,576 synthesized; 53.17% at the start of placement | r17 |
| top own logic | ceiling 20,000 cells | 5,407 synthesized, 5,074 logic cells | r17 |
| spare cells | within 150 um of every row | worst 137.9 um (channel), 138.2 um (top); 851 and 1,288 spares | r17 |
| plain channels between partitions | at most 30 um | 30.00 um (check_top) | r17 |
| supply taps | five per rail on TopMetal2, tap edge only | 5 + 5 on the top edge, each 30 um wide and open to the chip on TopMetal2 from beyond the edge (check_top, with the abstract) | r17 |
| power at the peak workload | at most 24.5 mW a channel and 105.0 mW in all at 125 MHz | 24.06 mW a channel, 103.16 mW in all at 125 MHz; 23.81 and 102.03 mW at 115 MHz (release 3.0: 25.93 and 111.26 mW) | r17 |
| static IR drop at 1.25 x peak workload (125 MHz) | 2% per rail | 0.602% (top 5.80 mV + channel 0.70 mV) | r17 |
| current density at 1.25 x peak workload (125 MHz) | under 70% of the DC limit | worst 16.2% (channel Metal1), 16.0% (top Metal1), 12.9% (top TopVia2, under a VDD tap) | r17 |
| antennas | kit rules, and 90% of each rule under the strict reading | no net over the limit; strict check worst 169.99 of 200 at both levels | r17 |
| DRC, LVS | clean | 0 markers at both levels, the kit's extra rules included (`make drc-extra`); LVS pass at both levels | r17 |
| equivalence | routed netlists equal to the RTL | the equivalence checker ends with exit 0 on both levels (the top with the channels boxed) | r17 |
| verification | self-checking bench | 12 runs at 8.000 ns; lines 99.8%, branches 98.9% (top), 100% and 99.4% (channel); mutants 28/30 and 19/20 (top), 30/30 and 19/20 (channel), at both grades | r17 |

## What is closed and what is open

Closed: the specification and the interface note with both speed grades, the
review table (doc/design_review.rst, every finding closed by its test or run,
U1 to U5 for release 3.0, V1 to V5 for release 4.0, V1 with the weakness
below, W1 for release 4.1), the integration notes (doc/integration.rst), the
note on the grid as built (doc/grid.rst), the bit-exact reference model with
its unit tests, the RTL of both levels, the self-checking bench with a
stuck-bit fault in one macro of each type during BIST and the unit bench of
the global registers, constraints for `func`, `shift` and `bist` at both
levels and both grades, both levels routed to GDS with spare cells and antenna
headroom on release 2.1's outline and pins, hand-off views at three corners
each from its own RC corner with an SDC per mode for each grade, flat timing
across the hierarchy at both RC corners and both grades, equivalence of both
routed netlists with the RTL, the scan shift check of all 21 chains and the
chain check, the four-state reset check, the strict antenna check of every
level, the spare reports, the SRAM clock check with lead and lag and the hold
at every SRAM input, the power split by group (`make power-split`), and our own
floorplan, outline, current density and clock hierarchy checks.

Open, and left to the chip: metal fill and density (not drawn and not checked
here; the sign-off does not ask for them, and density windows cross the
block's edge). Still listed: the four mutants that survive (top 6, 24 and
106, channel 98), for which neither a test nor the equivalence checker has
been found, and the six branches that the bench does not reach with the kit's
clock gate, with their reasons in tb/README.rst (five of them are reached with
the holding gates open). The sign-off's `rtl` check of the channel is not a full proof:
133 of its 9,913 compare points (`half_low` bits of the first slope's
correlator) rest on 20,000 random cycles; `make signoff` proves both routed
netlists equal to the RTL with the equivalence checker instead (only exit 0
passes). The copies' registers are not balanced as closely as in release 4.1: at the
slow corner `u_ch1`'s reach 0.300 ns before the mean of all register clock
pins and the top's own 0.188 ns after it, within the 0.5 ns limit. The top's
tree was built again for the new layout, and the cause of the shift was not
traced (runs/r15_release_4_2.rst).
Setup at 125 MHz is +0.032 ns in the channel and +0.023 ns flat, on the
correlator accumulate. A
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
the global registers, the bench's runs with their clock gates held open,
synthesis of both RIM-L levels, and the tests of our own checks (among them a copy of
the placed channel in which one spare flop drives a net, which the chain and
constraint checks must reject). Other targets:

    make place-channel place-top    # synthesis to placement with spares, both levels
    make signoff                    # both levels to GDS and views, four sign-offs and own checks
    make signoff SIGNOFF_FLAGS=--release   # the same, at the release bars, with drc-extra
    make drc-extra LEVEL=rim_top    # the sign-off's drc alone with the kit's extra rules, which a release leaves out
    make handoff                    # build/handoff/LEVEL: GDS, LEF, Liberty, netlist, SPEF, SDC, manifest
    make spare-report LEVEL=rim_top # spare count, area, tie fanout, reach and port cover
    make antenna-strict-top         # strict antenna check at 90% (antenna-strict-channel for the channel)
    make equiv-final                # routed netlists of both levels against the RTL
    make compare-release-3-0        # each changed unit, the channel and the top proved against release 3.0 (with the register port's mend)
    make compare-lockstep           # this top and release 3.0's (with the mend) under the bench, every output on every edge
    make picture-taps               # build/rim_top/taps.png, the first tap pair with its supply wiring
    make prove-mutants              # proofs of the surviving mutants (tests/mutants/) against the RTL
    make synth-channel-long         # RIM-L's 1024-sample channel through synthesis (synth-top-long for its top)
    make compare-netlists REFERENCE=DIR   # both levels' synthesized netlists against those kept in DIR
    tb/run.sh [RUN ...]             # bench runs at the period of $DESIGN (designs/rim_top_125.json)
    make test-open-gates            # every bench run gated and with the holding gates open, same port trace
    python3 model/make_cases.py     # regenerate tests/cases from the model
    python3 model/make_cases.py --depth 1024 --out DIR   # RIM-L's cases, 1024-word memories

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
