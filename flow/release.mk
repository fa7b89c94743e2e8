# RELEASES 1.3.1 AND 1.3.2 ON RELEASE 1.3'S LAYOUTS
# Releases 1.3.1 and 1.3.2 change release 1.3's routed layouts instead of
# placing their own. Release 1.3's commit is built in a folder of its own,
# from its own files, and each level's change is made on that layout by the
# ECO stage: eco/LEVEL.eco, the saturating counters of release 1.3.1 (written
# by scripts/eco_counters.py), and at the partition eco/xcf_partition_stall.eco,
# the stall count over held lines of release 1.3.2 (scripts/eco_stall.py),
# read after it as one change. Without a change file a level runs its own
# flow from synthesis.
RELEASE_BASE        := ae76a512134cbaaca55f18d4d4bc8953c9117060
RELEASE_BASE_BUILD  := $(BUILD)/release-1.3
RELEASE_BASE_TREE   := $(RELEASE_BASE_BUILD)/tree
RELEASE_BASE_DONE   := $(RELEASE_BASE_BUILD)/built
BASE_PARTITION      := $(RELEASE_BASE_TREE)/build/xcf_partition
BASE_TOP            := $(RELEASE_BASE_TREE)/build/xcf_top

# RELEASE_ECO=0 runs each level's own flow on the changed RTL instead, as CI
# does through placement.
RELEASE_ECO          ?= 1
PARTITION_ECO_CHANGE := $(if $(filter 1,$(RELEASE_ECO)),$(wildcard $(ROOT)/eco/xcf_partition.eco $(ROOT)/eco/xcf_partition_stall.eco))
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

# THE CHANGE AND ITS REPORT
# check-eco-change writes each level's change again from release 1.3's DEF and
# fails where it differs from the committed one. eco-report gathers, for each
# level, the script's report (cells by kind, each with its distance to the
# logic that it serves), the ECO stage's report (timing, spares left, nets
# rerouted) and the shapes changed on each metal and via layer against
# release 1.3's final DEF.
ECO_CHANGE_BUILD := $(BUILD)/checks/eco
ECO_SOURCE       := final.def of commit ae76a51, built by make release-base
eco_change_of     = $(PYTHON3) $(ROOT)/scripts/eco_counters.py $(1) $(2) --method force --new-cells \
  --source "$(ECO_SOURCE)" -o $(3) --report $(4)
eco_stall_of      = $(PYTHON3) $(ROOT)/scripts/eco_stall.py $(1) --source "$(ECO_SOURCE)" -o $(2) --report $(3)
PYTHON3 ?= python3

.PHONY: check-eco-change eco-report check-eco-script-cases
check-eco-change: $(RELEASE_BASE_DONE)
	@mkdir -p $(ECO_CHANGE_BUILD)
	@status=0; for level in xcf_partition xcf_top; do \
	  base=$(RELEASE_BASE_TREE)/build/$$level/final.def; \
	  $(call eco_change_of,$$level,$$base,$(ECO_CHANGE_BUILD)/$$level.eco,$(ECO_CHANGE_BUILD)/$$level.change.rpt) \
	    > $(ECO_CHANGE_BUILD)/$$level.change.log 2>&1 || { tail -3 $(ECO_CHANGE_BUILD)/$$level.change.log; status=1; continue; }; \
	  if cmp -s $(ECO_CHANGE_BUILD)/$$level.eco $(ROOT)/eco/$$level.eco; then \
	    echo "PASS eco/$$level.eco is what scripts/eco_counters.py writes from release 1.3's DEF"; \
	  else echo "FAIL eco/$$level.eco differs from what scripts/eco_counters.py writes now"; status=1; fi; \
	  grep "cone matches" $(ECO_CHANGE_BUILD)/$$level.change.rpt | sed 's/^/  /'; \
	done; \
	base=$(RELEASE_BASE_TREE)/build/xcf_partition/final.def; \
	if $(call eco_stall_of,$$base,$(ECO_CHANGE_BUILD)/xcf_partition_stall.eco,$(ECO_CHANGE_BUILD)/xcf_partition_stall.change.rpt) \
	    > $(ECO_CHANGE_BUILD)/xcf_partition_stall.change.log 2>&1; then \
	  if cmp -s $(ECO_CHANGE_BUILD)/xcf_partition_stall.eco $(ROOT)/eco/xcf_partition_stall.eco; then \
	    echo "PASS eco/xcf_partition_stall.eco is what scripts/eco_stall.py writes from release 1.3's DEF"; \
	  else echo "FAIL eco/xcf_partition_stall.eco differs from what scripts/eco_stall.py writes now"; status=1; fi; \
	  grep "matches" $(ECO_CHANGE_BUILD)/xcf_partition_stall.change.rpt | sed 's/^/  /'; \
	else tail -3 $(ECO_CHANGE_BUILD)/xcf_partition_stall.change.log; status=1; fi; \
	exit $$status

ECO_REPORT_PARTITION := $(BUILD)/xcf_partition/eco/reports/eco.rpt
ECO_REPORT_TOP       := $(BUILD)/xcf_top/reports/eco.rpt

