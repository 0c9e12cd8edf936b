Power grid as built
===================

This note describes the supply grid of ``rim_channel`` and ``rim_top`` as the
flow draws it (flow/rim_channel/pdn.tcl, flow/rim_top/pdn.tcl) and its results
at the peak workload. Release 4.3's results are in the section "Release 4.3",
release 4.2's in the section "Release 4.2", release 4.0's in the section "Release 4.0",
release 3.0's in the section "Release 3.0"
(run r12). The tables after it are release 2.1's, from run r11, unless another
run is named (runs/): the channel's from the sign-off of release 2.0's
channel, which release 2.1 keeps, and the top's from the sign-off of the
release 2.1 top.

Every release has the grid that release 1.0 drew. Release 2.0 drew it again
on new base layers, with spare cells in both levels. Release 2.1 reconnects
spare cells of the routed release 2.0 top in signal wiring alone. None of its
137 rerouted nets is a supply net, and the supply wiring in its DEF is the
same as release 2.0's, so the grid, the taps and the channels are those of
release 2.0.

Release 4.3
-----------

Release 4.3 narrows the top's taps from 36 to 30 um, since a VSS tap runs
55 um from the edge to its header and TopMetal2 over 30 um wide in both
directions needs slits (Slt.c.TM2). Everything else in both grids is release
4.2's. Figures are those of the release run r17 (check_current_density at
125 MHz).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.2 (r15)
     - release 4.3 (r17)
     - limit
   * - total drop at 1.25 times, worst rail
     - 6.47 mV (0.599%): top 5.77 + channel 0.70 mV
     - 6.50 mV (0.602%): top 5.80 + channel 0.70 mV
     - 2% (21.6 mV)
   * - TopVia2 under a tap, worst density
     - 9.9% (VSS tap at x = 1068.00 um)
     - 12.9% (VDD tap at x = 1108.92 um)
     - 70%
   * - worst density, top, anywhere
     - 16.0% (Metal1)
     - 16.0% (Metal1)
     - 70%

A 30 um tap meets its 24 um header through 12 by 15 TopVia2 cuts, against 12
by 18 before, so each cut carries a fifth more of the tap's current on
average.

Release 4.2
-----------

Release 4.2 draws the top's header and taps anew (section "Top" below). Both
headers now lie on TopMetal1, and each tap is a 36 um TopMetal2 pin from the
top edge onto its own header. The straps, the tap centres and the channel's
grid are release 4.1's. Figures are those of the release run r15 (sign-offs
at both grades, check_current_density at 125 MHz).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.1 (r14)
     - release 4.2 (r15)
     - limit
   * - power of the top, 125 MHz
     - 103.04 mW
     - 103.16 mW
     - goal 105.0 mW
   * - supply current through the top's taps, 125 MHz
     - not read in r14
     - 95.52 mA per rail, 15.83 to 22.29 mA a tap
     -
   * - total drop at 1.25 times, worst rail
     - 6.64 mV (0.614%): top 5.94 + channel 0.70 mV
     - 6.47 mV (0.599%): top 5.77 + channel 0.70 mV
     - 2% (21.6 mV)
   * - worst density, top
     - 18.7% (Metal1); TopVia2 10.2%
     - 16.0% (Metal1); TopVia2 9.9%, under the VSS tap at x = 1068.00 um
     - 70%

The VDD header on TopMetal1 is more resistive than the TopMetal2 header it
replaces, but the top's drop fell by 0.17 mV. We did not trace the change to
single segments; the top's own logic was placed and routed again around the
new port buffer and register port, which moves the hub's current.

Release 4.0
-----------

