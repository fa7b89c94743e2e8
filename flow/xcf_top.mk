# XCF_TOP
TOP_BUILD            := $(BUILD)/xcf_top
TOP_SCRIPTS          := $(FLOW_DIR)/top
TOP_NETLIST          ?= $(TOP_BUILD)/synth/synth.v
TOP_SDC              ?= $(ROOT)/sdc/xcf_top.func.sdc
PARTITION_LEF        ?= $(BUILD)/xcf_partition/views/xcf_partition.lef
PARTITION_LIB        ?= $(BUILD)/xcf_partition/views/xcf_partition.slow.lib
PARTITION_FAST_LIB   ?= $(BUILD)/xcf_partition/views/xcf_partition.fast.lib
TOP_PICTURES         := $(TOP_BUILD)/pictures
TOP_IMAGE            := $(TOP_PICTURES)/xcf_top_routed.png
TOP_CONGESTION_IMAGE := $(TOP_PICTURES)/xcf_top_congestion.png

# LIBRARIES
TOP_VT       := LVT RVT SLVT
TOP_SITE     := asap7sc7p5t
# The stock list. The partition's trials of the barred families (run 023)
# were not repeated here, so the delay cells stay out of the top's repair.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx* ICG*

# FLOORPLAN
TOP_CHANNEL_UM        := 10
TOP_STRIP_UM          := 4
TOP_SPINE_UM          := 104
TOP_KEEPOUT_UM        := 50
TOP_KEEPOUT_X_PCT     := 68
TOP_TAP_CELL          := TAPCELL_ASAP7_75t_R
TOP_TAP_DISTANCE      := 25
TOP_PIN_LAYER_HOR     := M4
TOP_PIN_LENGTH_UM     := 0.3
TOP_WEST_PIN_PITCH_UM := 0.384

# POWER GRID
TOP_BUMP_PITCH_UM  := 30
TOP_BUMP_PAD_UM    := 15
# bump columns over each partition, half of them each rail
TOP_BUMP_COLUMNS_PER_PARTITION := 8
# a pad's V9 array lands on the M9 straps below it over about 12 um square
TOP_BUMP_SOURCE_UM := 12
# each copy at the partition's sign-off power on the workload run (runs 008 and 011)
TOP_PARTITION_POWER_W := 0.0604

# PLACEMENT AND TIMING
TOP_OCV_PCT          := 5
TOP_PLACE_DENSITY    := 0.55
TOP_CROSSBAR_CELLS   := u_crossbar.* u_credit_pools.* u_completion_tracker.*
TOP_CROSSBAR_FENCE   := 0
# the fence's clearance to the partitions, when the fence is used
TOP_REGION_MARGIN_UM := 10

# CLOCK TREE
# The builder makes the trees of the top's registers. The partitions' pins
# hang on branches of their own along the spine, with repeaters every
# TOP_BRANCH_REPEATER_UM, and are balanced against the insertion delay of the
# partition's view to within TOP_BRANCH_TOLERANCE_PS.
TOP_CTS_BUFFERS         := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_CTS_ROOT            := BUFx16f_ASAP7_75t_L
TOP_CTS_MAX_SKEW        := 30
TOP_BRANCH_BUFFER       := BUFx12f_ASAP7_75t_L
TOP_BRANCH_REPEATER_UM  := 130
TOP_PIN_DRIVER          := BUFx24_ASAP7_75t_L
TOP_CLOCK_DELAY_CELL    := BUFx6f_ASAP7_75t_L
TOP_BRANCH_TOLERANCE_PS := 10
TOP_HOLD_MARGIN_PS      := 10
# Flat timing counts the top's port delays from the registers of both levels,
# and read the hub's input paths up to 6 ps worse than the top alone.
TOP_SETUP_MARGIN_PS     := 10
# the router's options that limit hold repair to the ends that miss the margin
TOP_HOLD_OPTIONS        := $(PNR_HOLD_OPTIONS)

# ROUTING
TOP_MIN_LAYER        := M2
TOP_MAX_LAYER        := M7
TOP_ROUTE_ADJUSTMENT := 0.25

