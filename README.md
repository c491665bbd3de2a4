# Cividale-RXBB

Cividale-RXBB is the receive baseband of a Bluetooth BR/EDR radio with
adaptive notch interference cancellation. It takes 24 Msps complex samples
from the ADC, removes DC, mixes the hop channel to zero and decimates to
8 Msps, finds up to three narrowband interferers with a 256-point FFT
before each packet, cancels them with three adaptive complex notch
sections, and demodulates GFSK, pi/4-DQPSK and 8DPSK for the link
controller. A host reads its registers and a 256-word payload buffer over
AHB-Lite. It is one flat block in IHP SG13G2 (`rxbb`) with six kit SRAMs,
at a 144 MHz core clock.

![Routed layout of run r16](runs/r16_routed.png)

Release 1.0.1 of the block is laid out by run r16 and signed off at commit
09348e9; the commits after it change only the README, the documents and
the run records. It mends
two defects of release 1.0 in the RTL: a register write answered OKAY as a
two-cycle core reset started could land after the reset, and
`SAMPLE_BUSY_MAX` could not be cleared after a window whose end fell 11
cycles after a sample strobe, because the notch bank's clock stopped with
its load pulse high. The mends changed `rtl/`, so the block was built
again from an empty build folder by the whole flow (run r16), not by an
ECO on release 1.0's layout. `make signoff` with
`--record` gave SIGNOFF PASS on it, in both modes at all three corners, and
every project check passed; the sign-off command, run again with
`--release` on the same build at commit 09348e9, gave SIGNOFF PASS with
the release bars, the record matched and the committed views compared
equal. What is still open is listed
below.

