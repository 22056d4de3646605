include = "signoff/knn_scorer.limits.toml"
name = "knn_scorer-eco"
design = "design.json"

[files]
synth = "build/eco/synth/knn_scorer.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# METAL-ONLY FIX

# Release 1.2 changes metal and vias alone on the base layers of release 1.1. The layers listed here are held as
# they were; the fix uses M1 to M4 and the vias between them.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.2 takes spare cells into the FLAGGED logic by metal and vias on the base layers of release 1.1"

[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

# MODES

[[mode]]
name = "func"
sdc = ["constraints/knn_scorer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knn_scorer_shift.sdc"]

# DIRECTED BENCHES

# STATUS.FLAGGED across register-port resets that drop a STATUS response, with and without a flagged score.
[[extra_bench]]
top = "knn_flagged_reset_tb"
files = ["tests/knn_flagged_reset_tb.sv"]
plusargs = ["+test=flagged_reset"]

# SEGMENT byte strobes and the edge at which a SEGMENT write applies, on every segment and byte lane;
# STATUS.SCORES through 8,192 scores; the merge's first group of a pixel that follows a nearer one.
[[extra_bench]]
top = "knn_config_paths_tb"
files = ["tests/knn_config_paths_tb.sv"]
plusargs = ["+test=config_paths"]

# The sorter's ranks: pixels that put the eight lanes of a group in random orders, for every k.
[[extra_bench]]
top = "knn_sorter_ranks_tb"
files = ["tests/knn_sorter_ranks_tb.sv"]
plusargs = ["+test=sorter_ranks"]

# The SRAM cycles of window accesses and pixels, and the datapath clock gates, read at the SRAMs' and the gate
# cells' pins inside the design.
[[extra_bench]]
top = "knn_sram_gates_tb"
files = ["tests/knn_sram_gates_tb.sv"]
plusargs = ["+test=window_sram", "+test=clock_gates"]

# A SEGMENT write whose handshake edge is the first aclk edge that samples s_axi_aresetn low, with the valids
# dropped there and kept, and a pixel accepted at that edge and the next: the write has no effect.
[[extra_bench]]
top = "knn_regport_reset_tb"
files = ["tests/knn_regport_reset_tb.sv"]
plusargs = ["+test=regport_reset"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location in the layout flow"

# POWER

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
