Implementation flow
===================

The block is built by the project's own Yosys and OpenROAD scripts, one per
stage, driven by make. Each stage reads the database of the one before and
writes its own under ``build/flow``. You run the flow through placement
with ``make place``, which is also what CI runs, the clock tree with
``make cts``, and the routed layout with ``make final``, ``make gds`` and
``make views``.

.. list-table:: Stages
   :header-rows: 1
   :widths: 14 26 36 24

   * - Target
     - Script
     - Work
     - Output
   * - ``synth``
     - ``flow/synth.tcl``
     - Flat synthesis against the slow corner
     - ``synth.v``, ``synth_cells.rpt``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - Outline, rows, tracks, SRAMs, halos, clock muxes
     - ``floorplan.odb``
   * - ``pins``
     - ``flow/pins.tcl``
     - Port placement by interface
     - ``pins.odb``
   * - ``scan``
     - ``flow/scan.tcl``
     - Scan flop replacement
     - ``scan.odb``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - Power grid
     - ``pdn.odb``
   * - ``place``
     - ``flow/place.tcl``, ``flow/stitch.tcl``
     - Placement, chain stitching, tie split, design and setup repair,
       floorplan check
     - ``place.odb``, ``place.def``, ``place.rpt``
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/cts_shift.tcl``, ``flow/cts_check.tcl``
     - Clock tree, repair in ``func``, hold repair in ``shift``, clock
       report at each corner
     - ``cts.odb``, ``cts.rpt``, ``cts_shift.rpt``, ``clock_CORNER.rpt``
   * - ``groute``
     - ``flow/groute.tcl``
     - Global route, repair on its parasitics, antenna repair
     - ``groute.odb``, ``groute.rpt``
   * - ``droute``
     - ``flow/droute.tcl``
     - Filler, detailed route, antenna rounds
     - ``droute.odb``
   * - ``final``
     - ``flow/final.tcl``
     - Remaining filler, supply check, hand-off netlists
     - ``final.odb``, ``final.def``, ``final.v``, ``final_power.v``
   * - ``gds``
     - ``scripts/gds.py``
     - GDS streaming and read-back check
     - ``final.gds``
   * - ``views``
     - ``flow/views.tcl``
     - LEF, extraction, timing models and constraints per mode and corner
     - ``views/``

A stage reruns only when the content of its inputs changes. Make keeps a
hash of each stage's scripts, constraints and parameters, chained to the
hash of the stage before, in ``build/flow/STAGE.stamp``, so a fresh checkout
with a kept build folder redoes nothing. The sizing parameter is passed on
the command line, for example ``make place NOTCH_MULTIPLIERS=2``. Every tool
runs on four threads. Placement, the tree and global route load the slow
and fast corners only, detailed route and the final stage the slow corner,
and each clock report and each view session one corner.

``make place`` fails when the timer finds an unconstrained endpoint or any
other fault in ``check_setup``, when the constraints name an object that
does not exist, when a supply pin is left unconnected, or when
``scripts/check_floorplan.tcl`` rejects the placed design. ``make droute``
fails on any router marker or antenna violation that is left, and
``make final`` on an unconnected supply pin.

.. list-table:: Run times at four threads
   :header-rows: 1
   :widths: 40 30 30

   * - Stages
     - Run r09
     - Run r10
   * - ``synth`` to ``pdn``
     - 1.6 min
     - 1.7 min
   * - ``place``
     - 11.8 min
     - 9.7 min
   * - ``cts`` with the shift repair and the check
     - 12.4 min
     - 10.3 min
   * - ``groute``
     - 16.3 min
     - 15.3 min
   * - ``droute``
     - 51.1 min
     - 45.8 min
   * - ``eco``, two rounds, with their extractions
     - 51.3 min
     - 48 min
   * - ``final`` and ``gds``
     - 30 s
     - 30 s
   * - ``views``, six sessions
     - 9.0 min
     - 9 min
   * - ``signoff run`` in full, ``-j 6``
     - 54 min
     - 60 min
   * - the project's checks
     - 13 min
     - 14 min

In run r09 a second full run and, during placement, a CI run shared the
machine, which slowed placement and detailed routing against run r07
(8.1 and 46.0 minutes). In run r10 a CI run shared it during placement
only. ``make place`` takes about 10 minutes from
synthesis, which leaves room in the 20 minutes that CI aims at.


Synthesis
---------

Yosys reads the RTL with ``read_slang``, sets ``NOTCH_MULTIPLIERS`` on the
top, and synthesizes flat. Multipliers are Booth encoded and carry chains
use the Kogge-Stone map. Flip-flops are renamed after the register that
they drive before ``dfflibmap``, so every flop in the netlist keeps its RTL
name. ABC maps against the slow Liberty with a 6,944 ps target and a
delay-oriented script (``flow/abc_delay.script``), because the default
script gives slow logic on this kit.

Every register keeps a keep attribute from elaboration on, and
``synth`` runs with ``-nofsm``. Without them, Yosys merges registers that
hold equal values (``fft1_b_write`` into ``fft1_a_write``, among 73) and
recodes the window state machine, and the sign-off ``rtl`` check then
cannot match those flops of the final netlist to an RTL register. In
run r06 it left 1,620 of 6,795 registers unmatched. In run r07 the
attribute added 52 flops and 0.7% of logic area over run r06.

Held registers get clock gates in synthesis. Yosys ``clockgate`` puts an
sg13g2_slgcp_1 in front of every group of four or more flops that share an
enable, ahead of ``dfflibmap``, and the hold multiplexers of those flops
disappear. The command ties the gate's test enable low, so the script
reconnects the SCE pin of every sg13g2_slgcp_1 to ``scan_en`` and names
the inferred gates ``clock_gate_N``. In shift every gate then passes the
clock, as the three unit gates of the RTL (``u_clock_gate_detector``,
``u_clock_gate_notch``, ``u_clock_gate_demod``) do. The Liberty model of
the gate carries a setup and hold check on the GATE pin, so every enable
path is timed as a clock gating check in the ``clk_core`` group.

