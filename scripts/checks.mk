# Project checks beyond sign-off

CHECK_STAGE ?= final
CHECK_JOBS ?= 4
CHECK_LOGS := build/checks/logs

.PHONY: checks check-scan-mlse_tile check-scan-mlse \
  check-four-state check-flat-timing check-flat-timing-routed check-flat-timing-placed check-ir \
  test-checks-bad test-scan-bad test-four-state-bad test-vt-bad test-flat-timing-bad test-ir-bad

checks: check-scan-mlse_tile check-scan-mlse check-four-state check-vt-mlse_tile check-vt-mlse check-flat-timing check-ir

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
check-scan-mlse_tile: build/mlse_tile/$(CHECK_STAGE).odb
	$(PYTHON) scripts/scan_shift.py --level mlse_tile --stage $(CHECK_STAGE) --jobs $(CHECK_JOBS)

check-scan-mlse: build/mlse/$(CHECK_STAGE).odb build/mlse_tile/$(CHECK_STAGE).odb
	$(PYTHON) scripts/scan_shift.py --level mlse --block mlse_tile --stage $(CHECK_STAGE) --jobs $(CHECK_JOBS)

check-vt-%: build/%/$(CHECK_STAGE).odb
	$(OPENROAD) -python -no_init -threads 1 scripts/vt_mix.py --odb $<

# Report the mix and leakage without judging them, as before a Vt swap
report-vt-%: build/%/$(CHECK_STAGE).odb
	$(OPENROAD) -python -no_init -threads 1 scripts/vt_mix.py --odb $< --report-only

check-four-state:
	$(PYTHON) scripts/four_state.py

# Flat timing reads both levels' netlists and parasitics from their sign-off runs
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --source signoff --jobs $(CHECK_JOBS)

# The same on the flow's own final netlists and parasitics
check-flat-timing-routed: build/mlse/final.odb build/mlse_tile/final.odb
	$(PYTHON) scripts/flat_timing.py --source flow --jobs $(CHECK_JOBS)

# Until the levels are routed, time the placed netlists without parasitics
check-flat-timing-placed: build/mlse/place.odb build/mlse_tile/place.odb
	$(PYTHON) scripts/flat_timing.py --source place --no-parasitics --jobs $(CHECK_JOBS)

check-ir:
	$(PYTHON) scripts/ir_share.py

# Each check must fail once on a bad input
test-checks-bad: test-scan-bad test-four-state-bad test-vt-bad test-flat-timing-bad test-ir-bad

test-scan-bad:
	$(call expect_failure,scan_cut_chain,the chain reaches nothing after first1,\
	  $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_bad/cut_chain.v --top cut_chain --jobs $(CHECK_JOBS))
	$(call expect_failure,scan_missing_port,has no output scan_out\[2\],\
	  $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_bad/missing_port.v --top missing_port --jobs $(CHECK_JOBS))
	$(call expect_failure,scan_no_enable,the pattern never leaves the chain,\
	  $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_bad/no_enable.v --top no_enable --jobs $(CHECK_JOBS))

test-four-state-bad:
	$(call expect_failure,four_state_x_inputs,X on ring_out_valid,\
	  $(PYTHON) scripts/four_state.py --plusarg x_inputs --build build/checks/four_state_bad)

# The database and placement tests read the placed levels as they stand, and
# do not build them
test-vt-bad:
	@mkdir -p build/checks/vt_bad $(CHECK_LOGS)
	$(OPENROAD) -python -no_init -threads 1 tests/cases/vt_mix_bad/all_slvt.py build/mlse_tile/place.odb \
	  build/checks/vt_bad/all_slvt.odb \
	  > $(CHECK_LOGS)/vt_all_slvt.log 2>&1
	$(call expect_failure,vt_mix_all_slvt,SLVT 100.0%,\
	  $(OPENROAD) -python -no_init -threads 1 scripts/vt_mix.py --odb build/checks/vt_bad/all_slvt.odb)

test-flat-timing-bad:
	$(call expect_failure,flat_timing_margin,flat_timing: FAIL without parasitics,\
	  $(PYTHON) scripts/flat_timing.py --source place --no-parasitics --mode func --corner SS \
	  --sdc func=tests/cases/flat_timing_bad/mlse.func.sdc --build build/checks/flat_bad)

test-ir-bad:
	$(call expect_failure,ir_share_over,sum over 3%,\
	  $(PYTHON) scripts/ir_share.py --top-report tests/cases/ir_share_bad/mlse.json \
	  --block-report tests/cases/ir_share_bad/mlse_tile.json)
