==============================
Cividale-RXBB receive baseband
==============================

Cividale-RXBB is the receive baseband of a Bluetooth BR/EDR radio. It takes
24 Msps complex samples from the ADC, brings the hop channel to zero at
8 Msps, removes up to three narrowband interferers with adaptive complex
notches, demodulates GFSK, pi/4-DQPSK and 8DPSK, and passes symbols to the
link controller. A host reads the registers and the payload buffer over
32-bit AHB-Lite.

The chip carries one radio and goes into industrial and automotive modules
that share the 2.4 GHz band with Wi-Fi. Narrowband interference inside the
1 MHz hop channel is therefore common, and it is removed before
demodulation. Before each packet the block measures the channel spectrum,
picks the interferers from a per-channel history, and arms the notches
before the access code arrives, so that they settle within its 72 symbols.

The block is hardened flat in IHP SG13G2 as the level ``rxbb`` (top module
``rxbb``), with six kit SRAMs and a planned size of about 50,000 placed
cells (section Planned size). It runs at 144 MHz on ``clk_core`` and must
sign off in two modes, ``func`` and ``shift``, at the slow, typical and
fast corners. The ports
and registers are specified in *Cividale-RXBB interface*, and the review
findings that shaped this plan are kept in *Cividale-RXBB design review*.


Units and data path
===================

The sample stream is carried as data plus a one-cycle strobe. Every unit
runs on ``clk_core`` except the ADC capture stage (``clk_adc``) and the AHB
slave (``hclk``). The detector, notch bank and demodulator sit behind their
own clock gates and stop between windows.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 40 11 11

   * - Unit
     - Module
     - Clock
     - Job
     - Planned cells
     - Counted
   * - ADC capture
     - ``rx_adc_capture``
     - ``clk_adc``
     - Registers ``adc_i`` and ``adc_q`` at the pins and toggles a sample
       flag on every edge.
     - 80
     - 76
   * - Front end
     - ``rx_front_end``
     - ``clk_core``
     - DC removal, NCO and complex mixer on one shared real multiplier,
       3:1 polyphase decimator with 24 symmetric taps.
     - 5,500
     - 9,105
   * - Detector
     - ``rx_detector``
     - ``clk_detector``
     - 256-sample capture, radix-2 FFT with one butterfly, power and log of
       the 32 in-channel bins, history average, peak pick, arming.
     - 7,000
     - 7,387
   * - Notch bank
     - ``rx_notch_bank``
     - ``clk_notch``
     - Three cascaded adaptive complex notch sections on
       ``NOTCH_MULTIPLIERS`` shared complex multipliers, state restore and
       write-back.
     - 6,000 (one multiplier) or 9,500 (two)
     - 12,324 or 17,378
   * - Demodulator
     - ``rx_demod``
     - ``clk_demod``
     - Receive filter, CORDIC phase, GFSK discriminator, sync correlator,
       carrier offset correction, pi/4-DQPSK and 8DPSK detection, symbol
       FIFO, payload packer.
     - 4,500
     - 9,518
   * - Registers
     - ``rx_registers``, ``rx_window``, ``rx_capture``
     - ``clk_core``
     - Register file, window control, payload buffer arbitration, debug
       capture.
     - 2,500
     - 1,889
   * - Host
     - ``rx_host``
     - ``hclk``
     - AHB-Lite slave with one request crossing in and one read word
       crossing back.
     - 600
     - 311
   * - Infrastructure
     - ``rx_clock_mux``, ``rx_clock_gate``, ``rx_reset_sync``, SRAM
       wrappers
     - all
     - Kit cells behind wrappers.
     - 300
     - 770

Planned size
------------

The first estimate, made before any RTL, was 26,400 logic cells with one
notch multiplier and 29,800 with two. With 15 to 20% added for repair,
clock tree and hold cells on IHP, that gave 30,000 to 35,000 placed cells,
and ``NOTCH_MULTIPLIERS`` was to be set after the first synthesis to the
value nearest 32,000 placed cells. The number 32,000 remains the first
estimate.

The first synthesis (run r01, *First synthesis* in the runs folder) showed
that the estimate under-counted the function that the plan asks for. The
counted column of the table above is each unit's own quick Yosys count on
the frozen RTL (``synth -flatten`` and ``abc -D 6944`` against the slow
Liberty). It totals 41,380 cells with one notch multiplier and 46,434 with
two. One multiplier is the setting nearest the estimate, so
``NOTCH_MULTIPLIERS`` is 1. The excess over the estimate is function, not
overhead:

.. list-table:: Excess by unit, one notch multiplier
   :header-rows: 1
   :widths: 18 12 12 58

   * - Unit
     - Estimate
     - Counted
     - Function that accounts for the difference
   * - Front end
     - 5,500
     - 9,105
     - The 3:1 polyphase decimator with 24 symmetric taps (5,787 cells),
       whose two 16 by 14 bit multipliers (about 1,400 cells each) and
       720-bit delay line with its select logic take most of the excess.
   * - Notch bank
     - 6,000
     - 12,324
     - The complex multiplier (4,490 cells), which needs three real 17 by
       16 products a cycle to close the loop within the sample slot, and
       the 240 state valid flags, state prefetch, bin search and restore
       and the update datapath.
   * - Demodulator
     - 4,500
     - 9,518
     - The receive filter (3,043 cells with its taps), added after the
       first estimate, and the carrier offset correction. Without the
       filter the unit counts 6,475 cells.
   * - Detector
     - 7,000
     - 7,387
     - Within 6% of the estimate.
   * - Registers, host, ADC capture
     - 3,180
     - 2,276
     - Below the estimate.
   * - Infrastructure
     - 300
     - 770
     - SRAM wrappers with their read registers and the held write of the
       payload buffer, clock gates, clock muxes and reset synchronizers.

The corrected plan is therefore about 42,500 synthesized cells without
buffers, as flow synthesis gives (42,479 in run r10, with clock gates
inferred), and about 50,000 placed cells, or 55,000 with the clock tree,
repair and hold cells. In run r10 the design holds 49,906 cells after
placement and 54,651 in the final layout. Nothing is padded or removed to
approach the first estimate. The locked ceiling of 64,000 cells still
holds. Area recovery inside the units is possible later work and is not
part of this plan.


Sample schedule
===============

The ADC delivers one sample every 6 core cycles. The front end produces one
8 Msps sample every 18 core cycles, and a 1 us symbol spans 8 samples, or
144 core cycles. Every unit downstream of the front end must finish the
work of one sample within its 18-cycle slot.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Stage
     - Cycles per sample
     - Note
   * - Notch loop, one multiplier
     - 16
     - Three sections armed, twelve products a sample on a multiplier of
       latency 3, with the normalization products.
   * - Notch loop, two multipliers
     - 14
     - Products of one sample split between the multipliers.
   * - Demodulator, filter stage
     - 18
     - 16-tap receive filter, one product per rail and cycle.
   * - Demodulator, decision stage
     - 15
     - Works one slot behind the filter stage. Two CORDIC micro-rotations
       a cycle.
   * - Limit
     - 18
     - Measured as ``SAMPLE_BUSY_MAX``.

The notch loop and the demodulator are measured separately because they
work on different samples in the same slot, and the demodulator reports
its busier stage. The figures are those of the unit testbenches in the
sections Notch bank and Demodulator. The plan had 11 and 10 cycles, before
the notch bank gained its normalization products and the demodulator its
carrier offset correction and receive filter. The filter stage uses the
whole slot, so the demodulator leaves no margin against the limit.


Receive sequence and arming budget
==================================

The link controller opens a window with ``lc_rx_start`` and a channel on
``lc_channel``. The channel is latched and the NCO takes the new
channel's step. The window opens on the eleventh sample strobe after that,
so that the 24-tap decimation filter holds only samples of the new channel
when the capture begins. The notches pass samples unchanged
until they are armed. The detector captures the first 256 samples of the
window (4,608 cycles), and the arming chain then runs. Its budget is
counted from the cycle after the last captured sample's strobe.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles (planned)
   * - FFT, 8 stages of 128 butterflies and a drain of about 7 between
       stages
     - 1,080
   * - Read the 32 in-channel bins two a cycle, power and log
     - 25
   * - History read, average and write on both spectrum banks
     - 10
   * - Peak pick over 32 bins
     - 40
   * - Notch state read (three words) and coefficient set-up
     - 10
   * - Wait for the next sample boundary
     - 18
   * - Total
     - 1,183

The limit is 1,400 cycles. As built, the detector arms on the 64th sample
strobe after the last captured sample, 1,152 cycles for any number of
peaks, and the notch bank reads and checks its stored state at the window
start, so the restore decision costs no arming time. The drain between FFT
stages removes the read-after-write hazard between one stage's last writes
and the next stage's first reads. Arming completes at that sample boundary
whatever the number of peaks, and a section without a peak stays in bypass.
``ARM_CYCLES`` reports the count for the last window that reached arming.