Scan flops, latches, tri-state drivers, delay cells and the I/O pad cells
are kept from the mapper, and clock gates from everything but
``clockgate``. The clock muxes and gates are kit cells in their wrappers
and pass through untouched. ABC leaves about one buffer for every logic
cell, so the floorplan stage removes all of them before sizing the core,
and repair inserts the ones that timing needs. ``scripts/count_cells.py``
reports the count with and without buffers.

.. list-table:: Synthesis of the full RTL (run r05)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Cells
     - Area (um2)
     - Plan
   * - Logic and flops, buffers removed
     - 42,460
     - 671,850
     - 26,400 cells
   * - Flip-flops
     - 6,804
     -
     - about 3,430
   * - Clock gates (3 in the RTL, 115 inferred)
     - 118
     -
     -
   * - ABC buffers, removed at the floorplan
     - 45,107
     - 448,311
     -

Clock gating took the netlist from 50,413 cells in run r01 to 42,124 in
run r03. In a trial synthesis on the RTL of that time, the area-oriented
ABC script on top of clock gating gave 41,605 cells and 656,000 um2
against 42,209 cells and 664,000 um2 with the delay script, too little to
give up the delay script for. The second stage of the notch coefficient
update is the only RTL change from run r03 to run r05, and it added 68
flip-flops and 336 cells.


Outline
-------

The core is sized for 52% starting utilization, counted as standard cells
plus macros over the core area. The floorplan script sums the cell area of
the netlist without buffers and adds the growth of every flop to its scan
twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1, 14.52 um2 each), since scan is
inserted after the outline is fixed. The macro area is taken from the LEF
sizes (521,563 um2).

The die is made exactly four times as wide as it is high. A margin of 21
sites (10.08 um) on the east and west and three rows (11.34 um) on the
north and south keeps the core on whole sites and rows. With core height
*h* and width *w*, the die condition *w* + 20.16 = 4 (*h* + 22.68) and the
area condition *w h* = *A* give 4 *h*\ :sup:`2` + 70.56 *h* = *A*. The
height is then rounded down to whole rows and the width to whole sites.

This sizing fixed the outline at RTL freeze (run r06), and the floorplan
script now holds the core at that size, 205 rows of 6,605 sites, so that
later netlist changes cannot move the die. It still reports the core that
52% would ask for, and it stops when the starting utilization in the
frozen core passes 54%. In runs r07 and r08 the script sized the core
afresh, and the registers that synthesis then kept grew the die to
3,205.44 by 801.36 um. Run r09 starts at 52.7% in the frozen core.

.. list-table:: Outline at RTL freeze (run r06)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Plan
   * - Cells without buffers, with tie cells (um2)
     - 667,890
     -
   * - Scan growth, 6,830 flops (um2)
     - 99,139
     -
   * - Macros (um2)
     - 521,563
     - 521,563
   * - Core area *A* (mm2)
     - 2.457
     - 2.003
   * - Core (um)
     - 3,170.40 x 774.90
     - 2,830 x 710
   * - Die (um)
     - 3,190.56 x 797.58
     -
   * - Starting utilization
     - 52.5%
     - 52%

With scan, the cells take 767,029 um2, 48% over the planned 520,000 um2,
and the cell count of 42,137 is 60% over the planned 26,400. The die is
therefore 2.545 mm2 against the plan's 2.0 mm2. The height is rounded down to whole
rows, so the starting utilization comes out just above 52%.


Macro placement
---------------

The script finds each SRAM by its master and names it by its wrapper
instance, and it stops when one of the six is missing. Both macro rows are
placed flush with the core edges, so no sliver of rows is left between a
macro and the core boundary.

.. list-table:: SRAM rows
   :header-rows: 1
   :widths: 12 14 48 26

   * - Row
     - Orientation
     - West to east
     - Edges
   * - North
     - R0
     - ``u_spec_bank0``, ``u_spec_bank1``, gap, ``u_payload``
     - Top flush with the core top
   * - South
     - MX
     - ``u_fft_bank0``, ``u_fft_bank1``, gap, ``u_notch_state``
     - Bottom flush with the core bottom

The kit's SRAMs have all their signal pins on the bottom edge. R0 in the
north row and MX in the south row turn every pin row towards the middle
band. Locations are snapped to the 5 nm manufacturing grid.

Every macro has a 40 um halo, made by cutting the rows within 40 um of it.
Neighbours in a row stand two halos plus 40 um apart. That leaves a strip
of rows 40 um wide between their halos, which a soft blockage keeps free of
logic during global placement, so repair buffers and the grid straps can
use it and the channel mouth does not crowd. The clock muxes are fixed side
by side in the row at the die centre.


Pins
----

Pins sit in the gaps of the macro rows, inside the halos, so that no port
route crosses an SRAM. The functional clocks are fixed first, on Metal4, at
the end of their gap nearest the die centre. The others are placed by
interface on Metal2 (north and south) and Metal3 (west).

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 24 12 64

   * - Interface
     - Edge
     - Position
   * - ``clk_core``, ``hclk``
     - North
     - 2.4 um and 7.2 um from the west end of the north gap
   * - AHB-Lite and ``hresetn``
     - North
     - West 70% of the north gap
   * - Link controller and ``rst_core_n``
     - North
     - East 30% of the north gap
   * - ``clk_adc``
     - South
     - 2.4 um from the west end of the south gap
   * - ADC and ``rst_adc_n``
     - South
     - Rest of the south gap
   * - Scan and ``test_mode``
     - West
     - Middle band, between the halos of the two west SRAMs


Power grid
----------

The grid has Metal1 followpins on every row, horizontal Metal5 straps, and
vertical TopMetal1 straps, which are the block's supply pins. Nothing is
drawn on TopMetal2. The SRAMs bring ``VDD!``, ``VDDARRAY!`` and ``VSS!`` as
upright Metal4 stripes, and a macro grid of Metal5 straps crosses them and
joins the TopMetal1 straps above.

