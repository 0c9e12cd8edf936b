Ayutthaya-RIM integration notes
===============================

``rim_top`` is the interference canceller of the radar SoC. It takes the four
ADC lanes on ``clk_adc`` (50 MHz), cleans them in four copies of the hardened
partition ``rim_channel`` on ``clk_core`` (125 MHz, or 115 MHz on the same
layouts), streams the corrected
chirps to the range FFT, and is set up through a register port on ``clk_reg``
(25 MHz). It is one hard block of 4754.88 by 3167.64 um with its lower-right
quarter left out for the ADC, routed up to TopMetal1, with supply taps on
TopMetal2.

The function, the ports and the register map are in the specification and the
interface note (doc/specification.rst, doc/interface.rst). Every figure here
names the run that made it (runs/). Run r10 signed off both levels as
release 2.0. Release 2.0 has release 1.1's function in its RTL
(``DISCARD_COUNT``, ``ID`` revision 2), keeps release 1.0's outline, pins,
floorplan, grid and clock plan, and adds spare cells and antenna headroom, so
both levels have new base layers. Release 2.1 changes the routed release 2.0
top in its metal layers alone and keeps release 2.0's channel. Its figures
come from run r11. Release 3.0 implements release 2.1's function again on new
base layers for a 125 MHz core clock; its figures are in the section
"Release 3.0" (run r12). Release 4.0 lowers the power of release 3.0 and is
described first (run r13, its release run). The sections
after release 3.0 give release 2.1's figures where they name
r11, and figures from r08 are release 1.0's and hold for the later releases
where the section says so.

Release 4.0
-----------

Release 4.0 has release 3.0's ports, registers, function and latencies (``ID``
reads 0x5233), its outline, notch, partition places, pins, grid and taps
(release outline check, run r13). Nothing changes for the chip's floorplan,
supply, pins or software. Release 4.0 is commit a63655e; the figures are those
of its release run from a clean checkout (r13 run 5).

.. list-table::
   :header-rows: 1

   * - figure
     - 125 MHz
     - 115 MHz
   * - power at the peak workload, top
     - 103.04 mW (3.0: 111.26)
     - 101.92 mW (3.0: 109.76)
   * - power of one channel
     - 24.06 mW (3.0: 25.93)
     - 23.81 mW (3.0: 25.60)
   * - top setup and hold slack, sign-off
     - +1.216 and +0.092 ns
     - +1.890 and +0.092 ns
   * - channel setup and hold slack, sign-off
     - +0.032 and +0.047 ns
     - +0.220 and +0.047 ns
   * - flat setup and hold, top with the four channel copies
     - +0.023 and +0.060 ns
     - +0.697 and +0.060 ns
   * - static drop at 1.25 times the workload
     - 6.64 mV (0.614%)
     - not taken
   * - current density, worst
     - 16.2% (channel Metal1), 18.7% (top Metal1)
     - not taken

The channel's timing views now assume a clock slew at ``clk_core`` between
0.09 ns (early) and 0.27 ns (late) at the slow corner, which covers what the
top's tree delivers at the four pins. A chip that drives a copy of
``rim_channel`` itself must keep the slew at its clock pin within that range.
The hand-off writes the 4.0 views with a manifest that names release 4.0.
Inside the top, the registers of ``u_ch2`` are clocked 0.16 ns after those of
the other three copies at the slow corner and 0.10 ns at the fast one (clock
hierarchy check 0.256 ns of 0.5 ns);
the top's timing views and our flat timing include it, and nothing at the
top's ports depends on it beyond what the views state.

Release 3.0
-----------

Release 3.0 has release 2.1's ports, registers and function (``ID`` reads
0x5233), its outline, notch, partition places, pins, grid and taps, checked
against release 2.1's routed layouts (scripts/release_outline.py, run r12). A
chip that places release 2.1 takes release 3.0 without a change to its
floorplan, supply or pins. What differs is the clock: ``clk_core`` may run at
125 MHz (8.000 ns) with setup uncertainty 0.240 ns, and the same layouts are
signed off at 115 MHz (8.695 ns). ``clk_adc``, ``clk_reg``, scan shift and the
port budgets in ns are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 125 MHz
     - 115 MHz
   * - top setup slack, sign-off, slow corner
     - +1.245 ns
     - +1.762 ns
   * - top hold slack, sign-off, fast corner
     - +0.099 ns
     - +0.099 ns
   * - flat setup and hold, top with the four channel copies
     - +0.245 and +0.003 ns
     - +0.919 and +0.003 ns
   * - channel setup and hold, sign-off
     - +0.242 and +0.024 ns
     - +0.430 and +0.024 ns
   * - power at the peak workload
     - 111.26 mW
     - 109.76 mW
   * - static drop at 1.25 times the workload
     - 8.16 mV (0.756%)
     - not taken
   * - clock arrival, registers of all levels, slow corner
     - mean 3.181 ns, every register within 0.455 ns of it
     - the same
   * - channel clock pin arrival after the top's tree
     - 1.69 to 1.85 ns (``u_ch2`` with three buffers at its pin)
     - the same

