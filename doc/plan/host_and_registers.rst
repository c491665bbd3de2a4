Host interface and registers
============================

The host reaches the block through a 32-bit AHB-Lite slave on ``hclk``.
The slave (``rx_host``) holds only the bus transfer registers. The register
file, the payload buffer port, the receive window control and the debug
capture run on the ungated ``clk_core`` tree. One request crosses from
``hclk`` to ``clk_core`` and one read word crosses back, so every AHB
output comes from an ``hclk`` flip-flop and every crossing is a timed
single-cycle path. The clock, reset and SRAM wrappers that every other unit
relies on are described here as well.

.. list-table:: Modules
   :header-rows: 1
   :widths: 26 14 60

   * - Module
     - Clock
     - Contents
   * - ``rx_host``
     - ``hclk_tree``
     - Address-phase decode, response state, request registers, ``hrdata``
   * - ``rx_registers``
     - ``clk_core_tree``
     - Register file, read word, payload buffer port and arbitration
   * - ``rx_window``
     - ``clk_core_tree``
     - Window control, clock enables, sample count
   * - ``rx_capture``
     - ``clk_core_tree``
     - Debug capture and the merge of the demodulator's payload writes
   * - ``rx_clock_mux``
     - all
     - sg13g2_mux2_2, ``test_mode`` selects ``scan_clk``
   * - ``rx_clock_gate``
     - ``clk_core_tree``
     - sg13g2_slgcp_1 with ``GATE`` = enable and ``SCE`` = ``scan_en``
   * - ``rx_reset_sync``
     - own domain
     - Two flip-flops without reset and a sg13g2_mux2_2 bypass
   * - ``rx_sram_2p_256x32``, ``rx_sram_1p_256x64``, ``rx_sram_1p_256x32``
     - ``clk_core_tree``
     - Kit macro, tie-offs and the output register


AHB transfers
-------------

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high at
an ``hclk`` edge and the slave is not in a wait state. NONSEQ and SEQ are
treated alike. IDLE and BUSY, and cycles with ``hsel`` low, answer OKAY
with no wait state. The slave holds one transfer in its data phase at a
time, and a write's data phase overlaps the next address phase.

In the tables below, hclk edge 0 samples the address phase and cycle n is
the ``hclk`` cycle that ends at edge n. The ``clk_core`` edge in the middle
of cycle n is called core edge n - 0.5.

.. list-table:: Register write, no wait state
   :header-rows: 1
   :widths: 18 82

   * - Time
     - Action
   * - edge 0
     - Address phase decoded, OKAY chosen, response flops keep
       ``hreadyout`` high
   * - cycle 1
     - Data phase, ``hwdata`` driven by the master
   * - edge 1
     - ``hwdata`` and the address registered as the write request. The
       request is dropped when ``core_rst_n`` is low at this edge. The next
       address phase is sampled at the same edge.
   * - core edge 1.5
     - Register file updated
   * - edge 2
     - Write request withdrawn

.. list-table:: Register read, one wait state
   :header-rows: 1
   :widths: 18 82

   * - Time
     - Action
   * - edge 0
     - Address registered as the read request, ``hreadyout`` low in cycle 1
   * - core edge 0.5
     - Read word loaded from the register file
   * - edge 1
     - ``hrdata`` loaded from the read word, ``hreadyout`` high in cycle 2
   * - edge 2
     - Master takes ``hrdata``

.. list-table:: Payload buffer read, two wait states
   :header-rows: 1
   :widths: 18 82

   * - Time
     - Action
   * - edge 0
     - Address registered as the read request, ``hreadyout`` low in cycles
       1 and 2
   * - core edge 0.5
     - Payload port registers take the read
   * - core edge 1
     - SRAM macro reads the word
   * - core edge 1.5
     - Wrapper output register takes the word
   * - edge 2
     - ``hrdata`` loaded from the wrapper output, ``hreadyout`` high in
       cycle 3
   * - edge 3
     - Master takes ``hrdata``

A refused transfer gets the two-cycle ERROR response. ``hreadyout`` is low
and ``hresp`` high in cycle 1, both are high in cycle 2, and the next
address phase can be sampled at edge 2. A transfer is refused at edge 0
when any of these holds:

* ``hsize`` is not 2, or ``haddr[1:0]`` is not 0
* ``haddr`` is outside 0x000 to 0x0FF and 0x400 to 0x7FF
* the transfer writes the payload buffer
* ``core_rst_n``, the output of the core reset synchronizer, is low

