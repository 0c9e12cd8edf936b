Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, in ``func``
(``bist`` gives the same figures until the clock tree exists). Before the
clock tree the clocks are ideal, so hold figures there are not meaningful
for the SRAM inputs. Area is the placed standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - r01 (3 slopes)
     - 1d2a3db
     - rim_channel
     - placed
     - +0.194
     - 0
     - -0.674
     - not routed
     - not run
     - 353,926
   * - r01 (4 slopes)
     - 1d2a3db
     - rim_channel
     - placed
     - +0.172
     - 0
     - -0.615
     - not routed
     - not run
     - not recorded
   * - r01 (5 slopes)
     - 1d2a3db
     - rim_channel
     - placed
     - +0.144
     - 0
     - -0.566
     - not routed
     - not run
     - not recorded
   * - r02
     - d08f09c
     - rim_channel
     - placed
     - +0.194
     - 0
     - -0.674
     - not routed
     - not run
     - 353,926
   * - r02
     - d08f09c
     - rim_top
     - placed
     - +1.505
     - 0
     - +0.216
     - not routed
     - not run
     - 201,745
   * - r04
     - 3d5e704
     - rim_top
     - routed
     - +1.582 (flat +0.264)
     - 0
     - +0.108 fast (flat +0.070)
     - 8 tracks, hub only
     - 0 router
     - 228,259 before fill
   * - r05 run 1
     - df2aab2
     - rim_channel
     - sign-off
     - +0.025
     - 0
     - +0.035
     - 12 tracks
     - not finished
     - 370,515
   * - r05 run 2
     - df2aab2
     - rim_channel
     - sign-off
     - +0.191
     - 0
     - +0.042
     - 12 tracks, free beside
     - 0
     - 370,350
   * - r05 run 3, SIGNOFF PASS
     - e062078
     - rim_channel
     - sign-off
     - +0.191
     - 0
     - +0.042
     - 12 tracks, free beside
     - 0
     - 370,350
   * - r06 run 1
     - e062078
     - rim_top
     - sign-off
     - +1.393 (flat +0.264)
     - 0
     - +0.099
     - 8 tracks, hub only
     - 1 (Slt.c.TM1)
     - 229,050
   * - r06 run 2, SIGNOFF PASS
     - fe0abdd
     - rim_top
     - sign-off
     - +1.393 (flat +0.264)
     - 0
     - +0.099
     - 8 tracks, hub only
     - 0
     - 229,050
   * - r07, both SIGNOFF PASS
     - 303d6a7
     - both
     - make signoff from a clean checkout
     - as r05, r06
     - 0
     - as r05, r06
     - as r05, r06
     - 0
     - as r05, r06

   * - r08 run 1, both SIGNOFF PASS
     - 6a55f9d
     - rim_channel
     - sign-off, steady-state power, RC corners
     - +0.159
     - 0
     - +0.068
     - 19 tracks after repair
     - 0
     - 371,569
   * - r08 run 1, both SIGNOFF PASS
     - 6a55f9d
     - rim_top
     - sign-off, steady-state power, RC corners
     - +1.610 (flat +0.047)
     - 0
     - +0.112 (flat +0.065)
     - none reported
     - 0
     - 230,774
   * - r08 run 2, release 1.0
     - 7eb2a5a
     - both
     - make signoff --release from a clean checkout
     - as run 1
     - 0
     - as run 1
     - as run 1
     - 0
     - as run 1
   * - r09 run 1, SIGNOFF PASS
     - 2fa6316
     - rim_top_eco
     - functional ECO of the routed r08 top, sign-off with ``--record``
     - +1.604 (flat +0.047)
     - 0
     - +0.110 (flat +0.065)
     - incremental, none reported
     - 0
     - 232,234
   * - r09 run 2, release 1.1
     - 60910f4
     - all three
     - make signoff --release from a clean checkout
     - +1.606 (flat +0.047)
     - 0
     - +0.112 (flat +0.065)
     - as run 1
     - 0
     - 232,218

   * - r10 run 3 (release 2.0)
     - 156210a
     - rim_channel
     - make signoff --release from a clean checkout, spares and antenna step
     - +0.142
     - 0
     - +0.056
     - 30 tracks after repair
     - 0
     - 378,382 (10,204 of spares)
   * - r10 run 3 (release 2.0)
     - 156210a
     - rim_top
     - as above
     - +1.764 (flat +0.047)
     - 0
     - +0.093 (flat +0.049)
     - none reported
     - 0
     - 235,916 (15,444 of spares)

   * - r11 run 3 (release 2.1)
     - c492da9
     - rim_top_eco
     - make signoff --release from a clean checkout, metal-only ECO of the 2.0 top on 61 spares
     - +1.019 (flat +0.047)
     - 0
     - +0.093 (flat +0.049)
     - none reported
     - 0
     - 235,916 (no cell added, 137 nets rerouted)

   * - r12 run 2 (release 3.0)
     - 56a9b6e
     - rim_channel
     - make signoff --record, 125 MHz grade, sign-off at 8.000 ns (8.695 ns)
     - +0.242 (+0.430)
     - 0
     - +0.024
     - none reported
     - 0
     - 375,555 (cell area, sign-off)

   * - r12 run 2 (release 3.0)
     - 56a9b6e
     - rim_top
     - make signoff --record, 125 MHz grade, sign-off at 8.000 ns (8.695 ns)
     - +1.245 (+1.762), flat +0.245 (+0.919)
     - 0
     - +0.099 (flat +0.003)
     - none reported
     - 0
     - 233,941 (cell area, sign-off)

   * - r13 run 1 (release 4.0)
     - c42cc6b
     - both levels
     - make signoff --record; all four sign-offs pass, the clock hierarchy check fails (u_ch2 0.720 ns of 0.5)
     - channel +0.141 (+0.329); top +1.394 (+2.037), flat +0.187 (+0.861)
     - 0
     - channel +0.044; top +0.092 (flat +0.086)
     - none reported
     - 0
     - 384,493 channel, 234,206 top (cell area, sign-off)

   * - r13 run 2 (release 4.0)
     - d62b76c
     - both levels
     - make signoff --record, 125 MHz grade, sign-off at 8.000 ns (8.695 ns); every check passes
     - channel +0.032 (+0.220); top +1.028 (+1.702), flat +0.023 (+0.697)
     - 0
     - channel +0.047; top +0.094 (flat +0.060)
     - none reported
     - 0
     - 380,509 channel, 233,945 top (cell area, sign-off)

   * - r13 run 3, release run of 696bc73
     - 696bc73
     - both levels
     - make signoff --release from a clean checkout, empty HOME; all four sign-offs and every own check pass, 48 min 51 s; figures equal run 2's
     - channel +0.032 (+0.220); top +1.028 (+1.702), flat +0.023 (+0.697)
     - 0
     - channel +0.047; top +0.094 (flat +0.060)
     - none reported
     - 0
     - 380,509 channel, 233,945 top (cell area, sign-off)

   * - r13 run 4
     - 1c9878f
     - top
     - the four partition pins on one tap net; signoff run --record of rim_top_125 and rim_top (a63655e); both pass, clock hierarchy check 0.256 ns
     - top +1.216 (+1.890), flat +0.023 (+0.697)
     - 0
     - top +0.092 (flat +0.060)
     - none reported
     - 0
     - 233,755 top (cell area, sign-off)

   * - r13 run 5, release 4.0
     - a63655e
     - both levels
     - make signoff --release from a clean checkout, empty HOME; all four sign-offs and every own check pass, 49 min 11 s
     - channel +0.032 (+0.220); top +1.216 (+1.890), flat +0.023 (+0.697)
     - 0
     - channel +0.047; top +0.092 (flat +0.060)
     - none reported
     - 0
     - 380,509 channel, 233,755 top (cell area, sign-off)

   * - r14, release 4.1
     - 8fccf07
     - both levels
     - make signoff --release from a clean checkout, empty HOME; all four sign-offs and every own check pass, with the comparison against release 3.0 and the open-gate runs, 63 min 35 s; layouts byte-identical to release 4.0
     - channel +0.032 (+0.220); top +1.216 (+1.890), flat +0.023 (+0.697)
     - 0
     - channel +0.047; top +0.092 (flat +0.060)
     - none reported
     - 0
     - 380,509 channel, 233,755 top (cell area, sign-off)

   * - r15, release 4.2
     - 8aab87f
     - both levels
     - make signoff --release from a clean checkout, empty HOME; all four sign-offs and every own check pass, 81 min 17 s; register port mend, top headers on TopMetal1 with taps open from the edge, channel byte-identical to release 4.1
     - channel +0.032 (+0.220); top +1.285 (+1.930), flat +0.023 (+0.697)
     - 0
     - channel +0.047; top +0.092 (flat +0.060)
     - none reported
     - 0
     - 380,509 channel, 234,716 top (cell area, sign-off)

   * - r17, release 4.3
     - 83abe49
     - both levels
     - make signoff --release from a clean checkout, empty HOME; all four sign-offs, drc with the kit's extra rules on both levels and every own check pass, 124 min 28 s; the top's taps 30 um wide, the rest of both layouts as in release 4.2
     - channel +0.032 (+0.220); top +1.285 (+1.930), flat +0.023 (+0.697)
     - 0
     - channel +0.047; top +0.092 (flat +0.060)
     - none reported
     - 0, the kit's extra rules included
     - 380,509 channel, 234,716 top (cell area, sign-off)

runs/signoff.csv is written by the sign-off command's ``--record`` option and
holds the figures that its ``record`` check compares.

Records: ``r01_num_slopes.rst``, ``r02_placement.rst``, ``r03_ir_estimate.rst``,
``r04_top_routed.rst``, ``r05_signoff.rst``, ``r06_top_signoff.rst``,
``r07_make_signoff.rst``, ``r08_closure.rst``, ``r09_release_1_1.rst``,
``r10_release_2_0.rst``, ``r11_release_2_1.rst``, ``r12_release_3_0.rst``,
``r13_release_4_0.rst``, ``r14_release_4_1.rst``, ``r15_release_4_2.rst``,
``r17_release_4_3.rst``. Run r16 is kept for RIM-L's first full pass.
