r10: release 2.0, spare cells and antenna headroom on a new base
================================================================

Release 2.0 is the block's next base-layer tapeout. Release 1.1's change
(``DISCARD_COUNT``, ``ID`` revision) is now in the RTL with ``ID`` at revision
2, both levels are implemented again on release 1.0's outline, floorplan, grid
and clock plan, and each level carries spare cells and keeps 10% headroom on
the antenna rules under the strict reading (doc/specification.rst, "Spare
cells" and "Antenna headroom"). Run 1 is the sign-off of both levels with
``--record`` in the working build of the flow at 8ab1d49, which wrote
runs/signoff.csv. Runs 2 and 3 are ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from
clean checkouts of a708f76 (54 minutes) and 156210a (44 minutes), which is
release 2.0.

How it was built
----------------

Spare clusters are made in the detail placement step, after global placement
and scan stitching and before repair, legalization and the clock tree
(flow/lib/spares.tcl). The channel has 37 clusters on tiles of 190 by 185 um
over its rows outside the macro halos, and none had to be added for reach.
The top's hub has 44 on tiles over its rows and 12 more around the register
port, placed from a lattice around the centroid of ``u_reg_port`` and
``u_global_regs`` until twelve lie wholly within 150 um of it. The first build
counted a port cluster by its centre alone, and three clusters straddled the
circle, so the report found 136 spare gates within reach against r09's 140.
A cluster now counts only when all of it is within reach.

The spare flops carry no clock, and two of our flow checks met them first:

* The top's clock step averaged the arrival over every register clock pin and
  stopped on a pin with no clock. It now takes only the pins that ``clk_core``
  reaches.
* The constraint check of ``make check-channel`` failed on 37 unclocked
  register pins. It now lets a register go unclocked only while its clock pin
  is on a tie net and its outputs are open, and a copy of the placed channel
  in which one spare flop drives a net fails it. The scan chain checks use the
  same test.

The sign-off needed no entry for the spares. Its ``structure``, ``equiv``,
``rtl``, ``clocks``, ``constrained``, ``electrical`` and ``gatesim`` checks
passed on the first build with them.

On release 1.0's layouts the strict antenna check found 26 channel gates and
140 top gates above 90% (104 of the latter the channel's 26 in each copy), the
worst at 199.4 on Metal4. The router's own reading of those nets equals the
strict one. They pass only because its repair runs on the global routes, where
it finds nothing at any margin, while the detailed wires come out longer. The
flow now repairs again after detailed routing with a 15% margin, and then the
antenna step lists the gates that the strict check still reads above 90% and
puts a diode beside each. On release 1.0's layouts that step alone took the
worst ratio to 178.5 (13 diodes in the channel, 18 at the top). In release 2.0
the repair on detailed wires left the step nothing to do at either level:
worst 169.1 on Metal4 in the channel and 169.3 at a hub gate of the merged
top.

Sign-off (run 3)
----------------

::

    SIGNOFF PASS rim_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults
    ANTENNA PASS 0 markers in 31 rules, 0 layers over 0.9 of the rule, 0 gates over the bar
    ANTENNA PASS 0 markers in 31 rules, 0 layers over 0.9 of the rule, 0 gates over the bar
    SCAN PASS rim_top: 21 chains of 694, 695, 695, 695, 694, 695, 695, 695, 694, 695, 695, 695, 694, 695, 695, 695, 606, 606, 585, 585, 68 flops
    CLOCK PASS
    ok   drop: rim_top at 1.25 x workload: top 6.08 mV + channel 1.14 mV = 7.22 mV (0.669%), limit 2.0% (21.60 mV)
    ok   port-cover: every kind that r09 added is covered, 216 spares for 158 cells
    UNIT PASS
    XCHECK PASS rim_top

Before and after
----------------

The top's pins first came out of the pin placer in another order, since its
netlist had changed: 22 pins of the bottom edge (``clk_core``, ``rst_core_n``,
``test_mode`` and ``scan_out``) moved. The floorplan now places every pin at
its release 1.0 place from flow/rim_top/pins.tcl, which scripts/pin_positions.py
writes from release 1.0's routed top. That moved the clock entry back, cut the
mean clock arrival from 3.96 to 3.07 ns and gave the top 0.26 ns more setup
slack. Run 2 (a708f76) therefore failed only the top's ``record`` check
(setup +1.764 ns against +1.504 recorded from the working build before the
fix), and passed every other check at both levels and all our own. The top's
slack, area and wire length were recorded again from run 2's build, and run 3
is the release run of that commit.

Release 1.1 figures are from run r09 (its channel is release 1.0's, r08),
except the strict antenna check of the channel's own GDS, which r09 did not
run and which was run on release 1.0's channel GDS while the check was
extended. Release 2.0 figures are from run 3. Cell counts include fill-free
standard cells, spares and diodes, not macros or partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, channel
     - release 2.0, channel
     - release 1.1, top
     - release 2.0, top
   * - cells routed, with spares (without)
     - 22,668
     - 23,008 (22,157)
     - 9,274
     - 10,170 (8,882)
   * - cell area, with spares (without)
     - 371,569 um2
     - 378,382 um2 (368,178)
     - 232,234 um2
     - 235,916 um2 (220,472)
   * - utilization at placement start, with spares
     - 52.89%
     - 52.89%, 53.40%
     - 11.62% (hub rows)
     - 11.70%, 12.68%
   * - spare clusters, cells, worst reach
     -
     - 37, 851, 137.3 um
     -
     - 56, 1,288, 137.7 um
   * - setup, slow with maximum RC
     - +0.159 ns
     - +0.142 ns
     - +1.606 ns
     - +1.764 ns
   * - hold, fast with minimum RC
     - +0.068 ns
     - +0.056 ns
     - +0.112 ns
     - +0.093 ns
   * - flat timing, slow setup / fast hold (channel paths)
     -
     -
     - +0.047 / +0.065 ns
     - +0.047 / +0.049 ns
   * - power at the peak workload
     - 24.69 mW
     - 24.64 mW
     - 106.27 mW
     - 105.77 mW
   * - drop at 1.25 x workload (own check)
     - 0.49 mV (0.045%)
     - 1.14 mV (0.106%)
     - 6.58 mV (0.609%)
     - 7.22 mV (0.669%)
   * - worst current density at 1.25 x workload
     - 12.7% (Metal1)
     - 13.1% (Metal1)
     - 12.8% (Metal1)
     - 10.5% (TopVia2)
   * - strict antenna check, worst ratio per layer (poly, contact, Metal1, Metal2, Metal3, Metal4 and up, vias)
     - 5.5, 0.9, 101.9, 192.3, 192.3, 199.4, 2.0
     - 5.5, 0.9, 90.9, 163.8, 165.2, 169.1, 1.6
     - 5.5, 0.9, 101.9, 192.3, 192.3, 199.4, 2.8
     - 5.5, 0.9, 90.9, 163.8, 165.2, 169.3, 2.1
   * - scan chains (flops)
     - 4 (694, 695, 695, 695)
     - 4 (694, 695, 695, 695), 37 spare flops off the chains
     - 21, hub 601, 611, 585, 585, 68
     - 21, hub 606, 606, 585, 585, 68, 56 spare flops off the chains
   * - mutants (default draw)
     - 28/30, 19/20
     - 28/30 and 19/20
     - 28/30, 19/20
     - 28/30 and 19/20

The spare report of the top, run 3::

    Register port at (1665.1, 1427.9), the centroid of 170 instances.
    12 clusters have free spares within 150 um of it.
    Free spares within reach, against the cells that r09 added:
      kind           spares    r09
      logic gates       144    140
      flops              12      9
      clock gates        12      1
      clock buffers      12      1
      buffers            12      5
      diodes             12      1
      tie cells          12      1
    ok   port-cover: every kind that r09 added is covered, 216 spares for 158 cells

The channel's drop roughly doubled, from 0.39 to 0.91 mV in the sign-off, at
the root clock buffer, which the tree builder now places at the core's right
edge, 48 um from its release 1.0 place and farther from a strap. It stays at
a fifth of the channel's 0.4% limit. The channel's setup and hold slack are
17 ps and 12 ps smaller than release 1.0's, and both stay positive.

The pictures show each level with its spare cells in red, whole and, at the
top, around the register port with the 150 um circle:

.. image:: ../doc/images/rim_top_spares.png

.. image:: ../doc/images/rim_top_spares_detail.png

.. image:: ../doc/images/rim_channel_spares.png

What was checked and what was not
---------------------------------

* Both configurations in run 3 at the release bars, and every own check on
  both levels: scan shift of all 21 chains, the chain check of both routed
  levels with spares left off by test, the four-state reset check on the RTL
  and the netlists, flat timing at both RC corners in all three modes,
  check_top, the clock arrival check, current density and drop, the strict
  antenna check of both levels at 90%, the spare reports and the unit bench
  of ``rim_global_regs``.
* No spare has been put into use. Release 2.1, a metal-only ECO, is their
  first real test, so the port cover is a count by kind, not a fit (review
  items S1 and S4).
* A top diode at a channel pin joins a channel gate only from the pin layer
  up. That case of the antenna step was exercised only with a made-up list,
  since no real gate needed it.
* Mutant draws with ``--seed 2`` and ``--seed 3`` of the top (working build,
  outside the release runs) left 14 survivors in release 1.0's logic that were not
  looked into, and the reset-hold mutant of the count, which no start that
  the bench can use catches (tb/README.rst).
* Metal fill and density are not drawn or checked.
