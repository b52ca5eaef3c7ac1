include = ["signoff/npe.limits.toml", "signoff/npe_common.toml", "signoff/npe_feeds_wide.toml"]
design = "design.json"

[files]
synth = "build/synth/npe.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Hand-off views that views/ keeps, held equal to the ones that make views builds from this layout
[[rebuilt]]
committed = "views/pre_eco/npe.lef"
built = "build/views/pre_eco/npe.lef"

[[rebuilt]]
committed = "views/pre_eco/*.lib"
built = "build/views/pre_eco/*.lib"

[[rebuilt]]
committed = "views/pre_eco/*.sdc"
built = "build/views/pre_eco/*.sdc"

[[rebuilt]]
committed = "views/pre_eco/*.csv"
built = "build/views/pre_eco/*.csv"

[[rebuilt]]
committed = "views/pre_eco/*.rst"
built = "build/views/pre_eco/*.rst"

# Modes of the 850 MHz block
[[mode]]
name = "func"
sdc = ["constraints/npe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npe_shift.sdc"]