# FILL
# each Vt's implant needs its own filler, and no decap goes in after routing,
# because it can break spacing to the wires
TOP_FILLERS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

TOP_SETTINGS := TOP_VT TOP_SITE TOP_DONT_USE TOP_CHANNEL_UM TOP_STRIP_UM TOP_SPINE_UM TOP_KEEPOUT_UM \
  TOP_KEEPOUT_X_PCT TOP_TAP_CELL TOP_TAP_DISTANCE TOP_PIN_LAYER_HOR TOP_PIN_LENGTH_UM \
  TOP_WEST_PIN_PITCH_UM TOP_BUMP_PITCH_UM TOP_BUMP_PAD_UM TOP_BUMP_COLUMNS_PER_PARTITION TOP_BUMP_SOURCE_UM \
  TOP_PARTITION_POWER_W TOP_OCV_PCT TOP_PLACE_DENSITY \
  TOP_REGION_MARGIN_UM TOP_CROSSBAR_CELLS TOP_CROSSBAR_FENCE \
  TOP_CTS_BUFFERS TOP_CTS_ROOT TOP_CTS_MAX_SKEW TOP_BRANCH_BUFFER TOP_BRANCH_REPEATER_UM \
  TOP_PIN_DRIVER TOP_CLOCK_DELAY_CELL TOP_BRANCH_TOLERANCE_PS TOP_HOLD_MARGIN_PS TOP_SETUP_MARGIN_PS TOP_HOLD_OPTIONS \
  TOP_MIN_LAYER TOP_MAX_LAYER TOP_ROUTE_ADJUSTMENT TOP_FILLERS

top_env = cd $(TOP_BUILD) && env PLATFORM_DIR=$(ASAP7) TOP_BUILD=$(TOP_BUILD) TOP_SCRIPTS=$(TOP_SCRIPTS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) \
  TOP_THREADS=$(FLOW_THREADS) $(foreach var,$(TOP_SETTINGS),$(var)='$($(var))')

# $(call top_stage,NAME,SCRIPT[,ENV]) runs one session of the router, which
# writes NAME.odb, NAME.def and logs/NAME.log
top_stage = @mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports && \
  $(top_env) $(3) $(FLOW_PNR) -no_init -log $(TOP_BUILD)/logs/$(1).log $(TOP_SCRIPTS)/$(2).tcl > /dev/null \
  || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; exit 1; }

# from the clock tree on, hold is timed at the fast corner as well
TOP_BOTH_CORNERS = PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) TOP_PARTITION_LATENCY=$(TOP_PARTITION_LATENCY)

# Every stage's stamp covers the common loader, the partition's views and all
# settings, so a changed setting reruns from the floorplan. Each later stage
# chains on the stamp of the one before.
TOP_COMMON := $(TOP_SCRIPTS)/load.tcl $(PARTITION_LEF) $(PARTITION_LIB)
TOP_WORDS  = $(PNR) $(FLOW_THREADS) $(foreach var,$(TOP_SETTINGS),$(var)=$($(var)))

# The partition's views are read as they stand and never remade from here, so
# they are hashed into the stamps but are no prerequisites, because a rule for
# them would start the partition's own flow.
.PHONY: top-views
top-views:
	@for view in $(PARTITION_LEF) $(PARTITION_LIB); do \
	  test -f $$view || { echo "no partition view $$view"; exit 1; }; done

# Without a change file the level runs its own flow (section RELEASE 1.3.1 below).
TOP_SHIFT_SDC ?= $(ROOT)/sdc/xcf_top.shift.sdc
ifeq ($(TOP_ECO_CHANGE),)
# FLOORPLAN AND POWER GRID
$(TOP_BUILD)/1_floorplan.sha: flow-force top-views $(TOP_NETLIST) $(TOP_SCRIPTS)/load.tcl
	$(call flow_stamp,$@,$(TOP_NETLIST) $(TOP_COMMON) $(TOP_SCRIPTS)/floorplan.tcl,$(TOP_WORDS))
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.sha
	$(call top_stage,1_floorplan,floorplan)

