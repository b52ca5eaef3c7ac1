# Tool command lines

THREADS ?= 4

# place and route: $(PNR) script.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit

# layout pictures: $(PICTURE) script.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# four-state simulation: $(SIM) -f files.f --top tb --seed N
SIM = poppy sim
