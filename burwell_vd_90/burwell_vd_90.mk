# The 90 MHz speed grade: sources, bench, synthesis and layout

SPEED_GRADE = burwell_vd_90
SG_BUILD = build/$(SPEED_GRADE)
SG_SRC = $(SG_BUILD)/src
SG_CONFIG = signoff/$(SPEED_GRADE).toml

# Modules that the speed grade rewrites, as whole files of its own
SG_MODULES = bvd_acs_unit bvd_acs_array bvd_branch_metric bvd_align_monitor bvd_traceback burwell_vd
SG_OWN_FILES = $(addprefix $(SPEED_GRADE)/rtl/,$(addsuffix .sv,$(SG_MODULES))) \
	$(addprefix $(SPEED_GRADE)/constraints/burwell_vd.,func.sdc shift.sdc) \
	$(addprefix $(SPEED_GRADE)/,design.json shared.sha256 check_design.py tb/released_unit.py tb/bvd_acs_unit_released.sv \
	tb/start_expect.py tb/start_expect.hex tb/start_input.hex tb/switch_expect.py tb/switch_expect.hex tb/switch_input.hex)

.PHONY: $(addprefix $(SPEED_GRADE)-,src shared diff bench synth floorplan place cts route final check equiv early floorplan-check \
	power-sources views checks ci-signoff own-bench) $(SPEED_GRADE)
.PRECIOUS: $(SG_BUILD)/src.inputs

# Copy
# The copy is eco3's patched copy with the speed grade's own files over it.
# Every other file of the copy must be the one that shared.sha256 names, so
# the modules, bench, cases and model that the speed grade takes from eco3
# are eco3's own. Its bench runs must be eco3's, at its own clock.
$(SPEED_GRADE)-src: $(SG_BUILD)/src.sha256

$(SG_BUILD)/src.inputs: $(ECO_ROOT)/eco3/src.sha256 $(SG_OWN_FILES) eco/design_json.py FORCE
	$(call hash_inputs,$(SPEED_GRADE))

$(SG_BUILD)/src.sha256: $(SG_BUILD)/src.inputs
	@$(PYTHON) $(SPEED_GRADE)/tb/released_unit.py $(ECO_ROOT)/eco3/src/rtl/bvd_acs_unit.sv $(SG_BUILD)/released_unit.sv && cmp -s $(SG_BUILD)/released_unit.sv $(SPEED_GRADE)/tb/bvd_acs_unit_released.sv \
		|| { echo "$(SPEED_GRADE): tb/bvd_acs_unit_released.sv is not the released unit that released_unit.py writes"; exit 1; }
	rm -rf $(SG_SRC)
	mkdir -p $(SG_SRC)
	tar -C $(ECO_ROOT)/eco3/src --exclude=__pycache__ -cf - . | tar -C $(SG_SRC) -xf -
	cp $(addprefix $(SPEED_GRADE)/rtl/,$(addsuffix .sv,$(SG_MODULES))) $(SG_SRC)/rtl/
	cp $(SPEED_GRADE)/constraints/burwell_vd.func.sdc $(SPEED_GRADE)/constraints/burwell_vd.shift.sdc $(SG_SRC)/constraints/
	cp $(SPEED_GRADE)/design.json $(SG_SRC)/design.json
	cd $(SG_SRC) && sha256sum --quiet -c $(abspath $(SPEED_GRADE)/shared.sha256) \
		|| { echo "$(SPEED_GRADE): eco3's copy differs from the files that the speed grade shares"; exit 1; }
	$(PYTHON) $(SPEED_GRADE)/tb/start_expect.py --check --source $(SG_SRC)
	$(PYTHON) $(SPEED_GRADE)/tb/switch_expect.py --check --source $(SG_SRC)
	$(PYTHON) $(SPEED_GRADE)/check_design.py $(ECO_ROOT)/eco3/src/design.json $(SG_SRC)/design.json
	$(PYTHON) eco/design_json.py $(SG_SRC) --out $(SG_BUILD)/design.json
	cd $(SG_SRC) && find . -type f | sort | xargs sha256sum > ../src.sha256.new
	sha256sum $$($(call eco_rtl,$(SG_SRC))) > $(SG_BUILD)/rtl.sha256
	mv -f $(SG_BUILD)/src.sha256.new $@

