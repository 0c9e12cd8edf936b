Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan, working concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the specification, and the test or run that
shows it closed. A row stays open until that test or run exists and passes.
Bench runs are named by their ``+test=`` argument (tb/README.rst); the rows
marked closed passed at commit d08f09c, in the sign-off command's bench check,
and the layout rows in the runs they name.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With write pointer 13 and read pointer 11, ``rst_adc_n`` alone clears the write pointer, so about 20 stale words enter every channel; ``reg_ack`` can rise 32 ns into a core reset.
     - high
     - Each reset also reaches the other side of every crossing, synchronized on both edges; the sequencer discards words until the next ``adc_first``; ``reg_ack`` stays low through a core reset.
     - ``reset_core``, ``reset_adc_reg``, ``reset_all``
     - closed
   * - R2
     - Readout of chirp c leads the fill of chirp c+3 into the same buffer by N + 1 - (D + f + s); a 46-sample chirp loses every sample.
     - high
     - The line buffers are one 1,536-word ring and each chirp starts where the last ended; the lead is 1,537 - 2N - (D + f + s).
     - ``short_chirps``
     - closed
   * - R3
     - A 30 um notch strip has 142 horizontal tracks for about 142 wires westward of x = 2.44 mm.
     - high
     - The strip is drawn about 70 um tall, as the outline leaves, for about 45% track use.
     - global route of the top with the strip's overflow reported (r04: notch strip 44.5% of its tracks, no overflow; gap A 94.2%)
     - closed
   * - R4
     - Four lane FIFOs with their own pointers can resolve one pop differently after a long stall, leaving one channel a sample late for every later chirp.
     - medium
     - The lanes share one FIFO word, one pointer pair and one synchronizer set.
     - ``overflow``
     - closed
   * - R5
     - The ``clk_adc`` domain holds about 1,170 flip-flops, more than one 900-flop chain.
     - medium
     - Two ``clk_adc`` chains, 21 at the top in all.
     - scan target check and shift simulation of every chain (``make scan-check-final``: two ``clk_adc`` chains of 585 flops, all 21 chains pass)
     - closed
   * - R6
     - An energy decision on the last sample of chirp k-1 needs about six cycles and arrives four cycles after chirp k starts.
     - medium
     - The corner follows a running energy continuously, and each chirp start latches the current choice, which leaves out the last two samples.
     - ``corner``
     - closed
   * - R7
     - A smoother started D periods after the fill reads address 511 before the forward filter writes it.
     - medium
     - The smoother starts on the forward pass's last store write, and an assertion holds each of its reads ahead of the forward write that reuses the word.
     - the assertion, in every run
     - closed
   * - R8
     - With the stream running, macros are accessed in the cycles around a ``BIST_EN`` change, which the datasheets forbid.
     - medium
     - The wrappers hold functional ``MEN`` low while BIST owns a macro and one cycle on either side; the engine idles two cycles around each change; BIST during traffic is specified.
     - ``bist``, with the wrapper assertion
     - closed
   * - R9
     - Both levels at 60% of the period add up to 120%, so each can pass alone while a flat path misses by up to 2.3 ns.
     - medium
     - The top's side gets 60%, the channel's 30%, and 10% is kept; the channel's port delays are 70% of the period.
     - flat timing across the hierarchy at both corners (r04: setup +0.264 ns slow, hold +0.070 ns fast)
     - closed
   * - R10
     - With ``rdo_ready`` registered on both sides and only a skid register, a six-cycle stall reads 8, 9, 12 in every lane.
     - high
     - ``rdo_ready`` is a registered stop signal, each lane FIFO holds eight words, and the readout stops within four samples.
     - ``stalls``
     - closed
   * - R11
     - After a frame and an input gap, the forward filter waits for D samples that never come, so the last chirp is never read out.
     - high
     - D counts samples within a chirp, the detector closes a span at the chirp's end, and the forward filter drains without input.
     - ``frame_gap``
     - closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Chirps of 512, 128 and 128 back to back: the third overwrites forward states of the first that the smoother has not read yet.
     - high
     - The forward stores form one 1,024-word ring, finished chirps wait in an eight-entry queue, and the smoother takes them in order.
     - ``short_chirps``, with the R7 assertion
     - closed
   * - S2
     - ``rst_adc_n`` alone falls just before a core edge and clears the read pointer asynchronously while the sequencer samples the empty flag.
     - high
     - A foreign reset is synchronized on both edges before it clears or blocks anything, and the pointer and handshake synchronizers are one stage longer.
     - ``reset_all`` (each reset swept over a transfer)
     - closed
   * - S3
     - A chirp cut short by a reset, a lost word or an early ``adc_first`` has no defined end, and the units can disagree on it.
     - high
     - A chirp cut short is discarded whole: the sequencer sends ``seq_abort`` and every channel returns its fill, forward, detector and filter to that chirp's start.
     - ``frame_gap``, ``reset_adc_reg``, ``overflow``
     - closed
   * - S4
     - BIST started during traffic sends March backgrounds out as valid samples.
     - high
     - BIST start discards every chirp in the channels and packer, keeping only the word on offer, and words are discarded until the next ``adc_first`` after BIST.
     - ``bist``
     - closed
   * - S5
     - Gain writes during continuous chirps mix old and new coefficients within a chirp, or smooth old states with a new gain.
     - medium
     - Writes go to shadow registers, a commit applies the whole set at the next chirp start, and each chirp keeps its smoother gain until its smoothing ends.
     - ``regs``
     - closed

