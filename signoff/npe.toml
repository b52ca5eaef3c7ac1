include = ["signoff/npe.limits.toml", "signoff/npe_common.toml", "signoff/npe_feeds_wide.toml"]
design = "design.json"

# The slow corner's timing audit of one mode runs on one thread, and took up to 60 minutes
# beside other sign-offs, which is the time-out at a patience of 1.
patience = 3

# Layout and kit
# The block is built on the updated kit, so every corner is extracted with
# the late rules (M1 to M4 capacitance +10%).
[vars]
layout = "build/layout"
kit_update = "build/eco/kit"

[files]
synth = "build/synth/npe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[corner]]
name = "SS"
rcx = "$kit_update/rcx_late.rules"

[[corner]]
name = "TT"
rcx = "$kit_update/rcx_late.rules"

[[corner]]
name = "FF"
rcx = "$kit_update/rcx_late.rules"

# Modes of the 850 MHz block
[[mode]]
name = "func"
sdc = ["constraints/npe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npe_shift.sdc"]

# Hand-off views that views/ keeps, held equal to the ones that make views builds from this layout
[[rebuilt]]
committed = "views/850/npe.lef"
built = "build/views/850/npe.lef"

[[rebuilt]]
committed = "views/850/*.lib"
built = "build/views/850/*.lib"

[[rebuilt]]
committed = "views/850/*.sdc"
built = "build/views/850/*.sdc"

[[rebuilt]]
committed = "views/850/*.csv"
built = "build/views/850/*.csv"

[[rebuilt]]
committed = "views/850/*.rst"
built = "build/views/850/*.rst"
