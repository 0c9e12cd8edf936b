r11: release 2.1, a metal-only ECO of the 2.0 top
=================================================

Release 2.1 adds ``OUT_CHIRPS`` at 0x09 and moves ``ID`` to revision 3
(0x5233), in the metal layers of the routed release 2.0 top alone, with the
spare cells of release 2.0 (doc/specification.rst, "Releases";
doc/interface.rst, "OUT_CHIRPS"). ``rim_channel`` is release 2.0's. Run 1 is
the working build: the ECO's trial routes while the flow was written, and a
sign-off of the ECO with ``--record`` at cb1963f, which wrote its rows of
runs/signoff.csv. Run 2 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
from a clean checkout of c27fbe9 with an empty HOME: it built both 2.0
levels and the ECO, and passed every check in 49 minutes. Run 3 is the same
from a clean checkout of c492da9, which is release 2.1; that commit only
moved the ECO scripts onto the flow's shared procedures, and the run passed
every check again in 56 minutes. The ECO layout (final.def) of runs 2 and 3
is byte for byte the working build's, so the figures below hold for all
three runs.

How it was made
---------------

The change is written by function in eco/release_2_1_cones.sv: the count with
its clear, saturation and clock-gate enable, and the read-data terms of
0x09 and of ``ID`` bit 4, over ten connection points. Synthesis maps that
module onto the spare cells' ten combinational types alone (49 cells). The
connection points are found in the routed 2.0 netlist by simulated function
over 32,768 random patterns of the registers and ports (scripts/eco_plan.py):

.. list-table::
   :header-rows: 1

   * - input of the cones
     - function
     - routed net
   * - ``write_n``
     - no global write in this cycle
     - ``_00499_``
   * - ``read_select``
     - read data taken from the global registers
     - ``_02317_``
   * - ``hold_n``
     - not the first cycle after a core reset (``count_hold``, stored inverted)
     - ``_00033_``
   * - ``address[3:0]``
     - ``u_reg_port.held_address[3:0]``
     - the flops' own nets
   * - ``out_valid``, ``out_last``, ``out_ready``
     - the output stream's transfer
     - the packer's flops' nets and ``net1`` (the buffered port)
   * - ``read_data_old[7:0]``
     - D of ``u_reg_port.read_data[7:0]``, split
     - ``_02329_`` and seven more

The reset of the new flops is the one that the synthesized patched copy gives
``out_chirps``: 237 routed nets carry that function (the core reset after its
synchronizer and test-mode control, and its buffer tree), and each flop took
the nearest with room under the fanout limit of 8, five nets in all. The
clock gate's test enable is on ``net2102``, one of the 49 copies of the tree's
clock-gate test net, and the flops' scan enable on six copies of
``scan_en``.

Two trial sign-offs of the first layouts found what the plan then fixed:

* The x1 clock gate drove the eight flops, spread over eight clusters, at
  254 ps of clock slew (limit 150), and one reset copy reached a fanout of 12
  (limit 8). A second spare clock buffer now drives the flops behind the gate,
  and the reset and scan-enable taps keep to the fanout limit.