.. list-table:: Straps
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Connects to
   * - Metal1 followpins
     - Horizontal
     - 0.44
     - 3.78
     - TopMetal1, by via stacks
   * - Metal5, core
     - Horizontal
     - 1.6
     - 60.48 per pair
     - TopMetal1
   * - Metal5, over SRAMs
     - Horizontal
     - 1.6
     - 15.0 per pair
     - SRAM Metal4, TopMetal1
   * - TopMetal1
     - Vertical
     - 3.0
     - 80.0 per pair
     - Block pins

Each core Metal5 strap lies in the middle of a row, 0.87 um clear of both
rails, because a strap that touches a rail blocks the via stacks from that
rail to TopMetal1 and leaves the rail unconnected. The TopMetal1 pairs are
aligned to the strips between neighbouring SRAMs, since those strips hold
rows that reach the grid only through a pair that lands inside them.

For static IR the chip's TopMetal2 straps are taken to cross the block
every 100 um, alternating VDD and VSS. Each rail is then fed where a
TopMetal2 strap of its net crosses a TopMetal1 strap of its net, every
200 um along each strap, and those crossings are the feed points to give
sign-off as power sources. The static drop from those points is limited to
2% of the supply on each rail.


``scripts/power_sources.tcl`` writes those crossings from the grid
database, 160 on each rail, and ``make power-sources`` fails when the
committed ``signoff/rxbb.power.toml`` no longer matches them. The script
was run on the power grid of run r05, and its output equals the committed
file. Static IR drop has not been analysed yet, because it is part of the
sign-off run.


Scan
----

``scan_replace`` swaps every flop for its scan twin. It runs before the
power grid because it fails on this kit once the grid exists, and the stage
stops if a plain flop is left. The chains are stitched after global
placement by ``flow/stitch.tcl``. Each flop is assigned to the functional
clock that reaches it through the gates, the flops of a domain are ordered
in a serpentine of 40 um columns, and the order is cut into equal chains.

.. list-table:: Chains
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Domain
     - Chains
   * - ``scan_in[0]`` to ``scan_in[11]``
     - ``clk_core`` and its gated clocks
     - 12
   * - ``scan_in[12]`` to ``scan_in[14]``
     - ``hclk``
     - 3
   * - ``scan_in[15]``
     - ``clk_adc``
     - 1

A chain never ends on the first stage of a reset synchronizer. When it
would, the last two flops trade places. Every scan enable is tied to
``scan_en``, and ``scan_out`` is taken from the last flop's output, so the
port is one more load on a functional net.


In run r05 the ``clk_core`` chains hold 555 or 556 flops, the ``hclk``
chains 30 or 31 and the ``clk_adc`` chain 52, so shift time is set by the
``clk_core`` chains.


Placement
---------

Global placement is timing and routability driven at a target density of
0.55. The routing layers are Metal2 to Metal5, with global-route capacity
reductions of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.
Tracks on Metal1 to Metal5 are laid on the cells' pin grid, 0.48 um in x
and 0.42 um in y. The chains are stitched next (see Scan).

Synthesis leaves one sg13g2_tiehi for every flop reset that is tied off
and one sg13g2_tielo for every tied SRAM pin (BIST and mask inputs), each
driving a net across the whole die. ``repair_tie_fanout`` gives every tied
pin a tie cell of its own beside it, and legalization later moves the ones
at the SRAM pins out of the halos. In run r05 that made 556 tie-high and
808 tie-low cells. Before the split, the routed trial showed those two nets
as the source of nearly every slew and capacitance violation.

``buffer_ports`` then buffers the ports and ``repair_design`` mends slew,
capacitance, fanout and long wires. The scan controls are freed of their
case analysis for that repair, or their fanout of several thousand would
stay unbuffered. ``repair_timing -setup`` works on the slow corner with a
margin of 0.1 ns, which covers what legalization takes.

Setup repair on this design strings chains of single-fanout
``rebuffer`` cells on a side input of the notch coefficient add. In run
r03 the worst placed path carried 40 of them in a row (4.2 ns of a 7.2 ns
path) and ended at -0.802 ns. In run r05 the first repair met timing at
+0.10 ns, and a chain of 37 only showed after legalization (-0.674 ns). The
flow therefore removes every ``rebuffer`` cell that drives nothing but
another ``rebuffer`` cell, together with that load
(``remove_rebuffer_chains`` in ``flow/setup.tcl``), and repairs again with
``-skip_buffering``, so that only sizing and pin swaps follow. Removing
every ``rebuffer`` cell instead, as in run r04, cost 0.48 ns on the r05 RTL
where the first repair had met timing. Detailed placement and mirroring
follow. When the legalized slack is negative, one more repair without
buffering runs, with a margin of 0.05 ns, and the design is legalized
again. Then ``global_connect`` runs, every supply pin is checked, and
``check_power_grid`` runs on both nets.

.. list-table:: Placement repair, ``clk_core`` at the slow corner
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - Run r03 (ns)
     - Run r04 (ns)
     - Run r05 (ns)
   * - First repair
     - -0.111
     - -0.111
     - +0.10
   * - Rebuffer cells removed, repaired again
     -
     - -0.198 (all 167 removed)
     - +0.09 (53 chained removed)
   * - Legalized
     - -0.802
     - -0.284
     - +0.031

The placer's target density sets how tightly the cells pack. At the
former target of 0.60 the cells formed one dense mass in the middle of the
core while the ends of the middle band stayed empty. At 0.55 they reach
further towards both ends. The placer's final weighted congestion was
1.048 in run r05, above its own target. The r03 placement ended at 1.058
and still routed with no overflow in the routing trial, so the target
density of 0.55 is kept.

``flow/report.tcl`` writes slack per path group at each loaded corner with
the 5% derates and the uncertainty of the constraints, the failing setup
endpoints at the slow corner grouped by the first part of their name, the
die and core size, the cell count, the utilization and the hold buffers.


Clock tree
----------

