# Tool commands

THREADS ?= 8

# Synthesis
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := $(ROOT)/tools/synth.tcl
SYNTHESIZE     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route, and timing of a saved stage
PNR_TOOL      := laypnr
# A stage that runs past STAGE_TIMEOUT seconds is killed, and so fails
STAGE_TIMEOUT ?= 3600
PNR            = timeout $(STAGE_TIMEOUT) $(PNR_TOOL) -no_splash -exit -threads $(THREADS)

# Open tools for pictures, congestion maps and the GDS merge
OPENROAD      := openroad
OPENROAD_RUN   = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit -threads $(THREADS)
KLAYOUT       := klayout

# Simulation and equivalence
SIMULATOR     := poppy
EQUIV_TOOL    := eqcheck

# Storm runs of the testbench: the RTL run for its window, and a netlist's run for its activity
STORM_SIM     := $(ROOT)/tools/storm_sim.sh

# Hooks that the flow sources at fixed points, for commands of the router's own
export FLOW_HOOKS := $(ROOT)/tools/hooks

# Router messages that fail a stage: objects that a constraint names but the design lacks,
# and supply pins left off the grid
PNR_LOG_CHECKS := --fail 'STA-0(101|349|35[0-9]|36[0-7]|47[1-5])\]' --fail 'PDN-0(110|112|179|185|189|232)\]'

# Equivalence of a layout netlist with the RTL; arguments: top, netlist, work folder, RTL, Liberty, synthesis stages
# The reference reads the RTL with the define of synth.tcl, so that its clock gates are the kit's cell
equiv_check = python3 $(ROOT)/tools/equiv.py --top $(1) --netlist $(2) --workdir $(3) --rtl $(4) --libs $(5) \
  --stages $(6) --clock clk --scan-enable scan_en --scan-out scan_out --define MRE_CLOCK_GATE_CELL --threads $(THREADS)
