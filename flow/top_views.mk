# VIEWS OF THE TOP
# From the routed database on the top's extracted wires, one session a corner,
# each with that corner's cell libraries and the partition's view of the same
# corner alone. XCF_VIEWS drops the SDC's input drivers, which a timing view
# would count into every arc. The slow session also writes the abstract. The
# partition's views are read as they stand and hashed into the stamp, because
# a rule for them would start the partition's own flow.
TOP_VIEWS          := $(TOP_BUILD)/views
TOP_VIEW_CORNERS   := slow typical fast
top_view_kit        = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
top_view_partition  = $(PARTITION_VIEWS)/xcf_partition.$(1).lib
top_view_libs       = $(call asap7_cell_libs,$(call top_view_kit,$(1))) $(call top_view_partition,$(1))

top_view = @echo "top views: $(1) corner from 8_route.odb" && cd $(TOP_BUILD) && env TOP_BUILD=$(TOP_BUILD) \
  TOP_SDC=$(TOP_SDC) VIEWS=$(TOP_VIEWS) VIEW_CORNER=$(1) VIEW_LIBS="$(call top_view_libs,$(1))" XCF_VIEWS=1 \
  $(FLOW_PNR) -log $(TOP_BUILD)/logs/views.$(1).log $(TOP_SCRIPTS)/views.tcl > /dev/null 2>&1 \
  || { tail -20 $(TOP_BUILD)/logs/views.$(1).log; exit 1; }

$(TOP_VIEWS)/xcf_top.sha: flow-force $(TOP_BUILD)/final.spef
	@for view in $(foreach corner,$(TOP_VIEW_CORNERS),$(call top_view_partition,$(corner))); do \
	  test -f $$view || { echo "no partition view $$view"; exit 1; }; done
	$(call flow_stamp,$@,$(TOP_BUILD)/8_route.sha $(TOP_BUILD)/final.spef $(TOP_SDC) $(TOP_SCRIPTS)/views.tcl \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(call top_view_partition,$(corner))),$(PNR) \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(call top_view_libs,$(corner))))

$(TOP_VIEWS)/xcf_top.lef: $(TOP_VIEWS)/xcf_top.sha
	$(call top_view,slow)

$(TOP_VIEWS)/xcf_top.slow.lib: $(TOP_VIEWS)/xcf_top.lef ;

$(TOP_VIEWS)/xcf_top.typical.lib: $(TOP_VIEWS)/xcf_top.sha
	$(call top_view,typical)

$(TOP_VIEWS)/xcf_top.fast.lib: $(TOP_VIEWS)/xcf_top.sha
	$(call top_view,fast)

.PHONY: views-top
views-top: $(TOP_VIEWS)/xcf_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/xcf_top.$(corner).lib)

# VIEW CORRELATION
# Each Liberty view in a wrapper with the top's ports, against the top itself
# on its extracted wires, at the view's own corner and under the functional
# SDC with its drivers. The worst setup and hold slack of every port are
# compared. The report fails when it cannot read an input or when a port is
# timed on one side and not on the other, never on the size of a difference.
TOP_CORRELATION_VIEWS   ?= $(TOP_VIEWS)
TOP_CORRELATION_CORNERS ?= $(TOP_VIEW_CORNERS)
TOP_CORRELATION_REPORTS ?= $(TOP_BUILD)/reports/view_correlation
TOP_CORRELATION_SCRIPT  := $(ROOT)/scripts/top_view_correlation.tcl