Release 1.1 (the notch start between bins, built as a functional ECO
named `fine_start` on release 1.0's layout) is deferred. Its patches, ECO
scripts and sign-off configuration stay in `eco/fine_start/` and
`signoff/rxbb_fine_start.toml`, outside `make signoff` and CI, and they
run at commit 2451b82 on release 1.0's layout. It was not signed off
(section Release 1.1).

## Targets and results

The figures come from run r16 (release 1.0.1, RTL of commit 4bbdfda, flow
of commit cd5106e, signed off at commit 09348e9) unless a row names
another source. Runs are recorded
in [runs/](runs/runs.rst). Slow is 1.08 V and 125 C, fast 1.32 V and
-40 C.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup, func | >= 0 | +0.136 ns slow, +1.807 typical, +2.352 fast | r16 sign-off | met |
| Setup, shift | >= 0 | +9.007 ns slow, +9.945 typical, +10.459 fast | r16 sign-off | met |
| Hold, func and shift | >= 0 | +0.264 ns slow, +0.154 typical, +0.072 fast in both modes | r16 sign-off | met |
| Hold buffers, both modes, three corners | < 8% of cell area | 2.13% (1,269 cells, 20,722 um2) | r16, `make hold-report` | met |
| Insertion delay per functional clock | <= 2.7 ns | slow: clk_core mean 2.267, latest 2.364; hclk 2.373, clk_adc 2.432 | r16, `make clock-check` | met |
| Spread of the three mean insertions | <= 0.4 ns | 0.165 slow, 0.102 typical, 0.101 fast | r16, `make clock-check` | met |
| Skew in a domain, SRAM clock pins included | <= 0.5 ns | clk_core 0.427 slow, 0.285 typical, 0.198 fast | r16, `make clock-check` | met |
| SRAM clock pins ahead of the flops | 0.3 to 0.4 ns | 0.319 to 0.330 ns at slow | r16, `make clock-check` | met |
| Clock edge at every clock-tree pin, both modes | <= 0.5 ns (own constraint) | 0.226 ns slow, 0.174 typical, 0.144 fast | r16, `make clock-check` | met |
| Port budgets (ADC, link controller, AHB) | specification | every port path met; port skew 0.139 ns in func, 0.183 in shift | r16 sign-off (`slack`, `clocks`) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over (after the ECO's capacitance buffering, see run r16) | r16 sign-off (`electrical`) | met |
| Arming after the last captured sample | <= 1,400 cycles | 1,152 (`FIGURE arm_cycles`) | testbench workload | met |
| Per-sample occupancy | <= 18 cycles | 18 (`FIGURE sample_cycles`); the notch loop takes 17 | testbench workload | met, no margin |
| Static IR drop per rail | <= 2% | 0.109% (1.30 mV) at 68.1 mW, fed at the 160 TopMetal2 crossings of each rail | r16 sign-off | met |
| DRC, LVS | clean | 0 DRC markers with the kit's deck and its extra rules (SRAMs as black boxes, density not checked); LVS matched | r16 sign-off | met |
| Layers | signals Metal1 to Metal5; nothing on TopMetal2 | signals on Metal2 to Metal5; no TopMetal2 shape | r16 sign-off, `make gds-topmetal2` | met |
| Outline | 4:1, 52% starting utilization | die 3,190.56 x 797.58 um (4.00:1, 2.545 mm2), the outline at freeze; core 3,170.40 x 774.90 um | r06 (freeze), r16 | met at freeze (52.5%); the registers kept since add 0.2 points |
| Outline goal (`die_area_um2`) | 2,540,000 to 2,550,000 um2 | 2,544,727 um2 | r16 sign-off (`goals`) | met |
| Placed size | first estimate about 32,000 cells; corrected plan about 50,000 placed (42,500 synthesized without buffers) | 49,998 placed, 54,831 in the final layout; 42,360 without buffers at synthesis | r16 | met against the corrected plan |
| Scan chains | <= 16 | 16 (12 clk_core, 3 hclk, 1 clk_adc); the shift simulation passes on every chain of the final netlist | r16 | met |
| Line and branch coverage | >= 90% | 97.6% lines, 96.9% branches | r16 sign-off | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; survivors 17, 30 and 100 unseen at the ports, their rules proved on the units | r16 sign-off, `make proof` | met |

## What is closed and what is open

Closed:

- Every unit is built at full size in hand-written RTL, with a bit-exact
  NumPy model and a unit bench per unit (`tests/unit/`). The top-level
  testbench (11 runs, written from the specification) passes every run on
  the RTL and on both netlists of run r16.
- The two defects of release 1.0 are mended in the RTL (commit 4bbdfda)
  and each has a testbench test that fails on the RTL before the mend:
  the `reset_crossings` run sweeps a two-cycle core reset across the
  landing of a write to `SYNC_WORD_LO` and to `CTRL`, and the `windows`
  run sweeps the window end over all 18 cycles of a sample slot and
  clears and reads `SAMPLE_BUSY_MAX` after each window. The host unit
  bench checks both as well (1,252 checks). How each pulse that a gated
  unit passes to `clk_core` logic behaves when its clock stops is stated
  in *Cividale-RXBB receive baseband*, section Receive window.
- `make signoff` builds everything from synthesis to a routed, filled GDS
  with a two-round timing ECO and the hand-off views (LEF, Liberty per
  mode and corner, SPEF per corner, netlist, SDC), then runs the sign-off
  command and the project's checks. In run r16 the flow ran from an empty
  build folder on four threads in 1 hour 40 minutes. Its first layout
  failed sign-off's electrical check on one scan flop over its
  capacitance limit; the ECO stage now buffers such outputs, and it and
  the stages after it were run again (42 minutes, views included). On
  that layout `make signoff SIGNOFF_FLAGS="--record -j 6"` gave SIGNOFF
  PASS (30 passed; frozen, levels, faults and record had nothing to
  judge), with the kit's extra DRC rules, and wrote `runs/signoff.csv`.
  `signoff run signoff/rxbb.toml --release -j 6` on the same build then
  gave SIGNOFF PASS (31 passed), matching all 17 recorded figures and the
  seven committed views. The layout was not rebuilt a second time from a
  fresh clone, so its bit-for-bit repeat is not shown for release 1.0.1.
- The project's own checks passed on the final layout of run r16, in the
  same `make signoff`: the clock check in both modes at every corner, with
  the 0.5 ns clock edge limit that both constraint files set, the hold
  report, the scan shift simulation (6,883 of 6,883 flops on the 16
  chains), the floorplan and chain check, the TopMetal2 check, the
  feed-point check, the four-state simulation, the formal proofs and the
  read-back of the views. Each was seen to fail on a bad input.
- `make heldout` on the release 1.0.1 RTL: the RTL matches the model on
  all 48 held-out packets and the pass rule holds (HELDOUT PASS); the
  model decodes 18 of them, as on release 1.0.
- `make ci` (the `.ci/run` test command) passed from a fresh clone of
  commit 2033e76 with an empty build folder and an empty HOME in 613 s
  (10.2 minutes) on an otherwise idle machine, against the 20-minute aim
  (586 s from commit b82261d beside run r16's flow). The release 1.1 copy
  is no longer part of it.
- The floorplan holds the die at the outline declared at freeze, and
  sign-off judges it as a goal (`die_area_um2` 2,544,727 um2).
- The review findings R1 to R15 are settled (`doc/design_review.rst`).
- `make proof` proves with SymbiYosys that the notch bank's split add
  never reads a word that changes before its write, with one and with two
  multipliers, that the front end and the detector give the strobe spacing
  and arm rule that this needs, and the rules that the three surviving
  mutants break, each on its unit: a refused AHB transfer raises no core
  read request (mutant 17), the payload wrapper's read register loads only
  after a read (30), and a core reset clears the notch bank's armed-sample
  count (100). `make proof-fault` sees every proof fail on a bad input
  (*Cividale-RXBB integration notes*, section Formal proofs). The three
  mutants stay survivors of sign-off's mutant check, because no
  port-level run can see them and the sign-off bench may not reach inside
  the design (review table, rows M1 to M3).
- The planned size is restated after the first synthesis as about
  50,000 placed cells, with the function behind each unit's excess
  (*Cividale-RXBB receive baseband*, section Planned size); 32,000 stays
  as the first estimate.
- The ECO's offset against sign-off is the cell Liberty. The flow reads
  the kit's revision 0.1.4 in `$PDK_ROOT`, and sign-off reads the flow
  platform's copy, revision 0.1.3 (`make eco-correlation`, runs r12 and r16). Every
  ECO timing step reports both: on run r16's `eco.odb`, -0.19 ns (TNS
  -0.39 ns) with the kit's revision and +0.14 ns with sign-off's, which
  read +0.136 ns on the final layout.

Open:

- Release 1.1 is deferred and not signed off (section Release 1.1).
- The held-out set of 48 packets decodes 18 in the model (12 of 12 with no
  interferer, 6 of 12 with one, none with two or three). The other 30 stay
  in the set as listed misses with their causes (*Cividale-RXBB receive
  baseband*, section Held-out stimulus). Each notch section starts on the
  detector's bin centre, up to 18.7 kHz from its tone, and 3 of 72 tones
  are 20 dB down at the end of the access code. Release 1.1 is the fix
  that was started for this.
- Three mutants survive sign-off's mutant check (17, 30 and 100). Each
  is invisible at the ports, and its rule is proved on its unit instead.
- Sign-off's `rtl` check (final netlist against the RTL) passes, but it
  notes that 58 of 22,273 compare points rest on 64 random runs of 20,000
  cycles rather than a proof (6,824 of 6,882 register next states
  proved), among them bits of the front end's decimator multipliers and
  the demodulator's filter.
- With the kit's own Liberty revision 0.1.4, the release 1.0.1 layout
  reads -0.19 ns of setup at slow (TNS -0.39 ns) by the ECO's extraction,
  against +0.136 ns at sign-off with revision 0.1.3. Release 1.0 read
  -0.02 ns there, on three clock-gate enables. `make eco-correlation` on
  run r16 lists seven endpoints under zero with the kit's revision, in the
  notch bank's first multiplier and split add and in the front end (worst
  `u_notch_bank.g_unit[0].u_multiplier.third_high[22]`, -0.193 ns), each
  0.19 to 0.34 ns better with sign-off's revision on the same extraction.
  The ECO's second round stopped there with RSZ-0062, since it only sizes
  cells and swaps pins.
- Other weaknesses are listed in *Cividale-RXBB integration notes*,
  section Known weaknesses: `clk_core` skew 0.427 ns against 0.5, the
  sample occupancy at 18 of 18 cycles, and scan and AHB bus pins placed
  in the string order of their names.
- The `windows` sweep ends every window during acquisition, before a
  packet, so its checks that `lc_sym_valid` and `lc_sync_found` stay low
  after the close see outputs that were low anyway. Windows that end in
  mid-packet are not swept.
- The views' own timing reports flag `place13621/X` at a fanout of 9
  against 8, because they count its four antenna diodes; sign-off counts
  5 and passes it. Each ECO round's repair also warns EST-0027 (wire-load
  estimates for nets without parasitics) before it reads the extraction.