Closure
-------

After both levels were first signed off (r07), the closure items below were
worked through against the signed-off layout. Each is closed by the run or
check that it names; the figures are those of the closure run r08.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 22 8

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - C1
     - The locked limits hold the outlines as goals (``die_area_um2`` at most 2,045,000 um2 for the channel and 15,140,000 um2 for the top), which no run had judged.
     - None needed: the drawn outlines are 2,034,820 and 15,061,700 um2.
     - sign-off ``goals`` at both levels, r08
     - closed
   * - C2
     - Power averaged the whole ``workload`` run (11.91 mW a channel), reset, configuration, fill-up and drain included, and the timer counted fewer SRAM accesses than the peak has.
     - The bench prints the steady window (four whole chirp periods), which both levels' power checks take; each SRAM is raised to its access count at the peak (doc/grid.rst).
     - sign-off ``power`` and ``ir``, check_current_density, r08: 24.69 mW a channel, 106.26 mW in all, 6.58 mV at 1.25 times
     - closed
   * - C3
     - The Liberty views, SPEF and flat timing came from nominal RC, while the sign-off times slow with maximum and fast with minimum RC.
     - Each corner's SPEF scales the nominal extraction's capacitance by 1.12 or 0.88, as the sign-off does, and each view, the top's ECO and flat timing read their corner's.
     - flat timing before +0.264 ns setup and +0.070 ns hold, after +0.047 and +0.065 ns (channel paths, r08)
     - closed
   * - C4
     - CI ran no coverage, although the RTL is frozen.
     - ``make ci`` runs ``coverage`` at both levels.
     - CI of the closure commit, r08
     - closed
   * - C5
     - Five mutants survived; the sequencer's ``CHIRP_CUT`` on a BIST flush needed a stimulus that no run gave.
     - The ``bist`` run starts a pass with a ``CTRL`` write that also lowers ``RUN``, and ``reset_all`` reads across the second ``clk_reg`` cycle of a core reset; both mutants are caught. The others have no effect at the ports (tb/README.rst).
     - sign-off ``mutants``: top 28 of 30 and 19 of 20, channel 27 of 30 and 19 of 20, r08
     - closed, survivors listed
   * - C6
     - A top wire that joins a channel input on Metal3 or above meets a stub below the pin that joins only the gate, and the kit's deck credits the top's diode there.
     - Every channel input has a diode of its own beside its first gate; a stricter copy of the kit's deck runs on the merged top GDS.
     - ``make antenna-strict-top``: no marker before (r07, worst 200.0) or after (worst 199.4), r08
     - closed
   * - C7
     - The specification planned 18,000 cells a channel and 10,000 for the top's logic.
     - The specification gives the cells the design needs, split by what placement and the tree add.
     - scripts/cell_count.py on r08: 22,668 and 9,167 routed
     - closed

