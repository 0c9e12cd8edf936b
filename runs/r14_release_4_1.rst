r14: release 4.1, the bench unlocked and its gaps closed
========================================================

Release 4.1 is release 4.0's function (``ID`` 0x5233) and release 4.0's
layouts. The bench and the cases left the lock, and the project's own tests
now close the gaps that the locked bench left in the gated RTL: a clear with
chirp flags in flight, the gates that hold their banks held open, a long
chirp followed by short ones that fill the forward-store ring, and sharper
runs for two of release 4.0's surviving mutants. Release 4.0's RTL was
compared with release 3.0's by the equivalence checker unit by unit and by a
lockstep simulation of both tops. The partition clock tap step of the top was
simplified. No test found a fault, so no RTL changed.

The release run was ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a
clean clone of 8fccf07 with an empty build folder and an empty HOME
(section "Release run"). Figures are that run's unless a line names another.

The partition tap step
----------------------

Release 4.0's clock step of the top (flow/rim_top/clock.tcl, procedures in
flow/lib/clock.tcl) is simplified in 93295b6:

* The per-pin passes aim only at the hub registers' mean less the channel's
  insertion delay. The rule that let the other pins follow the earliest one
  is gone, with its tolerance setting.
* The tap driver's lookup (``rim_tap_buffer``, on ``rim_pin_iterm``) and the
  pin's location (``rim_pin_location``) are one helper each. The retap's net
  scan is ``rim_clock_nets`` with a polarity argument, and the gate centring
  and ``rim_drive_loads`` share ``rim_place_at_centre``.
* Parasitics are estimated once before timing is read. The estimates at the
  end of ``rim_share_tap_net``, after the driver's last swap and after each
  pass are gone, since nothing changed between them and the next read.
* ``rim_insertion_delay`` parses a view's table once a session.

Both levels were rebuilt from an empty build at THREADS=8, and every output
equals release 4.0's byte for byte (channel ``final.def`` md5
6ec3a305d67cface7382f6e51730725b, top 1275cda063db866a65f4a1ee5cfa3bd3, and
the SPEF, GDS, views, netlists and flat timing). The follow rule never moved
the aim in this layout in a way that changed a tap: only the target printed by
passes 2 and 3 differs (1.472 ns before, 1.562 ns after), every pass chooses
the same net for every pin, and the shared tap and its driver (``inv_4``) are
the same. The figures therefore hold at both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (r13 run 5) and after the change
   * - clock hierarchy check, worst (slow; fast)
     - 0.256 ns (``u_ch3``); 0.110 ns (``u_ch2``)
   * - copies' registers against the hub mean, routed, slow (``u_ch0``, ``u_ch1``, ``u_ch2``, ``u_ch3``)
     - -0.039, -0.042, +0.119, -0.046 ns (hub 3.066 ns)
   * - the same, fast
     - -0.016, -0.017, +0.090, -0.016 ns (hub 1.232 ns)
   * - setup at 8.000 and 8.695 ns; hold: channel
     - +0.032, +0.220 ns; +0.047 ns
   * - the same: top
     - +1.216, +1.890 ns; +0.092 ns
   * - the same: flat
     - +0.023, +0.697 ns; +0.060 ns
   * - power at 125 and 115 MHz: channel; top
     - 24.06, 23.81 mW; 103.04, 101.92 mW
   * - SRAM clocks, lead and lag (slow; fast)
     - 0.094, 0.066 ns; 0.031, 0.018 ns

The step's time did not change measurably (8.5 s before and 8.0 s after,
median of 11 rounds on one placed database, with a spread of 7 to 9.8 s).
The copy branch of the retap (a pin net with other loads) did not run in this
layout, so the moved estimate there is unexercised, and that branch would
fail on an inverter tap, because ``rim_add_clock_buffer`` connects an ``X``
output.

New tests in the gated RTL
--------------------------

The bench stays at twelve runs, the sign-off's most, so each new test is a
phase or a case of an existing run (tb/README.rst gives each one in full).

