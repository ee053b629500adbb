# Burwell-VD build, from the model and RTL to the sign-off run

BUILD ?= build/flow
THREADS ?= 8
CONSTRAINTS ?= constraints
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# Parasitics of the routed layouts come from OpenRCX, as in sign-off.
EXTRACTOR ?= openroad -no_splash -no_init -exit
# Layout settings of a derivative, read over flow/config.tcl where its build names them
FLOW_SETTINGS ?=
export BUILD THREADS PDK_ROOT FLOW_HOME CONSTRAINTS EXTRACTOR FLOW_SETTINGS

include tools/tools.mk

TOP := burwell_vd
CONFIG := signoff/burwell_vd.toml

ifneq ($(wildcard design.json),)
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL := $(sort $(wildcard rtl/*.sv))
endif

.PHONY: all model cases lint bench synth floorplan place check equiv early \
        floorplan-check cts route eco final views signoff power-sources ci ci-signoff \
        own-checks scan-shift four-state clock-tree-check stage-floorplan-check \
        tool-versions clean own-views released-defs FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%.inputs
.SECONDEXPANSION:

all: final

# Stage inputs
# A stage runs again when the content of its inputs changes. Its .inputs file
# holds their hash and is rewritten only when that hash moves.
define hash_inputs
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

# Model
MODEL_SOURCES = $(wildcard model/*.py)
CASE_FILES = $(shell find tests/cases -type f 2> /dev/null | sort)

model: $(BUILD)/model.done
$(BUILD)/model.inputs: $(MODEL_SOURCES) $(CASE_FILES) FORCE
	$(call hash_inputs,model)
$(BUILD)/model.done: $(BUILD)/model.inputs
	$(PYTHON) -m model.check
	@touch $@

cases: $(BUILD)/cases.done
$(BUILD)/cases.inputs: $(MODEL_SOURCES) FORCE
	$(call hash_inputs,cases)
$(BUILD)/cases.done: $(BUILD)/cases.inputs
	$(PYTHON) -m model.cases --out tests/cases
	@touch $@

# RTL checks
CELL_STUBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
MACRO_MODELS = $(wildcard tb/models/*.v)

lint: $(BUILD)/lint.done
$(BUILD)/lint.inputs: $(RTL) $(MACRO_MODELS) FORCE
	$(call hash_inputs,lint)
$(BUILD)/lint.done: $(BUILD)/lint.inputs
	$(LINT) --top $(TOP) --ours $(CELL_STUBS) $(addprefix --ours ,$(MACRO_MODELS)) $(RTL)
	@touch $@

BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Bench runs of a tree
# The runs start in the tree, which holds design.json, and each run adds one
# line to summary.txt in the log folder. Arguments: the tree, the log folder,
# the core periods in ns, the name on each line, and "all" to finish every run
# before failing. Without periods the runs take the first clock of design.json,
# and periods that are given go into the log names.
define bench_runs
@rm -rf $(2)
@mkdir -p $(2)
@logs=$(abspath $(2)); cd $(1) && \
top=$$($(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') && \
files=$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') && \
rtl=$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
clock=$$($(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') && \
$(PYTHON) -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > $$logs/runs.txt && \
test -s $$logs/runs.txt || { echo "$(4): design.json lists no runs"; exit 1; }; \
status=0; \
for period in $(or $(3),$$clock); do \
	while read -r plusargs; do \
		log=$$logs/$$(echo "$$plusargs$(if $(3), $$period)" | tr -d '+' | tr -c 'a-z0-9_.\n' '_').log; \
		start=$$(date +%s.%N); verdict=FAIL; \
		$(SIMULATOR) $(SIMULATOR_THREADS) --top $$top $$files tb/models/*.v $$rtl $(SIMULATOR_CELLS) \
			$$plusargs +period_ns=$$period > $$log 2>&1 \
			&& grep -v '$(SIMULATOR_NOTES)' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
			&& ! grep -q 'BENCH FAIL' $$log && verdict=PASS; \
		seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
		printf '%-5s %-7s %-22s %s %6s s\n' $(4) $$period "$$plusargs" $$verdict $$seconds | tee -a $$logs/summary.txt; \
		if [ $$verdict != PASS ]; then \
			status=1; tail -n 10 $$log; \
			$(if $(filter all,$(5)),,break 2;) \
		fi; \
	done < $$logs/runs.txt; \
done; \
test $$status -eq 0 || { echo "$(4): bench runs failed, logs in $$logs"; exit 1; }
endef

# Every run of design.json at its core clock period, as sign-off runs them
bench: $(BUILD)/bench.done
$(BUILD)/bench.inputs: $(RTL) $$(BENCH_FILES) $(MACRO_MODELS) $(CASE_FILES) design.json FORCE
	$(call hash_inputs,bench)
$(BUILD)/bench.done: THREADS = 1
$(BUILD)/bench.done: $(BUILD)/bench.inputs
	$(call bench_runs,.,$(BUILD)/bench,,base)
	@touch $@

# Run-time SRAM views
# The SRAM Liberty sets a 0.04 ns slew limit on address and mask pins that no
# cell meets. The flow reads copies without it, and the SDC holds those pins.
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_TT_1p8V_25C.lib)

$(BUILD)/lib/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	@test $$(grep -c 'max_transition *: *0\.04' $<) -eq 3 || { echo "$<: expected three 0.04 ns limits"; exit 1; }

# Run-time SRAM LEF
# The SRAM LEFs state no antenna gate area, so the router would take their
# inputs for no load at all. The flow and sign-off read copies that give
# every input pin a gate area.
SRAM_LEFS = $(foreach sram,$(SRAMS),$(BUILD)/lef/$(sram).lef)

$(BUILD)/lef/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	@test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $<) || { echo "$@: not every input has a gate area"; exit 1; }

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.inputs: $(RTL) $(SYNTHESIS_SCRIPTS) flow/dont_use.tcl $(CONSTRAINTS)/burwell_vd.func.sdc $(SRAM_LIBS) FORCE
	$(call hash_inputs,$(RTL))
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@test -n "$(RTL)" || { echo "synthesis: no RTL files"; exit 1; }
	$(SYNTHESIS) $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth.log; exit 1; }
	$(PYTHON) flow/cell_count.py $@ | tee $(BUILD)/synth.count

# Layout stages
# Each stage reads the database of the one before and writes its own .odb and .def.
LAYOUT_COMMON = flow/setup.tcl flow/config.tcl $(FLOW_SETTINGS) flow/dont_use.tcl $(CONSTRAINTS)/burwell_vd.func.sdc $(SRAM_LIBS) $(LAYOUT_INPUTS)
floorplan_inputs = flow/floorplan.tcl $(wildcard flow/pdn.tcl flow/scan_insert.tcl) $(BUILD)/synth.v
place_inputs = flow/place.tcl flow/congestion_map.tcl $(wildcard flow/scan_stitch.tcl) $(BUILD)/floorplan.odb
cts_inputs = flow/cts.tcl flow/macro_leaves.tcl $(BUILD)/place.odb
route_inputs = flow/route.tcl flow/detailed_route.tcl $(BUILD)/cts.odb $(SRAM_LEFS)
eco_inputs = flow/eco.tcl flow/detailed_route.tcl $(BUILD)/route.odb
final_inputs = flow/final.tcl flow/extract.tcl flow/extract_run.tcl flow/macro_leaves.tcl $(BUILD)/eco.odb

floorplan place cts route eco final: %: $(BUILD)/%.odb
final: $(BUILD)/final.gds

$(BUILD)/%.inputs: $$($$*_inputs) $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,$* THREADS=$(THREADS))
$(BUILD)/%.odb: $(BUILD)/%.inputs
	$(LAYOUT) flow/$*.tcl > $(BUILD)/$*.log 2>&1 || { tail -n 30 $(BUILD)/$*.log; exit 1; }

# Placement checks
# The timer's warnings on constraints that match nothing fail the check too.
check: $(BUILD)/check.done
$(BUILD)/check.inputs: flow/check.tcl $(LAYOUT_COMMON) $(BUILD)/place.odb FORCE
	$(call hash_inputs,check)
$(BUILD)/check.done: $(BUILD)/check.inputs
	$(LAYOUT) flow/check.tcl > $(BUILD)/check.log 2>&1 || { tail -n 30 $(BUILD)/check.log; exit 1; }
	@! grep -E 'STA-(0349|0363|0473)' $(BUILD)/check.log || { echo "check: the constraints name objects that do not exist"; exit 1; }
	@tail -n 1 $(BUILD)/check.log
	@touch $@

# Floorplan and scan targets of the placed design
FLOORPLAN_CHECK = $(firstword $(wildcard scripts/check_floorplan.tcl scripts/check_floorplan.py))

floorplan-check: $(BUILD)/place.odb
	@test -n "$(FLOORPLAN_CHECK)" || { echo "floorplan-check: no scripts/check_floorplan script"; exit 1; }
ifeq ($(suffix $(FLOORPLAN_CHECK)),.py)
	$(PYTHON) $(FLOORPLAN_CHECK)
else
	$(LAYOUT) $(FLOORPLAN_CHECK)
endif

# Equivalence of the placed netlist with scan to the RTL
equiv: $(BUILD)/equiv.done
$(BUILD)/equiv.inputs: $(RTL) tools/equiv.sh flow/netlist.tcl $(BUILD)/place.odb FORCE
	$(call hash_inputs,equiv)
$(BUILD)/equiv.done: $(BUILD)/equiv.inputs
	STAGE=place $(LAYOUT) flow/netlist.tcl > $(BUILD)/netlist.log 2>&1 || { tail -n 20 $(BUILD)/netlist.log; exit 1; }
	$(EQUIVALENCE) $(BUILD)/place.v $(BUILD)/equiv $(RTL)
	@touch $@

# Sign-off
# The supply feed points of sign-off follow the grid of the floorplan.
POWER_SOURCES ?= signoff/burwell_vd.power.toml
EARLY_OUT ?= build/ci/early

power-sources: $(BUILD)/floorplan.odb
	$(PYTHON) flow/power_sources.py $(BUILD)/floorplan.def $(POWER_SOURCES)

early: $(BUILD)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/place.def --out $(EARLY_OUT)

# GDS
# The final DEF is streamed with the kit's cells and the SRAM macros under
# the design's own top cell.
PLATFORM = $(FLOW_HOME)/platforms/sky130hd
CELL_LEFS = $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

$(BUILD)/gds.inputs: $(BUILD)/final.odb flow/stream_gds.py $(SRAM_LEFS) FORCE
	$(call hash_inputs,gds)
$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(PYTHON) flow/stream_gds.py --def $(BUILD)/final.def --tech $(PLATFORM)/sky130hd.lyt \
		$(addprefix --lef ,$(abspath $(CELL_LEFS) $(SRAM_LEFS))) $(addprefix --gds ,$(SRAM_GDS) $(CELL_GDS)) \
		--top $(TOP) --out $@ > $(BUILD)/gds.log 2>&1 || { tail -n 20 $(BUILD)/gds.log; exit 1; }
	@tail -n 1 $(BUILD)/gds.log

# Hand-off views
# Liberty and SPEF for each corner, each corner in a session of its own, and
# the netlist, LEF abstract and constraints with the typical one.
VIEW_CORNERS = slow typical fast
VIEWS = $(BUILD)/views

VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEWS)/$(TOP)_shift.sdc $(VIEWS)/$(TOP).gds

# make views writes the views of every revision; a change's own make, which
# has ECO set, writes only its own.
ifdef ECO
views: $(VIEW_FILES)
else
views: $(VIEW_FILES) eco1-views eco2-views eco3-views
endif

# A derivative's own make writes its views alone.
own-views: $(VIEW_FILES)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib_$(corner).inputs): $(VIEWS)/lib_%.inputs: $(BUILD)/final.odb flow/views.tcl flow/extract.tcl flow/extract_run.tcl $(CONSTRAINTS)/burwell_vd.func.sdc FORCE
	$(call hash_inputs,views $* THREADS=$(THREADS))
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/lib_%.inputs
	CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -n 20 $(VIEWS)/$*.log; exit 1; }

$(VIEWS)/shift.inputs: $(BUILD)/final.odb flow/views.tcl $(CONSTRAINTS)/burwell_vd.shift.sdc FORCE
	$(call hash_inputs,views shift THREADS=$(THREADS))
$(VIEWS)/$(TOP)_shift.sdc: $(VIEWS)/shift.inputs
	CORNER=typical MODE=shift $(LAYOUT) flow/views.tcl > $(VIEWS)/shift.log 2>&1 || { tail -n 20 $(VIEWS)/shift.log; exit 1; }

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Functional changes
# Each change is a layout stage on the routed database of the revision before
# it, in a folder of its own, built by a make of its own with BUILD there and
# ECO naming the change. flow/final.tcl then fills, checks and extracts it as
# in the base, and the GDS rule streams it.
include eco/eco.mk
include burwell_vd_90/burwell_vd_90.mk

ECO_START_eco1 = $(BUILD)/final.odb
ECO_START_eco2 = build/eco1/final.odb
ECO_CONSTRAINTS_eco1 = constraints
ECO_CONSTRAINTS_eco2 = build/eco2/src/constraints
# The sticky-bit change copies its cones from the synthesized netlist of its
# RTL. The netlist goes by its full path, because in the change's own make,
# whose BUILD is build/eco2, build/eco2/synth.v names the base's synthesis.
ECO_NETLIST_eco2 = $(abspath build/eco2/synth.v)
# The erasure switch is a metal-only change on the sticky-bit layout. It
# reads the names of its new registers from its own synthesis.
ECO_START_eco3 = build/eco2/final.odb
ECO_CONSTRAINTS_eco3 = build/eco3/src/constraints
ECO_NETLIST_eco3 = $(abspath build/eco3/synth.v)
ECO_MAKE = $(MAKE) --no-print-directory BUILD=build/$(1) ECO=$(1) START=$(ECO_START_$(1)) CONSTRAINTS=$(ECO_CONSTRAINTS_$(1))

.PHONY: eco1 eco2 eco3 $(foreach revision,eco1 eco2 eco3,$(revision)-views $(revision)-checks)

eco1: final
eco2: eco1 eco2-src eco2-synth
eco3: eco2 eco3-src eco3-synth
eco1 eco2 eco3:
	$(call ECO_MAKE,$@) build/$@/final.gds

$(foreach revision,eco1 eco2 eco3,$(revision)-views): %-views: %
	$(call ECO_MAKE,$*) views

$(foreach revision,eco1 eco2 eco3,$(revision)-checks): %-checks: %
	$(call ECO_MAKE,$*) CHECKS=build/$*/checks CHECK_STAGE=final own-checks

ifdef ECO
$(BUILD)/eco.inputs: flow/$(ECO).tcl flow/eco_count.tcl flow/eco_common.tcl flow/extract.tcl flow/extract_run.tcl flow/detailed_route.tcl $(LAYOUT_COMMON) $(ECO_INPUTS) $(START) $(ECO_NETLIST_$(ECO)) FORCE
	$(call hash_inputs,$(ECO) START=$(START) THREADS=$(THREADS))
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	START=$(START) $(LAYOUT) flow/$(ECO).tcl > $(BUILD)/eco.log 2>&1 || { tail -n 30 $(BUILD)/eco.log; exit 1; }
	@grep '^ECO count: ' $(BUILD)/eco.log
endif

# Bench runs at other core periods
# Every run of every revision on the RTL at each period of BENCH_PERIODS, one
# line per run. Sign-off and the bench targets above keep 12.5 ns. The runs of
# a revision go one after the other on one simulation thread, and make -j runs
# the revisions side by side.
BENCH_PERIODS ?= 12.5 11.111 10.0
PERIOD_BENCH = build/bench-periods
PERIOD_REVISIONS = base $(ECO_REVISIONS)
period_tree_base = .
$(foreach revision,$(ECO_REVISIONS),$(eval period_tree_$(revision) = $(ECO_ROOT)/$(revision)/src))
$(PERIOD_BENCH)/%.txt: THREADS = 1

.PHONY: bench-periods

bench-periods: $(foreach revision,$(PERIOD_REVISIONS),$(PERIOD_BENCH)/$(revision).txt)
	@cat $^ > $(PERIOD_BENCH)/summary.txt
	@echo "bench-periods: $$(wc -l < $(PERIOD_BENCH)/summary.txt) runs at $(BENCH_PERIODS) ns, all passed"

$(PERIOD_BENCH)/base.txt: FORCE
$(foreach revision,$(ECO_REVISIONS),$(PERIOD_BENCH)/$(revision).txt): $(PERIOD_BENCH)/%.txt: $(ECO_ROOT)/%/src.sha256 FORCE

$(PERIOD_BENCH)/%.txt:
	@rm -f $@
	$(call bench_runs,$(period_tree_$*),$(PERIOD_BENCH)/$*,$(BENCH_PERIODS),$*,all)
	@cp $(PERIOD_BENCH)/$*/summary.txt $@

# Sign-off of every revision
# The runs go two at a time, each in a folder of its own, and then our own
# checks of each layout. Four side by side ran out of the machine's 48 GB,
# and the kernel ended one of them.
SIGNOFF_JOBS ?= 6

# The released layouts must come out byte for byte as released. The speed
# grade shares the flow's scripts, so this shows that its settings reach no
# released revision. The list holds the base, eco1 and eco2 as in release-3
# and eco3 as laid out in eco3-2, written by sha256sum from the build.
RELEASED_DEFS = runs/eco3-2.sha256

released-defs:
	@sha256sum --strict -c $(RELEASED_DEFS) || { echo "released-defs: a released final DEF differs from its release or is missing"; exit 1; }

signoff: views eco1-views eco2-views eco3-views eco1-src eco2-src eco3-src eco1-synth eco2-synth eco3-synth
	@$(MAKE) --no-print-directory released-defs
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/base > build/signoff-base.log 2>&1 & base=$$!; \
	signoff run $(CONFIG) -D rev=eco1 -D flow=build/eco1 -j $(SIGNOFF_JOBS) --out build/signoff/eco1 > build/signoff-eco1.log 2>&1 & eco1=$$!; \
	wait $$base || status=1; wait $$eco1 || status=1; \
	signoff run $(CONFIG) -D rev=eco2 -D flow=build/eco2 -D constraints=$(ECO_CONSTRAINTS_eco2) -j $(SIGNOFF_JOBS) --out build/signoff/eco2 > build/signoff-eco2.log 2>&1 & eco2=$$!; \
	signoff run $(CONFIG) -D rev=eco3 -D flow=build/eco3 -D constraints=$(ECO_CONSTRAINTS_eco3) -j $(SIGNOFF_JOBS) --out build/signoff/eco3 > build/signoff-eco3.log 2>&1 & eco3=$$!; \
	wait $$eco2 || status=1; wait $$eco3 || status=1; \
	for revision in base eco1 eco2 eco3; do \
		echo "== sign-off of $$revision"; grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' build/signoff-$$revision.log; \
		grep -q '^SIGNOFF' build/signoff-$$revision.log || { echo "sign-off of $$revision ended without a verdict"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory eco3-checks || status=1; \
	if $(MAKE) --no-print-directory $(SPEED_GRADE) $(SPEED_GRADE)-views > build/$(SPEED_GRADE)-layout.log 2>&1; then \
		signoff run $(SG_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(SPEED_GRADE) > build/signoff-$(SPEED_GRADE).log 2>&1 || status=1; \
		echo "== sign-off of $(SPEED_GRADE)"; grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' build/signoff-$(SPEED_GRADE).log; \
		grep -q '^SIGNOFF' build/signoff-$(SPEED_GRADE).log || { echo "sign-off of $(SPEED_GRADE) ended without a verdict"; status=1; }; \
		$(MAKE) --no-print-directory $(SPEED_GRADE)-checks || status=1; \
	else \
		tail -n 20 build/$(SPEED_GRADE)-layout.log; echo "$(SPEED_GRADE): the layout did not build"; status=1; \
	fi; \
	exit $$status

# Own checks of a layout
# They judge the latest layout database as it stands (CHECK_STAGE names
# another) and build none of it: their stamps hash the database, which is no
# prerequisite, so that a check never starts a layout stage.
CHECKS ?= build/checks
CHECK_STAGE ?= $(firstword $(foreach stage,final route cts place,$(if $(wildcard $(BUILD)/$(stage).odb),$(stage))))
STAGE_CHECKS = $(CHECKS)/$(CHECK_STAGE)
LAYOUT_DATABASE = $(BUILD)/$(CHECK_STAGE).odb
OWN_CHECKS = scan-shift four-state clock-tree-check stage-floorplan-check

define hash_with_database
@mkdir -p $(@D)
@test -f $(LAYOUT_DATABASE) || { echo "own checks: no layout database $(LAYOUT_DATABASE)"; exit 1; }
@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^) $(LAYOUT_DATABASE); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check ($(CHECK_STAGE))"; \
		if $(MAKE) --no-print-directory $$check CHECK_STAGE=$(CHECK_STAGE); then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The netlist is written beside a link to the database, so that the one in
# $(BUILD) stays as the flow wrote it.
$(STAGE_CHECKS)/netlist.inputs: flow/netlist.tcl FORCE
	$(call hash_with_database,netlist)
$(STAGE_CHECKS)/netlist.v: $(STAGE_CHECKS)/netlist.inputs
	ln -sfn $(abspath $(LAYOUT_DATABASE)) $(STAGE_CHECKS)/$(CHECK_STAGE).odb
	BUILD=$(STAGE_CHECKS) STAGE=$(CHECK_STAGE) $(LAYOUT) flow/netlist.tcl > $(STAGE_CHECKS)/netlist.log 2>&1 || { tail -n 20 $(STAGE_CHECKS)/netlist.log; exit 1; }
	mv -f $(STAGE_CHECKS)/$(CHECK_STAGE).v $@

# Scan shift through every chain, at the lengths traced in the netlist
scan-shift: $(STAGE_CHECKS)/scan_shift.done
$(STAGE_CHECKS)/scan_shift.inputs: tb/scan_shift_tb.sv scripts/scan_chains.py $(MACRO_MODELS) $(STAGE_CHECKS)/netlist.v FORCE
	$(call hash_inputs,scan_shift)
$(STAGE_CHECKS)/scan_shift.done: $(STAGE_CHECKS)/scan_shift.inputs
	@rm -f $(STAGE_CHECKS)/chains.args; status=0; \
	$(PYTHON) scripts/scan_chains.py $(STAGE_CHECKS)/netlist.v --plusargs $(STAGE_CHECKS)/chains.args || status=1; \
	$(SIMULATOR) $(SIMULATOR_THREADS) --top scan_shift_tb tb/scan_shift_tb.sv $(STAGE_CHECKS)/netlist.v $(MACRO_MODELS) \
		$(SIMULATOR_CELLS) $$(cat $(STAGE_CHECKS)/chains.args) > $(STAGE_CHECKS)/scan_shift.log 2>&1 || status=1; \
	grep '^scan shift:' $(STAGE_CHECKS)/scan_shift.log; \
	grep -v '$(SIMULATOR_NOTES)' $(STAGE_CHECKS)/scan_shift.log | tail -n 1 | grep -qx 'SCAN SHIFT PASS' || status=1; \
	grep -q '^SCAN SHIFT ' $(STAGE_CHECKS)/scan_shift.log || tail -n 10 $(STAGE_CHECKS)/scan_shift.log; \
	if [ $$status -ne 0 ]; then echo "scan shift: FAIL on $(CHECK_STAGE)"; exit 1; fi; \
	echo "scan shift: PASS on $(CHECK_STAGE)"
	@touch $@

# Four-state run from an unknown start
four-state: $(STAGE_CHECKS)/four_state.done
$(STAGE_CHECKS)/four_state.inputs: tb/four_state_tb.sv $(MACRO_MODELS) $(STAGE_CHECKS)/netlist.v FORCE
	$(call hash_inputs,four_state)
$(STAGE_CHECKS)/four_state.done: $(STAGE_CHECKS)/four_state.inputs
	@status=0; \
	$(SIMULATOR) $(SIMULATOR_THREADS) --top four_state_tb tb/four_state_tb.sv $(STAGE_CHECKS)/netlist.v $(MACRO_MODELS) \
		$(SIMULATOR_CELLS) > $(STAGE_CHECKS)/four_state.log 2>&1 || status=1; \
	grep '^four state:' $(STAGE_CHECKS)/four_state.log; \
	grep -v '$(SIMULATOR_NOTES)' $(STAGE_CHECKS)/four_state.log | tail -n 1 | grep -qx 'FOUR STATE PASS' || status=1; \
	grep -q '^FOUR STATE ' $(STAGE_CHECKS)/four_state.log || tail -n 10 $(STAGE_CHECKS)/four_state.log; \
	if [ $$status -ne 0 ]; then echo "four state: FAIL on $(CHECK_STAGE)"; exit 1; fi; \
	echo "four state: PASS on $(CHECK_STAGE)"
	@touch $@

# Insertion delay and macro leaves
# The final database is judged on the final stage's SPEF, whose content is
# hashed with it, so that a new extraction runs the check again.
CLOCK_PARASITICS = $(if $(filter final,$(CHECK_STAGE)),$(wildcard $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef))

clock-tree-check: $(STAGE_CHECKS)/clock_tree.done
$(STAGE_CHECKS)/clock_tree.inputs: scripts/check_clock_tree.tcl scripts/stage_parasitics.tcl scripts/check_report.tcl $(LAYOUT_COMMON) $(CLOCK_PARASITICS) FORCE
	$(call hash_with_database,clock_tree $(CLOCK_INSERTION_LIMIT))
$(STAGE_CHECKS)/clock_tree.done: $(STAGE_CHECKS)/clock_tree.inputs
	@CHECK_STAGE=$(CHECK_STAGE) $(LAYOUT) scripts/check_clock_tree.tcl > $(STAGE_CHECKS)/clock_tree.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^clock tree check: ' $(STAGE_CHECKS)/clock_tree.log; \
	tail -n 1 $(STAGE_CHECKS)/clock_tree.log | grep -qE '^clock tree check: [0-9]+ passed, 0 failed$$' || status=1; \
	tail -n 1 $(STAGE_CHECKS)/clock_tree.log | grep -q '^clock tree check: ' || tail -n 5 $(STAGE_CHECKS)/clock_tree.log; \
	if [ $$status -ne 0 ]; then echo "clock tree: FAIL on $(CHECK_STAGE)"; exit 1; fi
	@touch $@

# Floorplan and scan targets of the same database
stage-floorplan-check: $(STAGE_CHECKS)/floorplan.done
$(STAGE_CHECKS)/floorplan.inputs: scripts/check_floorplan.tcl scripts/check_report.tcl flow/config.tcl $(FLOW_SETTINGS) FORCE
	$(call hash_with_database,floorplan)
$(STAGE_CHECKS)/floorplan.done: $(STAGE_CHECKS)/floorplan.inputs
	@CHECK_DATABASE=$(LAYOUT_DATABASE) $(LAYOUT) scripts/check_floorplan.tcl > $(STAGE_CHECKS)/floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^floorplan check: ' $(STAGE_CHECKS)/floorplan.log; \
	tail -n 1 $(STAGE_CHECKS)/floorplan.log | grep -qE '^floorplan check: [0-9]+ passed, 0 failed$$' || status=1; \
	tail -n 1 $(STAGE_CHECKS)/floorplan.log | grep -q '^floorplan check: ' || tail -n 5 $(STAGE_CHECKS)/floorplan.log; \
	if [ $$status -ne 0 ]; then echo "floorplan check: FAIL on $(CHECK_STAGE)"; exit 1; fi
	@touch $@

clean:
	rm -rf $(BUILD)

# Continuous integration
tool-versions:
	@$(TOOL_VERSIONS)

CI_STEPS = ci-signoff model place check equiv early floorplan-check scan-shift four-state \
	burwell_vd_90-ci-signoff burwell_vd_90-place burwell_vd_90-early

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