``make cts`` builds the tree on the placed design with ``flow/cts.tcl``,
repairs timing against it and measures it. The three unit clock gates of
the RTL are moved beside the clock muxes at the die centre. The ungated
``clk_core`` sinks and each unit's gated clock then get a trunk of their
own, a one-dimensional H-tree along the middle band built of sg13g2_buf_16.
The root feeds, through a repeater halfway, a branch point a quarter of the
core width out on each side. Each branch point splits twice more, to eight
taps a sixteenth of the width apart. At the r05 width the stages from the
root to the split points are about 400 um long, and each tap lies about 200
um from its split point. Every flop hangs on its nearest tap. A tap with
more than 512 flops gets sister taps on the same split point, each with a
band of its flops by height, so that no leaf tree needs a fourth level.
Branches that reach no sink are removed.

The gates that synthesis inferred stay where placement put them, beside
their flops, so that their enable paths stay short. A gate with more than
64 flops, or with flops spread over more than 200 um in x or y, is first
cloned. Its flops are halved at the median of the longer side until every
part holds at most 64 flops within 200 um by 200 um, and each part gets its
own copy of the gate on the same clock, enable and scan enable nets. In
run r05, 44 of the 115 inferred gates were split in this way.

The inferred gates near a tap are fed from the net above the tap's split
buffer through one level of cluster buffers. They are halved into
clusters of at most eight, each driven by an sg13g2_buf_8 at its
centroid, and every eight clusters share an sg13g2_buf_16 at their
centroid. A gate is then two buffers below the branch point, as deep as
the split and tap that its flops skip. TritonCTS builds the leaf
trees below every tap and every inferred gate, and the whole ``hclk`` and
``clk_adc`` trees from their muxes, with sg13g2_buf_4, sg13g2_buf_8 and
sg13g2_buf_16, clusters of at most eight sinks within 60 um, and buffers
at most 100 um apart. TritonCTS gives the root buffer of a few dense leaf
trees 16 loads, against the kit's fanout limit of 8, so each such buffer
then drives two copies of itself, each with half of its loads by position
(5 buffers in run r05).

Each SRAM gets a branch buffer of its own, placed 50 um from the centroid
of its clock pins towards the middle band and fed from the nearest split
point. One buffer for a north and a south macro left their pins 0.1 ns
apart on wires of 900 um.

The scan clock is repeated from its port to the muxes before the trees
are built. Its port buffer is swapped to sg13g2_buf_16, and further
sg13g2_buf_16 follow on the straight line to the muxes, at most 400 um
apart, the last beside the muxes. With the port on the west edge of the
middle band that is four repeaters over about 1,580 um. The ``func``
constraints hold ``scan_clk`` at 0, so the repair steps leave the feed
alone.

The tree is then balanced with propagated clocks at the slow corner, in
four steps.

#. The ungated trunk takes sg13g2_buf_16 at its root until the mean of
   its flops is within half a buffer of the gated flops' mean, because a
   gated flop sits behind its gate.
#. Every tap and every inferred gate is a padding point. Each takes as
   many whole sg13g2_buf_16 at its output as fit below the latest point,
   and the first pad of each point is then chosen from sg13g2_buf_1,
   sg13g2_buf_2, sg13g2_buf_8 and sg13g2_buf_16 to come nearest to the
   latest point.
#. The ``hclk`` and ``clk_adc`` trees take sg13g2_buf_16 at their roots,
   the trunk's type, until their means are within half a pad of the
   ``clk_core`` mean.
#. Each SRAM branch takes pads in front of its branch buffer until its
   pins are 0.34 ns ahead of the ``clk_core`` flop mean, and the branch
   buffer is then sized for the rest. The lead sits low in its range of
   0.3 to 0.4 ns, because the latest flop and the earliest SRAM pin must
   stay within the 0.5 ns skew limit. Late arrivals carry the 5% derate,
   so the target is set at 0.34 ns times 1.05.

.. list-table:: Balancing in run r05 (``cts.log``)
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Result
   * - Ungated trunk
     - 3 pads, ungated mean 2.401 ns, gated mean 2.404 ns
   * - Taps and inferred gates
     - 229 points padded, worst 0.090 ns from the latest tap mean of
       2.580 ns
   * - ``hclk`` and ``clk_adc`` roots
     - 15 and 17 pads
   * - SRAM branches
     - three rounds, branch buffers from sg13g2_buf_1 to sg13g2_buf_16

The r03 tree missed the insertion and skew limits at the slow corner
(latest sink 2.986 ns, skew 0.554 ns). Behind every inferred gate the clock
then passed a TritonCTS feed tree of two to five levels, since its 60 um
cluster diameter left the gates as single clusters, so the gated branches
sat about 0.4 ns behind the taps and every other point was padded up to
them. Sinks of sparse taps were handed to a far neighbour and padding was
rounded to the nearest buffer, which added about 0.1 ns of spread, and the
first pad of each SRAM branch took over its long wire, so the padding step
was misread there. The scripted gate feed, every sink on its nearest tap,
the sized first pads and the separate SRAM branch buffers above are the
fix. With placement parasitics, run r05 meets every tree limit at every
corner.

``scripts/clock_report.tcl`` loads one corner at a time and takes each
sink's arrival midway between early and late. It reports the mean per
domain, the skew over flops and SRAM pins in each domain, the SRAM lead and
the spread of the three means. It fails where a sink arrives later than
2.7 ns, a domain's skew exceeds 0.5 ns, the means spread over 0.4 ns, or,
at the slow corner, an SRAM clock pin is outside 0.3 to 0.4 ns ahead of
the ``clk_core`` flop mean. The lead exists for the SRAM input hold time,
and it shrinks with the buffer delays at the faster corners, so it is
judged at the slow corner only.

.. list-table:: Clock tree (run r05, placement parasitics)
   :header-rows: 1
   :widths: 12 20 14 18 12 12 12

   * - Corner
     - ``clk_core`` mean / latest (ns)
     - ``clk_core`` skew (ns)
     - SRAM lead (ns)
     - ``hclk`` mean (ns)
     - ``clk_adc`` mean (ns)
     - Spread (ns)
   * - Slow
     - 2.423 / 2.518
     - 0.454
     - 0.333 to 0.359
     - 2.440
     - 2.424
     - 0.017
   * - Typical
     - 1.651 / 1.744
     - 0.325
     - 0.199 to 0.232
     - 1.623
     - 1.574
     - 0.076
   * - Fast
     - 1.193 / 1.287
     - 0.244
     - 0.114 to 0.150
     - 1.171
     - 1.112
     - 0.081