A refused write changes nothing, and ``hrdata`` keeps its value after any
ERROR. A refused read raises no ``read_request``, so it reads no register,
does not take the payload port and does not delay a buffer write. The AHB
inputs pass through the decode into the response registers, and every
``hclk`` register has ``hresetn`` in its D logic, so the AHB inputs are not
captured in plain port registers as the other ports are. The address-phase
path has about 7 ns after the 6.2 ns input budget, which is ample for that
decode. ``haddr`` and ``hwdata`` are loaded into the request registers on
every edge and only gated by the reset term.


Clock crossings
---------------

Every crossing is a single ``clk_core`` cycle (6.944 ns) between the
aligned edges, with no synchronizer and no timing exception. Registers read
by the other domain have a synchronous reset, so that a reset reaches the
other domain only through timed paths.

.. list-table::
   :header-rows: 1
   :widths: 26 8 18 48

   * - Signal
     - Bits
     - Direction
     - Launch and capture
   * - ``request_phase``
     - 1
     - hclk to core
     - Toggles at every ``hclk`` edge. The core compares it with its own
       copy, which marks the core edge in the middle of each ``hclk``
       cycle.
   * - ``read_request``, ``read_address[8:0]``
     - 10
     - hclk to core
     - Launched at edge 0 of a read, used at core edge 0.5
   * - ``write_request``, ``write_address[5:0]``, ``write_data[31:0]``
     - 39
     - hclk to core
     - Launched at edge 1 of a write, used at core edge 1.5
   * - ``register_read_data[31:0]``
     - 32
     - core to hclk
     - Launched at core edge 0.5, captured at edge 1
   * - ``u_payload`` read word
     - 32
     - core to hclk
     - Launched at core edge 1.5, captured at edge 2
   * - ``core_rst_n``
     - 1
     - core to hclk
     - Synchronizer output, read by the address-phase decode and the
       wait-state checks

The core copy of ``request_phase`` has no reset and follows the toggle even
while the core is in reset. With a reset value it would differ from the
toggle after a core reset and replay the last request on release.

The hclk to core paths and the core to hclk paths are both 6.944 ns, which
with 0.21 ns of core uncertainty, 0.15 ns of edge alignment and 5% derate
leaves about 6.2 ns. The read path through the write decode, the bypass
and the 24-way read multiplexer into the read word is expected to be the
longest. None of these paths has been timed yet.


Register map
------------

Registers sit at 0x000 to 0x0FF and are decoded on ``haddr[7:2]``.
Addresses in that range that are not listed read 0, ignore writes and
answer OKAY. Bits not listed read 0, except in the four config registers,
which keep every bit that is written. Unit status registers are read live
from the unit's own flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 12 50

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
     - [0] ``window_open``, [1] detector busy (``detector_idle`` low),
       [4:2] ``armed``, [5] ``lc_sync_found``, [6] window closing (from
       ``window_end`` until every unit clock is stopped)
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
     - [23:0] sample count of the first captured sample
   * - 0x018
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [23:0] ``fe_valid`` strobes since the core reset, wrapping
   * - 0x020
     - ``SYNC_WORD_LO``
     - RW
     - 0
     - ``sync_word[31:0]``
   * - 0x024
     - ``SYNC_WORD_HI``
     - RW
     - 0
     - ``sync_word[63:32]``
   * - 0x028
     - ``DEMOD_CONFIG``
     - RW
     - 0x0000D406
     - Section Demodulator
   * - 0x02C
     - ``FRONT_END_CONFIG``
     - RW
     - 0x0000001D
     - Section Front end
   * - 0x030
     - ``DETECTOR_CONFIG``
     - RW
     - 0x00581802
     - Section Detector
   * - 0x034
     - ``NOTCH_CONFIG``
     - RW
     - 0x002A2BD7
     - Section Notch bank
   * - 0x038
     - ``ARM_CYCLES``
     - RO
     - 0
     - [15:0] ``arm_cycles`` at the last ``arm_cycles_load``, [31] set by
       ``arm_missed`` and cleared by ``arm_cycles_load``
   * - 0x03C
     - ``SAMPLE_BUSY_MAX``
     - RO, a write clears
     - 0
     - [7:0] largest ``busy_cycles`` of the notch bank or the demodulator
       since the last clear
   * - 0x040
     - ``PEAKS``
     - RO
     - 0
     - [2:0] ``arm_peak_valid``, [8:4] bin 0, [13:9] bin 1, [18:14] bin 2,
       loaded on ``arm``
   * - 0x044
     - ``PAYLOAD_BITS``
     - RO
     - 0
     - [13:0] ``payload_bits``, [31] ``payload_more``
   * - 0x050 to 0x058
     - ``NOTCH_COEF0`` to ``NOTCH_COEF2``
     - RO
     - 0
     - ``coefficient0`` to ``coefficient2``
   * - 0x070
     - ``FRONT_END_STATUS``
     - RO
     -
     - Section Front end
   * - 0x074
     - ``DETECTOR_STATUS``
     - RO
     -
     - Section Detector
   * - 0x078
     - ``NOTCH_STATUS``
     - RO
     -
     - Section Notch bank
   * - 0x07C
     - ``DEMOD_STATUS``
     - RO
     -
     - Section Demodulator

