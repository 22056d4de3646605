include = "signoff/knn_scorer_compact.limits.toml"
design = "design.json"

# The standard grade on the compact outline: the RTL of rtl/ laid out for 941 ps on a die 20% smaller than the fast
# grade's, with its pixel and score pins at the same heights.

[files]
synth = "build/compact/synth/knn_scorer.v"
def = "build/compact/pnr/final.def"
gds = "build/compact/pnr/final.gds"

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

# FAULTS

# The bench judges score_valid and the score stream from edge l+1 of the power-up reset, where the core reset has
# acted. A score register that has lost the core's in-reset indicator presents a score held by the power-up state
# after edge l+1: the bench fails it on the RTL from some random power-up states, and in gate-level simulation at
# the core reset in mid-run.
[[fault]]
name = "power_up_score_valid_rtl"
patch = "tests/faults/power_up_score_valid.patch"
command = "make bench-starts LAYOUT=compact"
says = "score_valid: after edge 2 is 1, expected 0"

[[fault]]
name = "power_up_score_valid_gates"
patch = "tests/faults/power_up_score_valid.patch"
build = "make synth LAYOUT=compact"
fails = "gatesim:synth/test=core_reset"
