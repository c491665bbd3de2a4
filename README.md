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

![Routed layout of run r12](runs/r12_routed.png)

Release 1.0 of the block is commit cb82caa, signed off by run r12.
`make signoff` built it from a fresh clone with an empty build folder,
and the sign-off command, run with `--release` on that build, gave
SIGNOFF PASS with the release bars, in both modes at all three corners,
with the outline goal judged and the committed views compared. Every
project check passed on the same layout. The sign-off command refuses
`--record` together with `--release`, so the record was written by a
sign-off run of its own on the same build (*Release run* in the runs
folder). The RTL is
frozen at commit 24b7225, and the die is the outline declared at freeze.
What is still open is listed below.

Release 1.1 starts each notch section between detector bins instead of on
the bin centre, and is built as a functional ECO (`fine_start`) on the
signed-off layout of release 1.0. Its function, testbench, held-out
results and ECO flow are in the repository, and its ECO layout is routed
clean, but it misses setup by 3.75 ns after routing and is not signed off
(section Release 1.1).

## Targets and results

The figures come from run r12 on commit cb82caa (RTL of commit
24b7225) unless a row names another source. Its layout is bit for bit
that of run r10, so every figure equals r10's. Runs are recorded in
[runs/](runs/runs.rst). Slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup, func | >= 0 | +0.094 ns slow, +1.948 typical, +2.412 fast | r12 sign-off | met |
| Setup, shift | >= 0 | +8.828 ns slow, +9.881 typical, +10.477 fast | r12 sign-off | met |
| Hold, func and shift | >= 0 | +0.218 ns slow, +0.130 typical, +0.059 fast in both modes | r12 sign-off | met |
| Hold buffers, both modes, three corners | < 8% of cell area | 2.11% (1,252 cells, 20,445 um2) | r12, `make hold-report` | met |
| Insertion delay per functional clock | <= 2.7 ns | slow: clk_core mean 2.290, latest 2.387; hclk 2.331, clk_adc 2.449 | r12, `make clock-check` | met |
| Spread of the three mean insertions | <= 0.4 ns | 0.159 slow, 0.099 typical, 0.100 fast | r12, `make clock-check` | met |
| Skew in a domain, SRAM clock pins included | <= 0.5 ns | clk_core 0.429 slow, 0.285 typical, 0.203 fast | r12, `make clock-check` | met |
| SRAM clock pins ahead of the flops | 0.3 to 0.4 ns | 0.316 to 0.332 ns at slow | r12, `make clock-check` | met |
| Clock edge at every clock-tree pin, both modes | <= 0.5 ns (own constraint) | 0.220 ns slow, 0.170 typical, 0.141 fast | r12, `make clock-check` | met |
| Port budgets (ADC, link controller, AHB) | specification | every port path met; port skew 0.133 ns in func, 0.222 in shift | r12 sign-off (`slack`, `clocks`) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | r12 sign-off (`electrical`) | met |
| Arming after the last captured sample | <= 1,400 cycles | 1,152 (`FIGURE arm_cycles`) | testbench workload | met |
| Per-sample occupancy | <= 18 cycles | 18 (`FIGURE sample_cycles`); the notch loop takes 17 | testbench workload | met, no margin |
| Static IR drop per rail | <= 2% | 0.134% (1.61 mV) at 68.5 mW, fed at the 160 TopMetal2 crossings of each rail | r12 sign-off | met |
| DRC, LVS | clean | 0 DRC markers (SRAMs as black boxes, density not checked; the kit's extra rules, which sign-off leaves out of a release, passed in the `--record` run of r12 on the same build); LVS matched | r12 sign-off | met |
| Layers | signals Metal1 to Metal5; nothing on TopMetal2 | signals on Metal2 to Metal5; no TopMetal2 shape | r12 sign-off, `make gds-topmetal2` | met |
| Outline | 4:1, 52% starting utilization | die 3,190.56 x 797.58 um (4.00:1, 2.545 mm2), the outline at freeze; core 3,170.40 x 774.90 um at 52.7% starting utilization | r06 (freeze), r12 | met at freeze (52.5%); the registers kept since add 0.2 points |
| Outline goal (`die_area_um2`) | 2,540,000 to 2,550,000 um2 | 2,544,727 um2 | r12 sign-off (`placement`) | met |
| Placed size | first estimate about 32,000 cells; corrected plan about 50,000 placed (42,500 synthesized without buffers) | 49,906 placed, 54,651 in the final layout; 42,477 without buffers at synthesis | r12 | met against the corrected plan |
| Scan chains | <= 16 | 16 (12 clk_core, 3 hclk, 1 clk_adc); the shift simulation passes on every chain of the final netlist | r12 | met |
| Line and branch coverage | >= 90% | 97.2% lines, 96.5% branches | r12 sign-off | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; survivors 17, 30 and 100 unseen at the ports, their rules proved on the units | r12 sign-off, `make proof` | met |

## What is closed and what is open

Closed:

- Every unit is built at full size in hand-written RTL, with a bit-exact
  NumPy model and a unit bench per unit (`tests/unit/`). The top-level
  testbench (11 runs, written from the specification) passes every run on
  the RTL and on both netlists.
- `make signoff` runs as one target from synthesis to a routed, filled
  GDS with a two-round timing ECO and the hand-off views (LEF, Liberty per
  mode and corner, SPEF per corner, netlist, SDC), then the sign-off
  command and the project's checks. Run r12 ran it from a fresh clone of
  the release commit with an empty build folder. The flow ran from
  synthesis to the views without a stop in 2 hours 27 minutes on four
  threads, and the sign-off command, which had refused the flags
  `--record --release` together, was then run again on that build with
  `--release`. Every check passed, and it gave SIGNOFF PASS (31 checks
  passed; frozen, levels and faults had nothing to judge). Its layout,
  views and netlist equal those of runs r10 and r11 bit for bit (the GDS
  differs only in its date stamps), so the flow repeats exactly at four
  threads. `runs/signoff.csv` holds the
  figures that a `--record` run wrote on the same build, equal to those of
  r10; that run also gave SIGNOFF PASS (30 passed) with the kit's extra
  DRC rules.
- The project's own checks passed on the final layout of r12: the clock
  check in both modes at every corner, with the 0.5 ns clock edge limit
  that both constraint files set, the hold report, the scan shift
  simulation, the floorplan and chain check, the TopMetal2 check, the
  feed-point check, the four-state simulation, the formal proofs and the
  read-back of the views. Each was seen to fail on a bad input.
- The floorplan holds the die at the outline declared at freeze, and
  sign-off judges it as a goal (`die_area_um2` 2,544,727 um2).
- `make ci` (the `.ci/run` test command) passed from a fresh clone of the
  release commit with an empty build folder and an empty HOME, in 21.8
  minutes on four threads while run r12 shared the machine (before the
  groups ran side by side).
- `.ci/run`, which now also applies release 1.1's patches, synthesizes the
  copy and runs its testbench, coverage and mutants, passed from a fresh
  clone of commit daa3aed with an empty build folder and an empty HOME in
  14.5 minutes (870 s) on an otherwise idle machine, against the 20-minute
  aim. Its three groups run side by side.
- The review findings R1 to R15 are settled (`doc/design_review.rst`), and
  release 1.1's findings E1 to E4 each have their tests.
- `make proof` proves with SymbiYosys, on the RTL of commit 24b7225, that
  the notch bank's split add never reads a word that changes before its
  write, with one and with two multipliers, and that the front end and the
  detector give the strobe spacing and arm rule that this needs. It also
  proves the rules that the three surviving mutants break, each on its
  unit: a refused AHB transfer raises no core read request (mutant 17),
  the payload wrapper's read register loads only after a read (30), and a
  core reset clears the notch bank's armed-sample count (100). Each proof
  took 12 s or less, and `make proof-fault` sees every proof fail on a bad
  input, the three mutants included (*Cividale-RXBB integration notes*,
  section Formal proofs). `make signoff` runs both in full, and `make ci`
  a reduced set in under a minute. The three mutants stay survivors of
  sign-off's mutant check, because no port-level run can see them and
  the sign-off bench may not reach inside the design (review table, rows
  M1 to M3).
- The planned size is restated after the first synthesis as about
  50,000 placed cells, with the function behind each unit's excess
  (*Cividale-RXBB receive baseband*, section Planned size); 32,000 stays
  as the first estimate. `signoff/pending` holds only release 1.1's rows.
- The ECO's offset against sign-off is explained. `make eco-correlation`
  timed the ECO's 20 worst endpoints of the r12 layout three ways: the
  ECO's extraction and sign-off's agree to 0.1 ps, and the whole offset
  is the cell Liberty. The flow reads the kit's revision 0.1.4 in
  `$PDK_ROOT`, and sign-off reads the flow platform's copy of the same
  library, revision 0.1.3, which gives 0.10 to 0.31 ns more setup slack
  at slow and 0.01 to 0.045 ns more hold slack at fast. Repair stays on
  the kit's revision, and every ECO timing step now also reports the
  slack with sign-off's copy (+0.09 ns setup and +0.06 ns hold on the r12
  layout, as sign-off reads).

