r09: release 1.1, a functional ECO of the release 1.0 top
=========================================================

Release 1.1 adds ``DISCARD_COUNT`` at 0x08 and the revision in ``ID`` bits 7:4
(doc/interface.rst) to the signed-off release 1.0 top, as a functional ECO on
its routed database. ``rim_channel`` and every release 1.0 file that builds it
stay as they are, so ``make signoff`` rebuilds release 1.0 bit for bit and then
the ECO. Run 1 is the sign-off of ``rim_top_eco`` with ``--record`` in the
working build of 2fa6316, which wrote its rows of runs/signoff.csv. Run 2 is
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout of
60910f4, which is release 1.1. It took 38 minutes.

How it was built
----------------

The RTL, bench and model change is eco/release_1_1.patch, applied by make to a
copy under build/rim_top_eco and synthesized as it stands: 5,320 cells against
release 1.0's 5,284. The plan (scripts/eco_patch.py) simulated that netlist and
the routed 1.0 top's on 32,768 random values at registers, ports and partition
outputs and found eight changed registers (``u_reg_port.read_data[7:0]``) and
nine new flops and one new clock gate. It copied 141 gates of their cones,
reused routed nets wherever one already carried a needed function, and listed
51 release 1.0 cells (the old read multiplexer of those eight bits and two
buffers that fed only it) that drive nothing afterwards. The edit step made
these changes on build/rim_top/final.odb with every 1.0 cell locked, put the
new clock gate on the nearest ``clk_core`` leaf with a sink to spare (27 um
away) and its eight flops behind a new clock buffer, put the reset-hold flop
on another leaf (47 um), stitched the nine flops into chain 17 before
``u_reg_port.cfg_wdata[4]``, and routed the 277 touched nets again. On
extracted wires at both corners, the repair step moved the gate to
``clknet_leaf_20_clk_core`` (123 um away), which brings its registers from
4.410 ns to 3.927 ns against a mean of 3.964 ns for the 1.0 registers, then
ran the 1.0 repair commands and hold margin with the 1.0 cells and untouched
nets held, which added five buffers.

The trial runs found four faults of the flow, each fixed before run 2:

* An equal net chosen for a new pin could leave two 1.0 buffers without a
  load. The plan now offers only nets that keep a 1.0 load, and removes the
  two buffers.
* Extraction in the session that had routed the new nets dropped the router's
  patches, and 26 nets read as partially extracted in the sign-off. The edit
  step now writes its database first.
* The eight count flops hung straight on the new clock gate, with a clock slew
  of 189 ps against 150 ps at the typical corner. They now sit behind a clock
  buffer, as under every gate of the 1.0 tree.
* With the gate and its buffer on the nearest leaf, the count's flops came
  0.526 ns from the mean clock arrival, over our clock check's 0.5 ns. This
  stopped the first whole release run (commit fecd185) after all three
  sign-offs had passed, and the clock balance above cures it.

A trial repair also buffered 48 release 1.0 nets behind ``test_mode`` for
paths of the optimization mode that no repair can meet, which holding the
untouched nets stopped. The goals on the ``frozen`` figures were written from
the plan's size (at most twice the 151 planned cells added, four rerouted nets
for each, no cell moved, at most the 51 planned removals) after the first
trial run, which had added 216 cells and rerouted 490 nets.

A gate-level run from one random start failed a channel assertion at the first
clock edge, because an internal reset that starts low sees no falling edge.
The release 1.0 bench now passes the reset pins straight through
``test_mode`` until just after they fall, before the first clock edge. That
also cured ``tb/run.sh`` with ``SEED=1``, 2 and 4.

Sign-off, frozen and goals (run 2)
----------------------------------

