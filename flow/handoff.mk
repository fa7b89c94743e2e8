# HAND-OFF VIEWS
HANDOFF := $(BUILD)/handoff
HANDOFF_PARTITION := \
  $(BUILD)/xcf_partition/final.gds:xcf_partition.gds \
  $(PARTITION_VIEWS)/xcf_partition.lef:xcf_partition.lef \
  $(PARTITION_VIEWS)/xcf_partition.slow.lib:xcf_partition.ss.lib \
  $(PARTITION_VIEWS)/xcf_partition.typical.lib:xcf_partition.tt.lib \
  $(PARTITION_VIEWS)/xcf_partition.fast.lib:xcf_partition.ff.lib \
  $(PARTITION_VIEWS)/xcf_partition.v:xcf_partition.v \
  $(PARTITION_VIEWS)/xcf_partition.slow.spef:xcf_partition.spef \
  $(ROOT)/sdc/xcf_partition.func.sdc:xcf_partition.func.sdc \
  $(ROOT)/sdc/xcf_partition.shift.sdc:xcf_partition.shift.sdc
HANDOFF_TOP := \
  $(TOP_BUILD)/final.gds:xcf_top.gds \
  $(TOP_BUILD)/final.v:xcf_top.v \
  $(TOP_BUILD)/final.spef:xcf_top.spef \
  $(ROOT)/sdc/xcf_top.func.sdc:xcf_top.func.sdc \
  $(ROOT)/sdc/xcf_top.shift.sdc:xcf_top.shift.sdc \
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
handoff: final-partition views-partition gds-top final-top
	@rm -rf $(HANDOFF)
	$(call handoff_copy,xcf_partition,$(HANDOFF_PARTITION))
	$(call handoff_copy,xcf_top,$(HANDOFF_TOP))
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF)/*/* | wc -l) views in $(HANDOFF)"