Release 4.0 draws release 3.0's grid, straps, SRAM strips and taps again on its
new base layers; flow/*/pdn.tcl did not change. Figures are those of run r13,
run 5, the release run (sign-offs at both grades, check_current_density at
125 MHz); runs 1 to 3 differ where named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (r12)
     - release 4.0 (r13 run 5)
     - limit
   * - power of the top, 125 MHz
     - 111.26 mW, 103.72 mW of it in the channels
     - 103.04 mW, 96.23 mW of it in the channels
     - goal 105.0 mW
   * - power of one channel, 125 MHz
     - 25.93 mW
     - 24.06 mW
     - goal 24.5 mW
   * - power of the top and of one channel, 115 MHz
     - 109.76 and 25.60 mW
     - 101.92 and 23.81 mW
     -
   * - SRAMs of one channel, 125 MHz (timer's share plus addition)
     - 6.955 + 5.524 = 12.479 mW
     - 6.955 + 5.576 = 12.531 mW
     - count 12.531 mW
   * - SRAMs of one channel, 115 MHz
     - 12.517 mW
     - 6.993 + 5.537 = 12.530 mW
     - count 12.531 mW
   * - total drop at 1.25 times, worst rail
     - 8.16 mV (0.756%)
     - 6.64 mV (0.614%): top 5.94 + channel 0.70 mV
     - 2% (21.6 mV)
   * - worst wire density, channel
     - 21.8% (Metal1)
     - 16.2% (Metal1, a 0.235 um VSS link at 1424.6, 940.7 um; run 1: 13.9%)
     - 70%
   * - worst density, top
     - 11.0% (TopVia2)
     - 18.7% (Metal1, a 0.44 um VDD rail segment in the hub at 1656.7, 1610.3 um; runs 2 and 3: 16.2%, run 1: 24.8%); TopVia2 10.2%
     - 70%

The channel's VDD segment of release 3.0 (below) now carries less: its worst
Metal1 figure is at a short rail link, read at its width, as in release 2.1.
The top's worst is a segment of the VDD rail in the hub, on the row that holds
the partition clock taps. In runs 2 and 3 it was a short link at 1630.6,
1610.3 um among the taps of ``u_ch0`` and ``u_ch1`` (``sg13g2_inv_8``) and the
tree inverter that feeds them; in run 5 that row also holds ``u_ch2``'s tap
(``sg13g2_inv_16``, driving 1,850 um of pin net) and the tap net's driver, now
an ``sg13g2_inv_4``, and the worst moved 26 um east along the rail. The cells
are named by position; the current was not traced to each. Run 1's top figure
(24.8%, a hub stub at 1878.6, 1183.6 um) was not examined.

Release 3.0
-----------

Release 3.0 draws the same grid again on its new base layers, with release
2.1's outline, straps, SRAM strips and taps; flow/*/pdn.tcl did not change.
The workload runs at 125 MHz, so every figure is taken at that grade (run r12,
sign-offs ``rim_channel_125`` and ``rim_top_125``, check_current_density).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r11)
     - release 3.0 (r12)
     - limit
   * - power of the top at the peak workload
     - 105.78 mW (115 MHz)
     - 111.26 mW, of which 103.72 mW in the four channels
     -
   * - power of one channel
     - 24.64 mW
     - 25.93 mW, 12.48 mW of it in the five SRAMs
     -
   * - supply current through the top's taps
     - in the tap table below
     - 103.02 mA per rail, five taps each
     -
   * - drop in the channel at 1.25 times
     - 1.14 mV
     - 1.76 mV (0.163%)
     - 0.5% (5.40 mV)
   * - total drop at 1.25 times, worst rail
     - 7.22 mV (0.67%)
     - 8.16 mV (0.756%): top 6.40 + channel 1.76 mV
     - 2% (21.6 mV)
   * - worst wire density, channel
     - 13.1% (Metal1)
     - 21.8% (Metal1)
     - 70%
   * - worst via density, top
     - 10.5% (TopVia2)
     - 11.0% (TopVia2, under a VSS tap)
     - 70%

The channel's worst Metal1 density is on a VDD segment at (1442.25,
1095.81) um, near the upper end of its right edge. It is the highest density
in either level and under a third of the limit. We located it while preparing
release 4.0, from r12's current and voltage files, its final DEF and its
per-instance power:

- The segment is the short link from the VDD rail at y = 1096.2 um into the
  pin stub of ``sample_first``. The rail piece starts at x = 1388.64 um, at
  the edge of the halo of ``g_line_buffer[1]``, and its only feed is the via
  stack under the TopMetal1 strap at x = 1454.08 to 1462.16 um, 11.8 um east
  of the segment. The 25 cells on the 54 um of rail west of it draw 45.3 uA,
  and all of it passes the segment.
- Most of that current is taken by two clock tree buffers
  (``clkbuf_6_11__f_clk_core``, a buf_8, and ``clkbuf_leaf_117_clk_core``,
  18.4 uA together) and by the input sample registers with the buffer of
  ``sample_valid`` (18.1 uA). No SRAM read register or SRAM clock buffer is on
  this rail; the nearest read register is 84 um away.
- In release 2.1 the same rail piece carried 4.1 uA, because these cells were
  placed 50 to 170 um further west and no clock tree cell sat on it. The rise
  from 13.1% to 21.8% is the rise in current (27.3 to 45.3 uA on the worst
  segments of the two releases), not a narrower wire.
- Our check takes the width of the 0.26 um pin stub for such a link, so the
  figure overstates the rail, which carries the same current at 0.44 um and
  12.9% of the limit. Release 2.1's 13.1% was read the same way, on a VSS
  stub beside a via stack. The worst segment along a rail is 13.7% in r12.

Channel
-------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - role
   * - Metal1
     - 0.44 um followpins on every row
     - cell supply
   * - Metal5
     - 3.0 um horizontal straps at a 9.0 um pitch across the SRAM strips
     - join the macros' Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
   * - TopMetal1
     - 8.2 um vertical straps at a 81.84 um pitch, 18 VDD and 17 VSS
     - the partition's supply pins

The TopMetal1 pattern of each net is mirror-symmetric about the partition's
vertical centre line, so it looks the same under every orientation of the
copies. The partition plus one 30 um channel is exactly 19 strap pitches, so
every copy lands on the top's straps.

Top
---