Release 1.1
-----------

The items below were found while release 1.1 was specified, built and run
(run r09), by working cases through the new register and the ECO flow. None
came from a separate review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 22 8

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - E1
     - A discard in the cycle of a clearing write must leave ``DISCARD_COUNT`` at 1, but a write takes effect only in the sequencer's phase 0 and a discard only in its phase 1, so no port stimulus reaches the case.
     - The RTL counts the discard after the clear; the specification states the phase rule; a unit bench drives ``rim_global_regs`` alone.
     - ``make test-units``, which also fails a copy in which the clear wins
     - closed
   * - E2
     - A chirp whose first word meets a full ring is discarded before it starts, with ``OVERRUN``, and the interface spoke only of the chirp in progress.
     - The interface note says that such a chirp counts once.
     - ``stalls`` (one count for each missing chirp)
     - closed
   * - E3
     - The count behind a clock gate keeps a random value in a simulation that starts with its reset already low, as the channel's register banks would.
     - The gate also opens in the first cycle after reset, which loads 0. A discard in that cycle would be lost, but none can come, since the sequencer leaves the same reset with no chirp in progress.
     - every bench run reads the count at its end; ``make test-units``
     - closed
   * - E4
     - The release 1.0 bench and case files write 0xFFFF to 0x08 as a reserved address, which clears the count in 1.1.
     - The 1.1 bench models that write as a clear and reads the count around it.
     - ``regs``, end-of-run writes of every run
     - closed
   * - E5
     - No run made a macro fail, so the BIST's compare, the fail flags and their clearing were never exercised (a release 1.0 gap).
     - The ``bist`` run ends with a stuck bit in one line buffer, one in one forward store and a clean pass.
     - ``bist``; the collar's flag-clear mutant is caught
     - closed
   * - E6
     - A new pin offered several equal nets could take one whose only other load the ECO removed, which left two 1.0 buffers driving nothing (trial run).
     - The plan offers only equal nets that keep a 1.0 load; the two buffers are removed and listed in ``[frozen]``.
     - sign-off ``frozen`` and ``placement``, r09
     - closed
   * - E7
     - Extraction inside the session that had routed the new nets dropped the router's patches, and 26 nets had partial parasitics (trial run).
     - The edit step writes its database before anything is extracted, and the repair step starts from it.
     - sign-off ``parasitics``, r09
     - closed
   * - E8
     - The new clock gate and its buffer on the nearest leaf of the tree put the count's flops 0.526 ns after the mean clock arrival, over the 0.5 ns of our clock check (first whole release run).
     - On extracted wires the repair step moves the gate to the nearby tree net whose arrival brings its registers nearest the mean of the 1.0 registers.
     - check_clock_hierarchy on the ECO (top spread 0.142 ns), r09
     - closed

Release 2.0
-----------

