# Extra runs of the top's benches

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

# Take the sources and the sign-off bench from design.json, and add the macro and clock-gate models
RTL_SOURCES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_MODELS := $(sort $(wildcard models/*.v)) tests/four_state/icg.v
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique

# The read phase bench starts the one-bank stream at each phase of the read slots
PHASE_DIR := build/bench_phase
PHASE_BINARY := $(PHASE_DIR)/obj/bench
PHASE_TESTS := read_phases

# Power-up states (Verilator seeds of +verilator+rand+reset+2) in which the ring side's request and pending
# flops start high and still hold when the core leaves its reset. These are the seeds from 1 to 200 for which
# a core that ignores the ring reset took a commit at power-up, at both periods.
POWER_UP_SEEDS := 17 40 57 62 66 68 91 104 122 135 150 151 177 189
BENCH_PERIODS := 1.111 1.0

# Runs of bench-extra at each period, as TEST:PLUSARG:PLUSARG... All ones starts the acknowledge synchronizer
# high, which clears the request at the first ring edge, so that run shows a clean start-up and no hazard.
BENCH_EXTRA_RUNS := $(foreach seed,$(POWER_UP_SEEDS),power_up:+verilator+rand+reset+2:+verilator+seed+$(seed)) \
  power_up:+verilator+rand+reset+1 back_to_back commit_merge read_phases

.PHONY: bench-build bench-run bench-extra

bench-build: $(BENCH_BINARY) $(PHASE_BINARY)

# bench_build DIR,TOP,FILES: build one bench of the top
define bench_build
$(1)/obj/bench: design.json $(RTL_SOURCES) $(3) $(BENCH_MODELS)
	@echo "[bench] building $(2) into $(1)"
	@mkdir -p $(1)
	@verilator $$(BENCH_FLAGS) -j $$(BENCH_JOBS) --Mdir $(1)/obj -o bench --top-module $(2) \
	  $$(BENCH_MODELS) $$(RTL_SOURCES) $(3) > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; echo "[bench] build failed, see $(1)/build.log"; exit 1; }
endef

$(eval $(call bench_build,$(BENCH_DIR),$(BENCH_TOP),$(BENCH_FILES)))
$(eval $(call bench_build,$(PHASE_DIR),mlse_phase_tb,tb/mlse_phase_tb.sv))

# bench_binary TEST: the binary that runs a test
bench_binary = $(if $(filter $(PHASE_TESTS),$(1)),$(PHASE_BINARY),$(BENCH_BINARY))

# bench_once LOG,PLUSARGS,BINARY: run a bench under a time limit and succeed only when the last line is BENCH PASS
# with no BENCH FAIL. Verilator's closing report, whose lines begin with "- ", is left out.
bench_once = mkdir -p $(BENCH_LOGS); \
  timeout $(BENCH_TIMEOUT) $(3) $(2) > $(1) 2>&1; code=$$?; \
  grep -h 'walltime' $(1) | sed 's/^- Verilator: /[bench] /'; \
  [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $(1) && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]

bench_tail = grep -v '^- ' $(1) | tail -n $(BENCH_TAIL)

# bench_log TEST,PERIOD,PLUSARGS: log name of one run, with the plusargs shortened
bench_log = $(BENCH_LOGS)/$(1)-$(2)$$(echo "$(3)" | sed 's/+verilator+/-/g; s/[+ ]//g').log

bench-run: $(call bench_binary,$(TEST))
	@test -n "$(TEST)" || { echo "[bench] give the run as TEST=name"; exit 1; }
	@echo "[bench] $(TEST) at $(PERIOD_NS) ns $(ARGS)"
	@log=$(call bench_log,$(TEST),$(PERIOD_NS),$(ARGS)); \
	  if $(call bench_once,$$log,$(ARGS) +test=$(TEST) +period_ns=$(PERIOD_NS),$(call bench_binary,$(TEST))); then \
	    $(call bench_tail,$$log); echo "[bench] PASS $(TEST)"; \
	  else \
	    $(call bench_tail,$$log); echo "[bench] FAIL $(TEST), see $$log"; exit 1; \
	  fi

bench-extra: $(BENCH_BINARY) $(PHASE_BINARY)
	@failed=""; count=0; \
	for period in $(BENCH_PERIODS); do \
	  for run in $(BENCH_EXTRA_RUNS); do \
	    test=$${run%%:*}; \
	    args=$$(echo "$$run" | cut -s -d: -f2- | tr ':' ' '); \
	    log=$(call bench_log,$$test,$$period,$$args); \
	    count=$$((count + 1)); \
	    case " $(PHASE_TESTS) " in *" $$test "*) binary=$(PHASE_BINARY) ;; *) binary=$(BENCH_BINARY) ;; esac; \
	    echo "[bench] $$test at $$period ns $$args"; \
	    if $(call bench_once,$$log,$$args +test=$$test +period_ns=$$period,$$binary); then \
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