The margins are thin for routing. At the slow corner 0.18 ns is left on
insertion, 0.046 ns on skew and 0.033 ns above the lower end of the SRAM
lead. The routed figures will be given in the run records.


Repair after the tree
---------------------

After the tree, ``flow/cts.tcl`` sets ``::clock_tree_built``, reads
``constraints/func.sdc`` again so that the port budgets count from the
tree's mean arrival, and propagates the clocks. ``repair_timing -setup``
runs first, the rebuffer chains are removed as at placement, and setup is
repaired again without buffering. ``repair_timing -hold`` follows with a
margin of 0.04 ns, because the parasitics are placement estimates. One
more setup pass, which neither removes nor inserts buffers, wins back what
the hold buffers took, and detailed placement comes last. Both corners are
loaded, so hold is repaired at the fast corner, where it binds. Hold
repair picks the kit's delay cell sg13g2_dlygate4sd3_1 for nearly every
buffer.

The ``func`` constraints hold ``scan_en`` low, so that repair never sees
the chain paths from each flop's output to the next scan input, which are
short because placement stitches the chains. ``flow/cts_shift.tcl``
therefore opens ``cts.odb`` in a session of its own, reads
``constraints/shift.sdc`` on the built tree, repairs hold with the same
margin, legalizes and writes ``cts.odb`` and ``cts_shift.rpt``.
``flow/cts_check.tcl`` then reads ``func.sdc`` again and rewrites
``cts.rpt`` for the final database of the stage.

In run r05 the worst setup slack with the tree was -3.02 ns and the worst
hold slack -1.31 ns before repair. The repair removed 191 chained
``rebuffer`` cells and inserted 779 hold buffers in ``func``, and the shift
repair added 7 more.


Global route
------------

``flow/groute.tcl`` reads ``func.sdc`` on the built tree and routes signals
and clocks on Metal2 to Metal5 with the layer adjustments of placement.
Metal2 keeps most of its room back, because crowding it slows the
detailed router more than any other layer. After ``pin_access``,
``global_route`` runs with up to 50 congestion iterations and writes a
congestion report.

On the global-route parasitics the script repairs in this order.

#. ``repair_design``, with the scan controls freed as at placement, then an
   incremental global route around the legalized result.
#. ``repair_timing -setup``, the rebuffer chain removal and a setup repair
   without buffering.
#. ``repair_timing -hold`` with a margin of 0.05 ns, then an incremental
   global route.

Setup repair here is bounded, and setup is meant to be closed at placement
and after the tree. In the routing trial the slow setup slack was
-1.517 ns on global-route parasitics after repair and -1.40 ns after
extraction of the routed layout. The hold margin of 0.05 ns left +0.02 ns
at the fast corner after extraction in the same trial.

Antennas are repaired last with the kit's diode sg13g2_antennanp, which
is kept from the resizer at every other stage (``repair_antennas`` with
five iterations and a ratio margin of 10). The SRAM LEFs carry their own
gate areas, so the check also covers the nets into the macros.
``check_antennas`` writes ``groute_antennas.rpt``.


Detailed route
--------------

``flow/droute.tcl`` fills the rows with sg13g2_fill_8, sg13g2_fill_4,
sg13g2_fill_2 and sg13g2_fill_1 ahead of the router, so that the router
cannot put a signal wire on Metal1 against a filler rail. Decap cells are
left out because they break the kit's M1.b rule. ``detailed_route`` then
routes on Metal2 to Metal5 and writes its markers to ``droute_drc.rpt``.

A diode needs room in a full row. When ``check_antennas`` finds a net
after routing, the filler comes out, ``repair_antennas`` runs, the filler
goes back and the router runs again, for at most three rounds. The stage
counts the router's markers and the antenna nets left, and when either is
above zero, or the design is not fully routed, it writes
``droute_failed.odb`` and fails.


Final database and GDS
----------------------

``flow/final.tcl`` fills any gap left in the rows, again without decap
cells, connects the supplies of every cell (fillers and diodes too) and
fails on an unconnected supply pin. It writes ``final.odb``,
``final.def``, the hand-off netlist ``final.v`` and ``final_power.v`` with
supply pins. Both netlists leave out the filler cells, which have no logic.

``scripts/gds.py`` runs under ``$PYTHON_EXE``, which has the KLayout
module. It reads ``final.def`` with absolute LEF paths, because the KLayout
technology lists its LEFs relative to the DEF's folder, and a DEF read from
elsewhere would lose its vias with only a warning. It replaces the LEF
views of the cells and SRAMs by the kit's layouts and copies the top cell's
tree alone into ``final.gds``. The stream is then read back. The script
fails when a placed cell has no layout, an SRAM is missing or empty, no
standard cell is placed, one of Via1 to Via4 has no router via, or any
shape lies on TopMetal2. It prints the instance count and the router vias
per layer, which you can compare with the router's own count.


Hand-off views
--------------

``make views`` runs ``flow/views.tcl`` once for each corner and mode, the
functional session of a corner first, since it extracts that corner's
parasitics. The slow functional session also writes the abstract
(``write_abstract_lef -bloat_occupied_layers``).

Extraction uses the kit's OpenRCX pattern rules, which are nominal. The
slow and fast corners scale the capacitance by the spread of the kit's
maximum and minimum rule sets, 1.12 and 0.88, by rewriting the SPEF
capacitance unit. Resistance stays nominal at every corner. The sign-off
command extracts afresh with the kit's own maximum and minimum rules, so
the slack in the views' reports is close to its figures but is not a
sign-off result.

The timing model is written from the mode's constraints without their
driving cells, because a driving cell on the clock ports would be counted
into every arc of the model and hide hold at the next level. The source
latency is zeroed, since the model includes it. The SPEF is read again
after each set of constraints, because port loads set later are timed
wrongly until the parasitics are read again. Each session then reports
slack and electrical violations with the full constraints.

