# Tool command lines

# Synthesis: gatesyn
SYNTH_VERSION := $(shell gatesyn --version)
SYNTH_RUN = gatesyn --run-record $(BUILD_DIR)/logs/synth.json tools/synth.tcl

# Layout stages: laypnr, which takes OpenROAD's Tcl
LAYOUT_VERSION := $(shell laypnr --version)
LAYOUT_RUN = laypnr -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Pictures: OpenROAD, since laypnr draws none
PICTURE_VERSION := $(shell openroad -version)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Floorplan checks
CHECK_RUN = python3

# Options of the layout stages that only laypnr takes
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# GDS stream: KLayout
STREAM_VERSION := $(shell klayout -v)
STREAM_RUN = klayout -zz -r