* The chirp-transfer term sat in a port cluster, 1.1 mm from ``out_ready``,
  and setup fell to +0.437 ns. Spares of every cluster are now candidates (a
  cluster outside the register port's twelve counts as 50 um more wire), so
  the NAND3 moved beside the packer, and then drove its 600 um net from a
  cell of the smallest size (setup +0.214 ns). A spare buffer beside the
  driver now repeats every new net longer than 300 um: setup +1.019 ns.

The clock tap was chosen by trial timing among the ungated ``clk_core`` tree
nets within 250 um that feed clock gates, and up to three stages above them.
Every leaf net that feeds a gate put the new flops 0.15 to 0.3 ns after the
register block, since the tap adds a buffer and the gate. The tap is
``clknet_26_8__f_clk_core``, which drives the buffer of the leaf net
``clknet_leaf_17_clk_core`` (and so feeds its clock gates) and nothing else.

The route holds the wires of every untouched net as fixed, and the router then
routes around them (an earlier trial without that moved 10 neighbours). Two
spares had a pin that the router could not reach under the held wires
(``spare_c49_flop_0`` Q and ``spare_c52_inv_1`` Y, DRT-0073); the route
leaves each out and plans again, and the third round routed.

Spares used
-----------

61 spares, 59 of them in 11 of the 12 clusters around the register port and two in
``spare_c20`` beside the packer (the transfer NAND3 and its repeater):

.. list-table::
   :header-rows: 1

   * - type
     - used
     - role
     - left (of the top's 1,288)
   * - ``sg13g2_sdfrbpq_1``
     - 8
     - ``OUT_CHIRPS`` bits 7:0
     - 48, one of them blocked
   * - ``sg13g2_slgcp_1``
     - 1
     - the count's clock gate
     - 55
   * - ``sg13g2_buf_4``
     - 3
     - clock buffer under the gate, clock buffer behind it, repeater
     - 53
   * - ``sg13g2_o21ai_1``
     - 10
     - cones
     - 46
   * - ``sg13g2_inv_1``
     - 9
     - cones
     - 103, one of them blocked
   * - ``sg13g2_nor2_1``
     - 8
     - cones
     - 104
   * - ``sg13g2_nand2_1``
     - 7
     - cones
     - 105
   * - ``sg13g2_mux2_1``
     - 6
     - cones (read data)
     - 50
   * - ``sg13g2_nand3_1``
     - 4
     - cones
     - 52
   * - ``sg13g2_a21oi_1``
     - 3
     - cones
     - 53
   * - ``sg13g2_a22oi_1``
     - 2
     - cones
     - 54
   * - ``sg13g2_xor2_1``, ``sg13g2_buf_1``, ``sg13g2_antennanp``
     - 0
     -
     - 56 each

By cluster: ``spare_c50`` 11, ``spare_c46``, ``spare_c47`` and ``spare_c51`` 8
each, ``spare_c48`` 6, ``spare_c45`` 5, ``spare_c52`` 4, ``spare_c35`` and
``spare_c49`` 3 each, ``spare_c20`` and ``spare_c53`` 2 each, ``spare_c54`` 1.
build/rim_top_eco/plan.rpt lists each used spare with the cone cell it takes.
The new flops sit in scan chain 17 between ``u_reg_port.read_data[10]`` and
``read_data[9]``, which is now 614 flops long.

Within 150 um of the register port there remain 96 spare gates, 4 flops, 11
clock gates, 10 clock buffers, 12 buffers and 12 diodes, against the 140
gates and 9 flops that release 1.1 added (scripts/eco_spares.py).

Touched nets
------------

The edit wrote 137 nets before the route, and the sign-off's ``frozen`` check
found exactly those 137 rerouted:

.. list-table::
   :header-rows: 1

   * - kind
     - nets
   * - new
     - 61
   * - tie nets that lose pins
     - 44
   * - split (eight read-data bits and the scan link)
     - 9
   * - connection points that gain a pin
     - 10
   * - clock (the tap)
     - 1
   * - reset
     - 5
   * - scan enable
     - 6
   * - clock-gate test enable
     - 1

Clock and hold at the tap (own check, scripts/check_tapped_clock.tcl)
----------------------------------------------------------------------

``clknet_26_8__f_clk_core`` reaches 113 registers. Their worst hold slack at
the fast corner is +0.131 ns in ``func``, ``shift`` and ``bist``, the new
flops' +0.177 ns. The new flops arrive at 3.117 to 3.119 ns at the slow
corner, inside the register block's 3.096 to 3.199 ns, and at 1.248 to
1.250 ns at the fast corner, inside 1.232 to 1.301 ns.

Release 2.0 against 2.1
-----------------------

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release 2.0 (r10)
     - release 2.1 (r11)
   * - scan chains of the hub
     - 606, 606, 585, 585, 68
     - 606, 614, 585, 585, 68
   * - setup, slow with maximum RC
     - +1.764 ns
     - +1.019 ns (``out_ready`` to ``OUT_CHIRPS`` bit 0)
   * - hold, fast with minimum RC
     - +0.093 ns
     - +0.093 ns
   * - flat timing, slow setup / fast hold
     - +0.047 / +0.049 ns
     - +0.047 / +0.049 ns
   * - power at the peak workload
     - 105.77 mW
     - 105.78 mW
   * - drop at 1.25 x workload (own check)
     - 7.22 mV (0.669%)
     - 7.22 mV (0.669%)
   * - drop in the sign-off (top level)
     -
     - 4.87 mV (0.451%)
   * - worst current density at 1.25 x workload
     - 10.5% (TopVia2)
     - 10.5% (TopVia2)
   * - strict antenna check, worst ratio (merged top)
     - 169.3 of 200 (Metal4)
     - 169.3 of 200 (Metal4), no gate over 180
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 137 (goal at most 137)
   * - wire length
     - 1,092,640 um
     - 1,097,714 um
   * - mutants of the patched top (default draw)
     - 28/30, 19/20
     - 28/30, 19/20

The worst setup path is new: ``out_ready`` enters with a 4.3 ns budget at the
left edge, and the transfer term crosses the hub to the register port through
the repeater. The ``record`` check keeps it against runs/signoff.csv from now
on.

Sign-off (runs 2 and 3, the same lines)
---------------------------------------

::

    SIGNOFF PASS rim_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS rim_top_eco: 32 passed; not applicable: rebuilt, faults
    ANTENNA PASS 0 markers in 31 rules, 0 layers over 0.9 of the rule, 0 gates over the bar   (channel, top, ECO top)
    SCAN PASS rim_top: 21 chains of 694, 695, 695, 695, 694, 695, 695, 695, 694, 695, 695, 695, 694, 695, 695, 695, 606, 614, 585, 585, 68 flops
    CLOCK PASS   (2.0 top and ECO top)
    TAP PASS func fast, shift fast, bist fast, func slow
    XCHECK PASS rim_top   (patched RTL and ECO netlist)
    UNIT PASS, and both bad copies rejected
    ok   drop: rim_top at 1.25 x workload: top 6.08 mV + channel 1.14 mV = 7.22 mV (0.669%), limit 2.0% (21.60 mV)

In ``rim_top_eco``: ``frozen`` found 0 changes in base layers, pins, pin
order, outline and ports, with 0 cells added, removed, moved or resized and
137 nets rerouted; ``equiv`` and ``rtl`` passed against the synthesized
patched copy with the eight spare flops matched to ``out_chirps``; the patched
bench passed its 12 runs on the RTL and on the ECO netlist (``gatesim``);
coverage 99.77% of lines and 99.81% of branches; the default mutant draw
caught 28 of 30 and 19 of 20, the same survivors as release 2.0 (patched
tb/README.rst); ``record`` passed against the rows of run 1.

Pictures
--------

The top around the register port, with the used spares in red and the wire
that the ECO added in white (wire kept from 2.0 on tapped nets is not marked),
and the whole top:

.. image:: ../doc/images/rim_top_eco_detail.png

.. image:: ../doc/images/rim_top_eco.png

What was checked and what was not
---------------------------------

Runs 2 and 3 ran every check of the three sign-offs and every own check of all
three levels, among them the strict antenna check of the merged ECO GDS, the
scan shift simulation of all 21 chains and the chain check on the ECO, the
four-state reset check on the patched RTL and the ECO netlist, flat timing at
both RC corners in all modes, check_top, the clock check, drop and current
density, the spare report of the ECO and the tapped-clock check with its bad
margin.

* No net needed a spare diode: the strict check found no gate over 90% of a
  rule. The flow has no step that joins a spare diode to a net; a gate over
  the bar fails the build instead, and that path was never exercised.
* The router's incremental global route can place a diode by itself (run r09).
  It placed none here, and the sign-off's goal of no added cell would fail
  the run if it did.
* The bench's same-cycle case of a clearing write and a last word is aimed
  from the ports by a sweep of ``out_ready`` pulses across an access, which
  relies on accesses raised at one clock alignment acting in the same core
  cycle. The unit bench covers the case directly.
* Mutant draws with ``--seed 2`` and ``3`` on the patched RTL, run apart
  from runs 2 and 3, leave the known survivor
  ``count_hold`` never reset, now shared by both counts, and 12 survivors in
  release 1.0 logic that were not looked into.
* The count saturates only because its clock gate shuts at 255. With
  ``test_mode`` high the gate is open and the count would wrap; no run
  exercises that, and it is not a functional mode.
* After release 2.1, four free spare flops remain within 150 um of the
  register port, against the nine that a change of release 1.1's size needs.