.. list-table:: Hand-off files in ``build/flow/views``
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``rxbb.lef``
     - Abstract, from the slow functional session
   * - ``rxbb.gds``, ``rxbb.v``
     - Copies of ``final.gds`` and ``final.v``
   * - ``rxbb_CORNER.spef``
     - Extracted parasitics, scaled for the corner
   * - ``rxbb_MODE_CORNER.lib``
     - Timing model for each mode and corner
   * - ``rxbb_MODE.sdc``
     - Constraints as resolved by the timer, from the slow session
   * - ``rxbb_MODE_CORNER.rpt``
     - Worst slack, TNS and slew, capacitance and fanout violators


Timing ECO
----------

``flow/eco.tcl`` is the timing ECO stage on the routed database, and
``make eco`` (``flow/eco.mk``) runs it between detailed route and the final
stage. It times ``droute.odb`` in sessions of its own, one a mode, by
extraction as the views do, then repairs in a separate session on the
saved SPEF, and times the result the same way. This runs in two rounds.
The first writes ``eco1.odb`` and the second, on the extraction of
``eco1.odb``, writes ``eco.odb``. The reroute of the first round's changes
moves the slack again. In run r07, with one round, setup at the slow
corner ended at -0.005 ns by the round's estimate and at -0.20 ns by the
extraction of the rerouted result, and a second round on a copy took it
to +0.070 ns at sign-off. No database is written
after an extraction, because ``extract_parasitics`` reorders the routed
wires, and the detailed router then stops on their diagonal jogs
(DRT-1010).

The repair session runs ``global_route`` once only to load the router's
data, since the resizer's incremental routing crashes without it and a
routed database gives the global router no net to route. It reads the
SPEF of each corner, takes the filler out, and repairs setup by sizing and
pin swaps only (``-sequence "sizeup,swap"``), because buffering builds its
wire trees from guides that predate the antenna diodes. Hold is repaired
with a margin of 0.03 ns. Unchanged cells are locked around the
legalization, the wires of every net whose pins changed are removed, and
the incremental global route, filler and detailed router follow, with the
antenna rounds of the detailed route stage. The stage fails on any router
marker or antenna net.

Before the repair, the session balances the ``clk_core`` tree on the
extracted parasitics. The tree is built on placement estimates, and after
routing the SRAM branches and the small padded gates no longer sit where
they were put. In run r06 the SRAM clock pins ended 0.34 to 0.45 ns ahead
of the flop mean and four-flop gates 0.23 ns behind it, for 0.68 ns of
skew at the slow corner. Each group whose latest flop is 0.1 ns or more
behind the mean has its pads resized in turn, and pads that only drive
another pad are removed, until the group's mean is nearest the flop mean.
Each SRAM branch buffer and its pads are then resized, with up to three
pads added, until the branch is nearest 0.34 ns ahead of the flop mean.
Arrivals are the slow corner's late arrivals without the 5% derate. A pad
that is added has no extracted wire yet, so its branch comes out about
0.03 ns later than estimated. On a copy of the routed database of run r06
the whole session (balance, slew and timing repair) added 4 cells,
removed 8 and resized 41, and the project's clock check then read 0.439 ns of skew at the slow corner on
the ECO's own extraction, with the SRAM pins 0.317 to 0.334 ns ahead of
the flop mean.

The session also upsizes the driver of every SRAM input whose edge is
slower than 0.45 ns at the slow corner, doubling its strength until the
pin is under it. The global-route estimate missed two such pins in run
r06 (0.725 and 0.702 ns against the macro's 0.595 ns, behind an
sg13g2_buf_2 on a long wire). Flops are left as they are.

An SRAM output whose net holds more than 54 fF at the slow corner gets an
sg13g2_buf_4 42 um in front of its pin, just outside the halo, which then
drives the loads. In run r07 one payload output drove its capture logic
225 um away with 68.24 fF against the macro's 64 fF, and several others
were within a few femtofarads of the limit. The pin's own net loses its
wires and guides, so that it is routed afresh.

Any other cell output that the extraction takes over its Liberty
capacitance limit gets an sg13g2_buf_4 beside its cell, which drives the
sinks more than 200 um away, or every sink when none is that far. The
routing stage repairs capacitance with a 30% margin on the global-route
estimate, but in run r16 the flop that ends scan chain 3
(``spec0_write``) drove 0.351 pF at slow over 1,400 um of wire to its
``scan_out`` port buffer on the west edge, against the flop's 0.3 pF, and
the flow never resizes scan flops. Its net loses its wires and guides in
the same way.

Nets that a round creates before its incremental global route starts are
not routed by it, and in run r07 one hold buffer's output net was left
open. After the incremental route, every signal net that has neither
wires nor guides is made afresh inside a second incremental route, under
its own name and with the same pins, and the stage fails if one is still
left.

On a copy of the routed database of run r05, the ECO took setup at the
slow corner from -0.50 to -0.14 ns and hold at the fast corner from -0.06
to +0.02 ns in both modes, by its own extraction, with 34 hold buffers,
12 cells sized and 25 pin swaps, in 29 minutes. In run r06 it started
from -0.14 ns of setup and +0.01 ns of hold, added one cell, resized one
and rerouted eight nets, and ended at +0.01 ns of setup and +0.04 ns of
hold in both modes.

Sign-off run
------------

``make signoff`` builds the GDS and the views, runs the sign-off command on
``signoff/rxbb.toml`` and then the project's own checks: the power feed
points, the floorplan check on the routed database (fillers left out), the
clock tree check, the hold report, the scan shift simulation, the
TopMetal2 check and the four-state simulation, with the fault tests of the
hold report, the clock tree check, the scan simulation and the TopMetal2
check.
Every check runs even when an earlier one fails, and the target fails if
any did. The runs so far ran the stages and the sign-off command one by
one, as ``make signoff`` does, but not as that one target.


Constraints
-----------

The functional mode is in ``constraints/func.sdc`` and scan shift in
``constraints/shift.sdc``. Both are arranged by clock and interface, and
both source the port budget procedures of the sign-off command, so that
port delays count from the mean clock arrival at the registers once the
tree is built.

