Ayutthaya-RIM specification
===========================

Ayutthaya-RIM is the interference canceller between the four-channel ADC and the
range FFT of a 77 GHz FMCW radar SoC. Each receive channel highpasses its
dechirped samples, finds the spans where a sweeping interferer crosses the IF
band, and replaces those spans with a Kalman estimate, run forward across the
chirp and then smoothed backward over the stored chirp. It is built in IHP
SG13G2 as one partition, ``rim_channel``, placed four times as ``u_ch0`` to
``u_ch3`` under the top level ``rim_top``. The core clock is 125 MHz, and the
same layouts are also signed off at 115 MHz. RIM-L, a derivative for chirps of
up to 1,024 samples, is built from the same sources with memories twice as
deep. Where the two differ, a figure in this note is the 512-sample block's,
and RIM-L's is in its own section.

The ports and registers are in the interface note (doc/interface.rst). This
note defines the function bit by bit, the pipeline, the memories, clocking,
resets, modes, and the floorplan and grid. The reference model (model/) follows
it exactly.

Arithmetic
----------

Samples and states are signed 16-bit integers. ``sat16(v)`` clamps v to
-32768 to 32767. ``>>>`` is an arithmetic shift right, which rounds towards
minus infinity. Coefficients and gains carry 14 fraction bits, so 16384 is 1.0.
Wherever a product is rounded, 8192 is added before the shift by 14.

Each chirp is processed on its own: all filter and detector state is zero at
its first sample, and nothing of one chirp depends on a later chirp. The one
exception is the running low-band energy, which runs across chirps. Within a
chirp, n counts samples from 0 to N - 1, and x[n] is the raw sample of the
channel's lane.

Highpass
~~~~~~~~

A second-order IIR highpass with numerator (1, -2, 1)::

    d[n] = x[n] - 2 x[n-1] + x[n-2]
    y[n] = sat16(((d[n] << 14) - a1 * y[n-1] - a2 * y[n-2] + 8192) >>> 14)

with x[-1], x[-2], y[-1] and y[-2] zero. The pair (a1, a2) is one of four
second-order Butterworth designs, chosen per chirp.

.. list-table::
   :header-rows: 1

   * - corner k
     - cutoff, fraction of the sample rate
     - a1
     - a2
   * - 0
     - 1/256
     - -32199
     - 15825
   * - 1
     - 1/128
     - -31631
     - 15285
   * - 2
     - 1/64
     - -30497
     - 14260
   * - 3
     - 1/32
     - -28242
     - 12412

The unit numerator leaves a passband gain of 4 / (1 - a1 + a2), between 1.018
and 1.149 over the table, which we accept in place of a gain multiplier.

The corner follows a running low-band energy E, updated with every sample that
the channel accepts, including those of chirps that are later discarded::

    l[t] = x[t] + x[t-1]                       (17 bits, x[t-1] the previous accepted sample)
    E[t] = E[t-1] + ((|l[t]| - E[t-1]) >>> 6)  (E is 17 bits, unsigned)
    k(E) = (E >= 2048) + (E >= 4096) + (E >= 8192)

Here t counts the samples dispatched to the channel since the core reset,
across chirp boundaries, and x[t-1] is the previous dispatched sample even when
it belongs to the previous chirp. x and E before the first are zero. Only a
core reset clears E; BIST and an ADC-side reset leave it running. A chirp whose first sample has stream index t0 uses corner
k(E[t0 - 3]), so the choice leaves out the last two samples before it.
When t0 is below 3, E[t0 - 3] is zero.

Detector
~~~~~~~~

For each slope s below ``NUM_SLOPES``, the detector correlates the last 16
highpassed samples against the slope's two sign templates C and S (the
``SLOPE_COS`` and ``SLOPE_SIN`` registers; bit i set means a tap of -1)::

    c[n] = sum over i = 0..15 of (C bit i ? -y[n-i] : y[n-i])
    q[n] = sum over i = 0..15 of (S bit i ? -y[n-i] : y[n-i])
    hit[n] = OR over s of ( |c_s[n]| + |q_s[n]| > (T << 4) )

with y zero before the chirp's first sample. The templates are the signs of a
chirp of the slope's rate centred half a sample between taps 7 and 8, which
makes them fractional-delay templates. The sums need 21 bits.

A sample is marked if a hit window, widened by the guard G on each side,
covers it. Window n covers samples n - 15 to n, so::

    mark[j] = OR of hit[n] over max(0, j - G) <= n <= min(N - 1, j + 15 + G)

At the chirp's last sample the detector looks at no later window, so a span
still open is closed there. T, G and the templates are those of the active set
latched at the chirp's first sample.

Forward filter
~~~~~~~~~~~~~~

A steady-state Kalman filter on a constant-velocity model, which is the α-β
tracker. Its states are the prediction p of the next sample and the slope v,
both zero before sample 0. For each n, with z = y[n]::

    unmarked:  cp = 16384 - α - β   cv = -β   cz = α + β   bz = β
    marked:    cp = 16384           cv = 0    cz = 0       bz = 0

    p' = sat16((cp * p + (v << 14) + cz * z + 8192) >>> 14)
    v' = sat16((cv * p + (v << 14) + bz * z + 8192) >>> 14)
    xf[n] = sat16(p' - v')
    vf[n] = v'

Through a marked sample the filter only predicts (p' = p + v, v' = v). The
forward store keeps xf[n], vf[n] and mark[n] for each sample.

Smoother
~~~~~~~~

A backward pass with the steady-state smoother gain g over the stored states::

    xs[N-1] = xf[N-1]
    pf[n]   = xf[n] + vf[n]                                  (17 bits)
    xs[n]   = sat16((g * xs[n+1] + (xf[n] << 14) - g * pf[n] + 8192) >>> 14)

for n from N - 2 down to 0. For each marked sample, the highpassed half of its
line-buffer word is replaced by xs[n].

Output
~~~~~~

The sample sent for index n is y[n], or xs[n] where mark[n] is set. With
``OUTPUT_SELECT`` at 1 it is x[n] instead.

Channel pipeline
----------------

A channel accepts at most one sample every two core cycles. Each unit therefore
works on a sample period of two cycles, phase 0 and phase 1. The period starts
with the cycle in which a sample's registered valid is seen, and between samples
the phases keep alternating; the sequencer dispatches samples an even number of
cycles apart, so the two rules never disagree.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``rim_highpass``
     - highpass, low-band energy and corner choice
   * - ``rim_detector``
     - ``NUM_SLOPES`` correlators, hit, and span marking with guard
   * - ``rim_forward``
     - forward filter, reading the filling line buffer D samples behind the fill
   * - ``rim_smoother``
     - backward pass over a finished chirp, and replacement writes
   * - ``rim_readout``
     - reads a cleaned chirp forward, one sample per period
   * - ``rim_buffer_ctrl``
     - ring addresses, chirp queue and the port schedule
   * - ``rim_channel_regs``
     - shadow and active register sets, commit
   * - ``rim_bist_collar``
     - BIST access to the five macros and local compare

