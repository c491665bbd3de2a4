=======================
Cividale-RXBB interface
=======================

The block has four interfaces. The ADC port on the south edge delivers
samples on ``clk_adc``. The link-controller port on the north edge opens and
closes receive windows and takes symbols on ``clk_core``. The AHB-Lite
slave on the north edge gives the host the registers and the payload buffer
on ``hclk``. The scan port on the west edge is used in ``shift`` only. This
document gives what you see at those ports, fully enough to verify the
block from them. The design behind them is described in *Cividale-RXBB
receive baseband*.

Every ``adc_*`` and ``lc_*`` input is registered in a flip-flop at the port
with no logic in front of it. The AHB control inputs pass through the
address-phase decode into the response flip-flops, which leaves about 7 ns
after the 6.2 ns input budget. Every ``lc_*`` and ``h*`` output comes
straight from a flip-flop. All clocks are used on their rising edge.


Ports
=====

Budgets count from the mean arrival of the port's clock at the block's
registers, except for the ADC inputs, which count from the ``clk_adc`` pin.
An input budget gives the latest and earliest arrival after the edge. An
output budget gives the time that the receiving logic needs before the next
edge, and the output must not change before the edge itself. Every input is
assumed to be driven by sg13g2_buf_4, and every output drives 10 fF.

ADC
---

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 12 10 42

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk_adc``
     - in
     - 1
     -
     - south
     - 24 MHz, 1:6 of ``clk_core``, rising edge within 0.15 ns of a
       ``clk_core`` rising edge
   * - ``rst_adc_n``
     - in
     - 1
     - none
     - south
     - Asynchronous, synchronized inside for assertion and release
   * - ``adc_i``, ``adc_q``
     - in
     - 12 each
     - ``clk_adc``
     - south
     - Valid 16.0 ns max and 1.0 ns min after ``clk_adc`` at the pin

Link controller
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 12 10 36

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - 144 MHz
   * - ``rst_core_n``
     - in
     - 1
     - none
     - north
     - Asynchronous, synchronized inside for assertion and release
   * - ``lc_rx_start``, ``lc_rx_stop``
     - in
     - 1 each
     - ``clk_core``
     - north
     - 3.1 ns max, 0.3 ns min
   * - ``lc_channel``
     - in
     - 7
     - ``clk_core``
     - north
     - 3.1 ns max, 0.3 ns min
   * - ``lc_payload_mod``
     - in
     - 2
     - ``clk_core``
     - north
     - 3.1 ns max, 0.3 ns min
   * - ``lc_payload_mod_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - 3.1 ns max, 0.3 ns min
   * - ``lc_sym_ready``
     - in
     - 1
     - ``clk_core``
     - north
     - 3.1 ns max, 0.3 ns min
   * - ``lc_sym_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - 2.8 ns
   * - ``lc_sym_data``
     - out
     - 3
     - ``clk_core``
     - north
     - 2.8 ns
   * - ``lc_sym_kind``
     - out
     - 2
     - ``clk_core``
     - north
     - 2.8 ns
   * - ``lc_sync_found``
     - out
     - 1
     - ``clk_core``
     - north
     - 2.8 ns

AHB-Lite
--------

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 12 10 36

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
   * - ``hclk``
     - in
     - 1
     -
     - north
     - 72 MHz, 1:2 of ``clk_core``, rising edge within 0.15 ns of a
       ``clk_core`` rising edge
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - 6.2 ns max, 0.5 ns min (synchronous)
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - ``hclk``
     - north
     - 6.2 ns max, 0.5 ns min
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - north
     - 6.2 ns max, 0.5 ns min
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - north
     - 6.2 ns max, 0.5 ns min
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - north
     - 6.2 ns max, 0.5 ns min
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - 6.2 ns max, 0.5 ns min
   * - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - ``hclk``
     - north
     - 7.0 ns
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - 7.0 ns

Scan and test
-------------