The spare cells and antenna headroom of release 2.0 were reviewed by a reader
who had only the requirements and the plan. Each finding below is closed by
the run or check that it names; the figures are those of run r10.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 22 8

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - S1 (high)
     - Release 1.1 needed one antenna diode, placed by global routing, and a metal-only change can add no cell. A spare buffer input reaches the ratio limit with about 180 um of Metal2 to Metal4, less than the 212 um of wire that a 150 um cluster reach allows.
     - Every cluster holds an antenna diode, and the metal-only flow mends a net with a spare diode or by routing on higher layers.
     - spare report (diodes by cluster and near the register port); release 2.1's strict antenna check of the merged ECO GDS, r11
     - closed by release 2.1, r11
   * - S2 (high)
     - Nine spare flops put into use under their spare names would be skipped by an exemption by name, and would sit on no chain while every check passed.
     - A flop is exempt from the chains only while its output drives no net and its clock pin is on a tie net. A used spare must join a chain of its own domain.
     - ``make test-check-scan-spares``, which fails a copy with one spare flop driving a net; ``check-scan-chains`` at both levels, r10
     - closed
   * - S3 (medium)
     - A cluster's 39 tied inputs on one tie cell per polarity would put 13 or more loads on a tie net, over the library's fanout limit of 8, in every cluster.
     - At most eight inputs per tie cell, five tie-low cells a cluster.
     - sign-off ``electrical`` at both levels; spare report (worst tie fanout), r10
     - closed
   * - S4 (medium)
     - Release 1.1 synthesized to 151 cells but added 158 in layout, with a clock buffer for slew, five repair buffers and a diode that a metal-only change cannot add.
     - The mix is sized from r09's added cells by kind, and twelve clusters lie within reach of the register port (144 gates, 12 flops, 12 clock gates, 12 clock buffers, 12 buffers, 12 diodes against 140, 9, 1, 1, 5 and 1).
     - spare report of the top, r10; the release 2.1 ECO, r11
     - closed by use in release 2.1, r11
   * - S5 (medium)
     - The worst strict ratio of release 1.0 (199.4 on Metal4) is on a channel net, which the router's own check passes with its 10% margin.
     - Gates that the strict check reads above 90% of the rule get a diode by a scripted step driven from that check's list, at both levels.
     - strict antenna check of both levels at 90%, r10
     - closed

Release 2.1
-----------

The plan of release 2.1, the metal-only ECO of the release 2.0 top, was
reviewed by working cases through the new register and the spare-cell flow.
The figures are those of run r11.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 22 8

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - T1 (high)
     - ``OUT_CHIRPS`` reads 5 and ``rst_reg_n`` is pulsed alone in mid-traffic, so the count must stay 5. New flops that take the reset of a neighbouring flop may take the register handshake's, which both domains' resets clear, and read 0, or a front-end reset that is released on ``clk_reg``.
     - Every used flop takes the reset net that the reference netlist gives the new register (the core reset after its synchronizer and test-mode control), found by function, not by place.
     - the patched bench's reset cases (each reset alone in mid-traffic) on the RTL, and on the ECO netlist in the ECO sign-off's gate-level bench runs; crossings and recovery and removal in the ECO sign-off (``rim_top_eco``), r11
     - closed
   * - T2 (high)
     - The change sets ``ID`` bit 4 and adds a term to read-data bits 7:0, but a resynthesis refolds constants and renames cells. Against the routed netlist, a difference of two syntheses lists every tree, repair, hold and scan cell and every spare.
     - The change is written by function (eco/release_2_1_cones.sv) and mapped onto the spare types alone, at connection points found in the routed netlist by simulated function (scripts/eco_plan.py). Used spares keep their names.
     - ECO sign-off ``equiv`` and ``rtl`` against the synthesized patched copy, r11
     - closed
   * - T3 (medium)
     - A bound on the rerouted nets leaves out nets that the edit touches (tie nets that lose pins, the split read-data nets, the split scan link, and the tapped clock, reset and enable nets), and the router also moves neighbouring wires.
     - The edit writes the touched-net list before the route, every other net's wires are held fixed while only the listed nets are routed, and the bound is the list's length.
     - the ECO sign-off's ``frozen`` figures against the goal; r11 lists the touched nets by kind
     - closed
   * - T4 (high)
     - A tap on a net below the global registers' own clock gate clocks the count only while that bank is enabled, so a last word taken outside their write cycles is never counted. The tap also loads a tree net whose driver cannot be resized, which costs hold on its other sinks.
     - The tap is an ungated ``clk_core`` tree net above the clock gates, through a spare clock buffer and the spare clock gate. The new flops' arrival is held within the register block's spread, and hold at the fast corner is read on every sink of the tapped net in all three modes.
     - the patched bench's count of last words taken with no register access in progress; ECO sign-off slack and clocks; the own tapped-clock check (scripts/check_tapped_clock.tcl), r11
     - closed
   * - T5 (medium)
     - Release 2.0 met its 90% headroom partly through a diode step that adds cells, which release 2.1 cannot do, and the ECO's nets run up to about 200 um between clusters into minimum-size spare inputs.
     - The route mends antennas by bridges to a higher layer alone, and the strict check runs on the merged ECO GDS and fails the build on any gate over 90%. The flow has no step that joins a spare diode to a net, so a gate over the bar stops the release; none came near (worst 169.3 of 200).
     - strict antenna check of the merged ECO GDS at 90%, r11
     - closed