- With two notch multipliers, a hand-built bench (not a sign-off run)
  passes the new `windows` test, but the `revisits` run fails two
  bit-exact coefficient reads, because the cases are generated with a
  one-multiplier model and the cut at a window end differs with two. The
  block is built with one.

## Release 1.0.1

Release 1.0.1 is signed off at commit 09348e9, laid out by run r16 (*Release 1.0.1:
the two RTL mends as a new run* in the runs folder). Its ports, pins, pin
order and outline are those of release 1.0, and so is its register map.
The two mends change what is seen only in the two failing cases: a write
whose data phase meets the start of a two-cycle core reset is dropped, and
a notch busy load counts only once after the notch clock stops.

| View | Where | Size |
|---|---|---|
| Abstract LEF | `views/rxbb.lef`, committed | 30,607 bytes, 171 signal pins and 2 supply pins |
| Liberty, `func` and `shift` at slow, typical and fast | `views/rxbb_{func,shift}_{slow,typ,fast}.lib`, committed | 116,632 to 116,661 bytes (`func`), 80,529 to 80,532 bytes (`shift`) |
| GDS | `build/flow/views/rxbb.gds`, rebuilt by make | 60.3 MB |
| Netlist | `build/flow/views/rxbb.v`, rebuilt by make | 7.1 MB |
| SPEF, slow, typical and fast | `build/flow/views/rxbb_{slow,typ,fast}.spef`, rebuilt by make | 53.1 MB each |
| SDC, `func` and `shift` | `constraints/func.sdc`, `constraints/shift.sdc`, committed, and resolved in `build/flow/views/` | |
| Hold report | `runs/r16_hold_report.txt`, generated by `make hold-report` | |