The scan budgets apply in ``shift`` and count from the mean arrival of
``scan_clk``. They are derived in the section Implementation flow of
*Cividale-RXBB receive baseband*. In ``shift`` every ``lc_*`` and ``h*``
output toggles and is given the ``scan_out`` budget, and all three resets
must be held high.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 12 10 36

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - 50 MHz, ``shift`` only
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - west
     - 8.0 ns max, 1.0 ns min
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - west
     - 8.0 ns


Registers
=========

The host sees 32-bit registers at byte addresses 0x000 to 0x0FF and the
payload buffer at 0x400 to 0x7FF. Only word accesses are allowed.
Addresses in the register range that are not listed read 0, ignore writes
and answer OKAY, and bits that are not listed read 0, except in the four
config registers, which keep every bit that is written. W1C bits are cleared
by writing 1 and keep their value where 0 is written. RO registers ignore
writes. The meaning of each unit's config and status fields is given in
that unit's section of *Cividale-RXBB receive baseband*.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52584242
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``rx_enable``, [1] ``notch_enable``, [2] ``capture_enable``,
       [5:4] ``capture_tap``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] window open, [1] detector busy, [4:2] armed sections, [5]
       ``lc_sync_found``, [6] window closing (from the window end until
       every unit clock has stopped)
   * - 0x00C
     - ``FLAGS``
     - W1C
     - 0
     - [0] ``start_refused``, [1] ``channel_refused``, [2]
       ``fifo_overflow``, [3] ``payload_more``, [4] ``arm_missed``
   * - 0x010
     - ``WINDOW``
     - RO
     - 0
     - [6:0] channel of the last accepted start
   * - 0x014
     - ``WINDOW_SAMPLE``
     - RO
     - 0
     - [23:0] ``SAMPLE_COUNT`` value of the first captured sample of the
       last window
   * - 0x018
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [23:0] front-end samples since the core reset, wrapping. The first
       sample after the reset is sample 0.
   * - 0x020
     - ``SYNC_WORD_LO``
     - RW
     - 0
     - Sync word bits 31:0, bit 0 received first
   * - 0x024
     - ``SYNC_WORD_HI``
     - RW
     - 0
     - Sync word bits 63:32
   * - 0x028
     - ``DEMOD_CONFIG``
     - RW
     - 0x0000D406
     - [6:0] ``sync_threshold``, [10:8] ``edr_offset``, [14:12]
       ``track_shift``, [15] ``cfo_enable``
   * - 0x02C
     - ``FRONT_END_CONFIG``
     - RW
     - 0x0000001D
     - [3:0] ``dc_shift``, [4] ``dc_enable``
   * - 0x030
     - ``DETECTOR_CONFIG``
     - RW
     - 0x00581802
     - [2:0] ``average_shift``, [15:8] ``threshold``, [23:16] ``floor``
   * - 0x034
     - ``NOTCH_CONFIG``
     - RW
     - 0x002A2BD7
     - [3:0] ``pole_shift``, [7:4] ``mu_shift``, [8] ``normalize``, [9]
       ``restore``, [13:10] ``acquisition_shift``, [17:14]
       ``acquisition_length``, [19:18] ``payload_pole_step``, [21:20]
       ``payload_step``
   * - 0x038
     - ``ARM_CYCLES``
     - RO
     - 0
     - [15:0] cycles from the last captured sample to the end of arming,
       for the last window that reached arming. [31] set when a window ends
       before arming, cleared by the next arming.
   * - 0x03C
     - ``SAMPLE_BUSY_MAX``
     - RO, a write clears
     - 0
     - [7:0] longest occupancy by one sample of the notch loop or the
       demodulator since the last clear
   * - 0x040
     - ``PEAKS``
     - RO
     - 0
     - [2:0] peak valid, [8:4] bin of peak 0, [13:9] bin of peak 1,
       [18:14] bin of peak 2, loaded at arming
   * - 0x044
     - ``PAYLOAD_BITS``
     - RO
     - 0
     - [13:0] payload bits stored in the current or last window, [31] more
       bits arrived than were stored. In a capture window it counts the
       bits that the demodulator packed, although none were stored.
   * - 0x050, 0x054, 0x058
     - ``NOTCH_COEF0`` to ``NOTCH_COEF2``
     - RO
     - 0
     - [31:16] real and [15:0] imaginary part of the coefficient of
       section 0 to 2 (16384 is 1.0)
   * - 0x070
     - ``FRONT_END_STATUS``
     - RO
     - 0
     - [11:0] ``dc_estimate_i``, [23:12] ``dc_estimate_q``, [31:24]
       ``clip_count``
   * - 0x074
     - ``DETECTOR_STATUS``
     - RO
     - 0
     - [2:0] ``step``, [15:8] ``mean``, [20:16] ``candidates``, [31:24]
       ``windows_armed``
   * - 0x078
     - ``NOTCH_STATUS``
     - RO
     - 0
     - [2:0] sections armed, [4:3], [6:5] and [8:7] source of sections 0
       to 2, [11:9] stored words usable, [14:12] stored words whose valid
       flag was set but whose channel, section or parity check failed (a
       word whose coefficient lies outside the channel is not usable and is
       not counted here), [15] prefetch or write-back busy
   * - 0x07C
     - ``DEMOD_STATUS``
     - RO
     - 0
     - [15:0] ``cfo``, [18:16] ``symbol_phase``, [19] ``sync_found``,
       [26:20] ``sync_errors``, [28:27] ``payload_mode``, [29]
       ``decided``