Two-cycle loops
~~~~~~~~~~~~~~~

The highpass, forward filter and smoother recursions each close in two cycles,
because the next sample needs the last state. Each is cut the same way: the
products that use the last state are formed in cycle 1 and registered, and the
sum, rounding and saturation follow in cycle 2. Terms that do not depend on the
last state (d[n] << 14 in the highpass, xf << 14 and pf in the smoother) are
computed ahead, outside the loop.

The forward filter and smoother are built in innovation form, which gives the
same results bit for bit with half the multipliers::

    p' = sat16((((p + v) << 14) + cz * (z - p) + 8192) >>> 14)
    v' = sat16(((v << 14) + bz * (z - p) + 8192) >>> 14)
    xs[n] = sat16(((xf[n] << 14) + g * (xs[n+1] - pf[n]) + 8192) >>> 14)

The 17-bit subtraction then sits in cycle 1 ahead of the multiply. Cycle 1 is a
17 by 15 multiply behind a 17-bit subtraction, and cycle 2 a three-input add
with rounding and saturation. At 8.695 ns both fit a cycle at the slow corner
with about 0.8 ns to spare in the synthesis estimate. For 8.000 ns alpha plus
beta is registered when the active set loads, a marked sample clears the
product registers after the multipliers rather than the gains ahead of them,
and the highpass keeps its coefficients registered in place of the corner.
The routed loops then keep +0.245 ns (forward) and +0.248 ns (highpass) at
8.000 ns in flat timing (run r12). In the highpass, every
a1 lies just above -32768 and every a2 just below 16384, so the loop multiplies
only the small remainders and the fixed parts become shifts.

Memories and port schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - word
   * - line buffer ``LB0`` to ``LB2``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 3
     - bits 15:0 highpassed sample, bits 31:16 raw sample
   * - forward store ``FS0``, ``FS1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - bits 15:0 xf, bits 31:16 vf, bit 32 mark, bits 63:33 zero

In ``rim_channel`` the three line buffers form one ring of 1,536 words; ring
address r lies in macro r / 512 at word r mod 512. The two forward stores form
a second ring of 1,024 words in the same way. Each chirp starts in both rings
where the previous chirp ended. A discarded chirp gives its words back, so the
next chirp starts where the discarded one did. A core reset or ``seq_clear``
returns both rings to address 0.

Every role keeps its own port and phase, so any roles can share a macro.

.. list-table::
   :header-rows: 1

   * - macro port
     - phase 0
     - phase 1
   * - line buffer A
     - fill write
     - smoother write (highpassed half, by bit mask)
   * - line buffer B
     - forward-filter read
     - readout read
   * - forward store
     - forward write
     - smoother read

Reads are registered at the macro's output pins with no logic in between. The
functional and BIST clocks of each port are one net, ``A_DLY`` and ``B_DLY``
are tied high, and the wrappers (``line_buffer_ram``, ``state_store_ram``) hold
functional ``MEN`` low while ``bist_en`` is high and for one cycle on either
side of each change of it.

Schedule of a chirp
~~~~~~~~~~~~~~~~~~~

The fill writes sample n of a chirp into the line-buffer ring in the period in
which it arrives. The detector marks as it fills. The forward filter handles
sample j in the period in which the fill writes sample j + D of the same chirp,
with D = 40 samples. Once the chirp's last sample has been written, the forward
filter drains the remaining samples at one per period whether or not more
input arrives, so a chirp followed by an input gap still completes. Sample D of
the next chirp arrives no earlier than the drain's end, so the two never meet.
D covers the 31 samples of look-ahead that marking needs at the largest guard,
plus the detector's pipeline.

Each figure below is counted in sample periods.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - D
     - 40
     - fill to forward-filter read of the same sample
   * - f
     - 3
     - forward-filter read to its store write
   * - s
     - 4
     - smoother store read to its line-buffer write
   * - Q
     - 8 in ``rim_channel``
     - depth of the chirp queue between forward filter and smoother

A chirp is queued for smoothing on the forward pass's last store write, with its
length and its smoother gain. The smoother takes queued chirps in order and
never stalls. It reads the forward store from the chirp's last sample down to
its first, one per period, and writes the replacement words s periods after
each read. Readout of a chirp starts when its smoother has written its last
word, and reads the chirp forward from its first ring address, one word per
period while ``rdo_ready`` allows.

While a 512-sample chirp is smoothed, shorter chirps finish their forward pass
and wait. With the shortest legal chirp of 64 samples, eight finish while one
512-sample chirp is smoothed, so Q = 8. The wait L of a chirp obeys
L + N at most 512, because L(k) + N(k) = max(N(k), L(k-1) + N(k-1)). The forward
store then holds at most 2N + L, which is at most 1,024 words. The smoother's
last read of a store word always comes at least one period before the forward
write that reuses it, and an assertion checks this in every run.

With back-to-back chirps of N samples and no stall, readout of a chirp starts
2N + D + f + s + L periods after the fill began writing it, so in
``rim_channel`` the fill trails the readout by 1,537 - 2N - (D + f + s) - L
periods. At N = 512 and L = 0 that is 466 periods. That margin is the output
stall that back-to-back chirps can absorb. Readout runs at the input rate, so
the margin returns only during input gaps. When the margin is gone, the
sequencer discards the chirp being filled (see the interface note). The
sequencer counts the words held in the ring: each dispatched sample adds one,
each word that the packer takes from its lane FIFOs removes one, and a
discarded chirp gives back its samples. A sample is not dispatched into a full
ring. Since the packer takes a word after the readout has read it, the count is
never below the true one.

Readout and packer
~~~~~~~~~~~~~~~~~~

``rdo_ready`` crosses two registered ports, so it is a stop signal rather than
a handshake. The readout issues no read in a period in which its registered
``rdo_ready`` is low, and at most four samples reach the packer after it lowers
``rdo_ready``. Each lane FIFO holds eight words, and ``rdo_ready`` is driven
from a register that is high only while every lane FIFO has at least five free
entries. The packer takes a word from all four lanes at once, when each lane
holds one, into a two-entry skid buffer that drives ``out_valid``.
All four channels see the same samples, control and ``rdo_ready``, so their
lanes stay aligned; the packer checks that all four ``rdo_last`` flags agree.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``rim_capture``
     - four 16-bit lanes with ``adc_first`` and a gap flag in one 16-word FIFO, one Gray pointer pair and one synchronizer set
   * - ``rim_sequencer``
     - chirp boundaries, discards, ring count, dispatch to all four channels in step
   * - ``rim_packer``
     - lane FIFOs, 64-bit words, ``out_last``, skid buffer
   * - ``rim_reg_port``
     - ``clk_reg`` front end, handshake into the core domain, global registers, ``cfg_`` bus
   * - ``rim_bist_ctrl``
     - one March C- engine for the 20 macros
   * - ``rim_reset_ctrl``
     - reset synchronizers and the foreign-reset synchronizers of each crossing