# The checksums of the shared files, written from eco3's copy
$(SPEED_GRADE)-shared: $(ECO_ROOT)/eco3/src.sha256
	cd $(ECO_ROOT)/eco3/src && { for file in $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do \
		case " $(addprefix rtl/,$(addsuffix .sv,$(SG_MODULES))) " in *" $$file "*) ;; *) echo $$file ;; esac; \
	done; find tb tests model -type f ! -path '*/__pycache__/*' | sort; } | xargs sha256sum > $(abspath $(SPEED_GRADE)/shared.sha256)

# Difference of each rewritten module against eco3's copy, for review
$(SPEED_GRADE)-diff: $(ECO_ROOT)/eco3/src.sha256
	@for module in $(SG_MODULES); do \
		diff -u --label eco3/rtl/$$module.sv --label $(SPEED_GRADE)/rtl/$$module.sv \
			$(ECO_ROOT)/eco3/src/rtl/$$module.sv $(SPEED_GRADE)/rtl/$$module.sv; \
		test $$? -le 1 || exit 1; \
	done; true

# Bench: eco3's runs at the speed grade's clock
$(SPEED_GRADE)-bench: $(SG_BUILD)/eco3_bench.done

$(SG_BUILD)/eco3_bench.inputs: $(SG_BUILD)/src.sha256 FORCE
	$(call hash_inputs,bench)

