# PROJECT CHECKS

CHECKS_BUILD := $(BUILD)/checks
CHECKS_KIT   := $(FLOW_HOME)/platforms/asap7
CHECKS_LEFS  := $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(CHECKS_KIT)/lef/fakeregfile_128x64.lef $(CHECKS_KIT)/lef/fakeregfile_64x64.lef
CHECKS_MACRO_MODELS := $(ROOT)/tb/macros/fakeregfile_128x64.v $(ROOT)/tb/macros/fakeregfile_64x64.v

# one corner's standard-cell Liberty, every Vt
checks_cell_libs = $(foreach vt,L R SL, \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

newest = $(if $(strip $(1)),$(firstword $(shell ls -t $(1) 2>/dev/null)))

.PHONY: checks scan-sim scan-sim-partition scan-sim-top check-slvt check-ir-sum clock-arrival-report check-top-bumps

# every check, each run even when another fails
checks:
	@status=0; \
	for check in scan-sim fourstate check-slvt check-ir-sum clock-arrival-report check-top-bumps budget-report cell-kind-report check-kinds-cases check-eco-cases \
	    $(if $(PARTITION_ECO_CHANGE)$(TOP_ECO_CHANGE),check-eco-change eco-report check-eco-script-cases check-saturation-cases) saturation-sim; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# SCAN SHIFT SIMULATION
# The layout netlists run in Verilator on cells that Yosys reads from the
# typical Liberty, with a clock gate model of the project's own, since the
# Liberty gives the ICG no function. The kit's Verilog models are not used,
# because Verilator clocks their flops' table primitives on the new data, so
# a chain would shift through all its flops in one edge.
SCAN_BUILD      := $(CHECKS_BUILD)/scan
SCAN_CELLS      := $(SCAN_BUILD)/liberty_cells.v
SCAN_TIMEOUT_S  ?= 900
SCAN_VERILATOR  := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
SCAN_PARTITION_NETLIST     ?= $(BUILD)/xcf_partition/views/xcf_partition.v
SCAN_TOP_SOURCE            ?= $(or $(wildcard $(BUILD)/xcf_top/final.v),$(call newest,$(BUILD)/xcf_top/[0-9]*.def))
SCAN_TOP_PARTITION_NETLIST ?= $(or $(wildcard $(BUILD)/xcf_top/inputs/xcf_partition.v),$(SCAN_PARTITION_NETLIST))
SCAN_TOP_PARTITION_LEF     ?= $(or $(wildcard $(BUILD)/xcf_top/inputs/xcf_partition.lef),$(BUILD)/xcf_partition/views/xcf_partition.lef)

$(SCAN_CELLS):
	@mkdir -p $(dir $@)
	@echo "scan cells: Liberty of the typical corner through Yosys"
	@yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(call checks_cell_libs,TT); write_verilog -noattr $@.new" \
	    > $(SCAN_BUILD)/liberty_cells.log 2>&1 || { tail -5 $(SCAN_BUILD)/liberty_cells.log; exit 1; }
	@mv $@.new $@

# $(call scan_level,LEVEL,CHAINS,NETLIST,TRACE OPTIONS,MORE SOURCES) traces the
# chains, builds the bench on the netlist and shifts every chain
define scan_level
	@echo "scan $(1): $(3)"
	@test -s "$(3)" || { echo "FAIL scan $(1): no stitched netlist '$(3)'"; exit 1; }
	@rm -rf $(SCAN_BUILD)/$(1) && mkdir -p $(SCAN_BUILD)/$(1)
	@python3 $(ROOT)/scripts/verilog_netlist.py cells $(SCAN_BUILD)/$(1)/cells.v --models $(SCAN_CELLS) $(CHECKS_MACRO_MODELS) \
	    --netlists $(3) $(5)
	@python3 $(ROOT)/scripts/scan_chains.py $(3) --top $(1) --chains $(2) \
	    --models $(SCAN_CELLS) $(SCAN_BUILD)/$(1)/cells.v $(CHECKS_MACRO_MODELS) $(4) -o $(SCAN_BUILD)/$(1)/chains.txt
	@timeout $(SCAN_TIMEOUT_S) $(SCAN_VERILATOR) --top-module xcf_scan_tb +define+XCF_SCAN_DUT=$(1) +define+XCF_SCAN_CHAINS=$(2) \
	    --Mdir $(SCAN_BUILD)/$(1)/obj -o sim $(ROOT)/tb/xcf_scan_tb.sv $(SCAN_CELLS) $(SCAN_BUILD)/$(1)/cells.v \
	    $(CHECKS_MACRO_MODELS) $(5) $(3) > $(SCAN_BUILD)/$(1)/build.log 2>&1 \
	    || { grep -m 10 "%Error" $(SCAN_BUILD)/$(1)/build.log; tail -3 $(SCAN_BUILD)/$(1)/build.log; echo "FAIL scan $(1): build"; exit 1; }
	@timeout 300 $(SCAN_BUILD)/$(1)/obj/sim +chains=$(SCAN_BUILD)/$(1)/chains.txt +verilator+rand+reset+2 \
	    > $(SCAN_BUILD)/$(1)/run.log 2>&1; status=$$?; \
	grep "^PASS\|^FAIL\|^SCAN\|^shifting" $(SCAN_BUILD)/$(1)/run.log; \
	test $$status -eq 0 && test "$$(grep '^SCAN' $(SCAN_BUILD)/$(1)/run.log)" = "SCAN PASS $(2) chains" \
	    || { echo "FAIL scan $(1): exit $$status, log $(SCAN_BUILD)/$(1)/run.log"; exit 1; }
endef

scan-sim:
	@status=0; \
	for level in partition top; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim-$$level || status=1; \
	done; \
	exit $$status

scan-sim-partition: $(SCAN_CELLS)
	$(call scan_level,xcf_partition,4,$(SCAN_PARTITION_NETLIST),,)

# The top's partitions are simulated from the netlist that its layout read.
# A top known only by its DEF is written out as Verilog first.
SCAN_TOP_NETLIST = $(if $(filter %.def,$(SCAN_TOP_SOURCE)),$(SCAN_BUILD)/xcf_top_def.v,$(SCAN_TOP_SOURCE))

scan-sim-top: $(SCAN_CELLS)
	@test -n "$(SCAN_TOP_SOURCE)" || { echo "FAIL scan xcf_top: no top netlist or DEF in $(BUILD)/xcf_top"; exit 1; }
	@test -s "$(SCAN_TOP_PARTITION_NETLIST)" || { echo "FAIL scan xcf_top: no partition netlist"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@if [ "$(suffix $(SCAN_TOP_SOURCE))" = ".def" ]; then \
	    LEFS="$(CHECKS_LEFS) $(SCAN_TOP_PARTITION_LEF)" DEF=$(SCAN_TOP_SOURCE) NETLIST=$(SCAN_TOP_NETLIST) \
	    timeout 300 openroad -no_splash -no_init -exit $(ROOT)/scripts/def_netlist.tcl > $(SCAN_BUILD)/xcf_top_def.log 2>&1 \
	    && test -s $(SCAN_TOP_NETLIST) || { tail -5 $(SCAN_BUILD)/xcf_top_def.log; echo "FAIL scan xcf_top: DEF to Verilog"; exit 1; }; \
	fi
	@mkdir -p $(SCAN_BUILD)/xcf_top_partition
	@python3 $(ROOT)/scripts/verilog_netlist.py cells $(SCAN_BUILD)/xcf_top_partition/cells.v \
	    --models $(SCAN_CELLS) $(CHECKS_MACRO_MODELS) --netlists $(SCAN_TOP_PARTITION_NETLIST) > /dev/null
	@python3 $(ROOT)/scripts/scan_chains.py $(SCAN_TOP_PARTITION_NETLIST) --top xcf_partition --chains 4 \
	    --models $(SCAN_CELLS) $(SCAN_BUILD)/xcf_top_partition/cells.v $(CHECKS_MACRO_MODELS) \
	    -o $(SCAN_BUILD)/xcf_top_partition/chains.txt > /dev/null
	$(call scan_level,xcf_top,9,$(SCAN_TOP_NETLIST),--block $(SCAN_TOP_PARTITION_NETLIST) --block-chains $(SCAN_BUILD)/xcf_top_partition/chains.txt,$(SCAN_TOP_PARTITION_NETLIST))

# FOUR-STATE SIMULATION
include $(ROOT)/tools/fourstate.mk

# SLVT SHARE
# The newest stage DEF of each level, unless named.
SLVT_LIMIT_PCT ?= 32
SLVT_PARTITION ?= $(BUILD)/xcf_partition
SLVT_TOP       ?= $(BUILD)/xcf_top

check-slvt:
	@python3 $(ROOT)/scripts/check_slvt.py --limit $(SLVT_LIMIT_PCT) xcf_partition=$(SLVT_PARTITION) xcf_top=$(SLVT_TOP)

# IR DROP OF BOTH LEVELS
# A level's sign-off report when it holds an ir check, else the newest drop
# estimate of its flow, which the output names as such.
IR_LIMIT_PCT ?= 2.0
ir_signoff    = $(shell grep -l '"ir"' $(BUILD)/signoff/$(1)/report.json 2>/dev/null)
IR_PARTITION ?= $(or $(call ir_signoff,xcf_partition),$(call newest,$(shell grep -l "^ir_drop_" $(BUILD)/xcf_partition/reports/*.summary 2>/dev/null)),$(BUILD)/xcf_partition/reports/3_place.summary)
IR_TOP       ?= $(or $(call ir_signoff,xcf_top),$(call newest,$(BUILD)/xcf_top/reports/*.ir_drop.rpt),$(BUILD)/xcf_top/reports/5_place.ir_drop.rpt)

check-ir-sum:
	@python3 $(ROOT)/scripts/check_ir_sum.py --limit $(IR_LIMIT_PCT) --partition $(IR_PARTITION) --top $(IR_TOP)

# CLOCK ARRIVAL AT THE PARTITION'S PORT REGISTERS
# From the newest partition DEF with a clock tree, with its own SPEF when the
# flow extracted one, at the slow and the fast corner in sessions of their own.
ARRIVAL_BUILD := $(CHECKS_BUILD)/clock_arrival
ARRIVAL_DEF   ?= $(call newest,$(addprefix $(BUILD)/xcf_partition/,final.def 5_route.def 5_1_global_route.def 4_cts.def))
ARRIVAL_SPEF  ?= $(wildcard $(ARRIVAL_DEF:.def=.spef))
ARRIVAL_SDC   ?= $(ROOT)/sdc/xcf_partition.func.sdc
ARRIVAL_MACRO_LIBS := $(CHECKS_KIT)/lib/NLDM/fakeregfile_128x64.lib $(CHECKS_KIT)/lib/NLDM/fakeregfile_64x64.lib

# $(call arrival_corner,NAME,LIBERTY CORNER)
define arrival_corner
	@rm -f $(ARRIVAL_BUILD)/xcf_partition.$(1).rpt
	@LEFS="$(CHECKS_LEFS)" LIBS="$(call checks_cell_libs,$(2)) $(ARRIVAL_MACRO_LIBS)" DEF=$(ARRIVAL_DEF) SPEF="$(ARRIVAL_SPEF)" \
	    SDC=$(ARRIVAL_SDC) CORNER=$(1) REPORT=$(ARRIVAL_BUILD)/xcf_partition.$(1).rpt PLATFORM_DIR=$(CHECKS_KIT) \
	    timeout 600 openroad -no_splash -no_init -exit $(ROOT)/scripts/clock_arrival_report.tcl \
	    > $(ARRIVAL_BUILD)/xcf_partition.$(1).log 2>&1; status=$$?; \
	cat $(ARRIVAL_BUILD)/xcf_partition.$(1).rpt 2>/dev/null; \
	test $$status -eq 0 && test -s $(ARRIVAL_BUILD)/xcf_partition.$(1).rpt \
	    && ! grep -q '^FAIL' $(ARRIVAL_BUILD)/xcf_partition.$(1).rpt \
	    || { grep -m 5 "Error\|ERROR" $(ARRIVAL_BUILD)/xcf_partition.$(1).log; \
	         echo "FAIL clock arrival at the $(1) corner, exit $$status"; exit 1; }
endef

clock-arrival-report:
	@test -n "$(ARRIVAL_DEF)" || { echo "FAIL clock arrival: no partition DEF with a clock tree"; exit 1; }
	@mkdir -p $(ARRIVAL_BUILD)
	$(call arrival_corner,slow,SS)
	$(call arrival_corner,fast,FF)

# BUMP LIST
# The sign-off configuration carries the bump points as a committed copy of
# what the top's grid gives. The check fails once the grid has moved them.
TOP_BUMPS_COMMITTED := $(ROOT)/signoff/xcf_top.bumps.toml

check-top-bumps: $(BUILD)/xcf_top/reports/bumps.toml
	@grep -v '^#\|^\[power\]' $(TOP_BUMPS_COMMITTED) | cmp -s - $< \
	    && echo "PASS bump list: $(TOP_BUMPS_COMMITTED) equals the grid's" \
	    || { echo "FAIL bump list: $(TOP_BUMPS_COMMITTED) differs from $<, regenerate it with make bumps-top"; exit 1; }

# CELLS BY KIND
# Each level's routed cells by kind and area, and by the stage that added
# them, from the final DEF and the stage DEFs. Hold buffers take the classes
# of the level's hold report, which runs first when its list is older than
# its database or missing.
KINDS_BUILD               := $(CHECKS_BUILD)/cell_kinds
KINDS_PARTITION_DEF       ?= $(BUILD)/xcf_partition/final.def
KINDS_PARTITION_HOLD_LIST ?= $(basename $(PARTITION_HOLD_REPORT)).list
KINDS_PARTITION_STAGES    ?= $(foreach stage,2_floorplan 3_1_global_place 3_2_spare_cells 3_place 4_cts 5_1_global_route 5_2_shift_hold 5_route 5_3_timing_eco 5_4_shift_eco,$(stage) $(BUILD)/xcf_partition/$(stage).def) \
  $(if $(PARTITION_ECO_CHANGE),6_1_eco $(BUILD)/xcf_partition/eco/final.def 6_2_eco_timing $(BUILD)/xcf_partition/6_2_eco_timing.def 6_3_eco_shift $(BUILD)/xcf_partition/6_3_eco_shift.def)
KINDS_TOP_DEF             ?= $(BUILD)/xcf_top/final.def
KINDS_TOP_HOLD_LIST       ?= $(basename $(HOLD_REPORT)).list
KINDS_TOP_STAGES          ?= $(foreach stage,1_floorplan 2_pdn 3_global_place 3_1_spare_cells 4_repair 5_place 6_clock_tree 6_shift_hold 7_global_route,$(stage) $(BUILD)/xcf_top/$(stage).def)
KINDS_TIMEOUT_S           ?= 1800

$(basename $(PARTITION_HOLD_REPORT)).list: $(PARTITION_HOLD_DB)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-report-partition > /dev/null

$(basename $(HOLD_REPORT)).list: $(HOLD_REPORT_DB)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-report-top > /dev/null

# The spare cells are compared with the spare stage's DEF, and none may be
# connected to logic unless KINDS_SPARES_USED says how many.
KINDS_SPARES_USED ?= 0

# $(call kinds_level,LEVEL,DEF,STAGE DEFS,FINAL STAGE,HOLD LIST,MORE LEFS,SPARE STAGE)
define kinds_level
	@mkdir -p $(KINDS_BUILD)
	@rm -f $(KINDS_BUILD)/$(1).rpt
	@KINDS_LEFS="$(CHECKS_LEFS) $(6)" KINDS_DEF=$(2) KINDS_STAGE_DEFS="$(3)" KINDS_FINAL_STAGE=$(4) \
	    KINDS_SPARE_STAGE=$(7) KINDS_SPARES_USED=$(KINDS_SPARES_USED) \
	    KINDS_HOLD_LIST=$(5) KINDS_CLOCK_PORTS="clk ring_clk" KINDS_REPORT=$(KINDS_BUILD)/$(1).rpt \
	    timeout $(KINDS_TIMEOUT_S) openroad -no_splash -no_init -threads 4 -exit $(ROOT)/scripts/cell_kind_report.tcl \
	    > $(KINDS_BUILD)/$(1).log 2>&1; status=$$?; \
	cat $(KINDS_BUILD)/$(1).rpt 2>/dev/null; grep '^FAIL\|^PASS' $(KINDS_BUILD)/$(1).log; \
	test $$status -eq 0 && test -s $(KINDS_BUILD)/$(1).rpt && grep -q '^PASS' $(KINDS_BUILD)/$(1).log \
	    || { echo "FAIL cell kinds $(1), exit $$status, log $(KINDS_BUILD)/$(1).log"; exit 1; }
endef

.PHONY: cell-kind-report cell-kind-report-partition cell-kind-report-top
cell-kind-report:
	@status=0; \
	for level in partition top; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cell-kind-report-$$level || status=1; \
	done; \
	exit $$status

cell-kind-report-partition: $(filter $(basename $(PARTITION_HOLD_REPORT)).list,$(KINDS_PARTITION_HOLD_LIST))
	$(call kinds_level,xcf_partition,$(KINDS_PARTITION_DEF),$(KINDS_PARTITION_STAGES),final,$(KINDS_PARTITION_HOLD_LIST),,3_2_spare_cells)

# BAD INPUT OF THE SPARE COUNT
# The spare stage's DEF with one spare a site to the east must fail the
# partition's report as a moved spare.
KINDS_CASE_DEF := $(KINDS_BUILD)/cases/3_2_spare_cells.def

.PHONY: check-kinds-cases
check-kinds-cases:
	@mkdir -p $(dir $(KINDS_CASE_DEF))
	@awk '$$2 == "spare_0_invx1_0" && $$4 == "+" && $$5 == "FIXED" { $$7 += 54 } { print }' \
	    $(BUILD)/xcf_partition/3_2_spare_cells.def > $(KINDS_CASE_DEF)
	@! cmp -s $(KINDS_CASE_DEF) $(BUILD)/xcf_partition/3_2_spare_cells.def || { echo "FAIL kinds case: the spare was not moved"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cell-kind-report-partition \
	    KINDS_PARTITION_STAGES="$(subst $(BUILD)/xcf_partition/3_2_spare_cells.def,$(KINDS_CASE_DEF),$(KINDS_PARTITION_STAGES))" \
	    > $(dir $(KINDS_CASE_DEF))/moved_spare.log 2>&1; then \
	  echo "FAIL kinds case moved_spare: the report passed"; exit 1; \
	fi; \
	found=$$(grep -m 1 -o "FAIL  spare cells changed.*" $(dir $(KINDS_CASE_DEF))/moved_spare.log); \
	test -n "$$found" || { echo "FAIL kinds case moved_spare: failed, but not on the spare"; exit 1; }; \
	echo "pass kinds case moved_spare, failed with: $$found"

cell-kind-report-top: $(filter $(basename $(HOLD_REPORT)).list,$(KINDS_TOP_HOLD_LIST))
	$(call kinds_level,xcf_top,$(KINDS_TOP_DEF),$(KINDS_TOP_STAGES),8_route,$(KINDS_TOP_HOLD_LIST),$(SCAN_TOP_PARTITION_LEF),3_1_spare_cells)

# POWER BY PART
# Each level at the typical corner on the sign-off run's workload activity,
# split into clock network, registers, logic, hold buffers and macros. The
# top adds its partitions from the partition's report. Not one of the checks,
# since the activity exists only after a sign-off run.
POWER_BUILD              := $(CHECKS_BUILD)/power
POWER_PARTITION_DEF      ?= $(BUILD)/xcf_partition/final.def
POWER_PARTITION_SPEF     ?= $(BUILD)/xcf_partition/views/xcf_partition.typical.spef
POWER_PARTITION_ACTIVITY ?= $(BUILD)/signoff/xcf_partition/activity/activity.tcl
POWER_TOP_DEF            ?= $(BUILD)/xcf_top/final.def
POWER_TOP_SPEF           ?= $(BUILD)/xcf_top/final.spef
POWER_TOP_ACTIVITY       ?= $(BUILD)/signoff/xcf_top/activity/activity.tcl
POWER_TOP_PARTITION_LIB  ?= $(BUILD)/xcf_partition/views/xcf_partition.typical.lib
POWER_TIMEOUT_S          ?= 1800
POWER_INPUT_DRIVER       := BUFx2_ASAP7_75t_L
POWER_OUTPUT_LOAD        := 4

# $(call power_level,LEVEL,DEF,SPEF,ACTIVITY,MORE LEFS,MORE MACRO LIBS,PARTITION REPORT)
define power_level
	@mkdir -p $(POWER_BUILD)
	@rm -f $(POWER_BUILD)/$(1).rpt
	@POWER_LEFS="$(CHECKS_LEFS) $(5)" POWER_LIBS="$(call checks_cell_libs,TT)" POWER_MACRO_LIBS="$(ARRIVAL_MACRO_LIBS) $(6)" \
	    POWER_DEF=$(2) POWER_SPEF=$(3) POWER_INPUT_DRIVER=$(POWER_INPUT_DRIVER) POWER_OUTPUT_LOAD=$(POWER_OUTPUT_LOAD) POWER_ACTIVITY=$(4) \
	    POWER_PARTITION_REPORT=$(7) POWER_REPORT=$(POWER_BUILD)/$(1).rpt \
	    timeout $(POWER_TIMEOUT_S) openroad -no_splash -no_init -threads 4 -exit $(ROOT)/scripts/power_report.tcl \
	    > $(POWER_BUILD)/$(1).log 2>&1; status=$$?; \
	grep '^FAIL' $(POWER_BUILD)/$(1).log; \
	sed -n '1,/^total/p' $(POWER_BUILD)/$(1).rpt 2>/dev/null; \
	test $$status -eq 0 && test -s $(POWER_BUILD)/$(1).rpt && ! grep -q '^FAIL' $(POWER_BUILD)/$(1).log \
	    || { grep -m 5 "Error\|ERROR" $(POWER_BUILD)/$(1).log; echo "FAIL power $(1), exit $$status, log $(POWER_BUILD)/$(1).log"; exit 1; }
endef

.PHONY: power-report power-report-partition power-report-top
power-report: power-report-top

power-report-partition:
	$(call power_level,xcf_partition,$(POWER_PARTITION_DEF),$(POWER_PARTITION_SPEF),$(POWER_PARTITION_ACTIVITY),,,)

power-report-top: power-report-partition
	$(call power_level,xcf_top,$(POWER_TOP_DEF),$(POWER_TOP_SPEF),$(POWER_TOP_ACTIVITY),$(SCAN_TOP_PARTITION_LEF),$(POWER_TOP_PARTITION_LIB),$(POWER_BUILD)/xcf_partition.rpt)

# CLOCK GATING COVERAGE
# Each level's share of flops and register file clock pins behind a clock
# gate, and each gate's enable activity, on the sign-off run's workload
# activity. Not one of the checks, for the same reason as the power report.
GATING_TIMEOUT_S ?= 1800

# $(call gating_level,LEVEL,DEF,ACTIVITY,MORE LEFS)
define gating_level
	@mkdir -p $(CHECKS_BUILD)/clock_gating
	@rm -f $(CHECKS_BUILD)/clock_gating/$(1).rpt
	@GATING_LEFS="$(CHECKS_LEFS) $(4)" GATING_DEF=$(2) GATING_ACTIVITY=$(3) GATING_CLOCK_PORTS="clk ring_clk" \
	    GATING_REPORT=$(CHECKS_BUILD)/clock_gating/$(1).rpt \
	    timeout $(GATING_TIMEOUT_S) openroad -no_splash -no_init -threads 4 -exit $(ROOT)/scripts/clock_gating_report.tcl \
	    > $(CHECKS_BUILD)/clock_gating/$(1).log 2>&1; status=$$?; \
	sed -n '1,/^edges passed/p' $(CHECKS_BUILD)/clock_gating/$(1).rpt 2>/dev/null; grep '^FAIL\|^PASS' $(CHECKS_BUILD)/clock_gating/$(1).log; \
	test $$status -eq 0 && test -s $(CHECKS_BUILD)/clock_gating/$(1).rpt && grep -q '^PASS' $(CHECKS_BUILD)/clock_gating/$(1).log \
	    || { grep -m 5 "Error\|ERROR" $(CHECKS_BUILD)/clock_gating/$(1).log; echo "FAIL clock gating $(1), exit $$status, log $(CHECKS_BUILD)/clock_gating/$(1).log"; exit 1; }
endef

.PHONY: clock-gating-report clock-gating-report-partition clock-gating-report-top
clock-gating-report:
	@status=0; \
	for level in partition top; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-gating-report-$$level || status=1; \
	done; \
	exit $$status

clock-gating-report-partition:
	$(call gating_level,xcf_partition,$(POWER_PARTITION_DEF),$(POWER_PARTITION_ACTIVITY),)

clock-gating-report-top:
	$(call gating_level,xcf_top,$(POWER_TOP_DEF),$(POWER_TOP_ACTIVITY),$(SCAN_TOP_PARTITION_LEF))

# INVERTERS BEHIND THE FLOPS
# The kit's flops give only an inverted output, so the report classes every
# inverter on such an output by what it drives, in each level's netlist.
INVERTER_NETLISTS ?= $(BUILD)/xcf_top/synth/synth.v $(BUILD)/xcf_partition/synth/synth.v
INVERTER_MACROS   := $(CHECKS_KIT)/lib/NLDM/fakeregfile_128x64.lib $(CHECKS_KIT)/lib/NLDM/fakeregfile_64x64.lib

.PHONY: inverter-report
inverter-report:
	@mkdir -p $(CHECKS_BUILD)
	@python3 $(ROOT)/scripts/qn_inverter_report.py $(INVERTER_NETLISTS) --liberty $(call checks_cell_libs,SS) \
	    --macro-liberty $(INVERTER_MACROS) > $(CHECKS_BUILD)/inverter_report.txt; \
	status=$$?; cat $(CHECKS_BUILD)/inverter_report.txt; exit $$status

# SATURATION RUN ON THE RTL AND ON THE FINAL NETLISTS
# The bench's saturation run deposits each counter near its end, so it stays
# out of sign-off's runs (doc/verification.rst, section Release 1.3.1). Here
# it runs on the RTL, and on the top's final netlist with the partition's
# final netlist in its eight places, on the scan simulation's cell models.
# It must also fail on release 1.3's netlists, whose counters wrap.
SATURATION_BUILD   := $(CHECKS_BUILD)/saturation
SATURATION_ARGS    := +test=saturation +seed=1 +period_ns=0.888
SATURATION_FLAGS   := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                      --x-initial unique --x-assign unique -DXCF_DEPOSIT
SATURATION_OLD_TOP       ?= $(BUILD)/release-1.3/tree/build/xcf_top/final.v
SATURATION_OLD_PARTITION ?= $(BUILD)/release-1.3/tree/build/xcf_partition/views/xcf_partition.v

# $(call saturation_netlists,NAME,TOP NETLIST,PARTITION NETLIST) builds the bench on both netlists
define saturation_netlists
	@rm -rf $(SATURATION_BUILD)/$(1) && mkdir -p $(SATURATION_BUILD)/$(1)
	@test -s $(2) && test -s $(3) || { echo "FAIL saturation $(1): no netlist $(2) or $(3)"; exit 1; }
	@python3 $(ROOT)/scripts/saturation_deposits.py $(2) $(3) --models $(SCAN_CELLS) -o $(SATURATION_BUILD)/$(1)/xcf_deposits.svh
	@python3 $(ROOT)/scripts/verilog_netlist.py cells $(SATURATION_BUILD)/$(1)/cells.v --models $(SCAN_CELLS) $(CHECKS_MACRO_MODELS) \
	    --netlists $(2) $(3) > /dev/null
	@timeout 1800 verilator $(SATURATION_FLAGS) -DXCF_DEPOSIT_NETLISTS -I$(SATURATION_BUILD)/$(1) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module xcf_tb --Mdir $(SATURATION_BUILD)/$(1)/obj -o sim \
	    $(ROOT)/tb/xcf_tb.sv $(SCAN_CELLS) $(SATURATION_BUILD)/$(1)/cells.v $(CHECKS_MACRO_MODELS) $(3) $(2) \
	    > $(SATURATION_BUILD)/$(1)/build.log 2>&1 \
	    || { grep -m 10 "%Error" $(SATURATION_BUILD)/$(1)/build.log; echo "FAIL saturation $(1): build"; exit 1; }
endef

.PHONY: saturation-sim
saturation-sim: $(SCAN_CELLS)
	@mkdir -p $(SATURATION_BUILD)/rtl
	@verilator $(SATURATION_FLAGS) -I$(ROOT)/rtl --top-module xcf_tb --Mdir $(SATURATION_BUILD)/rtl/obj -o sim \
	    $(TB_KIT_CELLS) $(addprefix $(ROOT)/,$(TB_SOURCES)) > $(SATURATION_BUILD)/rtl/build.log 2>&1 \
	    || { grep -m 10 "%Error" $(SATURATION_BUILD)/rtl/build.log; echo "FAIL saturation rtl: build"; exit 1; }
	$(call saturation_netlists,netlists,$(BUILD)/xcf_top/final.v,$(BUILD)/xcf_partition/views/xcf_partition.v)
	@status=0; for run in rtl netlists; do \
	  timeout 600 $(SATURATION_BUILD)/$$run/obj/sim $(SATURATION_ARGS) > $(SATURATION_BUILD)/$$run.log 2>&1; \
	  if grep -qx "BENCH PASS" $(SATURATION_BUILD)/$$run.log && ! grep -q "BENCH FAIL\|\] ERROR " $(SATURATION_BUILD)/$$run.log; then \
	    echo "PASS saturation $$run: $$(grep -m1 '^test saturation:' $(SATURATION_BUILD)/$$run.log)"; \
	  else echo "FAIL saturation $$run: $(SATURATION_BUILD)/$$run.log"; grep -m 5 "\] ERROR \|BENCH FAIL" $(SATURATION_BUILD)/$$run.log; status=1; fi; \
	done; exit $$status

# release 1.3's netlists wrap, so the run must fail there
.PHONY: check-saturation-cases
check-saturation-cases: $(SCAN_CELLS) $(RELEASE_BASE_DONE)
	$(call saturation_netlists,release_1_3,$(SATURATION_OLD_TOP),$(SATURATION_OLD_PARTITION))
	@timeout 600 $(SATURATION_BUILD)/release_1_3/obj/sim $(SATURATION_ARGS) > $(SATURATION_BUILD)/release_1_3.log 2>&1; \
	if grep -q "BENCH FAIL" $(SATURATION_BUILD)/release_1_3.log && grep -q "ERROR CORRECTED" $(SATURATION_BUILD)/release_1_3.log; then \
	  echo "pass saturation case release_1_3, $$(grep -m1 'BENCH FAIL' $(SATURATION_BUILD)/release_1_3.log)"; \
	else echo "FAIL saturation case release_1_3: the run on wrapping netlists did not fail on CORRECTED"; exit 1; fi