In ``func`` the three functional clocks are defined at their ports with
rising edges at 0 and periods of 6.944, 13.888 and 41.664 ns. Setup
uncertainty is 3% of each period (0.2084, 0.4167 and 1.25 ns) and hold
uncertainty 0.05 ns. Every path between two functional clocks gets 0.15 ns
more, setup and hold, on top of the capture clock's own figure. Cells and
nets are derated by 5% early and late. No instance has a typical view only,
so no 10% derate applies. Every input is driven by sg13g2_buf_4 and every
output loads 10 fF.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Ports
     - Clock
     - Reference
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``adc_i``, ``adc_q``
     - ``clk_adc``
     - Clock pin
     - 16.0 / 1.0
     -
   * - ``lc_*``
     - ``clk_core``
     - Mean arrival
     - 3.1 / 0.3
     - 2.8 / 0.0
   * - ``h*`` with ``hresetn``
     - ``hclk``
     - Mean arrival
     - 6.2 / 0.5
     - 7.0 / 0.0
   * - ``scan_out``
     - Chain's clock
     - Mean arrival
     -
     - half the period / 0.0

The ADC forwards ``clk_adc`` with its data, so its budget counts from the
clock pin and carries no reference pin. ``hresetn`` is synchronous to
``hclk`` and is timed as an AHB input.

.. list-table:: Exceptions in ``func``
   :header-rows: 1
   :widths: 34 66

   * - Exception
     - Reason
   * - Case analysis 0 on ``test_mode`` and ``scan_en``
     - Defines the mode. The clock muxes pass the functional clocks and the
       flops take their functional inputs.
   * - Case analysis 0 on ``scan_clk``
     - The scan clock is stopped in this mode.
   * - Case analysis 0 on ``scan_in``
     - ``scan_in`` reaches only the flops' scan inputs, which the scan
       enable deselects, so its value never matters.
   * - ``set_max_delay`` 6.944 ns ``-ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n`` and ``rst_adc_n``
     - Both pins come from the chip's reset controller with no phase to any
       clock and enter only the first stage of their two-flop synchronizer.
       The wire to that stage is bounded by one core period, and hold has no
       meaning for an asynchronous pin.

``scan_out`` shows its chain's last flop in ``func`` and is sampled only in
shift. It is given half of its chain's clock period outside, so that every
output is constrained in this mode as well.


Shift mode
----------

In ``shift``, ``test_mode`` and ``scan_en`` are held at 1 by case analysis,
so the clock muxes pass ``scan_clk`` to every register and every flop takes
its scan input. ``scan_clk`` has a 20 ns period with 0.6 ns of setup and
0.05 ns of hold uncertainty, and the functional clocks are not defined.
The derates, drive and load are those of ``func``.

.. list-table:: Exceptions in ``shift``
   :header-rows: 1
   :widths: 34 66

   * - Exception
     - Reason
   * - Case analysis 1 on ``test_mode`` and ``scan_en``
     - Defines the mode.
   * - Case analysis 0 on ``clk_core``, ``hclk`` and ``clk_adc``
     - The functional clocks are stopped while the chains shift.
   * - Case analysis 1 on ``rst_core_n``, ``rst_adc_n`` and ``hresetn``
     - The resets are held inactive while the chains shift.
   * - Case analysis 0 on the functional inputs
     - They reach only the flops' functional inputs, which the scan enable
       deselects.

The scan port budgets are the project's own. The tester side of a scan pin
includes the chip's pad, its wiring to the block edge and the tester's
own skew and strobe. Allowing each end 40% of the 20 ns period gives
8.0 ns outside, and counting it from the mean clock arrival removes the
tree's insertion from both sides. Inside the block, a ``scan_in`` pin then
has 20 - 8.0 - 0.6 = 11.4 ns less the flop's setup to reach the first flop
of its chain, and the last flop has the same to reach ``scan_out``. That is
enough for a chain end anywhere in the die, so the stitching is free to
follow placement. The minimum input delay of 1.0 ns stands for the pad and
wire at the fast corner, and it sets the hold that the first flop of each
chain must meet.

.. list-table:: Port budgets in ``shift``
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``scan_in``
     - 8.0 / 1.0
     -
   * - ``scan_out``
     -
     - 8.0 / 0.0
   * - Functional outputs (``lc_*``, ``h*``)
     -
     - 8.0 / 0.0

The functional outputs toggle during shift. They take the scan output
budget, so that every output is constrained in this mode.


Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the placed design to the floorplan
and scan targets and runs in every ``make place``.

.. list-table:: Checks
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - Outline
     - The die aspect is 4:1 within 0.1.
   * - Utilization
     - The macro area is 521,600 um2 within 100 um2, and cells plus macros
       take 52% to 62% of the core after placement.
   * - Macros
     - Each of the six SRAMs is in its row and orientation, flush with the
       core edges where planned, on the manufacturing grid and fixed, and
       neighbours stand at least two halos apart.
   * - Halos
     - No standard cell lies within 40 um of an SRAM.
   * - Blockages
     - One soft blockage in each macro row.
   * - Pins
     - Every signal pin is on its edge, inside its gap and on Metal1 to
       Metal5. The clock pins are within 60 um of the west end of their
       gap. Supply pins are on TopMetal1, and no supply shape is on
       TopMetal2.
   * - Chains
     - Once stitched, 16 chains (12, 3 and 1 per domain) hold every scan
       flop. Each stays in one domain, its scan enables are connected, its
       ``scan_out`` is driven by its last flop, and none ends on a
       synchronizer's first stage.

``make check-floorplan-fault`` proves that the check can fail. It turns
``u_fft_bank0`` to R0 and moves ``scan_en`` to the north edge in a copy of
the placed design (``scripts/break_floorplan.tcl``), and it passes only if
the check rejects the copy and names both faults.


``make check-floorplan-final`` runs the same check on ``final.odb``, with
the filler cells left out of the utilization.


Results of run r05
------------------

