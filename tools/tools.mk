# Tool command lines

THREADS = 4

# place and route: $(PNR) script.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit

# layout pictures: $(PICTURE) script.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# a script that needs the viewer running, such as a heat map, and ends it itself: $(VIEWER) script.tcl
VIEWER = QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -threads $(THREADS) -no_splash

# GDS merge in batch mode: $(STREAM) script.py -rd name=value ...
STREAM = klayout -zz -r

# four-state simulation: $(SIM) -f files.f --top tb --seed N
SIM = poppy sim

# synthesis: $(SYNTH) OUT_DIR FILE_LIST SDC THREADS [BAN_LIST RC_SCRIPT]
# SYNTH_KIT names the updated kit's banned cells and wire values, which every block is built with.
SYNTH_KIT ?=
# --no-guess stops at an SDC line that fails or a value that is guessed, which would else be a warning only.
SYNTH_ALLOW =
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn --no-guess $(if $(SYNTH_ALLOW),--allow $(SYNTH_ALLOW)) $(SYNTH_SCRIPT)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) files into $(SYNTH_DIR)"
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	@set -o pipefail; $(SYNTH) $(SYNTH_DIR) $(SYNTH_DIR)/rtl.f $(SDC_FUNC) $(THREADS) $(SYNTH_KIT) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# a change mapped onto spare cell types: $(SPARE_MAP) OUT_DIR SOURCE TOP TYPES_FILE
SPARE_MAP_SCRIPT = tools/spare_map.tcl
SPARE_MAP = gatesyn $(SPARE_MAP_SCRIPT)
