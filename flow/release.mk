# RELEASE 1.3.1 ON RELEASE 1.3'S LAYOUTS
# Release 1.3.1 changes release 1.3's routed layouts instead of placing its
# own. Release 1.3's commit is built in a folder of its own, from its own
# files, and each level's change (eco/LEVEL.eco, written by
# scripts/eco_counters.py) is made on that layout by the ECO stage. Without
# a change file a level runs its own flow from synthesis.
RELEASE_BASE        := ae76a512134cbaaca55f18d4d4bc8953c9117060
RELEASE_BASE_BUILD  := $(BUILD)/release-1.3
RELEASE_BASE_TREE   := $(RELEASE_BASE_BUILD)/tree
RELEASE_BASE_DONE   := $(RELEASE_BASE_BUILD)/built
BASE_PARTITION      := $(RELEASE_BASE_TREE)/build/xcf_partition
BASE_TOP            := $(RELEASE_BASE_TREE)/build/xcf_top

# RELEASE_ECO=0 runs each level's own flow on the changed RTL instead, as CI
# does through placement.
RELEASE_ECO          ?= 1
PARTITION_ECO_CHANGE := $(if $(filter 1,$(RELEASE_ECO)),$(wildcard $(ROOT)/eco/xcf_partition.eco))
TOP_ECO_CHANGE       := $(if $(filter 1,$(RELEASE_ECO)),$(wildcard $(ROOT)/eco/xcf_top.eco))
# metal (spares only) or place (the incremental placement, which adds cells)
PARTITION_ECO_MODE   := place
TOP_ECO_MODE         := place

# The base is built once for its commit: the file built names the commit once
# every view is made. The build runs in a make of its own, without this one's
# settings.
.PHONY: release-base
release-base: $(RELEASE_BASE_DONE)
$(RELEASE_BASE_DONE): flow-force
	@if [ "$$(cat $@ 2>/dev/null)" = "$(RELEASE_BASE)" ] && [ -s $(BASE_PARTITION)/final.odb ] && [ -s $(BASE_TOP)/8_route.odb ]; then \
	  exit 0; fi; \
	echo "release 1.3: building $(RELEASE_BASE) in $(RELEASE_BASE_TREE)"; \
	rm -rf $(RELEASE_BASE_BUILD) && mkdir -p $(RELEASE_BASE_TREE) && \
	git -C $(ROOT) archive $(RELEASE_BASE) | tar -x -C $(RELEASE_BASE_TREE) \
	  || { echo "release 1.3: commit $(RELEASE_BASE) is not in this checkout's history"; exit 1; }; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(RELEASE_BASE_TREE) \
	  final-partition views-partition final-top gds-top > $(RELEASE_BASE_BUILD)/build.log 2>&1 \
	  || { tail -30 $(RELEASE_BASE_BUILD)/build.log; echo "release 1.3: the build failed"; exit 1; }; \
	echo $(RELEASE_BASE) > $@

# $(call release_import,BASE,BUILD,STAGES) copies the base's stage databases,
# DEFs, stamps and reports into the level's build folder, where the project's
# checks read them
define release_import
	@mkdir -p $(2)/reports $(2)/logs
	@for stage in $(3); do \
	  for suffix in odb def sha spef guide; do \
	    if [ -f $(1)/$$stage.$$suffix ]; then cp -f $(1)/$$stage.$$suffix $(2)/$$stage.$$suffix; fi; \
	  done; \
	done
	@cp -rf $(1)/reports/. $(2)/reports/
	@rm -f $(2)/reports/final.* $(2)/reports/9_final* $(2)/reports/eco.*
	@echo "release 1.3: imported $(words $(3)) stages into $(notdir $(2))"
endef
