# TOOLS
GATESYN       ?= gatesyn
EQCHECK       ?= eqcheck
PNR           ?= laypnr
POPPY         ?= poppy
SYNTH_THREADS ?= 4
EQ_THREADS    ?= 4
EQ_WALL_S     ?= 3600

# The router's hold repair also pads ends that already meet the margin,
# unless told to keep nothing in hand there.
PNR_HOLD_OPTIONS ?= -hold_missed_only

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_DIR       := $(ROOT)/rtl
RTL_FILES     ?= $(sort $(wildcard $(RTL_DIR)/*.v))
RTL_INCLUDES  := $(wildcard $(RTL_DIR)/*.vh)
SYNTH_SCRIPT  := $(ROOT)/tools/synth.tcl

empty :=
space := $(empty) $(empty)
comma := ,

# SYNTHESIS
# $(1) level, $(2) settings for tools/synth.tcl beyond the common ones. The
# stamp follows the content of the RTL, SDC and script, so a checkout that
# only touches files does not synthesize again.
define synth_level
$(BUILD)/$(1)/synth.sha: flow-force
	$$(call flow_stamp,$$@,$(RTL_FILES) $(RTL_INCLUDES) $(ROOT)/sdc/$(1).func.sdc $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk,$(GATESYN) $(SYNTH_THREADS) $(2))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth.sha
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_SDC=$(ROOT)/sdc/$(1).func.sdc \
	    SYNTH_RTL="$(RTL_FILES)" SYNTH_INCLUDE=$(RTL_DIR) SYNTH_THREADS=$(SYNTH_THREADS) $(2) \
	    $(GATESYN) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(BUILD)/$(1)/synth/synth.log || true
	cat $(BUILD)/$(1)/synth/counts.txt
endef

# Floorplans and the partition's views are read only when named, so that a
# netlist does not change with the state of the layout.
SYNTH_PARTITION_DEF ?=
SYNTH_TOP_DEF       ?=
SYNTH_PARTITION_LIB ?=
SYNTH_PARTITION_LEF ?=

$(eval $(call synth_level,xcf_partition,SYNTH_FLOORPLAN_DEF=$(SYNTH_PARTITION_DEF)))
$(eval $(call synth_level,xcf_top,SYNTH_BLACKBOX=xcf_partition SYNTH_BLACKBOX_LIB=$(SYNTH_PARTITION_LIB) SYNTH_BLACKBOX_LEF=$(SYNTH_PARTITION_LEF) SYNTH_FLOORPLAN_DEF=$(SYNTH_TOP_DEF)))

.PHONY: synth-partition synth-top
synth-partition: $(BUILD)/xcf_partition/synth/synth.v
synth-top: $(BUILD)/xcf_top/synth/synth.v

# EQUIVALENCE
# The Liberty that synthesis reads; the register files are compared at their pins.
EQ_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
EQ_LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQ_LIBERTY))))

# eqcheck refuses links and inputs in its own folder, so it runs in the real
# build folder with the inputs one level below. Only exit 0 is a pass.
define eqcheck_level
.PHONY: eqcheck-$(2)
eqcheck-$(2): $(BUILD)/$(1)/synth/synth.v $(ROOT)/tools/eqcheck/$(1).yaml
	mkdir -p $(BUILD)/$(1)/eqcheck
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL_S@|$(EQ_WALL_S)|' \
	    $(ROOT)/tools/eqcheck/$(1).yaml > $(BUILD)/$(1)/eqcheck/job.yaml
	cd "$$$$(realpath $(BUILD)/$(1))" && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.log 2>&1; \
	    status=$$$$?; tail -5 eqcheck/eqcheck.log; echo "eqcheck $(1): exit $$$$status"; exit $$$$status
endef

$(eval $(call eqcheck_level,xcf_partition,partition))
$(eval $(call eqcheck_level,xcf_top,top))

# EQUIVALENCE OF A LAYOUT NETLIST
# A netlist written from the layout has scan flops and stitched chains. The job
# holds scan_en at 0, drops the scan outputs from the reference and from a copy
# of the netlist, and passes over the cells that have no function (taps, fill,
# decap). $(1) level, $(2) target suffix, $(3) netlist, $(4) extra reference options
PARTITION_LAYOUT_NETLIST ?= $(BUILD)/xcf_partition/views/xcf_partition.v
TOP_LAYOUT_NETLIST       ?= $(BUILD)/xcf_top/views/xcf_top.v

define eqcheck_layout_level
.PHONY: eqcheck-$(2)-layout
eqcheck-$(2)-layout: $(ROOT)/tools/eqcheck/$(1).layout.yaml
	test -f $(3) || { echo "eqcheck $(1): no layout netlist $(3)"; exit 1; }
	rm -rf $(BUILD)/$(1)/layout_eq
	mkdir -p $(BUILD)/$(1)/layout_eq
	$(GATESYN) ref --top $(1) -I $(RTL_DIR) $(foreach file,$(EQ_LIBERTY),--lib $(file)) $(4) --remove-port scan_out \
	    --findings $(BUILD)/$(1)/layout_eq/ref.findings -o $(BUILD)/$(1)/layout_eq/ref.v $(RTL_FILES) \
	    > $(BUILD)/$(1)/layout_eq/ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/layout_eq/ref.log; exit 1; }
	python3 $(ROOT)/tools/eqcheck/drop_output.py scan_out $(3) $(BUILD)/$(1)/layout_eq/netlist.v
	ignored="$$$$(grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' $(3) | sort -u | sed "s/^ */'/; s/$$$$/'/" | paste -sd, -)"; \
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e "s|@IGNORED@|$$$$ignored|" -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL_S@|$(EQ_WALL_S)|' \
	    $(ROOT)/tools/eqcheck/$(1).layout.yaml > $(BUILD)/$(1)/layout_eq/job.yaml
	cd "$$$$(realpath $(BUILD)/$(1))" && $(EQCHECK) --config layout_eq/job.yaml > layout_eq/eqcheck.log 2>&1; \
	    status=$$$$?; tail -5 layout_eq/eqcheck.log; echo "eqcheck $(1) layout: exit $$$$status"; exit $$$$status
endef

$(eval $(call eqcheck_layout_level,xcf_partition,partition,$(PARTITION_LAYOUT_NETLIST),))
$(eval $(call eqcheck_layout_level,xcf_top,top,$(TOP_LAYOUT_NETLIST),--blackbox xcf_partition))

# tool-neutral names for the landing checks
.PHONY: equivalence-partition-layout equivalence-top-layout
equivalence-partition-layout: eqcheck-partition-layout
equivalence-top-layout: eqcheck-top-layout