The hand-off (``make handoff``, build/handoff/rim_channel and
build/handoff/rim_top) carries each mode's constraints for each grade as
``MODE_GRADE.sdc`` (``func_125.sdc``, ``func_115.sdc`` and so on), the chain
list of each level, and a manifest that names release 3.0 and both grades.
The Liberty views and parasitics serve both grades. Each SRAM in the channel
is now clocked 0.06 to 0.5 ns ahead of its read registers, which sit at its
pins; this is inside the channel and changes nothing at its ports. The flat
hold of +0.003 ns is into a forward store's data input in two copies; the
channel's own sign-off reads +0.024 ns there.

Release 2.1
-----------

Release 2.1 adds the register ``OUT_CHIRPS`` at 0x09, which counts the chirps
sent on the output stream, and raises the revision in ``ID`` to 3, so ``ID``
reads 0x5233 with ``NUM_SLOPES`` at 3 (doc/interface.rst). The rest of the
function is release 2.0's.

The change reconnects spare cells of the routed release 2.0 top in the metal
layers. No cell was added, removed, moved or resized, and the four channels
are release 2.0's. The ports, pin shapes and positions, outline, abstract,
supply grid and base layers are those of release 2.0. The sign-off's
``frozen`` check found no change in the base layers, pins, pin order, outline
or ports against the release 2.0 top (run r11). A chip that places release
2.0 can take release 2.1 without a change to its floorplan, supply or pin
routing.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - ``ID``
     - 0x5223
     - 0x5233
   * - address 0x09
     - reserved, reads 0
     - ``OUT_CHIRPS``
   * - hand-off folder of the top
     - build/handoff/rim_top/
     - build/handoff/rim_top_2_1/
   * - flops on chain 17
     - 606
     - 614
   * - flops on all 21 chains
     - 13,566
     - 13,574
   * - spare cells of the top in use
     - 0 of 1,288
     - 61 of 1,288

The hand-off folder build/handoff/rim_top_2_1/ holds the same files as
build/handoff/rim_top/ and, in addition, the scan chain list
``scan_chains.txt``. Its ``rim_top.lef`` is the same file as release 2.0's.
The channel's views stay in build/handoff/rim_channel/. The eight flops of
``OUT_CHIRPS`` are spare flops, stitched into chain 17 between
``u_reg_port.read_data[10]`` and ``u_reg_port.read_data[9]``, and the other
20 chains are unchanged (see "Scan").

The ECO used 61 spares in 12 clusters. Fifty-nine are in 11 of the 12
clusters around the register port. The other two, a NAND3 and a buffer that
repeats its 600 um output net, are in the grid cluster ``spare_c20``. By
function they are 49 logic gates, the eight flops, one clock gate and three
clock buffers (one under the new gate, one behind it and the repeater). The
spares left are listed below from the ECO's plan (build/rim_top_eco/plan.rpt).
A trial route found no access to the output pin of ``spare_c49_flop_0`` and
``spare_c52_inv_1`` with the existing wires held, so the plan leaves these two
out of the counts (build/rim_top_eco/blocked.txt).

.. list-table::
   :header-rows: 1

   * - cell
     - used in release 2.1
     - left in the 12 port clusters
     - left elsewhere
   * - ``sg13g2_sdfrbpq_1``
     - 8
     - 3
     - 44
   * - ``sg13g2_slgcp_1``
     - 1
     - 11
     - 44
   * - ``sg13g2_buf_4``
     - 3
     - 10
     - 43
   * - ``sg13g2_buf_1``
     - 0
     - 12
     - 44
   * - ``sg13g2_inv_1``
     - 9
     - 14
     - 88
   * - ``sg13g2_nand2_1``
     - 7
     - 17
     - 88
   * - ``sg13g2_nor2_1``
     - 8
     - 16
     - 88
   * - ``sg13g2_nand3_1``
     - 4
     - 9
     - 43
   * - ``sg13g2_a21oi_1``
     - 3
     - 9
     - 44
   * - ``sg13g2_o21ai_1``
     - 10
     - 2
     - 44
   * - ``sg13g2_a22oi_1``
     - 2
     - 10
     - 44
   * - ``sg13g2_mux2_1``
     - 6
     - 6
     - 44
   * - ``sg13g2_xor2_1``
     - 0
     - 12
     - 44
   * - ``sg13g2_antennanp``
     - 0
     - 12
     - 44
   * - all
     - 61
     - 143
     - 746