Capture
~~~~~~~

The capture FIFO holds 16 words of 66 bits: 64 bits of samples, ``adc_first``,
and a gap flag that is set on the first word written after the capture dropped
one. Because the four lanes share one word, they are kept or dropped together.
The write and read pointers are 5-bit Gray counts, and each crosses through a
three-stage synchronizer. A full FIFO drops the offered word, counts it in the
8-bit ``DROP_COUNT`` (held in the ADC domain as a Gray count and read through a
three-stage synchronizer), and sets the gap flag of the next word written.

Sequencer
~~~~~~~~~

The sequencer takes one FIFO word per sample period, in its phase 0, and
dispatches the four lanes to the channels on ``smp_data`` with ``smp_first`` and
``seq_last``, following the rules of the interface note. Discarding the chirp
being filled costs one dispatch slot, in which ``seq_abort`` is sent.
``CHIRP_LEN`` is latched at each chirp start.

Register port
~~~~~~~~~~~~~

``clk_reg`` registers capture the request. The request level crosses into the
core domain through a three-stage synchronizer, and the core carries out the
access and returns an acknowledge level through a three-stage synchronizer into
``clk_reg``. Address, direction and data are stable while the request is high,
so they are taken without synchronizers once the request has crossed. A
``clk_reg`` flag records that the request level still high has been
acknowledged. It falls a cycle after the request and crosses into the core
through a three-stage synchronizer, where it blocks a new capture, so a core
reset while the host still holds an answered request does not carry that access
out again. Global registers live in the core domain. A channel access becomes a
one-cycle ``cfg_valid`` to that channel (or to all four for the broadcast
range), and read data is taken three cycles later from ``cfg_rdata``. An access
takes effect only in the sequencer's phase 0, in which it takes a word but
decides nothing, so a register write never falls in the cycle of a chirp start
or a discard.

BIST controller
~~~~~~~~~~~~~~~

On ``BIST_START`` the controller asserts ``seq_clear`` and clears the fail
flags with ``bist_clear``. After two idle cycles it raises ``bist_en``, waits
two more, and runs March C- over the macros' addresses (512 in
``rim_channel``): up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1,
w0); up (r0), one operation per cycle, 5,120 in all, broadcast to every collar.
The collars compare each read with the background and keep sticky fail flags.
The controller then idles two cycles, lowers ``bist_en``, idles two more,
latches the 20 flags into ``BIST_FAIL0`` and ``BIST_FAIL1``, sets ``BIST_DONE``
and releases ``seq_clear``.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - reset
     - logic
   * - ``clk_core``, 125 MHz grade
     - 125 MHz (8.000 ns)
     - ``rst_core_n``
     - channels, sequencer, packer, registers, BIST controller, read side of the capture FIFO
   * - ``clk_core``, 115 MHz grade
     - 115 MHz (8.695 ns)
     - ``rst_core_n``
     - as at 125 MHz
   * - ``clk_adc``
     - 50 MHz
     - ``rst_adc_n``
     - ADC port registers, write side of the capture FIFO, ``DROP_COUNT``
   * - ``clk_reg``
     - 25 MHz
     - ``rst_reg_n``
     - register port front end

Both levels of the 512-sample block are laid out for the 125 MHz grade, and the
same layouts are signed off at 115 MHz, the core clock of the earlier releases.
The two grades differ only in the ``clk_core`` period of ``func`` and ``bist``.
The latencies in this note are counted in core cycles or sample periods and are
the same at both grades.

The three clocks are mutually asynchronous. Each reset is asserted
asynchronously in its own domain and released through a two-stage
synchronizer. Where a crossing joins two domains, each reset is also brought
into the other domain through a two-stage synchronizer on both edges, so it
neither clears nor blocks anything there except on a clock edge of that domain.
The foreign reset then clears that side of the crossing and blocks it. The
pointer and handshake synchronizers have three stages, one more than the reset
synchronizers, so the block is in place before the source's cleared values
arrive, and both sides restart from zero together.

Each reset must be held for at least 200 ns, which is five ``clk_reg`` cycles.
That covers two stages of the slowest receiving clock plus one cycle of
uncertainty, for every synchronizer that must see it.

Clock gating
------------

Every register bank that holds its value on some cycles of the peak workload
sits behind a clock gate, the ``clock_gate`` wrapper around
``sg13g2_slgcp_1``. Each gate's test enable is ``test_mode``, so every flop
shifts in ``shift``, and each enable also opens while its reset is low, so a
bank takes its reset on a clock edge in a simulation that starts in reset.
Banks that BIST uses have BIST activity in their enables and stay clocked in
``bist``, where ``test_mode`` is low. Synchronizer and reset-synchronizer
stages stay on the ungated clock, because a gate on them would keep a domain
in reset after the other domain alone was reset.

Where a bank keeps its value through its own logic while its enable is low,
the gate only saves power, and opening it must change nothing at the ports.
That is checked in simulation, because ``test_mode``, which opens every gate,
also bypasses the reset synchronizers and is never high in function. A model
of ``sg13g2_slgcp_1`` for simulation alone (``tb/cells/sg13g2_slgcp_1_open.sv``)
holds every such gate open, and each run of the bench must then pass with the
same port trace, cycle for cycle, as with the kit's gate. The other gates load
their banks on every clock that they pass, so their enables are the function
itself and stay as they are.

The gates added in release 4.0, besides those of earlier releases:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - gate
     - opens for
     - bank
   * - ``u_sample_gate`` (channel)
     - a sample or sequencer input that differs from its register
     - the channel's input registers and ``clear`` (20 flops)
   * - ``u_regs.u_port_gate``
     - a register-bus input that differs from its register, a pending commit, a chirp start
     - the channel registers' access stage (24)
   * - ``u_bist_collar.u_collar_gate``
     - a BIST port that differs from its register, a read, pattern or compare in flight
     - every collar flop (23)
   * - ``g_line_buffer[i].u_ram.u_bist_gate``, ``g_forward_store[i].u_ram.u_bist_gate``
     - the BIST enable or a BIST read in flight
     - the macros' BIST enable stages (4 and 3 each)
   * - ``u_readout.u_pointer_gate``, ``u_schedule_gate``, ``u_address_gate``
     - clear, a chirp ready, a load, a read, a change of ``rdo_ready``
     - the readout list pointers, schedule and read address (17, 11, 11)
   * - ``u_detector.u_tracking_gate``
     - a sample, abort or chirp flag, or a flag or epoch still in the stages
     - the detector's chirp tracking (14)
   * - ``u_buffer_ctrl`` gates (15)
     - each bank's own load or step (fill, forward, drain, queue, smoother, marks)
     - the buffer controller's pointers, counts and flags (162)
   * - ``u_buffer_ctrl.g_mark_row[r].u_mark_gate``
     - a push into row r of the mark FIFO
     - eight marks each (64)
   * - ``g_slope[s].u_correlator.u_template_gate``, ``u_phase_gate``
     - a chirp's first sample; a sample or a cosine phase
     - both templates (32); the phase bit
   * - ``u_bist.u_engine_gate``, ``u_fail_gate`` (top)
     - a BIST start or a BIST run in progress; a failure latched or accepted
     - the BIST engine (34) and its fail flags (20)
   * - ``u_capture.u_read_gate``, ``u_seen_gate``
     - a FIFO read; a drop count or blocked drop that differs from the seen copy
     - read pointers (10); drop tracking (11)
   * - ``u_global_regs.u_control_gate``, ``u_length_gate``
     - a write, chirp start, commit or status event; a write of ``CHIRP_LEN``
     - ``CTRL``, ``COMMIT``, ``STATUS`` (7); ``CHIRP_LEN`` (10)
   * - ``u_packer.u_write_gate``, ``u_read_gate``
     - a lane write or flush; a take or flush
     - write and read pointers (16 and 16)
   * - ``u_reg_port.u_access_gate``
     - an access in progress or a captured request
     - the port's state (9)
   * - ``u_sequencer.u_chirp_gate``, ``u_length_gate``
     - a flush, abort or dispatch; a chirp start
     - chirp state and count (11); the active length (10)

