include = ["signoff/npe.limits.toml", "signoff/npe_common.toml", "signoff/npe_feeds_wide.toml"]
design = "build/metal/design.json"

# Layouts and kit update
# layout is the changed block and start the post-ECO block that [frozen]
# compares it with. The changed block is timed with the late rules.
[vars]
layout = "build/metal/layout"
start = "build/eco/layout"
kit_update = "build/eco/kit"

[files]
synth = "build/metal/synth/npe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Kit corners, extracted with the late rules (M1 to M4 capacitance +10%)
[[corner]]
name = "SS"
rcx = "$kit_update/rcx_late.rules"

[[corner]]
name = "TT"
rcx = "$kit_update/rcx_late.rules"

[[corner]]
name = "FF"
rcx = "$kit_update/rcx_late.rules"

# What the metal-only change must leave as it was in the post-ECO layout
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the window check is built from spare cells that the post-ECO layout already holds, by new wiring on M1 to M7 alone; the power straps and their vias on V7 to M9 stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that the change connects, as the change stage lists them
[[goal]]
figure = "nets_rerouted"
max = 126

# Hand-off views of the changed block that views/ keeps, held equal to the ones that make views builds from this layout
[[rebuilt]]
committed = "views/metal/npe.lef"
built = "build/views/metal/npe.lef"

[[rebuilt]]
committed = "views/metal/*.lib"
built = "build/views/metal/*.lib"

[[rebuilt]]
committed = "views/metal/*.sdc"
built = "build/views/metal/*.sdc"

[[rebuilt]]
committed = "views/metal/*.csv"
built = "build/views/metal/*.csv"

[[rebuilt]]
committed = "views/metal/*.rst"
built = "build/views/metal/*.rst"

# Modes of the 850 MHz block
[[mode]]
name = "func"
sdc = ["constraints/npe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npe_shift.sdc"]