# $(call top_correlation,CORNER) times the top, then the view against it
top_correlation = env CORRELATION_CORNER=$(1) CORRELATION_SDC=$(TOP_SDC) \
  CORRELATION_SIDE=top CORRELATION_DB=$(TOP_BUILD)/8_route.odb CORRELATION_SPEF=$(TOP_BUILD)/final.spef \
  CORRELATION_LIBS="$(call top_view_libs,$(1))" CORRELATION_PORTS=$(TOP_CORRELATION_REPORTS)/top.$(1).ports \
  $(FLOW_PNR) -no_init -log $(TOP_CORRELATION_REPORTS)/top.$(1).log $(TOP_CORRELATION_SCRIPT) > /dev/null 2>&1 \
  || { grep '^FAIL' $(TOP_CORRELATION_REPORTS)/top.$(1).log || tail -n 3 $(TOP_CORRELATION_REPORTS)/top.$(1).log; \
       echo "FAIL  $(1): the top's session stopped"; exit 1; }; \
  env CORRELATION_CORNER=$(1) CORRELATION_SDC=$(TOP_SDC) \
  CORRELATION_SIDE=view CORRELATION_VIEW=$(TOP_CORRELATION_VIEWS)/xcf_top.$(1).lib CORRELATION_NETLIST=$(TOP_BUILD)/final.v \
  CORRELATION_LIBS="$(call asap7_cell_libs,$(call top_view_kit,$(1)))" \
  CORRELATION_TOP_PORTS=$(TOP_CORRELATION_REPORTS)/top.$(1).ports CORRELATION_WRAPPER=$(TOP_CORRELATION_REPORTS)/wrapper.$(1).v \
  CORRELATION_REPORT=$(TOP_CORRELATION_REPORTS)/correlation.$(1).rpt \
  $(FLOW_PNR) -no_init -log $(TOP_CORRELATION_REPORTS)/view.$(1).log $(TOP_CORRELATION_SCRIPT) > /dev/null 2>&1; \
  status=$$?; grep '^PASS\|^FAIL\|largest difference' $(TOP_CORRELATION_REPORTS)/view.$(1).log \
  || { echo "FAIL  $(1): the view's session stopped"; tail -n 3 $(TOP_CORRELATION_REPORTS)/view.$(1).log; }; \
  test $$status -eq 0

# every corner runs, and any that fails fails the target
.PHONY: view-correlation-top
view-correlation-top:
	@mkdir -p $(TOP_CORRELATION_REPORTS)
	@rm -f $(TOP_CORRELATION_REPORTS)/*.rpt $(TOP_CORRELATION_REPORTS)/*.ports
	@status=0; \
	$(foreach corner,$(TOP_CORRELATION_CORNERS),($(call top_correlation,$(corner))) || status=1;) \
	exit $$status

# BAD INPUT OF THE VIEW CORRELATION
# The slow view with the timing groups of one port's pin removed must fail the
# correlation with that port named.
VIEW_CASES       := $(ROOT)/tests/cases/flow/views
VIEW_CASES_BUILD := $(BUILD)/view_cases

.PHONY: check-view-cases
check-view-cases: $(TOP_VIEWS)/xcf_top.slow.lib
	@rm -rf $(VIEW_CASES_BUILD) && mkdir -p $(VIEW_CASES_BUILD)
	@VIEW=$< CASE_VIEW=$(VIEW_CASES_BUILD)/xcf_top.slow.lib tclsh $(VIEW_CASES)/missing_port_arcs.tcl
	@if $(MAKE) --no-print-directory -C $(ROOT) view-correlation-top TOP_CORRELATION_VIEWS=$(VIEW_CASES_BUILD) \
	    TOP_CORRELATION_CORNERS=slow TOP_CORRELATION_REPORTS=$(VIEW_CASES_BUILD)/reports > $(VIEW_CASES_BUILD)/missing_port_arcs.log 2>&1; then \
	  echo "FAIL view case missing_port_arcs: the correlation passed"; exit 1; \
	fi; \
	found=$$(grep -m 1 -o "FAIL  slow: port hub_open_valid has .*" $(VIEW_CASES_BUILD)/missing_port_arcs.log); \
	if [ -z "$$found" ]; then \
	  echo "FAIL view case missing_port_arcs: failed, but not on hub_open_valid"; tail -5 $(VIEW_CASES_BUILD)/missing_port_arcs.log; exit 1; \
	fi; \
	echo "pass view case missing_port_arcs, failed with: $$found"
