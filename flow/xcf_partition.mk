# XCF_PARTITION
PARTITION_BUILD   := $(BUILD)/xcf_partition
PARTITION_SCRIPTS := $(FLOW_DIR)/partition
PARTITION_NETLIST ?= $(PARTITION_BUILD)/synth/synth.v
PARTITION_SDC     ?= $(ROOT)/sdc/xcf_partition.func.sdc
PARTITION_PICTURES     := $(PARTITION_BUILD)/pictures
PARTITION_IMAGE        := $(PARTITION_PICTURES)/xcf_partition_place.png
PARTITION_LAYOUT_IMAGE := $(PARTITION_PICTURES)/xcf_partition_layout.png

partition_env = cd $(PARTITION_BUILD) && env \
  PLATFORM_DIR=$(ASAP7) \
  TECH_LEF=$(FLOW_TECH_LEF) \
  CELL_LEFS="$(FLOW_CELL_LEFS)" \
  SLOW_LIBS="$(FLOW_SLOW_LIBS)" \
  FLOW_SETTINGS=$(FLOW_SETTINGS) \
  FLOW_DIR=$(FLOW_DIR) \
  PARTITION_SCRIPTS=$(PARTITION_SCRIPTS) \
  NETLIST=$(PARTITION_NETLIST) \
  SDC=$(PARTITION_SDC)

# $(call partition_stage,NAME,INPUT,STEPS[,ENV]) runs one session of the router
# on the previous stage's database, which writes NAME.odb, NAME.def and
# reports/NAME.*
partition_stage = @echo "partition $(1): $(3)" && $(partition_env) INPUT=$(2) OUTPUT=$(1) STEPS="$(3)" $(4) \
  $(FLOW_PNR) -log $(PARTITION_BUILD)/logs/$(1).log $(PARTITION_SCRIPTS)/run.tcl > /dev/null 2>&1 \
  || { tail -20 $(PARTITION_BUILD)/logs/$(1).log; exit 1; }

partition_step_files = $(foreach step,load constraints run save $(1),$(PARTITION_SCRIPTS)/$(step).tcl) \
  $(FLOW_SETTINGS)/timing.tcl

# Without a change file the level runs its own flow (section RELEASE 1.3.1 below).
PARTITION_SHIFT_SDC   := $(ROOT)/sdc/xcf_partition.shift.sdc
PARTITION_ECO_STEPS   := timing_eco report
PARTITION_FINAL_STEPS := fill report
ifeq ($(PARTITION_ECO_CHANGE),)
# FLOORPLAN
PARTITION_FLOORPLAN_STEPS := floorplan scan_swap taps power_grid

$(PARTITION_BUILD)/2_floorplan.sha: flow-force $(PARTITION_NETLIST) $(PARTITION_SDC)
	$(call flow_stamp,$@,$(PARTITION_NETLIST) $(PARTITION_SDC) $(FLOW_SETTINGS)/floorplan.tcl \
	  $(call partition_step_files,$(PARTITION_FLOORPLAN_STEPS)),$(PNR) $(FLOW_THREADS) $(FLOW_SLOW_LIBS))

$(PARTITION_BUILD)/2_floorplan.odb: $(PARTITION_BUILD)/2_floorplan.sha
	@mkdir -p $(PARTITION_BUILD)/logs $(PARTITION_BUILD)/reports
	$(call partition_stage,2_floorplan,,$(PARTITION_FLOORPLAN_STEPS))

# PLACEMENT
PARTITION_GLOBAL_PLACE_STEPS := global_place
PARTITION_PLACE_STEPS        := scan_stitch repair_design detailed_place report ir_drop flow_checks

$(PARTITION_BUILD)/3_1_global_place.sha: flow-force $(PARTITION_BUILD)/2_floorplan.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/2_floorplan.sha $(FLOW_SETTINGS)/place.tcl \
	  $(call partition_step_files,$(PARTITION_GLOBAL_PLACE_STEPS)),$(PNR) $(FLOW_THREADS))

$(PARTITION_BUILD)/3_1_global_place.odb: $(PARTITION_BUILD)/3_1_global_place.sha
	$(call partition_stage,3_1_global_place,2_floorplan.odb,$(PARTITION_GLOBAL_PLACE_STEPS))

# SPARE CELLS
# fixed before legalization, so that detailed placement moves the logic around them
PARTITION_SPARE_STEPS := spare_cells

