Ayutthaya-RIM interface
=======================

Ayutthaya-RIM takes the four dechirped ADC lanes of the radar front end, removes
the spans where a sweeping interferer crosses the IF band, and streams the
cleaned chirps to the range FFT. This note gives everything that can be seen at
the ports of ``rim_top`` and of the partition ``rim_channel``, and the register
map. It is the reference for the testbench: every number that a check needs is
given here once. RIM-L, the derivative for chirps of up to 1,024 samples, has
the same ports and registers under ``rim_top_long`` and ``rim_channel_long``
except where its own section says.

All ports are active high unless their name ends in ``_n``. Every input is
sampled, and every output launched, on the rising edge of the clock named for
its interface.

Top-level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``
     - in
     - core clock, 125 MHz (8.000 ns) or 115 MHz (8.695 ns) by speed grade, RIM-L at 115 MHz only
   * - ``rst_core_n``
     - in
     - core reset, asynchronous assert
   * - ``clk_adc``
     - in
     - ADC clock, 50 MHz (20 ns), asynchronous to the other clocks
   * - ``rst_adc_n``
     - in
     - ADC-side reset, asynchronous assert
   * - ``clk_reg``
     - in
     - register port clock, 25 MHz (40 ns), asynchronous to the other clocks
   * - ``rst_reg_n``
     - in
     - register port reset, asynchronous assert

The design is signed off at two speed grades on the same layouts, 125 MHz and
115 MHz. They differ only in the ``clk_core`` period, and ``clk_adc`` and
``clk_reg`` are the same at both. Every count of core cycles or sample periods
on this page holds at both grades. The function, the output margin, the chirp
queue and the readout list hold for any ``clk_adc`` up to half the ``clk_core``
rate, at which a word arrives in every sample period and the figures are
counted. Timing is signed off at the rated clocks.