The 56 tie-high and 280 tie-low cells all stay in place. With them and the two
blocked spares, 1,227 spare cells are unused (build/rim_top_eco/spare_report.txt,
run r11). Near the register port the spares are thinner than in release 2.0.
The spare report finds 96 logic gates and four flops, the blocked one
included, within 150 um of it, against the 140 gates and nine flops that
release 1.1 added, so a later change of that size would have to draw on
clusters farther away.

The strict antenna check of the merged release 2.1 top reads the same worst
ratios as release 2.0's, 169.3 of 200 on the metal layers and 2.1 of 20 on
the vias (run r11).

Hand-off views
--------------

``make handoff`` writes the views of each level into a folder of its own,
build/handoff/rim_top/ and build/handoff/rim_channel/, with the same file
names as in release 1.0 and 1.1, and the manifest names the release. The top's netlist
instantiates ``rim_channel`` four times, so a netlist-level flow (simulation,
LVS, flat timing) needs both folders. The top's GDS already contains the four
channel layouts and their SRAMs. The file names below are those of the top,
and the channel's folder has the same files named after ``rim_channel``.
Release 2.1's top is in build/handoff/rim_top_2_1/, with the same files and a
scan chain list.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``final.gds``
     - the routed layout, with the kit's standard cells and SRAMs merged in and no metal fill
   * - ``rim_top.lef``
     - abstract with pins, antenna data and obstructions
   * - ``rim_top_slow.lib``, ``rim_top_typ.lib``, ``rim_top_fast.lib``
     - timing model of the ``func`` mode at each corner
   * - ``final.v``
     - Verilog of the routed layout, with the fill cells left out
   * - ``rim_top_slow.spef``, ``rim_top_typ.spef``, ``rim_top_fast.spef``
     - parasitics of the routed layout at each corner
   * - ``func.sdc``, ``shift.sdc``, ``bist.sdc``
     - stand-alone constraints of each mode
   * - ``MANIFEST.txt``
     - commit, source and checksum of every file, with its corner, RC corner and mode
   * - ``scan_chains.txt``
     - the hub's chains 16 to 20 with their clock, length and end flops (release 2.1's top only)

Each Liberty view and SPEF is made from its own corner's RC, in a session that
holds that corner alone.

.. list-table::
   :header-rows: 1

   * - corner
     - cells and SRAMs
     - interconnect
     - used for
   * - slow
     - 1.08 V, 125 C
     - maximum RC
     - setup, power, drop
   * - typical
     - 1.20 V, 25 C
     - nominal RC
     - timing views only
   * - fast
     - 1.32 V, -40 C (SRAMs -55 C)
     - minimum RC
     - hold

Maximum and minimum RC scale every capacitance of the nominal extraction by
1.12 and 0.88, as the sign-off makes its own corners.

The project's constraints count the port budgets from the clock's mean arrival
at the port registers, through a procedure of the sign-off tool. The hand-off SDC
reads no other file and names no path. It writes each budget as a plain delay
against the clock port, with the clock arrival added for an input and taken
off for an output. The ``-max`` delays take the slow corner's arrival and the
``-min`` delays the fast corner's, so setup is timed with these files at the
slow corner and hold at the fast one. ``make handoff`` reads each of them in a
fresh session on the hand-off's netlist and SPEF, where it must reproduce the
project's worst slack within 0.02 ns.

Outline and notch
-----------------

The die is a 3:2 rectangle, long edge horizontal, with its lower-right corner
left out for the ADC. The upper arm, along the top edge, holds ``u_ch0`` to
``u_ch2`` from left to right. The short arm below it, left of the notch, holds
``u_ch3`` at its left end and the hub, with the top's own logic, between
``u_ch3`` and the notch.

