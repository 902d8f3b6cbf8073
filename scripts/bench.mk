# Extra runs of the top's bench

PYTHON ?= python3
PERIOD_NS ?= 1.111
TEST ?=
ARGS ?=

BENCH_DIR := build/bench
BENCH_BINARY := $(BENCH_DIR)/obj/bench
BENCH_LOGS := $(BENCH_DIR)/logs
BENCH_JOBS ?= 4
BENCH_TIMEOUT ?= 60
BENCH_TAIL ?= 12

# Take the bench's top and the sources from design.json, and add the macro and clock-gate models
BENCH_DESIGN := $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); \
  print(design["bench"]["top"], *design["files"], *design["bench"]["files"])')
BENCH_TOP := $(firstword $(BENCH_DESIGN))
BENCH_SOURCES := $(wordlist 2,$(words $(BENCH_DESIGN)),$(BENCH_DESIGN))
BENCH_MODELS := $(sort $(wildcard models/*.v)) tests/four_state/icg.v
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique

# Power-up states (Verilator seeds of +verilator+rand+reset+2) in which the ring side's request and pending
# flops start high and still hold when the core leaves its reset. These are the seeds from 1 to 200 for which
# a core that ignores the ring reset took a commit at power-up, at both periods.
POWER_UP_SEEDS := 17 40 57 62 66 68 91 104 122 135 150 151 177 189
BENCH_PERIODS := 1.111 1.0

# Runs of bench-extra at each period, as TEST:PLUSARG:PLUSARG... All ones starts the acknowledge synchronizer
# high, which clears the request at the first ring edge, so that run shows a clean start-up and no hazard.
BENCH_EXTRA_RUNS := $(foreach seed,$(POWER_UP_SEEDS),power_up:+verilator+rand+reset+2:+verilator+seed+$(seed)) \
  power_up:+verilator+rand+reset+1 back_to_back commit_merge

.PHONY: bench-build bench-run bench-extra

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): design.json $(BENCH_SOURCES) $(BENCH_MODELS)
	@echo "[bench] building $(BENCH_TOP) into $(BENCH_DIR)"
	@mkdir -p $(BENCH_DIR)
	@verilator $(BENCH_FLAGS) -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj -o bench --top-module $(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; echo "[bench] build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# bench_once LOG,PLUSARGS: run the bench under a time limit and succeed only when the last line is BENCH PASS
# with no BENCH FAIL. Verilator's closing report, whose lines begin with "- ", is left out.
bench_once = mkdir -p $(BENCH_LOGS); \
  timeout $(BENCH_TIMEOUT) $(BENCH_BINARY) $(2) > $(1) 2>&1; code=$$?; \
  grep -h 'walltime' $(1) | sed 's/^- Verilator: /[bench] /'; \
  [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $(1) && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]

bench_tail = grep -v '^- ' $(1) | tail -n $(BENCH_TAIL)

# bench_log TEST,PERIOD,PLUSARGS: log name of one run, with the plusargs shortened
bench_log = $(BENCH_LOGS)/$(1)-$(2)$$(echo "$(3)" | sed 's/+verilator+/-/g; s/[+ ]//g').log

bench-run: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "[bench] give the run as TEST=name"; exit 1; }
	@echo "[bench] $(TEST) at $(PERIOD_NS) ns $(ARGS)"
	@log=$(call bench_log,$(TEST),$(PERIOD_NS),$(ARGS)); \
	  if $(call bench_once,$$log,$(ARGS) +test=$(TEST) +period_ns=$(PERIOD_NS)); then \
	    $(call bench_tail,$$log); echo "[bench] PASS $(TEST)"; \
	  else \
	    $(call bench_tail,$$log); echo "[bench] FAIL $(TEST), see $$log"; exit 1; \
	  fi

bench-extra: $(BENCH_BINARY)
	@failed=""; count=0; \
	for period in $(BENCH_PERIODS); do \
	  for run in $(BENCH_EXTRA_RUNS); do \
	    test=$${run%%:*}; \
	    args=$$(echo "$$run" | cut -s -d: -f2- | tr ':' ' '); \
	    log=$(call bench_log,$$test,$$period,$$args); \
	    count=$$((count + 1)); \
	    echo "[bench] $$test at $$period ns $$args"; \
	    if $(call bench_once,$$log,$$args +test=$$test +period_ns=$$period); then \
	      echo "[bench] PASS $$test"; \
	    else \
	      $(call bench_tail,$$log); echo "[bench] FAIL $$test, see $$log"; failed="$$failed $$log"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "[bench] failed:$$failed"; exit 1; \
	fi; \
	echo "[bench] all $$count extra runs passed"