Banks left on the ungated clock, with their reasons:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bank
     - reason
   * - reset synchronizers (``u_reset``), pointer, drop and request synchronizers (``u_capture``, ``u_reg_port``)
     - a gate would keep a domain in reset after the other domain alone was reset
   * - valid flags of the sample path (``sample_valid``, ``toggle``, ``u_buffer_ctrl.delay_valid``, ``u_detector.stage_valid``, ``mark_valid``, ``mark``, the valid flags of ``u_forward``, ``u_highpass``, ``u_smoother``, ``u_readout.rdo_valid``, ``u_packer.input_valid``, ``out_valid``, ``u_sequencer`` ``phase``, ``smp_valid``, ``held_valid``, ``fetched_valid``)
     - one or a few flops that change on most cycles, where a gate costs more than it saves
   * - ``u_detector.hit``
     - one flop fed from the end of the correlators' adders, too late for an enable
   * - ``u_readout.tag_valid``, ``read_pending`` of each macro wrapper
     - one flop each with no enable that fits it, changing on up to a third of the cycles
   * - ``u_sequencer.ring_count``
     - changes on most cycles, and its enable would load the top's worst path
   * - ``u_sequencer`` ``smp_first``, ``seq_last``, ``seq_abort``
     - one-cycle pulses, whose enable would need their own values
   * - ``u_packer.rdo_ready``, ``skid_valid``
     - single flops whose enable needs more logic than their clock costs
   * - ``u_regs.reset_hold``, ``u_global_regs.count_hold``
     - they see the first clock edge after reset and open the gates behind them

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``clk_core`` of the grade, 50 and 25 MHz
     - ``test_mode`` 0, ``scan_en`` 0, BIST idle
   * - ``bist``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0, the March engine running
   * - ``shift``
     - every clock at 25 MHz
     - ``test_mode`` 1, ``scan_en`` 1

Setup uncertainty is 3% of each period, rounded up to the picosecond, which
gives 0.240 ns on ``clk_core`` at 125 MHz and 0.261 ns at 115 MHz. Hold
uncertainty is 50 ps, and on-chip variation is a 5% derate on cells and nets,
early and late, at the slow corner (1.08 V, 125 C) and the fast corner.

Corners
~~~~~~~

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

The RC corners are made as the sign-off makes its own. The routed layout is
extracted once with the kit's rules for the router's extractor, which gives
nominal RC. Maximum RC scales every capacitance, to ground and coupling, by
1.12 and minimum RC by 0.88, with resistance unchanged, and each corner's SPEF
carries its factor as its capacitance unit. Every timing view, SPEF and flat
timing run of a corner is made from that corner's RC, in a session that loads
that corner alone.

Port budgets
~~~~~~~~~~~~

ADC inputs have 8 ns, the output stream 4.3 ns on inputs and outputs, and the
register port 18 ns on inputs and outputs, each counted from the mean clock
arrival at the port registers and the same at both grades. In ``shift``
every port has 40% of the 40 ns period.

Across the partition boundary the top's side (hub register and wire to the
partition's port window) gets 60% of the period and the channel's side (port
register, one gate and wire) 30%. The remaining 10% is kept for the grade's
setup uncertainty, a flop's setup of about 0.33 ns and the clock skew between
levels. The channel's SDC therefore sets its port delays at 70% of the period.

.. list-table::
   :header-rows: 1

   * - grade
     - top's side (60%)
     - channel's side (30%)
     - both sides (90%)
     - kept (10%)
     - channel port delays (70%)
   * - 125 MHz
     - 4.80 ns
     - 2.40 ns
     - 7.20 ns
     - 0.80 ns
     - 5.600 ns
   * - 115 MHz
     - 5.22 ns
     - 2.61 ns
     - 7.83 ns
     - 0.87 ns
     - 6.087 ns

Test
~~~~

Every flip-flop is a scan flop and every register bank is behind an integrated
clock gate with a test enable. Chains are stitched by location after the first
global placement, each within one clock domain, none ending on a
synchronizer's first stage, and none longer than 900 flip-flops: four in each
channel, two in the top's core domain, two in the ``clk_adc`` domain (the FIFO
storage alone is 1,056 flip-flops) and one in the ``clk_reg`` domain, 21 in
all. The BIST controller reaches the macros through their own BIST ports, so
the functional address and data paths carry no BIST multiplexer.

Size
----

``NUM_SLOPES`` sets the number of detector correlators, from 3 to 5. It was
set once, after the first synthesis, to the value that brings the placed
channel nearest the 18,000 cells first planned, which is 3 (run r01).

The design needs the cells below at that setting. They were counted by
scripts/cell_count.py on the layouts of run r08 (the closure layout, placed and
routed) against each level's synthesized netlist. Synthesis gives 17,041 cells
for the channel, 2,779 of them flops, and 5,284 for the top's own logic, 2,441
of them flops. The synthesized logic row counts the synthesized cells that are
still in the layout. Repair takes out 454 of the channel's (512 once routed)
and 63 of the top's (172), mostly buffers and inverters. Fill cells, macros and
partitions are not counted, and the kit has no tap cells.

.. list-table::
   :header-rows: 1

   * - cells
     - channel placed
     - channel routed
     - top placed
     - top routed
   * - synthesized logic
     - 13,807
     - 13,749
     - 2,779
     - 2,670
   * - scan flops
     - 2,779
     - 2,779
     - 2,441
     - 2,441
   * - tie cells
     - 897
     - 897
     - 1
     - 1
   * - port buffers
     - 0
     - 107
     - 172
     - 172
   * - timing repair buffers
     - 3,571
     - 3,448
     - 1,334
     - 2,181
   * - slew, load and fanout repair buffers
     - 163
     - 379
     - 150
     - 244
   * - logic remapped by timing repair
     - 84
     - 133
     - 2
     - 2
   * - scan output gates
     - 0
     - 0
     - 21
     - 21
   * - clock-tree buffers
     - 0
     - 833
     - 0
     - 1,258
   * - hold buffers
     - 4
     - 276
     - 0
     - 171
   * - antenna diodes
     - 0
     - 67
     - 0
     - 6
   * - total
     - 21,305
     - 22,668
     - 6,900
     - 9,167