ADC capture (``clk_adc``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``adc_data[63:0]``
     - in
     - four signed 16-bit samples, lane n in bits 16n+15 to 16n; lane n feeds channel n
   * - ``adc_valid``
     - in
     - the word is offered in this cycle; there is no back-pressure
   * - ``adc_first``
     - in
     - with ``adc_valid``, the word holds the first sample of a chirp

The ADC may offer a word in every ``clk_adc`` cycle. Each word is taken or
dropped as a whole, for all four lanes together.

Output stream (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``out_data[63:0]``
     - out
     - four signed 16-bit corrected samples of one index, lane n is channel n
   * - ``out_valid``
     - out
     - a word is offered
   * - ``out_last``
     - out
     - with ``out_valid``, the word is the last of its chirp
   * - ``out_ready``
     - in
     - the receiver takes the offered word in this cycle

A word is transferred in each cycle in which ``out_valid`` and ``out_ready`` are
both high. Once ``out_valid`` is high, it stays high and ``out_data`` and
``out_last`` stay unchanged until the word is taken. ``out_ready`` may depend on
nothing of ours and may be held low for any time. Words of one chirp leave in
sample order, and chirps leave in the order of their first ADC words. The
stream delivers at most one word every two core cycles.

Register port (``clk_reg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``reg_req``
     - in
     - request, held high until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read; stable while ``reg_req`` is high
   * - ``reg_addr[7:0]``
     - in
     - register address; stable while ``reg_req`` is high
   * - ``reg_wdata[15:0]``
     - in
     - write data; stable while ``reg_req`` is high
   * - ``reg_rdata[15:0]``
     - out
     - read data, valid while ``reg_ack`` is high after a read, else 0
   * - ``reg_ack``
     - out
     - the access is done

The port is a four-phase handshake. The host raises ``reg_req`` with address,
direction and data stable. We raise ``reg_ack`` when the access is done and, for
a read, ``reg_rdata`` is valid. The host then lowers ``reg_req``, and we lower
``reg_ack`` after it. The host starts the next access only once ``reg_ack`` is
low. A write has taken effect in the core domain by the time ``reg_ack`` rises,
and a read returns the value that the register held at one instant between the
rise of ``reg_req`` and the rise of ``reg_ack``. An access takes about 15
``clk_reg`` cycles from the rise of ``reg_req`` to the fall of ``reg_ack``.

Test (shift clocks)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``test_mode``
     - in
     - 1 in scan test; held 0 in functional use and during memory BIST
   * - ``scan_en``
     - in
     - shift enable of the scan chains; held 0 in functional use
   * - ``scan_in[20:0]``
     - in
     - chain inputs
   * - ``scan_out[20:0]``
     - out
     - chain outputs; held low while ``test_mode`` is 0

Chains 0 to 15 are the channels' (channel n holds chains 4n to 4n+3), chains 16
and 17 are the top's core domain, 18 and 19 the ``clk_adc`` domain and 20 the
``clk_reg`` domain. In the RTL the chains are not yet stitched and
``scan_out`` is 0; the stitched netlist follows the same numbering.

Register map
------------

Registers are 16 bits wide. Reserved bits read 0 and ignore writes. A reserved
address reads 0 and ignores writes. Every register except ``DROP_COUNT`` lives
in the core domain and is reset by ``rst_core_n`` only. ``DROP_COUNT`` is held
in the ``clk_adc`` domain, and ``rst_adc_n`` alone clears it. The table gives
``rim_top``'s values, and RIM-L's ``CHIRP_LEN`` and ``ID`` are in its section.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - rw
     - 0x0001
     - bit 0 ``RUN``: take ADC words; bit 1 ``BIST_START``: writing 1 starts a memory BIST pass, reads 0
   * - 0x01
     - ``CHIRP_LEN``
     - rw
     - 512
     - bits 9:0, samples per chirp; a write below 64 stores 64, above 512 stores 512
   * - 0x02
     - ``COMMIT``
     - rw
     - 0
     - any write requests a commit of the channel registers; bit 0 reads 1 while a commit is pending
   * - 0x03
     - ``STATUS``
     - r, w1c
     - 0
     - see below
   * - 0x04
     - ``DROP_COUNT``
     - r
     - 0
     - bits 7:0, ADC words dropped by the capture since the last ADC-side reset, saturating at 255
   * - 0x05
     - ``BIST_FAIL0``
     - r
     - 0
     - bits 4:0 channel 0, bits 9:5 channel 1, bits 14:10 channel 2, one bit per macro
   * - 0x06
     - ``BIST_FAIL1``
     - r
     - 0
     - bits 4:0 channel 3
   * - 0x07
     - ``ID``
     - r
     - 0x5230 + ``NUM_SLOPES``
     - bits 15:8 0x52; bits 7:4 the revision, 3; bits 3:0 ``NUM_SLOPES``
   * - 0x08
     - ``DISCARD_COUNT``
     - r, w clears
     - 0
     - bits 7:0, chirps discarded since the last core reset or clearing write, saturating at 255
   * - 0x09
     - ``OUT_CHIRPS``
     - r, w clears
     - 0
     - bits 7:0, chirps sent since the last core reset or clearing write, saturating at 255
   * - 0x10 + 16c + r
     - channel c register r
     - rw
     - see below
     - c is 0 to 3
   * - 0x50 + r
     - all channels' register r
     - w, r
     - see below
     - a write goes to all four channels; a read returns channel 0's

``STATUS`` bits. A sticky bit is set by the event and cleared by writing 1 to
it; an event in the same cycle as the clearing write keeps it set.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - kind
     - meaning
   * - 0
     - ``CAPTURE_DROP``
     - sticky
     - set when a word dropped by the capture (FIFO full, or core domain in reset) raises ``DROP_COUNT``; a drop at 255, or one that ``rst_adc_n`` clears before the core has seen it, need not set it
   * - 1
     - ``OVERRUN``
     - sticky
     - a chirp was dropped because the line-buffer ring was full
   * - 2
     - ``CHIRP_CUT``
     - sticky
     - a chirp was discarded because it was cut short
   * - 3
     - ``BIST_BUSY``
     - live
     - a BIST pass is running
   * - 4
     - ``BIST_DONE``
     - sticky
     - a BIST pass ended
   * - 5
     - ``BIST_ERROR``
     - live
     - any bit of ``BIST_FAIL0`` or ``BIST_FAIL1`` is set

``DISCARD_COUNT`` counts the chirps that ``OVERRUN`` and ``CHIRP_CUT`` report,
one for each discarded chirp, however many causes it has. A chirp whose first
word meets a full ring is discarded whole and counts once. The count stops at 255. A
write of any value clears it. The table gives the outcome where a discard and
an access meet. A write takes effect in one core cycle between the rise of
``reg_req`` and the rise of ``reg_ack``, and a read returns the value of one
core cycle in that span.

.. list-table::
   :header-rows: 1

   * - event
     - ``DISCARD_COUNT`` afterwards
   * - a discard, count below 255
     - count + 1
   * - a discard, count at 255
     - 255
   * - a write
     - 0
   * - a discard in the same core cycle as a write
     - 1
   * - a discard while a write is in progress
     - counted if it comes in or after the cycle in which the write takes effect, else cleared with the rest
   * - a discard during a read's access
     - either the value before the discard or the value after it is returned
   * - a core reset
     - 0
   * - chirps discarded by a BIST start
     - unchanged, as they set neither status bit

``OUT_CHIRPS`` counts the chirps sent on the output stream, one for each core
cycle in which ``out_valid``, ``out_ready`` and ``out_last`` are all high. The
count stops at 255, and bits 15:8 read 0. A write of any value clears it.
Accesses take effect and return values as for ``DISCARD_COUNT``, but a last
word can be taken in any core cycle, so it can meet a clearing write at the
ports.

.. list-table::
   :header-rows: 1

   * - event
     - ``OUT_CHIRPS`` afterwards
   * - a last word taken, count below 255
     - count + 1
   * - a last word taken, count at 255
     - 255
   * - a write
     - 0
   * - a last word taken in the core cycle in which a write takes effect
     - 1
   * - a last word taken while a write is in progress
     - counted if it is taken in or after the cycle in which the write takes effect, else cleared with the rest
   * - a last word taken during a read's access
     - either the value before the word or the value after it is returned
   * - a core reset
     - 0
   * - ``rst_reg_n`` alone
     - unchanged
   * - ``rst_adc_n`` alone
     - unchanged

Channel registers
~~~~~~~~~~~~~~~~~

Each channel has its own set. A write goes into a shadow copy, and a read
returns the shadow copy. The channel works from an active copy, which takes
the whole shadow set at the first chirp start after a commit (see
"Configuration changes"). Gains are unsigned fractions with 14 fraction bits
(16384 is 1.0).

.. list-table::
   :header-rows: 1

   * - r
     - name
     - reset
     - fields
   * - 0
     - ``ALPHA``
     - 4096
     - forward-filter gain α, bits 13:0; a write above 16383 stores 16383
   * - 1
     - ``BETA``
     - 1024
     - forward-filter gain β, bits 13:0; clamped as ``ALPHA``
   * - 2
     - ``SMOOTH_GAIN``
     - 8192
     - smoother gain g, bits 13:0; clamped as ``ALPHA``
   * - 3
     - ``THRESHOLD``
     - 0x2000
     - detector threshold T, bits 15:0
   * - 4
     - ``GUARD``
     - 4
     - guard G in samples, bits 3:0
   * - 5
     - ``OUTPUT_SELECT``
     - 0
     - bit 0: 0 sends the cleaned sample, 1 the raw sample
   * - 6 + 2s
     - ``SLOPE_COS``\ s
     - see table
     - sign template of slope s, cosine phase, bit i for tap i
   * - 7 + 2s
     - ``SLOPE_SIN``\ s
     - see table
     - sign template of slope s, sine phase

Slope registers exist for s below ``NUM_SLOPES``; the others are reserved.
Clamping applies to the whole 16-bit written value, so ``ALPHA`` written with
0x4000 or 0xFFFF reads 0x3FFF, and ``CHIRP_LEN`` written with 0x0400 reads 512.
The active set leaves a core reset with the same values as the shadow set.

Reset values of the slope templates. Bit i is set where the template tap is
-1. They are the signs of cos and sin of π μ (i - 7.5)² with μ = (s + 1) / 32.

.. list-table::
   :header-rows: 1

   * - s
     - μ
     - ``SLOPE_COS``
     - ``SLOPE_SIN``
   * - 0
     - 1/32
     - 0x700E
     - 0xC003
   * - 1
     - 1/16
     - 0x581A
     - 0xB00D
   * - 2
     - 3/32
     - 0xAC35
     - 0xD81B
   * - 3
     - 1/8
     - 0xD42B
     - 0xE817
   * - 4
     - 5/32
     - 0xF42F
     - 0x1818

Chirps and samples
------------------

A chirp starts with an ADC word that has ``adc_first`` set and holds
``CHIRP_LEN`` words, the value being taken when that first word is dispatched.
Lengths from 64 to 512 are legal in ``rim_top``. Output word i of a chirp
carries sample i of each channel, computed as the specification defines it, and
the last word has ``out_last`` set. A chirp leaves complete or not at all,
except when BIST starts (below).

The sequencer takes words from the capture FIFO at most one every two core
cycles, which is every 16.0 ns at 125 MHz and every 17.39 ns at 115 MHz. At
either grade an ADC at 50 MHz therefore never fills the FIFO in normal use.
Each word is handled as follows.

.. list-table::
   :header-rows: 1

   * - state and word
     - outcome
   * - no chirp in progress, word without ``adc_first``
     - the word is discarded
   * - no chirp in progress, word with ``adc_first``
     - a chirp starts with this word
   * - chirp in progress, ordinary word
     - the word is the next sample; the chirp ends with word ``CHIRP_LEN``
   * - chirp in progress, word with ``adc_first`` (first is early)
     - the chirp in progress is discarded and ``CHIRP_CUT`` set; a chirp starts with this word
   * - chirp complete, more words before the next ``adc_first`` (first is late)
     - those words are discarded without a status
   * - a word was lost in the capture before this word
     - a chirp in progress is discarded and ``CHIRP_CUT`` set; the word starts a chirp if it has ``adc_first``, else it is discarded
   * - the line-buffer ring has no free word for the next sample
     - the chirp in progress is discarded, ``OVERRUN`` is set and words are discarded until the next ``adc_first``

A discarded chirp never reaches the output; none of its samples appear, and
the chirps before and after it are unaffected. Its samples do count in the
running low-band energy that chooses the highpass corner.

``CTRL.RUN`` low stops the sequencer taking words. The FIFO then fills, and
further words are dropped, counted in ``DROP_COUNT`` and flagged in
``CAPTURE_DROP``. A chirp in progress when ``RUN`` falls is discarded with
``CHIRP_CUT``. After ``RUN`` rises again, words are discarded until the next
``adc_first``.

Output back-pressure
~~~~~~~~~~~~~~~~~~~~

In ``rim_top`` chirps are stored in a ring of 1,536 words. With back-to-back
512-sample chirps and ``out_ready`` held high, the output runs 466 sample
periods (932 core cycles) ahead of the point at which the input would overwrite
a word not yet sent. A stall of ``out_ready`` uses up that margin, and the
margin is won back only while the input is idle, because the output cannot run
faster than the input. When the margin is used up, the chirp being filled is
discarded whole and ``OVERRUN`` is set, which frees one chirp's worth of
margin. No word is repeated, lost from a chirp that is sent, or sent out of
order, for any pattern of ``out_ready``.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A channel register write changes only the shadow copy, so writes during a chirp
do not disturb it. A write to ``COMMIT`` makes a commit pending. At the next
chirp start all four channels copy their whole shadow set into the active set,
and the pending bit clears. The commit applies to every chirp whose first word
is dispatched after the ``COMMIT`` access was acknowledged; for a chirp whose
first word is dispatched while that access is in progress, either outcome may
occur, identically in all channels. A commit also applies at a chirp start that
is later discarded.

Each chirp keeps the active set that it started with through all of its
processing: the highpass and detector while it fills, the forward filter while
it drains, the smoother gain until its smoothing ends, and ``OUTPUT_SELECT``
through its readout. ``CHIRP_LEN`` is not shadowed; a new value applies from the
next chirp start.

Memory BIST
~~~~~~~~~~~

Writing ``CTRL.BIST_START`` while no pass runs starts a March C- pass over all
20 macros. A ``BIST_START`` written while a pass runs is ignored, and ``RUN``
is written as usual. At the start, every chirp in the channels is discarded,
the output keeps only the word that it offers at that moment (it stays offered
until taken), and the chirp that was leaving ends without ``out_last``. While
the pass runs, ADC words are taken from the FIFO and discarded only while
``RUN`` is high. ``BIST_BUSY`` is high throughout. The chirps that a BIST start
discards set neither ``CHIRP_CUT`` nor ``OVERRUN``, also when the same ``CTRL``
write lowers ``RUN``. At the end, ``BIST_DONE`` is set, ``BIST_FAIL0`` and
``BIST_FAIL1`` hold the pass's result (cleared at each start), and words are
discarded until the next ``adc_first``. In ``rim_top`` a pass takes 5,150 core
cycles or fewer.

Resets
------

Each reset may be asserted at any time, alone or with the others, and must be
held low for at least 200 ns. That covers four cycles of the slowest clock,
which every synchronizer and crossing needs to see it.

.. list-table::
   :header-rows: 1

   * - reset alone
     - own domain
     - effect in the other domains
   * - ``rst_core_n``
     - everything in the core domain returns to its reset value: registers, chirps, the rings, the packer; ``out_valid`` is low from the assertion until after the release
     - ADC words offered while the core is in reset, and until the capture sees the release, are dropped and counted, except those that an ADC reset drops without a count (``rst_adc_n`` row); ``reg_ack`` stays low, and a request made meanwhile is carried out after the release. An access that the core completed before the assertion may still be acknowledged, with its correct read data, in the first two ``clk_reg`` cycles after it. A request already acknowledged is not carried out again, however long the host holds ``reg_req``
   * - ``rst_adc_n``
     - the capture's write side and ``DROP_COUNT`` clear. Words offered meanwhile and at the first two rising ``clk_adc`` edges after the release are dropped without a count, the word at the third edge is dropped and counted, and words are taken from the fourth edge
     - the core clears the FIFO's read side, discards a chirp in progress with ``CHIRP_CUT``, and discards words until the next ``adc_first``; registers and chirps already filled are unaffected
   * - ``rst_reg_n``
     - the register front end clears, and ``reg_ack`` is low until the release. A request raised while ``rst_reg_n`` is low is carried out after the release
     - the core abandons a request not yet carried out; a write is carried out entirely or not at all, and registers keep their values

After a core reset the first access may come in the first ``clk_reg`` cycle
after ``rst_reg_n`` and ``rst_core_n`` are both released; it is acknowledged once
the core has left reset. ADC words are taken once the capture has seen both
releases, which for ``rst_adc_n`` is from the fourth rising ``clk_adc`` edge
after its release, and the sequencer starts with the next ``adc_first``.

Partition ports
---------------

``rim_channel`` sees only ``clk_core``. Every input is captured in a register
inside the partition and every output is driven from one, with at most one gate
between pin and register. Samples reach all four channels in the same cycle,
so the channels stay in step.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``, ``rst_core_n``
     - in
     - clock, and the core reset already synchronized in the top
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - test, as at the top
   * - ``smp_valid``
     - in
     - a sample is dispatched in this cycle; never in two consecutive cycles
   * - ``smp_first``
     - in
     - with ``smp_valid``, the sample is the first of a chirp
   * - ``smp_data[15:0]``
     - in
     - signed sample
   * - ``seq_last``
     - in
     - with ``smp_valid``, the sample is the last of its chirp
   * - ``seq_abort``
     - in
     - one-cycle pulse, never with ``smp_valid``: discard the chirp being filled
   * - ``seq_clear``
     - in
     - level: discard every chirp, return the rings to address 0 and hold the datapath idle
   * - ``cfg_valid``
     - in
     - one-cycle register access to this channel
   * - ``cfg_write``
     - in
     - 1 for a write
   * - ``cfg_addr[3:0]``
     - in
     - channel register r
   * - ``cfg_wdata[15:0]``
     - in
     - write data
   * - ``cfg_commit``
     - in
     - one-cycle pulse: a commit is pending
   * - ``cfg_rdata[15:0]``
     - out
     - read data, valid three cycles after a read's ``cfg_valid`` at the port, held until the next access
   * - ``rdo_valid``
     - out
     - a corrected sample is delivered in this cycle
   * - ``rdo_last``
     - out
     - with ``rdo_valid``, the last sample of a chirp
   * - ``rdo_data[15:0]``
     - out
     - corrected sample
   * - ``rdo_ready``
     - in
     - stop signal from the packer: while low the readout issues no new read
   * - ``bist_en``
     - in
     - BIST owns the five macros
   * - ``bist_write``, ``bist_read``
     - in
     - March operation in this cycle, on the address below, at every macro
   * - ``bist_addr[8:0]``
     - in
     - March address (``bist_addr[9:0]`` in ``rim_channel_long``)
   * - ``bist_data``
     - in
     - data background bit, written to every bit of a word and expected on read
   * - ``bist_clear``
     - in
     - one-cycle pulse: clear the fail flags
   * - ``bist_fail[4:0]``
     - out
     - sticky fail flag per macro: bits 0 to 2 line buffers 0 to 2, bits 3 and 4 forward stores 0 and 1

``rdo_valid`` is a push without a handshake. After ``rdo_ready`` falls at the
port, at most four more samples are delivered. The packer holds ``rdo_ready``
high only while each lane FIFO has room for that many words.

Changes by release
------------------

Release 1.1 added ``DISCARD_COUNT`` at 0x08 and the revision in ``ID`` bits
7:4. Release 2.0 has the registers and function of release 1.1 and raises the
revision to 2. Release 2.1 adds ``OUT_CHIRPS`` at 0x09 and raises the revision
to 3. Release 3.0 has the registers and function of release 2.1 and keeps
revision 3. It changes only the clock and the timing. The core clock runs at
125 MHz, and the same layouts also serve 115 MHz, the clock of every earlier
release. Release 4.0 changes nothing at the ports or in the registers: every
port, register, reset value and latency is release 3.0's, and it lowers only
the power. Software tells releases 1.0 to 2.1 apart by ``ID`` bits 7:4, and
releases 3.0 and 4.0 read as 2.1 does. With ``NUM_SLOPES`` at 3, as built,
``ID`` reads 0x5203 in release 1.0, 0x5213 in 1.1, 0x5223 in 2.0 and 0x5233 in
2.1, 3.0 and 4.0.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - address 0x08
     - address 0x09
     - ``clk_core``
   * - 1.0
     - 0x5200 + ``NUM_SLOPES`` (revision 0)
     - reserved, reads 0 and ignores writes
     - reserved, reads 0 and ignores writes
     - 115 MHz
   * - 1.1
     - 0x5210 + ``NUM_SLOPES`` (revision 1)
     - ``DISCARD_COUNT``
     - reserved, reads 0 and ignores writes
     - 115 MHz
   * - 2.0
     - 0x5220 + ``NUM_SLOPES`` (revision 2)
     - ``DISCARD_COUNT``
     - reserved, reads 0 and ignores writes
     - 115 MHz
   * - 2.1
     - 0x5230 + ``NUM_SLOPES`` (revision 3)
     - ``DISCARD_COUNT``
     - ``OUT_CHIRPS``
     - 115 MHz
   * - 3.0
     - 0x5230 + ``NUM_SLOPES`` (revision 3)
     - ``DISCARD_COUNT``
     - ``OUT_CHIRPS``
     - 125 MHz or 115 MHz
   * - 4.0
     - 0x5230 + ``NUM_SLOPES`` (revision 3)
     - ``DISCARD_COUNT``
     - ``OUT_CHIRPS``
     - 125 MHz or 115 MHz

Everything else on this page holds for every release.

RIM-L, the 1024-sample derivative
---------------------------------

RIM-L takes chirps of up to 1,024 samples. Its top level is ``rim_top_long``,
with the partition ``rim_channel_long`` placed four times as ``u_ch0`` to
``u_ch3``. Every port, register, reset value, latency and rule on this page
holds for RIM-L as well, except for the items below. RIM-L is signed off at
115 MHz alone, so its ``clk_core`` runs at 8.695 ns, and the stream delivers
at most one word every two core cycles, as in ``rim_top``.

.. list-table::
   :header-rows: 1

   * - item
     - ``rim_top``
     - ``rim_top_long``
   * - ``clk_core``
     - 125 MHz or 115 MHz
     - 115 MHz
   * - ``CHIRP_LEN`` (0x01) reset value
     - 512
     - 1024
   * - ``CHIRP_LEN`` field
     - bits 9:0
     - bits 10:0
   * - ``CHIRP_LEN`` clamp
     - a write below 64 stores 64, above 512 stores 512
     - a write below 64 stores 64, above 1024 stores 1024
   * - legal chirp lengths
     - 64 to 512
     - 64 to 1,024
   * - ``ID`` (0x07)
     - 0x5230 + ``NUM_SLOPES`` (revision 3), 0x5233 as built
     - 0x5280 + ``NUM_SLOPES`` (revision 8), 0x5283 as built
   * - line-buffer ring
     - 1,536 words
     - 3,072 words
   * - output margin with back-to-back longest chirps
     - 466 sample periods (932 core cycles)
     - 978 sample periods (1,956 core cycles)
   * - BIST pass, ``BIST_BUSY`` high
     - at least 5,120 core cycles
     - at least 10,240 core cycles
   * - BIST pass, ``BIST_DONE`` set
     - within 5,150 core cycles (44.8 us at 115 MHz)
     - within 10,270 core cycles (89.3 us)
   * - partition port ``bist_addr``
     - ``bist_addr[8:0]``
     - ``bist_addr[9:0]``

``CHIRP_LEN`` clamps the whole 16-bit value, as in ``rim_top``, so a write of
0x0400 reads 1024 and one of 0x0800 reads 1024. The revision field tells the
blocks apart: software reads 8 in ``ID`` bits 7:4 from RIM-L, and 0 to 3 from
the 512-sample block's releases. RIM-L's margin is derived in the specification
("RIM-L, the 1024-sample derivative"). The resets keep their 200 ns minimum,
since it rests on the synchronizers alone.
