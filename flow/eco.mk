# ECO ON A ROUTED LEVEL
# make eco LEVEL=xcf_partition ECO_CHANGE="FILE ..." ECO_BUILD=FOLDER applies a
# change (the files in order, read as one) to the level's routed database in a session of the
# router, and writes the database, DEF, netlist, SPEF, GDS and reports/eco.rpt
# into ECO_BUILD. The level's own build folder is only read. The top's wires
# are extracted by the open OpenROAD, as in its own flow, and its timing after
# the change is read in a second session.
LEVEL      ?= xcf_partition
ECO_CHANGE ?=
ECO_BUILD  ?= $(BUILD)/eco/$(LEVEL)
ECO_SCRIPTS := $(FLOW_DIR)/eco
ECO_SPARES ?= spare_*
# metal, or place for the incremental placement, which may add cells
ECO_MODE   ?= metal

# The level fragments' environments begin with a change into their build
# folder, which is dropped so that the session runs in ECO_BUILD.
eco_without_cd = cd $(ECO_BUILD) && $(wordlist 4,$(words $(1)),$(1))

ifeq ($(LEVEL),xcf_partition)
ECO_START      ?= $(PARTITION_BUILD)/final.odb
ECO_START_SPEF ?= $(PARTITION_BUILD)/final.spef
ECO_DATABASE   := final
ECO_WIRES      :=
ECO_FILLERS     = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
eco_env = $(call eco_without_cd,$(partition_env)) INPUT=$(ECO_START) FAST_LIBS="$(FLOW_FAST_LIBS)" CLOCK_TREE=1
eco_gds = env TOP=xcf_partition DEF=$(ECO_BUILD)/final.def GDS=$(ECO_BUILD)/final.gds LYT=$(ASAP7)/KLayout/asap7.lyt \
  TECH_LEF=$(FLOW_TECH_LEF) CELL_LEFS="$(FLOW_CELL_LEFS)" CELL_GDS="$(PARTITION_CELL_GDS)" \
  GDS_ALLOW_EMPTY='$(PARTITION_GDS_EMPTY)' $(PARTITION_PYTHON) $(PARTITION_SCRIPTS)/gds_merge.py
else ifeq ($(LEVEL),xcf_top)
ECO_START      ?= $(TOP_BUILD)/8_route.odb
ECO_START_SPEF ?= $(TOP_BUILD)/final.spef
ECO_DATABASE   := 8_route
ECO_WIRES      := $(ECO_BUILD)/final.spef
ECO_FILLERS     = $(TOP_FILLERS)
eco_env = $(call eco_without_cd,$(top_env)) $(TOP_BOTH_CORNERS)
eco_extract = $(call eco_without_cd,$(top_env)) TOP_BUILD=$(abspath $(ECO_BUILD)) \
  $(FLOW_OPENROAD) -no_splash -no_init -exit -log $(abspath $(ECO_BUILD))/logs/extract.log $(TOP_SCRIPTS)/extract.tcl
eco_gds = env TOP=xcf_top DEF=$(ECO_BUILD)/final.def GDS=$(ECO_BUILD)/final.gds LYT=$(ASAP7)/KLayout/asap7.lyt TECH_LEF=$(FLOW_TECH_LEF) \
  CELL_LEFS="$(filter-out %fakeregfile_128x64.lef %fakeregfile_64x64.lef,$(FLOW_CELL_LEFS)) $(PARTITION_LEF)" \
  CELL_GDS="$(TOP_CELL_GDS)" BLOCK_GDS=$(PARTITION_GDS) BLOCKS=xcf_partition $(TOP_PYTHON) $(TOP_SCRIPTS)/gds_merge.py
else
$(error LEVEL is xcf_partition or xcf_top, not $(LEVEL))
endif