* Clear with a flag in flight (``capacity``, after the end checks). Five BIST
  starts meet an abort, last or first flag in each stage of its flight that a
  register access can reach. An access acts in the sequencer's phase 0 and a
  flag is judged in phase 1, so the clear never starts while a flag sits in
  stages 1 and 3. Each start's placement is confirmed at the ports by the
  ``COMMIT`` pending bit, and each pass is checked exactly. It reaches
  ``rim_buffer_ctrl.sv`` lines 109 to 112. Removing those lines still passes
  every run, because every user of the delayed flags is held by the clear for
  the whole pass, so the clear is reached but not shown to matter at the
  ports.
* A long chirp, then short ones (design review W1, the ``capacity`` case): a
  512-sample chirp followed by ten 64-sample chirps, exact against the
  model, with the RTL's ``store_reuse`` assertion on. A probe outside the
  bench saw the forward write come within one word of the smoother's next
  read with seven chirps waiting and the chirp queue at its depth of 8. A
  copy of the assertion that also forbids a one-word gap fails the run.
* Every holding gate open (``make test-open-gates``). Each run prints a digest
  of every output on every ``clk_core`` and ``clk_reg`` edge. All twelve runs
  go once with the kit's gate model and once with a model that holds open the
  24 gate names (76 gates) whose banks keep their own hold, and must pass
  with the same digest. The other 72 gate names load their banks on every
  clock that they pass, so opening them would change the function, and
  ``test_mode``, which opens every gate, also bypasses the reset
  synchronizers and is never high in function (specification, "Clock
  gating"). A gate model that drops the first edge of every opening of the
  register port's access gate passes every run's own checks but changes the
  digest of ``bist`` and ``reset_all``, and fails the target. Coverage of the
  open runs, measured in the simulator, reaches the five hold branches that
  the gated bench cannot.
* The detector's epoch (``frame_gap``): six 64-sample chirps, each followed by
  a one-word chirp that the next first word cuts, stepped across the slot
  phases, so that an abort meets the last word before it in the detector's
  stages at either period.
* The readout list's last slots (``stalls``): the long stall is set in time
  (29.56 us, 3,400 cycles at 8.695 ns) and the short chirps step through 64
  to 68 samples, so as many chirps wait behind it at 8.000 ns as at 8.695 ns.

Release 4.0 against release 3.0
-------------------------------

In the release run (r14), ``make compare-release-3-0`` proves every unit that changed with its ports
kept against its release 3.0 source (13eb392) from reset. Synthesis maps the
release 4.0 unit, and the equivalence checker proves that netlist against
both releases' RTL under one job, mode ``reset`` with two reset ticks and
``test_mode`` held low (in scan test every gate is open, and a bank that
release 3.0 loaded on a condition loads on every edge). ``rim_bist_collar``
and ``rim_bist_ctrl`` gained a ``test_mode`` port, so they are proved inside
the channel and the top. ``rim_channel`` is proved with its units boxed and
``rim_top`` with its four channels boxed. The kit's clock gates are read as
cells, the checker's default.

.. list-table::
   :header-rows: 1

   * - unit
     - release leg
     - time
     - what the pass lets off
   * - ``line_buffer_ram``, ``state_store_ram``
     - exit 0
     - 0.1, 0.1 s
     - ``test_mode`` 0, two reset ticks, word cells, SRAM boxed at its pins
   * - ``rim_channel_regs``, ``rim_global_regs``, ``rim_packer``, ``rim_sequencer``
     - exit 0
     - 0.2 to 0.6 s
     - as above
   * - ``rim_detector``, ``rim_readout``, ``rim_buffer_ctrl``
     - exit 0
     - 21.8, 0.5, 10.6 s
     - as above, and a reset that ends on a clock edge taken as settled (``race: hold``)
   * - ``rim_capture``, ``rim_reg_port``
     - exit 0
     - 1.5, 0.8 s
     - several clocks, so the reset applies at once and the pulse rule is off; ``rim_capture`` with ``race: hold``
   * - ``rim_channel`` (12 units boxed), ``rim_top`` (4 channels boxed)
     - exit 0
     - 0.2, 22.6 s
     - ``scan_en`` 0 as well; the top without ``race: hold``
   * - ``rim_correlator``
     - exit 1, listed
     - 0.8 s
     - a difference at its own ports (below)
   * - release 4.0 packer whose write gate misses the flush
     - exit 1, as it must
     - 
     - 

Two differences were found, both at a unit's own ports and neither at a port
of the block:

* ``rim_correlator``: release 3.0 ignores a template load that comes with
  neither a sample nor a cosine phase, and release 4.0 takes it. The detector
  drives the load as a sample with its first flag, and the detector's proof
  passes, so the difference cannot reach the detector's ports.
* ``rim_readout``, ``rim_buffer_ctrl`` and ``rim_capture`` without ``race:
  hold``: where the unit's reset ends exactly on a clock edge, release 4.0's
  gated bank loads on that edge (the enable holds ``!rst_n``) and release
  3.0's holds. The reset synchronizers release every reset after an edge,
  and recovery and removal are timed, so that edge does not occur in the
  block. The top passes without the setting, which covers ``rim_capture`` in
  place. ``rim_readout``, ``rim_buffer_ctrl`` and the detector are not proved
  in place without it, because a flat channel gave no answer in 1800 s and
  the detector alone none in 900 s.

In the same run, ``make compare-lockstep`` builds a wrapper named ``rim_top`` that holds both
releases' tops, with their modules renamed, and hands release 4.0's outputs
to the bench. It compares all six outputs on both edges of the three clocks
once the three resets have been low together for 200 ns.

.. list-table::
   :header-rows: 1

   * - runs
     - result
   * - the twelve runs, fixed start
     - 12 of 12 pass the bench and the comparison, 869,018 ``clk_core`` edges compared
   * - random start states (seeds 11 to 13)
     - 36 of 36 pass, every run with unlike start states at the ports
   * - extra random resets (seeds 21 to 23, four pulses of 210 to 1000 ns on each reset)
     - 36 of 36 pass the comparison, 311 pulses applied, 903,777 edges compared after the first (35 of the bench's own verdicts fail, as they must)
   * - a release 3.0 copy that holds ``reg_rdata``
     - fails at 1080 ns on ``reg_rdata`` (0 against 0x5233), as it must

No lockstep run found a difference at a port. The bench stops at its own
first failure, so most runs with extra resets end early, and the comparison
samples at edges, so a glitch between edges is not seen. Nothing was compared
with ``test_mode`` high.

Coverage and mutants
--------------------

Both come from the release run's sign-offs, which run the bench's twelve
runs at each configuration's period (release 4.0: r13 run 5).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0
     - release 4.1
   * - top, lines and branches
     - 99.47%, 98.72%
     - 99.77% (1,329 of 1,332), 98.91% (542 of 548)
   * - channel, lines and branches
     - 99.51%, 99.07%
     - 100% (821 of 821), 99.38% (320 of 322)
   * - top mutants, drawn and control, both grades
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - channel mutants at 8.000 ns
     - 30 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - channel mutants at 8.695 ns
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - survivors
     - top 6, 24, 91, 106; channel 90, 98, 111 (8.000 ns)
     - top 6, 24, 106; channel 98
   * - bench time in the sign-off (``rtl_simulation_s``, 8.000 ns)
     - 17.2 s
     - 19.5 s (top), 19.1 s (channel)

Release 3.0's bench reached every line and branch of its RTL but one
(``rim_sequencer.sv:151`` at the top). In lines, release 4.1 is at release
3.0's level at both levels. In branches it is not: 98.91% at the top and
99.38% in the channel against release 3.0's all-but-one and all. The
difference is exactly five hold branches that the gated RTL of release 4.0
added (``rim_buffer_ctrl.sv`` 516 and 846, ``rim_global_regs.sv:102``,
``rim_reg_port.sv:180``, ``rim_sequencer.sv:195``). Behind the kit's gate they
are reached only with ``test_mode`` high, which function never sets, and the
runs with the holding gates open reach all five (``make test-open-gates``,
measured with the simulator's own line coverage, not the sign-off's). That
target is outside the sign-off's coverage check, so the release's branch
figures stay below release 3.0's. A coverage exclusion of the five, with that
reason, would be the sign-off's way to state it, and is not in this release.
The sixth branch left is ``rim_sequencer.sv:151``, a chirp start that finds
the line-buffer ring full, as in release 3.0.

Mutants 91 and 90 (the detector's epoch stuck at 0) now fail ``frame_gap``
and 111 (a readout slot's gate inverted) fails ``stalls`` at both periods.
For the four that stay, ``make prove-mutants`` asked the equivalence checker
to prove each mutated RTL equal to the unmutated at the ports from reset. None
gave an answer within its budget (top 6: 1,636 s, top 24: 693 s, top 106:
1,302 s, channel 98: 1,566 s), so they stay misses (tb/README.rst gives
what was tried for each). The same setup finds the caught epoch mutant
different in 19 s, so the proofs can fail.

Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a
clean clone of 8fccf07, with an empty build folder and an empty HOME. It
ended with exit 0 in 63 min 35 s (release 4.0: 49 min 11 s; the difference is
the new comparison with release 3.0 and the open-gate runs)::

  SIGNOFF PASS rim_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rim_top_125: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels' ``final.def`` equal release 4.0's (md5 6ec3a305... and
1275cda0...), and so do both layout pictures, so release 4.0's pictures in
doc/images/ and r13 stand for release 4.1. Every layout figure reads as in
r13 run 5: setup +0.032 and +0.220 ns in the channel, +1.216 and +1.890 ns at
the top, +0.023 and +0.697 ns flat, hold +0.047, +0.092 and +0.060 ns, power
24.06 and 23.81 mW a channel and 103.04 and 101.92 mW in all, drop 6.64 mV
(0.614%), current density 18.73% at worst (top Metal1), strict antenna check
169.99 of 200 at both levels, spares within 137.9 and 138.3 um. The record
check passed on all four without a new record. Some of our own checks'
lines::

  CLOCK ok   u_ch2  2806 pins, insertion 3.185 ns (2.973 to 3.275), spread 0.302 ns, worst 0.211 ns from the mean
  CLOCK ok   u_ch3  2806 pins, insertion 3.020 ns (2.808 to 3.109), spread 0.302 ns, worst 0.256 ns from the mean
  MACRO func slow PASS: 16 SRAM clock pins, worst lead 0.094 ns against 0.000 ns, worst lag 0.066 ns against 0.000 ns
  the release leg rejects the bad packer as expected
  reset_all      seed 23     resets 4  bench fail  LOCKSTEP PASS from 204.000 ns: 18829 clk_core, 7532 clk_adc and 3766 clk_reg edges compared, 12 extra resets
  the lockstep comparison rejects the copy that holds reg_rdata as expected
  reset_all: the same port trace with 76 clock gates held open
  ok   drop: rim_top at 1.25 x workload: top 5.94 mV + channel 0.70 mV = 6.64 mV (0.614%), limit 2.0% (21.60 mV)

What is thin or unchecked
-------------------------

* Branch coverage is below release 3.0's (section "Coverage and mutants"):
  the five hold branches that the gated RTL added are reached only with the
  holding gates open, outside the sign-off's coverage check.
* Four mutants survive (top 6, 24, 106, channel 98), with no test that catches
  them and no answer from the equivalence checker.
* The clear with a flag in flight reaches ``rim_buffer_ctrl.sv`` 109 to 112,
  but removing those lines passes every run, and stages 1 and 3 of the flags'
  flight cannot be met from the ports.
* The open-gate check holds only on the bench's traffic, and it covers the
  24 gate names whose banks keep their own hold, a list read from the RTL. A
  gate left off that list is not tested.
* The forward-store ring's bound in the ``capacity`` case was seen by a probe
  outside the bench, which cannot see the ring.
* The comparison with release 3.0 was made with ``test_mode`` low; the
  detector, ``rim_readout`` and ``rim_buffer_ctrl`` are proved with a reset
  that ends on a clock edge taken as settled, and in place only through the
  lockstep runs.
* ``u_ch2``'s registers come 0.16 ns after the other copies' and setup at
  125 MHz is thin, as in release 4.0.
* The commits after 8fccf07 (RIM-L's model, specification and RTL with the
  depth as a parameter) keep the 512-sample block's synthesized netlists byte
  for byte, checked by CI at 2a5e840, but were not through a release run;
  ``make signoff`` there was not run.
