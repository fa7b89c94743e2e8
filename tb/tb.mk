# TESTBENCH
# The bench is built the way sign-off builds it, and each run of design.json's
# plusargs list is started from the project's root.

TB_BUILD     := $(BUILD)/tb
TB_THREADS   ?= 2
TB_DESIGN    ?= $(ROOT)/design.json
TB_KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
TB_SOURCES    = $(shell python3 $(ROOT)/scripts/design_files.py $(TB_DESIGN) design bench)
TB_RTL        = $(shell python3 $(ROOT)/scripts/design_files.py $(TB_DESIGN) design)
TB_PLUSARGS   = $(shell python3 $(ROOT)/scripts/design_files.py $(TB_DESIGN) plusargs)
TB_PERIOD     = $(shell python3 $(ROOT)/scripts/design_files.py $(TB_DESIGN) period)
TB_FLAGS     := --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                --x-initial unique --x-assign unique -I$(ROOT)/rtl
TEST         ?= smoke
SEED         ?= 1

.PHONY: sim sim-build sim-one sim-parity cases check-cases model-check latency latency-build

sim-build: $(TB_BUILD)/obj/xcf_tb

$(TB_BUILD)/obj/xcf_tb: $(filter-out %/xcf_parity_tb.sv,$(wildcard $(ROOT)/rtl/*.v $(ROOT)/rtl/*.vh $(ROOT)/tb/*.sv $(ROOT)/tb/macros/*.v)) $(TB_DESIGN)
	mkdir -p $(TB_BUILD)
	verilator $(TB_FLAGS) --top-module xcf_tb --Mdir $(TB_BUILD)/obj -o xcf_tb \
	    $(TB_KIT_CELLS) $(addprefix $(ROOT)/,$(TB_SOURCES)) > $(TB_BUILD)/build.log 2>&1 \
	    || { grep -A4 "%Error" $(TB_BUILD)/build.log | head -40; exit 1; }

# every sign-off run and the header parity bench, each with its own log, and a count at the end
sim: $(TB_BUILD)/obj/xcf_tb $(TB_BUILD)/parity/xcf_parity_tb
	mkdir -p $(TB_BUILD)/runs
	@passed=0; failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	    start=$$(date +%s%N); \
	    timeout 60 $(TB_BUILD)/obj/xcf_tb $$args +period_ns=$(TB_PERIOD) > $(TB_BUILD)/runs/$$name.log 2>&1; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ "$$(grep -v '^- ' $(TB_BUILD)/runs/$$name.log | tail -1)" = "BENCH PASS" ] \
	        && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(TB_BUILD)/runs/$$name.log; then \
	        passed=$$((passed + 1)); printf "PASS %-28s %6d ms  %s\n" "$$name" "$$ms" "$$(grep -h '^FIGURE' $(TB_BUILD)/runs/$$name.log | tr '\n' ' ')"; \
	    else \
	        failed=$$((failed + 1)); printf "FAIL %-28s %6d ms\n" "$$name" "$$ms"; \
	        grep -m 5 "ERROR\|BENCH FAIL" $(TB_BUILD)/runs/$$name.log | sed 's/^/    /'; \
	    fi; \
	done < <(python3 $(ROOT)/scripts/design_files.py $(TB_DESIGN) plusargs); \
	start=$$(date +%s%N); \
	if $(MAKE) --no-print-directory -s sim-parity > /dev/null 2>&1; then \
	    passed=$$((passed + 1)); printf "PASS %-28s %6d ms\n" "parity" "$$(( ($$(date +%s%N) - start) / 1000000 ))"; \
	else \
	    failed=$$((failed + 1)); printf "FAIL %-28s %6d ms\n" "parity" "$$(( ($$(date +%s%N) - start) / 1000000 ))"; \
	    grep -m 5 "ERROR\|BENCH FAIL" $(TB_BUILD)/parity/run.log | sed 's/^/    /'; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

sim-one: $(TB_BUILD)/obj/xcf_tb
	$(TB_BUILD)/obj/xcf_tb +test=$(TEST) +seed=$(SEED) +period_ns=$(TB_PERIOD)

# HEADER PARITY
# A bench of its own, since it forces the header macro's read word inside the partition,
# which the sign-off bench must not do. PARITY_ARGS=+no_damage leaves the word alone, and
# the run must then fail.
PARITY_ARGS ?=

$(TB_BUILD)/parity/xcf_parity_tb: $(wildcard $(ROOT)/rtl/*.v $(ROOT)/rtl/*.vh $(ROOT)/tb/macros/*.v) $(ROOT)/tb/xcf_parity_tb.sv $(TB_DESIGN)
	mkdir -p $(TB_BUILD)/parity
	verilator $(TB_FLAGS) --top-module xcf_parity_tb --Mdir $(TB_BUILD)/parity/obj -o ../xcf_parity_tb \
	    $(TB_KIT_CELLS) $(addprefix $(ROOT)/,$(TB_RTL)) $(ROOT)/tb/xcf_parity_tb.sv \
	    > $(TB_BUILD)/parity/build.log 2>&1 \
	    || { grep -A4 "%Error" $(TB_BUILD)/parity/build.log | head -40; exit 1; }

sim-parity: $(TB_BUILD)/parity/xcf_parity_tb
	timeout 60 $(TB_BUILD)/parity/xcf_parity_tb +period_ns=$(TB_PERIOD) $(PARITY_ARGS) > $(TB_BUILD)/parity/run.log 2>&1; \
	    grep "ERROR\|BENCH" $(TB_BUILD)/parity/run.log | head -20; \
	    [ "$$(grep -v '^- ' $(TB_BUILD)/parity/run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $(TB_BUILD)/parity/run.log

# CASE FILES
cases:
	python3 $(ROOT)/model/xcf_model.py cases $(ROOT)/tests/cases

# the flow's bad inputs in tests/cases/flow are no model output
check-cases: model-check
	rm -rf $(TB_BUILD)/cases
	python3 $(ROOT)/model/xcf_model.py cases $(TB_BUILD)/cases
	diff -r --exclude=flow $(TB_BUILD)/cases $(ROOT)/tests/cases

model-check:
	python3 $(ROOT)/model/xcf_model.py check

# LATENCY TABLE
# The monitor names the partitions' buffer write pins, so it is built only here.
$(TB_BUILD)/latency/xcf_latency: $(wildcard $(ROOT)/rtl/*.v $(ROOT)/rtl/*.vh $(ROOT)/tb/*.sv $(ROOT)/tb/macros/*.v) $(TB_DESIGN)
	mkdir -p $(TB_BUILD)/latency
	verilator $(TB_FLAGS) --top-module xcf_latency --Mdir $(TB_BUILD)/latency/obj -o ../xcf_latency \
	    $(TB_KIT_CELLS) $(addprefix $(ROOT)/,$(TB_SOURCES)) $(ROOT)/tb/latency_monitor.sv \
	    > $(TB_BUILD)/latency/build.log 2>&1 \
	    || { grep -A4 "%Error" $(TB_BUILD)/latency/build.log | head -40; exit 1; }

latency-build: $(TB_BUILD)/latency/xcf_latency

latency: $(TB_BUILD)/latency/xcf_latency
	$(TB_BUILD)/latency/xcf_latency +test=latency +period_ns=$(TB_PERIOD) > $(TB_BUILD)/latency/run.log 2>&1 \
	    || { tail -20 $(TB_BUILD)/latency/run.log; exit 1; }
	python3 $(ROOT)/scripts/latency_table.py $(TB_BUILD)/latency/run.log $(ROOT)/doc/latency.rst \
	    $$(git -C $(ROOT) log -1 --format=%h -- rtl tb/*.sv tb/macros)