Open:

- A held-out set of 48 packets, drawn from the model with seeds and
  channels that no other case uses (tones between detector bins, two and
  three interferers, offsets to +/-75 kHz with drift, SNR 20 to 34 dB),
  ran on the RTL with `make heldout`: the RTL matched the model on all 48
  and the pass rule held, but the model itself decodes only 18 (12 of 12
  with no interferer, 6 of 12 with one, none with two or three). The
  other 30 stay in the set as listed misses with their causes
  (*Cividale-RXBB receive baseband*, section Held-out stimulus). Measured
  in the model, a tone left in the signal takes part in 27 of them: each
  section starts on the detector's bin centre, up to 18.7 kHz from its
  tone, and moves only a few kHz during the access code, so 3 of 72 tones
  are 20 dB down when it ends. The testbench's own tones sit on bin
  centres, which hid this. No `NOTCH_CONFIG` setting mends it: the best
  of 29 settings chosen on a separate tuning draw decoded 19 of the 48.
  The reset value and the RTL are unchanged. A fix (a start between bins,
  faster acquisition) changes the architecture and needs the full flow.
- Three mutants survive sign-off's mutant check (17, 30 and 100). Each
  is invisible at the ports, and its rule is proved on its unit instead.
- Other weaknesses are listed in *Cividale-RXBB integration notes*,
  section Known weaknesses: `clk_core` skew 0.429 ns against 0.5, the
  sample occupancy at 18 of 18 cycles, an SRAM clock lead of only 0.114
  to 0.153 ns at fast, and scan and AHB bus pins placed in the string
  order of their names.
