# SCAN SHIFT
# Each level's netlist is traced chain by chain and then shifted in Verilator.

SCAN_DIR := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/l1d_slice/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/gairdner_l1d/final.v
SCAN_CORES ?= $(CORES)
SCAN_JOBS ?= 3
SCAN_SEED ?= 1
SCAN_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(SCAN_DIR)/cells
SCAN_RUN := taskset -c $(SCAN_CORES) tb/scan/scan_shift.sh

.PHONY: scan-shift-slice scan-shift-top scan-shift-case

# CELL MODELS
# The kit has models of its RVT cells only. The L and SL cells have the same
# functions, so their copies differ in the name's suffix alone. The scan
# flops and the clock gate come from the bench's own models instead.
$(SCAN_CELLS)/done:
	rm -rf $(@D) && mkdir -p $(@D)
	@for vt in L SL; do \
	  for kind in AO INVBUF OA SIMPLE; do \
	    file=$$(ls $(SCAN_KIT_MODELS)/asap7sc7p5t_$${kind}_RVT_*.v) || exit 1; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$${vt}_$$(basename $$file); \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SCAN_KIT_MODELS)/empty.v > $(@D)/$${vt}_empty.v || exit 1; \
	done
	cp $(SCAN_KIT_MODELS)/empty.v $(@D)/R_empty.v
	touch $@

# LEVELS
scan-shift-slice: $(SCAN_CELLS)/done
	$(SCAN_RUN) l1d_slice $(SCAN_DIR)/l1d_slice $(SCAN_CELLS) $(SCAN_JOBS) $(SCAN_SEED) $(SCAN_SLICE_NETLIST)

scan-shift-top: $(SCAN_CELLS)/done
	$(SCAN_RUN) gairdner_l1d $(SCAN_DIR)/gairdner_l1d $(SCAN_CELLS) $(SCAN_JOBS) $(SCAN_SEED) \
	  $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

# BAD CASES
# Copies of the slice with one planted fault each must fail on that fault
# alone, through the check rather than a crash: a limit below the longest
# chain, a forked scan net, a scan enable tied low, two chains swapped half
# way and one scan input left open. The last two are also shifted.
scan-shift-case: $(SCAN_CELLS)/done
	taskset -c $(SCAN_CORES) tb/scan/scan_case.sh $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/case $(SCAN_CELLS) \
	  $(SCAN_JOBS) $(SCAN_SEED)
