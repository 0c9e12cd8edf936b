r12: release 3.0, a 125 MHz grade of release 2.1
================================================

Release 3.0 is release 2.1's function on new base layers, laid out for
``clk_core`` at 8.000 ns and signed off at 125 MHz and 115 MHz on the same
layouts, with release 2.1's outline, pins, floorplan, grid and taps. Run 1 was
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the working build at
feb0e6d: all four sign-offs passed, and of our own checks only the clock
hierarchy check failed (below). Run 2 was the same after the fix at 56a9b6e,
and passed everything; it wrote the rows of runs/signoff.csv (04d2541). Run 3
is the release run from a clean checkout (section "Release run"). Figures are
run 2's unless a line names another run.

Release 2.1 at 8.000 ns
-----------------------

The routed release 2.1 levels (r11 run 3) were timed flat at both periods with
the class report of flow/lib/checks.tcl (slow corner, ``func``, the flow's
extraction). At 8.000 ns 308 endpoints of the four copies fail:

.. list-table::
   :header-rows: 1

   * - path class
     - 2.1 at 8.695 ns
     - 2.1 at 8.000 ns
     - 3.0 at 8.000 ns
     - 3.0 at 8.695 ns
   * - correlator accumulate
     - +0.047
     - -0.627 (60)
     - +0.407
     - +1.081
   * - detector hit
     - +0.085
     - -0.589 (4)
     - +0.510
     - +1.184
   * - line buffer read
     - +0.344
     - -0.330 (172)
     - +0.734
     - +1.408
   * - forward store read
     - +0.568
     - -0.106 (8)
     - +0.730
     - +1.404
   * - forward loop
     - +0.263
     - -0.411 (48)
     - +0.245
     - +0.919
   * - highpass loop
     - +0.333
     - -0.341 (16)
     - +0.248
     - +0.922
   * - reset
     - +4.615
     - +3.941
     - +1.358
     - +2.032
   * - output stream
     - +1.098
     - +0.424
     - +1.192
     - +1.866
   * - register port
     - +17.955
     - +17.955
     - +17.911
     - +17.911
   * - boundary (top ports)
     - +1.831
     - +1.435
     - +1.547
     - +1.943
   * - flat, worst (hold, fast)
     - +0.047 (+0.049)
     - -0.627 (+0.049)
     - +0.245 (+0.003)
     - +0.919 (+0.003)

Slack in ns, failing endpoints in brackets. The reset class of 3.0 is lower
than 2.1's; its worst path now ends at the reset pin of a forward-store
register (``bist_enable_one_back``), and it keeps over 1.3 ns at 8.000 ns.

The fixes
---------

RTL first, judged by the locked release 2.1 bench, which passed all twelve
runs at both levels after each change:

* Forward loop (4016953): alpha plus beta is loaded into ``gain_sum`` with the
  active register set, and a marked sample clears the product registers after
  the multipliers. Highpass loop (same commit): ``d1`` and ``d2`` are held in
  place of the corner. 24 flops, about 4,900 um2.
* Correlator and detector hit (ed2db1f): each correlator holds its template as
  one-hot pair selects loaded a cycle ahead, a chirp's first sample clears the
  older window taps (``tap_valid`` goes), and the hit is a carry-save sign test
  of the halves, one sum for each sign of the correlation. 8 flops net, about
  2,400 um2. No exception was added and no latency changed, so the
  specification's ``D``, ``f``, ``s`` and the stall that a chirp absorbs stand,
  and ``capacity`` still gives 2.000. No synthesis setting changed: the ripple
  adders meet 8.000 ns once the tree starts from flops, so tools/ holds no
  adder form.
* Line buffer and forward store reads (52d6bdd): each SRAM read register is
  placed at its DOUT pin before scan stitching and held there through
  timing-driven placement, and after the tree each SRAM takes a clock buffer
  fed from a tree net that reaches it at least 0.25 ns ahead of its read
  registers. The SRAM clock check reads a worst lead of 0.152 ns at the slow
  corner and 0.064 ns at the fast one, in ``func`` and ``bist``.
* Optimization mode (feb0e6d): with ``test_mode`` free, the reset ports reach
  every reset pin through the test bypass at the core period. With the read
  registers at the pins these paths read -4 to -5 ns, repair judged the block
  out of reach and stopped early, and the forward loop stayed at -0.91 ns
  placed. They are no longer timed during repair (no sign-off mode has them).
* Partition clocks (56a9b6e): run 1's top tree reached ``u_ch2``'s clock pin
  0.35 ns before the other copies', so its registers were 0.758 ns from the
  mean arrival of all registers, over the clock check's 0.5 ns. Three
  ``sg13g2_buf_4`` in series at the pin bring it within 0.1 ns of the latest
  copy; the worst register is now 0.455 ns from the mean.