.. list-table::
   :header-rows: 1

   * - item
     - as drawn (um)
     - run
   * - die
     - 4754.88 by 3167.64
     - r08
   * - notch, lower right
     - 2210.88 by 1703.30, from x = 2544.00 and up to y = 1703.30 (25.0% of the rectangle)
     - r08
   * - partitions
     - 1524.96 by 1334.34 each, 30 um apart
     - r08
   * - hub
     - 909.12 by 1735.02
     - r08
   * - tap margin along the top edge
     - 60
     - r08
   * - bottom margin under ``u_ch3``
     - 408.96
     - r08

Releases 2.0 and 2.1 keep this outline and floorplan, release 2.1 by the
sign-off's ``frozen`` check (run r11).

Nothing of ours lies in the notch. The DEF carries a blockage over the notch on
every routing layer, Metal1 to TopMetal2, kept 2 um clear of its inner edges
so that the ADC pins on those edges stay reachable. Our TopMetal2 straps above the
notch stop 2 um above its top edge.

The ADC's quiet supply lies on the notch side. No tap of ours is there, since
all ten taps are on the top edge, the long edge away from the notch, and the
supply header runs inside the top margin. The notch is open to the south and
east, so the ADC's supply can be brought in without crossing our block.

The LEF gives the block as its bounding rectangle, as LEF must, with
obstructions on every layer over the outline alone: two rectangles, one below
the upper arm left of the notch and one over the upper arm. The notch is open
on every layer, so the ADC can be placed there and the ADC pins on the notch's
edges can be reached.

Ports
-----

Ports are grouped by interface along the edges that the specification asks
for: ADC lanes on the notch's two inner edges, output stream and register port
on the far short edge below ``u_ch3``, and the core clock, reset and test ports
on the bottom edge of the hub. Releases 1.1, 2.0 and 2.1 have the same ports,
pin shapes and positions as release 1.0 (release 1.1 by the sign-off's
``frozen`` check in run r09, release 2.0 because its floorplan places every pin
from release 1.0's table, flow/rim_top/pins.tcl, and release 2.1 by the
``frozen`` check against release 2.0 in run r11), so the port table serves all
four. Every port, with its edge, layer and position, is listed in
doc/integration_ports.rst, which scripts/port_table.py writes from
build/rim_top/final.def. It was written from the layout of run r08, and the
release 2.1 layout (build/rim_top_eco/final.def, run r11) gives the same
table. The edge is named by the way it faces, so the notch's left inner edge
faces east.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - span (um)
   * - ADC lanes 0 and 1
     - ``clk_adc``, ``adc_valid``, ``adc_first``, ``adc_data[31:0]``
     - notch, left inner edge (faces east)
     - Metal3
     - y = 1631.30 to 1699.30
   * - ADC lanes 2 and 3
     - ``rst_adc_n``, ``adc_data[63:32]``
     - notch, top inner edge (faces south)
     - Metal4
     - x = 2548.00 to 2612.00
   * - output stream
     - ``out_data[63:0]``, ``out_valid``, ``out_last``, ``out_ready``
     - west
     - Metal3
     - y = 266.28 to 404.88
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``reg_ack``
     - west
     - Metal3
     - y = 175.98 to 264.18
   * - register clock and reset
     - ``clk_reg``, ``rst_reg_n``
     - west
     - Metal3
     - y = 406.98 and 173.88
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - south
     - Metal4
     - x = 1773.12 and 1792.32
   * - test and scan
     - ``test_mode``, ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - south
     - Metal4
     - x = 1626.72 to 2531.52
   * - supply taps
     - ``VDD``, ``VSS``, five each
     - north, inside the top margin
     - TopMetal2
     - see the supply section

Signal pins are 0.72 by 0.2 um and at least 2 um apart. After a layout change
the list is written again with::

    python3 scripts/port_table.py --def build/rim_top/final.def --out doc/integration_ports.rst

Clocks and port budgets
-----------------------

The three clocks are mutually asynchronous, and every crossing between them is
inside the block. Each clock port drives its own tree. The Liberty views time
every port against its clock port with our tree included (their clock-tree path
arcs give the insertion), so chip timing on them needs no correction.

The budgets of the specification count from the mean arrival of the clock at
our registers, and every port register lies close to that mean. They assume
that the SoC's register at the other end of a port is clocked at that same
moment, so the SoC's tree has to match our insertion, or the difference comes
out of the budget. The table gives release 2.1's figures from the sign-off of
its top, which extracts its own parasitics.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mean arrival at our registers, slow / typical / fast (ns)
     - port registers within the mean, slow (ns)
     - run
   * - ``clk_core``
     - 8.695 ns
     - 2.979 / 1.866 / 1.240
     - 0.049
     - r11
   * - ``clk_adc``
     - 20 ns
     - 1.224 / 0.749 / 0.488
     - 0.017
     - r11
   * - ``clk_reg``
     - 40 ns
     - 1.407 / 0.854 / 0.540
     - 0.025
     - r11