Run r05 built the RTL of commit 0642c1e with the flow of commit 51e0111
and ``NOTCH_MULTIPLIERS`` = 1 through placement and the clock tree. Its
record is in the run records. Timing carries the derates and uncertainty
of the mode. ``place.rpt`` has ideal clocks, and ``cts.rpt`` and
``cts_shift.rpt`` the built tree, propagated, with the port budgets against
its mean arrival. Every figure rests on placement parasitics.

.. list-table:: Slack after placement, ideal clocks (run r05)
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Path group
     - Slow setup WNS / TNS (ns)
     - Fast setup WNS (ns)
     - Slow hold WNS (ns)
     - Fast hold WNS (ns)
   * - ``clk_core``
     - +0.031 / 0
     - 1.772
     - -0.636
     - -0.265
   * - ``hclk``
     - 1.429 / 0
     - 4.348
     - 0.417
     - 0.146
   * - ``clk_adc``
     - 17.609 / 0
     - 18.615
     - 0.482
     - 0.169
   * - Asynchronous
     - 0.126 / 0
     - 4.002
     - 0.677
     - 0.246
   * - Reset bounds
     - 5.263 / 0
     - 6.199
     -
     -

Hold is not repaired at placement, because the clocks are ideal. The
placed design holds 49,740 cells with 827,158 um2 (54.4%).

.. list-table:: Slack with the tree after repair (run r05)
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Path group
     - Slow setup WNS / TNS (ns)
     - Fast setup WNS (ns)
     - Slow hold WNS (ns)
     - Fast hold WNS (ns)
   * - ``clk_core``
     - -0.229 / -15.73
     - 1.713
     - 0.053
     - 0.040
   * - ``hclk``
     - 1.227 / 0
     - 4.186
     - 0.427
     - 0.129
   * - ``clk_adc``
     - 17.551 / 0
     - 18.593
     - 0.375
     - 0.136
   * - Asynchronous
     - 0.404 / 0
     - 4.021
     - 0.650
     - 0.232
   * - Reset bounds
     - 5.260 / 0
     - 6.195
     -
     -
   * - ``scan_clk`` in ``shift``
     - 8.467 / 0
     - 9.482
     - 0.053
     - 0.040

With the tree, 157 ``clk_core`` endpoints fail setup at the slow corner.
The notch bank holds 142 of them (58 inside ``u_notch_bank``, worst
-0.229 ns, and 84 on the coefficient registers ``coefficient0`` to
``coefficient2``, worst -0.204 ns). The rest are 6 in the demodulator
(-0.087 ns), 3 in the detector (-0.128 ns), 2 in the front end
(-0.043 ns), 1 on ``register_read_data`` (-0.048 ns) and 3 clock gating
checks (``clock_gate_0_clone3``, ``clock_gate_0_clone4`` and
``clock_gate_3``, worst -0.018 ns). The path of the notch bank runs from
``term_section`` through the section select, a 34-bit add that synthesis
mapped as a near-ripple chain, the saturation and the write mux. The
design then holds 53,626 cells with 952,237 um2 (59.4%), and the 786 hold
buffers take 12,835 um2, or 1.35% of the cell area. ``check_setup`` is
clean after both stages.


Routing trial on the r03 tree
-----------------------------

The routing stages were tried on a copy of the run r03 tree database in a
trial folder, with ``flow/groute.tcl``, ``flow/droute.tcl``,
``flow/final.tcl``, ``scripts/gds.py`` and ``flow/views.tcl`` as they were
written then. That database predates the tie split, the r05 tree and the
rebuffer chain removal in global route, so the trial shows that the
routing stages work on a design of this size and density, and its timing
figures belong to the r03 tree. They are not a project run.

.. list-table:: Routing trial on the r03 tree
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Global route, wall time
     - 18.9 min (pin access 7.5 min)
   * - Global route overflow
     - 0 on every layer, after 4 extra iterations
   * - Slow setup on global-route parasitics, before and after repair
     - -2.38 ns and -1.517 ns
   * - Detailed route markers per iteration
     - 12,278, 2,139, 1,675, 32, 0
   * - Detailed route, wall time with two antenna rounds
     - 75.6 min
   * - Signal wire
     - 2.77 m (Metal2 0.73, Metal3 1.13, Metal4 0.33, Metal5 0.58)
   * - Antenna diodes and jumpers
     - 69 and 36, 0 antenna nets left
   * - Filler cells in the GDS
     - 78,326
   * - Extracted slow setup in ``func``, WNS / TNS
     - -1.40 / -170.7 ns
   * - Extracted hold in ``func``, slow / typical / fast
     - +0.12 / +0.08 / +0.02 ns
   * - Extracted setup and hold in ``shift``, slow
     - +8.94 and +0.17 ns
   * - Electrical violators in ``func`` at the slow corner
     - 1,343 slew, 22 capacitance, 29 fanout

Nearly every slew and capacitance violator was on the two die-wide tie
nets, and the fanout violators included TritonCTS root buffers with 16
loads. The flow now splits both, but neither fix has been seen on a routed
database yet. ``signoff run --only routing,antenna`` passed on the trial's
final database, and ``make gds-topmetal2`` passed on its GDS. DRC and LVS
were not run on it.


Open items
----------

These items are open after run r10, the routed layout of the frozen RTL
at the frozen outline, built from an empty build folder.

- The routed ``clk_core`` skew at slow is 0.429 ns against 0.5, because
  the SRAM pins must lead the flop mean by at least 0.3 ns and the latest
  flops arrive about 0.1 ns after it. The ECO's balance reaches that only
  on the extracted parasitics.
- The SRAM lead is 0.19 to 0.22 ns at the typical corner and 0.11 to
  0.15 ns at fast, where hold is worst. The clock check judges skew at
  every corner, and the lead is set at slow only.
- The hand-off views scale only the capacitance for the slow and fast
  corners. Their reports are not sign-off figures.
- The netlist is 60% over the planned cell count, so the die is 2.545 mm2
  instead of about 2.0 mm2.
- The report groups failing endpoints by the first part of their name.
  Flops that synthesis named after a top-level net (``coefficient0``,
  ``register_read_data``) are listed under that net, not under their unit.