Placed timing before the tree (slow corner, ``func``, scan flops, clock gates,
OCV and uncertainty in), channel: correlator +0.563, detector hit +0.858, line
buffer read +0.513, forward store read +0.652, forward loop +0.565, highpass
loop +0.467, reset +0.759, boundary +0.589, other +0.758 ns, so the block is
placed with positive slack at 8.000 ns (the plan allowed -0.400 ns).

Area and figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r11)
     - release 3.0 (r12)
   * - channel cells synthesized
     - 17,041
     - 17,806
   * - channel utilization at the start of placement, without and with spares
     - 52.96% (2.1's netlist in the fixed core)
     - 53.26%, 53.77% (band 52.5 to 53.5% without spares)
   * - channel scan-flop cell area at the start
     - 315,963 um2
     - 322,145 um2 (+6,182 um2 for every fix)
   * - channel die
     - 1524.96 x 1334.34 um
     - the same (release outline check)
   * - top die and notch
     - 4754.88 x 3167.64 um, notch at 2544.00, 1703.30 um
     - the same, 226 pins as release 2.1's
   * - channel setup / hold, sign-off
     - +0.142 / +0.056 ns at 8.695
     - +0.242 / +0.024 ns at 8.000; +0.430 / +0.024 at 8.695
   * - top setup / hold, sign-off
     - +1.019 / +0.093 ns at 8.695
     - +1.245 / +0.099 ns at 8.000; +1.762 / +0.099 at 8.695
   * - power at the peak workload
     - 105.78 mW at 115 MHz
     - 111.26 mW at 125 MHz (channel 25.93 mW); 109.76 mW at 115 MHz
   * - static drop at 1.25 x workload (125 MHz)
     - 7.22 mV (0.669%)
     - 8.16 mV (0.756%): top 6.40 + channel 1.76 mV
   * - current density, worst
     - 13.1% channel Metal1, 10.5% top TopVia2
     - 21.8% channel Metal1, 11.0% top TopVia2
   * - strict antenna check, worst metal ratio
     - 169.3 of 200
     - 169.5 of 200 at both levels, no gate over 90%
   * - spares
     - 851 channel, 1,288 top
     - 851 channel (worst reach 137.8 um), 1,288 top (139.2 um)
   * - chains
     - 4 x 694 to 695 per channel
     - 702 to 703 per channel; hub 585 to 610

Equivalence
-----------

The equivalence checker proved the routed netlist of each level equal to the RTL (exit 0,
``make equiv-final``): the channel from two ``clk_core`` ticks after reset
with its five SRAMs compared at their pins and 104 load-only cells let off, and
the top with the four channels as boxes compared at their pins, from a reset
of all three clocks with no tick counted. Both hold ``scan_en`` at 0 and leave
out the scan outputs. The sign-off's own ``rtl`` check of the channel is not a
full proof: 134 of 9,976 compare points (``half_low`` bits of
``u_detector.g_slope[0]``'s correlator) rest on 20,000 random cycles, as 119
of 9,880 did in release 2.1. Its ``equiv`` check (final against synthesized
netlist) proves all 2,811 registers.

Sign-off, run 2
---------------

::

  SIGNOFF PASS rim_channel_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rim_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rim_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  FLAT 125 func  slow setup_wns    0.245 setup_tns     0.000 hold_wns    0.139 hold_tns     0.000
  FLAT 125 func  fast setup_wns    2.638 setup_tns     0.000 hold_wns    0.003 hold_tns     0.000
  FLAT 115 func  slow setup_wns    0.919 setup_tns     0.000 hold_wns    0.139 hold_tns     0.000
  CLOCK PASS
  MACRO func slow PASS: 16 SRAM clock pins, worst lead 0.152 ns against 0.000 ns
  MACRO func fast PASS: 16 SRAM clock pins, worst lead 0.064 ns against 0.000 ns

.. image:: ../doc/images/rim_channel_3_0.png

.. image:: ../doc/images/rim_top_3_0.png

Release run
-----------

Run 3 was ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
checkout of 13eb392, with an empty build folder and an empty HOME. It built
both levels, gave SIGNOFF PASS on all four configurations at the release bars
(``record`` included), and passed every own check, in 46 minutes. Both final
DEFs are byte for byte run 2's, and every figure above came out the same::

  SIGNOFF PASS rim_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rim_top_125: 31 passed; not applicable: frozen, rebuilt, faults

Release 3.0 is commit 13eb392. The commits after it change only documents
and the tools README.

What is thin or unchecked
-------------------------

* Flat hold at the fast corner is +0.003 ns (release 2.1: +0.049), on the data
  input of ``g_forward_store[1]`` in ``u_ch2`` and ``u_ch3`` (the SRAM's 0.37 ns
  hold). The channel's own sign-off reads +0.024 ns on the same layout. It
  passes, with little to spare.
* The clock check's worst register is 0.455 ns from the mean against 0.5 ns,
  because the SRAM clock pins lead their read registers by design.
* Mutant survivors of the 3.0 RTL are listed with their reasons in
  tb/README.rst; one of them (108) is a case that the bench does not exercise
  at 8.000 ns.
* Metal fill and density are not drawn or checked, as before.
