include = ["signoff/rxbb.limits.toml", "signoff/rxbb.power.toml"]
design = "$build/src/design.json"
patience = 4

# one synthesizer, edge-aligned within 0.15 ns
related_clocks = [["clk_core", "hclk", "clk_adc"]]

# The ECO's build folder and release 1.0's, whose final layout it starts from
[vars]
build = "build/fine_start"
start = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan port budgets in shift, derived in the Implementation flow section:
# the tester launches and captures on the scan_clk edge at 20 ns.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [1.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# Functional outputs toggle while the chains shift
[[timing.port]]
name = ["lc_*", "h*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and by the ECO for its new flops"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_adc_n"]
modes = ["func"]
reason = "chip reset controller pins, synchronized for assertion and release in their own domains"

# AHB-Lite: IDLE and BUSY both mean no transfer and NONSEQ and SEQ both start one, so the slave
# decodes htrans[1] alone
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); the slave treats SEQ like NONSEQ"

# Generated tables of release 1.1
# A top-level run reaches only the rows of the bins and fractions that its tones give, and the rows
# of bins 0 and 31 with a fraction are never reached, because an edge peak takes fraction 0. The
# table unit bench (tests/unit/tables_run.sh) reads every row back against its definition.
[[coverage.exclude]]
module = "rx_notch_rom"
reason = "generated start and bin table; every row is read back against the unit circle by the table unit bench"

[[coverage.exclude]]
module = "rx_detector_fraction"
reason = "generated fraction table; every code is read back against its rule by the table unit bench"

# The ECO works on release 1.0's routed layout, which keeps its ports, pins and outline.
# Placement is bounded by goals below instead of being kept, because every removed cell and every
# resized cell that legalization moves would need its generated name listed under except.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Size of the ECO against the 54,651 cells of release 1.0's layout
# Additions stay within a tenth of the layout and removals within half of that. Only cells that the
# repair resizes may move, and the rerouted nets stay within twice the 5,718 nets that the draft's
# edit touched, because the router also moves their neighbours.
[[goal]]
figure = "cells_added"
max = 5500

[[goal]]
figure = "cells_removed"
max = 2750

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 11500

# Hand-off views of release 1.1, rebuilt and compared on every run
[[rebuilt]]
committed = "views/fine_start/rxbb.lef"
built = "$build/views/rxbb.lef"

[[rebuilt]]
committed = "views/fine_start/rxbb_*.lib"
built = "$build/views/rxbb_*.lib"
