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

![Routed layout of run r08](runs/r08_routed.png)

The block is signed off on run r08: the full sign-off run of its routed
GDS gave SIGNOFF PASS in both modes at all three corners, and every
project check passed, the clock check included. The RTL is frozen at
commit 24b7225. The setup margin at the slow corner is thin (+0.015 ns),
and two items of the project's own stay open, the placed size and the
die's growth since freeze, listed below.

## Targets and results

The figures come from run r08 (RTL of commit 24b7225, flow of commit
ba2ac76, `make signoff BUILD=build/r08 SIGNOFF_FLAGS="--record -D
build=build/r08 -j 12"`) unless a row names another run. Run r08 reuses
the detailed route of run r07, whose stages before the ECO have the same
inputs. The testbench figures come from commit 24b7225. Runs are recorded
in [runs/](runs/runs.rst). Slow is 1.08 V and 125 C, fast 1.32 V and
-40 C.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup, func | >= 0 | +0.015 ns slow, +1.896 typical, +2.384 fast | r08 sign-off | met |
| Setup, shift | >= 0 | +9.097 ns slow, +10.026 typical, +10.521 fast | r08 sign-off | met |
| Hold, func and shift | >= 0 | +0.147 ns slow, +0.101 typical, +0.063 fast in both modes | r08 sign-off | met |
| Hold buffers, both modes, three corners | < 8% of cell area | 2.01% (1,195 cells, 19,514 um2) | r08, `make hold-report` | met |
| Insertion delay per functional clock | <= 2.7 ns | slow: clk_core mean 2.369, latest 2.470 | r08, `make clock-check` | met |
| Spread of the three mean insertions | <= 0.4 ns | 0.065 slow, 0.042 typical, 0.059 fast | r08, `make clock-check` | met |
| Skew in a domain, SRAM clock pins included | <= 0.5 ns | clk_core 0.439 slow, 0.286 typical, 0.205 fast | r08, `make clock-check` | met |
| SRAM clock pins ahead of the flops | 0.3 to 0.4 ns | 0.314 to 0.338 ns at slow | r08, `make clock-check` | met |
| Port budgets (ADC, link controller, AHB) | specification | every port path met; port skew 0.125 ns | r08 sign-off (`slack`, `clocks`) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | r08 sign-off (`electrical`) | met |
| Arming after the last captured sample | <= 1,400 cycles | 1,152 (`FIGURE arm_cycles`) | testbench workload | met |
| Per-sample occupancy | <= 18 cycles | 18 (`FIGURE sample_cycles`); the notch loop takes 17 | testbench workload | met, no margin |
| Static IR drop per rail | <= 2% | 0.139% (1.67 mV) at 69.8 mW, fed at the 160 TopMetal2 crossings of each rail | r08 sign-off | met |
| DRC, LVS | clean | 0 DRC markers (SRAMs as black boxes, density not checked); LVS matched | r08 sign-off | met |
| Layers | signals Metal1 to Metal5; nothing on TopMetal2 | signals on Metal2 to Metal5; no TopMetal2 shape | r08 sign-off, `make gds-topmetal2` | met |
| Outline | 4:1, 52% starting utilization | die 3,205.44 x 801.36 um (4.00:1, 2.569 mm2), core 3,185.28 x 778.68 um | r07, r08 | met; 0.9% over the outline at freeze |
| Placed size | about 32,000 cells | 49,765 placed, 54,713 in the final layout; 42,477 without buffers at synthesis | r07, r08 | open |
| Scan chains | <= 16 | 16 (12 clk_core, 3 hclk, 1 clk_adc); the shift simulation passes on every chain of the final netlist | r08 | met |
| Line and branch coverage | >= 90% | 97.2% lines, 96.5% branches | r08 sign-off | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r08 sign-off | met |

## What is closed and what is open

Closed:

- Every unit is built at full size in hand-written RTL, with a bit-exact
  NumPy model and a unit bench per unit (`tests/unit/`). The top-level
  testbench (11 runs, written from the specification) passes every run on
  the RTL and on both netlists.
- `make signoff` runs as one target from synthesis to a routed, filled
  GDS with a two-round timing ECO and the hand-off views (LEF, Liberty per
  mode and corner, SPEF per corner, netlist, SDC), then the sign-off
  command and the project's checks. It ran so from synthesis in run r07,
  and in run r08 from the detailed route of r07. In run r08 every check
  of the sign-off command passed and it gave SIGNOFF PASS (29 checks
  passed; frozen, rebuilt, levels, faults and record had nothing to
  judge, the last because the run wrote the record). `runs/signoff.csv`
  holds the figures of r08.
- The project's own checks pass on the final layout of r08: the clock
  check in both modes at every corner, the hold report, the scan shift
  simulation, the floorplan and chain check, the TopMetal2 check, the
  feed-point check and the four-state simulation. Each was seen to fail
  on a bad input.
- `make ci` (the `.ci/run` test command) passed from a fresh clone of
  commit 01dd372, which holds the flow of run r08, with an empty build
  folder and an empty HOME, in 19.1 minutes on four threads.
- The review findings R1 to R15 are settled (`doc/design_review.rst`).

Open (the first two stand in `signoff/pending` with their figures):

- The placed size is about 1.5 times the planned 32,000 cells.
- The die is 0.9% larger than the outline declared at freeze (run r06),
  because the floorplan sizes the core from synthesis and the kept
  registers added 0.7% of logic area. The floorplan script does not yet
  hold the outline at its frozen size.
- In `shift` the scan clock reaches the `clk_adc` mux with a 1.41 ns edge
  at the slow corner. No clock-path slew limit is set, so the clock check
  reports it only.
- Run r08 has not been rebuilt from synthesis in one `make signoff`; its
  stages up to the detailed route are those of run r07.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`): testbench, coverage and mutants through `signoff`, the four-state check, the flow through placement with the floorplan check, `signoff --early` on the placed database, and the scan shift simulation |
| `make signoff` | rebuilds everything to the GDS and the hand-off views, runs `signoff run signoff/rxbb.toml`, then every project check; it takes about four hours on four threads |
| `make synth`, `place`, `cts`, `groute`, `droute`, `eco`, `final`, `gds`, `views` | the flow by stage; each stage reruns only when its inputs' content changes |
| `make check-floorplan-final`, `clock-check`, `hold-report`, `scan-sim`, `gds-topmetal2`, `power-sources` | the project's own checks, each with a `-fault` target where it has one |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` from the model |

## RTL freeze

The RTL is frozen at commit 24b7225. From that commit on, `rtl/` changes
only through an ECO, as a patch in `eco/` that the flow applies to a copy.
The die outline at freeze is 3,190.56 x 797.58 um (2.545 mm2), with a core
of 3,170.40 x 774.90 um, as placed and routed in run r06. From run r07 on
synthesis keeps every register, and the die is 3,205.44 x 801.36 um.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rxbb` |
| `model/` | bit-exact reference model (NumPy), packet generator, case generator, table generators |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases |
| `tests/unit/`, `tests/faults/` | unit benches against the model, and the bad inputs that the project's checks must reject |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile`, `scripts/` | synthesis and physical flow, one Tcl script per stage, and the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, the IR feed points, the open items |
| `doc/` | the specification (`plan.rst`), the interface, the review table, integration notes |
| `runs/` | run table, run records and layout pictures |