- The setup margin at the slow corner is +0.094 ns with sign-off's
  Liberty (run r12). With the kit's own revision 0.1.4 the same layout
  reads -0.02 ns (TNS -0.05 ns) on three clock-gate enables.

## Release 1.0

Release 1.0 is commit cb82caa, and run r12 signed it off
(*Release run* in the runs folder). The commits after it change only the
README, the documents and the run records. Chip integration takes these views:

| View | Where | Size |
|---|---|---|
| Abstract LEF | `views/rxbb.lef`, committed | 30,607 bytes, 171 signal pins and 2 supply pins |
| Liberty, `func` and `shift` at slow, typical and fast | `views/rxbb_{func,shift}_{slow,typ,fast}.lib`, committed | 116,632 to 116,663 bytes (`func`), 80,529 to 80,532 bytes (`shift`) |
| GDS | `build/flow/views/rxbb.gds`, rebuilt by make | 60.4 MB |
| Netlist | `build/flow/views/rxbb.v`, rebuilt by make | 7.0 MB |
| SPEF, slow, typical and fast | `build/flow/views/rxbb_{slow,typ,fast}.spef`, rebuilt by make | 53.3 MB each |
| SDC, `func` and `shift` | `constraints/func.sdc`, `constraints/shift.sdc`, committed, and resolved in `build/flow/views/` | |
| Hold report | `runs/r12_hold_report.txt`, generated by `make hold-report` | |