The config reset values are parameters of ``rx_registers``, set in
``rxbb.sv`` from the unit sections. A ``FLAGS`` bit is set by a pulse of
its source, except ``payload_more``, which sets the flag in every cycle
that the demodulator holds it high.


Order of host accesses
----------------------

A host write reaches the register file at core edge 1.5 of its transfer. A
read whose address phase overlaps that write's data phase is served at the
same core edge. The read multiplexer therefore takes the value after the
write for every register that the host can change (``CTRL``, ``FLAGS``,
``SYNC_WORD_LO``, ``SYNC_WORD_HI``, the four config registers and
``SAMPLE_BUSY_MAX``), and every read returns the result of every earlier
write. Effects of a write on other registers appear one core cycle later.
For example, a ``STATUS`` read right behind the write that clears
``rx_enable`` still shows the window open.

.. list-table:: Host write against hardware in one core cycle
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``FLAGS`` bit written with 1 while its source sets it
     - The flag stays set
   * - ``SAMPLE_BUSY_MAX`` written while a busy figure is loaded
     - The register holds the loaded figure
   * - Notch and demodulator busy figures loaded together
     - The register holds the larger of them and the old value
   * - Config registers
     - Hardware never writes them


Payload buffer port
-------------------

``rx_registers`` owns the port of ``u_payload``. Its inputs come from the
port registers ``payload_enable``, ``payload_write``, ``payload_address``
and ``payload_write_data``, which take in order of priority a host read, a
held write or a new buffer write. The buffer write comes from
``rx_capture``, which passes the demodulator's ``pay_write`` unless a
capture window is running. A buffer write presented in the same core cycle
as a host read waits in the held register and reaches the port one cycle
later. A read never returns a word from the held register.

.. list-table:: Buffer write against a host read of the same word
   :header-rows: 1
   :widths: 50 50

   * - Buffer write presented in the core cycle ending at
     - The read returns
   * - core edge -0.5 or earlier
     - The new word
   * - core edge 0.5, when the read takes the port
     - The old word, the write is held and lands at core edge 1.5
   * - core edge 1.5 or later
     - The old word

A later read always returns the new word. One held word is enough, because
host reads are at least two ``hclk`` cycles (four core cycles) apart and
the fastest writer, the capture of ADC samples, writes every sixth core
cycle.

A read that reached the core by mistake, such as a refused one, would not
be seen at the ports or in any register that the host can read. The
register read has no side effect, and the payload read only enables the
SRAM and loads the wrapper's read register, which the next accepted read
loads again before ``hrdata`` takes it. The rule is therefore checked by no
testbench, because the top-level testbench sees the block at its ports
only.


Receive window
--------------

In the tables of this section, ``lc_rx_start`` is registered at core edge
S, so that the decision is made in cycle S, the cycle after that edge.

.. list-table:: Window start
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Action
   * - S
     - Start accepted when ``CTRL.rx_enable`` is 1, no window is pending,
       open or closing, ``notch_idle`` and ``demod_idle`` are 1 and
       ``lc_channel`` is below 80. A stop in the same cycle as the accepted
       start is ignored.
   * - S + 1
     - ``window_channel`` latched and ``nco_load`` high. The three clock
       enables are high, and the gated clocks give their first edge at the
       end of this cycle. A refusal sets its flag in ``FLAGS``.
   * - W >= S + 182
     - ``window_start`` high with the eleventh ``fe_valid`` strobe from
       S + 2 on. That sample is the first captured one, and its sample
       count is latched into ``WINDOW_SAMPLE``. The ten strobes before it
       let the 24-tap decimation filter fill with samples of the new
       channel, because the NCO changes its step with ``nco_load``.
   * - W + 1
     - ``window_open`` high