::

    SIGNOFF PASS rim_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS rim_top_eco: 32 passed; not applicable: rebuilt, faults

    frozen    pins: 0 changes
    frozen    outline: 0 changes
    frozen    ports: 0 changes
    frozen    placement: 0 changes (note: frozen.except allows 51 changes)
    frozen    listed: 0 frozen.except names that match no change
    figures   cells_added 157, cells_removed 51, cells_resized 0, cells_moved 0, nets_rerouted 390
    goals     cells_added 157 (at most 302), cells_moved 0 (at most 0),
              cells_removed 51 (at most 51), nets_rerouted 390 (at most 604)
    ir        drop/VDD 0.306 % (at most 1.2), 3.31 mV at u_ch3; drop/VSS 0.451 %, 4.88 mV at u_ch3
    mutants   all 28 of 30 caught; control 19 of 20 caught
    coverage  lines 99.765 %, branches 99.81 % (not rim_sequencer.sv:151-153)
    own       CLOCK ok top 1212 pins, spread 0.142 ns; SCAN PASS rim_top: 21 chains (chain 17: 611)
    own       drop: rim_top at 1.25 x workload: 6.58 mV (0.609%); em: Metal1 12.77%
    own       ANTENNA PASS 0 markers in 31 rules (worst ratio 199.4); UNIT PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r08)
     - release 1.1 (r09)
   * - cells of the top's own logic, routed
     - 9,167
     - 9,274: 158 added (1,932.3 um2; the sign-off's ``cells_added`` gives 157), 51 removed (488.1 um2), none moved
   * - cells added, by kind
     -
     - 140 logic gates, 1 tie cell, 9 scan flops, 1 clock gate, 1 clock buffer, 5 repair buffers, 1 antenna diode (placed by global routing)
   * - fill cells
     -
     - 216 taken out where new cells stand, 170 new in the gaps
   * - nets rerouted (sign-off ``frozen``)
     -
     - 390
   * - setup, slow with maximum RC (sign-off)
     - +1.610 ns
     - +1.606 ns
   * - hold, fast with minimum RC (sign-off)
     - +0.112 ns
     - +0.112 ns
   * - top's own views, slow func setup / fast func hold
     - +1.590 / +0.113 ns
     - +1.587 / +0.113 ns
   * - flat timing, slow setup / fast hold (channel paths)
     - +0.047 / +0.065 ns
     - +0.047 / +0.065 ns
   * - power at the peak workload
     - 106.26 mW
     - 106.27 mW
   * - total drop at 1.25 x workload, worst rail
     - 6.58 mV (0.609%)
     - 6.58 mV (0.609%)
   * - worst current density at 1.25 x workload
     - 12.7% (Metal1)
     - 12.8% (Metal1)
   * - strict antenna check, worst ratio
     - 199.4, no marker
     - 199.4, no marker
   * - scan chains
     - 21, chain 17 602 flops
     - 21, chain 17 611 flops, all shifted end to end
   * - mutants at the top (default draw)
     - 28/30, 19/20
     - 28/30, 19/20

Run 2's lines are above. The release 1.1 column is from run 2, and the release
1.0 column from r08, except the top's own views, which come from run 2's
rebuild of release 1.0 (its final DEF is byte-identical to r08's). Cell counts
and areas are from the two final DEFs and the kit's LEF.

The picture shows the top with the cells that the ECO added in red, whole and
around the hub:

.. image:: ../doc/images/rim_top_eco.png

.. image:: ../doc/images/rim_top_eco_detail.png

What was checked and what was not
---------------------------------

* All three configurations in run 2: ``rim_channel``, ``rim_top`` (release 1.0,
  rebuilt from the same checkout) and ``rim_top_eco``. Own checks on the ECO:
  scan shift of all 21 chains, the four-state reset check on the patched RTL
  and on the ECO's netlist, flat timing at both RC corners in all three modes,
  check_top, the clock arrival check, current density and drop, the strict
  antenna check, and the unit bench of ``rim_global_regs``.
* The ECO's mutant run draws one mutant of the new logic, the count without its
  reset, which the sign-off proves changes no output. Extra draws with
  ``--seed 2`` and ``--seed 3`` (working build, outside run 2) held four more:
  three caught, and the reset hold without its reset survived, since it
  matters only where flops start without a reset edge, which a run from zeros
  never has.
* A register write and a discard cannot meet in one cycle at the ports, so that
  case rests on the unit bench alone.
* The ECO's views are pessimistic for setup in the same way as release 1.0's
  (the router's extractor, tools/README.rst).
