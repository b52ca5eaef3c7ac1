include = ["signoff/npe.limits.toml", "signoff/npe_common.toml", "signoff/npe_feeds_wide.toml"]
design = "design.json"

# Layouts and kit update
# layout is the one judged and signed_off the start that [frozen] compares
# it with. To time the signed-off layout itself under the late capacitance,
# run with -D layout=build/layout and --only slack.
[vars]
layout = "build/eco/layout"
signed_off = "build/layout"
kit_update = "build/eco/kit"

[files]
synth = "build/synth/npe.v"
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

# What the ECO must leave as it was in the signed-off layout
# Every banned instance is a gate that synthesis named _N_. Those that become
# a wider twin are legalized beside their old place, and those that become a
# gate pair are removed, so placement frees the names of synthesized gates.
# The spare groups (spare_*) are new cells in free sites, and their clock
# buffers are new sinks of the core_clk leaf nets. Registers, clock tree
# cells, clock gates, taps and macros stay held in place. The project's own
# ECO check bounds the cells changed beyond the replacements, spares
# included.
[frozen]
start = "$signed_off/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_*_", "spare_*"]
reason = "Banned gates that synthesis named _N_ are replaced by wider cells or gate pairs, which the legalizer places beside their old sites. The spare groups (spare_*) are added in free sites, and their flops hang on the core_clk leaf nets through buffers of their own, which adds cells and clock sinks. The spares count in the ECO's change share, at most 2.5 % of the instances."

# Hand-off views of the post-ECO block that views/ keeps, held equal to the ones that make views builds from this layout
[[rebuilt]]
committed = "views/post_eco/npe.lef"
built = "build/views/post_eco/npe.lef"

[[rebuilt]]
committed = "views/post_eco/*.lib"
built = "build/views/post_eco/*.lib"

[[rebuilt]]
committed = "views/post_eco/*.sdc"
built = "build/views/post_eco/*.sdc"

[[rebuilt]]
committed = "views/post_eco/*.csv"
built = "build/views/post_eco/*.csv"

[[rebuilt]]
committed = "views/post_eco/*.rst"
built = "build/views/post_eco/*.rst"

# Modes of the 850 MHz block
[[mode]]
name = "func"
sdc = ["constraints/npe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npe_shift.sdc"]