A ``FLAGS`` bit is set by a one-cycle event, except ``payload_more``,
which is set in every cycle in which more payload bits arrive than the
buffer holds.

The payload buffer holds 256 words, word n at 0x400 + 4n, and is read
only. Payload bits are packed LSB first, from the first payload bit after
the header for basic rate or after the EDR sync sequence for EDR, and the
first bit of a symbol goes first. The block does not dewhiten.

``CTRL.capture_tap`` selects what the debug capture records when
``capture_enable`` is 1 at the start of a window. The payload buffer then
holds 256 words from the first sample of the window, I in [31:16] and Q in
[15:0], and the demodulator's payload writes are dropped until the next
window starts.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Tap
     - Words
   * - 0
     - ADC samples as taken (24 Msps), each rail sign-extended to 16 bits
   * - 1
     - Front-end output
   * - 2, 3
     - Notch output


Release 1.1 register changes
----------------------------

Release 1.1 is deferred, and the block of release 1.0.1 does not have
these fields: ``PEAKS`` [31:19] reads 0 and ``NOTCH_CONFIG`` [22] is stored
without function. They are given here for the release that follows.

Release 1.1 starts a fresh notch section between detector bins, on the bin
of its peak plus a fraction of a bin that the detector estimates. The
register map above is that of release 1.0 and still holds. Release 1.1
adds the fields below and changes nothing else that you can see, except
the start coefficients that follow from them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Address
     - Register
     - Reset
     - New field
   * - 0x040
     - ``PEAKS``
     - 0
     - [23:20], [27:24] and [31:28] fraction of peak 0, 1 and 2, in
       sixteenths of a bin from -7 to +8, loaded at arming with the bins.
       Codes 0 to 8 are 0 to +8, and codes 9 to 15 are -7 to -1. [19]
       reads 0.
   * - 0x034
     - ``NOTCH_CONFIG``
     - 0x002A2BD7
     - [22] ``coarse_start``, reset 0

The fraction is the detector's estimate of where the interferer lies
between the peak bin and its neighbours. Peak *n* lies near
(bin\ :sub:`n` - 16 + fraction\ :sub:`n` / 16) x 31.25 kHz from the
channel centre. A peak on bin 0 or 31 and a slot without a peak show a
fraction of 0. The fractions are shown whatever ``coarse_start`` and
``notch_enable`` are, in the same way as the bins.

With ``coarse_start`` at 0 a section that does not restore a stored word
starts on the coefficient of its bin plus the fraction. With
``coarse_start`` at 1 it starts on its bin centre, and the block then
behaves as release 1.0 cycle for cycle at every port and in every
register except the ``PEAKS`` fractions. The bit is sampled at arming with
the other ``NOTCH_CONFIG`` fields. It is a disable that resets to 0
because host software of release 1.0 writes the unused bits of
``NOTCH_CONFIG`` as 0, and those writes keep the release 1.1 start.