Inside the block all 12,400 clock pins of ``clk_core`` registers and SRAMs,
the four channels' included, lie within 0.219 ns of their mean arrival of
3.066 ns at the slow corner (run r11, check_clock_hierarchy). In ``shift``
every clock runs at 25 MHz.

The hand-off SDC files take the arrival of the register nearest the mean from
our own extraction, early and late, and list it in their header. For
``clk_core`` that is 2.854 and 3.154 ns at the slow corner and 1.145 and
1.266 ns at the fast one (run r11). Release 2.0's hand-off arrivals
(build/handoff/rim_top/, run r11) are within 2 ps of these, since the ECO's
only change to the tree is the new register's clock gate and its two buffers
on one leaf net. Release 1.0's tree arrived later, at 3.766, 1.494 and
1.594 ns at the slow corner (run r08), so a chip whose trees were matched to
release 1.0 must match them again.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside's share, ``func`` and ``bist``
     - outside's share, ``shift``
   * - ``adc_data``, ``adc_valid``, ``adc_first`` (in)
     - ``clk_adc``
     - 8.0 ns
     - 16.0 ns
   * - ``out_data``, ``out_valid``, ``out_last`` (out), ``out_ready`` (in)
     - ``clk_core``
     - 4.3 ns
     - 16.0 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in), ``reg_rdata``, ``reg_ack`` (out)
     - ``clk_reg``
     - 18.0 ns
     - 16.0 ns
   * - ``test_mode``, ``scan_en`` (in)
     - ``clk_core``
     - 3.478 ns
     - 16.0 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 17
     - ``clk_core``
     - 3.478 ns
     - 16.0 ns
   * - ``scan_in``, ``scan_out`` of chains 18 and 19
     - ``clk_adc``
     - 8.0 ns
     - 16.0 ns
   * - ``scan_in``, ``scan_out`` of chain 20
     - ``clk_reg``
     - 16.0 ns
     - 16.0 ns
   * - ``rst_core_n``, ``rst_adc_n``, ``rst_reg_n`` (in)
     - own clock
     - asynchronous, the path from the pin bounded at one period of its clock, no hold check
     - held high

The test ports keep 40% of their clock's period in every mode, because
``scan_in`` reaches the scan flops' data pins even while ``scan_en`` is low.
The shares are those of constraints/rim_top/ports.sdc and are the same in
every release. Release 2.1's top meets them in ``func`` with 1.01 ns of setup
slack on the input paths and 1.92 ns on the output paths at the slow corner,
and 0.093 and 0.267 ns of hold slack at the fast corner. Its hand-off SDC
files give the same slacks in a session of their own (run r11).

An input's share is the outside's part of the path. Its data must be at our pin
no later than the share after the clock reaches our port registers. At the slow
corner an ADC word must therefore be at ``adc_data`` 1.224 + 8.0 = 9.22 ns after
the ``clk_adc`` edge at our ``clk_adc`` pin (run r11). An output's share is left
to the receiver. Our output settles by the period less the share after that
arrival, which puts ``out_data`` at 2.979 + 8.695 - 4.3 = 7.37 ns after the
``clk_core`` edge at our pin, slow corner (run r11). Every minimum delay is 0.
An input must hold until the clock reaches our port registers (0.488 ns after
the ``clk_adc`` edge at the fast corner, run r11), and our outputs do not
change before that arrival.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. It also reaches the other side of every
crossing through synchronizers of that side's clock, so all three clocks must
run while a reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - shortest low pulse
     - clears
   * - ``rst_core_n``
     - ``clk_core``
     - 200 ns
     - everything in the core domain, and ``out_valid`` is low until after the release
   * - ``rst_adc_n``
     - ``clk_adc``
     - 200 ns
     - the capture's write side and ``DROP_COUNT``
   * - ``rst_reg_n``
     - ``clk_reg``
     - 200 ns
     - the register port's front end, and ``reg_ack`` is low until the release