To rebuild them, clone the repository at the release commit and run
`make views` (or `make signoff`, which also compares the committed LEF and
Liberty with the ones it builds, in sign-off's `rebuilt` check). The flow
runs at four threads, which the Makefile pins. The integration notes
(*Cividale-RXBB integration notes*) give the pins, clock latencies,
constraints and their exceptions, power and supplies, resets, test pins
and the known weaknesses.

## Release 1.0

Release 1.0 is commit cb82caa, signed off by run r12 (*Release run* in the
runs folder) on the RTL of commit 24b7225, with setup +0.094 ns and hold
+0.059 ns at sign-off. Its views are replaced in `views/` by those of
release 1.0.1, and it is rebuilt by `make signoff` at that commit.

## Release 1.1 (deferred)

Release 1.1 starts a fresh notch section on its bin plus a fraction of a
bin that the detector estimates from the peak and its two neighbours, as a
functional ECO (`fine_start`) on the routed layout of release 1.0
(*Cividale-RXBB receive baseband*, section Release 1.1). It is deferred
until the defects above were mended, and it is not released. Its patches
(RTL, model, testbench, cases, design file), ECO stage scripts, held-out
runner and sign-off configuration (`signoff/rxbb_fine_start.toml`) stay in
the tree, outside `make signoff` and CI. They run at commit 2451b82, whose
README gives their commands (`make eco-fine-start`, `make
signoff-fine-start`, `make heldout11`); they are written against release
1.0's RTL and layout, and are not rebased on release 1.0.1.

Where it stood at commit 2451b82:

- Function: 12 of 12 testbench runs, coverage 98.8% and 98.1%, mutants
  93% and 95% on the patched copy. On its held-out draw of 96 packets it
  decoded 35 against release 1.0's 29, with no packet that 1.0 decodes
  lost, and the estimate's median error fell from 7.2 to 2.0 kHz. The draw
  is not blind (two earlier models ran on it), `packet_23` of the first
  set is lost on 1.1 with no cause found, and the estimate is worse than
  the bin centre on revisits over a noise-floor history.
- Layout (run r15): the edit added 3,904 cells and touched 5,180 nets, and
  the reroute was clean, but setup missed by 3.75 ns at slow (TNS -228 ns)
  before repair, because the reroute's global route did not see the wires
  that stay and the detailed router detoured. The repair rounds did not
  converge. No views or sign-off of 1.1 exist. The open rows stand in
  `signoff/pending` under `rxbb_fine_start`.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command),