From ``lc_rx_start`` to the arm pulse there are at most 200 cycles to the
window start, 255 sample slots (4,590 cycles) to the last captured sample
and 1,400 cycles of arming, or 6,190 core cycles (43.0 us). The capture must
see the channel without the packet, so the link controller must open the
window earlier than that before the first preamble symbol reaches the ADC.
The rule for the link controller is stated in *Cividale-RXBB interface*.

A window ends with ``lc_rx_stop`` or when the host clears ``rx_enable``, at
any step. The end aborts the detector, and the spectrum history is written
only when all 256 samples were captured and the FFT finished. All sections
are disarmed, and only the sections armed in this window write their
adapted coefficients back, to the latched channel, within 8 cycles (5 as
built). The demodulator packs the last accepted symbol and writes any
partial payload word, zero-filled, within 36 cycles. A new
``lc_rx_start`` is refused until the write-back and that flush are done,
so one window can never arm or save another channel's state.

Held-out stimulus
-----------------

The reset value of ``NOTCH_CONFIG`` and the acquisition setting of the
notch bank were chosen on the testbench's own cases. A second set of 48
packets checks them on stimulus that played no part in that choice. It is
drawn by ``model/gen_heldout.py`` from the bit-exact model, with seeds
(4001 for the draw, 4100 and up for noise, 4200 and up for packet bodies)
and channels that no other case uses, and kept in
``tests/cases/heldout/``, one case folder per packet. ``packets.csv`` in
that folder lists each packet's drawn parameters and the model's own
result. You run the set on the RTL with ``make heldout``.

Modulation, interferer count and carrier offset band are crossed, one
packet in each of the 48 cells. The rest is drawn at random.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Parameter
     - Draw
   * - Modulation
     - GFSK (DH1, DH3), pi/4-DQPSK (2-DH1, 2-DH3) and 8DPSK (3-DH1, 3-DH3),
       16 packets each. One-slot and three-slot types alternate, so that
       each modulation and interferer count has two of each.
   * - Payload
     - Body length uniform from half the type's largest body to the
       largest, random bytes, and a random LAP, UAP, LT_ADDR and whitening
       clock.
   * - Channel
     - The 38 channels that no other case visits, each used once before
       any is used again.
   * - Carrier offset
     - Uniform within the packet's band (-75 to -37.5, -37.5 to 0, 0 to
       37.5, 37.5 to 75 kHz), with a drift uniform within +/-20 Hz/us from
       the first preamble symbol.
   * - Interferers
     - None to three continuous tones, uniform from -453 to +453 kHz of
       the channel centre and at least 94 kHz (three detector bins) apart,
       so that they seldom fall on a bin centre. Each lies 0 to 14 dB below
       the packet.
   * - Noise
     - Signal to noise ratio in the 1 MHz channel uniform from 20 to 34 dB.
   * - Level
     - Packet amplitude log-uniform from 300 to 900 codes. Every level is
       scaled down together where the packet, the tones and three noise
       deviations would pass 1,900 codes.

The pass rule was fixed before the set was first run on the RTL:

* Every window matches the model bit for bit, as the testbench compares
  it: ``WINDOW_SAMPLE``, ``ARM_CYCLES``, ``PEAKS``, ``NOTCH_STATUS``,
  ``DETECTOR_STATUS``, the three coefficients, every symbol delivered
  until 2,000 cycles before the window ends, and the payload words those
  symbols fill.
* In every window ``ARM_CYCLES`` lies from 1 to 1,400 and
  ``SAMPLE_BUSY_MAX`` from 1 to 18.
* Every packet that the model decodes without a wrong or missing symbol
  (trailer, header and payload against the sent bits) decodes on the RTL
  with every symbol and every stored payload bit equal to the sent ones.

A packet that the model itself fails is held to the first two rules only.
For it the model's wrong or missing symbols against the sent bits are
reported, and the RTL's are the same wherever the comparison with the
model reaches. The set passes when every packet passes. A packet that
fails stays in the set and is listed here with its cause.

Run of commit 4830b26 (``make heldout``, Verilator 5.046, RTL with one
notch multiplier, four processes, 8 s): every one of the 48 packets
passed. ``ARM_CYCLES`` read 1,152 in every window (minimum and maximum)
and ``SAMPLE_BUSY_MAX`` read 18 in every window.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Packets
     - RTL passes
     - Model decodes
     - RTL decodes
   * - GFSK
     - 16
     - 16
     - 7
     - 7
   * - pi/4-DQPSK
     - 16
     - 16
     - 7
     - 7
   * - 8DPSK
     - 16
     - 16
     - 4
     - 4
   * - No interferer
     - 12
     - 12
     - 12
     - 12
   * - One interferer
     - 12
     - 12
     - 6
     - 6
   * - Two interferers
     - 12
     - 12
     - 0
     - 0
   * - Three interferers
     - 12
     - 12
     - 0
     - 0
   * - Offset -75 to -37.5 kHz
     - 12
     - 12
     - 5
     - 5
   * - Offset -37.5 to 0 kHz
     - 12
     - 12
     - 5
     - 5
   * - Offset 0 to 37.5 kHz
     - 12
     - 12
     - 3
     - 3
   * - Offset 37.5 to 75 kHz
     - 12
     - 12
     - 5
     - 5

The RTL has no miss. The model itself fails 30 packets, and the RTL
repeats each of them bit for bit as far as the comparison reaches. In the
nine packets where the model finds no sync word, the RTL delivers no
symbol either. These
are limits of the receiver's algorithm and of the ``NOTCH_CONFIG`` reset
value, not faults of the RTL. No packet with two or three interferers
decodes, and none of the six 3-DH3 packets with interferers does. To find
the causes, the model was run again with one condition changed for every
packet (``python3 model/gen_heldout.py --variant NAME`` at commit
4830b26).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Condition
     - Variant
     - Model decodes
   * - As drawn
     -
     - 18 of 48
   * - Interferers removed
     - ``no_interferers``
     - 45
   * - Interferers moved to the nearest bin centre
     - ``on_grid``
     - 24
   * - Noise lowered to 4 codes per rail
     - ``low_noise``
     - 21
   * - Notches disabled (``notch_enable`` clear)
     - ``notch_off``
     - 16

The variants change the stimulus, so they only point at the causes.
``python3 model/tune_notch.py causes`` measures them on each packet as
drawn, with the reset ``NOTCH_CONFIG`` and one notch multiplier. It runs
the top model and records every section's coefficient at every sample,
and it runs the front-end model once more on each part of the ADC stream
alone (packet, tones, noise). The recorded coefficient track is then
applied to each part in floating point. This gives the residual tone after
the bank and the damage that the notches do to the packet (the packet
after the bank minus the packet), both against the packet's power. In
every packet the parts add up to the model's own notch output within
−35 dB of the packet's power. Last, the demodulator model is run again on
the bank output with the residual tone taken out, with the packet
undamaged, and with both. On the unchanged output the replay repeats the
run's symbols in all 48 packets. The script stops when it does not, and it
was seen to stop on a replay that was cut short.

The detector is not the cause. Each of the 72 tones has a peak within one
bin, 71 of them on the nearest bin, and the one spurious peak (packet_19,
no tone) did not stop that packet from decoding. The notches, however, are
not on their tones while the access code is received. A section starts on
its bin centre, up to 18.7 kHz from the tone (median 8.3 kHz), and with
pole shift 7 the notch is only about 20 kHz wide at −3 dB. Arming comes
about 43 samples before the first preamble symbol, and at step shift 13 a
section moves only a few kHz in the 576 samples of the access code. At the
end of the access code the median distance is still 5.2 kHz, and only 3 of
the 72 tones are held 20 dB down. At the end of the header only 5 are,
because after the sync word the pole shift of 9 narrows the notch to about
5 kHz and the tone leaks past it again. Of the 30 misses, 9 find no sync
word. The others first go wrong in the trailer (9), the header (5) or the
payload (7).

Each miss is classed by the replays:

.. list-table::
   :header-rows: 1
   :widths: 24 36 30 10

   * - Cause
     - Replay that decodes
     - Packets
     - Count
   * - Residual tone
     - Tone taken out, not packet undamaged
     - 06, 08, 10, 11, 12, 14, 15, 24, 25, 26, 27, 29, 30, 31
     - 14
   * - Residual tone or damage
     - Either one
     - 09, 22
     - 2
   * - Residual tone and damage
     - Only both
     - 13, 28, 37, 38, 39, 40, 41, 42, 43, 46, 47
     - 11
   * - Damage alone
     - Packet undamaged, not tone taken out
     - 36
     - 1
   * - Noise
     - None, not even both
     - 44, 45
     - 2

The residual tone takes part in 27 of the 30 misses, so the main cause is
a notch that has not reached its tone before the access code ends. In the
class that needs both, taking out the tone leaves 1 to 21 wrong symbols,
and 9 of its 11 packets are 8DPSK, which loses symbols to the slice that
even a misplaced notch cuts out of the packet. The replays hold the
coefficient track fixed, so they do not show how the bank would have
adapted without the tone.

