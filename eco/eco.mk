# Functional ECOs: patched copies of the frozen sources, with their model
# checks, bench runs and synthesis

ECO_ROOT = build
ECO_REVISIONS = eco1 eco2 eco3

.PHONY: $(foreach revision,$(ECO_REVISIONS),$(addprefix $(revision)-,src model bench synth))
.PRECIOUS: $(addprefix $(ECO_ROOT)/%/,src.inputs src.sha256 model.inputs bench.inputs synth.inputs)

# Base files of the first ECO
# In a git checkout these are the tracked files, so that stray files of the
# work tree stay out of the copy.
ECO_BASE_DIRS = rtl model tb doc tests constraints design.json
ECO_BASE_FILES := $(or $(shell git ls-files -- $(ECO_BASE_DIRS) 2> /dev/null), \
	$(shell find $(ECO_BASE_DIRS) -type f ! -path '*/__pycache__/*' | sort))

eco1_tree = $(ECO_BASE_FILES)
eco2_tree = $(ECO_ROOT)/eco1/src.sha256
eco3_tree = $(ECO_ROOT)/eco2/src.sha256

eco1_copy = tar -cf - $(ECO_BASE_FILES)
eco2_copy = tar -C $(ECO_ROOT)/eco1/src --exclude=__pycache__ -cf - .
eco3_copy = tar -C $(ECO_ROOT)/eco2/src --exclude=__pycache__ -cf - .

# A patch that does not exist yet stops its revision here.
eco/%.patch:
	@echo "$*: eco/$*.patch does not exist, so the $* revision cannot be made"
	@exit 1

# RTL files of a copy, as its design.json lists them
eco_rtl = $(PYTHON) -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1)

# Patched copy
# The copy is the tree below the patch plus the patch. Where the patched model
# writes cases, they are made again, and the case files that the tree already
# had must come out byte for byte the same. Sign-off reads design.json beside
# the copy, whose paths start at the top of the repository.
$(foreach revision,$(ECO_REVISIONS),$(revision)-src): eco%-src: $(ECO_ROOT)/eco%/src.sha256

$(ECO_ROOT)/%/src.inputs: eco/%.patch $$($$*_tree) eco/design_json.py FORCE
	$(call hash_inputs,$*)

$(ECO_ROOT)/%/src.sha256: $(ECO_ROOT)/%/src.inputs
	rm -rf $(@D)/src
	mkdir -p $(@D)/src
	@echo "$*: copy of the tree below eco/$*.patch"
	@$($*_copy) | tar -C $(@D)/src -xf -
	patch -d $(@D)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < eco/$*.patch > $(@D)/patch.log 2>&1 \
		|| { cat $(@D)/patch.log; echo "$*: eco/$*.patch does not apply to its tree"; exit 1; }
	@cd $(@D)/src && find tests/cases -name '*.hex' | sort | xargs -r sha256sum > ../cases.sha256
	@if [ -f $(@D)/src/model/cases.py ]; then \
		cd $(@D)/src && $(PYTHON) -m model.cases --out tests/cases > ../cases.log 2>&1 \
			|| { tail -n 20 ../cases.log; exit 1; }; \
		sha256sum --quiet -c ../cases.sha256 \
			|| { echo "$*: the patched model changes the case files above"; exit 1; }; \
	fi
	@rm -rf $(@D)/src/model/__pycache__
	$(PYTHON) eco/design_json.py $(@D)/src --out $(@D)/design.json
	cd $(@D)/src && find . -type f | sort | xargs sha256sum > ../src.sha256.new
	sha256sum $$($(call eco_rtl,$(@D)/src)) > $(@D)/rtl.sha256
	mv -f $(@D)/src.sha256.new $@

# Model checks of the copy
$(foreach revision,$(ECO_REVISIONS),$(revision)-model): eco%-model: $(ECO_ROOT)/eco%/model.done

$(ECO_ROOT)/%/model.inputs: $(ECO_ROOT)/%/src.sha256 FORCE
	$(call hash_inputs,model)

$(ECO_ROOT)/%/model.done: $(ECO_ROOT)/%/model.inputs
	cd $(@D)/src && $(PYTHON) -m model.check > ../model.log 2>&1 || { tail -n 20 ../model.log; exit 1; }
	@tail -n 1 $(@D)/model.log
	@touch $@

# Bench runs of the copy, as the base's bench target runs them
$(foreach revision,$(ECO_REVISIONS),$(revision)-bench): eco%-bench: $(ECO_ROOT)/eco%/bench.done

$(ECO_ROOT)/%/bench.inputs: $(ECO_ROOT)/%/src.sha256 FORCE
	$(call hash_inputs,bench)

$(ECO_ROOT)/%/bench.done: THREADS = 1
$(ECO_ROOT)/%/bench.done: $(ECO_ROOT)/%/bench.inputs
	$(call bench_runs,$(@D)/src,$(@D)/bench,,$*)
	@touch $@

# Synthesis of the patched RTL, with the base's script and run-time SRAM
# views and the copy's constraints
$(foreach revision,$(ECO_REVISIONS),$(revision)-synth): eco%-synth: $(ECO_ROOT)/eco%/synth.v

define eco_lib_rule
$(ECO_ROOT)/$(1)/lib/%.lib: $(BUILD)/lib/%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_lib_rule,$(revision))))

# The stage hashes only the copy's RTL, so that a change of its documents or
# tests does not synthesize again.
$(ECO_ROOT)/%/synth.inputs: $(ECO_ROOT)/%/src.sha256 $(SYNTHESIS_SCRIPTS) flow/dont_use.tcl constraints/burwell_vd.func.sdc \
		$$(addprefix $(ECO_ROOT)/$$*/lib/,$(notdir $(SRAM_LIBS))) FORCE
	@mkdir -p $(@D)
	@{ echo 'synth $* THREADS=$(THREADS)'; cat $(@D)/rtl.sha256; sha256sum $(filter-out FORCE $(@D)/src.sha256,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_ROOT)/%/synth.v: $(ECO_ROOT)/%/synth.inputs
	BUILD=$(@D) CONSTRAINTS=$(@D)/src/constraints $(SYNTHESIS) $$($(call eco_rtl,$(@D)/src)) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(PYTHON) flow/cell_count.py $@ | tee $(@D)/synth.count