Release 2.1 closes S1 and S4 of the release 2.0 table. Its change fitted in
61 spare cells of 12 clusters (8 flops, 1 clock gate, 3 clock buffers, 10
OAI21, 9 inverters, 8 NOR2, 7 NAND2, 6 MUX2, 4 NAND3, 3 AOI21 and 2 AOI22)
with no cell added, and the strict antenna check of the merged ECO GDS read
every gate at or below 90% of its rule (run r11). No spare diode was used,
and the flow has none to use: a gate over the bar fails the build.

Release 3.0
-----------

The plan of release 3.0, the 125 MHz grade of release 2.1 on new base layers,
was reviewed by working cases through it at limits, errors and mode changes,
with every figure of the release 2.0 sign-off moved from 8.695 to 8.000 ns.
The figures are those of run r12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 22 8

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - U1 (high)
     - The channel core was sized from its netlist at 53% (351 rows). One more row moves the notch by 4.80 um left and 3.78 um up, every ADC pin with it and ``u_ch3`` by 7.56 um, and the top's check held only the notch's share of the rectangle. The loop and detector fixes alone were estimated at about 88 flops (5,600 um2).
     - The channel core is fixed at release 2.1's 1520.16 by 1326.78 um, and both levels' pins and die corners come from release 2.1's routed layouts (flow/rim_channel/pins.tcl, flow/rim_top/pins.tcl). Speed fixes are costed against the 53% band at the start of placement.
     - scripts/release_outline.py on the placed channel in CI and on both final layouts in ``make signoff``, with a copy whose notch moved by a row and a site that must fail it (``test-check-release-outline``); the floorplan check's utilization band, r12
     - closed
   * - U2 (high)
     - Besides the correlator and the line buffer read, the detector hit, the forward loop from ``ALPHA`` and from ``mark_head``, the highpass from ``corner`` and the forward store read fail at 8.000 ns, and the forward loop adds alpha and beta and masks the gain ahead of the multiplier inside its first cycle.
     - Each class is fixed within its cycle: alpha plus beta registered at set load, the mark applied after the multipliers, the highpass coefficients registered with the corner, a carry-save sign test for the hit, the correlator's template selects registered a cycle early, and the read registers of every SRAM at its pins with its clock ahead of them.
     - setup slack by path class at placement, routing and in flat timing of the routed levels at both grades (flow/lib/checks.tcl), the sign-off's slack at both grades, and the SRAM clock check (scripts/check_macro_clock.tcl), r12
     - closed
   * - U3 (medium)
     - The correlator's tree sums the cosine halves in one cycle and the sine halves in the next, so it is busy every cycle and a two-cycle exception on the accumulate path would be false.
     - No exception is used. The phase-selected, tap-masked template is held as registered pair selects, loaded a cycle ahead, so the tree starts from flops; no faster adder form was needed.
     - the sign-off's ``exceptions`` and ``slack`` checks at both grades; the locked bench, r12
     - closed
   * - U4 (high)
     - The sign-off runs the bench at the design file's first clock period and wants the power workload's clock within 1% of the mode's period, so one design file cannot serve both grades.
     - The 125 MHz configurations have design files of their own (designs/rim_top_125.json, designs/rim_channel_125.json) with ``clk_core`` at 8.000 ns, and the constraints take the core period from one value per grade (constraints/grade.sdc). CI judges function at 8.000 ns, and tb/run.sh takes its period from a design file.
     - ``bench`` and ``power`` of all four sign-offs in the release run, r12
     - closed
   * - U5 (medium)
     - The new lock holds the release 2.1 bench and the 125 MHz limits, so the 115 MHz product's sign-off from commit c170597 fails the lock, and main's CI fails it until the patch is applied.
     - The first commit of release 3.0 applied eco/release_2_1.patch and took the locked files. The 115 MHz grade is now release 3.0's own ``rim_channel`` and ``rim_top`` sign-offs on the 3.0 layouts, and releases 2.1 and 2.0 are rebuilt from c170597 in a checkout without the later lock (README).
     - ``signoff lock`` in CI from that commit on, r12
     - closed