A restored section is unchanged by release 1.1. It starts from its stored
word, and a stored word still matches a peak within one whole bin. Every
fresh section loads its start at the arming edge, as in release 1.0, so
``NOTCH_COEF0`` to ``NOTCH_COEF2`` show the new starts from that edge on.

Note that ``NOTCH_CONFIG``, as in release 1.0, keeps every bit that is
written, so [31:23] read back as written although they have no function.
Write them as 0.

AHB behaviour
=============

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high in
an address phase. NONSEQ and SEQ are treated alike. IDLE and BUSY
transfers, and cycles with ``hsel`` low, answer OKAY with no wait state.
The slave holds one transfer in its data phase at a time, and a write's
data phase overlaps the next address phase.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Access
     - Wait states
     - Response
   * - Register read
     - 1
     - OKAY
   * - Payload buffer read
     - 2
     - OKAY
   * - Register write
     - 0
     - OKAY
   * - Refused transfer
     - 1
     - ERROR, two cycles

A transfer is refused in these cases:

* ``hsize`` is not 2 (word), or ``haddr[1:0]`` is not 0
* the address lies outside 0x000 to 0x0FF and 0x400 to 0x7FF
* the transfer writes the payload buffer
* the core domain is in reset, by the rule under Resets

The ERROR response takes two cycles. In the first ``hreadyout`` is low and
``hresp`` high, and in the second both are high. A refused write changes
nothing, and ``hrdata`` keeps its value after any ERROR.

A refused transfer issues no request to the core, so it reads no register
and no payload word. A payload read that is answered OKAY reads its word
from the payload SRAM exactly once, and the SRAM is read for nothing else.
Apart from those reads the SRAM is enabled only for the writes of the
demodulator and the debug capture. Note that these rules cannot be seen at
the ports. A register read has no side effect, and every accepted read
loads the read word again before ``hrdata`` takes it, so a read that
reached the core by mistake would change no port and no register that
you can read. The top-level testbench does not check them.

A write is visible to every later read, including a read whose address
phase overlaps the write's data phase. The effects of a write on other
registers appear one core cycle later. For example, a ``STATUS`` read right
behind the write that clears ``rx_enable`` still shows the window open.


Link-controller handshake
=========================

Receive window
--------------

You open a window with a one-cycle pulse on ``lc_rx_start`` and the
channel on ``lc_channel`` in the same cycle. The start is accepted when all
of these hold:

* ``CTRL.rx_enable`` is 1
* no window is pending, open or closing
* ``lc_channel`` is below 80

An accepted start latches the channel into ``WINDOW``. The window opens on
the eleventh front-end sample strobe counted from the third cycle after the
pulse, between 183 and 200 cycles after it. That sample is the first
captured sample, and its sample count goes into ``WINDOW_SAMPLE``. A start
that is accepted while the ADC domain is in reset waits until samples
arrive again.

The detector captures 256 samples (32 us) and arms the notches at most
1,400 cycles after the last of them. The capture must not contain the
packet, so ``lc_rx_start`` must come at least 6,190 core cycles (43.0 us)
before the first preamble sample reaches the ADC pins. The front end adds
34 cycles between the pins and the detector, which is margin in this rule.

You end a window with a one-cycle pulse on ``lc_rx_stop``, or the host ends
it by writing 0 to ``CTRL.rx_enable``. The window then closes. The notch
bank writes its adapted state back and the demodulator writes any partial
payload word, and ``STATUS[6]`` stays high until both are done and the
unit clocks have stopped. The demodulator takes at most 36 cycles of that,
and a start that arrives before the window has closed is refused. A stop
that arrives between an accepted start and the opening of its window is
kept, and the window ends in the cycle after it opens. A stop while no
window is accepted is ignored. A stop in the same cycle as the accepted
start is ignored.

Payload modulation
------------------

