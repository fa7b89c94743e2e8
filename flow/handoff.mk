# HAND-OFF VIEWS
HANDOFF := $(BUILD)/handoff

# SDC VIEWS
# The timer writes each level's SDC per mode from the committed constraints on
# the final layout at the slow corner. The port delays then refer to a
# register's clock pin and the clocks are propagated, so the view reads without
# the sign-off command's SDC procedures. A session that stops, an empty file
# or a line that still sources a file or reads the environment fails the view.
HANDOFF_SDC_SCRIPT     := $(FLOW_DIR)/handoff_sdc.tcl
HANDOFF_TOP_LIBS       := $(call asap7_cell_libs,SS) $(PARTITION_LIB)
HANDOFF_PARTITION_SPEF ?= $(PARTITION_VIEWS)/xcf_partition.slow.spef
HANDOFF_TOP_SPEF       ?= $(TOP_BUILD)/final.spef

# $(call handoff_sdc,LEVEL,MODE,FOLDER,DATABASE,WIRES,LIBS,STAMPS,PREREQUISITES)
define handoff_sdc
$(3)/sdc/$(1).$(2).sdc.sha: flow-force $(8)
	$$(call flow_stamp,$$@,$(7) $(5) $(ROOT)/sdc/$(1).$(2).sdc $(HANDOFF_SDC_SCRIPT),$(PNR) $(6))

$(3)/sdc/$(1).$(2).sdc: $(3)/sdc/$(1).$(2).sdc.sha
	@echo "$(1) sdc view: $(2) mode on $(notdir $(4))"
	@rm -f $$@
	@cd $(3) && env HANDOFF_LIBS="$(6)" HANDOFF_DB=$(4) HANDOFF_SPEF=$(strip $(5)) HANDOFF_SDC=$(ROOT)/sdc/$(1).$(2).sdc \
	  HANDOFF_VIEW=$$@ $(FLOW_PNR) -log $(3)/logs/sdc.$(2).log $(HANDOFF_SDC_SCRIPT) > /dev/null 2>&1 \
	  && test -s $$@ || { tail -20 $(3)/logs/sdc.$(2).log; echo "FAIL handoff: no SDC view $$@"; rm -f $$@; exit 1; }
	@! grep -nE '^\s*source\b|at_mean_arrival|::env' $$@ || { echo "FAIL handoff: $$@ is not plain SDC"; rm -f $$@; exit 1; }
	@grep -h '^worst slack' $(3)/logs/sdc.$(2).log
endef

$(foreach mode,func shift,$(eval $(call handoff_sdc,xcf_partition,$(mode),$(PARTITION_BUILD),$(PARTITION_BUILD)/final.odb,\
  $(HANDOFF_PARTITION_SPEF),$(FLOW_SLOW_LIBS),$(PARTITION_VIEWS)/xcf_partition.sha,$(PARTITION_VIEWS)/xcf_partition.lef)))
$(foreach mode,func shift,$(eval $(call handoff_sdc,xcf_top,$(mode),$(TOP_BUILD),$(TOP_BUILD)/8_route.odb,\
  $(HANDOFF_TOP_SPEF),$(HANDOFF_TOP_LIBS),$(TOP_BUILD)/8_route.sha,$(TOP_BUILD)/final.spef)))

HANDOFF_PARTITION := \
  $(BUILD)/xcf_partition/final.gds:xcf_partition.gds \
  $(PARTITION_VIEWS)/xcf_partition.lef:xcf_partition.lef \
  $(PARTITION_VIEWS)/xcf_partition.slow.lib:xcf_partition.ss.lib \
  $(PARTITION_VIEWS)/xcf_partition.typical.lib:xcf_partition.tt.lib \
  $(PARTITION_VIEWS)/xcf_partition.fast.lib:xcf_partition.ff.lib \
  $(PARTITION_VIEWS)/xcf_partition.v:xcf_partition.v \
  $(HANDOFF_PARTITION_SPEF):xcf_partition.spef \
  $(PARTITION_BUILD)/sdc/xcf_partition.func.sdc:xcf_partition.func.sdc \
  $(PARTITION_BUILD)/sdc/xcf_partition.shift.sdc:xcf_partition.shift.sdc
HANDOFF_TOP := \
  $(TOP_BUILD)/final.gds:xcf_top.gds \
  $(TOP_BUILD)/final.v:xcf_top.v \
  $(HANDOFF_TOP_SPEF):xcf_top.spef \
  $(TOP_BUILD)/sdc/xcf_top.func.sdc:xcf_top.func.sdc \
  $(TOP_BUILD)/sdc/xcf_top.shift.sdc:xcf_top.shift.sdc \
  $(ROOT)/signoff/xcf_top.bumps.toml:xcf_top.bumps.toml

# $(call handoff_copy,LEVEL,SOURCE:NAME ...)
define handoff_copy
	@mkdir -p $(HANDOFF)/$(1)
	@for pair in $(2); do \
	  source=$${pair%%:*}; name=$${pair##*:}; \
	  test -s $$source || { echo "FAIL handoff: no $$source"; exit 1; }; \
	  cp -f $$source $(HANDOFF)/$(1)/$$name; \
	done
endef

.PHONY: handoff
handoff: final-partition views-partition gds-top final-top \
  $(foreach mode,func shift,$(PARTITION_BUILD)/sdc/xcf_partition.$(mode).sdc $(TOP_BUILD)/sdc/xcf_top.$(mode).sdc)
	@rm -rf $(HANDOFF)
	$(call handoff_copy,xcf_partition,$(HANDOFF_PARTITION))
	$(call handoff_copy,xcf_top,$(HANDOFF_TOP))
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF)/*/* | wc -l) views in $(HANDOFF)"