The table is release 1.0's. Release 2.0 adds the spare cells, 851 in the
channel and 1,288 at the top (see "Spare cells"), and the repair on detailed
wires changes a few of the others (run r10).

The plan counted 18,000 placed cells of about 22 um2 for the channel. Synthesis
gives fewer cells than that, but placement adds 4,264 more than it removes,
mostly repair buffers and the 896 tie cells on the macros' tied inputs. The
placed channel therefore has 18% more cells than planned, and the routed one
26% more, in less area (0.354 mm2 placed against 0.396 mm2). The top's own
logic needs 9,167 cells routed, under the 10,000 planned. Its timing repair
grew by about 600 buffers once the channel's slow view took maximum RC. The
locked ceilings are 36,000 cells for the channel and 20,000 for the top.

Floorplan
---------

Partition
~~~~~~~~~

In ``rim_channel`` the five macros take 0.752 mm2 (three of 685.49 by 219.77 um
and two of 784.48 by 191.34 um). At the start of placement the channel holds
its 17,041 synthesized cells, with the flops swapped for scan flops, in 0.315
mm2. A starting utilization of 53% then gives a core of (0.752 + 0.315) / 0.53
= 2.01 mm2, which we draw as 1.52 mm by 1.33 mm (1520.16 by 1326.78 um, 52.89%
at the start of placement, run r08). The width follows from the bottom row,
where ``FS0`` and ``LB2`` together take 1.47 mm. Placement and repair bring the
channel to 0.354 mm2 of cells, 54.84% of the core (run r08). The plan's 18,000
cells of 22 um2 would have drawn the core 0.10 mm taller.

In the partition's own frame, ``LB0`` and ``LB1`` (R0) sit along the top edge
from the left with their pins facing down, ``FS0`` and ``LB2`` (MX) along the
bottom edge, flush with the corners, with pins facing up, and ``FS1`` is an
island in the middle band with its pins down. The port window is the
partition's top-right corner, on the top edge to the right of ``LB1`` and the
upper end of the right edge. The partition routes Metal1 to Metal5.

Top
~~~

The outline is a 3:2 rectangle, long edge horizontal, with its lower-right
quarter left out for the ADC. Three partitions and two 30 um channels, plus a
60 um margin at each end, give a width of 3 x 1.525 + 0.06 + 0.12 = 4.75 mm,
so the height is 3.17 mm. Two partition rows of 1.334 mm with a 30 um gap and
the 60 um tap margin take 2.76 mm, which leaves 0.41 mm as the bottom margin
under ``u_ch3``. The notch is 2.21 mm by 1.70 mm (25.0% of the rectangle), and
carries placement and routing blockages on every layer.

* The upper arm holds ``u_ch0``, ``u_ch1`` and ``u_ch2`` from left to right.
  The short arm holds ``u_ch3`` at its lower end, farthest from the taps.
* The hub, which holds all of the top's own logic, is the rest of the short
  arm, about 0.91 mm wide between ``u_ch3`` and the notch's left inner edge.
  The capture FIFO sits at its corner with the notch, the packer and register
  port near ``u_ch3``.
* The strip along the notch's top edge, below ``u_ch1`` and ``u_ch2``, is about
  70 um tall. It carries ``u_ch2``'s port wires and ADC lanes 2 and 3 to the
  hub.
* ``u_ch3`` is placed R0, ``u_ch0`` MX, ``u_ch1`` and ``u_ch2`` R180, so that
  three port windows open onto the hub's top-left corner and ``u_ch2``'s onto
  the notch strip.
* ADC lanes 0 and 1 enter on the notch's left inner edge and lanes 2 and 3 on
  its top inner edge, near the inner corner. The output stream and register
  port leave the hub along the bottom margin and reach the far short edge below
  ``u_ch3``.

The top routes up to TopMetal1, and TopMetal2 carries only power.

Power grid
----------

