# Project checks beyond sign-off

CHECK_STAGE ?= final
CHECK_JOBS ?= 4
CHECK_DIR ?= $(B)/checks
CHECK_LOGS := $(CHECK_DIR)/logs

# The released design is the Vt ECO, whose sign-off runs end in _vt
SIGNOFF_SUFFIX ?= _vt

# Take the grade's benches, which differ from the released ones only in their clocks
DESIGN_900m := design.json
DESIGN_1g := designs/mlse_1g.json
TOP_DESIGN := $(DESIGN_$(GRADE))
TILE_DESIGN := designs/mlse_tile$(SUFFIX).json

# Keep the bad inputs on the released grade, whatever GRADE is
RELEASED_BUILD := $(BUILD_900m)
RELEASED_PERIOD_PS := $(shell awk '$$1 == "period_ps" { value = $$2 } END { print value }' flow/mlse.cfg)

.PHONY: checks check-scan-mlse_tile check-scan-mlse \
  check-four-state check-flat-timing check-flat-timing-routed check-flat-timing-placed check-ir \
  check-gate-assembled check-pin-order check-handoff-sdc check-gate-mutants \
  test-view-edges-bad test-checks-bad test-scan-bad test-four-state-bad test-vt-bad test-flat-timing-bad test-ir-bad \
  test-gate-assembled-bad test-pin-order-bad test-handoff-sdc-bad test-gate-mutants-bad test-eco-access-bad

checks: check-scan-mlse_tile check-scan-mlse check-four-state check-vt-mlse_tile check-vt-mlse check-flat-timing check-ir \
  check-gate-assembled check-pin-order check-handoff-sdc check-gate-mutants check-routed-mlse_tile check-routed-mlse \
  check-view-edges-mlse_tile check-view-edges-mlse

# expect_failure NAME,PATTERN,COMMAND: pass only when the command fails and prints PATTERN
expect_failure = @echo "[checks] $(1) on a bad input"; mkdir -p $(CHECK_LOGS); \
  if $(3) > $(CHECK_LOGS)/$(1).log 2>&1; then \
    tail -20 $(CHECK_LOGS)/$(1).log; echo "[checks] $(1) passed a bad input"; exit 1; \
  elif ! grep -q "$(2)" $(CHECK_LOGS)/$(1).log; then \
    tail -20 $(CHECK_LOGS)/$(1).log; echo "[checks] $(1) failed for another reason"; exit 1; \
  else \
    grep -E "FAIL|cannot run" $(CHECK_LOGS)/$(1).log; echo "[checks] $(1): bad input rejected as expected"; \
  fi

# Scan shift and Vt mix of each level, on the database of CHECK_STAGE
check-scan-mlse_tile: $(B)/mlse_tile/$(CHECK_STAGE).odb
	$(PYTHON) scripts/scan_shift.py --level mlse_tile --stage $(CHECK_STAGE) --build-root $(B) \
	  --build $(CHECK_DIR)/scan_mlse_tile --jobs $(CHECK_JOBS)

check-scan-mlse: $(B)/mlse/$(CHECK_STAGE).odb $(B)/mlse_tile/$(CHECK_STAGE).odb
	$(PYTHON) scripts/scan_shift.py --level mlse --block mlse_tile --stage $(CHECK_STAGE) --build-root $(B) \
	  --build $(CHECK_DIR)/scan_mlse --jobs $(CHECK_JOBS)

check-vt-%: $(B)/%/$(CHECK_STAGE).odb
	$(OPENROAD) -python -no_init -threads 1 scripts/vt_mix.py --odb $<

# Report the mix and leakage without judging them, as before a Vt swap
report-vt-%: $(B)/%/$(CHECK_STAGE).odb
	$(OPENROAD) -python -no_init -threads 1 scripts/vt_mix.py --odb $< --report-only

check-four-state:
	$(PYTHON) scripts/four_state.py --design $(TOP_DESIGN) --build $(CHECK_DIR)/four_state

# Flat timing reads both levels' netlists and parasitics from their sign-off runs
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --source signoff --run-suffix "$(SUFFIX)$(SIGNOFF_SUFFIX)" --period-ps $(PERIOD_PS) \
	  --build $(CHECK_DIR)/flat --jobs $(CHECK_JOBS)

# The same on the flow's own final netlists and parasitics
check-flat-timing-routed: $(B)/mlse/final.odb $(B)/mlse_tile/final.odb
	$(PYTHON) scripts/flat_timing.py --source flow --build-root $(B) --period-ps $(PERIOD_PS) \
	  --build $(CHECK_DIR)/flat --jobs $(CHECK_JOBS)