$(PARTITION_BUILD)/3_2_spare_cells.sha: flow-force $(PARTITION_BUILD)/3_1_global_place.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/3_1_global_place.sha $(FLOW_SETTINGS)/spare_cells.tcl $(FLOW_DIR)/spare_cells.tcl \
	  $(call partition_step_files,$(PARTITION_SPARE_STEPS)),$(PNR) $(FLOW_THREADS))

$(PARTITION_BUILD)/3_2_spare_cells.odb: $(PARTITION_BUILD)/3_2_spare_cells.sha
	$(call partition_stage,3_2_spare_cells,3_1_global_place.odb,$(PARTITION_SPARE_STEPS))

$(PARTITION_BUILD)/3_place.sha: flow-force $(PARTITION_BUILD)/3_2_spare_cells.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/3_2_spare_cells.sha $(FLOW_SETTINGS)/place.tcl \
	  $(call partition_step_files,$(PARTITION_PLACE_STEPS)),$(PNR) $(FLOW_THREADS))

$(PARTITION_BUILD)/3_place.odb: $(PARTITION_BUILD)/3_place.sha
	$(call partition_stage,3_place,3_2_spare_cells.odb,$(PARTITION_PLACE_STEPS))

# PLACED NETLIST
# written from the placed DEF for the equivalence check, which proves it
# against the RTL before the tree and the routes
$(PARTITION_BUILD)/3_place.v: $(PARTITION_BUILD)/3_place.odb $(ROOT)/scripts/def_netlist.tcl
	@echo "partition netlist: 3_place.def to Verilog"
	@LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS)" DEF=$(PARTITION_BUILD)/3_place.def NETLIST=$@.new \
	  $(FLOW_OPENROAD) -no_splash -no_init -exit $(ROOT)/scripts/def_netlist.tcl > $(PARTITION_BUILD)/logs/3_place.v.log 2>&1 \
	  && test -s $@.new || { tail -20 $(PARTITION_BUILD)/logs/3_place.v.log; exit 1; }
	@mv -f $@.new $@

.PHONY: equivalence-partition-placed
equivalence-partition-placed: $(PARTITION_BUILD)/3_place.v
	@$(MAKE) --no-print-directory -C $(ROOT) equivalence-partition-layout PARTITION_LAYOUT_NETLIST=$<

# CLOCK TREE
# from here on the fast corner is loaded for hold
PARTITION_CTS_STEPS := clock_tree report

$(PARTITION_BUILD)/4_cts.sha: flow-force $(PARTITION_BUILD)/3_place.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/3_place.sha $(FLOW_SETTINGS)/clock_tree.tcl \
	  $(call partition_step_files,$(PARTITION_CTS_STEPS)) $(FLOW_DIR)/scan_order.tcl,$(PNR) $(FLOW_THREADS) $(FLOW_FAST_LIBS))

$(PARTITION_BUILD)/4_cts.odb: $(PARTITION_BUILD)/4_cts.sha
	$(call partition_stage,4_cts,3_place.odb,$(PARTITION_CTS_STEPS),FAST_LIBS="$(FLOW_FAST_LIBS)")

# GLOBAL ROUTE
PARTITION_GLOBAL_ROUTE_STEPS := global_route report

$(PARTITION_BUILD)/5_1_global_route.sha: flow-force $(PARTITION_BUILD)/4_cts.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/4_cts.sha $(FLOW_SETTINGS)/route.tcl $(FLOW_SETTINGS)/clock_tree.tcl \
	  $(call partition_step_files,$(PARTITION_GLOBAL_ROUTE_STEPS)),$(PNR) $(FLOW_THREADS) $(FLOW_FAST_LIBS))

$(PARTITION_BUILD)/5_1_global_route.odb: $(PARTITION_BUILD)/5_1_global_route.sha
	$(call partition_stage,5_1_global_route,4_cts.odb,$(PARTITION_GLOBAL_ROUTE_STEPS),FAST_LIBS="$(FLOW_FAST_LIBS)" CLOCK_TREE=1)

# SHIFT-MODE HOLD
# One session on the shift SDC alone, on the global routes. Its repair pads
# only the ends that miss the margin, since the ring node's paths padded past
# it would break their functional bound at the slow corner.
PARTITION_SHIFT_STEPS := shift_hold report
PARTITION_SHIFT_HOLD_OPTIONS := $(PNR_HOLD_OPTIONS)

