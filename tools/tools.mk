CORES ?= 0-$(shell expr $(THREADS) - 1)
PINNED := taskset -c $(CORES)
SLICE_LIB ?= $(BUILD)/l1d_slice/l1d_slice_slow.lib

.PHONY: synth eqcheck early tools-present
.PHONY: synth-l1d_slice synth-gairdner_l1d eqcheck-l1d_slice eqcheck-gairdner_l1d early-l1d_slice early-gairdner_l1d

synth: synth-l1d_slice synth-gairdner_l1d
eqcheck: eqcheck-l1d_slice eqcheck-gairdner_l1d
early: early-l1d_slice early-gairdner_l1d

# A missing tool fails here rather than as a skipped step.
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck tclsh taskset; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# SYNTHESIS
# The settings file changes only when NUM_FILL_BUFFERS does, so that a new value rebuilds both levels.
$(BUILD)/%/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "NUM_FILL_BUFFERS $(NUM_FILL_BUFFERS)" | cmp -s - $@ || echo "NUM_FILL_BUFFERS $(NUM_FILL_BUFFERS)" > $@

SYNTH_INPUTS = tools/synth.tcl $(wildcard rtl/*.sv) $(wildcard designs/*.files)

$(BUILD)/l1d_slice/synth.v: $(SYNTH_INPUTS) constraints/l1d_slice.func.sdc $(BUILD)/l1d_slice/settings.txt
	@rm -f $@
	$(PINNED) gatesyn tools/synth.tcl l1d_slice $(@D) $(THREADS) $(NUM_FILL_BUFFERS) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# The slice is a black box at the top, timed by its Liberty once the layout has written one.
$(BUILD)/gairdner_l1d/synth.v: $(SYNTH_INPUTS) constraints/gairdner_l1d.func.sdc $(BUILD)/gairdner_l1d/settings.txt $(wildcard $(SLICE_LIB))
	@rm -f $@
	$(PINNED) gatesyn tools/synth.tcl gairdner_l1d $(@D) $(THREADS) $(NUM_FILL_BUFFERS) $(wildcard $(SLICE_LIB)) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

synth-l1d_slice: $(BUILD)/l1d_slice/synth.v
synth-gairdner_l1d: $(BUILD)/gairdner_l1d/synth.v

# EQUIVALENCE
# Only exit 0 is a proof. A time-out or an undecided point ends as 2.
eqcheck-l1d_slice eqcheck-gairdner_l1d: eqcheck-%: $(BUILD)/%/synth.v
	$(PINNED) tools/eqcheck/check.sh $* $(BUILD) $(THREADS) $(NUM_FILL_BUFFERS) > $(BUILD)/$*/eqcheck.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/eqcheck.log; exit 1; }
	@grep Verdict $(BUILD)/$*/eqcheck.log

# EARLY SIGN-OFF
early-l1d_slice early-gairdner_l1d: early-%: $(BUILD)/%/synth.v
	$(PINNED) signoff run signoff/$*.toml -j $(THREADS) --early $(BUILD)/$*/synth.v

FORCE:

-include tools/pnr.mk
