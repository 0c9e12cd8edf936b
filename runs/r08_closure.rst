r08: closure of the signed-off design, and release 1.0
======================================================

r07 signed off both levels, but its power averaged the whole workload run, its
timing views and flat timing came from nominal RC, and an antenna case across
the partition boundary was unchecked. r08 closes these (review items C1 to C7
in doc/design_review.rst) and keeps SIGNOFF PASS. Run 1 is the sign-off of both
levels in the working build at commit 6a55f9d with ``--record``, which renewed
runs/signoff.csv (committed as 07b0e8e).
Run 2 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
checkout of commit 7eb2a5a, which is release 1.0.

Changes
-------

* Power is taken over the workload's steady state, four whole chirp periods
  (22,613.9 to 63,572.1 ns, printed by the bench), and each SRAM is raised to
  its access count at the peak, because the timer counts only part of the
  accesses (doc/grid.rst).
* Every timing view and SPEF comes from its own RC corner, the nominal
  extraction with capacitance scaled by 1.12 (slow) or 0.88 (fast), as the
  sign-off makes its corners. The top's ECO reads both, and flat timing reads
  each corner's. The top's views are now written from ``func`` alone, and the
  top's abstract leaves the notch open.
* Every channel input has an antenna diode beside its first gate (67 per
  copy), and ``make antenna-strict-top`` runs a stricter copy of the kit's
  antenna deck on the merged top GDS.
* The bench catches two more mutants, CI runs coverage, ``make handoff``
  writes the hand-off views, and ``make signoff`` builds them and runs the
  strict antenna check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - channel power (per channel)
     - 11.91 mW, whole run
     - 19.16 mW in the steady window, 24.69 mW with the SRAMs at their count
   * - top power
     - 52.99 mW
     - 106.26 mW
   * - total drop at 1.25 x workload, worst rail
     - 3.43 mV (0.32%)
     - 6.58 mV (0.61%)
   * - worst current density at 1.25 x workload
     - 10.4% (Metal1)
     - 12.7% (Metal1), 10.5% (TopVia2)
   * - setup, slow: channel / top / flat
     - +0.191 / +1.393 / +0.264 ns
     - +0.159 / +1.610 / +0.047 ns
   * - hold, fast: channel / top / flat
     - +0.042 / +0.099 / +0.070 ns
     - +0.068 / +0.112 / +0.065 ns
   * - top's own views, slow func setup and hold
     - +1.582 / +0.340 ns (nominal RC)
     - +1.590 / +0.333 ns (maximum RC)
   * - strict antenna check, worst cumulative ratio (limit 200)
     - 200.0 (Metal4, top net in the hub), 0 markers
     - 199.4 (Metal4, net inside ``u_ch1``), 0 markers
   * - mutants caught, top
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - routed cells, channel / top
     - 22,579 / 8,716
     - 22,668 / 9,167

The flat setup figure is our router's extraction, which reads the channel's
worst path (detector correlator to ``hit``) about 0.1 ns slower than the
sign-off's own, which gives +0.159 ns. On r07's layout, maximum RC cost that
path 0.18 ns in our extraction and 0.14 ns in the sign-off's (its typical and
slow SPEF timed at the slow corner). The top's timing repair grew
by about 600 buffers on the channel's slower views. On r07's layout the strict
antenna check put one channel input gate beside ``u_ch1``'s port window at
199.2 on Metal3, which the new input diodes now protect.

Run 1 (working build, ``--record``)
-----------------------------------

::

    PASS  power        3 of 3 items passed, 277 s
    PASS  ir           2 of 2 items passed, 357 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS rim_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 368 s
    PASS  drc          3 of 3 items passed, 863 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Lines from the reports::

    drop/VDD 0.30602 % (at most 1.2), 3.31 mV at u_ch3 (822.48, 1076.14)
    drop/VSS 0.45148 % (at most 1.2), 4.88 mV at u_ch3 (822.48, 1076.13)
    ok   taps: VDD draws 98.386 mA through 5 pin shapes, 98.385 mA from the run's power
    ok   drop: rim_top at 1.25 x workload: top 6.10 mV + channel 0.49 mV = 6.58 mV (0.609%), limit 2.0% (21.60 mV)
    FLAT func  slow setup_wns    0.047 setup_tns     0.000 hold_wns    0.209 hold_tns     0.000
    FLAT func  fast setup_wns    3.182 setup_tns     0.000 hold_wns    0.065 hold_tns     0.000
    ANTENNA worst cumulative ratio to Metal4 199.4 at (2271.96, 2707.98) um
    ANTENNA PASS 0 markers in 31 rules

Run 2 (release 1.0, clean checkout)
-----------------------------------

A fresh clone of commit 7eb2a5a with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8``, 35 minutes. It rebuilt both levels from
the RTL to GDS and their hand-off views, ran the sign-off command on each at
the release bars, the strict antenna check beside the top's run, and then our
own checks. The target exited 0, and both reports hold ``"release": true``.

::

    SIGNOFF PASS rim_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       18 of 18 items passed, 0 s
    the hand-off checks reject the bad cases as expected
    ANTENNA worst cumulative ratio to TopMetal2 199.4 at (2271.96, 2707.98) um
    ANTENNA PASS 0 markers in 31 rules
    XCHECK PASS rim_channel
    XCHECK PASS rim_top
    SCAN PASS rim_channel: 4 chains of 694, 695, 695, 695 flops
    SCAN PASS rim_top: 21 chains of 694, 695, 695, 695, 694, 695, 695, 695, 694, 695, 695, 695, 694, 695, 695, 695, 601, 602, 585, 585, 68 flops
    CLOCK PASS
    ok   drop: rim_top at 1.25 x workload: top 6.10 mV + channel 0.49 mV = 6.58 mV (0.609%), limit 2.0% (21.60 mV)

check_top and both current-density checks reported 0 faults. The ``record``
check passed at both levels, and the slack, hold and power figures equal those
of run 1 (channel +0.159, +0.068 ns, 24.69 mW; top +1.610, +0.112 ns,
106.26 mW). The hand-off manifests name commit 7eb2a5a.

Not checked
-----------

Metal fill and density are not drawn or checked, and are left to the chip
(doc/integration.rst). The strict antenna deck writes no ratio into its
report, so the worst ratios come from a line that our copy of the deck logs.
The via current densities count each via connection as one cut, an upper
bound.

The layout picture is doc/images/rim_top_routed.png.