$(PARTITION_BUILD)/5_2_shift_hold.sha: flow-force $(PARTITION_BUILD)/5_1_global_route.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/5_1_global_route.sha $(PARTITION_SHIFT_SDC) $(FLOW_SETTINGS)/clock_tree.tcl \
	  $(call partition_step_files,$(PARTITION_SHIFT_STEPS)),$(PNR) $(FLOW_THREADS) $(FLOW_FAST_LIBS) $(PARTITION_SHIFT_HOLD_OPTIONS))

$(PARTITION_BUILD)/5_2_shift_hold.odb: $(PARTITION_BUILD)/5_2_shift_hold.sha
	$(call partition_stage,5_2_shift_hold,5_1_global_route.odb,$(PARTITION_SHIFT_STEPS),FAST_LIBS="$(FLOW_FAST_LIBS)" CLOCK_TREE=1 SDC=$(PARTITION_SHIFT_SDC) SHIFT_MODE=1 HOLD_OPTIONS="$(PARTITION_SHIFT_HOLD_OPTIONS)")

# DETAILED ROUTE
PARTITION_ROUTE_STEPS := detailed_route report

$(PARTITION_BUILD)/5_route.sha: flow-force $(PARTITION_BUILD)/5_2_shift_hold.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/5_2_shift_hold.sha \
	  $(call partition_step_files,$(PARTITION_ROUTE_STEPS)),$(PNR) $(FLOW_THREADS) $(FLOW_FAST_LIBS))

$(PARTITION_BUILD)/5_route.odb: $(PARTITION_BUILD)/5_route.sha
	$(call partition_stage,5_route,5_2_shift_hold.odb,$(PARTITION_ROUTE_STEPS),FAST_LIBS="$(FLOW_FAST_LIBS)" CLOCK_TREE=1)

# TIMING ECO ON THE ROUTED DATABASE
PARTITION_ECO_STEPS := timing_eco report

$(PARTITION_BUILD)/5_3_timing_eco.sha: flow-force $(PARTITION_BUILD)/5_route.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/5_route.sha $(FLOW_SETTINGS)/route.tcl $(FLOW_SETTINGS)/clock_tree.tcl \
	  $(call partition_step_files,$(PARTITION_ECO_STEPS)),$(PNR) $(FLOW_THREADS) $(FLOW_FAST_LIBS))

$(PARTITION_BUILD)/5_3_timing_eco.odb: $(PARTITION_BUILD)/5_3_timing_eco.sha
	$(call partition_stage,5_3_timing_eco,5_route.odb,$(PARTITION_ECO_STEPS),FAST_LIBS="$(FLOW_FAST_LIBS)" CLOCK_TREE=1)

# SHIFT-MODE HOLD ECO ON THE ROUTED DATABASE
# The shift stage pads on global routes, and detailed routing took up to 11 ps
# of that padding from the ring node's paths. The same ECO on the shift SDC
# repairs hold alone.
$(PARTITION_BUILD)/5_4_shift_eco.sha: flow-force $(PARTITION_BUILD)/5_3_timing_eco.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/5_3_timing_eco.sha $(PARTITION_SHIFT_SDC) $(FLOW_SETTINGS)/route.tcl $(FLOW_SETTINGS)/clock_tree.tcl \
	  $(call partition_step_files,$(PARTITION_ECO_STEPS)),$(PNR) $(FLOW_THREADS) $(FLOW_FAST_LIBS) $(PARTITION_SHIFT_HOLD_OPTIONS))

$(PARTITION_BUILD)/5_4_shift_eco.odb: $(PARTITION_BUILD)/5_4_shift_eco.sha
	$(call partition_stage,5_4_shift_eco,5_3_timing_eco.odb,$(PARTITION_ECO_STEPS),FAST_LIBS="$(FLOW_FAST_LIBS)" CLOCK_TREE=1 SDC=$(PARTITION_SHIFT_SDC) SHIFT_MODE=1 HOLD_OPTIONS="$(PARTITION_SHIFT_HOLD_OPTIONS)")

# FINAL
# Fill, then the database and DEF, which are saved before the report extracts
# the wires.
PARTITION_FINAL_STEPS := fill report