Yosys with read_slang, SymbiYosys with ABC and Yices, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`): testbench, coverage and mutants through `signoff`, the four-state check, the formal proofs, the flow through placement with the floorplan check, `signoff --early` on the placed database, and the scan shift simulation, side by side |
| `make signoff` | rebuilds everything to the GDS and the hand-off views, runs `signoff run signoff/rxbb.toml`, then every project check; in run r16 the flow took 1 hour 40 minutes on four threads and the sign-off command with `--record` 49 minutes at `-j 6`, and the project's checks 18 minutes |
| `make synth`, `place`, `cts`, `groute`, `droute`, `eco`, `final`, `gds`, `views` | the flow by stage; each stage reruns only when its inputs' content changes |
| `make check-floorplan-final`, `clock-check`, `hold-report`, `scan-sim`, `gds-topmetal2`, `power-sources` | the project's own checks, each with a `-fault` target where it has one |
| `make views-readback`, `views-readback-fault` | reads the built LEF after the kit's technology LEF, and times each Liberty view as the one instance of a top against the mode's constraints (*Cividale-RXBB integration notes*, section Views) |
| `make eco-correlation` | times the ECO's 20 worst endpoints with the kit's and the platform's cell Liberty, and on sign-off's extraction |
| `make proof`, `proof-fault` | the formal proofs in `formal/`, and the same checks on bad inputs, each of which must end in a counterexample; work folders in `build/formal` |
| `make -f tests/unit/host.mk host_unit` (and the other unit benches in `tests/unit/`) | the unit benches; each reports its checks and PASS or FAIL |
| `make heldout`, `heldout-fault` | runs the held-out packets of `tests/cases/heldout/` on the RTL against the pass rule of the specification (not part of `make ci` or `make signoff`) |
| `python3 model/gen_cases.py`, `python3 model/gen_heldout.py` | regenerate the testbench cases and the held-out set in `tests/cases/` from the model |

## RTL freeze

The RTL was frozen at commit 24b7225 for release 1.0. Release 1.0.1
changes it at commit 4bbdfda for the two mends, which were laid out by a
new run (r16) rather than an ECO. The die outline at freeze is 3,190.56 x
797.58 um (2.545 mm2), with a core of 3,170.40 x 774.90 um, as placed and
routed in run r06, and every later run holds it.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rxbb` |
| `model/` | bit-exact reference model (NumPy), packet generator, case generator, table generators |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases |
| `tests/unit/`, `tests/faults/` | unit benches against the model, and the bad inputs that the project's checks must reject |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile`, `scripts/` | synthesis and physical flow, one Tcl script per stage, and the project's own checks |
| `signoff/` | the sign-off configuration (`rxbb.toml`), the deferred release 1.1's (`rxbb_fine_start.toml`, outside `make signoff`), the specification's locked limits, the IR feed points, the open items |
| `formal/` | SymbiYosys proofs of the notch bank's split add, the front-end strobe spacing, the detector's arm rule and the rules of the three surviving mutants, with their checker modules |
| `doc/` | the specification (`plan.rst`), the interface, the review table, integration notes |
| `runs/` | run table, run records and layout pictures |
| `views/` | the release's LEF and Liberty views (generated by `make views`), which every `make signoff` compares with the views it builds |
| `eco/fine_start/` | release 1.1, deferred, outside the build and CI (runs at commit 2451b82): its patches to the RTL, model, testbench, cases and design file, the ECO's stage scripts and make file, the netlist difference, the estimator study and tests, the start-hold proof, and the held-out draw's generator and runner |
| `tests/cases/heldout_fine_start/` | release 1.1's held-out draw of 96 packets, with its manifest and release 1.0's checks |
