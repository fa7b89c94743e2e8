# HAND-OFF VIEWS
HANDOFF := $(BUILD)/handoff

# SDC VIEWS
# The timer writes each level's SDC per mode and corner from the committed
# constraints on the final layout, with that corner's libraries alone. The port
# delays then refer to a register's clock pin and the clocks are propagated, so
# the view reads without the sign-off command's SDC procedures. The register
# closest to the mean clock arrival is another one at each corner (run 015),
# so each corner has its own view. A session that stops, an empty file or a
# line that still sources a file or reads the environment fails the view.
HANDOFF_SDC_SCRIPT := $(FLOW_DIR)/handoff_sdc.tcl
HANDOFF_CORNERS    := slow typical fast
handoff_kit_corner  = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_view_corner = $(if $(filter slow,$(1)),ss,$(if $(filter fast,$(1)),ff,tt))
handoff_top_libs    = $(call asap7_cell_libs,$(call handoff_kit_corner,$(1))) $(PARTITION_VIEWS)/xcf_partition.$(1).lib

HANDOFF_PARTITION_SPEF        ?= $(PARTITION_VIEWS)/xcf_partition.slow.spef
HANDOFF_PARTITION_CORNER_SPEF ?= $(PARTITION_VIEWS)/xcf_partition.CORNER.spef
HANDOFF_TOP_SPEF              ?= $(TOP_BUILD)/final.spef

# $(call handoff_sdc,LEVEL,MODE,CORNER,FOLDER,DATABASE,WIRES,LIBS,STAMPS,PREREQUISITES)
define handoff_sdc
$(4)/sdc/$(1).$(2).$(3).sdc.sha: flow-force $(9)
	$$(call flow_stamp,$$@,$(8) $(6) $(ROOT)/sdc/$(1).$(2).sdc $(HANDOFF_SDC_SCRIPT),$(PNR) $(7))

$(4)/sdc/$(1).$(2).$(3).sdc: $(4)/sdc/$(1).$(2).$(3).sdc.sha
	@echo "$(1) sdc view: $(2) mode, $(3) corner, on $(notdir $(5))"
	@rm -f $$@
	@cd $(4) && env HANDOFF_LIBS="$(7)" HANDOFF_DB=$(5) HANDOFF_SPEF=$(strip $(6)) HANDOFF_SDC=$(ROOT)/sdc/$(1).$(2).sdc \
	  HANDOFF_VIEW=$$@ $(FLOW_PNR) -log $(4)/logs/sdc.$(2).$(3).log $(HANDOFF_SDC_SCRIPT) > /dev/null 2>&1 \
	  && test -s $$@ || { tail -20 $(4)/logs/sdc.$(2).$(3).log; echo "FAIL handoff: no SDC view $$@"; rm -f $$@; exit 1; }
	@! grep -nE '^\s*source\b|at_mean_arrival|::env' $$@ || { echo "FAIL handoff: $$@ is not plain SDC"; rm -f $$@; exit 1; }
	@grep -h '^worst slack' $(4)/logs/sdc.$(2).$(3).log
endef

$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,xcf_partition,$(mode),$(corner),\
  $(PARTITION_BUILD),$(PARTITION_BUILD)/final.odb,$(subst CORNER,$(corner),$(HANDOFF_PARTITION_CORNER_SPEF)),\
  $(call partition_view_libs,$(corner)),$(PARTITION_VIEWS)/xcf_partition.sha,$(PARTITION_VIEWS)/xcf_partition.$(corner).lib))))
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,xcf_top,$(mode),$(corner),\
  $(TOP_BUILD),$(TOP_BUILD)/8_route.odb,$(HANDOFF_TOP_SPEF),$(call handoff_top_libs,$(corner)),\
  $(TOP_BUILD)/8_route.sha $(PARTITION_VIEWS)/xcf_partition.$(corner).lib,$(TOP_BUILD)/final.spef))))

# the hand-off names the corners as the Liberty views do
handoff_sdc_views = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
  $(2)/sdc/$(1).$(mode).$(corner).sdc:$(1).$(mode).$(call handoff_view_corner,$(corner)).sdc))