eco-report: check-eco-change
	@status=0; for level in xcf_partition xcf_top; do \
	  report=$(ECO_CHANGE_BUILD)/$$level.rpt; \
	  stage=$$( [ $$level = xcf_partition ] && echo $(ECO_REPORT_PARTITION) || echo $(ECO_REPORT_TOP) ); \
	  test -s $$stage || { echo "FAIL eco report $$level: no $$stage"; status=1; continue; }; \
	  { echo "# $$level: release 1.3.2 against release 1.3"; echo; \
	    echo "## the change (scripts/eco_counters.py)"; cat $(ECO_CHANGE_BUILD)/$$level.change.rpt; echo; \
	    if [ $$level = xcf_partition ]; then \
	      echo "## the change (scripts/eco_stall.py)"; cat $(ECO_CHANGE_BUILD)/xcf_partition_stall.change.rpt; echo; fi; \
	    echo "## the ECO stage"; cat $$stage; echo; \
	    echo "## shapes and cells against release 1.3's final DEF"; } > $$report; \
	  $(PYTHON3) $(ROOT)/scripts/layer_changes.py $(RELEASE_BASE_TREE)/build/$$level/final.def $(BUILD)/$$level/final.def >> $$report \
	    || { tail -1 $$report; echo "FAIL eco report $$level: layer changes"; status=1; continue; }; \
	  echo "eco report $$level: $$report"; sed -n '/^layer /,/^resized/p' $$report; \
	done; exit $$status

# Each case must fail: each script on a DEF without one of its flops, and on
# its own deliberate fault; the layer count on a DEF without routing.
ECO_SCRIPT_CASES := $(ROOT)/tests/cases/flow/eco_script
check-eco-script-cases: $(RELEASE_BASE_DONE)
	@mkdir -p $(ECO_CHANGE_BUILD)/cases
	@status=0; base=$(RELEASE_BASE_TREE)/build/xcf_top/final.def; \
	grep -v 'u_top_registers.failed_copies\\\[7\\\]\$$' $$base > $(ECO_CHANGE_BUILD)/cases/missing_flop.def; \
	if cmp -s $$base $(ECO_CHANGE_BUILD)/cases/missing_flop.def; then echo "FAIL eco script case: no flop was taken out"; status=1; fi; \
	if $(call eco_change_of,xcf_top,$(ECO_CHANGE_BUILD)/cases/missing_flop.def,$(ECO_CHANGE_BUILD)/cases/a.eco,$(ECO_CHANGE_BUILD)/cases/a.rpt) \
	    > $(ECO_CHANGE_BUILD)/cases/missing_flop.log 2>&1; then echo "FAIL eco script case missing_flop: the script passed"; status=1; \
	else echo "pass eco script case missing_flop, $$(grep -m1 FAIL $(ECO_CHANGE_BUILD)/cases/missing_flop.log)"; fi; \
	if $(call eco_change_of,xcf_top,$$base,$(ECO_CHANGE_BUILD)/cases/b.eco,$(ECO_CHANGE_BUILD)/cases/b.rpt) --fault \
	    > $(ECO_CHANGE_BUILD)/cases/fault.log 2>&1; then echo "FAIL eco script case fault: the script passed"; status=1; \
	else echo "pass eco script case fault, $$(grep -m1 FAIL $(ECO_CHANGE_BUILD)/cases/fault.log)"; fi; \
	pbase=$(RELEASE_BASE_TREE)/build/xcf_partition/final.def; \
	grep -v 'u_scoreboard.held_lines\\\[5\\\]\$$' $$pbase > $(ECO_CHANGE_BUILD)/cases/missing_held.def; \
	if cmp -s $$pbase $(ECO_CHANGE_BUILD)/cases/missing_held.def; then echo "FAIL eco script case: no held_lines flop was taken out"; status=1; fi; \
	if $(call eco_stall_of,$(ECO_CHANGE_BUILD)/cases/missing_held.def,$(ECO_CHANGE_BUILD)/cases/c.eco,$(ECO_CHANGE_BUILD)/cases/c.rpt) \
	    > $(ECO_CHANGE_BUILD)/cases/missing_held.log 2>&1; then echo "FAIL eco script case missing_held: the stall script passed"; status=1; \
	else echo "pass eco script case missing_held, $$(grep -m1 FAIL $(ECO_CHANGE_BUILD)/cases/missing_held.log)"; fi; \
	if $(call eco_stall_of,$$pbase,$(ECO_CHANGE_BUILD)/cases/d.eco,$(ECO_CHANGE_BUILD)/cases/d.rpt) --fault \
	    > $(ECO_CHANGE_BUILD)/cases/stall_fault.log 2>&1; then echo "FAIL eco script case stall_fault: the stall script passed"; status=1; \
	else echo "pass eco script case stall_fault, $$(grep -m1 FAIL $(ECO_CHANGE_BUILD)/cases/stall_fault.log)"; fi; \
	if $(PYTHON3) $(ROOT)/scripts/layer_changes.py $(ECO_SCRIPT_CASES)/no_nets.def $(ECO_SCRIPT_CASES)/no_nets.def \
	    > $(ECO_CHANGE_BUILD)/cases/no_nets.log 2>&1; then echo "FAIL layer changes case no_nets: the count passed"; status=1; \
	else echo "pass layer changes case no_nets, $$(grep -m1 FAIL $(ECO_CHANGE_BUILD)/cases/no_nets.log)"; fi; \
	exit $$status