A channel of 80 or more sets ``channel_refused`` alone. A valid channel
that cannot be accepted sets ``start_refused``. A refused start changes
nothing else.

The sample count counts ``fe_valid`` strobes from the core reset. A strobe
carries the count before its own increment, so the first strobe after the
reset is sample 0.

.. list-table:: Window end
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Action
   * - E
     - ``lc_rx_stop`` registered at the edge before this cycle, or
       ``CTRL.rx_enable`` low in this cycle, while the window is open
   * - E + 1
     - ``window_end`` high for one cycle, ``window_open`` low,
       ``STATUS[6]`` high
   * - E + 3 on
     - Each clock enable drops at the edge after its unit's idle input is
       seen high. Once all three are low, ``STATUS[6]`` falls and a new
       start can be accepted.

The idle inputs are ignored in cycles E + 1 and E + 2. A unit that has work
after ``window_end`` must therefore drive its idle output low no later
than cycle E + 3, one edge after the edge that captures ``window_end``.
Every unit must drive its idle output high after reset, because its clock
is stopped until the next accepted start.

A flip-flop behind a clock gate keeps its value while the clock is
stopped, so a one-cycle pulse that the unit's last edge raised stays high.
The enable drops one edge after the idle input is seen, so every unit gets
one more edge after it goes idle, and the pulses that reach ``clk_core``
logic are handled as follows.

.. list-table:: Unit pulses at a stopped clock
   :header-rows: 1
   :widths: 28 72

   * - Pulse
     - Handling
   * - ``busy_load`` of the notch bank
     - It is raised in the cycle after cycle 17 of a sample whatever the
       idle output is, so the notch clock can stop with it high. The
       register file keeps a copy of ``notch_clock_enable`` taken one edge
       later and counts the load only in the cycle after an edge of
       ``clk_notch``.
   * - ``arm``, ``arm_cycles_load``, ``arm_missed``
     - ``detector_idle`` is high only in the detector's idle state with
       ``arm_missed`` low and no SRAM request, and ``arm`` is low in that
       state. ``arm_missed`` comes only with ``window_end``, while the idle
       inputs are ignored.
   * - ``pay_write``, ``busy_load`` and ``fifo_overflow`` of the
       demodulator
     - ``demod_idle`` rises at the flush, with the decision step at 0 and
       the packer empty, and no sample is accepted after ``window_end``.
       The edge after the flush clears all three.
   * - ``lc_sym_valid``, ``lc_sync_found``
     - Cleared at ``window_end``, before the demodulator can go idle.
   * - ``nb_valid``
     - It can stay high. ``rx_capture`` takes it only while recording,
       which ends at ``window_end``, and the demodulator only in the open
       window. The notch clock runs again from the accepted start, before
       the next ``window_start``.

A stop that arrives between an accepted start and the window opening is
kept, and the window then ends in the cycle after it opens (``window_end``
in cycle W + 2). ``rx_enable`` cleared in that span has the same effect. A
stop with no window accepted is ignored. A start accepted while the ADC
domain is in reset waits until samples arrive again.


Debug capture
-------------

When ``CTRL.capture_enable`` is 1 in the ``window_start`` cycle,
``rx_capture`` latches ``CTRL.capture_tap`` and writes one word per tap
strobe to payload words 0 to 255. It stops after word 255 or at
``window_end``. A tap strobe in the ``window_end`` cycle is still written.
The demodulator's payload writes are dropped from that
``window_start`` until the next one.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Tap
     - Strobe
     - Word
   * - 0
     - ``adc_taken_valid``, from the ``window_start`` cycle on
     - ``adc_taken_i`` and ``adc_taken_q`` sign-extended to 16 bits, I in
       [31:16]
   * - 1
     - ``fe_valid``, from the ``window_start`` cycle on
     - ``{fe_i, fe_q}``
   * - 2 and 3
     - ``nb_valid``, from the first strobe after ``window_start``
     - ``{nb_i, nb_q}``


Resets
------