The 200 ns are five ``clk_reg`` cycles, which covers two stages of the slowest
receiving clock plus one cycle of uncertainty. No order is needed. Each reset
may be asserted at any time, alone or with the others, and released in any
order. At power-up we expect all three to be held low together for at least
200 ns with the clocks running. After a core reset the first register access
may start in the first ``clk_reg`` cycle after ``rst_reg_n`` and ``rst_core_n``
are both released, and it is acknowledged once the core has left reset. ADC
words are taken once the capture has seen both ``rst_adc_n`` and ``rst_core_n``
released, which for ``rst_adc_n`` is from the fourth rising ``clk_adc`` edge
after its release, and the first chirp starts at the next ``adc_first``. What
each reset alone does to the other domains is in the interface note.

With ``test_mode`` high the resets bypass their synchronizers and act straight
from their pins. They are held high during scan shift.

Memory BIST
-----------

One March C- engine tests all 20 SRAM macros (five per channel) through their
BIST ports, at 115 MHz, with ``test_mode`` and ``scan_en`` low. A pass runs
through the register port:

#. Write ``CTRL`` (0x00) with bit 1 (``BIST_START``) set. Bit 0 (``RUN``) is
   written with it, so 0x0003 keeps the ADC stream running after the pass.
#. Poll ``STATUS`` (0x03). ``BIST_BUSY`` (bit 3) is high while the pass runs,
   which takes 5,150 core cycles or fewer (44.8 us). ``BIST_DONE`` (bit 4) is
   set at its end.
#. Read ``BIST_FAIL0`` (0x05) and ``BIST_FAIL1`` (0x06). Each channel has five
   bits, in the order ``LB0``, ``LB1``, ``LB2``, ``FS0``, ``FS1``: channel 0 in
   bits 4:0 of ``BIST_FAIL0``, channel 1 in bits 9:5, channel 2 in bits 14:10
   and channel 3 in bits 4:0 of ``BIST_FAIL1``. ``BIST_ERROR`` (``STATUS`` bit
   5) is high while any of them is set.
#. Write 1 to ``STATUS`` bit 4 to clear ``BIST_DONE``. The fail flags are
   cleared at the next start.

A start during traffic discards every chirp in the channels, keeps only the
word that the output offers at that moment, and ends the chirp that was leaving
without ``out_last``. ADC words are taken and discarded during the pass, and
the stream resumes at the next ``adc_first``.

Scan
----

Every flip-flop is a scan flop. With ``test_mode`` and ``scan_en`` high the
21 chains shift on their own domain's clock, each clock at 25 MHz. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_out`` is held low while
``test_mode`` is low. Chains 4n to 4n+3 run through ``u_chn``, as chains 0 to 3
of that channel copy. The table gives release 2.1's lengths, from
build/rim_channel/scan_chains.txt and build/rim_top_eco/scan_chains.txt (run
r11), and release 2.1's hand-off carries the hub's list as ``scan_chains.txt``.
Release 2.0 stitched release 1.1's nine new flops with the rest, so the hub's
two ``clk_core`` chains held 606 flops each (run r10). Release 2.1 puts the
eight ``OUT_CHIRPS`` flops on chain 17. Spare flops that are not in use are on
no chain (see "Spare cells").

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - runs through
     - flops
   * - 0, 1, 2, 3
     - ``clk_core``
     - ``u_ch0``
     - 694, 695, 695, 695
   * - 4, 5, 6, 7
     - ``clk_core``
     - ``u_ch1``
     - 694, 695, 695, 695
   * - 8, 9, 10, 11
     - ``clk_core``
     - ``u_ch2``
     - 694, 695, 695, 695
   * - 12, 13, 14, 15
     - ``clk_core``
     - ``u_ch3``
     - 694, 695, 695, 695
   * - 16, 17
     - ``clk_core``
     - hub
     - 606, 614 (release 1.0: 601, 602; release 1.1: 601, 611; release 2.0: 606, 606)
   * - 18, 19
     - ``clk_adc``
     - hub (capture FIFO)
     - 585, 585
   * - 20
     - ``clk_reg``
     - hub (register port)
     - 68

That makes 13,574 flops in release 2.1 (13,566 in releases 1.1 and 2.0,
13,557 in release 1.0), and the longest chain still takes 695 shift cycles,
27.8 us at 25 MHz. Chains were stitched by location, so the flop order follows
the layout and is held in the netlist. No chain ends on a synchronizer's first
stage. The scan shift check of run r11 shifted every chain of the release 2.1
netlists end to end and found exactly these lengths, and the chain check of
the release 2.1 top found every flop on a chain except the 48 unused spare
flops.

Supply
------

