include = ["signoff/pcc.limits.toml", "signoff/pcc_block.toml"]
design = "build/trial/source/design.json"
patience = 4

# the metal-only trial on the release's routed database, with the patched
# RTL's synthesis for equivalence
[files]
synth = "build/trial/synth/results/sky130hd/pcc/trial/1_2_yosys.v"
odb = "build/flow/results/sky130hd/pcc/trial/6_final.odb"
gds = "build/flow/results/sky130hd/pcc/trial/6_final.gds"

# modes on one layout, 75 MHz grade
[[mode]]
name = "func_a"
sdc = ["constraints/pcc_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/pcc_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_shift.sdc"]

# the block's own share of the 3% static drop; the chip grid has the rest
[[goal]]
figure = "ir_drop_pct"
max = 0.5

# a metal-only change: the same cells in the same places, fill included
[frozen]
start = "build/flow/results/sky130hd/pcc/base/6_final.odb"
keep = ["base_layers", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