# $(call eco_session,SCRIPT,LOG[,ENV]) runs one session of the router on the
# change, which prints the refusal or the log's tail when it fails
eco_session = $(eco_env) ECO_LEVEL=$(LEVEL) ECO_CHANGE=$(abspath $(ECO_BUILD))/change.eco ECO_BUILD=$(abspath $(ECO_BUILD)) \
  ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_DATABASE=$(ECO_DATABASE) ECO_SPARES='$(ECO_SPARES)' \
  ECO_SCRIPTS=$(ECO_SCRIPTS) ECO_MODE=$(ECO_MODE) ECO_FILLERS='$(ECO_FILLERS)' \
  $(if $(ECO_WIRES),ECO_WIRES=$(abspath $(ECO_WIRES))) $(3) \
  $(FLOW_PNR) -log $(abspath $(ECO_BUILD))/logs/$(2).log $(ECO_SCRIPTS)/$(1).tcl > /dev/null 2>&1 \
  || { grep -m 1 '^ECO REFUSED' $(ECO_BUILD)/logs/$(2).log || tail -20 $(ECO_BUILD)/logs/$(2).log; exit 1; }

# The start is only checked, never made from here, because a rule for it
# would start the level's own flow.
.PHONY: eco
eco:
	@test -n "$(ECO_CHANGE)" || { echo "eco: give the change as ECO_CHANGE=FILE [FILE ...]"; exit 1; }
	@for file in $(ECO_CHANGE) $(ECO_START) $(ECO_START_SPEF); do \
	  test -f $$file || { echo "eco: no $$file"; exit 1; }; done
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -f $(ECO_BUILD)/$(ECO_DATABASE).odb $(ECO_BUILD)/final.* $(ECO_BUILD)/reports/eco.*
	@cat $(ECO_CHANGE) > $(ECO_BUILD)/change.eco
	@echo "eco $(LEVEL): $(ECO_CHANGE) on $(ECO_START)"
	@$(call eco_session,eco,eco)
	@test -s $(ECO_BUILD)/$(ECO_DATABASE).odb && test -s $(ECO_BUILD)/final.def \
	  || { echo "eco: the session wrote no database"; exit 1; }
ifneq ($(ECO_WIRES),)
	@echo "eco $(LEVEL): extraction of final.def"
	@$(eco_extract) > /dev/null 2>&1 || { tail -20 $(ECO_BUILD)/logs/extract.log; exit 1; }
	@$(call eco_session,report,report,ECO_RESULT=1)
endif
	@echo "eco $(LEVEL): GDS from final.def"
	@$(eco_gds) > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco.rpt

# REFUSED CHANGES
# Each case of tests/cases/flow/eco named here must stop before any edit, with the
# message given, on the level's routed database.
ECO_CASES       := $(ROOT)/tests/cases/flow/eco
ECO_CASES_BUILD := $(BUILD)/eco_cases

# $(call eco_case,NAME,MESSAGE[,MODE]) fails when the change passes or stops for another reason
eco_case = ( rm -rf $(ECO_CASES_BUILD)/$(1); \
  if $(MAKE) --no-print-directory -C $(ROOT) eco LEVEL=$(LEVEL) ECO_MODE=$(or $(3),metal) ECO_CHANGE=$(ECO_CASES)/$(1).eco \
      ECO_BUILD=$(ECO_CASES_BUILD)/$(1) > $(ECO_CASES_BUILD)/$(1).log 2>&1; then \
    echo "FAIL eco case $(1): the change passed"; exit 1; \
  fi; \
  found=$$(grep -m 1 -o "ECO REFUSED.*$(2).*" $(ECO_CASES_BUILD)/$(1).log); \
  if [ -z "$$found" ]; then \
    echo "FAIL eco case $(1): stopped, but not with '$(2)'"; tail -5 $(ECO_CASES_BUILD)/$(1).log; exit 1; \
  fi; \
  if [ -e $(ECO_CASES_BUILD)/$(1)/$(ECO_DATABASE).odb ]; then \
    echo "FAIL eco case $(1): refused after writing a database"; exit 1; \
  fi; \
  echo "pass eco case $(1), $$found" )

.PHONY: check-eco-cases
check-eco-cases:
	@mkdir -p $(ECO_CASES_BUILD)
	@status=0; \
	$(call eco_case,uses_non_spare,is no spare) || status=1; \
	$(call eco_case,resizes_cell,changes a cell) || status=1; \
	$(call eco_case,adds_cell,changes a cell) || status=1; \
	$(call eco_case,missing_instance,no instance) || status=1; \
	$(call eco_case,second_driver,drivers) || status=1; \
	$(call eco_case,rewires_without_spare,may move only onto a net that a spare drives) || status=1; \
	$(call eco_case,place_without_place,is created but given no place,place) || status=1; \
	exit $$status
