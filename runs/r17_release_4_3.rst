r17: release 4.3, the top's taps within the slit rule
=====================================================

Release 4.3 mends one fault of release 4.2's top layout. The five VSS taps
broke the kit's slit rule Slt.c.TM2, which the release sign-off does not run
at this size. The function, the channel's layout (``final.def`` md5
6ec3a305..., as in r14 and r15) and the top's placement and signal wiring are
release 4.2's, and ``ID`` still reads 0x5233. The release run was ``make
signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of 83abe49 with
an empty build folder and an empty HOME (section "Release run"). Figures are
that run's unless a line names another.

The slit rule at the taps
-------------------------

Slt.c.TM2 allows TopMetal2 up to 30 um wide in both directions without
slits. Release 4.2's taps were 36 um wide. A VDD tap is 28 um long and passed,
but each VSS tap runs 55 um from the top edge down to its header, so all five
broke the rule.

The kit's main deck (ihp-sg13g2.drc), which every sign-off run uses, checks
only Slt.e1 of the slit rules. Slt.c and the other slit rules are among the
kit's extra rules (sg13g2_maximal.drc), and a release of over 10,000 cells
leaves those out. Both configurations had also turned them off for every
other run.

* Seen on release 4.2's routed top (779d719, the same top GDS as 8aab87f,
  rebuilt byte-identical on this machine, ``final.def`` md5 6e6c2236...). The
  strip of the GDS along the tap edge (x 0 to 4754.88 um, y 3060 to
  3167.64 um), cut out by KLayout and run through the kit's two decks, gives
  five Slt.c.TM2 markers, one on each VSS tap. The other markers (446 from
  the main deck, 966 from the extra rules) are those of cells, wires and via
  arrays that the cut splits. They are the same in release 4.3's strip, which
  has no Slt.c.TM2 marker, and the sign-off's runs on the whole GDS find none
  of them. The sign-off's drc alone with the extra rules on
  (``make drc-extra LEVEL=rim_top`` on release 4.2's top) fails::

    FAIL  drc          3 of 4 items passed, 1903 s
            fail rule/Slt.c.TM2: 5 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (331.44, 3140.14) in rim_top, (1068.00, 3140.14) in rim_top, (1886.40, 3140.14) in rim_top and 2 more

* Mend (9424549): the taps are 30 um wide, the widest TopMetal2 that needs no
  slits. A VDD tap now stands 10.92 um from the VSS tap on the neighbouring
  strap (4.92 um before). Only the tap shapes and their TopVia2 arrays change
  (12 by 15 cuts under each tap on the header, 12 by 18 before). The top's
  placement, clock tree and signal wiring come out the same as release 4.2's,
  and so do its timing, power and wire length. The abstract's TopMetal2
  opening follows the tap, 2 um wider on either side.
* Check (83abe49): both configurations now run the extra rules at every
  sign-off run below a release, and a release run adds ``make drc-extra`` on
  each level, the sign-off's drc alone without ``--release``. The target
  fails if the sign-off notes that the extra rules did not run; with
  ``extra_rules = false`` on the channel it failed so (``drc-extra: the kit's
  extra rules did not run on rim_channel``).

The channel's GDS passed the extra rules in full, in 4024 s in the release
run (the latch-up rules LU.c and LU.c1 take most of it, on one core). At the top the
channels are black boxes, so the top's run checks the hub, the grid, the
taps and every shape of the top's own, in about 19 minutes.

Release run
-----------

The run ended with exit 0 in 124 min 28 s (r15: 81 min 17 s). The channel's
run of the extra rules, on one core for most of its 67 minutes, set the end::

  SIGNOFF PASS rim_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_top_125: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults

``make drc-extra`` on both levels (the sign-off's drc alone, 862 rules
against 590 at a release), the channel's line first::

  PASS  drc          3 of 3 items passed, 4024 s
  PASS  drc          3 of 3 items passed, 1124 s

The top's ``final.def`` (md5 1290dede...) differs from release 4.2's in the
ten tap pins, the ten tap stripes and the TopVia2 arrays beneath them, and in
nothing else. runs/signoff.csv was not recorded again, since none of its
figures moved (``record`` 18 of 18 at both grades). Some of our own checks'
lines::

  ok   tap-reach: VDD: 5 of 5 taps open to the chip on TopMetal2 from beyond the top edge
  ok   tap-reach: VSS: 5 of 5 taps open to the chip on TopMetal2 from beyond the top edge
  ok   taps: VSS draws 95.520 mA through 5 pin shapes, 95.520 mA from the run's power
  ok   em: TopVia2    12.88% of 10 mA/cut (at most 70%): 1.2875 mA/cut at 1.25 x workload, VDD (1095.20, 3152.62)-(1099.37, 3153.64), 1.0300 mA, one cut assumed
  ok   drop: rim_top at 1.25 x workload: top 5.80 mV + channel 0.70 mV = 6.50 mV (0.602%), limit 2.0% (21.60 mV)
  CLOCK ok   u_ch1  2806 pins, insertion 2.816 ns (2.604 to 2.906), spread 0.302 ns, worst 0.300 ns from the mean

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.2 (r15)
     - release 4.3 (r17)
   * - top setup at 8.000 and 8.695 ns; hold
     - +1.285, +1.930 ns; +0.092 ns
     - the same
   * - flat setup at 8.000 and 8.695 ns; hold
     - +0.023, +0.697 ns; +0.060 ns
     - the same
   * - top power at 125 and 115 MHz
     - 103.16, 102.03 mW
     - the same
   * - drop at 1.25 times, worst rail
     - 6.47 mV (0.599%)
     - 6.50 mV (0.602%)
   * - worst TopVia2 density under a tap
     - 9.9% (VSS tap)
     - 12.9% (VDD tap)
   * - DRC markers, the kit's extra rules
     - not run; 5 (Slt.c.TM2) on the top when run
     - 0 on both levels
   * - coverage, top (lines, branches); mutants top, channel
     - 99.78%, 98.91%; 28/30 and 19/20, 30/30 and 19/20
     - the same

.. image:: ../doc/images/rim_top_taps_4_3.png

The first tap pair, from ``make picture-taps`` on the release build: the VSS
tap (left) on its 30 um pin down to the lower header, the VDD tap to the upper
one.

.. image:: ../doc/images/rim_top_4_3.png

What is thin or unchecked
-------------------------

* The top's run of the extra rules lists one M3.d marker (Metal3 area under
  0.144 um2) at (1581.94, 1728.92) um, inside ``u_ch3``, which the sign-off
  does not count because the channel is a black box there. The shape is the
  Metal3 pad of a Via2 at the end of a 69 um Metal3 wire of the channel's.
  The sign-off's copy of the top's GDS holds only that pad there, without
  the wire, and the channel's own run, which sees both, passes. The marker
  is the same on release 4.2's top.
* Metal density is still not checked, and the GDS still has no fill
  (doc/integration.rst).
* The chip's side of the tap connection is not modelled. A chip wire that
  joins a tap forms one shape with it, so the joined shape must keep to the
  slit rule as well (doc/integration.rst, "Supply").
* Everything that r15 lists as thin stays so: ``u_ch1``'s clock arrival,
  the held-request test's single phase, the surviving mutants and the
  branch coverage gap.