The packet header tells the link controller how the payload is modulated.
It drives ``lc_payload_mod`` with ``lc_payload_mod_valid`` high for one or
more cycles during the window, and the block uses the last value given.
Without one the payload is taken as GFSK. The value must arrive no later
than 700 core cycles after the 54th header symbol enters the symbol FIFO,
which is inside the 5 us guard. The symbol is first offered two cycles
later when ``lc_sym_ready`` was high for the symbols before it. The
outputs do not depend on when within the window it arrives up to that
limit. The exact limit is stated in the section Demodulator of
*Cividale-RXBB receive baseband*.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``lc_payload_mod``
     - Payload
   * - 0
     - GFSK (basic rate)
   * - 1
     - pi/4-DQPSK (2 Mb/s EDR)
   * - 2
     - 8DPSK (3 Mb/s EDR)
   * - 3
     - Reserved, taken as GFSK

Symbol stream
-------------

After the sync word the block delivers the 4 trailer bits and the 54
header bits as GFSK symbols, then the payload. For EDR the guard and the
EDR sync sequence are not delivered, and the payload symbols follow with
kind 1 or 2. ``lc_sym_data[0]`` carries the first transmitted bit of a
symbol, and the Gray maps are given in the section Demodulator.
``lc_sync_found`` rises when the sync word is detected and stays high
until the window ends. A window locks to the sync word at most once. From
then on the armed notch sections are narrowed for the payload, as the
section Notch bank states.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``lc_sym_kind``
     - Symbol
     - Data
   * - 0
     - GFSK bit
     - ``lc_sym_data[0]``, other bits 0
   * - 1
     - pi/4-DQPSK symbol
     - ``lc_sym_data[1:0]``
   * - 2
     - 8DPSK symbol
     - ``lc_sym_data[2:0]``
   * - 3
     - Not used
     -

Symbols leave through a 16-entry FIFO, one every 1 us (144 core cycles).
A symbol is transferred in a cycle in which ``lc_sym_valid`` and
``lc_sym_ready`` are both high. ``lc_sym_valid`` is high for single cycles
and never in two cycles running, because the block sees ``lc_sym_ready``
through its port flip-flop one cycle late. A symbol that was not taken is
offered again two cycles later with the same data, so you may hold
``lc_sym_ready`` high or low for any time. While it is low, the FIFO
absorbs 16 symbols.

When the window ends, the symbols that were not taken are discarded. The
last cycle in which ``lc_sym_valid`` can be high is the second cycle after
the cycle in which ``lc_rx_stop`` is high.


ADC port
========

The ADC delivers one complex sample (``adc_i``, ``adc_q``, 12-bit two's
complement) on every rising edge of ``clk_adc``, at 24 Msps. The hop
channel lies at an IF of ((channel mod 4) - 1.5) MHz in that band, because
the radio's synthesizer steps in 4 MHz, and the front end removes it. The
clock is forwarded by the ADC with its data and is synchronous to
``clk_core`` at 1:6. The exact sample timing, from ADC sample to
front-end output, is given in the section Front end of *Cividale-RXBB
receive baseband*.


Resets
======

Each domain has its own reset, and each can be asserted alone. The core
and ADC resets are synchronized inside the block for assertion and
release, and ``hresetn`` is used synchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Reset
     - Effect of the reset alone
     - First transfer accepted
     - Minimum length
   * - ``hresetn``
     - The AHB slave returns to idle. A write whose data were registered
       before the first edge that samples ``hresetn`` low is still
       applied, and a write in its data phase at that edge is dropped. The
       registers, the window and the payload buffer keep their state.
     - The address phase sampled by the first edge that samples
       ``hresetn`` high
     - 2 ``hclk`` cycles
   * - ``rst_core_n``
     - Every core register returns to its reset value, so ``rx_enable``
       is 0 and an open window ends without a write-back. Both valid flag
       sets clear, the payload buffer keeps its contents and the
       link-controller outputs are low. AHB transfers are refused as
       below.
     - ``lc_rx_start`` registered at the third ``clk_core`` edge after
       the pin rises, and an AHB address phase at an ``hclk`` edge from
       that core edge on
     - 2 ``clk_core`` cycles
   * - ``rst_adc_n``
     - No further samples are taken, except one sample of zeros where the
       sample toggle was 1 when the reset took effect. The sample count
       stops, and a pending window waits.
     - The ADC sample on the third ``clk_adc`` edge after the pin rises
     - 2 ``clk_adc`` cycles