Each domain has its own reset, and each can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Effect of the reset alone
     - First transfer accepted
   * - ``hresetn``
     - Every ``hclk`` register clears at the first edge that samples
       ``hresetn`` low, so the slave is idle and the request pulses end.
       A write whose data were registered before that edge is still
       applied by the core, and a write in its data phase at that edge is
       dropped. The register file, the window and the payload buffer keep
       their state.
     - The address phase sampled by the first edge that samples
       ``hresetn`` high
   * - ``rst_core_n``
     - Every core register returns to its reset value, so ``rx_enable``
       is 0 and any window ends without ``window_end``. The clock enables
       drop, the read words clear and the payload buffer keeps its
       contents. AHB transfers are refused as stated below. The ADC domain
       keeps running, and the front end reloads its copy of the sample
       toggle.
     - ``lc_rx_start`` registered at the third core edge after the pin
       rises, and an AHB address phase at an ``hclk`` edge from that third
       core edge on
   * - ``rst_adc_n``
     - The ADC capture registers clear, and the front end takes at most
       one sample of zeros (section Front end). ``fe_valid`` stops, so the
       sample count stops and a pending window waits. The core and host
       domains are not affected.
     - The sample on the third ``clk_adc`` edge after the pin rises

The synchronizer output ``core_rst_n`` goes low at the second core edge
that samples the pin low and high at the second edge that samples it high.
The slave reads it at every ``hclk`` edge that decides a transfer. In terms
of the pin, the value seen at ``hclk`` edge k is ``rst_core_n`` as sampled
at the core edge one ``hclk`` cycle before edge k. The slave answers ERROR
when ``core_rst_n`` is low at these edges:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Transfer
     - ERROR when ``core_rst_n`` is low at
   * - Write
     - edge 0
   * - Register read
     - edge 0 or edge 1 (ERROR in cycles 2 and 3 when only edge 1 sees it)
   * - Payload read
     - edge 0, 1 or 2 (ERROR starting in the cycle after the edge that
       sees it)

A read that meets a core reset of the minimum length below is always
refused, because the two-cycle low of ``core_rst_n`` covers one of its
check edges. A read that is not refused therefore returns a word read out
of reset. A read can also be refused when the reset starts just after the
word was taken. A write is decided at edge 0 and lands at core edge 1.5.
When a core reset starts between those edges, the write is answered OKAY
and then cleared with the rest of the register file, as if it had landed
just before the reset. No register that the host can write survives a core
reset, so this outcome cannot be told apart from a write that came first.
A two-cycle reset that starts just after edge 0 has ended by core edge
1.5, so the slave drops the write request when it sees ``core_rst_n`` low
at edge 1.

Each reset must last two cycles of its own clock plus the deepest pipeline
or handshake that it has to clear.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 14 58 28

   * - Reset
     - Derivation
     - Minimum
   * - ``hresetn``
     - Two ``hclk`` cycles. The deepest handshake is a request pulse,
       which the core takes at the core edge after it rises and which the
       first reset edge clears.
     - 2 ``hclk`` cycles, 27.8 ns
   * - ``rst_core_n``
     - Two core cycles, so that ``core_rst_n`` is low for two core cycles
       and one ``hclk`` edge sees it. Core registers clear asynchronously
       and the two read words at the first edge, so no pipeline adds to
       this.
     - 2 ``clk_core`` cycles, 13.9 ns
   * - ``rst_adc_n``
     - Two ``clk_adc`` cycles. The capture registers clear at the first
       edge, and the front end finishes the toggle handshake within three
       core cycles.
     - 2 ``clk_adc`` cycles, 83.3 ns

The reset synchronizers are bypassed in ``test_mode``, where the pins drive
the resets directly.

The assertion of ``core_rst_n`` reaches the SRAM inputs through the clear
arcs of the unit request flip-flops, about 2.5 ns after a core edge at the
planning delays. That path is only timed when the timing analysis
propagates through clear arcs, which the constraints must enable.


Clock and reset wrappers
------------------------

The three clock muxes select ``scan_clk`` in ``test_mode`` and drive the
tree roots ``clk_core_tree``, ``hclk_tree`` and ``clk_adc_tree``. The three
clock gates on ``clk_core_tree`` drive ``clk_detector``, ``clk_notch`` and
``clk_demod``. Their enables come from ``rx_window`` flip-flops. The gate's
latch is open while the clock is low, so an enable registered at one edge
gates the next edge. ``scan_en`` opens every gate in ``shift``.

The synchronizer flip-flops have no reset. The pin drives the D input of
the first stage, never a reset pin, so assertion and release both leave on
a clock edge.


SRAM wrappers
-------------