TopMetal2 carries only power. Its 8.2 um straps run vertically at the same
81.84 um pitch from the tap edge across both arms, 58 for VDD and 57 for VSS,
each on a partition pin of its net and joined to it by TopVia2 arrays. The
headers run inside the 60 um top margin, both on TopMetal1 and 24 um wide
(wider TopMetal1 needs slits): VDD 4 to 28 um below the edge and VSS 31 to
55 um below it. VDD straps pass over the VSS header to their own, and VSS
straps end on theirs. Each rail has five taps, each a 30 um TopMetal2 pin from
the top edge itself down onto its own header (to 28 um for VDD, 55 um for VSS),
so the chip reaches every tap on TopMetal2 without crossing the other rail. A
VSS tap is 55 um long, so a wider tap would need slits (Slt.c.TM2). The
taps are drawn on straps at x = 372.36, 1108.92, 1845.48, 2827.56 and
4055.16 um (VDD) and 331.44, 1068.00, 1886.40, 2786.64 and 4014.24 um (VSS).
The left column feeds ``u_ch0`` and ``u_ch3``, so two taps lie over it. None
lies on the notch side. The hub has its own followpins, 2.0 um Metal5 straps
and TopMetal1 straps, and every strap stops 2 um short of the notch.

Peak workload
-------------

The power check takes the ``workload`` run's steady state, four whole chirp
periods (40.96 us) in which fill, forward filter, smoother and readout each
repeat one pattern per chirp (tb/README.rst). At the peak every line buffer
sees two writes and two reads per 20 ns sample and the forward stores one of
each. From the slow Liberty access energies that is the count below. The timer
reads less, for two reasons. Its power for an SRAM access is conditioned on
``MEN`` with ``WEN`` or ``REN``, and it takes those pins as independent, so it
counts only part of the accesses. The workload also writes back only its marked
samples, 14% of those smoothed. We therefore add the difference to each macro
(``[power.macro_mw]`` in signoff/rim_channel.toml), so power, drop and current
density are judged at the peak count.

.. list-table::
   :header-rows: 1

   * - per channel
     - line buffers (3)
     - forward stores (2)
     - channel
   * - access count at the peak
     - 6.42 mW
     - 6.11 mW
     -
   * - timer, steady state
     - 1.88 mW
     - 5.12 mW
     - 19.12 mW
   * - signed off, macros at the count
     - 6.42 mW
     - 6.11 mW
     - 24.64 mW

The top draws 105.78 mW, of which the four channels are 98.57 mW.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - at the workload
     - at 1.25 times
     - limit
   * - drop in the channel, VDD and VSS
     - 0.56 and 0.91 mV
     - 0.70 and 1.14 mV
     - 0.4% (4.32 mV) at the workload
   * - drop in the top, VDD and VSS
     - 3.30 and 4.87 mV
     - 4.12 and 6.08 mV
     - 1.2% (12.96 mV) at the workload
   * - total drop, worst rail (VSS)
     - 5.78 mV
     - 7.22 mV (0.67%)
     - 2% (21.6 mV)
   * - worst wire density, top (Metal1 stub in the hub)
     -
     - 9.8% of the DC limit
     - 70%
   * - TopMetal2 and TopMetal1, top
     -
     - 8.7% and 3.7%
     - 70%
   * - worst via density, top (TopVia2 under a VSS tap)
     -
     - 10.5%, one cut per connection
     - 70%
   * - worst wire and via density, channel
     -
     - 13.1% (Metal1), 6.6% (Via4)
     - 70%

The drop is worst on VSS in ``u_ch3``, at its pins farthest from the taps,
and the channel's own drop is worst at its clock root. That drop is more than
twice release 1.0's 0.39 mV (run r08), because release 2.0's tree builder put
the root buffer 48 um from its release 1.0 place, farther from a strap (run
r10). Release 1.0's total at 1.25 times the workload was 6.58 mV (0.61%),
with 12.7% as its worst density (run r08). The current through each tap at
the workload and at 1.25 times is:

.. list-table::
   :header-rows: 1

   * - tap x (um)
     - VDD
     - tap x (um)
     - VSS
   * - 372.36
     - 20.9 mA (26.1 mA)
     - 331.44
     - 19.9 mA (24.9 mA)
   * - 1108.92
     - 21.7 mA (27.2 mA)
     - 1068.00
     - 22.9 mA (28.6 mA)
   * - 1845.48
     - 17.8 mA (22.2 mA)
     - 1886.40
     - 15.4 mA (19.3 mA)
   * - 2827.56
     - 17.9 mA (22.4 mA)
     - 2786.64
     - 18.9 mA (23.6 mA)
   * - 4055.16
     - 19.6 mA (24.5 mA)
     - 4014.24
     - 20.8 mA (26.0 mA)

Each rail carries 97.9 mA, which is the run's power over 1.08 V. The DC limits
are the technology LEF's ``DCCURRENTDENSITY``, which the kit gives without a
temperature and which we take as the 125 C figure. Density, tap currents and
the scaled drop come from scripts/check_current_density.py on the sign-off's
current files; it counts each via connection as one cut, so its via figures
are upper bounds.

The floorplan estimate of r03 (93 mW a channel at a default activity) was over
the top's share; the peak count is a quarter of it, and the plan's 8.2 um
straps leave the drop at a third of the limit. A channel above about 65 mW
would need wider TopMetal2 straps or more taps over the left column.
