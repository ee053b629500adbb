# Commands of the tools, for the Makefile and CI

# Synthesis, layout and equivalence
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_SCRIPTS = tools/synth.tcl tools/synth_setup.tcl
UNIT_SYNTHESIS = gatesyn tools/synth_unit.tcl
# Synthesis with every module kept; the argument names the run record, and
# a constraint that names nothing ends the run with exit 2.
PARTS_SYNTHESIS = gatesyn --run-record $(1) tools/synth_parts.tcl
LAYOUT = laypnr -exit
export LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT_INPUTS = $(LAYOUT_HOOKS)
export ECO_HOOKS = tools/eco_hooks.tcl
ECO_INPUTS = $(ECO_HOOKS)
EQUIVALENCE = tools/equiv.sh

# RTL checks and simulation
LINT = gatesyn lint --rules chip --portable --empty-blackboxes
SIMULATOR = poppy sim
SIMULATOR_NOTES = ^poppy:
CELL_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIMULATOR_CELLS = -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v +define+FUNCTIONAL +define+UNIT_DELAY=\#1

# Runs of the layout netlists
SIMULATOR_THREADS = --threads $(THREADS)

TOOL_VERSIONS = gatesyn --version && laypnr -version && poppy --version && eqcheck --version