A transfer one cycle earlier than the first accepted one is ignored, or
refused with ERROR on the AHB port.

The AHB slave sees the core reset through the synchronizer output, which
goes low at the second core edge that samples the pin low and high at the
second edge that samples it high. At ``hclk`` edge k the slave sees the pin
as it was sampled at the core edge one ``hclk`` cycle before edge k. With
edge 0 the edge that samples the address phase, the slave answers ERROR
when it sees the core in reset at these edges:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transfer
     - ERROR when the core is seen in reset at
   * - Write
     - Edge 0
   * - Register read
     - Edge 0, or edge 1, which gives one OKAY wait cycle followed by the
       two ERROR cycles
   * - Payload buffer read
     - Edge 0, 1 or 2, with the ERROR starting in the cycle after the edge
       that sees it

A write that is answered OKAY lands half an ``hclk`` cycle after its data
phase ends. When a core reset starts between its address phase and that
point, the write is cleared with the rest of the register file. No register
that the host can write survives a core reset, so this cannot be told apart
from a write that landed just before the reset.


Conflicts and ordering
======================

Where two requests can meet on one address or resource, the outcome is
fixed as below. Where no rule is given, the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A host read of a payload word that the demodulator is writing
     - A write that reached the buffer before the read took the port (half
       an ``hclk`` cycle after the read's address phase) is returned. A
       write that meets the read is held for one core cycle, and the read
       returns the old contents. Every later read returns the new word.
   * - A host write of 1 to a ``FLAGS`` bit in the cycle that hardware sets
       it
     - The flag stays set.
   * - A host write to ``SAMPLE_BUSY_MAX`` in the cycle that a busy figure
       is loaded
     - The register holds the loaded figure.
   * - Busy figures of the notch bank and the demodulator in one cycle
     - The register holds the largest of the two and its old value.
   * - A host write to a config register against hardware
     - Free. Hardware never writes the config registers.
   * - A host write to a config register while a window is open
     - ``FRONT_END_CONFIG`` applies from the next sample taken.
       ``NOTCH_CONFIG`` is sampled at arming and holds until the next
       arming. ``DETECTOR_CONFIG``, ``DEMOD_CONFIG`` and the sync word are
       read live by their units, so you must write them only while no
       window is open. A change part way through a window is not
       modelled.
   * - ``lc_rx_start`` during a window, or while the previous window is
       closing
     - Refused. ``FLAGS.start_refused`` is set and stays set until the
       host clears it. Nothing else changes.
   * - ``lc_rx_start`` while ``CTRL.rx_enable`` is 0
     - Refused with ``FLAGS.start_refused``.
   * - ``lc_channel`` of 80 or more with ``lc_rx_start``
     - Refused in any state. Only ``FLAGS.channel_refused`` is set, and no
       memory is addressed.
   * - A full symbol FIFO with ``lc_sym_ready`` low
     - Each new symbol is dropped and sets ``FLAGS.fifo_overflow``. The
       symbols already in the FIFO are delivered in order.
   * - Symbols still in the FIFO when the window ends
     - Discarded.
   * - A payload longer than 8,192 bits
     - The first 8,192 bits are stored. ``PAYLOAD_BITS[31]`` and
       ``FLAGS.payload_more`` are set. Every symbol is still delivered to
       the link controller. A 3-DH5 header and body (8,184 bits) always
       fit, and a maximum 3-DH5 sets the flag because its last CRC byte is
       cut.
   * - A window that ends with a partial payload word
     - The word is written with its unused upper bits at zero before the
       window has closed.
   * - A window that ends before arming
     - ``ARM_CYCLES[31]`` and ``FLAGS.arm_missed`` are set, and no notch
       state is saved. Whether the spectrum history is written depends on
       the step that was cut, as the section Detector states.
   * - The first transfer after each reset
     - As in the reset table.
   * - Any AHB transfer while the core domain is in reset
     - ERROR, by the rule under Resets.