To rebuild them, clone the repository at the release commit and run
`make views` (or `make signoff`, which also compares the committed LEF and
Liberty with the ones it builds, in sign-off's `rebuilt` check). The flow
runs at four threads, which the Makefile pins, and repeats bit for bit.
The integration notes (*Cividale-RXBB integration notes*) give the pins,
clock latencies, constraints and their exceptions, power and supplies,
resets, test pins and the known weaknesses.

## Release 1.1

Release 1.1 starts a fresh notch section on its bin plus a fraction of a
bin that the detector estimates from the peak and its two neighbours
(*Cividale-RXBB receive baseband*, section Release 1.1). `NOTCH_CONFIG`
bit 22 (`coarse_start`) brings back release 1.0's start, and `PEAKS`
[31:20] shows the fractions. The change is carried as patches in
`eco/fine_start/` (RTL, model, testbench, cases, design file), which make
applies to a copy; `rtl/`, `model/`, `tb/` and the release 1.0 flow are
unchanged, so `make signoff` still rebuilds release 1.0 as it was.

The patches of release 1.1 have not changed since commit b613f47, and
every release 1.1 figure below was made with them. The function figures
are from `signoff run signoff/rxbb_fine_start.toml --only
lock,design,bench,coverage,mutants` on the patched copy of that commit,
the held-out figures from `make heldout11` on the patched copy of commit
e6754a4, which gave the same tables as the earlier runs that the plan
reports (*Cividale-RXBB receive baseband*, section Release 1.1 results),
and the layout figures from runs r13 to r15.

| Target | Release 1.0 (r12) | Release 1.1 | Status of 1.1 |
|---|---|---|---|
| Testbench runs | 11 of 11 | 12 of 12 (the new `coarse_start` run reproduces release 1.0's `interferers` results) | met |
| Arming, per-sample occupancy | 1,152 cycles, 18 cycles | 1,152, 18 | met |
| Line and branch coverage | 97.2%, 96.5% | 98.8%, 98.1%, with the two generated tables left out and read back by their unit bench | met |
| Mutants | 28 of 30, 19 of 20 | 93% and 95% (same survivors 17, 30, 100) | met |
| Held-out draw of 96 packets, decoded | 29 (22/6/1/0 with 0 to 3 interferers) | 35 (22/10/3/0); no packet that 1.0 decodes is lost | rule met |
| Tones 20 dB down at the end of the access code (draw) | 12 of 144 | 28 of 144 | improved |
| Estimate error against the drawn tone, median / largest (draw) | 7.2 / 23.3 kHz | 2.0 / 25.6 kHz | improved |
| First held-out set of 48, decoded (no longer held out) | 18 | 23; `packet_23` is lost | one loss listed |
| ECO size | | the edit added 3,904 cells (208 flops) and removed 978 (1 flop), and touched 5,180 nets; the placement repair added 38 more and resized 58 (r15) | within the goals |
| Setup at slow | +0.094 ns | -0.03 ns (TNS -0.04) on the placement estimate after the ECO's placement repair; -3.75 ns (TNS -228.1) routed and extracted with the kit's Liberty, -3.54 with sign-off's, before repair (r15) | missed |
| Reroute of the touched nets | | 5,276 nets; global route without overflow, detailed route and antenna repair with no violation left (r15) | met |
| Routed timing, hold, clock skew, DRC, LVS, IR, views | all met | not yet run on the release 1.1 layout | open |

Open for release 1.1:

- Setup of the routed ECO layout misses by 3.75 ns at slow (TNS -228 ns)
  before repair, on the start table's paths into the start registers,
  where the detailed router detoured the touched nets around wires that
  their global route did not see, and by 0.66 ns on the recovery checks
  behind the core reset tree, which took the reset pins of the new flops
  (run r15, with the next steps). The first repair round resized the
  worst drivers (-0.93 ns on the same extraction), but its reroute
  detoured again and left -6.22 ns, so the repair rounds do not converge
  until the reroute's global route sees the wires that stay.
- The ECO layout is routed clean but not yet repaired, filled or signed
  off, and no views of release 1.1 are committed (`views/fine_start/` is
  empty), so `make signoff-fine-start` fails its `rebuilt` check, and its
  `record` check until a `--record` run has written the rows of
  `rxbb_fine_start`. Both stand in `signoff/pending`. Run r14 showed that
  the draft edit's scattered cells could not be routed; run r15 places the
  new cells with the global placer around the held layout, which brought
  the placement estimate from -4.59 ns to -0.03 ns, and then routed the
  5,276 touched nets with no violation left.
- On revisits where a tone appears over a history that is a noise floor
  rather than flat, the estimate is worse than the bin centre (tuning
  draw: median error 10.3 kHz). The review's case E2 assumes a flat old
  history, and release 1.1 does not meet it otherwise.
- `packet_23` of the first held-out set decodes on release 1.0 and not on
  release 1.1 (6 of 182 symbols wrong with the section 2.2 kHz from its
  tone), with no cause found.
- The held-out draw of release 1.1 was run on two earlier release 1.1
  models before the estimator was chosen, one of which failed the rule,
  so its result is not blind.
- `clk_core` skew with the edit's new clock sinks, the hold report, the
  scan shift simulation and the clock check on the ECO layout are not yet
  measured.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command),
Yosys with read_slang, SymbiYosys with ABC and Yices, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`): testbench, coverage and mutants through `signoff` for release 1.0, the same for release 1.1 on its patched and synthesized copy, the four-state check, the formal proofs, the flow through placement with the floorplan check, `signoff --early` on the placed database, and the scan shift simulation; the three groups run side by side |
| `make signoff` | rebuilds everything to the GDS and the hand-off views, runs `signoff run signoff/rxbb.toml`, then every project check; it took about 3 hours 16 minutes on four threads in run r12 (the flow 2 hours 27 minutes, sign-off with `--release` 33 minutes at `-j 6`, the project checks 16 minutes) |
| `make synth`, `place`, `cts`, `groute`, `droute`, `eco`, `final`, `gds`, `views` | the flow by stage; each stage reruns only when its inputs' content changes |
| `make check-floorplan-final`, `clock-check`, `hold-report`, `scan-sim`, `gds-topmetal2`, `power-sources` | the project's own checks, each with a `-fault` target where it has one |
| `make views-readback`, `views-readback-fault` | reads the built LEF after the kit's technology LEF, and times each Liberty view as the one instance of a top against the mode's constraints (*Cividale-RXBB integration notes*, section Views) |
| `make eco-correlation` | times the ECO's 20 worst endpoints with the kit's and the platform's cell Liberty, and on sign-off's extraction |
| `make proof`, `proof-fault` | the formal proofs in `formal/`, and the same checks on bad inputs, each of which must end in a counterexample; work folders in `build/formal` |
| `make heldout`, `heldout-fault` | runs the held-out packets of `tests/cases/heldout/` on the RTL against the pass rule of the specification (not part of `make ci` or `make signoff`) |
| `python3 model/gen_cases.py`, `python3 model/gen_heldout.py` | regenerate the testbench cases and the held-out set in `tests/cases/` from the model |
| `make eco-fine-start` | builds release 1.1 from release 1.0's routed database: the patched copy, its synthesis, the netlist difference and edit, placement repair, reroute, repair, final layout and views, in `build/fine_start` |
| `make signoff-fine-start` | runs `signoff run signoff/rxbb_fine_start.toml` and the project's checks on the release 1.1 layout; `make signoff` runs it after release 1.0's |
| `make heldout11`, `heldout11-fault` | runs both releases on release 1.1's held-out draw and on the first held-out set, each against its own model, and applies the rule of the specification |
| `python3 eco/fine_start/estimator_test.py MODEL`, `sby -f eco/fine_start/start_hold.sby proof` | the estimator's unit tests on a model folder (the patched copy's `model/`), and the proof that the start registers hold their table entries at arming |

## RTL freeze

The RTL is frozen at commit 24b7225. From that commit on, `rtl/` changes
only through an ECO, as a patch in `eco/` that the flow applies to a copy.
The die outline at freeze is 3,190.56 x 797.58 um (2.545 mm2), with a core
of 3,170.40 x 774.90 um, as placed and routed in run r06. In runs r07
and r08 the floorplan sized the core from synthesis, which then kept
every register, and the die grew to 3,205.44 x 801.36 um. From run r09
on the floorplan holds the outline at freeze.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rxbb` |
| `model/` | bit-exact reference model (NumPy), packet generator, case generator, table generators |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases |
| `tests/unit/`, `tests/faults/` | unit benches against the model, and the bad inputs that the project's checks must reject |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile`, `scripts/` | synthesis and physical flow, one Tcl script per stage, and the project's own checks |
| `signoff/` | sign-off configurations of release 1.0 (`rxbb.toml`) and release 1.1 (`rxbb_fine_start.toml`), the specification's locked limits, the IR feed points, the open items |
| `formal/` | SymbiYosys proofs of the notch bank's split add, the front-end strobe spacing, the detector's arm rule and the rules of the three surviving mutants, with their checker modules |
| `doc/` | the specification (`plan.rst`), the interface, the review table, integration notes |
| `runs/` | run table, run records and layout pictures |
| `views/` | the release's LEF and Liberty views (generated by `make views`), which every `make signoff` compares with the views it builds |
| `eco/fine_start/` | release 1.1: its patches to the RTL, model, testbench, cases and design file, the ECO's stage scripts and make file, the netlist difference, the estimator study and tests, the start-hold proof, and the held-out draw's generator and runner |
| `tests/cases/heldout_fine_start/` | release 1.1's held-out draw of 96 packets, with its manifest and release 1.0's checks |
