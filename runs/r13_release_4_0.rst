r13: release 4.0, power recovery at 125 MHz
============================================

Release 4.0 is release 3.0's function on new base layers, with release 3.0's
outline, pins, floorplan, macro places, grid and taps, and with less power at
the peak workload at 125 MHz. The goals are at most 24.5 mW a channel and
105.0 mW for the top (``rim_channel_125``, ``rim_top_125``, slow corner).

Run 1 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the working
build at c42cc6b. All four sign-offs passed, the goals included, and of our own
checks only the clock hierarchy check failed (below). Run 2 is the same at
d62b76c, after the fix, and passed everything (section "Run 2"). Run 3 is the
release run: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
checkout of 696bc73 with an empty build folder and an empty HOME. It gave
SIGNOFF PASS on all four configurations with every own check passing, and
reproduced run 2's figures (section "Release run (run 3)"). Run 4 then gave
the four partition clock pins one tap net (1c9878f) and recorded the top's
sign-off figures again (a63655e). Run 5 is the release run of a63655e, which
passed everything, so release 4.0 is commit a63655e (section "Release run
(run 5)"). Figures are run 1's unless a line names another run. The release
3.0 figures come from r12 run 3 and from our power split of its four runs.

Where the power went
--------------------

The split is scripts/power_split.py on each sign-off run (``make
power-split``): every instance is classed from the run's per-instance power,
the workload's activity and the final netlist, and the groups add up to the
run's ``power_mw`` within 0.01 mW. No pin took its activity from anything but
the workload (0 of 80,383 in 3.0, 0 of 80,336 in 4.0). Channel at 125 MHz, mW:

.. list-table::
   :header-rows: 1

   * - group
     - release 3.0
     - release 4.0
   * - SRAM macros, timer's share
     - 6.955
     - 6.955
   * - SRAM addition to the peak count
     - 5.524
     - 5.576
   * - flops on the ungated clock
     - 1.531 (330 flops, 220 of them never change)
     - 0.275 (32)
   * - flops clocked once a sample or less
     - 2.932 (952)
     - 3.182 (1,104)
   * - correlator flops clocked twice a sample
     - 1.454 (240)
     - 0.743 (123)
   * - SRAM read registers
     - 0.429 (320)
     - 0.427 (320)
   * - idle and nearly idle flops, spares
     - 0.055 (1,006)
     - 0.052 (1,248)
   * - clock tree trunk
     - 1.538 (169 cells)
     - 1.098 (87)
   * - clock tree behind gates, toggling
     - 1.295 (372)
     - 1.337 (376)
   * - clock tree behind gates, shut or nearly so
     - 0.001 (285)
     - 0.002 (370)
   * - clock gates
     - 0.233 (130)
     - 0.331 (168)
   * - repair buffers and inverters
     - 1.713 (4,877)
     - 1.739 (5,195)
   * - combinational
     - 2.269 (13,369)
     - 2.323 (13,252)
   * - total (``power_mw``)
     - 25.929
     - 24.039

At 115 MHz the channel signs off 25.604 mW in release 3.0 and 23.796 mW in
4.0. The top at 125 MHz: 111.263 mW in 3.0, of which 103.718 mW in the four
channels and 7.545 mW of its own; 103.137 mW in 4.0, of which 96.156 mW in the
channels and 6.981 mW of its own (flops 3.986 against 4.581, clock tree 1.715
against 1.755, clock gates 0.156 against 0.127, repair cells 0.811 against
0.748, combinational 0.312 against 0.334). At 115 MHz the top is 109.76 mW in
3.0 and 102.011 mW in 4.0.

The levers
----------

* Clock gating (46718e9). Every bank that holds on some cycles of the peak
  workload went behind the clock-gate wrapper, read bank by bank from the
  split of 3.0; the specification lists the gates and the banks left ungated
  with their reasons. The channel's ungated flops fell from 330 to 32 and the
  top's ungated ``clk_core`` flops from 231 to 77. With the flow changes
  below, a power-only sign-off of the channel at 125 MHz on the working build
  read 24.906 mW, 1.023 mW under 3.0.
* Data path (cdbb12e). The correlators' phase template swapped 40 flops a
  correlator twice a sample; both templates are now held from a chirp's first
  sample and a phase bit picks one through a multiplexer beside the pair sums'
  adders. The mark FIFO's 64 entries took one gate opened on every push, and
  now take one gate a row of eight. Together they took the channel from 24.906
  to 24.039 mW (power-only sign-off of the working build).
* Clock trees. Each channel clock gate is placed at the centre of the
  registers that it clocks before the tree is built. With release 3.0's RTL
  this took the trunk from 169 to 144 cells and the tree's power, by the
  placement-stage estimate on 3.0's workload activity, down by 0.06 mW. The
  tree builder's settings were tried at the same stage on the gated RTL: a
  skew limit of 0.25 ns in place of 0.1 ns, leaves of 150 um in place of
  80 um, and only buf_4 and buf_8. None moved the tree's estimated power by
  more than 0.03 mW, so the settings stay as they were, with the fanout limit
  of 8 filling the leaves. After gating, the channel's trunk has 87 cells
  (1.098 mW) against 169 (1.538 mW). The channel's insertion delay in its view
  fell from 1.560 to 1.503 ns. Centring the top's gates made its ``clk_core``
  tree 1.8 ns longer on release 3.0's placement, so the top keeps its gates
  where placement puts them.
* Recovery. After the tree's repair, cells with slack are sized down and
  repair buffers taken out, with hold cells and the cells on paths into SRAM
  inputs (1,300 to 1,400 cells) kept out, and setup is then repaired back to a
  margin of 0.3 ns at placement. On release 3.0's RTL it sized down 501 cells
  (0.2% of the area) and removed none, for 0.03 mW by the placement-stage
  estimate.

Tree by level, channel at 125 MHz (levels from the clock port, clock gates
counted on their level; cells, mW):

.. list-table::
   :header-rows: 1

   * - level
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - release 3.0
     - 1, 0.032
     - 1, 0.028
     - 3, 0.108
     - 9, 0.216
     - 38, 0.277
     - 68, 0.443
     - 174, 0.641
     - 470, 0.925
     - 155, 0.396
   * - release 4.0
     - 1, 0.023
     - 1, 0.030
     - 3, 0.077
     - 4, 0.116
     - 16, 0.230
     - 45, 0.450
     - 125, 0.419
     - 235, 0.586
     - 534, 0.837

The cells of each level by size and activity are in the split's second table
(build/signoff/LEVEL/power_split.txt).

SRAM power
----------

The peak access count is 12.531 mW a channel. Each grade's configuration now
carries its own addition, derived by scripts/sram_addition.py from that
grade's run: 1.534 and 0.487 mW (line buffer, store) at 125 MHz and 1.515 and
0.496 mW at 115 MHz. The sums are 12.531 and 12.530 mW in 4.0. Release 3.0 had
one table for both and signed off 12.479 and 12.517 mW. The gating did not move
the macro pins' timer share at 125 MHz (6.955 mW both times); at 115 MHz the
share is 6.993 mW, within 0.001 mW of the derivation's.

Timing by class and hold into the SRAMs
---------------------------------------

Flat timing of the routed levels, slow corner, ``func`` (flow extraction), worst
slack in ns:

.. list-table::
   :header-rows: 1

   * - class
     - 3.0 at 8.000
     - 4.0 at 8.000
   * - correlator accumulate
     - +0.407
     - +0.187
   * - detector hit
     - +0.510
     - +0.428
   * - line buffer read
     - +0.734
     - +0.940
   * - forward store read
     - +0.730
     - +0.762
   * - forward loop
     - +0.245
     - +0.268
   * - highpass loop
     - +0.248
     - +0.267
   * - reset
     - +1.358
     - +1.763
   * - output stream
     - +1.192
     - +1.365
   * - flat worst, setup (hold, fast)
     - +0.245 (+0.003)
     - +0.187 (+0.086)

At 8.695 ns the flat worst setup is +0.861 ns (3.0: +0.919). The channel's own
sign-off reads setup +0.141 ns at 125 MHz and +0.329 ns at 115 MHz (3.0:
+0.242 and +0.430), hold +0.044 ns (3.0: +0.024). The top's reads setup
+1.394 and +2.037 ns, hold +0.092 ns (3.0: +1.245, +1.762, +0.099).

Hold into the SRAMs at the fast corner, ``func``, worst pin of each macro
(flat: every copy the same):

.. list-table::
   :header-rows: 1

   * - macro
     - 3.0, flat
     - 4.0, flat
   * - ``g_forward_store[0]``
     - see below
     - +0.150 (``A_DIN[17]``)
   * - ``g_forward_store[1]``
     - +0.003 (``A_DIN``)
     - +0.111 (``A_ADDR[8]``)
   * - ``g_line_buffer[0]``
     - see below
     - +0.230
   * - ``g_line_buffer[1]``
     - see below
     - +0.142
   * - ``g_line_buffer[2]``
     - see below
     - +0.100

For release 3.0 only the worst flat SRAM endpoint was recorded (r12); the
macro-by-macro report (scripts/sram_hold.tcl) is new. The channel's own hold
of 4.0, +0.044 ns, ends at a line buffer's read register, not at an SRAM input.
Each SRAM clock buffer hangs on a tree net ahead of the macro's launch
registers as well as its read registers; the SRAM clock check reads a lag of
the launch registers of at least 0.060 ns at the fast corner and 0.096 ns at
the slow one, and a lead over the read registers of 0.065 and 0.149 ns (run 1,
``func`` and ``bist`` alike). A lag or lead just above the worst fails it.

The reset tree
--------------

Repair had strung the synchronized reset through chains up to 27 buffers deep
at the routed 3.0 channel (67 at global placement). Placement now takes out
those buffers (687 to 700) and builds a tree of clusters by place: four levels
of eight loads under one root buffer, with two repair buffers on the wire from
the synchronizer's multiplexer to the root, 6 to 8 cells deep. The reset class
in the channel rose from +1.358 to +5.467 ns at routing, and the placed
channel lost about 6,000 um2 of cells.

Run 1: the clock hierarchy check
--------------------------------

::

  CLOCK clk_core period 8.000 ns, 12444 register clock pins (64 of macros), mean arrival 3.102 ns, limit 0.500 ns
  CLOCK ok   top    1220 pins, insertion 3.056 ns (2.950 to 3.242), spread 0.292 ns, worst 0.153 ns from the mean
  CLOCK ok   u_ch0  2806 pins, insertion 3.185 ns (2.669 to 3.234), spread 0.565 ns, worst 0.434 ns from the mean
  CLOCK FAIL u_ch2  2806 pins, insertion 2.899 ns (2.383 to 2.948), spread 0.565 ns, worst 0.720 ns from the mean
  CLOCK FAIL 1 levels have registers outside 0.5 ns of the mean

The fast corner passed (worst 0.300 ns). Two causes, fixed in d62b76c:

* Inside each copy the SRAM clock pins came up to 0.52 ns ahead of the mean,
  while its flops lie within 0.2 ns of it: the SRAM clock buffers took the
  nearest tree nets that came early enough, counting a nanosecond of lead as
  300 um of wire. A net more than 0.15 ns earlier than needed is now taken only
  where no other comes, which keeps the SRAM pins within 0.21 ns of the mean
  (placement timing of the routed channel).
* The top's partition taps, set before the tree's repair, were moved by it:
  u_ch0, u_ch1 and u_ch3 by 0.13 to 0.19 ns later, while u_ch2, whose pin lies
  800 um from the hub's rows and which took a tap 1,094 um away, stayed, and
  came out 0.29 ns ahead of the other copies in flat timing. The taps now come
  after the repair, aim at the hub mean less the channel's insertion delay at
  the sharpest edge, and where a pin cannot reach that aim the others follow it.

Partition clock taps
--------------------

The post-tree padding of release 3.0 (three ``sg13g2_buf_4`` in series at
``u_ch2``) is gone. On release 3.0's placed top the tree builder left the pins
0.09 to 0.46 ns early of the hub mean less the insertion delay, with or
without a skew limit, without timing, without insertion delays or with skew
built as latency. Detaching the pins before the tree and hanging them after it
failed: without them the tree's hub was 1.65 ns deep, and no tree net arrived
early enough. Each pin now keeps the last buffer that the tree gave it, which
takes its input from the tree net that brings it nearest the aim (moved beside
that net's driver where its own wire grows by 15% at most, else with a wire
from the net). On 3.0's placement this gave -0.003 to +0.029 ns against the
hub at the slow corner and up to +0.115 ns at the fast one, where the padded
tree read -0.087 to -0.127 (and +0.033 at the padded u_ch2). The channel is now
timed with its clock port's late slew at 0.27 ns and its early slew at
0.09 ns (constraints/rim_channel/drive.sdc), against the 0.05 to 0.27 ns that
the top delivers at the slow corner.

Area and figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (r12)
     - release 4.0 (r13 run 1)
   * - channel cells synthesized
     - 17,806
     - 17,576
   * - channel utilization at the start of placement
     - 53.26% (53.77% with spares)
     - 53.17% (band to 53.5%)
   * - channel cell area, routed
     - 375,555 um2
     - 384,493 um2
   * - die, notch and pins
     - release 2.1's
     - the same (release outline check, 110 and 226 pins)
   * - static drop at 1.25 x workload, top and channel
     - 8.16 mV (0.756%)
     - 6.78 mV (0.628%): top 5.93 + channel 0.84 mV
   * - current density, worst
     - 21.8% channel Metal1, 11.0% top TopVia2
     - 13.9% channel Metal1, 24.8% top Metal1
   * - strict antenna check, worst metal ratio
     - 169.5 of 200
     - 169.9 of 200, no gate over 90%
   * - spares, worst reach
     - 137.8 um channel, 139.2 um top
     - 137.6 um channel, 137.8 um top
   * - chains
     - 702 to 703 per channel
     - 697 to 698 per channel; hub 585 to 610

The top's worst current density moved to a Metal1 pin stub of the hub at
(1878.6, 1183.6) um, 24.8% of the limit, read at the stub's 0.185 um width as
the channel's was in 3.0 (doc/grid.rst); what draws through it was not
looked at. In runs 2 and 3 (the same routed DEF) the top's worst is 16.23%, on
a 0.26 um VDD link at (1630.6, 1610.3 to 1611.0) um on the rail between two
rows in the hub. By position, the cells at its ends are the partition clock
taps ``clkbuf_leaf_2_clk_core`` and ``clkbuf_leaf_3_clk_core``
(``sg13g2_inv_8``, driving the pin nets of ``u_ch0`` and ``u_ch1``), the tree
inverter ``clkbuf_18_1__f_clk_core`` that feeds them, and the tree buffer
``clkbuf_24_3_0_clk_core``; the current through the link was not traced to
each cell.

Equivalence, scan and reset
---------------------------

The equivalence checker proved both routed netlists equal to the RTL in run 1
(exit 0, ``make equiv-final``). The four-state reset check and the scan shift
check of the channel's 4 and the top's 21 chains passed. The locked bench
passed all twelve runs on every RTL change, its three reset runs included. The
correlator change was judged by the bench and by these proofs against the new
RTL; no proof against the 3.0 RTL was made for it.

Sign-off, run 1
---------------

::

  SIGNOFF PASS rim_channel_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rim_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rim_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  FLAT 125 func  slow setup_wns    0.187 setup_tns     0.000 hold_wns    0.278 hold_tns     0.000
  FLAT 125 func  fast setup_wns    2.635 setup_tns     0.000 hold_wns    0.086 hold_tns     0.000
  FLAT 115 func  slow setup_wns    0.861 setup_tns     0.000 hold_wns    0.278 hold_tns     0.000

Run 2
-----

Run 2 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the working
build at d62b76c, and wrote the rows of runs/signoff.csv. All four sign-offs
passed, the goals included, and the clock hierarchy check now passes at both
corners::

  SIGNOFF PASS rim_channel_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rim_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rim_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  FLAT 125 func  slow setup_wns    0.023 setup_tns     0.000 hold_wns    0.263 hold_tns     0.000
  FLAT 125 func  fast setup_wns    2.509 setup_tns     0.000 hold_wns    0.060 hold_tns     0.000
  FLAT 115 func  slow setup_wns    0.697 setup_tns     0.000 hold_wns    0.263 hold_tns     0.000
  CLOCK ok   top    1220 pins, insertion 3.135 ns (3.022 to 3.374), spread 0.352 ns, worst 0.235 ns from the mean
  CLOCK ok   u_ch0  2806 pins, insertion 3.220 ns (3.007 to 3.309), spread 0.302 ns, worst 0.170 ns from the mean
  CLOCK ok   u_ch2  2806 pins, insertion 2.912 ns (2.700 to 3.001), spread 0.302 ns, worst 0.439 ns from the mean
  CLOCK PASS   (slow; the fast corner's worst is 0.156 ns)

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - channel power, 125 and 115 MHz
     - 24.039 and 23.796 mW
     - 24.06 and 23.81 mW
   * - top power, 125 and 115 MHz
     - 103.14 and 102.01 mW
     - 103.1 and 102.0 mW
   * - channel setup at 125 and 115 MHz, hold
     - +0.141, +0.329, +0.044 ns
     - +0.032, +0.220, +0.047 ns
   * - top setup at 125 and 115 MHz, hold
     - +1.394, +2.037, +0.092 ns
     - +1.028, +1.702, +0.094 ns
   * - flat setup at 125 and 115 MHz, hold
     - +0.187, +0.861, +0.086 ns
     - +0.023, +0.697, +0.060 ns
   * - worst SRAM input hold, flat
     - +0.100 ns (``g_line_buffer[2]``)
     - +0.060 ns (``g_line_buffer[2]``)
   * - partition pins against the hub at the top's clock step (slow)
     - +0.189, +0.177, +0.014, +0.134 ns
     - +0.067, +0.058, -0.117, +0.049 ns
   * - SRAM clock check, worst lead and lag (slow; fast)
     - 0.149 and 0.096; 0.065 and 0.060 ns
     - 0.094 and 0.066; 0.031 and 0.018 ns
   * - drop at 1.25 x workload
     - 6.78 mV (0.628%)
     - 6.64 mV (0.614%)
   * - current density, worst
     - 13.9% channel Metal1, 24.8% top Metal1
     - 16.2% channel Metal1, 16.2% top Metal1
   * - copy means against the mean of all registers, flat (slow, fast)
     - u_ch2 -0.203 / -0.080 ns, the others +0.06 to +0.08 / +0.03
     - u_ch2 -0.227 / -0.074 ns, the others +0.07 to +0.08 / +0.03

Run 2's SRAM clocks are later, which costs the correlator class setup
(+0.023 ns flat, the worst path of both levels) and leaves ``u_ch2`` 0.3 ns
ahead of the other copies: its tap has no later tree net within reach, and the
others did not follow it down because none of their near nets came early
enough. The check passes at 0.439 ns against 0.5.

Mutants, run 2: the top 28 of 30 and 18 of 20 at both grades (survivors 6,
24, 91 and 106); the channel 30 of 30 at both grades, and 17 of 20 at
8.000 ns and 18 of 20 at 8.695 ns (survivors 90, 98, and 111 at 8.000 ns
only). tb/README.rst gives their reasons.

.. image:: ../doc/images/rim_channel_4_0.png

.. image:: ../doc/images/rim_top_4_0.png

Release run (run 3)
-------------------

Run 3 was ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
clone of 696bc73, with an empty build folder, an empty HOME and nothing else in
the environment but PATH, PDK_ROOT, FLOW_HOME and TMPDIR. It built both levels
from the committed files, ran the four sign-offs at the release bars and every
own check, and ended with exit 0 in 48 min 51 s. 696bc73 differs from run 2's
d62b76c in one flow helper (the reset tree's cluster and root buffers), and the
release run's sign-off figures equal run 2's to the last digit::

  SIGNOFF PASS rim_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_top_125: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check (one more than in runs 1 and 2) compared each run with the
rows of runs/signoff.csv and passed. Excerpts of the run's figures and own
checks:

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (release)
   * - power, channel at 125 and 115 MHz
     - 24.058 and 23.812 mW (goal 24.5 mW at 125 MHz)
   * - power, top at 125 and 115 MHz
     - 103.08 and 101.95 mW (goal 105.0 mW at 125 MHz)
   * - setup, channel at 8.000 and 8.695 ns; hold
     - +0.032, +0.220 ns; +0.047 ns
   * - setup, top at 8.000 and 8.695 ns; hold
     - +1.028, +1.702 ns; +0.094 ns
   * - flat timing, func (our own, both netlists and SPEFs)
     - setup +0.023 ns (125 MHz), +0.697 ns (115 MHz); hold +0.060 ns
   * - clock hierarchy check, slow and fast
     - pass, worst 0.439 ns (``u_ch2``) and 0.156 ns of 0.5 ns
   * - SRAM clock check, func and bist, worst lead and lag
     - 0.094 and 0.066 ns (slow), 0.031 and 0.018 ns (fast); SRAM input hold worst +0.060 ns at the fast corner (``g_line_buffer[2]``, ``A_DIN[28]``)
   * - drop at 1.25 x workload
     - 6.64 mV (0.614%): top 5.94 + channel 0.70 mV
   * - current density, worst
     - 16.18% channel Metal1, 16.23% top Metal1, 10.2% top TopVia2
   * - strict antenna check, both levels
     - worst 169.99 of 200, no gate over 90%
   * - power split closure, four runs
     - within 0.0001 mW of ``power_mw``
   * - equivalence checker, routed netlists against the RTL
     - exit 0 at both levels
   * - coverage (top; channel)
     - lines 99.47%, branches 98.72%; 99.51% and 99.07%
   * - mutants (top; channel)
     - 28/30 and 18/20 at both grades; 30/30, and 17/20 (125 MHz) and 18/20 (115 MHz)
   * - spares, worst reach
     - 137.9 um channel (851 spares), 138.3 um top (1,288 spares)
   * - start utilization, channel
     - 53.17% (17,576 cells synthesized); top 5,392 cells synthesized, 5,074 without buffers and ties

The channel's ``rtl`` check proves 2,657 of 2,790 registers' next states and
rests the other 133 on 64 random runs of 20,000 cycles, as in release 3.0;
``make signoff`` proves both routed netlists equal to the RTL with the
equivalence checker instead.

``u_ch2``'s clock pin
---------------------

Why ``u_ch2``'s pin stays early, read on run 2's build (which the release run
reproduced) after the release run; no flow change came of it:

* At the top's clock step the four pins read 1.657, 1.648, 1.472 and
  1.638 ns (``u_ch0`` to ``u_ch3``, slow, placement estimate); routed and
  extracted they read 1.616, 1.612, 1.324 and 1.612 ns. The three near pins are
  estimated within 0.04 ns; ``u_ch2``'s is 0.148 ns early of its estimate.
* ``u_ch2``'s pin net runs 835 um from its tap inverter (``sg13g2_inv_16``
  beside the hub) on Metal5 and TopMetal1 at the tree's double-width rule: 316
  ohm and 0.121 pF extracted, 0.38 ohm a micron. The estimate reads the net as a
  wire of about 1.4 ohm a micron: 0.272 ns of slew at the pin against 0.091 ns
  routed. The layout tool's default estimate did not move when the clock wires
  were given 0.38 ohm a micron or the net a Metal5-to-TopMetal1 layer range
  (both tried on the clock step's database).
* No tree net of the inverter's polarity lies within 800 um of the pin that
  arrives later than its present one, and the nets of the other polarity there
  are its own branch. A tap that brings ``u_ch2`` to the hub's aim takes the
  18th level at the hub, about 1,850 um of wire away, whose driver is an
  ``sg13g2_inv_1`` that already drives the other three taps.

So in runs 1 to 3 "the four partition pins arrive together" held for
``u_ch0``, ``u_ch1`` and ``u_ch3``; ``u_ch2`` arrived 0.29 ns ahead of them
routed. The global-route estimate was no better guide: it read ``u_ch2`` at
1.311 ns, close to routed, but the other three 0.13 ns early.

Run 4: one tap net for the partition pins (1c9878f)
---------------------------------------------------

Trials on run 2's placed and clock-tree top (the ``inv_1`` and ``inv_2`` rows
below, edited by hand; the last row is the flow's own step), each routed and
extracted, moved
``u_ch2``'s tap inverter onto the net that the other three taps share
(``clknet_18_1__f_clk_core``), beside its driver, and pruned the branch that it
left. That net's driver, an ``sg13g2_inv_1`` from the tree builder, then
decides where all four land. Routed, slow corner, pin arrivals in ns (the hub
mean less the channel's 1.545 ns insertion is the aim):

.. list-table::
   :header-rows: 1

   * - tap net driver
     - hub mean
     - ``u_ch0``, ``u_ch1``, ``u_ch3``
     - ``u_ch2``, its slew
     - slew on the tap net
   * - run 2, ``u_ch2`` on its own tap
     - 3.135
     - 1.612 to 1.616
     - 1.324, 0.091
     - 0.406
   * - shared, ``sg13g2_inv_1``
     - 3.163
     - 1.785 to 1.795
     - 1.912, 0.307 (over the 0.27 ns that the channel is timed for)
     - not read
   * - shared, ``sg13g2_inv_2``
     - 3.117
     - 1.550 to 1.553
     - 1.645, 0.239
     - 0.340
   * - shared, ``sg13g2_inv_4`` (the flow, 1c9878f)
     - 3.066
     - 1.437 to 1.441
     - 1.537, 0.225
     - 0.175

The flow now does this in the top's clock step (flow/rim_top/clock.tcl, "ONE
TAP NET"): after the per-pin passes, the four tap buffers take the net that
most of them took, each beside its driver (rim_share_tap_net), and the
driver is sized within its kind, x1 to x16, for the near partitions'
registers, their pin arrival plus the channel view's insertion delay at the
pin's slew, against the hub mean, with at most 0.25 ns of slew at its loads
(rim_size_tap_driver). Pins more than 500 um from their tap are left out of
that judgement, since the estimate of a longer pin net is not to be trusted.
The step's log, on run 2's placement::

  PARTITION CLOCK driver: sg13g2_inv_1: near partitions' registers +0.292 ns against the hub's 3.171 ns, slew 0.657 ns at the taps
  PARTITION CLOCK driver: sg13g2_inv_2: near partitions' registers +0.098 ns against the hub's 3.112 ns, slew 0.332 ns at the taps
  PARTITION CLOCK driver: sg13g2_inv_4: near partitions' registers +0.008 ns against the hub's 3.084 ns, slew 0.172 ns at the taps
  PARTITION CLOCK driver: sg13g2_inv_8: near partitions' registers -0.025 ns against the hub's 3.074 ns, slew 0.102 ns at the taps
  PARTITION CLOCK driver: sg13g2_inv_16: near partitions' registers -0.008 ns against the hub's 3.079 ns, slew 0.072 ns at the taps
  PARTITION CLOCK driver: clkbuf_18_1__f_clk_core takes sg13g2_inv_4

``inv_2`` came nearest the aim routed, but with 0.34 ns of slew on a clock
net; the bound keeps it out. Each copy's registers against the hub mean,
routed (pin arrival plus the view's insertion at the pin's slew), in ns:

.. list-table::
   :header-rows: 1

   * - layout
     - slow: ``u_ch0``, ``u_ch1``, ``u_ch3``; ``u_ch2``
     - fast: the same
     - clock hierarchy check, worst (slow; fast)
   * - runs 2 and 3
     - +0.087 to +0.094; -0.214
     - +0.029 to +0.031; -0.070
     - 0.439; 0.156 ns
   * - run 4
     - -0.036 to -0.029; +0.126
     - -0.019 to -0.018; +0.085
     - 0.256; 0.110 ns

The copies now stand 0.16 ns apart at the slow corner against 0.30 ns, with
``u_ch2`` behind the others instead of ahead; at the fast corner they stand
0.10 ns apart either way. What is left is ``u_ch2``'s own 1,850 um pin net:
about 0.09 ns of wire at its pin, and 0.07 ns more inside the channel from its
0.225 ns slew. Flat timing (+0.023 and +0.697 ns setup, +0.060 ns hold), the
SRAM clock check and the strict antenna check (169.99 of 200) read as in
run 2.

Run 4 recorded the top's rows of runs/signoff.csv (a63655e) with ``signoff
run --record`` of ``rim_top_125`` and ``rim_top`` on the working build of
1c9878f, beside the channel's rows of run 2, whose layout did not change. Both
passed with 30 checks: setup +1.216 ns (8.000 ns) and +1.890 ns (8.695 ns),
hold +0.092 ns, 103.04 and 101.92 mW.

Release run (run 5)
-------------------

Run 5 was ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
clone of a63655e, as run 3, and ended with exit 0 in 49 min 11 s::

  SIGNOFF PASS rim_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_top_125: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults

The channel's figures equal runs 2 and 3 to the last digit, and the top's equal
run 4's. Where they differ from run 3:

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (696bc73)
     - run 5 (a63655e, release 4.0)
   * - power, top at 125 and 115 MHz
     - 103.08 and 101.95 mW
     - 103.04 and 101.92 mW
   * - setup, top at 8.000 and 8.695 ns; hold
     - +1.028, +1.702 ns; +0.094 ns
     - +1.216, +1.890 ns; +0.092 ns
   * - top cell area
     - 233,945 um2
     - 233,755 um2
   * - clock hierarchy check, worst (slow; fast)
     - 0.439 ns (``u_ch2``); 0.156 ns
     - 0.256 ns (``u_ch3``); 0.110 ns (``u_ch2``)
   * - copies' insertion, slow: ``u_ch0``, ``u_ch1``, ``u_ch3``; ``u_ch2``; the hub
     - 3.213 to 3.220; 2.912; 3.135 ns
     - 3.020 to 3.027; 3.185; 3.066 ns
   * - current density, top, worst
     - 16.23% Metal1
     - 18.73% Metal1, a 0.44 um VDD rail segment at (1656.7, 1610.3) um on the row of the partition clock taps

Flat timing (+0.023 and +0.697 ns setup, +0.060 ns hold, +19.64 ns in
shift), the SRAM clock check and SRAM input hold, the drop (6.64 mV, 0.614%),
the strict antenna check (169.99 of 200 at both levels), the spares, the
equivalence checker (exit 0 at both levels), coverage and the mutants'
counts and survivors read as in run 3. The power split closes within
0.0001 mW on all four runs.

What is thin or unchecked
-------------------------

* Setup at 125 MHz is thin in runs 2 and 3: +0.032 ns in the channel's sign-off and
  +0.023 ns flat, both on the correlator accumulate (3.0: +0.242 and
  +0.245 ns).
* ``u_ch2``'s registers come 0.16 ns after the other copies' at the slow
  corner and 0.10 ns after at the fast one (release 4.0, run 5), from its own
  1,850 um pin net; before run 4 they came 0.30 ns ahead (section "``u_ch2``'s
  clock pin" and run 4). The choice of the shared tap net's driver rests on
  the placement estimate of the three near pins.
* The SRAM clocks' lead and lag at the fast corner are 0.031 and 0.018 ns in
  runs 2 and 3; hold at the SRAM inputs is repaired with its own margin and reads
  +0.060 ns flat at worst.
* The gains of gate centring and recovery are placement-stage estimates on
  release 3.0's activity, not sign-off figures.
* Metal fill and density are not drawn or checked, as before.
