# ----------------------------------------------------------------------------
# tools.mk    Tool commands and their fixed options
# ----------------------------------------------------------------------------

THREADS       := 8

# Synthesis: gatesyn, by the team's script
SYNTH         := gatesyn
SYNTH_RUN     := $(SYNTH) tools/synth.tcl
ECO_SYNTH_RUN := $(SYNTH) tools/eco_synth.tcl

# Layout: laypnr, OpenROAD's commands and Tcl, with its own repair options
# in a hook that every stage reads
PNR           := laypnr
PNR_OPTIONS   := tools/layout_options.tcl
PNR_RUN       := env LAYOUT_OPTIONS=$(PNR_OPTIONS) $(PNR) -exit -no_splash -threads $(THREADS)

# Simulation: Poppy
SIM           := poppy
SIM_RUN       := $(SIM) sim

# Equivalence: eqcheck, through the runner beside its job template
EQUIV         := eqcheck
EQUIV_RUN     := tools/eqcheck/run.sh

# A renamed netlist against the signed-off one
EQUIV_RENAME_RUN   := tools/eqcheck/rename.sh
EQUIV_RENAME_FILES := tools/eqcheck/rename.sh tools/eqcheck/rename_job.yaml.in

# Pictures: OpenROAD itself, since laypnr draws none
PICTURE_RUN   := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) --version 2>&1; $(EQUIV) --version 2>&1)

# Verilator front end of the simulator, for the gate-level scan shift
VERILATE      := $(SIM) verilate
