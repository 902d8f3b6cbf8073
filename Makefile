# MLSE detector build

NUM_CORES ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD flow folder whose platforms/asap7 holds the kit)
endif
export FLOW_HOME
export QT_QPA_PLATFORM ?= offscreen

# Speed grade. 900m is the released grade and 1g the 1 GHz one. Both build
# from the same stages, each in a folder of its own, with the grade's settings
# file read over each level's and sign-off names ending in the grade's suffix.
GRADE ?= 900m
GRADES := 900m 1g
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES))
endif
BUILD_900m := build
BUILD_1g := build/1g
SUFFIX_900m :=
SUFFIX_1g := _1g
B := $(BUILD_$(GRADE))
SUFFIX := $(SUFFIX_$(GRADE))
grade_settings = flow/$(1).cfg $(wildcard flow/$(1).$(GRADE).cfg)
setting_of = $(shell awk '$$1 == "$(2)" { value = $$2 } END { print value }' $(call grade_settings,$(1)))
PERIOD_PS := $(call setting_of,mlse,period_ps)
PERIOD_NS := $(shell awk 'BEGIN { print $(PERIOD_PS) / 1000 }')

PACKAGE := rtl/mlse_pkg.sv
RTL_mlse_tile := $(PACKAGE) rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/mlse_tile.sv
BLOCK_RTL_mlse := $(RTL_mlse_tile)
RTL_mlse := $(PACKAGE) $(filter-out $(PACKAGE) rtl/mlse_tile.sv rtl/tile_%.sv,$(sort $(wildcard rtl/*.sv)))

STAMP := $(PYTHON) flow/stamp.py
STAGE_COMMON := flow/kit.tcl flow/stage.tcl flow/settings.py
BLOCK_VIEWS_mlse := $(B)/mlse_tile/mlse_tile.lef $(B)/mlse_tile/mlse_tile_ss.lib $(B)/mlse_tile/mlse_tile_ff.lib \
  $(B)/mlse_tile/mlse_tile_tt.lib
BLOCK_GDS_mlse := $(B)/mlse_tile/final.gds
CORNER_COMMON := flow/corners.tcl flow/report_cells.tcl

# The top's data ports lie far from its tree's trunk, so its ECO ends by
# pulling late port leaves up the tree (flow/eco_skew.sh)
ECO_SKEW_mlse := flow/eco_skew.sh flow/port_skew.tcl
KLAYOUT ?= klayout

.PHONY: all tile top views handoff signoff ci ci-early ci-flow test-model test-floorplan-bad record FORCE
.DELETE_ON_ERROR:

all: tile

# Runs of the top's bench beyond the sign-off bench's twelve
include scripts/bench.mk

# run LEVEL,STAGE,COMMAND: log a stage and show the log's tail if it fails
run = @echo "[$(1)] $(2)"; mkdir -p $(B)/$(1)/logs; \
  ( $(3) ) > $(B)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(B)/$(1)/logs/$(2).log; exit 1; }

# Stages of one level. Each stage reruns when the content of its inputs
# changes, which its stamp records.
define level
$(1)_ENV := BUILD_DIR=$(B)/$(1) SETTINGS="$(call grade_settings,$(1))" NUM_CORES=$(NUM_CORES) BLOCKS_DIR=$(B) \
  SDC_FUNC=constraints/$(1).func.sdc SDC_SHIFT=constraints/$(1).shift.sdc

$(B)/$(1)/stamps:
	@mkdir -p $$@

$(B)/$(1)/stamps/synth: $$(RTL_$(1)) $$(BLOCK_RTL_$(1)) flow/synth.tcl flow/kit.tcl $$(call grade_settings,$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/synth.v: $(B)/$(1)/stamps/synth
	$$(call run,$(1),synth,$$($(1)_ENV) RTL_FILES="$$(RTL_$(1))" BLOCK_RTL_FILES="$$(BLOCK_RTL_$(1))" \
	  $$(YOSYS) -c flow/synth.tcl)

$(B)/$(1)/stamps/floorplan: $(B)/$(1)/synth.v constraints/$(1).func.sdc flow/floorplan.tcl flow/pins.py \
  $$(wildcard flow/$(1).outline.tcl flow/$(1).macros.tcl) $(STAGE_COMMON) $$(call grade_settings,$(1)) flow/outline.cfg $$(BLOCK_VIEWS_$(1)) \
  FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/floorplan.odb: $(B)/$(1)/stamps/floorplan
	$$(call run,$(1),floorplan,$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/floorplan.tcl && \
	  $$($(1)_ENV) $$(OPENROAD) -python -no_init flow/pins.py)

$(B)/$(1)/stamps/pdn: $(B)/$(1)/floorplan.odb flow/pdn.tcl flow/$(1).grid.tcl $(STAGE_COMMON) $$(call grade_settings,$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/pdn.odb: $(B)/$(1)/stamps/pdn
	$$(call run,$(1),pdn,$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/pdn.tcl)

$(B)/$(1)/stamps/scan: $(B)/$(1)/pdn.odb flow/scan_swap.py FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/scan.odb: $(B)/$(1)/stamps/scan
	$$(call run,$(1),scan,$$($(1)_ENV) $$(OPENROAD) -python -no_init flow/scan_swap.py)

$(B)/$(1)/stamps/global_place: $(B)/$(1)/scan.odb constraints/$(1).func.sdc flow/global_place.tcl \
  flow/scan_stitch.py $(STAGE_COMMON) $$(call grade_settings,$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/stitched.odb: $(B)/$(1)/stamps/global_place
	$$(call run,$(1),global_place,$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/global_place.tcl && \
	  $$($(1)_ENV) $$(OPENROAD) -python -no_init flow/scan_stitch.py)

$(B)/$(1)/stamps/place: $(B)/$(1)/stitched.odb constraints/$(1).func.sdc flow/place.tcl \
  flow/report_cells.tcl flow/picture.tcl $(STAGE_COMMON) $$(call grade_settings,$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/place.odb: $(B)/$(1)/stamps/place
	$$(call run,$(1),place,$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/place.tcl)

$(B)/$(1)/stamps/tree: $(B)/$(1)/place.odb constraints/$(1).func.sdc flow/tree.tcl flow/tree_mirror.tcl \
  $$(wildcard flow/$(1).tree.tcl) \
  $(CORNER_COMMON) $(STAGE_COMMON) $$(call grade_settings,$(1)) $$(BLOCK_VIEWS_$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/tree.odb: $(B)/$(1)/stamps/tree
	$$(call run,$(1),tree,$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/tree.tcl && \
	  $$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/tree_mirror.tcl)

$(B)/$(1)/stamps/global_route: $(B)/$(1)/tree.odb constraints/$(1).func.sdc flow/global_route.tcl \
  $(CORNER_COMMON) $(STAGE_COMMON) $$(call grade_settings,$(1)) $$(BLOCK_VIEWS_$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/global_route.odb: $(B)/$(1)/stamps/global_route
	$$(call run,$(1),global_route,$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/global_route.tcl)

$(B)/$(1)/stamps/route: $(B)/$(1)/global_route.odb flow/route.tcl $(STAGE_COMMON) $$(call grade_settings,$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/route.odb: $(B)/$(1)/stamps/route
	$$(call run,$(1),route,$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/route.tcl)

# ECO on the routed level, in passes until hold is met (flow/eco_stage.sh):
# slew and hold repair on the extracted wires, and the touched nets routed
# again in sessions of their own (flow/eco_route.sh), with the nets that
# flow/eco_access.py lists taken up too
$(B)/$(1)/stamps/eco: $(B)/$(1)/route.odb constraints/$(1).func.sdc flow/eco_stage.sh flow/eco.tcl flow/extract.tcl \
  flow/eco_access.py flow/eco_route.tcl flow/eco_route.sh $$(ECO_SKEW_$(1)) \
  $(CORNER_COMMON) $(STAGE_COMMON) $$(call grade_settings,$(1)) $$(BLOCK_VIEWS_$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/eco.odb: $(B)/$(1)/stamps/eco
	$$(call run,$(1),eco,$$($(1)_ENV) flow/eco_stage.sh $$(OPENROAD) $$(if $$(ECO_SKEW_$(1)),&& \
	  $$($(1)_ENV) flow/eco_skew.sh $$(OPENROAD)))

# Vt recovery: logic cells with setup slack to spare go back to RVT
$(B)/$(1)/stamps/vt: $(B)/$(1)/eco.odb constraints/$(1).func.sdc flow/vt.tcl \
  $(CORNER_COMMON) $(STAGE_COMMON) $$(call grade_settings,$(1)) $$(BLOCK_VIEWS_$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/vt.odb: $(B)/$(1)/stamps/vt
	$$(call run,$(1),vt,$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/vt.tcl)

# Fill, the final database, DEF, netlist and parasitics
$(B)/$(1)/stamps/final: $(B)/$(1)/vt.odb constraints/$(1).func.sdc flow/finish.tcl flow/picture.tcl \
  $(CORNER_COMMON) $(STAGE_COMMON) $$(call grade_settings,$(1)) $$(BLOCK_VIEWS_$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/final.odb: $(B)/$(1)/stamps/final
	$$(call run,$(1),final,$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/finish.tcl)

# The closed database before Vt recovery, finished in the same way into
# closed/ as the frozen start of the Vt ECO. The finishing script reads
# vt.odb and the routing summaries of its own folder, so these are linked
# there to the closed ones.
$(B)/$(1)/stamps/closed: $(B)/$(1)/eco.odb constraints/$(1).func.sdc flow/finish.tcl flow/picture.tcl \
  $(CORNER_COMMON) $(STAGE_COMMON) $$(call grade_settings,$(1)) $$(BLOCK_VIEWS_$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/closed/final.odb: $(B)/$(1)/stamps/closed
	@mkdir -p $(B)/$(1)/closed/reports
	@ln -sfn ../eco.odb $(B)/$(1)/closed/vt.odb
	@ln -sfn ../global_route_summary.txt $(B)/$(1)/closed/global_route_summary.txt
	@ln -sfn ../route_summary.txt $(B)/$(1)/closed/route_summary.txt
	$$(call run,$(1),closed,$$(subst BUILD_DIR=$(B)/$(1),BUILD_DIR=$(B)/$(1)/closed,$$($(1)_ENV)) \
	  $$(OPENROAD) -no_init -exit flow/finish.tcl)

$(B)/$(1)/stamps/closed_gds: $(B)/$(1)/closed/final.odb flow/stream.py $$(BLOCK_GDS_$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/closed/final.gds: $(B)/$(1)/stamps/closed_gds
	$$(call run,$(1),closed_gds,$$(KLAYOUT) -zz -rd platform=$$(FLOW_HOME)/platforms/asap7 -rd design=$(1) \
	  -rd build=$(B)/$(1)/closed -r flow/stream.py)

# GDS from the final DEF, with the cells' and blocks' layouts merged
$(B)/$(1)/stamps/gds: $(B)/$(1)/final.odb flow/stream.py $$(BLOCK_GDS_$(1)) FORCE | $(B)/$(1)/stamps
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
$(B)/$(1)/final.gds: $(B)/$(1)/stamps/gds
	$$(call run,$(1),gds,$$(KLAYOUT) -zz -rd platform=$$(FLOW_HOME)/platforms/asap7 -rd design=$(1) \
	  -rd build=$(B)/$(1) -r flow/stream.py)

# Constraint, supply and floorplan checks on the globally placed level
check-constraints-$(1): $(B)/$(1)/stitched.odb
	$$(call run,$(1),check_func,$$($(1)_ENV) CHECK_ODB=$$< CHECK_MODE=func CHECK_SDC=constraints/$(1).func.sdc \
	  $$(OPENROAD) -no_init -exit flow/check_constraints.tcl)
	$$(call run,$(1),check_shift,$$($(1)_ENV) CHECK_ODB=$$< CHECK_MODE=shift CHECK_SDC=constraints/$(1).shift.sdc \
	  $$(OPENROAD) -no_init -exit flow/check_constraints.tcl)

check-floorplan-$(1): $(B)/$(1)/stitched.odb
	$$(call run,$(1),check_floorplan,$$(OPENROAD) -python -no_init scripts/check_floorplan.py \
	  --odb $$< --settings "$$(strip $$(call grade_settings,$(1)))" --limits signoff/$(1)$(SUFFIX).limits.toml)
	@tail -1 $(B)/$(1)/logs/check_floorplan.log

# The same check on the routed level, with utilization held to the target
check-routed-$(1): $(B)/$(1)/final.odb
	$$(call run,$(1),check_routed,$$(OPENROAD) -python -no_init scripts/check_floorplan.py \
	  --odb $$< --settings "$$(strip $$(call grade_settings,$(1)))" --limits signoff/$(1)$(SUFFIX).limits.toml --routed)
	@tail -1 $(B)/$(1)/logs/check_routed.log

# Nets whose wires end on a pin in a global-route cell without that pin's
# access point, which the ECO's router cannot take up again (runs/eco_access.rst)
report-eco-access-$(1): $(B)/$(1)/route.odb
	$$(call run,$(1),eco_access,BUILD_DIR=$(B)/$(1) ECO_ACCESS_OUTPUT=$(B)/$(1)/reports/eco_access.txt \
	  $$(OPENROAD) -python -no_init -threads 1 flow/eco_access.py)
	@tail -1 $(B)/$(1)/logs/eco_access.log

clean-$(1):
	rm -rf $(B)/$(1)

.PHONY: check-constraints-$(1) check-floorplan-$(1) check-routed-$(1) report-eco-access-$(1) clean-$(1)
endef

$(eval $(call level,mlse_tile))
$(eval $(call level,mlse))

# Tile views for the top from the routed tile, each corner in a session of
# its own; sign-off reads the typical one for power
VIEWS_ENV := $(mlse_tile_ENV) VIEW_STAGE=final
$(B)/mlse_tile/stamps/views: $(B)/mlse_tile/final.odb constraints/mlse_tile.func.sdc flow/views.tcl \
  $(STAGE_COMMON) $(call grade_settings,mlse_tile) FORCE | $(B)/mlse_tile/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/mlse_tile/mlse_tile_ss.lib $(B)/mlse_tile/mlse_tile.lef &: $(B)/mlse_tile/stamps/views
	$(call run,mlse_tile,views_ss,$(VIEWS_ENV) VIEW_CORNER=SS $(OPENROAD) -no_init -exit flow/views.tcl)
$(B)/mlse_tile/mlse_tile_ff.lib: $(B)/mlse_tile/stamps/views
	$(call run,mlse_tile,views_ff,$(VIEWS_ENV) VIEW_CORNER=FF $(OPENROAD) -no_init -exit flow/views.tcl)
$(B)/mlse_tile/mlse_tile_tt.lib: $(B)/mlse_tile/stamps/views
	$(call run,mlse_tile,views_tt,$(VIEWS_ENV) VIEW_CORNER=TT $(OPENROAD) -no_init -exit flow/views.tcl)

# Top views for the DSP's integration, in the same way as the tile's
TOP_VIEWS_ENV := $(mlse_ENV) VIEW_STAGE=final
$(B)/mlse/stamps/views: $(B)/mlse/final.odb constraints/mlse.func.sdc flow/views.tcl \
  $(STAGE_COMMON) $(call grade_settings,mlse) $(BLOCK_VIEWS_mlse) FORCE | $(B)/mlse/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/mlse/mlse_ss.lib $(B)/mlse/mlse.lef &: $(B)/mlse/stamps/views
	$(call run,mlse,views_ss,$(TOP_VIEWS_ENV) VIEW_CORNER=SS $(OPENROAD) -no_init -exit flow/views.tcl)
$(B)/mlse/mlse_ff.lib: $(B)/mlse/stamps/views
	$(call run,mlse,views_ff,$(TOP_VIEWS_ENV) VIEW_CORNER=FF $(OPENROAD) -no_init -exit flow/views.tcl)

tile: $(B)/mlse_tile/closed/final.gds $(B)/mlse_tile/final.gds views
views: $(BLOCK_VIEWS_mlse)
top: $(B)/mlse/closed/final.gds $(B)/mlse/final.gds

# Hand-off views for the DSP's integration: the top's GDS with the tiles
# merged, its LEF, SS and FF Liberty, the final netlists and SPEF of both
# levels, an SDC of each mode and the pin order. The SDC files are read back
# and timed against the flow's own before the list is printed.
HANDOFF_DIR := $(B)/mlse/handoff
HANDOFF_SDC := $(HANDOFF_DIR)/mlse.func.sdc $(HANDOFF_DIR)/mlse.shift.sdc
HANDOFF_FILES := $(B)/mlse/final.gds $(B)/mlse/mlse.lef $(B)/mlse/mlse_ss.lib $(B)/mlse/mlse_ff.lib \
  $(B)/mlse/final.v $(B)/mlse/final.spef $(B)/mlse_tile/final.v $(B)/mlse_tile/final.spef \
  $(HANDOFF_SDC) $(HANDOFF_DIR)/mlse.pins.csv

# The final stage writes the netlist and parasitics beside the database
$(B)/mlse/final.v $(B)/mlse/final.spef: $(B)/mlse/final.odb ;
$(B)/mlse_tile/final.v $(B)/mlse_tile/final.spef: $(B)/mlse_tile/final.odb ;

# Resolve the port delays of each mode on the routed tree, so that the files
# read without the sign-off installation
$(HANDOFF_DIR)/mlse.%.sdc: $(B)/mlse/final.odb constraints/mlse.%.sdc flow/handoff_sdc.tcl $(STAGE_COMMON) \
  $(call grade_settings,mlse) $(BLOCK_VIEWS_mlse)
	$(call run,mlse,handoff_sdc_$*,$(mlse_ENV) HANDOFF_MODE=$* $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl)

$(HANDOFF_DIR)/mlse.pins.csv: $(B)/mlse/final.odb flow/pin_order.py
	$(call run,mlse,pin_order,$(OPENROAD) -python -no_init -threads 1 flow/pin_order.py --odb $< --out $@)

handoff: $(HANDOFF_FILES) check-pin-order check-handoff-sdc
	@ls -l $(HANDOFF_FILES)

# CI: the model's tests, both benches and the top bench's extra runs, the tile through global placement
# with its checks, and the early sign-off of both levels of both grades
ci: test-model bench-extra ci-flow $(B)/mlse/synth.v check-four-state test-scan-bad test-four-state-bad test-ir-bad \
  check-gate-mutants test-gate-mutants-bad test-pin-order-bad
	signoff run signoff/mlse.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/ci/function
	signoff run signoff/mlse_tile.toml --only lock,design,bench -j $(NUM_CORES) --out build/ci/tile_function
	signoff run signoff/mlse_tile.toml --early $(B)/mlse_tile/stitched.odb -j $(NUM_CORES) --out build/ci/mlse_tile.early
	signoff run signoff/mlse.toml --early $(B)/mlse/synth.v -j $(NUM_CORES) --out build/ci/mlse.early
	$(MAKE) GRADE=1g ci-early

# Early sign-off of the grade's levels on their synthesized netlists
ci-early: $(B)/mlse_tile/synth.v $(B)/mlse/synth.v
	signoff run signoff/mlse_tile$(SUFFIX).toml --early $(B)/mlse_tile/synth.v -j $(NUM_CORES) \
	  --out build/ci/mlse_tile$(SUFFIX).early
	signoff run signoff/mlse$(SUFFIX).toml --early $(B)/mlse/synth.v -j $(NUM_CORES) --out build/ci/mlse$(SUFFIX).early

# Whole sign-off of both levels of the grade from a clean checkout: each
# level's closed design, then its Vt ECO, tile first, then the project's own
# checks. The Vt ECO is the released design, so its runs take the release
# bars, under which nothing may be open. make signoff signs off the 900 MHz
# grade and make signoff-1g the 1 GHz one.
# The two designs of a level can run side by side (make -j 2 signoff), each
# with NUM_CORES threads.
signoff: signoff-mlse$(SUFFIX) signoff-mlse$(SUFFIX)_vt
	$(MAKE) GRADE=$(GRADE) checks

signoff-1g:
	$(MAKE) GRADE=1g signoff

signoff-mlse_tile$(SUFFIX): tile
	signoff run signoff/mlse_tile$(SUFFIX).toml -j $(NUM_CORES)
signoff-mlse_tile$(SUFFIX)_vt: tile
	signoff run signoff/mlse_tile$(SUFFIX)_vt.toml --release -j $(NUM_CORES)
signoff-mlse$(SUFFIX): top signoff-mlse_tile$(SUFFIX) signoff-mlse_tile$(SUFFIX)_vt
	signoff run signoff/mlse$(SUFFIX).toml -j $(NUM_CORES)
signoff-mlse$(SUFFIX)_vt: top signoff-mlse_tile$(SUFFIX) signoff-mlse_tile$(SUFFIX)_vt
	signoff run signoff/mlse$(SUFFIX)_vt.toml --release -j $(NUM_CORES)

.PHONY: signoff-1g signoff-mlse_tile$(SUFFIX) signoff-mlse_tile$(SUFFIX)_vt signoff-mlse$(SUFFIX) signoff-mlse$(SUFFIX)_vt

ci-flow: $(B)/mlse_tile/stitched.odb check-constraints-mlse_tile check-floorplan-mlse_tile test-floorplan-bad

test-model:
	$(PYTHON) -m pytest -q tests

# The floorplan check must fail on a settings file with a wrong pin layer
test-floorplan-bad: $(B)/mlse_tile/stitched.odb
	@echo "[mlse_tile] floorplan check on a bad input"
	@if $(OPENROAD) -python -no_init scripts/check_floorplan.py --odb $< \
	    --settings tests/cases/floorplan_bad/mlse_tile.cfg --limits signoff/mlse_tile.limits.toml \
	    > $(B)/mlse_tile/logs/check_floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad input"; exit 1; \
	elif ! grep -q "FAIL pins" $(B)/mlse_tile/logs/check_floorplan_bad.log; then \
	  tail -20 $(B)/mlse_tile/logs/check_floorplan_bad.log; echo "the floorplan check failed for another reason"; exit 1; \
	else \
	  grep "FAIL" $(B)/mlse_tile/logs/check_floorplan_bad.log; echo "bad input rejected as expected"; \
	fi

# Append a stage of a level to the run table, from the level's own build
# folder unless RUN_BUILD names another:
# make record RUN=name LEVEL=mlse_tile STAGE=final
STAGE ?= final
record:
	$(PYTHON) flow/record_run.py --run $(RUN) --level $(LEVEL) --stage $(STAGE) $(if $(RUN_BUILD),--build $(RUN_BUILD))

FORCE:

# Project checks beyond sign-off
include scripts/checks.mk