The partition's grid is Metal1 followpins, Metal5 horizontal straps across the
SRAM strips (joining the macros' Metal4 supply pins) and TopMetal1 vertical
straps, which are the partition's supply pins. The TopMetal1 pattern of each
net is mirror-symmetric about the partition's vertical centre line, so it is
the same in every orientation used above.

The top's TopMetal2 straps run vertically from the tap edge across both arms.
Over a partition, each lies on a TopMetal1 pin of the same net and joins it
with TopVia2 arrays, and the partitions sit on that strap pitch. Two headers on
TopMetal1 along the tap edge, VDD nearer the edge, join five taps per rail to
the straps. Each tap is a TopMetal2 pin from the edge itself down onto its own
header, so the chip reaches every tap on TopMetal2 without crossing the other
rail. The taps are spaced to follow the current, with more over the left column
that feeds the short arm. The hub has its own followpins and Metal5 and
TopMetal1 straps under the TopMetal2 straps.

The static drop limit is 2% at 1.25 times the peak workload. Drop is linear in
current, so we hold 1.6% at the workload itself, shared as 1.2% for the top
(tap to partition pin) and 0.4% for the channel (partition pin to cell).
Current density is held by our own check on the sign-off's current files: every
wire and via carries, at 1.25 times the workload, at most 70% of the technology
LEF's DC limit, which the kit gives without a temperature and which we take as
the 125 C figure.

Spare cells
-----------

From release 2.0 both levels carry spare cells for changes in the metal
layers alone. A cluster holds one scan flop with reset, one clock gate with
test enable, a clock buffer of the size that the tree puts under its clock
gates (``sg13g2_buf_4``), a buffer, two inverters, two NAND2, two NOR2, a
NAND3, an AOI21, an OAI21, an AOI22, a MUX2, an XOR2, an antenna diode and a
tie-high cell. The mix follows the cells that release 1.1's change added in
layout (run r09, runs/r09_added_cells.txt): 140 logic gates, nine flops, one
clock gate, one clock buffer, five repair buffers, a tie cell and a diode.

* Every output is open and every input is on a tie-low net of at most eight
  loads (the library's fanout limit), the clock pins included.
* Every standard-cell row point lies within 150 um of a cluster. Clusters
  stand on tiles of at most 212 um, the side whose half diagonal is 150 um,
  and more are added where a point is still out of reach.
* Twelve clusters lie wholly within 150 um of the register port and the
  global registers at the top, which covers release 1.1's change by kind.
* Clusters are made after global placement, before legalization and the clock
  tree. Gates and tie cells are dont_touch. Flops and clock gates are not,
  because the tree builder stops on a dont_touch register.
* A flop is left off the scan chains only while its outputs are open and its
  clock pin is on a tie net, and the scan checks find spares by that test, not
  by name. A spare flop put into use must join a chain of its own domain.

Antenna headroom
----------------

A change in the metal layers can add no diode, and its incremental routing
moves neighbouring wires, so from release 2.0 every gate keeps 10% headroom
on the kit's antenna rules. The rules are Ant.a (poly, 200), Ant.b
(cumulative metal, 200), Ant.c (contact, 20) and Ant.d (cumulative via, 20).
We read them strictly: a diode counts only on the layers at and above the
one where it joins the gate, so the diode rules Ant.e and Ant.f never apply.
The worst ratio on every layer must stay at or below 180 for poly and metal
and 18 for contact and via, in the channel's own GDS and in the top's GDS
merged with the four channel copies.

The router repairs antennas once on the global routes (10% margin) and again
on the detailed wires (15% margin), which come out longer than their guides.
A scripted step then puts an antenna diode beside every input pin whose gate
the strict check still reads above 90%, working from that check's list of
gates, and routes only the touched nets again. A gate inside a channel copy
at the top gets its diode on the top's net at the channel pin.

RIM-L, the 1024-sample derivative
---------------------------------

RIM-L takes chirps of up to 1,024 samples. It is built from the same sources as
the 512-sample block, with every line buffer and forward store at 1,024 words.
The partition is ``rim_channel_long``, placed four times as ``u_ch0`` to
``u_ch3`` under ``rim_top_long``. Clocks, modes, resets, instance names and
port prefixes are the 512-sample block's, and so is the function: the same
units, schedule, ports, registers and output format, one sample every two
cycles. RIM-L is signed off at 115 MHz alone (``clk_core`` 8.695 ns) and has
no power goal. Its throughput must stay at or below 2.0 core cycles a sample,
measured on 1024-sample chirps.

This section lists every place where RIM-L differs, and everything else in
this note holds for both blocks. The register and port differences are in the
interface note. The model takes the depth as a parameter
(``model.BlockSize(1024)``), and ``model/make_cases.py --depth 1024`` writes
RIM-L's cases.

Memories
~~~~~~~~

The macros are those of the 512-sample block at twice the depth. They are
exactly as wide, and taller by the figures below (kit LEF files).

.. list-table::
   :header-rows: 1

   * - memory
     - ``rim_channel``
     - RIM-L
     - RIM-L size
   * - line buffer ``LB0`` to ``LB2``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 by 385.37 um, 165.60 um taller
   * - forward store ``FS0``, ``FS1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 by 336.46 um, 145.12 um taller

The line-buffer ring holds 3,072 words, and ring address r lies in macro
r / 1024 at word r mod 1024. The forward-store ring holds 2,048 words. As in
the 512-sample block, each chirp starts in both rings where the previous one
ended, so the two forward stores take chirps in turn only when every chirp has
the longest length.

Schedule
~~~~~~~~

D, f and s are unchanged, since none of them depends on the chirp's length.
The depths that follow from the longest chirp are derived as for the
512-sample block.

* Chirp queue. While a 1024-sample chirp is smoothed, which takes 1,024
  periods, a shortest chirp of 64 samples finishes its forward pass every 64
  periods, so Q = 1024 / 64 = 16 (8 in ``rim_channel``). In the model's
  period schedule (``model.Schedule``) a 1024-sample chirp followed by
  64-sample chirps back to back needs exactly 16 entries, and every later
  short chirp waits 960 periods.
* Smoother wait. L + N is at most 1,024, by the same recurrence. The forward
  store then holds at most 2N + L, which is at most 2,048 words. In the
  schedule, with back-to-back 1024-sample chirps, the smoother's last read of
  a store word comes exactly one period before the forward write that reuses
  it, the same margin as in ``rim_channel``. A store ring one word shorter is
  overwritten before the read.
* Readout list. The list holds a chirp from the end of its smoothing to the
  start of its readout. Every such chirp still occupies at least 64 words of
  the line-buffer ring, so the list takes one entry per shortest chirp that
  the ring can hold, 3,072 / 64 = 48 (24 in ``rim_channel``). The most that the
  schedule fills is 47, when an output stall lets 64-sample chirps fill the
  whole ring while the readout holds one of them.

The list fills fastest behind a long chirp. A 1024-sample chirp is queued 1,066
periods after its first word and read out from period 2,095 to 3,118. By then
16 short chirps are smoothed and listed, one is being smoothed and 15 more wait
in the queue. An output stall that the ring can absorb then lets the smoother
list 31 more before the ring is full.

With back-to-back chirps of N samples and no stall, the fill trails the
readout by 3,073 - 2N - (D + f + s) - L periods, counted as for the
512-sample block. At N = 1024 and L = 0 that is 978 periods, and at N = 512 it
is 2,002. The schedule counts one period fewer from a readout read to the
fill write that reuses the word, 977 (465 in ``rim_channel``), and passes a
stall of 976 periods (464) before the ring count discards a chirp. No bench run
measures the margin to the period, so a stall budget should take the smaller
figures.

Field widths
~~~~~~~~~~~~

Every sample index, length, ring address, macro address and BIST address
is one bit wider in RIM-L. The mark FIFO (64 entries), the owed-mark count,
the drain count and everything in the capture, packer, register port and
detector keep their widths.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - field
     - ``rim_channel``
     - RIM-L
   * - ``CHIRP_LEN`` and the chirp length at the sequencer (``chirp_length``, ``active_length``, ``chirp_count``)
     - 10 bits
     - 11 bits
   * - ring count of the sequencer (``ring_count``, ``ring_released``)
     - 11 bits
     - 12 bits
   * - sample index and length in the channel (``fill_index``, ``sample_index``, ``hold_length``, ``marks_received``, ``owed_at_end``, ``smoother_index``, ``smoother_length``, ``ready_length``, the readout's ``left``)
     - 10 bits
     - 11 bits
   * - line-buffer ring address (``fill_address``, ``fill_start_address``, ``forward_address``, ``smoother_line_base``, ``backward1_line`` to ``backward4_line``, the readout's ``read_address``)
     - 11 bits, macro in bits 10:9
     - 12 bits, macro in bits 11:10
   * - forward-store ring address (``forward_store``, ``forward_store_start``, ``forward1_store`` to ``forward3_store``, ``smoother_store_base``, ``smoother_read_address``)
     - 10 bits, macro in bit 9
     - 11 bits, macro in bit 10
   * - macro word address (``line_write_address``, ``line_read_address``, ``store_address``, the wrappers' addresses)
     - 9 bits
     - 10 bits
   * - BIST address (``bist_addr``, the engine's and the collar's ``address``)
     - 9 bits, last address 511
     - 10 bits, last address 1,023
   * - chirp queue entry (length, smoother gain, ``OUTPUT_SELECT``)
     - 25 bits
     - 26 bits
   * - chirp queue pointers and count
     - 3 and 4 bits
     - 4 and 5 bits
   * - readout list entry (length, ``OUTPUT_SELECT``)
     - 11 bits
     - 12 bits
   * - readout list pointers and count, slots
     - 5 and 6 bits, 32 slots
     - 6 and 7 bits, 64 slots

The flop counts under "Clock gating" are ``rim_channel``'s and ``rim_top``'s.
In RIM-L the banks that hold these fields, the queue and the list grow with
them.

BIST and resets
~~~~~~~~~~~~~~~

The March C- pass runs over 1,024 addresses, ten operations each, so it takes
10,240 cycles (5,120 in ``rim_channel``). The controller's idle cycles around
it are the same, so a pass ends 5,120 cycles later than in the 512-sample
block. No minimum reset length changes. The 200 ns rule rests on the
synchronizers of the three clock domains, and none of them depends on the
depth.

SRAM timing at 115 MHz
~~~~~~~~~~~~~~~~~~~~~~

The 1024-word macros are slower to read, and this is the one path that the
depth changes. The read registers sit at the macro's output pins, so the read
path is the macro's clock-to-output time, a short wire and the register's
setup. We take the slow corner with the 5% derate, the setup uncertainty of
0.261 ns at 8.695 ns (0.240 ns at 8.000 ns) and a scan flop's setup of 0.33 ns
(``sg13g2_sdfrbpq_1``). The clock-to-output time is the ``cell_rise`` table of
the read port's ``DOUT`` arc in each macro's ``slow_1p08V_125C`` Liberty file,
at its first point (8 ps clock slew, 0.8 fF load). The fall table is 0.11 ns
shorter. What is left is the margin for the wire and for the read registers'
clock arriving before the macro's.

.. list-table::
   :header-rows: 1

   * - macro
     - clock to output, slow
     - margin at 8.695 ns
     - margin at 8.000 ns
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6.555 ns
     - 1.22 ns
     - 0.55 ns
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 6.417 ns
     - 1.37 ns
     - 0.69 ns
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 7.408 ns
     - 0.33 ns
     - -0.35 ns
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 7.274 ns
     - 0.47 ns
     - -0.21 ns

At a more likely point of the same tables (0.107 ns clock slew, 5.1 fF) the
1024-word margins at 8.695 ns shrink to 0.26 and 0.40 ns. RIM-L therefore
closes at 115 MHz only, and only with the macro's clock ahead of its read
registers as in the 512-sample block.

Each macro's clock must lead its read registers by at least the wire delay
less the margin above, and may lead them by at most what the read registers'
hold allows. At the fast corner the earliest output change, derated by 5%,
must come after the register's hold of 0.10 ns (the largest in the fast table
of the scan flop's ``D`` pin) and the 50 ps hold uncertainty. The earliest
change is the ``cell_fall`` table's first point in each macro's
``fast_1p32V_m55C`` file.

.. list-table::
   :header-rows: 1

   * - macro
     - earliest output change, fast
     - least lead
     - largest lead
   * - line buffer, 512 words
     - 2.353 ns
     - wire less 1.22 ns
     - 2.09 ns
   * - forward store, 512 words
     - 2.316 ns
     - wire less 1.37 ns
     - 2.05 ns
   * - line buffer, 1,024 words
     - 2.684 ns
     - wire less 0.33 ns
     - 2.40 ns
   * - forward store, 1,024 words
     - 2.638 ns
     - wire less 0.47 ns
     - 2.36 ns

The largest lead lies far above the 0.5 ns within which the clock check holds
every register to the mean arrival, so that check sets the real limit. The
flow's aim of 0.25 ns ahead of the read registers stays, and in RIM-L it is
needed. With it a line-buffer read keeps 0.58 ns for its wire.

The launch banks that drive the macro's inputs lag its clock. Their lag plus
the launch path's own early delay, derated by 5%, must cover the macro's input
hold and the 50 ps hold uncertainty. The largest fast-corner hold at clock and
data slews up to 0.1 ns is 0.41 ns (``DIN`` and ``BM`` of the two-port macro),
0.42 ns (``DIN`` and ``BM`` of the single-port macro) and 0.39 ns
(``ADDR``). Less a scan flop's fastest clock to output of 0.118 ns, the lag
and the path's early delay must together reach 0.36 ns, the rest being taken
by the hold repair as today. At the slow corner the lag may grow up to
8.695 - 0.261 - 0.54 - 1.05 (0.28 + d) ns for a path of delay d, where 0.54 ns
is the largest input setup (``MEN`` and ``WEN``). The input setup and hold
tables of the 1024-word macros equal the 512-word ones to within 0.2 ps at the
fast corner and 4 ps at the slow corner, so the lag rule and the hold repair
carry over from the 512-sample block unchanged.

Floorplan plan
~~~~~~~~~~~~~~

The five macros take 1.320 mm2 of a channel (three of 685.49 by 385.37 um and
two of 784.48 by 336.46 um), against 0.752 mm2 in ``rim_channel``. The figures
below are a planning derivation. They must be derived again from
``rim_channel_long``'s cell area at its first synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells at the start of placement, first synthesis of ``rim_channel_long``
     - not yet synthesized
   * - standard cells assumed here (``rim_channel``'s, run r08)
     - 0.315 mm2

The deeper queue and list and the wider fields add about 560 scan flops a
channel, 0.036 mm2 of flops before their read multiplexers, so the synthesized
figure will be higher than the one assumed. At the same 53% starting
utilization the core is (1.320 + 0.315) / 0.53 = 3.09 mm2, against 2.01 mm2,
and 3.15 mm2 with the added flops alone.

The top keeps ``rim_top``'s arrangement: a 3:2 outline with three partitions
across the upper arm, ``u_ch3`` and the hub in the short arm, and the notch in
the lower right. Its width is 3w + 0.18 mm (two 30 um channels and two 60 um
margins) and its height 2h + 0.5 mm (the 60 um tap margin, the 30 um row gap
and ``rim_top``'s 0.41 mm bottom margin). The 3:2 ratio then asks for
3w + 0.18 = 1.5 (2h + 0.5), so a channel is 0.19 mm wider than it is tall.
With wh = 3.09 mm2 the channel is about 1.85 by 1.66 mm and the top about
5.74 by 3.83 mm.

* The channel's macros fit this shape. The top row (``LB0``, ``LB1``) is
  1.37 mm wide and the bottom row (``FS0``, ``LB2``) 1.47 mm, and the three
  macro bands take 1.11 mm of the height, which leaves 0.55 mm for cell rows
  between them.
* The notch is the top's height less the tap margin, a channel and the 70 um
  strip along its top edge, 3.83 - 0.06 - 1.66 - 0.07 = 2.03 mm.
* The top's own logic gains only a few bits, so the hub keeps ``rim_top``'s
  area of 0.91 by 1.75 mm, 1.59 mm2. RIM-L's hub is 2.07 mm tall, so it needs
  0.77 mm of width. With ``rim_top``'s 45 um of gap and hub margins the short
  arm is 0.06 + 1.85 + 0.045 + 0.77 = 2.73 mm, and the notch is 3.02 mm wide,
  28% of the rectangle. ``rim_top`` takes a quarter, which here would give a
  1.08 mm hub.

Releases
--------

Release 4.0 is the design described above. Its function is release 3.0's at
every port and register, cycle for cycle, and ``ID`` still reads revision 3.
It lowers the power at the peak workload at 125 MHz: the banks listed under
"Clock gating" moved behind gates, the correlators hold both templates for a
chirp instead of swapping them twice a sample, and the flow plans the reset
tree, the clock gates' places and the partition clock taps, and recovers
power from cells with slack. Both levels are implemented again on new base
layers with release 3.0's outline, pins, floorplan, macro places, grid and
taps.

Release 3.0 has release 2.1's function at every port and register, cycle for
cycle, and ``ID`` reads revision 3 (interface note, "Changes by release"). It
took release 2.1's change into the RTL, and implemented both levels again on
new base layers for the 125 MHz grade, with release 2.1's outline, pins,
floorplan, power grid and taps; the same layouts are signed off at 115 MHz as
well. Against release 2.1 only the clock and the timing changed.

Release 2.0 has the function of release 1.1, which it took into the RTL, and
its ``ID`` reads revision 2. Both levels were implemented again for new base
layers, with spare-cell clusters and headroom on the antenna rule.

``DISCARD_COUNT`` lives in ``rim_global_regs`` as eight flops behind a clock
gate whose enable is a discard (``overrun`` or ``chirp_cut`` from the sequencer,
which never rise together), a clearing write or the first cycle after reset, as
the channel's register banks do. A discard in the cycle of a clearing write is
counted after the clear, although the register port never brings the two
together (see "Register port"). The global range is 0x00 to 0x0F, so
``access_address`` is four bits wide, and in release 2.0 addresses 0x09 to
0x0F read 0 and ignore writes.

Release 1.0 has no ``DISCARD_COUNT``, its ``ID`` reads revision 0, and its
global range ends at 0x07. Release 1.1 added the count and revision 1. It changed
only the top's own logic and was built as a functional ECO on the routed
release 1.0 top, so ``rim_channel``, the floorplan, the grid, the clock tree and
every release 1.0 cell stayed as they were. Release 1.1 is commit 60910f4,
where make applied the RTL change as a patch to a copy of the release 1.0
source. The ECO ran in three steps:

* The plan (scripts/eco_patch.py) simulated the resynthesized netlist and the
  routed top's netlist on the same random values at registers, ports and
  partition outputs. Registers keep their names through synthesis, scan and
  layout. A register or clock gate whose next state differed, or that was new,
  was changed. Its cone was copied from the new netlist, except where a routed
  net already carried the same function, and the old cells that then drove
  nothing were listed for removal.
* The edit made the changes on the 1.0 database with every 1.0 cell locked
  (its procedures are now in flow/lib/eco.tcl). New cells went to free sites
  near the cells that they share nets with, and each pin with a choice of equal
  nets took the nearest one. The clock gate and the reset-hold flop took the
  nearest leaf of the ``clk_core`` tree with a sink to spare, the gate drove its
  eight flops through a clock buffer as every 1.0 gate does, and the nine new
  scan flops joined chain 17 between two of its flops. Only the touched nets
  were routed again.
* The repair timed the result on extracted wires at both corners. It moved the
  clock gate to the nearby net of the tree whose arrival brought the gate's
  registers nearest the mean arrival of the 1.0 registers, since the gate and
  its buffer add their own insertion, as the tree builder did under the 1.0
  gates. It then ran the 1.0 repair commands and margins with the 1.0 cells
  and the untouched nets held, and put the 1.0 fill cells back wherever no new
  cell took their sites.

The sign-off's ``equiv`` check proved the ECO's layout against the patched
RTL's netlist, and its ``frozen`` check held the ports, pins, outline and the
placement of every 1.0 cell to the 1.0 layout. Run r09 gives the figures.

Release 2.1 adds ``OUT_CHIRPS`` at 0x09 and raises the ``ID`` revision to 3
(interface note, "Changes by release"). It is a metal-only ECO of the routed
release 2.0 top, made with the spare cells alone. No cell is added, removed,
moved or resized, and ``rim_channel`` is release 2.0's. In release 2.1 the 2.0
RTL, bench and model stayed as they were, and make applied the change
(eco/release_2_1.patch) to a copy of them.

In the RTL the count is eight flops in ``rim_global_regs`` behind a
clock gate of their own, as ``DISCARD_COUNT`` is. The gate opens for a last
word taken while the count is below 255, for a clearing write and in the first
cycle after reset. A last word taken in the cycle of a clearing write is
counted after the clear, and unlike a discard it can meet the write at the
ports. The read data of 0x09 takes the count, ``ID`` bit 4 gains a term, and
addresses 0x0A to 0x0F still read 0 and ignore writes.

The ECO (flow/rim_top_eco/ at commit c492da9) runs in three steps:

* The plan (scripts/eco_plan.py) takes the change as written by function in
  eco/release_2_1_cones.sv, mapped onto the spare cells' types alone. Each
  input of the cones is a routed net found by simulated function, that is, a
  net whose values equal the input's function of registers and ports on every
  random pattern. A resynthesis refolds constants and renames cells, so the
  change is never taken from a difference of two netlists. The plan picks
  free spares near their connection points, the clusters around the register
  port first, and used spares keep their names. A new net longer than 300 um
  gets a spare buffer beside its driver. The new flops take the reset net that
  the reference netlist (the patched copy, synthesized) gives the new
  register, the core reset after its synchronizer and test-mode control, from
  the copy of its buffer tree nearest each flop with room under the fanout
  limit of 8, and they join a chain of the top's core domain.
* The edit wires the used spares into the 2.0 database and writes the list
  of touched nets before anything is routed: tie nets that lose pins, the
  split read-data nets and scan link, and the tapped clock, reset and enable
  nets. The clock comes from an ungated ``clk_core`` tree net above the clock
  gates, through a spare clock buffer and the spare clock gate, so the count
  is clocked whichever bank is enabled. A second spare clock buffer behind the
  gate drives the eight flops, which the smallest gate cannot do within the
  clock slew limit. Of the candidate nets, the one that puts the new flops
  nearest the register block's mean arrival, inside its spread, is kept.
* The route takes only the listed nets, with the wires of every other net
  held fixed. The router's timing repeaters stay off, and antennas are mended
  by bridges to a higher layer. A spare whose pin the router cannot reach
  while the other wires are held stops the route, and the plan is made again
  without it. The strict antenna check of the merged GDS must then find no
  gate above 90% of a rule. A net above it would need a spare diode, a step
  that release 2.1 did not need and that the flow does not take by itself.

The ECO's sign-off (``rim_top_eco``) proves the layout against the
synthesized patched copy, and its ``frozen`` figures bound the rerouted nets
by the length of the touched-net list. Hold at the fast corner is read on
every sink of the tapped clock net in all three modes.