$(TOP_BUILD)/2_pdn.sha: flow-force $(TOP_BUILD)/1_floorplan.odb
	$(call flow_stamp,$@,$(TOP_BUILD)/1_floorplan.sha $(TOP_SCRIPTS)/pdn.tcl,$(TOP_WORDS))
$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_pdn.sha
	$(call top_stage,2_pdn,pdn)

# PLACEMENT
$(TOP_BUILD)/3_global_place.sha: flow-force $(TOP_BUILD)/2_pdn.odb $(TOP_SDC)
	$(call flow_stamp,$@,$(TOP_BUILD)/2_pdn.sha $(TOP_SDC) $(TOP_SCRIPTS)/global_place.tcl,$(TOP_WORDS))
$(TOP_BUILD)/3_global_place.odb: $(TOP_BUILD)/3_global_place.sha
	$(call top_stage,3_global_place,global_place)

# spare cells, fixed before any repair or legalization
$(TOP_BUILD)/3_1_spare_cells.sha: flow-force $(TOP_BUILD)/3_global_place.odb
	$(call flow_stamp,$@,$(TOP_BUILD)/3_global_place.sha $(TOP_SCRIPTS)/spare_cells.tcl \
	  $(FLOW_DIR)/spare_cells.tcl $(FLOW_SETTINGS)/spare_cells.tcl,$(TOP_WORDS))
$(TOP_BUILD)/3_1_spare_cells.odb: $(TOP_BUILD)/3_1_spare_cells.sha
	$(call top_stage,3_1_spare_cells,spare_cells,FLOW_DIR=$(FLOW_DIR))

$(TOP_BUILD)/4_repair.sha: flow-force $(TOP_BUILD)/3_1_spare_cells.odb
	$(call flow_stamp,$@,$(TOP_BUILD)/3_1_spare_cells.sha $(TOP_SCRIPTS)/repair.tcl,$(TOP_WORDS))
$(TOP_BUILD)/4_repair.odb: $(TOP_BUILD)/4_repair.sha
	$(call top_stage,4_repair,repair)

$(TOP_BUILD)/5_place.sha: flow-force $(TOP_BUILD)/4_repair.odb
	$(call flow_stamp,$@,$(TOP_BUILD)/4_repair.sha $(TOP_SCRIPTS)/detail_place.tcl,$(TOP_WORDS))
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/5_place.sha
	$(call top_stage,5_place,detail_place)

endif

# PARTITION LATENCY
# The mean clock latency of the partition's registers, from the netlist and
# wires that come with its views, which the tree is balanced against.
PARTITION_VIEW_NETLIST ?= $(BUILD)/xcf_partition/views/xcf_partition.v
PARTITION_VIEW_SPEF    ?= $(BUILD)/xcf_partition/views/xcf_partition.CORNER.spef
TOP_PARTITION_LATENCY  := $(TOP_BUILD)/partition_latency.txt

partition_latency = $(top_env) LATENCY_CORNER=$(1) LATENCY_LIBS="$(2)" LATENCY_FILE=$(TOP_BUILD)/partition_latency.$(1) \
  PARTITION_NETLIST=$(PARTITION_VIEW_NETLIST) PARTITION_SPEF=$(subst CORNER,$(1),$(PARTITION_VIEW_SPEF)) \
  PARTITION_SDC=$(ROOT)/sdc/xcf_partition.func.sdc XCF_VIEWS=1 \
  $(FLOW_PNR) -no_init -log $(TOP_BUILD)/logs/partition_latency.$(1).log $(TOP_SCRIPTS)/partition_latency.tcl > /dev/null \
  || { tail -n 20 $(TOP_BUILD)/logs/partition_latency.$(1).log; exit 1; }

$(TOP_PARTITION_LATENCY).sha: flow-force
	@for file in $(PARTITION_VIEW_NETLIST) $(subst CORNER,slow,$(PARTITION_VIEW_SPEF)) $(subst CORNER,fast,$(PARTITION_VIEW_SPEF)); do \
	  test -f $$file || { echo "no partition view $$file"; exit 1; }; done
	$(call flow_stamp,$@,$(PARTITION_VIEW_NETLIST) $(subst CORNER,slow,$(PARTITION_VIEW_SPEF)) \
	  $(subst CORNER,fast,$(PARTITION_VIEW_SPEF)) $(ROOT)/sdc/xcf_partition.func.sdc $(TOP_SCRIPTS)/partition_latency.tcl,$(PNR))
