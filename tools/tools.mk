# Tool commands of the flow

THREADS ?= 8

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# place and route, timing views and abstracts
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit

# pictures and reads of DEF (open tool)
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_init -no_splash -exit

# simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# sign-off (open command, named here beside the others)
SIGNOFF := signoff