Each wrapper ties ``A_DLY`` (and ``B_DLY``) to 1, the BIST inputs to 0,
the bit masks to all ones and ``A_REN`` to 1. ``enable`` drives ``A_MEN``
and ``write`` drives ``A_WEN``, so enable with write high writes the word
and enable alone reads it. A write also reads through inside the macro,
which the wrapper ignores.

.. list-table:: Read timing
   :header-rows: 1
   :widths: 18 82

   * - Core edge
     - Action
   * - E
     - The unit's request flip-flops change
   * - E + 1
     - The macro samples the request and writes, or starts the read
   * - E + 2
     - The wrapper output register takes ``A_DOUT``, and ``read_data`` is
       valid from then until the next read

The output register loads only after a read and resets to 0. In
``u_payload`` (``rx_sram_1p_256x32``) the reset is synchronous, because
``hclk`` reads that register. The other wrappers use the asynchronous
reset. A read and a write of one address on the two ports of a two-port
bank in one cycle are not allowed.


Verification
------------

The unit testbench ``tests/unit/host_tb.sv`` joins ``rx_host``,
``rx_registers``, ``rx_window``, ``rx_capture``, the core reset
synchronizer and ``u_payload`` with the kit SRAM model. The other units
are replaced by testbench signals (a strobe every 18 core cycles, the notch
output four cycles later, an ADC strobe every six cycles, idle, arming and
busy inputs). A pipelined AHB master issues lists of transfers back to
back. Run it as follows.

.. code-block:: sh

   make -f tests/unit/host.mk host_unit
   make -f tests/unit/host.mk host_unit_icarus
   make -f tests/unit/host.mk host_unit_negative

The first runs Verilator, the second the same bench in four-state Icarus,
and the third removes the write bypass from a copy of the register file
and passes only when the bench fails on it. The bench checks:

* reset values of every register and the wait states of each access type
* ERROR for every refused case, with the two-cycle protocol checked on
  every edge
* back-to-back write and read of every host-writable register, W1C and
  the busy clear, and a notch busy load held high after its clock stops
* a hardware flag set in each core cycle around a clearing write
* the payload buffer, with a demodulator write in each core cycle around
  a host read of the same word and of a neighbouring word
* window start and refusal, with the start swept over the 18-cycle strobe
  period, the end by stop and by ``rx_enable``, the clock enables against
  the idle inputs, a stop before the window opens, and the sample count
* capture of each tap, the dropped demodulator writes and an early end
* a core reset against back-to-back writes on both core phases, a
  minimum-length core reset in each core cycle of a read, a write and a
  payload read against the ERROR rule above, ``hresetn`` 6.2 ns after the
  edge that registered a write's data, the first transfer after
  ``hresetn``, ``hresetn`` released while the core is in reset, and
  ``lc_rx_start`` on each of the first four core edges after the core
  reset

With the RTL of this section, the Verilator run reports 1,252 checks and
no failure, and the Icarus run gives the same result. The bench does not
cover the real units behind the inputs, the ADC reset, random reset start
states, or scan. The hold register for a second colliding write is not
exercised, because the access pattern that would need it cannot occur.

The SRAM wrappers were compared with the kit behavioural models (with
``FUNCTIONAL`` defined) in Verilator over 15,102 random reads on all three
wrapper types. The clock mux, clock gate and reset synchronizer were run
on the kit cell models in Verilator and in Icarus, which needs
``-gno-specify`` for those models.


Size
----

Cell counts come from a quick Yosys count of each module on the RTL of this
section (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc -D
6944`` with the slow-corner library, then ``stat``). The SRAM macros are
not counted, and the flow's synthesis will differ.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Module
     - Cells
     - Flip-flops
     - Budget
   * - ``rx_registers``
     - 1,444
     - 361
     -
   * - ``rx_window``
     - 206
     - 78
     -
   * - ``rx_capture``
     - 239
     - 53
     -
   * - Registers, window and capture
     - 1,889
     - 492
     - 2,500
   * - ``rx_host``
     - 311
     - 91
     - 600
   * - Six SRAM wrappers
     - 758
     - 360
     -
   * - Clock muxes, gates and synchronizers
     - 12
     - 4
     -
   * - Infrastructure
     - 770
     - 364
     - 300

The infrastructure is over its plan because each of the 352 SRAM output
bits has its own output register and load multiplexer inside the wrapper.
That is 704 of the 770 cells.