$(PARTITION_BUILD)/final.sha: flow-force $(PARTITION_BUILD)/5_4_shift_eco.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/5_4_shift_eco.sha $(FLOW_SETTINGS)/route.tcl \
	  $(call partition_step_files,$(PARTITION_FINAL_STEPS)),$(PNR) $(FLOW_THREADS) $(FLOW_FAST_LIBS))

$(PARTITION_BUILD)/final.odb: $(PARTITION_BUILD)/final.sha
	$(call partition_stage,final,5_4_shift_eco.odb,$(PARTITION_FINAL_STEPS),FAST_LIBS="$(FLOW_FAST_LIBS)" CLOCK_TREE=1)

$(PARTITION_BUILD)/final.def: $(PARTITION_BUILD)/final.odb ;
else
# RELEASE 1.3.1: THE CHANGE ON RELEASE 1.3'S LAYOUT
# Release 1.3's stages are imported as they stand. The change is made on its
# final database by the ECO stage, with the incremental placement where it
# adds cells. Setup and hold are then repaired on the extracted wires, in
# each mode as in the flow's own stages 5_3 and 5_4, and the fillers go in
# again in the final stage.
PARTITION_BASE_STAGES := 2_floorplan 3_1_global_place 3_2_spare_cells 3_place 4_cts \
  5_1_global_route 5_2_shift_hold 5_route 5_3_timing_eco 5_4_shift_eco