$(SG_BUILD)/eco3_bench.done: THREADS = 1
$(SG_BUILD)/eco3_bench.done: $(SG_BUILD)/eco3_bench.inputs
	$(call bench_runs,$(SG_SRC),$(SG_BUILD)/bench,,$(SPEED_GRADE))
	@grep -h '^FIGURE' $(SG_BUILD)/bench/*workload*.log
	@touch $@

# Synthesis and layout
# The speed grade runs the base's stage rules in its own folder, on its copy's
# RTL and constraints, with its own layout settings over flow/config.tcl.
SG_RTL = $(shell test -f $(SG_SRC)/design.json && $(call eco_rtl,$(SG_SRC)))
SG_MAKE = $(MAKE) --no-print-directory BUILD=$(SG_BUILD) CONSTRAINTS=$(SG_SRC)/constraints \
	FLOW_SETTINGS=$(SPEED_GRADE)/config.tcl CONFIG=$(SG_CONFIG) RTL="$(SG_RTL)" \
	CHECKS=$(SG_BUILD)/checks EARLY_OUT=build/ci/early-$(SPEED_GRADE) POWER_SOURCES=signoff/$(SPEED_GRADE).power.toml

$(SPEED_GRADE)-synth: $(SG_BUILD)/src.sha256
	$(SG_MAKE) synth

$(addprefix $(SPEED_GRADE)-,floorplan place cts route final check equiv early floorplan-check power-sources): $(SPEED_GRADE)-%: $(SG_BUILD)/src.sha256
	$(SG_MAKE) $*

$(SPEED_GRADE): $(SG_BUILD)/src.sha256
	$(SG_MAKE) final

$(SPEED_GRADE)-views: $(SG_BUILD)/src.sha256
	$(SG_MAKE) own-views

# make views writes the speed grade's views with those of the released revisions.
ifndef ECO
views: $(SPEED_GRADE)-views
endif

$(SPEED_GRADE)-checks: $(SG_BUILD)/src.sha256
	$(SG_MAKE) own-checks

# Sign-off's checks of the sources, as CI runs them
$(SPEED_GRADE)-ci-signoff: $(SG_BUILD)/src.sha256
	signoff run $(SG_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-$(SPEED_GRADE)

# The speed grade's own bench, with the files and runs that sign-off takes
# from the configuration's [[extra_bench]], at the core period
SG_EXTRA = $(PYTHON) -c 'import sys, tomllib; bench = tomllib.load(open("$(SG_CONFIG)", "rb"))["extra_bench"][0]; \
	print({"top": bench["top"], "files": " ".join(bench["files"]), "plusargs": "\n".join(bench["plusargs"])}[sys.argv[1]])'

$(SPEED_GRADE)-own-bench: $(SG_BUILD)/own_bench.done

$(SG_BUILD)/own_bench.inputs: $(SG_BUILD)/src.sha256 $(SG_CONFIG) $(wildcard $(SPEED_GRADE)/tb/*) FORCE
	$(call hash_inputs,own_bench)

$(SG_BUILD)/own_bench.done: THREADS = 1
$(SG_BUILD)/own_bench.done: $(SG_BUILD)/own_bench.inputs
	@mkdir -p $(@D)/own_bench
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("$(SG_SRC)/design.json"))["clocks"][0]["period_ns"])'); \
	status=0; \
	$(SG_EXTRA) plusargs > $(@D)/own_bench/runs.txt; \
	while read -r plusargs; do \
		log=$(@D)/own_bench/$$(echo $$plusargs | cut -d ' ' -f 1 | tr -d '+' | tr -c 'a-z0-9_\n' '_').log; \
		$(SIMULATOR) $(SIMULATOR_THREADS) --top $$($(SG_EXTRA) top) $$($(SG_EXTRA) files) $(SG_SRC)/tb/models/*.v $(SG_RTL) $(SIMULATOR_CELLS) \
			$$plusargs +period_ns=$$period > $$log 2>&1 \
			&& grep -v '$(SIMULATOR_NOTES)' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log \
			&& echo "PASS $$plusargs +period_ns=$$period" \
			|| { echo "FAIL $$plusargs +period_ns=$$period"; grep -E 'BENCH FAIL|Error' $$log | head -n 5; status=1; }; \
	done < $(@D)/own_bench/runs.txt; \
	test $$status -eq 0
	@touch $@

# Timing of the ACS unit alone
# The unit is synthesized as a top of its own and timed at the slow corner
# between models of the array's loop wires. REPEATER and EXTRA_ROOT_LOAD (fF)
# change the broadcast model, ACS_UNIT_SOURCE and ACS_UNIT_TOP the unit.
ACS_UNIT_BUILD = $(SG_BUILD)/acs_unit
ACS_UNIT_SOURCE ?= $(SPEED_GRADE)/rtl/bvd_acs_unit.sv
ACS_UNIT_TOP ?= bvd_acs_unit
REPEATER ?= buf_6
EXTRA_ROOT_LOAD ?= 0

.PHONY: burwell_vd_90-acs-unit-timing
burwell_vd_90-acs-unit-timing:
	@mkdir -p $(ACS_UNIT_BUILD)
	BUILD=$(ACS_UNIT_BUILD) UNIT_TOP=$(ACS_UNIT_TOP) UNIT_CONSTRAINTS=scripts/acs_unit.sdc \
		$(UNIT_SYNTHESIS) $(ACS_UNIT_SOURCE) > $(ACS_UNIT_BUILD)/$(ACS_UNIT_TOP).log 2>&1 \
		|| { tail -n 20 $(ACS_UNIT_BUILD)/$(ACS_UNIT_TOP).log; exit 1; }
	@grep -E '^(cells|area) ' $(ACS_UNIT_BUILD)/$(ACS_UNIT_TOP).log
	@UNIT_NETLIST=$(ACS_UNIT_BUILD)/$(ACS_UNIT_TOP).v UNIT_TOP=$(ACS_UNIT_TOP) OUT=$(ACS_UNIT_BUILD)/$(ACS_UNIT_TOP) \
		REPEATER=$(REPEATER) EXTRA_ROOT_LOAD=$(EXTRA_ROOT_LOAD) REQUIRED_SLACK=0.12 \
		$(LAYOUT) scripts/acs_unit_timing.tcl > $(ACS_UNIT_BUILD)/$(ACS_UNIT_TOP).timing.log 2>&1; status=$$?; \
	grep -E '^(structure|wire model|[a-z_]+ path slack|acs unit timing)' $(ACS_UNIT_BUILD)/$(ACS_UNIT_TOP).timing.log; \
	tail -n 1 $(ACS_UNIT_BUILD)/$(ACS_UNIT_TOP).timing.log | grep -q '^acs unit timing: PASS' || status=1; \
	grep -q '^acs unit timing: ' $(ACS_UNIT_BUILD)/$(ACS_UNIT_TOP).timing.log || tail -n 10 $(ACS_UNIT_BUILD)/$(ACS_UNIT_TOP).timing.log; \
	exit $$status

# Cells and area by unit
# Synthesis with every module kept, of the copy in PARTS_SOURCE (eco3's or the
# speed grade's) with the constraints in PARTS_CONSTRAINTS, into PARTS_BUILD.
# The script prints cells, area, flops, adders, strong drivers and the area
# that the scan swap adds, by unit, and the modules of PARTS_GROUPS by
# register group.
PARTS_SOURCE ?= $(SG_SRC)
PARTS_CONSTRAINTS ?= $(PARTS_SOURCE)/constraints
PARTS_BUILD ?= $(SG_BUILD)/parts
PARTS_GROUPS ?= bvd_branch_metric bvd_align_monitor bvd_traceback
SLOW_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: synth-parts
synth-parts: $(patsubst %/src,%/src.sha256,$(PARTS_SOURCE)) $(SRAM_LIBS)
	@mkdir -p $(PARTS_BUILD)/lib
	@rm -f $(addprefix $(PARTS_BUILD)/,parts.v parts.txt masters.txt synth.run.json)
	cp $(SRAM_LIBS) $(PARTS_BUILD)/lib/
	BUILD=$(PARTS_BUILD) CONSTRAINTS=$(PARTS_CONSTRAINTS) $(call PARTS_SYNTHESIS,$(PARTS_BUILD)/synth.run.json) \
		$$($(call eco_rtl,$(PARTS_SOURCE))) > $(PARTS_BUILD)/synth.log 2>&1 \
		|| { tail -n 30 $(PARTS_BUILD)/synth.log; echo "synth-parts: synthesis failed, see $(PARTS_BUILD)/synth.log and synth.run.json"; exit 1; }
	$(PYTHON) scripts/synth_parts.py $(PARTS_BUILD)/parts.v --liberty $(SLOW_LIBERTY) --masters $(PARTS_BUILD)/masters.txt \
		$(addprefix --groups ,$(PARTS_GROUPS)) | tee $(PARTS_BUILD)/parts.txt

# Branch metric unit alone
# The unit is synthesized by itself and timed stage by stage at the slow
# corner, with ideal clocks and the skew of the balanced tree charged to every
# path. The check fails on a negative slack or a chain of full adders.
BRANCH_METRIC_BUILD = $(SG_BUILD)/branch_metric
BRANCH_METRIC_RTL = rtl/bvd_clock_gate.sv $(SPEED_GRADE)/rtl/bvd_branch_metric.sv

.PHONY: $(SPEED_GRADE)-branch-metric

$(SPEED_GRADE)-branch-metric: $(BRANCH_METRIC_BUILD)/timing.log

$(BRANCH_METRIC_BUILD)/bvd_branch_metric.v: $(BRANCH_METRIC_RTL) tools/synth_unit.tcl tools/synth_setup.tcl flow/dont_use.tcl scripts/branch_metric_unit.sdc
	@mkdir -p $(@D)
	BUILD=$(@D) UNIT_TOP=bvd_branch_metric UNIT_CONSTRAINTS=scripts/branch_metric_unit.sdc $(UNIT_SYNTHESIS) $(BRANCH_METRIC_RTL) \
		> $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

$(BRANCH_METRIC_BUILD)/timing.log: $(BRANCH_METRIC_BUILD)/bvd_branch_metric.v scripts/branch_metric_timing.tcl scripts/branch_metric_unit.sdc
	BUILD=$(@D) $(LAYOUT) scripts/branch_metric_timing.tcl > $@.new 2>&1 || { tail -n 30 $@.new; exit 1; }
	@mv -f $@.new $@
	@sed -n '/^== size/,$$p' $@