Each rail has five taps on TopMetal2 along the top edge, 30 um wide, the
widest TopMetal2 that the kit allows without slits (rule Slt.c.TM2). Every tap
starts at the edge itself and runs down onto its own header on TopMetal1, a
VDD tap to 28 um below the edge and a VSS tap to 55 um. The chip connects each
tap on TopMetal2 from beyond the top edge, by abutment or by a wire that comes
straight down onto it, and never crosses the other rail there. A chip wire
that meets a tap forms one shape with it, so the pair needs slits wherever it
is over 30 um wide in both directions. Each VDD tap stands 10.92 um from a VSS
tap on the neighbouring strap. The abstract (rim_top.lef) carries every tap
as a pin and obstructs TopMetal2 everywhere else over the outline, with an opening 2 um wider than each tap on either side
and below it, from the tap up to the edge. The currents below are those through
each tap's shape in the current files of the release 4.3 top's sign-off at
125 MHz in run r17, at the peak workload of 103.16 mW (four channels at
24.06 mW each, with every SRAM at its peak access count, and the hub;
doc/grid.rst), scaled by 1.25 (check_current_density).

.. list-table::
   :header-rows: 1

   * - tap
     - VDD centre x (um)
     - VDD current at 1.25 x peak (mA)
     - VSS centre x (um)
     - VSS current at 1.25 x peak (mA)
   * - 1
     - 372.36
     - 25.69
     - 331.44
     - 24.78
   * - 2
     - 1108.92
     - 26.43
     - 1068.00
     - 27.92
   * - 3
     - 1845.48
     - 21.05
     - 1886.40
     - 19.75
   * - 4
     - 2827.56
     - 21.63
     - 2786.64
     - 21.79
   * - 5
     - 4055.16
     - 24.60
     - 4014.24
     - 25.15
   * - all
     -
     - 119.40
     -
     - 119.40

Every drop figure holds the taps at the ideal supply (1.08 V and 0 V at the
slow corner, no package). At 1.25 times the workload the worse rail drops
5.80 mV in the top and 0.70 mV in the channel, 6.50 mV (0.602%), against the
2% limit of 21.6 mV (run r17, check_current_density). The chip's own drop up
to the taps adds to ours. If the chip holds the same 2% from its pads to our
cells, its grid and package may drop up to 15.10 mV to each tap at 1.25 times
the peak workload. The worst current density at that load is 12.9% of the DC
limit in the TopVia2 arrays under a VDD tap and 16.2% (Metal1 in a channel)
anywhere, against 70% (run r17).

Antennas at the ports
---------------------

The LEF gives the chip's router what it needs to check the wire it adds to each
port. All 122 input pins carry the gate area behind them, all 104 output pins
the diffusion area that drives them, and 221 of the 226 the partial metal area
of our own wire up to the pin. Four inputs also carry the diffusion area of a
diode that our router's antenna repair placed on their nets. Inside each
channel copy every input has a diode of its own beside its first gate, which
the stub under the pin joins on the lowest layers, so the channel's gates are
protected whatever layer the top's wire arrives on.

The sign-off's antenna check and the router's check of the final DEF find no
net over the limit at either level (run r10, and run r11 for release 2.1's
top). Both count a diode that only a higher metal joins, so we also run a
stricter copy of the kit's deck on the channel's GDS and on the merged top GDS
(``make antenna-strict-channel`` and ``antenna-strict-top``), which credits a
diode on a layer only once that layer joins it, and hold every layer to 90% of
its rule. The worst cumulative metal ratio is 169.3 against the limit of 200,
at a hub gate beside the channels' port windows (169.1 in the channel alone),
and the worst via ratio 2.1 against 20 (run r10). Release 1.0 stood at 199.4.
The headroom is kept for a later change in the metal layers, which can add no
diode (specification, "Antenna headroom").

Spare cells
-----------