Release 4.0
-----------

The plan of release 4.0, power recovery at 125 MHz on new base layers, was
reviewed against the release 3.0 build and its sign-off reports, with its power
split recomputed from the per-instance power and the workload's activity. The
figures are those of run r13; release 4.0 is commit a63655e, signed off by its
release run (r13 run 5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 22 8

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - V1 (high)
     - A channel's registers are clocked 1.52 ns (slow) after its ``clk_core`` pin, and the hub's registers sit deeper than the partition pins to match. If the pins and the hub registers arrived together, the hub would move to about 1.65 ns against 3.16 ns for the 11,308 channel registers, and the clock hierarchy check (0.5 ns) would fail by about 0.9 ns.
     - The four partition pins aim at the hub registers' mean less the channel's insertion delay at each pin's slew. In the clock step each pin keeps its tree buffer, the four buffers then share one tree net, each beside its driver, and the driver is sized for the aim; the post-tree padding is gone. The channel is timed over the slew range that the top delivers at its pin.
     - the top's clock stage figures (pin against the hub), the clock hierarchy check at both corners, flat timing at both grades, r13 runs 2 to 5 (release: check passes at 0.256 ns; ``u_ch2``'s registers 0.16 ns after the other copies' at the slow corner, 0.10 ns at the fast one, from its 1,850 um pin net)
     - closed (release run, r13 run 5), with ``u_ch2``'s residual 0.16 ns listed as a weakness
   * - V2 (high)
     - The five worst channel hold endpoints are SRAM inputs (+0.024 to +0.056 ns, flat +0.003 ns), where the macro's 0.37 ns hold rests on the write bank's clock lagging the macro's by 0.083 ns and on two repair inverters with setup slack. One buffer level less in the bank's gated subtree, or the inverters removed, gives -0.08 to -0.10 ns.
     - Each SRAM clock buffer hangs on a tree net that comes ahead of the macro's launch registers as well as its read registers. Optimization adds 0.05 ns of hold margin at SRAM clock pins, and power recovery keeps hold cells and the cells on SRAM input paths out.
     - the SRAM clock check (lead and lag, func and bist, both corners, each with a bad case), hold at every SRAM input in the channel and flat, r13
     - closed
   * - V3 (medium)
     - One SRAM addition table served both grades while the timer's share moves with the period (12.479 mW at 125 MHz, 12.517 mW at 115 MHz against a count of 12.531 mW), and gating that changes the macro pins' activity moves it again.
     - Each grade's configuration carries its own ``[power.macro_mw]``, derived by scripts/sram_addition.py from that grade's per-instance power, and derived again on the 4.0 layouts.
     - the grid note's SRAM sum at both grades, ``power`` of all four sign-offs, r13
     - closed
   * - V4 (medium)
     - The plan's split ranked the clock tree first, though 285 of its 826 cells sit behind gates shut through the workload and 220 of the 330 ungated flops never change, and its flop classes left out 271 flops.
     - Gating first, the tree after it, and a split of our own (scripts/power_split.py) that classes every instance, closes on the run's power and counts pins without activity.
     - ``make power-split`` on all four runs of 3.0 and 4.0 and ``test-power-split``, r13
     - closed
   * - V5 (medium)
     - Four channels at 24.5 mW leave 7.0 mW for the top's own logic, 0.55 mW under release 3.0's 7.55 mW, and a gate on a reset synchronizer would keep a domain in reset after the other domain alone was reset.
     - The top's goal is the sum, so the channel goes below 24.5 mW. Synchronizer and reset-synchronizer stages stay ungated, new gates take ``test_mode`` as test enable and BIST banks stay clocked in ``bist``.
     - the locked bench's reset runs, the scan shift check of all 21 chains, ``power`` of ``rim_top_125``, r13
     - closed

Release 4.1 and RIM-L
---------------------

The plan of release 4.1 (the bench unlocked and its gaps closed) and of the
1024-sample derivative RIM-L was worked through in ordinary operation, at the
limits and at mode changes, with the macro sizes, the read path, the outline
and the rings and queues recomputed from the kit's LEF and Liberty files.
Release 4.1 is signed off in run r14. RIM-L's first full pass will be run r16,
which is not yet run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 22 8

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - W1 (high, in the plan's text)
     - Forward stores that alternate from address 0 lose a waiting chirp's states: with chirps of 512, 64 and 64 samples the second short chirp writes store 0 from address 0 at about 576 + D + f periods, while the smoother reads the long chirp's word 0 only at 1023 + D + f (1024, 64, 64 at 1024 words).
     - The text now says what the design does: the two stores form one ring of two depths, each chirp starting where the one before ended, and a chirp waits at most the depth less its length, so 1024 + 16 x 64 = 2,048 words fit with the smoother's last read one period ahead of the reuse. No RTL change.
     - the ``capacity`` run's case (a 512-sample chirp then ten 64-sample chirps, exact, with ``store_reuse`` on, the write one word behind the smoother's next read), r14; at 1024 words the same test in RIM-L's bench, r16
     - closed at 512 words (r14); open for RIM-L
   * - W2 (medium)
     - The outline arithmetic gives neither 3:2 nor the notch strip: with the top 3w + 0.18 mm wide and 2h + 0.5 mm tall, 3:2 needs w - h = 0.19 mm, so a 1.80 by 1.73 mm channel gives a 5.58 by 3.96 mm top (1.41), and a 5.6 by 3.7 mm top leaves 10 um of strip along the notch's top edge, where about 150 wires need about 70 um.
     - Channel near 1.86 by 1.67 mm, top near 5.76 by 3.84 mm, notch height the top's less the 60 um tap margin, a channel height and the 70 um strip (about 3.0 by 2.04 mm, 28%), all derived again from the first synthesized netlist.
     - the outline derivation, the release outline and floorplan checks on ``rim_top_long``, r16
     - open (RIM-L)
   * - W3 (medium)
     - A 16-deep chirp queue counts only the smoother's backlog: after a 1024-sample chirp and 64-sample chirps with the output never stalled, about 32 chirp lengths wait for readout when the long chirp's readout ends, and a stall that the line buffers absorb adds about 15.
     - The smoother's queue is 16 deep and the readout's chirp list holds one entry for each shortest chirp that the line-buffer ring can hold, 48 at 1024 words (24 at 512).
     - a 1024-sample chirp then 50 chirps of 64 samples with the largest stall that the ring absorbs and one beyond it, in RIM-L's bench, r16
     - open (RIM-L)
   * - W4 (low)
     - RIM-L's bench at twice the samples, with its own length, ring and queue tests, mutants, coverage and early checks, would triple CI's time.
     - CI runs RIM-L's early checks, its depth-dependent runs with their mutants and one 1024-sample peak run; ``make signoff`` runs the whole RIM-L bench, mutants and coverage, and the README states the split.
     - CI's time on a clean clone, r16
     - open (RIM-L)