Because the host can write ``NOTCH_CONFIG`` before a window, a better
setting would need no RTL change. To keep the held-out set out of the
choice, ``python3 model/tune_notch.py tune`` draws a tuning set of 96
packets by the same rules with other seeds (5001 and 5002 for the draw,
and so another channel order, 5100 and up for noise and 5200 and up for
bodies). It tries 29 settings: the reset value, five wider notches (pole
shift 4 to 6, step shift 11 or 12) that narrow by 3 in the payload, and
pole shift 6 or 7 with step shift 11 to 13 under four acquisitions (the
reset 128 samples at shift 10, 32 samples at shift 6 or 7 that end before
the packet, or none). Six of them were tried on the tuning set first, and
then the grid and the rule were fixed in the script before the run. The
setting that decodes the most tuning packets, then the one with the fewest
wrong symbols, replaces the reset value only if it decodes at least 5
more. Over the 29 settings the tuning set decoded 22 to 34 packets, and
none of the wider notches decoded more than the reset value. A faster
acquisition held into the packet was tried on four tuning packets only
(``causes --tuning --config``). With an acquisition step shift of 2 to 7
for 160 or 240 samples the packet pulled sections up to 440 kHz off their
tones.

The rule chose 0x0028_2BB7 (pole shift 7, step shift 11, no acquisition),
and that setting was then run once on the held-out set
(``python3 model/tune_notch.py heldout 0x00282bb7``). The grid ran at
commit 655c4f5. The other rows below come from commit 7f1bfe3, where the
two tuning rows were repeated with the same result, and the causes above
come from commit 01e0897. Every run used four processes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Setting
     - Tuning set decodes
     - By interferer count (0, 1, 2, 3)
     - Held-out set decodes
   * - Reset value 0x002A_2BD7
     - 28 of 96
     - 21, 5, 1, 1 of 24 each
     - 18 of 48 (6,773 wrong symbols)
   * - Chosen 0x0028_2BB7
     - 34 of 96
     - 21, 9, 2, 2 of 24 each
     - 19 of 48 (4,220 wrong symbols), by count 12, 7, 0, 0
   * - Reset value, each section started on its drawn tone (model only)
     - 48 of 96
     - not counted
     - not run

The chosen setting decodes one held-out packet more than the reset value
and none with two or three interferers, so no ``NOTCH_CONFIG`` setting in
the grid mends the main cause. The reset value in the RTL is unchanged
(0x002A_2BD7). The last row bounds what a finer start would gain (for
example a section started on a peak frequency interpolated between bins),
and even then half of the tuning packets fail. Such a change alters the
bit-exact model, so it must be reviewed as an architecture change, built
in the RTL, and taken through the full flow to sign-off again, with every
testbench case regenerated from the changed model. None of this was done.
The chosen setting was not run on the RTL, and the tuning set was run on
the model only.