Both levels carry spare cells, so that a change about the size of release 1.1
can later be made in the metal layers alone. They stand in clusters of 23
cells, every cell named ``spare_cNN_KIND_I`` and every tie net
``spare_cNN_low_K``. Each cluster holds one cell of every kind that release
1.1's change added in layout (run r09), a clock buffer and an antenna diode
included, since a metal-only change can add neither. The tables and text of
this section describe the spares as release 2.0 placed them (run r10), which
are the base layers of release 2.1 too. Release 2.1 put 61 of the top's spares
into use, and the spares it left are listed under "Release 2.1".

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - per cluster
     - ``rim_channel`` (37 clusters)
     - ``rim_top`` (56 clusters)
   * - ``sg13g2_sdfrbpq_1``
     - scan flop with reset
     - 1
     - 37
     - 56
   * - ``sg13g2_slgcp_1``
     - clock gate with test enable
     - 1
     - 37
     - 56
   * - ``sg13g2_buf_4``
     - clock buffer, as under the tree's clock gates
     - 1
     - 37
     - 56
   * - ``sg13g2_buf_1``
     - buffer
     - 1
     - 37
     - 56
   * - ``sg13g2_inv_1``
     - inverter
     - 2
     - 74
     - 112
   * - ``sg13g2_nand2_1``
     - NAND2
     - 2
     - 74
     - 112
   * - ``sg13g2_nor2_1``
     - NOR2
     - 2
     - 74
     - 112
   * - ``sg13g2_nand3_1``
     - NAND3
     - 1
     - 37
     - 56
   * - ``sg13g2_a21oi_1``
     - AOI21
     - 1
     - 37
     - 56
   * - ``sg13g2_o21ai_1``
     - OAI21
     - 1
     - 37
     - 56
   * - ``sg13g2_a22oi_1``
     - AOI22
     - 1
     - 37
     - 56
   * - ``sg13g2_mux2_1``
     - MUX2
     - 1
     - 37
     - 56
   * - ``sg13g2_xor2_1``
     - XOR2
     - 1
     - 37
     - 56
   * - ``sg13g2_antennanp``
     - antenna diode
     - 1
     - 37
     - 56
   * - ``sg13g2_tiehi``
     - tie-high, output open
     - 1
     - 37
     - 56
   * - ``sg13g2_tielo``
     - tie-low, at most eight inputs each
     - 5
     - 185
     - 280
   * - all
     -
     - 23
     - 851
     - 1,288

Every spare output is open. Every spare input is on a tie-low net of at most
eight loads, the flop's and the clock gate's clock pins and the flop's
``RESET_B`` too, so a spare flop is held in reset and a spare clock gate's
output stays low. The gates and tie cells are dont_touch. The flop and the
clock gate are not, because the tree builder stops on a dont_touch register,
but nothing drives or loads them. Spare flops are on no scan chain, and our
scan check leaves a flop off the chains only while its output is open and its
clock pin is on a tie net. They carry no clock, so the timing views and the
constraint checks see them only as leakage.

The clusters lie on a grid of tiles of at most 212 um over each level's rows
(the channel's outside the macros and their 15 um halos, and the hub at the
top), with a cluster added wherever a row point was still farther than 150 um
from one. At the top, clusters are added around the register port and the
global registers until twelve lie wholly within 150 um of them. ``make
spare-report LEVEL=...`` writes build/LEVEL/spare_report.txt from the routed
DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rim_channel``
     - ``rim_top``
   * - clusters, cells
     - 37, 851
     - 56, 1,288
   * - spare area
     - 10,204 um2
     - 15,444 um2
   * - utilization at placement start, without and with spares
     - 52.89%, 53.40%
     - 11.70%, 12.68% (hub rows)
   * - worst tie fanout
     - 8
     - 8
   * - largest distance from a row to a cluster
     - 137.3 um
     - 137.7 um
   * - within 150 um of the register port, against release 1.1's added cells
     -
     - 12 clusters: 144 logic gates, 12 flops, 12 clock gates, 12 clock buffers, 12 buffers, 12 diodes, against 140, 9, 1, 1, 5 and 1

To put a spare into use, a later change removes the input from its tie net
and wires it to the new function, in the metal layers only, and leaves the
unused inputs tied. A spare flop that is used must be joined to a scan chain
of its own clock domain and take its clock from the tree, through a spare
clock buffer where the slew needs one. A net that the strict antenna check
reads near the rule takes a spare diode or is routed on higher layers.

Left to the chip
----------------

* Metal fill and density. The GDS has no fill, and density was not checked,
  because the sign-off does not ask for it and density is judged over windows
  that cross the block's edges. The chip fills and checks the assembled die.
* The drop from the pads to our taps, with the package, which all our figures
  leave out.
* The ADC in the notch and its quiet supply.
* Clock trees that match our insertion at the ports, and the timing of every
  port path on the Liberty views.
* Resets of at least 200 ns with the clocks running, and ``test_mode`` and
  ``scan_en`` held low in functional use and during BIST.
* DRC and LVS of the merged chip, and antenna checks of the chip's wires to our
  pins.
