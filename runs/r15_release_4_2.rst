r15: release 4.2, the register port's held request and the top's taps
=====================================================================

Release 4.2 mends two faults of release 4.1, both in the top. The channel's
RTL and layout are unchanged (``final.def`` md5 6ec3a305..., as in r14), and
``ID`` still reads 0x5233. The release run was ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of 8aab87f with an
empty build folder and an empty HOME (section "Release run"). Figures are that
run's unless a line names another.

A held request after a core reset
---------------------------------

A core reset returns the register port's access state to ``IDLE``. When the
host still held ``reg_req`` after its ``reg_ack`` at the release, the core took
the held level as a new request and carried the access out again: a write of
0x1004 to channel 1's ``SMOOTH_GAIN`` that the reset had undone came back, and
with a long hold a second ``reg_ack`` rose after ``reg_req`` had fallen.

* Test (d233fee): ``reset_all``, after its end checks, meets the write with a
  200 ns core reset at eight steps around its acknowledge while the host
  holds ``reg_req`` 1 to 8 ``clk_reg`` cycles longer. At d233fee the run
  fails::

    reset_all      FAIL    1.2 s  BENCH FAIL at 243192.140 ns: SMOOTH_GAIN of channel 1 reads 1004, expected 2000, after a write of 1004 held 2 clk_reg cycles longer through a core reset (outcome 2)

* Mend (fedb66c): a ``clk_reg`` flag, set by ``reg_ack`` while the request is
  high and cleared a cycle after the request falls, crosses into the core
  through a three-stage synchronizer reset with the request's own and blocks
  a new capture. ``rim_top`` and ``rim_top_long`` share the module. The
  crossing is declared to the sign-off. All twelve runs pass at both periods.
* The release 3.0 reference of ``compare-release-3-0`` and
  ``compare-lockstep`` takes the same mend (tests/release_3_0), so both keep
  holding the rest of the design to release 3.0. Every leg ends as expected
  (``rim_correlator``'s release leg alone exit 1), and the 84 lockstep runs
  find no difference.

The top's taps
--------------

Release 4.1's VDD header was TopMetal2 across the whole width, 5 to 30 um below
the edge, so every VSS tap (TopMetal2, 35 to 55 um) lay behind it on the kit's
top metal, and the abstract obstructed every layer over the outline, the VDD
taps included.

* check_top (14f09cf) now traces each tap's way up to the edge on TopMetal2
  and reads the top's abstract. On release 4.1's grid (the pdn stage of its
  scripts, with an abstract written as its views step writes one) it reports
  23 faults, among them::

    FAIL tap-reach: VSS: the way up from the tap at (331.4, 3122.6) crosses VDD
    FAIL tap-abstract: VDD: the abstract obstructs the way up from the tap at (372.4, 3150.1)

* Grid (2dd559f): both headers on TopMetal1 (VDD 4 to 28 um below the edge,
  VSS 31 to 55 um), each tap a TopMetal2 pin from the edge down onto its own
  header. At 50 um a VDD and a VSS tap on neighbouring straps overlapped once
  both reach the edge (the grid tool reported 15 shorts), so the taps are
  36 um wide, 4.92 um apart. The abstract's TopMetal2 obstruction leaves each
  tap and a 2 um margin open.
* With the new layout, setup repair took out the only buffer of
  ``scan_in[16]`` and the sign-off's ``port_buffers`` failed at both grades.
  The placement step now puts a buffer back on any input that lost its only
  one (da9c298).

.. image:: ../doc/images/rim_top_taps_4_2.png

The first tap pair, from ``make picture-taps`` on the release build: the VSS
tap (left) reaches the lower header, the VDD tap the upper one, and the VDD
straps pass over the VSS header.

Release run
-----------

The run ended with exit 0 in 81 min 17 s (r14: 63 min 35 s; the top was laid
out again)::

  SIGNOFF PASS rim_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_top_125: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's record was renewed before the run (1285060, ``signoff run --record``
on the same layout; top ``final.def`` md5 6e6c2236... in both). Some of our own
checks' lines::

  ok   tap-reach: VDD: 5 of 5 taps open to the chip on TopMetal2 from beyond the top edge
  ok   tap-reach: VSS: 5 of 5 taps open to the chip on TopMetal2 from beyond the top edge
  ok   drop: rim_top at 1.25 x workload: top 5.77 mV + channel 0.70 mV = 6.47 mV (0.599%), limit 2.0% (21.60 mV)
  ok   em: TopVia2     9.88% of 10 mA/cut (at most 70%): 0.9879 mA/cut at 1.25 x workload, VSS (1057.22, 3125.62)-(1056.95, 3127.64)
  CLOCK ok   u_ch1  2806 pins, insertion 2.816 ns (2.604 to 2.906), spread 0.302 ns, worst 0.300 ns from the mean
  CLOCK ok   top    1223 pins, insertion 2.986 ns (2.899 to 3.092), spread 0.193 ns, worst 0.188 ns from the mean
  release    rim_reg_port      exit 0      0.8 s
  release    rim_channel       exit 0      0.2 s
  the lockstep comparison rejects the copy that holds reg_rdata as expected

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.1 (r14)
     - release 4.2 (r15)
   * - top setup at 8.000 and 8.695 ns; hold
     - +1.216, +1.890 ns; +0.092 ns
     - +1.285, +1.930 ns; +0.092 ns
   * - flat setup at 8.000 and 8.695 ns; hold
     - +0.023, +0.697 ns; +0.060 ns
     - +0.023, +0.697 ns; +0.060 ns
   * - channel setup at 8.000 and 8.695 ns; hold
     - +0.032, +0.220 ns; +0.047 ns
     - the same (layout unchanged)
   * - top power at 125 and 115 MHz
     - 103.04, 101.92 mW
     - 103.16, 102.03 mW
   * - drop at 1.25 times, worst rail
     - 6.64 mV (0.614%)
     - 6.47 mV (0.599%)
   * - worst current density, top
     - 18.7% (Metal1)
     - 16.0% (Metal1); TopVia2 9.9%
   * - clock hierarchy, worst from the mean (slow; fast)
     - 0.256 ns (``u_ch3``); 0.110 ns (``u_ch2``)
     - 0.300 ns (``u_ch1``); 0.121 ns (``u_ch1``)
   * - top synthesized cells; spares' worst reach
     - 5,392; 138.3 um
     - 5,407; 138.2 um
   * - coverage, top (lines, branches); mutants top, channel
     - 99.77%, 98.91%; 28/30 and 19/20, 30/30 and 19/20
     - 99.78%, 98.91%; 28/30 and 19/20, 30/30 and 19/20

.. image:: ../doc/images/rim_top_4_2.png

What is thin or unchecked
-------------------------

* The copies' clock arrivals moved: ``u_ch1``'s registers are now the
  earliest (0.300 ns before the mean at the slow corner, limit 0.5 ns) and
  ``u_ch2``'s no longer the latest. The cause was not traced.
* The reach check was shown to fail on release 4.1's grid at the pdn stage,
  not on its routed top, which was not rebuilt here; its abstract part fails
  on the committed bad case and on an abstract written from that grid.
* The held-request test places its core reset at one ``clk_reg`` phase and
  holds the reset exactly 200 ns, and writes one register. A held read is seen
  only through an extra acknowledge.
* The mutants that survive in release 4.1 (top 6, 24, 106, channel 98) still
  survive, and branch coverage stays below release 3.0's by the five gated
  hold branches, as r14 lists.
* The new taps are 36 um wide against 50 before. Their density and drop were
  read in this run, but the chip's side of the connection is not modelled.
