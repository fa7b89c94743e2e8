# FOUR-STATE SIMULATION
# Short poppy runs from an unknown start, in which no control output may be
# unknown once both resets have acted: the top's RTL, the partition's RTL and
# the partition's synthesized netlist on the kit's cell models (RVT, with a
# wrapper for each LVT and SLVT name). FOURSTATE_RTL_DIR runs a copy of the RTL.
POPPY             ?= poppy
FOURSTATE_BUILD   := $(BUILD)/checks/fourstate
FOURSTATE_RTL_DIR ?= $(ROOT)/rtl
FOURSTATE_NETLIST ?= $(BUILD)/xcf_partition/synth/synth.v
FOURSTATE_SEED    ?= 1
FOURSTATE_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_CELLS   := $(wildcard $(FOURSTATE_KIT)/asap7sc7p5t_*_RVT_TT_*.v)
FOURSTATE_ICG     := $(FOURSTATE_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
# the kit cells that the RTL instantiates (reset bypass)
FOURSTATE_RTL_CELLS := $(FOURSTATE_ICG) $(FOURSTATE_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
                       $(FOURSTATE_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
FOURSTATE_RTL      = $(foreach file,$(shell python3 $(ROOT)/scripts/design_files.py $(ROOT)/design.json design), \
                       $(if $(filter rtl/%,$(file)),$(FOURSTATE_RTL_DIR)/$(file:rtl/%=%),$(ROOT)/$(file)))
FOURSTATE_FLAGS    = -nospecify --threads 2 --seed $(FOURSTATE_SEED) +seed=$(FOURSTATE_SEED)

# $(call fourstate_run,NAME,BENCH TOP,FILES): one run, judged by its exit and its verdict line
define fourstate_run
	@for file in $(3); do test -f $$file || { echo "FAIL fourstate $(1): no $$file"; exit 1; }; done
	@printf '%s\n' $(3) > $(FOURSTATE_BUILD)/$(1).f
	@timeout 300 $(POPPY) sim -f $(FOURSTATE_BUILD)/$(1).f -I$(FOURSTATE_RTL_DIR) --top $(2) $(FOURSTATE_FLAGS) \
	    > $(FOURSTATE_BUILD)/$(1).log 2>&1; status=$$?; \
	verdict="$$(grep '^FOURSTATE' $(FOURSTATE_BUILD)/$(1).log | tail -1)"; \
	if [ $$status -eq 0 ] && [ "$$verdict" = "FOURSTATE PASS" ]; then \
	    echo "PASS fourstate $(1): $$(grep 'core checks' $(FOURSTATE_BUILD)/$(1).log)"; \
	else \
	    grep -m 12 "unknown\|FOURSTATE\|rror" $(FOURSTATE_BUILD)/$(1).log | sed 's/^/    /'; \
	    echo "FAIL fourstate $(1): exit $$status, log $(FOURSTATE_BUILD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: fourstate fourstate-rtl-top fourstate-rtl-partition fourstate-netlist-partition

fourstate:
	@status=0; \
	for run in rtl-top rtl-partition netlist-partition; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fourstate-$$run || status=1; \
	done; \
	exit $$status

fourstate-rtl-top:
	@mkdir -p $(FOURSTATE_BUILD)
	$(call fourstate_run,rtl_top,xcf_fourstate_tb,$(FOURSTATE_RTL) $(FOURSTATE_RTL_CELLS) $(ROOT)/tb/xcf_fourstate_tb.sv)

fourstate-rtl-partition:
	@mkdir -p $(FOURSTATE_BUILD)
	$(call fourstate_run,rtl_partition,xcf_fourstate_partition_tb,$(FOURSTATE_RTL) $(FOURSTATE_RTL_CELLS) $(ROOT)/tb/xcf_fourstate_partition_tb.sv)

fourstate-netlist-partition:
	@mkdir -p $(FOURSTATE_BUILD)
	@test -s $(FOURSTATE_NETLIST) || { echo "FAIL fourstate netlist_partition: no netlist $(FOURSTATE_NETLIST)"; exit 1; }
	@python3 $(ROOT)/scripts/verilog_netlist.py cells $(FOURSTATE_BUILD)/netlist_cells.v \
	    --models $(FOURSTATE_CELLS) $(ROOT)/tb/macros/fakeregfile_128x64.v $(ROOT)/tb/macros/fakeregfile_64x64.v \
	    --netlists $(FOURSTATE_NETLIST) > /dev/null
	$(call fourstate_run,netlist_partition,xcf_fourstate_partition_tb,$(FOURSTATE_CELLS) $(FOURSTATE_BUILD)/netlist_cells.v \
	    $(ROOT)/tb/macros/fakeregfile_128x64.v $(ROOT)/tb/macros/fakeregfile_64x64.v $(FOURSTATE_NETLIST) \
	    $(ROOT)/tb/xcf_fourstate_partition_tb.sv)