# Until the levels are routed, time the placed netlists without parasitics
check-flat-timing-placed: $(B)/mlse/place.odb $(B)/mlse_tile/place.odb
	$(PYTHON) scripts/flat_timing.py --source place --no-parasitics --build-root $(B) --period-ps $(PERIOD_PS) \
	  --build $(CHECK_DIR)/flat --jobs $(CHECK_JOBS)

check-ir:
	$(PYTHON) scripts/ir_share.py --top mlse$(SUFFIX) --block mlse_tile$(SUFFIX) \
	  --top-report build/signoff/mlse$(SUFFIX)$(SIGNOFF_SUFFIX)/report.json \
	  --block-report build/signoff/mlse_tile$(SUFFIX)$(SIGNOFF_SUFFIX)/report.json

# The top's bench on the final netlists of both levels, the tile's netlist in
# all eight places. The netlists are read as they stand, and not rebuilt.
check-gate-assembled:
	$(PYTHON) scripts/gate_assembled.py --build-root $(B) --design $(TOP_DESIGN) --period-ns $(PERIOD_NS) \
	  --build $(CHECK_DIR)/gate_assembled --jobs $(CHECK_JOBS)

# Hold at each data input of the routed level at FF, at edges up to the views'
# limit, against the ideal edge that its FF view is written at
check-view-edges-%: $(B)/%/final.odb
	@mkdir -p $(CHECK_DIR)/view_edges
	$($*_ENV) EDGE_REPORT=$(CHECK_DIR)/view_edges/$*.txt $(OPENROAD) -no_init -exit scripts/view_edge_hold.tcl \
	  > $(CHECK_DIR)/view_edges/$*.log 2>&1 || { tail -5 $(CHECK_DIR)/view_edges/$*.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(CHECK_DIR)/view_edges/$*.log

# Hand-off pin order and integrator constraints
check-pin-order: $(B)/mlse/handoff/mlse.pins.csv
	$(PYTHON) scripts/check_pin_order.py --pins $<

check-handoff-sdc: $(B)/mlse/handoff/mlse.func.sdc $(B)/mlse/handoff/mlse.shift.sdc
	$(PYTHON) scripts/check_handoff_sdc.py --level mlse --build-root $(B) --settings "$(strip $(call grade_settings,mlse))" \
	  --period-ps $(PERIOD_PS) --build $(CHECK_DIR)/handoff_sdc --jobs $(CHECK_JOBS)

# Each check must fail once on a bad input
test-checks-bad: test-view-edges-bad test-scan-bad test-four-state-bad test-vt-bad test-flat-timing-bad test-ir-bad \
  test-gate-assembled-bad test-pin-order-bad test-handoff-sdc-bad test-gate-mutants-bad test-eco-access-bad

test-scan-bad:
	$(call expect_failure,scan_cut_chain,the chain reaches nothing after first1,\
	  $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_bad/cut_chain.v --top cut_chain \
	  --build $(CHECK_DIR)/scan_cut_chain --jobs $(CHECK_JOBS))
	$(call expect_failure,scan_missing_port,has no output scan_out\[2\],\
	  $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_bad/missing_port.v --top missing_port \
	  --build $(CHECK_DIR)/scan_missing_port --jobs $(CHECK_JOBS))
	$(call expect_failure,scan_no_enable,the pattern never leaves the chain,\
	  $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_bad/no_enable.v --top no_enable \
	  --build $(CHECK_DIR)/scan_no_enable --jobs $(CHECK_JOBS))

# A view claimed at the limit edge: the ideal edge gives less hold slack
test-view-edges-bad: $(RELEASED_BUILD)/mlse_tile/final.odb
	$(call expect_failure,view_edges_at_limit,FAIL view edges,\
	  BUILD_DIR=$(RELEASED_BUILD)/mlse_tile SETTINGS=flow/mlse_tile.cfg NUM_CORES=1 BLOCKS_DIR=$(RELEASED_BUILD) \
	  SDC_FUNC=constraints/mlse_tile.func.sdc SDC_SHIFT=constraints/mlse_tile.shift.sdc VIEW_EDGE=100 \
	  EDGE_REPORT=$(CHECK_DIR)/view_edges_bad.txt $(OPENROAD) -no_init -exit scripts/view_edge_hold.tcl)

test-four-state-bad:
	$(call expect_failure,four_state_x_inputs,X on ring_out_valid,\
	  $(PYTHON) scripts/four_state.py --plusarg x_inputs --build $(CHECK_DIR)/four_state_bad)

# The database and placement tests read the placed levels as they stand, and
# do not build them
test-vt-bad:
	@mkdir -p $(CHECK_DIR)/vt_bad $(CHECK_LOGS)
	$(OPENROAD) -python -no_init -threads 1 tests/cases/vt_mix_bad/all_slvt.py $(RELEASED_BUILD)/mlse_tile/place.odb \
	  $(CHECK_DIR)/vt_bad/all_slvt.odb \
	  > $(CHECK_LOGS)/vt_all_slvt.log 2>&1
	$(call expect_failure,vt_mix_all_slvt,SLVT 100.0%,\
	  $(OPENROAD) -python -no_init -threads 1 scripts/vt_mix.py --odb $(CHECK_DIR)/vt_bad/all_slvt.odb)

test-flat-timing-bad:
	$(call expect_failure,flat_timing_margin,flat_timing: FAIL without parasitics,\
	  $(PYTHON) scripts/flat_timing.py --source place --no-parasitics --mode func --corner SS \
	  --build-root $(RELEASED_BUILD) --period-ps $(RELEASED_PERIOD_PS) \
	  --sdc func=tests/cases/flat_timing_bad/mlse.func.sdc --build $(CHECK_DIR)/flat_bad)

test-ir-bad:
	$(call expect_failure,ir_share_over,sum over 3%,\
	  $(PYTHON) scripts/ir_share.py --top-report tests/cases/ir_share_bad/mlse.json \
	  --block-report tests/cases/ir_share_bad/mlse_tile.json)

# A tile netlist with the AND gate of one sample bit turned into an OR, in
# all eight places
test-gate-assembled-bad:
	@mkdir -p $(CHECK_DIR)/gate_assembled_bad
	$(PYTHON) tests/cases/gate_assembled_bad/and_to_or.py $(RELEASED_BUILD)/mlse_tile/final.v \
	  $(CHECK_DIR)/gate_assembled_bad/mlse_tile.v
	$(call expect_failure,gate_assembled_and_to_or,BENCH FAIL,\
	  $(PYTHON) scripts/gate_assembled.py --build-root $(RELEASED_BUILD) \
	  --tile-netlist $(CHECK_DIR)/gate_assembled_bad/mlse_tile.v \
	  --test +test=workload --build $(CHECK_DIR)/gate_assembled_bad --jobs $(CHECK_JOBS))

test-pin-order-bad:
	$(call expect_failure,pin_order_swapped_lanes,FAIL south: out of order,\
	  $(PYTHON) scripts/check_pin_order.py --pins tests/cases/pin_order_bad/mlse.pins.csv)

# The functional SDC with the helper dropped and its delays left as written,
# so that they count from the clock's edge at the port. The period goes in as
# a number, as in a real hand-off file.
test-handoff-sdc-bad:
	@mkdir -p $(CHECK_DIR)/handoff_sdc_bad
	sed -e '/^source .*sdc\.tcl/d' -e 's/\[at_mean_arrival \([a-z_]*\)\]/{-clock \1}/' \
	  -e 's/\$$::env(CLOCK_PERIOD_PS)/$(RELEASED_PERIOD_PS)/g' \
	  constraints/mlse.func.sdc > $(CHECK_DIR)/handoff_sdc_bad/mlse.func.sdc
	$(call expect_failure,handoff_sdc_unresolved,handoff_sdc: FAIL,\
	  $(PYTHON) scripts/check_handoff_sdc.py --level mlse --mode func --build-root $(RELEASED_BUILD) \
	  --handoff func=$(CHECK_DIR)/handoff_sdc_bad/mlse.func.sdc --build $(CHECK_DIR)/handoff_sdc_bad --jobs $(CHECK_JOBS))

# The tile's gate-enable mutants, each in a copy of the RTL, against the
# gate-rule assertions that the sign-off mutant runs leave out
check-gate-mutants:
	$(PYTHON) scripts/gate_mutants.py --design $(TILE_DESIGN) --period-ns $(PERIOD_NS) \
	  --build $(CHECK_DIR)/gate_mutants --jobs $(CHECK_JOBS)

test-gate-mutants-bad:
	$(call expect_failure,gate_mutants_unseen,FAIL: mutant14,\
	  $(PYTHON) scripts/gate_mutants.py --mutants tests/cases/gate_mutants_bad/mutants.toml \
	  --build $(CHECK_DIR)/gate_mutants_bad --jobs $(CHECK_JOBS))

# The ECO pin-access report must refuse a database that the router has not
# routed, which holds no access points to compare with
test-eco-access-bad: $(RELEASED_BUILD)/mlse_tile/global_route.odb
	@mkdir -p $(CHECK_DIR)/eco_access_bad
	$(call expect_failure,eco_access_unrouted,eco_access: the database holds no access points,\
	  BUILD_DIR=$(CHECK_DIR)/eco_access_bad ECO_ACCESS_INPUT=$< ECO_ACCESS_OUTPUT=$(CHECK_DIR)/eco_access_bad/nets.txt \
	  $(OPENROAD) -python -no_init -threads 1 flow/eco_access.py)