In 13 packets the RTL delivers one symbol fewer than the model's
window (the testbench's symbol count against ``packets.csv``). The
missing symbol comes after the packet's last sent symbol, in the last
2,000 cycles of the window, which the testbench leaves uncompared, and
its cause was not examined further. The set was run on the RTL only,
with one notch multiplier, and not on the synthesized or final netlists.

Release 1.1 held-out draw
~~~~~~~~~~~~~~~~~~~~~~~~~

This draw belongs to the deferred release 1.1 (section Release 1.1), and
its runner runs at commit 2451b82.

Release 1.1 starts a fresh notch section between detector bins (the
``fine_start`` ECO). The first set of 48 showed the fault that the ECO
mends, so it cannot judge the fix. A second set of 96 packets judges it
instead. It is drawn by ``eco/fine_start/gen_heldout.py``, which takes the
packet, channel and case functions of the release 1.0 model by import, and
is kept in ``tests/cases/heldout_fine_start/``. The draw and the rule below
were committed before the changed model was first run on the draw.

The draw follows the first set, with these differences:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Parameter
     - Draw
   * - Seeds
     - 7001 for the draw, 7100 and up for noise, 7300 and up for packet
       bodies. No case, tuning draw or the first set uses them.
   * - Crossing
     - Modulation, interferer count, carrier offset band and visit (first
       visit or revisit), one packet in each of the 96 cells. One-slot and
       three-slot types alternate over the interferer count, band and visit.
   * - Channel
     - All 80 channels in a new random order, each used once before any is
       used again. Every packet is its own testbench run, so no state is
       carried between packets.
   * - Interferer position
     - A bin centre from 2 to 30 plus a fraction of a bin. The fraction
       range from -1/2 to +1/2 is split into eight bands of 1/8 bin, and
       each band holds 18 of the 144 tones, in a random order. Tones stay
       at least three bins apart.
   * - Revisit
     - One or two windows without a packet on the packet's channel come
       first and write its history. They hold a random part of the
       packet's tones that leaves at least one out. In half of the
       revisits one more window follows with all of the packet's tones, so
       that the history has averaged the new tones once. With no
       interferer in the packet, the earlier windows hold one tone that
       has gone by the packet's window. Each earlier window ends 6,600 to
       18,000 cycles after its start, after arming, with the packet's noise
       and level.

``packets.csv`` lists every packet's drawn parameters: visit, type,
channel, interferer count, each tone as a bin position, in Hz from the
channel centre and as a fraction of a bin, tone levels, the tones that are
new to the history, the earlier windows and their tones, SNR, level,
carrier offset and drift. Its columns that begin with ``release_1_0_model``
are the results of the release 1.0 model. In each case folder the ADC
stimulus does not depend on the model. The script, symbol and payload
files hold the checks that the release 1.0 model writes, and say so in
their first line. The checks of release 1.1 need the changed model, so
they are written into the build folder when the set is run and are not
kept in the repository.

The pass rule was fixed before the changed model was first run on the
draw:

* The RTL matches the patched model bit for bit in every window, as the
  testbench compares it for the first set, the earlier windows of a
  revisit included.
* ``ARM_CYCLES`` is between 1 and 1,400 and ``SAMPLE_BUSY_MAX`` between 1
  and 18, in every window.
* No packet that release 1.0 decodes fails on release 1.1.
* The figures are reported beside release 1.0's on the same draw: tones
  20 dB down at the end of the access code, packets decoded by interferer
  count and modulation, and the estimate's error against the drawn tone
  (median and largest).

A packet decodes when its model delivers every sent symbol (trailer,
header and payload) without a wrong or missing one, and the RTL then
matches every symbol and stored payload bit. Release 1.0's result comes
from its own model and RTL on the committed checks. A tone is 20 dB down
when the notch bank's power gain for a unit tone at the drawn frequency,
with the model's coefficient track applied in floating point and averaged
over 64 samples as for the first set, is below -20 dB at the sample where
the 72-symbol access code ends. The estimate of a peak is its bin centre
plus its fraction (the bin centre alone on release 1.0), and its error is
the distance in kHz to the nearest drawn tone of the packet's window,
taken over every peak with a tone within one bin. Peaks without such a
tone are counted apart. The set passes when every packet passes the first
three rules. A run that cannot decide a packet (a crash, a missing file
or a time-out) fails it.

Release 1.1 results
~~~~~~~~~~~~~~~~~~~

You run both releases on both held-out sets with
``make -f eco/fine_start/heldout.mk heldout11``. The runner
(``eco/fine_start/heldout.py``) writes each release's checks from its own
model into ``build/heldout11``, taking release 1.0 from its release commit
73c6fd3 and stopping if those checks differ from the committed ones, or if
the release 1.1 stimulus differs from the committed ADC files. It then runs
each release's testbench on every packet, applies the rule, and writes
``summary.txt``. ``make -f eco/fine_start/heldout.mk heldout11-fault`` sees
the run fail on a copy of the release 1.1 checks with one expected symbol
of ``packet_00`` flipped, and on a copy of the committed set with one
script line of ``packet_05`` changed.

The figures below come from that run at commit d338e0b, with the release
1.1 model and RTL of commit 1da9e3c, whose estimator divides to four
quotient bits (Verilator 5.046, one notch multiplier, three processes,
10 minutes 15 seconds with the release 1.1 testbench build). The run at
commit 66478c3 on the model and RTL of commit 157040a gave the same
figures. Both releases
match their own models bit for bit in all 187 windows of the draw and in
the 48 windows of the first set. The fraction code 8 (+8/16) was read and
matched in ``packet_14``, 91 and 93 of the draw. ``ARM_CYCLES`` read 1,152
and ``SAMPLE_BUSY_MAX`` read 18 in every window of both releases.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Packets decoded, new draw
     - Packets
     - Release 1.0
     - Release 1.1
   * - No interferer
     - 24
     - 22
     - 22
   * - One interferer
     - 24
     - 6
     - 10
   * - Two interferers
     - 24
     - 1
     - 3
   * - Three interferers
     - 24
     - 0
     - 0
   * - GFSK
     - 32
     - 12
     - 16
   * - pi/4-DQPSK
     - 32
     - 11
     - 12
   * - 8DPSK
     - 32
     - 6
     - 7
   * - First visits
     - 48
     - 17
     - 23
   * - Revisits
     - 48
     - 12
     - 12
   * - All
     - 96
     - 29
     - 35

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure, new draw
     - Release 1.0
     - Release 1.1
   * - Tones 20 dB down at the end of the access code
     - 12 of 144
     - 28 of 144
   * - The same, first visits
     - 5 of 72
     - 21 of 72
   * - The same, tones new to the history of a revisit
     - 4 of 58
     - 4 of 58
   * - Median tone depth at the end of the access code
     - 4.5 dB
     - 9.1 dB
   * - Estimate error, 108 peaks with a tone within one bin (median,
       largest)
     - 7.2, 23.3 kHz
     - 2.0, 25.6 kHz
   * - The same, 72 peaks on first visits
     - 7.0, 15.7 kHz
     - 1.7, 10.7 kHz
   * - The same, 22 peaks on tones new to a revisit
     - 9.1, 23.3 kHz
     - 5.2, 25.6 kHz

The draw passes the rule. Every packet that release 1.0 decodes also
decodes on release 1.1, and release 1.1 decodes six more (``packet_08``,
10, 12, 18, 48 and 76), all of them first visits with one or two
interferers.

The fix works on first visits, where the median estimate error falls from
7.0 kHz to 1.7 kHz and four times as many tones are 20 dB down. On a
revisit it does little. A tone that is new to the history is seldom picked
in the window where it first appears (4 of the 26 tones that appear in the
packet's window), because the average adds only a quarter of its level,
and 36 of the 58 new tones meet no notch in either release. Where one is
picked, the estimate can fall on the wrong side of the bin. The largest
error of release 1.1 (25.6 kHz, ``packet_43``) is a tone at bin 10.57
that peaked on bin 10 and was estimated at 10 - 4/16. No packet with three
interferers decodes on either release.

The first set of 48 is no longer held out. It was run on release 1.1 in
the same run.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure, first set
     - Release 1.0
     - Release 1.1
   * - Packets decoded (no, one, two, three interferers)
     - 18 (12, 6, 0, 0)
     - 23 (12, 7, 2, 2)
   * - Packets decoded (GFSK, pi/4-DQPSK, 8DPSK)
     - 7, 7, 4
     - 10, 9, 4
   * - Tones 20 dB down at the end of the access code
     - 3 of 72
     - 24 of 72
   * - Estimate error, 72 peaks (median, largest)
     - 8.2, 18.7 kHz
     - 1.1, 9.3 kHz

Release 1.1 loses ``packet_23`` of the first set (2-DH1, one tone at bin
12.70), which release 1.0 decodes. The estimate puts the section at
13 - 6/16, 2.2 kHz from the tone, and the tone is 23.8 dB down at the end
of the access code against 1.5 dB, yet 6 of 182 symbols are wrong. The
cause was not examined. The medians here average the two middle values,
so the release 1.0 median of 8.2 kHz differs from the 8.3 kHz given above
for the same peaks.

The draw was run on two earlier release 1.1 models, so the figures above
are not blind to them. On the draft of commit de94406 the model had no start
coefficient for a fraction of +8/16 and stopped on 4 packets of the draw
and 3 of the first set. The model of commit 40394dc, with a five-bit
quotient, failed the rule on ``packet_15``, a DH3 revisit with one tone at
bin 7.52 that appeared one window before the packet. In that window the
history held a quarter of the new level, the estimate was +2/16 on the
wrong side of the bin, and the saved section restored in the packet's
window left the tone 9.7 dB down against 12.1 dB on release 1.0, with one
wrong symbol. That result was committed here (commit c21b4d7) before
commit 1c78932 chose the four-bit quotient, which on this draw gives
``packet_15`` a depth of 10.9 dB and no wrong symbol.

These runs leave out the following. The sets ran on the RTL with one
notch multiplier only, not on the synthesized or final netlists. Neither
set was run with ``coarse_start`` set. The tone depth replays the model's
coefficient track in floating point, as for the first set, but its
agreement with the model's own notch output was not measured again on the
new draw. The case checks of the first set compare ``PEAKS`` [18:0] only,
so its release 1.1 fractions are compared between RTL and model only in
the new draw, where every armed window also reads ``PEAKS`` [31:19].


Release 1.1: notch start between bins
=====================================

Release 1.1 is deferred and is not part of the block as built. Its
patches and ECO scripts in ``eco/fine_start`` are written against release
1.0's RTL and layout, stay outside ``make signoff`` and CI, and run at
commit 2451b82. The block of release 1.0.1 behaves as release 1.0 in every
respect that this section describes.

Release 1.0 starts a fresh notch section on the centre of its detector
bin, up to 18.7 kHz from the tone, and the section moves only a few kHz
during the access code (section Held-out stimulus). Release 1.1 starts it
between bins instead. The peak pick estimates for each peak a fraction of
a bin, in sixteenths (about 1.95 kHz), and the notch bank starts a section
that does not restore a stored word on the coefficient of its bin plus
that fraction. Everything else is as in release 1.0. The change is built
as a functional ECO named ``fine_start`` on the signed-off layout of
release 1.0, so the new logic is pipelined well inside the period and
arming keeps its cycle. What the host sees is given in the section
Release 1.1 register changes of *Cividale-RXBB interface*.

Fraction estimate
-----------------

The peak pick already holds, for each candidate bin *b*, the averaged
levels *H*\ (*b* − 1), *H*\ (*b*) and *H*\ (*b* + 1), with *H*\ (−1) =
*H*\ (32) = 0. For each listed peak it keeps the two steps

- *R* = *H*\ (*b*) − *H*\ (*b* − 1), which is at least 1, and
- *D* = *H*\ (*b*) − *H*\ (*b* + 1), which is at least 0,

and moves them with the peak when the sorted list of three is shifted.
The ratio (*L*\ :sub:`+` − *L*\ :sub:`−`) / (2 *L*\ :sub:`0` −
*L*\ :sub:`−` − *L*\ :sub:`+`) is then (*R* − *D*) / (*R* + *D*), whose
magnitude is at most 1. The fraction is a function of this ratio alone.
When the list is final, three restoring dividers, one per peak, form the
quotient *q* = floor(16 \|\ *R* − *D*\ \| / (*R* + *D*)) in four cycles,
one bit a cycle. At the half-bin tie (*D* = 0) the remainder stays equal to
the divisor, and *q* saturates at 15. A 32-entry table maps the sign (*R*
< *D* is negative) and *q* to the fraction.

The table comes from the noiseless level pattern of a tone in the
unwindowed 256-point FFT. For a tone at a fraction *f* of a bin above bin
*b*, the bins lie at distances *f*, 1 + *f* and 1 − *f* from it, and
their levels follow 16 log\ :sub:`2` of the Dirichlet kernel on the scale
of the detector's log. For each *q* the table holds the middle of the
fractions that give that quotient, in sixteenths, rounded to nearest and
held to −7 to +8. The table is generated into ``rtl/rx_detector_fraction.sv``
by ``python3 model/detector.py --write-fraction rtl/rx_detector_fraction.sv``.

.. list-table:: Fraction by quotient (the negative side mirrors it and stops at −7)
   :header-rows: 1
   :widths: 40 60

   * - *q*
     - Fraction, positive side
   * - 0
     - +1
   * - 1
     - +3
   * - 2 to 3
     - +4
   * - 4 to 5
     - +5
   * - 6 to 8
     - +6
   * - 9 to 12
     - +7
   * - 13 to 15
     - +8

The range is −7/16 to +8/16 because the peak pick gives a tie between two
equal bins to the lower one, so that a tone half-way between bins lies at
+8/16 of its peak bin. The 4-bit field holds 0 to +8 as codes 0 to 8 and
−7 to −1 as codes 9 to 15.

A peak on bin 0 or 31 has one of its neighbours outside the channel, where
the peak pick reads 0. Its fraction is 0, so it starts on its bin centre as
in release 1.0. A slot without a peak also shows 0, because its bin is 0.

Because *R* and *D* enter only as their ratio, scaling both by the same
factor leaves the fraction unchanged. On a revisit the history average
gives *H* = *H*\ :sub:`old` + (*L* − *H*\ :sub:`old`) / 2\ :sup:`s`, so
where the old history is flat the steps are scaled by 2\ :sup:`−s` and the
estimate is that of the window's own levels. Where it is not flat, the old
history adds its own steps. This matters on a revisit on which a tone
appears in a channel whose history holds noise alone (section Estimator
choice).

Start between bins
------------------

A section whose peak does not restore a stored word starts on

  *A* = 2\ :sup:`10` · (round(16384 · cos θ), round(16384 · sin θ)),
  θ = 2π (*b* − 16 + *f* / 16) / 256,

where *f* is the peak's fraction in sixteenths. With *f* = 0 this is the
bin coefficient of release 1.0. The 512 values are a table keyed by bin
and fraction code in ``rx_notch_rom``, generated by ``python3
model/notch.py rom``. The three release 1.0 lookups keep their fraction
input at 0 and still give the bin centres, and a fourth instance serves the
start between bins.

A restored section is unchanged. The stored-word match still compares the
stored word's bin with the peak's bin, within one whole bin, and ignores
the fraction.

``NOTCH_CONFIG.coarse_start`` (bit 22) set at arming makes every section
start on its bin centre from the release 1.0 lookups, and the block then
behaves as release 1.0 cycle for cycle, apart from the fractions in
``PEAKS``. The bit resets to 0, so that host software of release 1.0,
which writes the unused bits as 0, gets the start between bins.

Pipeline and cycle budget
-------------------------

The cycles below count from the last captured strobe, as in the section
Arming of the detector. The peak list is final at cycle 1,133 and arming
stays on the 64th strobe, at cycle 1,152.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - 1,133
     - The list is final. Each divider loads \|\ *R* − *D*\|.
   * - 1,134 to 1,137
     - Four quotient bits, one a cycle.
   * - 1,138
     - The fractions are valid on ``arm_peak_fraction`` and hold until
       the next window's peak pick.
   * - 1,139 to 1,142
     - The table index takes peaks 0, 1 and 2 in turn, and each start
       register is loaded from the table one cycle after its peak is
       indexed. All three hold the starts of the final list from cycle
       1,142 on.
   * - 1,152
     - ``arm``. Every fresh section loads its start from its register,
       as release 1.0 loads its bin centres. ``PEAKS`` loads bins and
       fractions.

The notch bank has one start table and three start registers
(``start_re`` and ``start_im`` of sections 0 to 2). A one-hot index
selects peak 0, 1 or 2 into the table index register in turn, every cycle
and whether or not a window is open, and the table output is written into
the start register of the section indexed in the cycle before. Each start
register is therefore refreshed every three cycles, and the table sits
between two registers instead of on the arming path. ``ARM_CYCLES`` still
reads 1,152 and ``SAMPLE_BUSY_MAX`` 18, because the loop and its schedule
are unchanged.

The start registers are correct at arming only if ``arm_peak_bin`` and
``arm_peak_fraction`` hold from the fourth cycle before ``arm`` to the
arming cycle itself. The detector meets this with 14 cycles to spare,
because the fractions are final at cycle 1,138, the strobes are at least
18 cycles apart and ``arm`` never comes before cycle 1,152. The rule is
proved on the notch bank by ``eco/fine_start/start_hold.sby`` (run from
the repository root with ``sby -f eco/fine_start/start_hold.sby``). Its
task ``proof`` assumes the four-cycle hold and proves by k-induction
(depth 8, Yosys SMT-BMC with Yices) that at every accepted ``arm`` each
start register equals the table entry of its peak's bin and fraction, and
that the table index is one-hot. The table is mapped to logic before the
proof, because the solver otherwise treats a ROM's contents as free state
in the induction step. The task ``short`` assumes a three-cycle hold and
must fail, which it does from reset. The proof covers the notch bank alone.
That the detector holds the list for four cycles before ``arm`` follows
from the cycle counts above and was not proved.

Size and timing
---------------

Two ways of forming the start were compared by a quick synthesis of each
alone (Yosys with the flow's delay mapping against the slow corner, then
OpenSTA without wires). A finer table keyed by bin and fraction took 1,463
cells. Rotating the bin coefficient by a 16-entry fraction table needs two
16 by 9-bit products and their sums, and took 2,654 cells, 115 of them
flops, with its latest path at 4.76 ns after one pipeline stage. The finer
table was chosen.

.. list-table:: Cells of the changed modules, release 1.0 and 1.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Module
     - Release 1.0
     - Release 1.1
     - Added flops
   * - ``rx_detector_peak`` with the fraction table
     - 853
     - 1,970
     - 87
   * - ``rx_notch_bank`` with its multiplier and tables
     - 16,207
     - 17,787
     - 13
   * - ``rx_registers``
     - 2,193
     - 2,232
     - 12

The 112 new flops are the two steps of every listed peak (48), the three
dividers' remainders and quotients (39), the start index and its sequence
(13), and the ``PEAKS`` fractions (12). The latest arrival in the
detector's peak pick is 3.39 ns. These counts come from the modules
synthesized alone, without clock gating or the rest of the design, so they
compare the two releases and are not the figures of the flow. The notch
bank row was taken before the start registers were added.

The start registers were measured on the whole design, synthesized with
``flow/synth.tcl`` and one notch multiplier, then timed in OpenSTA at the
slow corner with ideal clocks, no wires and ``constraints/func.sdc``. The
earlier column is the staggered load of commit 5f9c505. The later one has
the start registers and the stored-word match written as equality
compares, described below.

.. list-table:: Whole-design synthesis, staggered load and start registers
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Staggered load
     - Start registers
   * - Cells
     - 92,097
     - 92,013
   * - Flops
     - 6,994
     - 7,089
   * - Clock gates
     - 125
     - 128
   * - Table index to its load (ns)
     - 4.49
     - 3.48
   * - Start registers to the accumulators (ns)
     - none
     - 1.36
   * - Peak pick to the table index (ns)
     - 4.18
     - 4.14
   * - Latest path into the accumulators (ns)
     - 7.71
     - 5.50

The start registers add 95 flops after synthesis removes three constant
bits, and the flow gives each of the three registers its own clock gate.

The latest path into the accumulators is not the start. It runs from the
peak bin through the stored-word match and the choice between peaks into
the accumulator select, which release 1.0 has as well. The match used to
subtract the peak bin from each stored bin. It now compares the peak bin
for equality with the stored bin and its two neighbours, which are formed
from the stored bin's register alone, and that took the path from 6.48 to
5.50 ns with the same function. The path stays above 3.5 ns. About half
of it is the choice between peaks and the buffering of the select across
the 52 bits of six accumulators.

The path from the detector's fraction through the index select into the
table index register is 4.14 ns, also above that aim. In the detector the
latest paths are 5.13 ns from the peak pick to a clock-gate enable and
4.84 ns into the peak pick.

Estimator choice
----------------

The form of the estimate was chosen in the model on a tuning draw, kept
apart from every held-out set. It has two parts. The first visits are the
96 packets of the release 1.0 tuning draw (seeds 5001 and 5002 for the
draw, 5100 and up for noise, 5200 and up for bodies), each in one window
as the held-out stage scripts it. The revisits are 36 packets drawn by the
same rules with seed 5003 (5600 and up for noise, 5700 and up for bodies),
the 36 of its 48 with one to three tones. Each revisit case opens a first
window on the packet's channel with the same packet and no tone, so that
the history is written without it, and then the drawn window with its
tones. No seed of the held-out generators is used.

``python3 eco/fine_start/tune_fine_start.py model`` runs every candidate on
both parts (the argument is the model folder to run, for example a patched
copy). A packet counts as decoded when every symbol equals the sent one. A
tone counts as held down when the bank's recorded coefficients put it
20 dB down at the end of the access code. The estimate's error is taken
for every armed peak within one bin of a drawn tone, against the nearest
such tone. The candidates were a table on the quantized ratio with 4, 5 or
6 quotient bits, the 5-bit table with its first step set to 0, a short
serial divide that gives 8 *r* rounded with no table (the parabola through
the three levels), and two bounds that cannot be built as specified: the
5-bit table on the window's own levels instead of the history, and every
section started on its drawn tone. The rule, fixed before the full run,
takes the most packets decoded over both parts, then the lower median
error, then the fewer quotient bits.

The run used two processes for 20 minutes, with the script of commit
1c78932 on the model of commit 40394dc, whose estimator the script sets
itself for each run.

.. list-table:: Tuning draw, 96 first visits and 36 revisits
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Estimator
     - Decoded, first visits
     - Decoded, revisits
     - Tones held down, first visits (144)
     - Tones held down, revisits (72)
     - Error, first visits, median and largest (kHz)
   * - Bin centre (``coarse_start``)
     - 28
     - 3
     - 22
     - 2
     - 7.28, 16.00
   * - Divide, 8 *r* rounded
     - 30
     - 2
     - 35
     - 2
     - 3.42, 9.48
   * - Table, 4 bits (chosen)
     - 39
     - 1
     - 35
     - 1
     - 1.27, 10.04
   * - Table, 5 bits
     - 38
     - 2
     - 34
     - 1
     - 1.29, 8.09
   * - Table, 5 bits, first step 0
     - 38
     - 2
     - 34
     - 1
     - 1.34, 8.75
   * - Table, 6 bits
     - 37
     - 1
     - 37
     - 1
     - 1.29, 10.04
   * - Table, 5 bits, window's own levels (not built)
     - 38
     - 9
     - 33
     - 10
     - 1.30, 16.00
   * - Start on the drawn tone (bound)
     - 48
     - 9
     - 57
     - 10
     - none

The 4-bit table ties the 5-bit tables at 40 packets, has the lower median
error (1.46 kHz over all 168 peaks against 1.55) and the fewer bits, so it
was chosen. The three tables differ by one or two packets, which is within
what a different draw would move. By interferer count the chosen table
decodes 21, 11, 4 and 3 of the 24 first visits with none to three tones,
against 21, 5, 1 and 1 on the bin centre.

The revisits do not gain. On them the estimate from the history has a
median error of 10.32 kHz and a largest of 29.73 kHz over 24 peaks, worse
than the bin centre (7.74 and 23.07 kHz). A single capture's noise floor
is far from flat on the log scale. In revisit_06, for example, the history
of bins 6 to 12 after the first visit reads 32 to 84, and after the
average the old steps are as large as those of the new tone, which is
then placed on the wrong side of its bin. Of the 36 revisits the chosen
table decodes 1 and the bin centre 3. Two revisit packets (revisit_05 and
revisit_06) and one first visit (tuning1_28) that decode with
``coarse_start`` fail with the start between bins. The same table on the
window's own levels decodes 9 revisits, as many as the start on the drawn
tone. Note also that on these revisits only 24 of the 72 new tones get a
peak at all, because the average divides their rise by 4, which is a
property of the history and the same in release 1.0.

The estimate from the history alone therefore cannot meet a rule that no
packet decoded by release 1.0 may fail, once revisits with a new tone are
drawn. Taking the three levels of the window's own spectrum instead would
be an architecture change, and it was not built.

Verification
------------

The RTL matches the model bit for bit on every run below, all on the RTL
and model of commit 1da9e3c, with one notch multiplier unless a row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - Top-level testbench, ``signoff run signoff/rxbb.toml --only
       lock,design,bench``, on cases regenerated from the model with
       ``model/gen_cases.py`` and ``PEAKS`` compared in all 32 bits
     - 11 of 11 runs pass. ``ARM_CYCLES`` 1,152, ``SAMPLE_BUSY_MAX`` 18.
   * - The same testbench on the committed release 1.0 cases, with
       ``coarse_start`` held at 1 at the notch bank's configuration input
     - 11 of 11 runs pass
   * - ``python3 eco/fine_start/estimator_test.py model``
     - Passes the scaling, tie and edge tests
   * - The same with ``--fault differences`` and ``--fault narrow_range``
     - Fails as it must, on scaling and tie, and on tie
   * - Notch bank unit bench with the peaks driven one sample before
       ``arm``, a fraction on every peak (all 16 codes occur), and a
       case of windows that end 1, 2 and 3 cycles after arming and are
       then restored, with one and two multipliers
     - All 40 case runs pass, in Verilator and in Icarus

The runs that compare ``PEAKS`` in full, hold ``coarse_start`` at 1 and
give the notch bank unit bench its fractions used copies of the generator,
the RTL or the unit bench made for the run (the case mask, a forced bit 22
in ``rxbb``, and the fraction codes, the early peaks and the new case in
``tests/unit/notch_cases.py`` and ``notch_tb.sv``). None of those copies
is kept. The estimator tests check the model's estimator
alone, without the RTL. They show that steps scaled as the history
average scales them, over a flat old history, give the same fraction, that
a tie of two equal bins gives +8/16 on the lower bin, and that a peak on
bin 0 or 31 gives 0. The scaling test fails on an estimator that reads the
two level differences, and the tie test fails on a table held to +7.

With ``notch_enable`` at 0 the RTL has always loaded ``PEAKS`` with the
peak bins and now loads the fractions too, while the release 1.0 model gave
bins of 0. The model now shows the list in that case as well. No testbench
case reads ``PEAKS`` in such a window, so this was checked by regenerating
every case, which left them all unchanged, and not by a run.

The detector and notch bank unit benches in ``tests/unit`` were written
for release 1.0. The detector bench does not build, because it does not
connect ``arm_peak_fraction``. The notch bench drives the peaks in the
arming cycle itself, which the start between bins does not allow, and
leaves ``arm_peak_fraction`` open, which Icarus reads as unknown. Both
need the change described above. No gate-level simulation, coverage,
mutant or equivalence run was made on release 1.1, and the held-out sets
were not run. The fractions were checked in the top-level testbench only
where a window reads ``PEAKS``, and the half-bin tie (code 8) was reached
in the estimator tests but not in any RTL run.

The start registers and the match compares were run on their own RTL with
the model unchanged.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - Top-level testbench, ``signoff run signoff/rxbb.toml --only
       lock,design,bench``, on cases regenerated from the model
     - 11 of 11 runs pass. ``ARM_CYCLES`` 1,152, ``SAMPLE_BUSY_MAX`` 18.
   * - ``eco/fine_start/start_hold.sby``, task ``proof``
     - Passes by k-induction at depth 8
   * - The same, task ``short`` (three-cycle hold)
     - Fails from reset, as it must
   * - The task ``proof`` on a copy of the bank that loads each start
       register one cycle later
     - Fails from reset, as it must
   * - Notch bank unit bench, ``tests/unit/notch_run.sh``, as committed
     - Only ``pass_through`` passes, in each of the four builds. The bench
       drives the peaks in the arming cycle and leaves the fractions open.
   * - The same bench with ``coarse_start`` forced to 1 and the fractions
       tied to 0
     - All 36 case runs pass, in Verilator and in Icarus

The late-load copy of the bank and the changed unit bench were made for
these runs and are not kept. The match compares were also checked against
the subtraction they replace for all 1,024 pairs of stored and peak bins.
No gate-level simulation, coverage, mutant or equivalence run was made.


The patches as they stand in ``eco/fine_start`` were then run together on
the patched copy that make builds (``make fine-start-src``), with the
ECO's sign-off configuration: ``signoff run signoff/rxbb_fine_start.toml
--only lock,design,bench,coverage,mutants`` passed every check on the
copy of commit b613f47. All twelve runs passed (16.4 s of simulation,
``ARM_CYCLES`` 1,152, ``SAMPLE_BUSY_MAX`` 18), coverage reached 98.8% of
lines and 98.1% of branches with the two generated tables left out (their
rows are read back by ``tests/unit/tables_run.sh``; with them the figure
is 64.6% of lines), and the mutant check caught 93% of the first draw and
95% of the control draw, with release 1.0's survivors 17, 30 and 100.

ECO flow
--------

Release 1.1 is built on the routed database of release 1.0 by the stages
of ``eco/fine_start/eco.mk``, each a script that reads the previous stage's
database and writes its own under ``build/fine_start``. A stage reruns only
when the content of its inputs changes, and synthesis and the layout
stages follow the RTL alone.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - What it does
   * - ``src``
     - Copies the sources to ``build/fine_start/src``, applies the patches
       of ``eco/fine_start`` and regenerates the eleven default cases from
       the patched model. ``coarse_start`` keeps release 1.0's data.
   * - ``synth``
     - Runs the frozen synthesis script on the copy's RTL.
   * - ``edit``
     - Cuts both synthesized netlists at flops, clock gates, SRAM pins and
       ports, and proves each endpoint of the patched netlist equal to
       release 1.0's with ABC (``netlist_diff.tcl``). An endpoint that is
       not proved equal counts as changed. The edit copies the changed
       endpoints' cones into the database, cut where a net is proved equal
       to one that the database already has, sweeps the cells left without
       loads, and adds each new flop as a scan flop linked into the
       nearest chain of its own domain, with its clock on a leaf of its
       own gated branch. The edited netlist is proved equal to the patched
       synthesis before the database is written.
   * - ``place``
     - Places the new cells again with the global placer, every cell of
       release 1.0 held, then buffers and sizes on placement estimates and
       legalizes.
   * - ``route``
     - Global routes the touched nets after their wires are removed, then
       runs the detailed router and the antenna repair. Any marker fails
       the stage.
   * - ``repair``
     - Two rounds of setup and hold repair in both modes, as in release
       1.0's timing ECO, with the clock-gate enable repair
       (``gate_enables.tcl``), each timed with the kit's Liberty and with
       sign-off's copy.
   * - ``final``, ``gds``, ``views``
     - The frozen final, GDS and view scripts on the ECO's database.

``make signoff-fine-start`` runs the sign-off command on
``signoff/rxbb_fine_start.toml`` and then the project's checks on the ECO's
layout. The configuration includes the same locked limits as release 1.0,
keeps the ports, pins, pin order and outline of release 1.0's layout
frozen, and bounds the ECO's size by goals on the cells added, removed and
moved and the nets rerouted. ``make signoff`` builds and signs off both
releases.


Memories
========

All six SRAMs are kit macros behind wrappers on the ungated ``clk_core``
tree, and each is stopped by its memory enable. ``A_DLY`` and ``B_DLY`` are
tied to 1, the BIST inputs are tied inactive and the bit masks write whole
words.

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 18 14

   * - Instance
     - Macro
     - Use
     - Organisation
     - Placement
   * - ``u_fft_bank0``, ``u_fft_bank1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - FFT operands, 16-bit I in the upper half and Q in the lower. A stage
       reads both operands from one bank on ports A and B and writes both
       results to the other.
     - 256 x 32, two ports
     - South row, west, MX
   * - ``u_spec_bank0``, ``u_spec_bank1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Spectrum history. Bank 0 holds bins 0 to 15 and bank 1 bins 16 to
       31, eight 8-bit bins a word.
     - Address ``{channel, half}``, 160 of 256 words used
     - North row, west, R0
   * - ``u_notch_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - One saved state word per notch section.
     - Address ``3*channel + section``, 240 of 256 words used
     - South row, east, MX
   * - ``u_payload``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Payload buffer (8,192 bits), written by the demodulator, read by the
       host.
     - 256 x 32, one port
     - North row, east, R0

SRAM contents are undefined after power-up and are not cleared by any
reset. A valid flag per channel for the history (80 flags) and per section
for the notch state (240 flags) is held in flip-flops and cleared by the
core reset. A first visit initializes the history and the notch instead of
averaging or restoring.

A host read takes the payload SRAM for one core cycle. A demodulator write
that meets it is held in a one-word register and written in the next free
cycle, at most one cycle later, so no write is lost. A host read of a word
that is waiting in that register returns the old contents.

The payload wrapper loads its read register only in the core cycle after a
read, and the register holds the word until ``hrdata`` takes it at the next
``hclk`` edge. Nothing else reads that register, and every host read loads
it again before it is taken, so a load at any other time would not be seen
at the ports.

The SRAM clock-to-output is 5.15 to 5.40 ns in the kit's slow Liberty. With
the 5% late derate (5.67 ns), 0.21 ns of uncertainty and about 0.1 ns of
early derate on the capture clock, about 0.9 ns is left for wire and setup.
Every SRAM output therefore goes straight into a ``clk_core`` flip-flop
inside the wrapper, placed at the macro pins, and every SRAM input comes
straight from a unit flip-flop.


Clocks and crossings
====================

The three functional clocks come from one synthesizer and arrive
edge-aligned within 0.15 ns. None is asynchronous, so every crossing is
timed in both directions as a single-cycle path and no synchronizer sits on
data. The SDC periods are exact multiples of the core period with every
rising edge at time 0, so that the timer sees the real edge pairs.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 22 20

   * - Clock
     - Source
     - SDC period
     - Limit
     - Setup / hold uncertainty
     - Flip-flops
   * - ``clk_core``
     - Chip synthesizer divider
     - 6.944 ns
     - 6.944 ns
     - 0.2084 / 0.05 ns
     - 6,593, and all SRAMs
   * - ``hclk``
     - Fabric, 1:2
     - 13.888 ns
     - 13.889 ns
     - 0.4167 / 0.05 ns
     - 91
   * - ``clk_adc``
     - ADC, forwarded with its data, 1:6
     - 41.664 ns
     - 41.667 ns
     - 1.25 / 0.05 ns
     - 52
   * - ``scan_clk``
     - Test pin
     - 20.0 ns
     - 20.0 ns
     - 0.60 / 0.05 ns
     - Every flip-flop, in ``shift`` only

The flip-flop counts are those of the scan chains in flow run r03. The
plan had about 2,800, 600 and 30. Every path between two functional clocks
gets 0.15 ns more uncertainty, for setup and for hold, to cover their edge
alignment. The sign-off configuration lists the three functional clocks as
related.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Crossing
     - What crosses
     - Timing
   * - ``clk_adc`` to ``clk_core``
     - ADC capture register and the sample toggle (25 bits)
     - The sample is held for six core cycles. The core takes it two cycles
       after it sees the toggle change.
   * - ``hclk`` to ``clk_core``
     - One read or write request and a phase toggle (50 bits)
     - Captured by the core edge 6.944 ns after the ``hclk`` edge.
   * - ``clk_core`` to ``hclk``
     - The register read word, the payload read word and the core's reset
       state (65 bits)
     - Captured by the ``hclk`` edge 6.944 ns after the core edge. Every
       AHB output comes from an ``hclk`` flip-flop.

Registers whose outputs are read by another domain use a synchronous
reset, so that the assertion of a reset reaches the other domain only
through timed paths. A ``clk_core`` launch into an AHB output would leave
6.944 ns against the 7.0 ns output budget, which is why register reads take
one wait state and payload reads two.


Resets
======

Each functional domain has its own reset. While a domain is in reset, no
port of that domain accepts a transfer, and the AHB port refuses every
transfer while the core domain behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Domain
     - Synchronizer
   * - ``hresetn``
     - ``hclk``
     - None. Synchronous to ``hclk`` and timed as an AHB input. Applied in
       the D logic of every ``hclk`` register.
   * - ``rst_core_n``
     - ``clk_core``
     - Two-stage ``rx_reset_sync`` for assertion and release
   * - ``rst_adc_n``
     - ``clk_adc``
     - Two-stage ``rx_reset_sync`` for assertion and release

A reset of one domain alone has these effects.

* ``rst_core_n`` clears every core register, including both sets of
  valid flags and the symbol FIFO. The ADC capture keeps running. After
  release the front end loads its copy of the sample toggle from the ADC
  register, so no false sample is taken.
* ``rst_adc_n`` clears the capture register and the sample toggle. Where
  the toggle was 1, the core sees one change and takes one sample of zeros
  at a fixed cycle. No further sample arrives until the ADC domain is
  released, and the core side runs on.
* ``hresetn`` returns the AHB slave to idle. Because it acts in the D logic
  of every ``hclk`` register, a request that is crossing to the core
  changes only at an ``hclk`` edge, and the core never samples a partly
  cleared request.

Each reset must be held for two cycles of its own clock plus the deepest
pipeline or handshake that it must clear, which comes to two cycles for
each of the three. The derivation, the first transfer accepted after each
reset and the exact effects are given in the section Host interface and
registers.


Modes and test
==============

The design has two modes. Capture with ``scan_clk`` is not a mode of this
specification and is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``hclk`` and ``clk_adc`` run.
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` reaches every register through the three clock muxes.
       The functional clocks are not defined.

Full scan uses 16 chains, 12 on ``clk_core``, 3 on ``hclk`` and 1 on
``clk_adc``. A chain stays inside one functional domain, so no lockup latch
is needed, and chains are stitched by placement. No chain ends on the first
stage of a synchronizer. In flow run r03 the ``clk_core`` chains hold 549
or 550 flip-flops each, the ``hclk`` chains 30 or 31 and the ``clk_adc``
chain 52. The clock gates (``rx_clock_gate``, kit cell
sg13g2_slgcp_1) have their test enable on ``scan_en``, so they pass the
clock during shift. In ``test_mode`` the reset synchronizers are bypassed
and the reset pins drive the resets directly, which means that you must
hold ``rst_core_n`` and ``rst_adc_n`` high during shift. The shift
constraints hold ``hresetn`` high as well. The shift-mode
port budgets are derived in the section Implementation flow.


.. include:: plan/front_end.rst

.. include:: plan/detector.rst

.. include:: plan/notch_bank.rst

.. include:: plan/demodulator.rst

.. include:: plan/host_and_registers.rst


Floorplan
=========

The outline is a 4:1 rectangle whose long north and south edges face the
two neighbours, sized for 52% starting utilization counted as standard
cells plus macros over the core area. The macro area follows from the kit's
LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 26 10 24

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 2
     - 192,533
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 3
     - 279,542
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 1
     - 49,488
   * - Total
     -
     - 6
     - 521,563

At the planning estimate of 520,000 um2 of standard cells with scan flops,
the core area is (520,000 + 521,563) / 0.52 = 2.003 mm2. A 4:1 rectangle of
that area is about 2,830 by 708 um. The synthesis is larger than the
estimate, so the outline as built is derived from its cell area in the
section Implementation flow, where the die rather than the core is made
exactly 4:1. At RTL freeze (flow run r06) the core is 3,170.40 by
774.90 um and the die 3,190.56 by 797.58 um (2.545 mm2 against the
planned 2.0 mm2). The floorplan holds this outline from run r09 on,
although synthesis now keeps every register and the starting utilization
is 52.7%. The outline enters the limits at RTL freeze. The figures below use the
planning outline.

The macros sit in two rows along the long edges, flush with the core edge,
with their pins facing the middle band. The kit's SRAMs have all signal
pins on one edge, so R0 in the north row and MX in the south row turn them
inwards.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 22 24

   * - Row
     - Macros, west to east
     - Orientation
     - Width used
     - Gap between macro edges
   * - North
     - ``u_spec_bank0``, ``u_spec_bank1``, gap, ``u_payload``
     - R0
     - 1,985.6 um + 120 um channel
     - 724 um
   * - South
     - ``u_fft_bank0``, ``u_fft_bank1``, gap, ``u_notch_state``
     - MX
     - 2,190.1 um + 120 um channel
     - 520 um

Every macro has a 40 um halo. Neighbouring macros in a row stand 120 um
apart, which leaves a 40 um strip of rows between their halos, and a soft
blockage keeps logic out of that strip during global placement so that
repair buffers and the grid can use it. Inside the halos the north gap is
644 um and the south gap 440 um wide. The band between the rows is
708 - 136.97 - 118.78 = 452 um high, or 372 um inside the halos. After the
macros and their halos about 1.26 mm2 is left to standard cells, so the
local density starts near 41%, which leaves room for the tree, repair and
hold cells.

The units are placed along the data flow. The detector lies in the west,
between its FFT banks and its spectrum banks. The front end sits at the
centre over the ADC pins, the notch bank centre-east over its state RAM,
and the demodulator in the east under the payload buffer. The host sits at
the north centre beside its pins.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Interface
     - Edge
     - Position
   * - ADC
     - South
     - In the south gap (26 pins in 440 um). ``clk_adc`` at the west end of
       the gap.
   * - AHB and link controller
     - North
     - In the north gap (110 pins in 644 um), AHB in the west part and
       link controller in the east part. ``clk_core`` and ``hclk`` at the
       west end of the gap.
   * - Scan and test
     - West
     - 35 pins along the middle band.

The clock pins sit at the end of their gap nearest the die centre, so that
the path from pin to clock mux is short. With the planning outline the
west end of the north gap lies about 315 um east of the die centre and
that of the south gap about 150 um east of it. The exact pin positions
and layers are given in the section Implementation flow.


Power grid
==========

The grid uses Metal1 followpins on every row, horizontal Metal5 straps, and
vertical TopMetal1 straps, which are the block's supply pins. Metal5 straps
also cross each SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``) in a macro grid. Nothing is drawn on TopMetal2, which belongs to
the chip, and signals route on Metal1 to Metal5 only. The strap widths and
pitches are given in the section Implementation flow.

For static IR analysis the chip's TopMetal2 straps are assumed to cross the
block every 100 um, alternating VDD and VSS, so each rail is fed every
200 um along every TopMetal1 strap of its net. The feed points are those
crossings. The chip's lines are taken to run east to west from 50 um above
the south edge of the die, VDD first, so each rail gets four crossings on
each of its 40 straps across the 797.58 um height of run r06, 160 in all.
``scripts/power_sources.tcl`` finds the straps in the power grid database
and writes the feed points into ``signoff/rxbb.power.toml``, which the
sign-off configuration includes, and ``make power-sources`` fails when the
committed file no longer matches the grid. On the grid of run r05 the
script writes exactly the committed file.

The limit is a static drop of 2% of the supply on each rail, counted from
those crossings. The chip's own drop down to the crossings is outside this
budget, because the drops of the two levels add. In the sign-off run of
run r10 the worst rail drops 0.134% (1.61 mV) at 68.5 mW.


Clock trees
===========

The three clock muxes (``rx_clock_mux``) sit together at the die centre,
and each functional tree starts at its mux output. From the ``clk_core``
pin at the west end of the north gap to the farthest sink in a die corner
there are about 2.4 mm of wire. A tree built with stock settings over that
distance is estimated at about 3.5 ns, so the trunk is placed by script.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - Limit
     - Target
     - Run r05, worst corner
   * - Latest sink of a functional clock
     - 2.7 ns
     -
     - 2.518 ns (slow)
   * - Spread of the three mean insertions
     - 0.4 ns
     - 0.2 ns
     - 0.081 ns (fast)
   * - Skew inside one domain
     - 0.5 ns
     -
     - 0.454 ns (slow, ``clk_core``)
   * - SRAM clock pins ahead of the ``clk_core`` flop mean, slow corner
     -
     - 0.3 to 0.4 ns
     - 0.333 to 0.359 ns

The ungated ``clk_core`` sinks and each of the three unit clocks get a
trunk of their own. The unit clock gates of the RTL are moved beside the
clock muxes, so a gated flop is only the gate's delay behind its ungated
neighbour. Each trunk is a one-dimensional H-tree of sg13g2_buf_16 along
the middle band, with stages of about 400 um from the root to the split
points, as planned, and eight taps. Every flop hangs on its nearest tap,
and TritonCTS builds the leaf trees below the taps.

Synthesis also infers a clock gate for every group of four or more held
flip-flops that share an enable. Those gates stay beside their
flip-flops, so that their enables stay short, and a gate with more than 64
flops or a spread over 200 um is split into clones first. The trunk feeds
them from the branch point above their nearest tap through one level of
sg13g2_buf_8 cluster buffers, so that a gate sits as deep as the split and
tap that its flops skip, and TritonCTS builds a leaf tree below each gate.

Each SRAM hangs on a branch buffer of its own near its clock pins, fed from
the nearest split point. Its pins are taken from the tree 0.3 to 0.4 ns
ahead of the ``clk_core`` flop mean at the slow corner, and the build aims
at 0.34 ns so that the latest flop and the earliest SRAM pin stay within the
0.5 ns skew limit. The SRAM input hold requirement is 0.85 to 1.05 ns at
the slow corner, so the early clock saves about one delay cell on each of
the 432 SRAM inputs, and it adds the same margin to the read path. The lead
shrinks with the buffer delays at the faster corners. In run r05 it is
0.199 to 0.232 ns at typical and 0.114 to 0.150 ns at fast, where hold is
worst, so the SRAM inputs get less relief there than at the slow corner.

The neighbours time their ports against one latency, so the three mean
insertions must track at every corner. The small ``clk_adc`` and ``hclk``
trees are padded at their roots with the trunk's buffer type, not with
delay cells, so that they follow the trunk across corners. In run r05 the
three means spread by 0.017 ns at the slow corner and by at most 0.081 ns
at the others.

.. list-table:: Mean insertion per clock (run r05, placement parasitics)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - ``clk_core`` (ns)
     - ``hclk`` (ns)
     - ``clk_adc`` (ns)
   * - Slow
     - 2.423
     - 2.440
     - 2.424
   * - Typical
     - 1.651
     - 1.623
     - 1.574
   * - Fast
     - 1.193
     - 1.171
     - 1.112

These figures come from ``scripts/clock_report.tcl`` on the tree database
of run r05 and rest on placement parasitics. The tree of run r03 missed the
insertion and skew limits at the slow corner (latest sink 2.986 ns, skew
0.554 ns), because the inferred gates were fed through TritonCTS trees of
up to five levels and every other branch was padded up to them. Run r05
replaced that feed with the cluster buffers above. The routed figures of
the routed trees are given in the run records. On the final layout of
run r10 the slow corner gives a ``clk_core`` mean of 2.290 ns, a latest
sink at 2.387 ns, a skew of 0.429 ns and a spread of 0.159 ns. The full
structure and the balancing steps are described in the section
Implementation flow.

Every pin of a clock tree keeps its edge within 0.5 ns, in both modes and
at every corner. Both constraint files set the limit
(``set_max_transition -clock_path``), and the clock check measures it on
the final layout. It is about 7% of the ``clk_core`` period. The trunk
stages of 400 um and the leaf clusters of eight give at most 0.22 ns at
the slow corner (run r10), which leaves room for the tree changes of the
timing ECO.

The scan clock enters on the west edge, about 1.6 mm from the muxes. Its
port buffer is the trunk's buffer type, and four more trunk buffers follow
at most 400 um apart, the last beside the muxes. In run r09 the port
buffer was an sg13g2_buf_1 that drove the whole wire, and the muxes saw a
1.30 ns edge in shift at the slow corner. With the repeaters the worst
edge in ``shift`` is that of the functional trees (run r10).


Hold budget
===========

Hold buffers may take at most 8% of the standard-cell area, in both modes
at every corner. At the planning estimate that is 41,600 um2, or about
2,550 cells of sg13g2_dlygate4sd3_1 (16.33 um2). The expected users, with a
2.0 ns insertion, are these.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Path
     - Count
     - Estimate (um2)
   * - ADC inputs, 1.0 ns of hold against the pin edge
     - 24 bits, 3 to 4 cells each
     - 1,600
   * - Crossings between clocks (0.2 ns of uncertainty plus up to 0.2 ns
       between trees)
     - 140 bits, 2 cells each
     - 4,600
   * - SRAM inputs with early SRAM clocks
     - 432 pins, 1 cell each
     - 7,100
   * - Scan shift paths and short functional paths
     -
     - 10,000
   * - Total
     -
     - About 23,300

The estimate uses about 56% of the budget. The rest covers the fast
corner, where delays shrink and the outline has little spare room for
buffers.

The flow repairs hold after the clock tree at the slow and fast corners
with a margin of 0.04 ns, first in ``func`` and then in ``shift``, and
again after global route with a margin of 0.05 ns.

.. list-table:: Hold buffers after the tree (run r05, placement parasitics)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Hold buffers, ``func`` and ``shift`` repairs
     - 786 (779 and 7)
   * - Their area
     - 12,835 um2
   * - Share of the 952,237 um2 of cell area
     - 1.35%
   * - Budget at that cell area (8%)
     - 76,179 um2
   * - Worst hold slack, ``func``, slow / fast
     - +0.053 / +0.040 ns
   * - Worst hold slack, ``shift``, slow / fast
     - +0.053 / +0.040 ns

The typical corner is not loaded during repair, and the wires are
placement estimates, so the hold buffer area as built is not final. The
routed share per mode and corner will be reported by the project's hold
report, alongside the hold report per domain pair, SRAM and scan chain,
when the routed run of the r05 tree completes.


.. include:: plan/flow.rst