$(TOP_PARTITION_LATENCY): $(TOP_PARTITION_LATENCY).sha
	@mkdir -p $(TOP_BUILD)/logs
	@$(call partition_latency,slow,$(FLOW_SLOW_LIBS))
	@$(call partition_latency,fast,$(FLOW_FAST_LIBS))
	cat $(TOP_BUILD)/partition_latency.slow $(TOP_BUILD)/partition_latency.fast > $@

ifeq ($(TOP_ECO_CHANGE),)
# CLOCK TREE
# The partition's shift SDC closes its ring node's hold for a ring_clk pin
# that arrives from 25 ps before to 140 ps after its clk pin. Each ring_clk
# pin is placed this much after its clk pin at the fast corner, which puts
# the early and late offsets at both corners inside that range, as make
# budget-report checks. Only the tree reads it.
TOP_RING_PIN_OFFSET_PS := 30

$(TOP_BUILD)/6_clock_tree.sha: flow-force $(TOP_BUILD)/5_place.odb $(TOP_PARTITION_LATENCY)
	$(call flow_stamp,$@,$(TOP_BUILD)/5_place.sha $(PARTITION_FAST_LIB) $(TOP_PARTITION_LATENCY) $(TOP_SCRIPTS)/clock_tree.tcl $(FLOW_DIR)/scan_order.tcl,$(TOP_WORDS) TOP_RING_PIN_OFFSET_PS=$(TOP_RING_PIN_OFFSET_PS))
$(TOP_BUILD)/6_clock_tree.odb: $(TOP_BUILD)/6_clock_tree.sha
	$(call top_stage,6_clock_tree,clock_tree,$(TOP_BOTH_CORNERS) TOP_RING_PIN_OFFSET_PS=$(TOP_RING_PIN_OFFSET_PS))

# HOLD IN SHIFT MODE

$(TOP_BUILD)/6_shift_hold.sha: flow-force $(TOP_BUILD)/6_clock_tree.odb $(TOP_SHIFT_SDC)
	$(call flow_stamp,$@,$(TOP_BUILD)/6_clock_tree.sha $(TOP_SHIFT_SDC) $(TOP_SCRIPTS)/shift_hold.tcl,$(TOP_WORDS))
$(TOP_BUILD)/6_shift_hold.odb: $(TOP_BUILD)/6_shift_hold.sha
	$(call top_stage,6_shift_hold,shift_hold,$(TOP_BOTH_CORNERS) TOP_SDC=$(TOP_SHIFT_SDC))

# GLOBAL ROUTE
$(TOP_BUILD)/7_global_route.sha: flow-force $(TOP_BUILD)/6_shift_hold.odb
	$(call flow_stamp,$@,$(TOP_BUILD)/6_shift_hold.sha $(TOP_SCRIPTS)/global_route.tcl,$(TOP_WORDS))
$(TOP_BUILD)/7_global_route.odb: $(TOP_BUILD)/7_global_route.sha
	$(call top_stage,7_global_route,global_route,$(TOP_BOTH_CORNERS))

# DETAILED ROUTE, ANTENNAS AND FILL
# The final DEF and netlist are written here, before any extraction.
$(TOP_BUILD)/8_route.sha: flow-force $(TOP_BUILD)/7_global_route.odb
	$(call flow_stamp,$@,$(TOP_BUILD)/7_global_route.sha $(TOP_SCRIPTS)/route.tcl,$(TOP_WORDS))
$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/8_route.sha
	$(call top_stage,8_route,route,$(TOP_BOTH_CORNERS))
else
# RELEASE 1.3.1: THE CHANGE ON RELEASE 1.3'S LAYOUT
# Release 1.3's stages are imported as they stand, and the change is made on
# its routed database by the ECO stage, which writes the final DEF, netlist,
# extracted wires and GDS here, against the partition's views of this build.
TOP_BASE_STAGES := 1_floorplan 2_pdn 3_global_place 3_1_spare_cells 4_repair 5_place \
  6_clock_tree 6_shift_hold 7_global_route