PARTITION_ECO_BUILD   := $(PARTITION_BUILD)/eco
PARTITION_ECO_SCRIPTS := $(wildcard $(FLOW_DIR)/eco/*.tcl) $(FLOW_DIR)/eco.mk

$(PARTITION_BUILD)/imported.sha: flow-force $(RELEASE_BASE_DONE)
	$(call flow_stamp,$@,$(RELEASE_BASE_DONE) $(foreach stage,$(PARTITION_BASE_STAGES),$(BASE_PARTITION)/$(stage).sha),import)
$(PARTITION_BUILD)/imported: $(PARTITION_BUILD)/imported.sha
	$(call release_import,$(BASE_PARTITION),$(PARTITION_BUILD),$(PARTITION_BASE_STAGES))
	@touch $@
$(foreach stage,$(PARTITION_BASE_STAGES),$(PARTITION_BUILD)/$(stage).odb $(PARTITION_BUILD)/$(stage).def): $(PARTITION_BUILD)/imported ;

$(PARTITION_BUILD)/6_1_eco.sha: flow-force $(RELEASE_BASE_DONE) $(PARTITION_BUILD)/imported
	$(call flow_stamp,$@,$(BASE_PARTITION)/final.sha $(PARTITION_ECO_CHANGE) $(PARTITION_ECO_SCRIPTS),$(PNR) $(FLOW_THREADS) $(PARTITION_ECO_MODE))
$(PARTITION_ECO_BUILD)/final.odb: $(PARTITION_BUILD)/6_1_eco.sha
	@mkdir -p $(PARTITION_BUILD)/logs
	@$(MAKE) --no-print-directory -C $(ROOT) eco LEVEL=xcf_partition ECO_MODE=$(PARTITION_ECO_MODE) \
	  ECO_CHANGE="$(PARTITION_ECO_CHANGE)" ECO_BUILD=$(PARTITION_ECO_BUILD) \
	  ECO_START=$(BASE_PARTITION)/final.odb ECO_START_SPEF=$(BASE_PARTITION)/final.spef > $(PARTITION_BUILD)/logs/6_1_eco.out 2>&1 \
	  || { tail -20 $(PARTITION_BUILD)/logs/6_1_eco.out; exit 1; }
	@grep -A3 "^timing" $(PARTITION_ECO_BUILD)/reports/eco.rpt

PARTITION_ECO_TIMING_STEPS := unfill timing_eco report

$(PARTITION_BUILD)/6_2_eco_timing.sha: flow-force $(PARTITION_ECO_BUILD)/final.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/6_1_eco.sha $(FLOW_SETTINGS)/route.tcl $(FLOW_SETTINGS)/clock_tree.tcl \
	  $(call partition_step_files,$(PARTITION_ECO_TIMING_STEPS)),$(PNR) $(FLOW_THREADS) $(FLOW_FAST_LIBS))
$(PARTITION_BUILD)/6_2_eco_timing.odb: $(PARTITION_BUILD)/6_2_eco_timing.sha
	$(call partition_stage,6_2_eco_timing,eco/final.odb,$(PARTITION_ECO_TIMING_STEPS),FAST_LIBS="$(FLOW_FAST_LIBS)" CLOCK_TREE=1)

$(PARTITION_BUILD)/6_3_eco_shift.sha: flow-force $(PARTITION_BUILD)/6_2_eco_timing.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/6_2_eco_timing.sha $(PARTITION_SHIFT_SDC) $(FLOW_SETTINGS)/route.tcl $(FLOW_SETTINGS)/clock_tree.tcl \
	  $(call partition_step_files,$(PARTITION_ECO_STEPS)),$(PNR) $(FLOW_THREADS) $(FLOW_FAST_LIBS) $(PARTITION_SHIFT_HOLD_OPTIONS))
$(PARTITION_BUILD)/6_3_eco_shift.odb: $(PARTITION_BUILD)/6_3_eco_shift.sha
	$(call partition_stage,6_3_eco_shift,6_2_eco_timing.odb,$(PARTITION_ECO_STEPS),FAST_LIBS="$(FLOW_FAST_LIBS)" CLOCK_TREE=1 SDC=$(PARTITION_SHIFT_SDC) SHIFT_MODE=1 HOLD_OPTIONS="$(PARTITION_SHIFT_HOLD_OPTIONS)")

$(PARTITION_BUILD)/final.sha: flow-force $(PARTITION_BUILD)/6_3_eco_shift.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/6_3_eco_shift.sha $(FLOW_SETTINGS)/route.tcl \
	  $(call partition_step_files,$(PARTITION_FINAL_STEPS)),$(PNR) $(FLOW_THREADS) $(FLOW_FAST_LIBS))
$(PARTITION_BUILD)/final.odb: $(PARTITION_BUILD)/final.sha
	$(call partition_stage,final,6_3_eco_shift.odb,$(PARTITION_FINAL_STEPS),FAST_LIBS="$(FLOW_FAST_LIBS)" CLOCK_TREE=1)
$(PARTITION_BUILD)/final.def: $(PARTITION_BUILD)/final.odb ;

# the resynthesized netlist, which sign-off's equiv check reads
final-partition: $(PARTITION_NETLIST)
endif

# GDS
# The register files have no layout, so they go in as empty cells.
PARTITION_CELL_GDS  := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS_EMPTY := fakeregfile_.*
PARTITION_PYTHON    ?= $(or $(PYTHON_EXE),python3)

$(PARTITION_BUILD)/final.gds.sha: flow-force $(PARTITION_BUILD)/final.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/final.sha $(PARTITION_SCRIPTS)/gds_merge.py \
	  $(ASAP7)/KLayout/asap7.lyt,$(PARTITION_CELL_GDS) $(PARTITION_GDS_EMPTY))

$(PARTITION_BUILD)/final.gds: $(PARTITION_BUILD)/final.gds.sha
	@echo "partition gds: final.def with the cells' layouts"
	@env TOP=xcf_partition DEF=$(PARTITION_BUILD)/final.def GDS=$@ LYT=$(ASAP7)/KLayout/asap7.lyt \
	  TECH_LEF=$(FLOW_TECH_LEF) CELL_LEFS="$(FLOW_CELL_LEFS)" CELL_GDS="$(PARTITION_CELL_GDS)" \
	  GDS_ALLOW_EMPTY='$(PARTITION_GDS_EMPTY)' $(PARTITION_PYTHON) $(PARTITION_SCRIPTS)/gds_merge.py \
	  > $(PARTITION_BUILD)/logs/gds.log 2>&1 || { tail -20 $(PARTITION_BUILD)/logs/gds.log; exit 1; }

# VIEWS FOR THE TOP
# From the final database, one session a corner, each with its own wires
# extracted. XCF_VIEWS drops the SDC's input drivers, which a timing view would
# count into every arc. The slow session also writes the abstract and netlist.
PARTITION_VIEWS         := $(PARTITION_BUILD)/views
PARTITION_TYPICAL_LIBS  := $(call asap7_cell_libs,TT) $(FLOW_MACRO_LIBS)
partition_view_libs      = $(if $(filter slow,$(1)),$(FLOW_SLOW_LIBS),$(if $(filter fast,$(1)),$(FLOW_FAST_LIBS),$(PARTITION_TYPICAL_LIBS)))

# $(call partition_view,CORNER[,DATABASE,FOLDER])
partition_view = @echo "partition views: $(1) corner from $(or $(2),final.odb)" && $(partition_env) INPUT=$(or $(2),final.odb) \
  VIEWS=$(or $(3),$(PARTITION_VIEWS)) VIEW_CORNER=$(1) VIEW_LIBS="$(call partition_view_libs,$(1))" XCF_VIEWS=1 \
  $(FLOW_PNR) -log $(PARTITION_BUILD)/logs/views$(if $(2),.$(basename $(2))).$(1).log $(PARTITION_SCRIPTS)/views.tcl > /dev/null 2>&1 \
  || { tail -20 $(PARTITION_BUILD)/logs/views$(if $(2),.$(basename $(2))).$(1).log; exit 1; }

$(PARTITION_VIEWS)/xcf_partition.sha: flow-force $(PARTITION_BUILD)/final.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/final.sha $(PARTITION_SCRIPTS)/views.tcl \
	  $(PARTITION_SCRIPTS)/constraints.tcl $(FLOW_SETTINGS)/timing.tcl,$(PNR) $(FLOW_SLOW_LIBS) $(PARTITION_TYPICAL_LIBS) $(FLOW_FAST_LIBS))

$(PARTITION_VIEWS)/xcf_partition.lef: $(PARTITION_VIEWS)/xcf_partition.sha
	$(call partition_view,slow)

$(PARTITION_VIEWS)/xcf_partition.slow.lib $(PARTITION_VIEWS)/xcf_partition.v: $(PARTITION_VIEWS)/xcf_partition.lef ;

$(PARTITION_VIEWS)/xcf_partition.typical.lib: $(PARTITION_VIEWS)/xcf_partition.lef
	$(call partition_view,typical)

$(PARTITION_VIEWS)/xcf_partition.fast.lib: $(PARTITION_VIEWS)/xcf_partition.lef
	$(call partition_view,fast)

# HOLD BUFFERS
# The partition's hold buffers by the paths that they pad and the stage that
# added them, with the clock skew of each class, at the fast corner in func and
# shift. PARTITION_HOLD_BUILD may name another build folder, which is only
# read. The report fails only when it cannot read its inputs or misses a
# buffer.
PARTITION_HOLD_BUILD     ?= $(PARTITION_BUILD)
PARTITION_HOLD_DB        ?= $(PARTITION_HOLD_BUILD)/final.odb
PARTITION_HOLD_SPEF      ?= $(PARTITION_HOLD_BUILD)/views/xcf_partition.fast.spef
PARTITION_HOLD_DEFS      ?= $(foreach stage,4_cts 5_1_global_route 5_2_shift_hold 5_route 5_3_timing_eco 5_4_shift_eco final,$(stage) $(PARTITION_HOLD_BUILD)/$(stage).def)
PARTITION_HOLD_FUNC_SDC  ?= $(PARTITION_SDC)
PARTITION_HOLD_SHIFT_SDC ?= $(PARTITION_SHIFT_SDC)
PARTITION_HOLD_REPORT    ?= $(PARTITION_BUILD)/reports/hold_buffers.rpt

.PHONY: hold-report-partition
hold-report-partition:
	@mkdir -p $(dir $(PARTITION_HOLD_REPORT))
	@cd $(dir $(PARTITION_HOLD_REPORT)) && env HOLD_DB=$(PARTITION_HOLD_DB) HOLD_SPEF=$(PARTITION_HOLD_SPEF) \
	  HOLD_STAGE_DEFS="$(PARTITION_HOLD_DEFS)" HOLD_FUNC_SDC=$(PARTITION_HOLD_FUNC_SDC) \
	  HOLD_SHIFT_SDC=$(PARTITION_HOLD_SHIFT_SDC) HOLD_FAST_LIBS="$(FLOW_FAST_LIBS)" HOLD_REPORT=$(PARTITION_HOLD_REPORT) \
	  $(FLOW_PNR) -no_init -log $(basename $(PARTITION_HOLD_REPORT)).log $(ROOT)/scripts/partition_hold_report.tcl 2>&1 \
	  | grep -v '^\[INFO\|^\[WARNING\|^read \|^generated-by\|^wrote '; test $${PIPESTATUS[0]} -eq 0

# EARLY VIEWS
# The same views from the placed database, with wires estimated from the
# placement, so that CI can time the top's constraints against the partition
# without routing it. They are no hand-off views.
PARTITION_PLACED_VIEWS := $(PARTITION_BUILD)/placed_views

$(PARTITION_PLACED_VIEWS)/xcf_partition.sha: flow-force $(PARTITION_BUILD)/3_place.odb
	$(call flow_stamp,$@,$(PARTITION_BUILD)/3_place.sha $(PARTITION_SCRIPTS)/views.tcl \
	  $(PARTITION_SCRIPTS)/constraints.tcl $(FLOW_SETTINGS)/timing.tcl,$(PNR) $(FLOW_SLOW_LIBS) $(PARTITION_TYPICAL_LIBS) $(FLOW_FAST_LIBS))

$(PARTITION_PLACED_VIEWS)/xcf_partition.lef: $(PARTITION_PLACED_VIEWS)/xcf_partition.sha
	$(call partition_view,slow,3_place.odb,$(PARTITION_PLACED_VIEWS))

$(PARTITION_PLACED_VIEWS)/xcf_partition.slow.lib: $(PARTITION_PLACED_VIEWS)/xcf_partition.lef ;

$(PARTITION_PLACED_VIEWS)/xcf_partition.typical.lib: $(PARTITION_PLACED_VIEWS)/xcf_partition.lef
	$(call partition_view,typical,3_place.odb,$(PARTITION_PLACED_VIEWS))

$(PARTITION_PLACED_VIEWS)/xcf_partition.fast.lib: $(PARTITION_PLACED_VIEWS)/xcf_partition.lef
	$(call partition_view,fast,3_place.odb,$(PARTITION_PLACED_VIEWS))

.PHONY: placed-views-partition
placed-views-partition: $(foreach corner,slow typical fast,$(PARTITION_PLACED_VIEWS)/xcf_partition.$(corner).lib)

# PICTURES AND CHECK
# the congestion map is drawn by the top's map script from the same CSV form
PARTITION_CONGESTION_IMAGE := $(PARTITION_PICTURES)/xcf_partition_congestion.png

$(PARTITION_CONGESTION_IMAGE): $(PARTITION_BUILD)/5_1_global_route.odb
	@mkdir -p $(dir $@)
	CONGESTION_CSV=$(PARTITION_BUILD)/reports/5_1_global_route.congestion.csv CONGESTION_PNG=$@ \
	  tclsh $(FLOW_DIR)/top/congestion_map.tcl

$(PARTITION_IMAGE): $(PARTITION_BUILD)/3_place.odb $(PARTITION_SCRIPTS)/picture.tcl
	@mkdir -p $(dir $@)
	$(partition_env) DEF=$(PARTITION_BUILD)/3_place.def IMAGE=$(PARTITION_BUILD)/reports/3_place.png \
	  HIDDEN="M1 M2 M3 M4 M5 V1 V2 V3 V4 V5" QT_QPA_PLATFORM=offscreen \
	  $(FLOW_OPENROAD) -no_splash -exit $(PARTITION_SCRIPTS)/picture.tcl
	convert $(PARTITION_BUILD)/reports/3_place.png -colors 32 $(FLOW_PNG_OPTIONS) PNG8:$@

# the routed picture shows the signal wires over the cells, without the supply nets
$(PARTITION_LAYOUT_IMAGE): $(PARTITION_BUILD)/final.odb $(PARTITION_SCRIPTS)/picture.tcl
	@mkdir -p $(dir $@)
	$(partition_env) DEF=$(PARTITION_BUILD)/final.def IMAGE=$(PARTITION_BUILD)/reports/final.png \
	  HIDDEN="M1 V1" HIDE_SUPPLY=1 QT_QPA_PLATFORM=offscreen \
	  $(FLOW_OPENROAD) -no_splash -exit $(PARTITION_SCRIPTS)/picture.tcl
	convert $(PARTITION_BUILD)/reports/final.png -colors 64 $(FLOW_PNG_OPTIONS) PNG8:$@

.PHONY: place-partition floorplan-partition cts-partition global-route-partition route-partition final-partition views-partition picture-partition check-partition-floorplan check-partition-final
floorplan-partition: $(PARTITION_BUILD)/2_floorplan.odb
place-partition: $(PARTITION_BUILD)/3_place.odb
cts-partition: $(PARTITION_BUILD)/4_cts.odb
global-route-partition: $(PARTITION_BUILD)/5_1_global_route.odb
route-partition: $(PARTITION_BUILD)/5_route.odb
final-partition: $(PARTITION_BUILD)/final.gds
views-partition: $(foreach corner,slow typical fast,$(PARTITION_VIEWS)/xcf_partition.$(corner).lib) \
  $(PARTITION_VIEWS)/xcf_partition.lef $(PARTITION_VIEWS)/xcf_partition.v
picture-partition: $(PARTITION_IMAGE) $(PARTITION_LAYOUT_IMAGE) $(PARTITION_CONGESTION_IMAGE)

# both DEFs are checked, and either failing fails the target
partition_check = echo "check $(2): $(1)" && $(partition_env) LIMITS=$(ROOT)/signoff/xcf_partition.limits.toml \
  DEF=$(1) STAGE=$(2) $(FLOW_OPENROAD) -no_splash -exit $(ROOT)/scripts/check_partition_floorplan.tcl 2>&1 \
  | grep -v '^\[INFO\|^read\|^generated-by'; test $${PIPESTATUS[0]} -eq 0

check-partition-floorplan: $(PARTITION_BUILD)/3_place.odb
	@status=0; \
	($(call partition_check,$(PARTITION_BUILD)/2_floorplan.def,floorplan)) || status=1; \
	($(call partition_check,$(PARTITION_BUILD)/3_place.def,placed)) || status=1; \
	exit $$status

# BAD INPUTS OF THE FLOW CHECKS
# Each case of tests/cases/flow takes the partition through placement in a
# build folder of its own, and the flow must stop with the message given. An
# SDC case stands in for the functional SDC. A Tcl case runs as a step of the
# placement stage, just before the flow checks, or of the spare stage, just
# before the spares go in.
FLOW_CASES       := $(ROOT)/tests/cases/flow
FLOW_CASES_BUILD := $(BUILD)/flow_cases

flow_case_sdc  = PARTITION_SDC=$(FLOW_CASES)/$(1).sdc
flow_case_edit = PARTITION_PLACE_STEPS="$(patsubst flow_checks,../../tests/cases/flow/$(1) flow_checks,$(PARTITION_PLACE_STEPS))"

# $(call flow_case,NAME,OVERRIDE,MESSAGE) runs one case in a subshell, which
# fails when the flow passes or stops for another reason
flow_case = ( rm -rf $(FLOW_CASES_BUILD)/$(1) && mkdir -p $(FLOW_CASES_BUILD)/$(1); \
  if $(MAKE) --no-print-directory -C $(ROOT) place-partition BUILD=$(FLOW_CASES_BUILD)/$(1) \
      PARTITION_NETLIST=$(PARTITION_NETLIST) $(2) > $(FLOW_CASES_BUILD)/$(1).log 2>&1; then \
    echo "FAIL flow case $(1): the flow passed"; exit 1; \
  fi; \
  found=$$(grep -m 1 -o "$(3).*" $(FLOW_CASES_BUILD)/$(1).log); \
  if [ -z "$$found" ]; then \
    echo "FAIL flow case $(1): stopped, but not with '$(3)'"; tail -5 $(FLOW_CASES_BUILD)/$(1).log; exit 1; \
  fi; \
  echo "pass flow case $(1), stopped with: $$found" )

# every case runs, and any that fails fails the target
.PHONY: check-flow-cases
check-flow-cases: $(PARTITION_NETLIST)
	@status=0; \
	$(call flow_case,unconstrained_output,$(call flow_case_sdc,unconstrained_output),constraints leave gaps) || status=1; \
	$(call flow_case,unmatched_constraint,$(call flow_case_sdc,unmatched_constraint),SDC warnings in) || status=1; \
	$(call flow_case,macro_outside_core,$(call flow_case_edit,macro_outside_core),macro .* lies outside the core) || status=1; \
	$(call flow_case,supply_pin_off,$(call flow_case_edit,supply_pin_off),supply pins are not on VDD or VSS) || status=1; \
	$(call flow_case,strap_cut,$(call flow_case_edit,strap_cut),VDD grid is not connected) || status=1; \
	$(call flow_case,spare_blockage,PARTITION_SPARE_STEPS="../../tests/cases/flow/spare_blockage spare_cells",a row site lies farther than) || status=1; \
	exit $$status

# the final DEF is held to the same targets as the placed one
check-partition-final: $(PARTITION_BUILD)/final.odb
	@$(call partition_check,$(PARTITION_BUILD)/final.def,placed)