HANDOFF_PARTITION := \
  $(BUILD)/xcf_partition/final.gds:xcf_partition.gds \
  $(PARTITION_VIEWS)/xcf_partition.lef:xcf_partition.lef \
  $(PARTITION_VIEWS)/xcf_partition.slow.lib:xcf_partition.ss.lib \
  $(PARTITION_VIEWS)/xcf_partition.typical.lib:xcf_partition.tt.lib \
  $(PARTITION_VIEWS)/xcf_partition.fast.lib:xcf_partition.ff.lib \
  $(PARTITION_VIEWS)/xcf_partition.v:xcf_partition.v \
  $(HANDOFF_PARTITION_SPEF):xcf_partition.spef \
  $(call handoff_sdc_views,xcf_partition,$(PARTITION_BUILD))
HANDOFF_TOP := \
  $(TOP_BUILD)/final.gds:xcf_top.gds \
  $(TOP_BUILD)/views/xcf_top.lef:xcf_top.lef \
  $(TOP_BUILD)/views/xcf_top.slow.lib:xcf_top.ss.lib \
  $(TOP_BUILD)/views/xcf_top.typical.lib:xcf_top.tt.lib \
  $(TOP_BUILD)/views/xcf_top.fast.lib:xcf_top.ff.lib \
  $(TOP_BUILD)/final.v:xcf_top.v \
  $(HANDOFF_TOP_SPEF):xcf_top.spef \
  $(call handoff_sdc_views,xcf_top,$(TOP_BUILD)) \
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
handoff: final-partition views-partition gds-top final-top views-top \
  $(foreach view,$(call handoff_sdc_views,xcf_partition,$(PARTITION_BUILD)) $(call handoff_sdc_views,xcf_top,$(TOP_BUILD)),$(firstword $(subst :, ,$(view))))
	@rm -rf $(HANDOFF)
	$(call handoff_copy,xcf_partition,$(HANDOFF_PARTITION))
	$(call handoff_copy,xcf_top,$(HANDOFF_TOP))
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF)/*/* | wc -l) views in $(HANDOFF)"

# COMMITTED VIEWS
# Both levels' LEF and Liberty are committed under views/, and every sign-off
# run compares them with the views just built ([[rebuilt]]). After a change
# that moves them, make commit-views copies the new ones over.
COMMITTED_VIEWS := $(ROOT)/views
COMMITTED_PARTITION_VIEWS := \
  $(PARTITION_VIEWS)/xcf_partition.lef:xcf_partition.lef \
  $(PARTITION_VIEWS)/xcf_partition.slow.lib:xcf_partition.ss.lib \
  $(PARTITION_VIEWS)/xcf_partition.typical.lib:xcf_partition.tt.lib \
  $(PARTITION_VIEWS)/xcf_partition.fast.lib:xcf_partition.ff.lib
COMMITTED_TOP_VIEWS := \
  $(TOP_BUILD)/views/xcf_top.lef:xcf_top.lef \
  $(TOP_BUILD)/views/xcf_top.slow.lib:xcf_top.ss.lib \
  $(TOP_BUILD)/views/xcf_top.typical.lib:xcf_top.tt.lib \
  $(TOP_BUILD)/views/xcf_top.fast.lib:xcf_top.ff.lib

# $(call views_copy,LEVEL,SOURCE:NAME ...)
define views_copy
	@mkdir -p $(COMMITTED_VIEWS)/$(1)
	@for pair in $(2); do \
	  source=$${pair%%:*}; name=$${pair##*:}; \
	  test -s $$source || { echo "FAIL commit-views: no $$source"; exit 1; }; \
	  cp -f $$source $(COMMITTED_VIEWS)/$(1)/$$name; \
	done
endef

.PHONY: commit-views
commit-views: views-partition views-top
	$(call views_copy,xcf_partition,$(COMMITTED_PARTITION_VIEWS))
	$(call views_copy,xcf_top,$(COMMITTED_TOP_VIEWS))
	@cd $(COMMITTED_VIEWS) && sha256sum xcf_partition/* xcf_top/*