TOP_ECO_SCRIPTS := $(wildcard $(FLOW_DIR)/eco/*.tcl) $(FLOW_DIR)/eco.mk

$(TOP_BUILD)/imported.sha: flow-force $(RELEASE_BASE_DONE)
	$(call flow_stamp,$@,$(RELEASE_BASE_DONE) $(foreach stage,$(TOP_BASE_STAGES),$(BASE_TOP)/$(stage).sha),import)
$(TOP_BUILD)/imported: $(TOP_BUILD)/imported.sha
	$(call release_import,$(BASE_TOP),$(TOP_BUILD),$(TOP_BASE_STAGES))
	@touch $@
$(foreach stage,$(TOP_BASE_STAGES),$(TOP_BUILD)/$(stage).odb $(TOP_BUILD)/$(stage).def): $(TOP_BUILD)/imported ;

$(TOP_BUILD)/8_route.sha: flow-force top-views $(RELEASE_BASE_DONE) $(TOP_PARTITION_LATENCY) $(TOP_BUILD)/imported
	$(call flow_stamp,$@,$(BASE_TOP)/8_route.sha $(BASE_TOP)/final.spef $(TOP_ECO_CHANGE) $(TOP_ECO_SCRIPTS) $(TOP_COMMON) \
	  $(PARTITION_FAST_LIB) $(TOP_PARTITION_LATENCY),$(TOP_WORDS) $(TOP_ECO_MODE))
$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/8_route.sha
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@$(MAKE) --no-print-directory -C $(ROOT) eco LEVEL=xcf_top ECO_MODE=$(TOP_ECO_MODE) \
	  ECO_CHANGE=$(TOP_ECO_CHANGE) ECO_BUILD=$(TOP_BUILD) \
	  ECO_START=$(BASE_TOP)/8_route.odb ECO_START_SPEF=$(BASE_TOP)/final.spef > $(TOP_BUILD)/logs/8_eco.out 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/8_eco.out; exit 1; }
	@grep -A3 "^timing" $(TOP_BUILD)/reports/eco.rpt

# the resynthesized netlist, which sign-off's equiv check reads
final-top: $(TOP_NETLIST)
endif
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/8_route.odb ;

# EXTRACTION AND FINAL TIMING
# OpenROAD extracts the routed DEF, so that the flow's last timing, flat
# timing and the hand-off read the same wires as sign-off. The router then
# times them in each mode with both corners loaded.
TOP_FINAL_SUMMARY := $(TOP_BUILD)/reports/9_final.summary

$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.def $(TOP_SCRIPTS)/extract.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(top_env) $(FLOW_OPENROAD) -no_splash -no_init -exit -log $(TOP_BUILD)/logs/9_extract.log \
	  $(TOP_SCRIPTS)/extract.tcl > /dev/null || { tail -n 30 $(TOP_BUILD)/logs/9_extract.log; exit 1; }

$(TOP_FINAL_SUMMARY): $(TOP_BUILD)/final.spef $(TOP_SCRIPTS)/final_report.tcl $(TOP_SCRIPTS)/final_shift.tcl \
  $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(call top_stage,9_final,final_report,$(TOP_BOTH_CORNERS))
	$(call top_stage,9_final_shift,final_shift,$(TOP_BOTH_CORNERS) TOP_SDC=$(TOP_SHIFT_SDC))

# GDS
# The kit's cells and the partitions' own GDS, which is read as it stands
# and never remade from here.
TOP_CELL_GDS  := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS ?= $(BUILD)/xcf_partition/final.gds
TOP_PYTHON    ?= $(or $(PYTHON_EXE),python3)

$(TOP_BUILD)/final.gds.sha: flow-force $(TOP_BUILD)/final.def
	@test -f $(PARTITION_GDS) || { echo "no partition GDS $(PARTITION_GDS): the top stops at its routed DEF"; exit 1; }
	$(call flow_stamp,$@,$(TOP_BUILD)/8_route.sha $(PARTITION_GDS) $(TOP_SCRIPTS)/gds_merge.py,$(TOP_CELL_GDS))
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.gds.sha
	env TOP=xcf_top DEF=$(TOP_BUILD)/final.def GDS=$@ LYT=$(ASAP7)/KLayout/asap7.lyt TECH_LEF=$(FLOW_TECH_LEF) \
	  CELL_LEFS="$(filter-out %fakeregfile_128x64.lef %fakeregfile_64x64.lef,$(FLOW_CELL_LEFS)) $(PARTITION_LEF)" \
	  CELL_GDS="$(TOP_CELL_GDS)" BLOCK_GDS=$(PARTITION_GDS) BLOCKS=xcf_partition \
	  $(TOP_PYTHON) $(TOP_SCRIPTS)/gds_merge.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/gds.log

# CLOCK REPORT
# Latency and skew of the trees, and each partition's registers against the
# top's, on the routed and extracted layout.
TOP_CLOCK_DB          ?= $(TOP_BUILD)/8_route.odb
TOP_CLOCK_SPEF        ?= $(TOP_BUILD)/final.spef
TOP_CLOCK_MATCH_PS    ?= 30
TOP_CLOCK_SKEW_PS     ?= 80

.PHONY: clock-report-top
clock-report-top: $(TOP_PARTITION_LATENCY)
	$(top_env) $(TOP_BOTH_CORNERS) CLOCK_DB=$(TOP_CLOCK_DB) $(if $(TOP_CLOCK_SPEF),CLOCK_SPEF=$(TOP_CLOCK_SPEF)) \
	  CLOCK_REPORT=$(TOP_BUILD)/reports/clock.rpt CLOCK_MATCH_LIMIT_PS=$(TOP_CLOCK_MATCH_PS) \
	  CLOCK_SKEW_LIMIT_PS=$(TOP_CLOCK_SKEW_PS) $(FLOW_PNR) -no_init $(ROOT)/scripts/top_clock_report.tcl 2>&1 \
	  | grep -v '^\[INFO\|^read \|^generated-by\|^wrote '; test $${PIPESTATUS[0]} -eq 0

# HOLD BUFFERS
# The top's hold buffers by the paths that they pad and the stage that added
# them, with the clock skew of each class, at the fast corner. The report
# fails only when it cannot read its inputs or misses a buffer.
HOLD_REPORT_DB    ?= $(TOP_BUILD)/8_route.odb
HOLD_REPORT_STAGE ?= 8_route
HOLD_REPORT_SPEF  ?= $(TOP_BUILD)/final.spef
HOLD_REPORT_DEFS  ?= $(foreach stage,6_clock_tree 6_shift_hold 7_global_route,$(stage) $(TOP_BUILD)/$(stage).def)
HOLD_REPORT       ?= $(TOP_BUILD)/reports/hold_buffers.rpt

.PHONY: hold-report-top
hold-report-top:
	@mkdir -p $(dir $(HOLD_REPORT)) $(TOP_BUILD)/logs
	@cd $(TOP_BUILD) && env PLATFORM_DIR=$(ASAP7) HOLD_DB=$(HOLD_REPORT_DB) HOLD_DB_STAGE=$(HOLD_REPORT_STAGE) \
	  HOLD_SPEF=$(HOLD_REPORT_SPEF) HOLD_STAGE_DEFS="$(HOLD_REPORT_DEFS)" HOLD_SDC=$(TOP_SDC) \
	  HOLD_FAST_LIBS="$(FLOW_FAST_LIBS)" HOLD_PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) \
	  HOLD_PARTITION_LATENCY=$(TOP_PARTITION_LATENCY) HOLD_REPORT=$(HOLD_REPORT) \
	  $(FLOW_PNR) -no_init -log $(TOP_BUILD)/logs/hold_buffers.log $(ROOT)/scripts/hold_buffer_report.tcl 2>&1 \
	  | grep -v '^\[INFO\|^\[WARNING\|^read \|^generated-by\|^wrote '; test $${PIPESTATUS[0]} -eq 0

# FLAT TIMING
# Both levels' final netlists with their own extracted wires, each mode at
# each corner. The partition's netlist and wires are those written with its
# views from its final database.
FLAT_TOP_NETLIST       ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF          ?= $(TOP_BUILD)/final.spef
FLAT_PARTITION_NETLIST ?= $(PARTITION_VIEW_NETLIST)
FLAT_PARTITION_SPEF    ?= $(PARTITION_VIEW_SPEF)
FLAT_REPORTS           := $(TOP_BUILD)/flat

flat_run = $(top_env) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(FLAT_REPORTS) FLAT_SDC=$(ROOT)/sdc/xcf_top.$(1).sdc \
  FLAT_PARTITION_SDC=$(ROOT)/sdc/xcf_partition.$(1).sdc \
  FLAT_SLOW_LIBS="$(FLOW_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLOW_FAST_LIBS)" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_PARTITION_SPEF=$(subst CORNER,$(2),$(FLAT_PARTITION_SPEF)) \
  $(FLOW_PNR) -no_init -log $(FLAT_REPORTS)/flat.$(1).$(2).log $(ROOT)/scripts/flat_timing.tcl > /dev/null 2>&1; \
  status=$$?; grep '^PASS\|^FAIL' $(FLAT_REPORTS)/flat.$(1).$(2).log \
  || { echo "FAIL  $(1) $(2): the flat timing session stopped"; tail -n 3 $(FLAT_REPORTS)/flat.$(1).$(2).log; }; \
  test $$status -eq 0

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  ($(call flat_run,$$mode,$$corner)) || status=1; \
	done; done; exit $$status

# PORT BUDGETS AGAINST THE ROUTED TOP
# The top's share of every partition port path in the flat design, against
# the partition's maximum and minimum budgets, at both corners, in func and,
# for the scan ports and the ring clock's offset, in shift. A missed budget
# fails the report, as does a missing input or a port group that matches no
# pin or path.
BUDGET_TOP_NETLIST       ?= $(FLAT_TOP_NETLIST)
BUDGET_TOP_SPEF          ?= $(FLAT_TOP_SPEF)
BUDGET_PARTITION_NETLIST ?= $(FLAT_PARTITION_NETLIST)
BUDGET_PARTITION_SPEF    ?= $(FLAT_PARTITION_SPEF)
BUDGET_SCRIPT            ?= $(ROOT)/scripts/budget_report.tcl
BUDGET_REPORTS           ?= $(BUILD)/budgets
BUDGET_SDC_DIR           ?= $(ROOT)/sdc

budget_run = env BUDGET_MODE=$(1) BUDGET_CORNER=$(2) BUDGET_REPORT=$(BUDGET_REPORTS)/budgets.$(1).$(2).rpt \
  BUDGET_SDC=$(BUDGET_SDC_DIR)/xcf_top.$(1).sdc BUDGET_PARTITION_SDC=$(BUDGET_SDC_DIR)/xcf_partition.$(1).sdc \
  BUDGET_SLOW_LIBS="$(FLOW_SLOW_LIBS)" BUDGET_FAST_LIBS="$(FLOW_FAST_LIBS)" \
  BUDGET_TOP_NETLIST=$(BUDGET_TOP_NETLIST) BUDGET_TOP_SPEF=$(BUDGET_TOP_SPEF) \
  BUDGET_PARTITION_NETLIST=$(BUDGET_PARTITION_NETLIST) BUDGET_PARTITION_SPEF=$(subst CORNER,$(2),$(BUDGET_PARTITION_SPEF)) \
  $(FLOW_PNR) -no_init -log $(BUDGET_REPORTS)/budgets.$(1).$(2).log $(BUDGET_SCRIPT) > /dev/null 2>&1; \
  status=$$?; if test -s $(BUDGET_REPORTS)/budgets.$(1).$(2).rpt; then sed -n '/^group/,$$p' $(BUDGET_REPORTS)/budgets.$(1).$(2).rpt; \
  else grep '^FAIL' $(BUDGET_REPORTS)/budgets.$(1).$(2).log || echo "FAIL  budget report $(1) $(2): no report"; fi; \
  test $$status -eq 0 || echo "FAIL  budget report $(1) $(2): exit $$status, log $(BUDGET_REPORTS)/budgets.$(1).$(2).log"; \
  test $$status -eq 0

.PHONY: budget-report
budget-report:
	@mkdir -p $(BUDGET_REPORTS)
	@rm -f $(BUDGET_REPORTS)/budgets.*.rpt
	@status=0; \
	for mode in func shift; do for corner in slow fast; do ($(call budget_run,$$mode,$$corner)) || status=1; done; done; \
	exit $$status

# PICTURE AND CHECK
$(TOP_IMAGE): $(TOP_BUILD)/final.def $(TOP_SCRIPTS)/picture.tcl
	@mkdir -p $(dir $@)
	$(top_env) DEF=$(TOP_BUILD)/final.def IMAGE=$(TOP_BUILD)/reports/final.png QT_QPA_PLATFORM=offscreen \
	  $(FLOW_OPENROAD) -no_splash -no_init -exit $(TOP_SCRIPTS)/picture.tcl
	convert $(TOP_BUILD)/reports/final.png -colors 32 $(FLOW_PNG_OPTIONS) PNG8:$@

$(TOP_CONGESTION_IMAGE): $(TOP_BUILD)/7_global_route.odb $(TOP_SCRIPTS)/congestion_map.tcl
	@mkdir -p $(dir $@)
	CONGESTION_CSV=$(TOP_BUILD)/reports/7_global_route.congestion.csv CONGESTION_PNG=$@ \
	  tclsh $(TOP_SCRIPTS)/congestion_map.tcl

# BUMPS
# The bump points that land on the M9 straps are sign-off's IR sources.
$(TOP_BUILD)/reports/bumps.toml: $(TOP_BUILD)/2_pdn.odb $(TOP_SCRIPTS)/bumps.tcl
	$(top_env) DEF=$(TOP_BUILD)/2_pdn.def BUMPS=$@ \
	  $(FLOW_OPENROAD) -no_splash -no_init -exit $(TOP_SCRIPTS)/bumps.tcl

# STATIC IR DROP
# OpenROAD runs it from the DEF. The router's own analysis, with the
# partitions' current spread over their pins, read about a quarter of
# sign-off's drop on the same grid and bumps in run 010.
$(TOP_BUILD)/reports/5_place.ir_drop.rpt: $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/reports/bumps.toml $(TOP_SCRIPTS)/ir_drop.tcl
	$(top_env) $(FLOW_OPENROAD) -no_splash -exit -no_init -log $(TOP_BUILD)/logs/5_place.ir_drop.log \
	  $(TOP_SCRIPTS)/ir_drop.tcl > /dev/null \
	  || { tail -n 30 $(TOP_BUILD)/logs/5_place.ir_drop.log; exit 1; }
	cat $@

TOP_CHECK_DEF ?= $(TOP_BUILD)/5_place.def

.PHONY: floorplan-top pdn-top place-top clock-tree-top global-route-top route-top final-top gds-top picture-top bumps-top ir-top check-top-floorplan
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
pdn-top: $(TOP_BUILD)/2_pdn.odb
place-top: $(TOP_BUILD)/5_place.odb
clock-tree-top: $(TOP_BUILD)/6_clock_tree.odb
global-route-top: $(TOP_BUILD)/7_global_route.odb
route-top: $(TOP_BUILD)/final.def
final-top: $(TOP_FINAL_SUMMARY)
gds-top: $(TOP_BUILD)/final.gds
picture-top: $(TOP_IMAGE) $(TOP_CONGESTION_IMAGE)
bumps-top: $(TOP_BUILD)/reports/bumps.toml
ir-top: $(TOP_BUILD)/reports/5_place.ir_drop.rpt

check-top-floorplan: $(TOP_BUILD)/5_place.odb
	$(top_env) PLACED_DEF=$(TOP_CHECK_DEF) TOP_LIMITS=$(ROOT)/signoff/xcf_top.limits.toml \
	  $(FLOW_OPENROAD) -no_splash -no_init -exit $(ROOT)/scripts/check_top_floorplan.tcl
