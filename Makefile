DESIGN   ?= rawson_dma
CONFIG   ?= design.json
BUILD    ?= build/$(DESIGN)
VIEWS    ?= $(BUILD)/views
PLATFORM ?= build/platform/asap7
THREADS  ?= 8
# Detailed routing took 1 h 46 min on twelve threads (r19) and passed 2 h on eight (r23).
STAGE_TIMEOUT ?= 4h
PLACE_TIMING ?= 1

export DESIGN BUILD PLATFORM THREADS PLACE_TIMING
export RTL_FILES := $(shell jq -r '.files[]' $(CONFIG))

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all platform synth units floorplan pdn scan global stitch place clock route eco final views gds image \
  check-shape check-floorplan early signoff checks scan-shift four-state clock-metrics reorder-read \
  completion-latency utilization model ci ci-front ci-flow ci-early ci-place FORCE

STAMP    := flow/stamp.sh
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs
OPENROAD := timeout $(STAGE_TIMEOUT) openroad -no_init -exit
COMMON   := flow/settings/common.tcl constraints/func.sdc

all: place

platform: $(PLATFORM)/REMOVED
synth: $(BUILD)/1_synth.v
units: $(BUILD)/reports/synth_units.txt
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
global: $(BUILD)/5_global.odb
stitch: $(BUILD)/6_stitch.odb
place: $(BUILD)/7_placed.odb
clock: $(BUILD)/9_clock_repair.odb
route: $(BUILD)/11_detail_route.odb
eco: $(BUILD)/12_eco.odb
final: $(BUILD)/final.odb
views: $(VIEWS)/SHA256SUMS
gds: $(BUILD)/final.gds

# every stage reruns when the content of its inputs changes, not their dates
$(STAMPS)/platform: FORCE
	@$(STAMP) $@ flow/platform.tcl

$(PLATFORM)/REMOVED: $(STAMPS)/platform
	tclsh flow/platform.tcl $(PLATFORM)

$(STAMPS)/synth: $(PLATFORM)/REMOVED FORCE
	@$(STAMP) $@ $(CONFIG) $(RTL_FILES) flow/synth.tcl flow/settings/synth.tcl flow/abc.script $(PLATFORM)/REMOVED

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/reports $(LOGS)
	timeout $(STAGE_TIMEOUT) yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	SHAPE_CHECK=$@ $(OPENROAD) scripts/check_shape.tcl

$(BUILD)/reports/synth_units.txt: $(STAMPS)/synth flow/synth.tcl
	@mkdir -p $(BUILD)/reports $(LOGS)
	SYNTH_UNITS=1 timeout $(STAGE_TIMEOUT) yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_units.log > /dev/null

# one rule for each OpenROAD stage: stamp, then the script on the database before
define stage
$(STAMPS)/$(1): $(BUILD)/$(2) FORCE
	@$(STAMP) $$@ $(BUILD)/$(2) flow/$(3).tcl $(COMMON) $(4)

$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(BUILD)/reports $(LOGS)
	$(OPENROAD) flow/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log > /dev/null
	SHAPE_CHECK=$$@ $(OPENROAD) scripts/check_shape.tcl
endef

$(eval $(call stage,2_floorplan,1_synth.v,floorplan,flow/settings/floorplan.tcl))
$(eval $(call stage,3_pdn,2_floorplan.odb,pdn,flow/settings/pdn.tcl))
$(eval $(call stage,4_scan,3_pdn.odb,scan_swap,))
$(eval $(call stage,5_global,4_scan.odb,global_place,flow/settings/global_place.tcl))
$(eval $(call stage,6_stitch,5_global.odb,scan_stitch,flow/scan_chains.tcl))
$(eval $(call stage,7_placed,6_stitch.odb,detail_place,flow/settings/detail_place.tcl flow/report.tcl))
$(eval $(call stage,8_clock_tree,7_placed.odb,cts,flow/settings/detail_place.tcl flow/settings/cts.tcl flow/report.tcl))
$(eval $(call stage,8_scan_order,8_clock_tree.odb,scan_order,flow/scan_chains.tcl flow/settings/detail_place.tcl))
$(eval $(call stage,9_clock_repair,8_scan_order.odb,clock_repair,flow/settings/detail_place.tcl flow/settings/cts.tcl flow/report.tcl))
$(eval $(call stage,10_global_route,9_clock_repair.odb,global_route,flow/settings/detail_place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/report.tcl flow/eco_swap.tcl flow/useful_skew.tcl))
$(eval $(call stage,10_hold,10_global_route.odb,route_hold,flow/settings/detail_place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/report.tcl))
$(eval $(call stage,11_detail_route,10_hold.odb,detail_route,flow/settings/route.tcl flow/report.tcl))
$(eval $(call stage,12_hold,11_detail_route.odb,eco_hold,flow/eco_swap.tcl flow/settings/route.tcl flow/report.tcl))
$(eval $(call stage,12_eco,12_hold.odb,eco,flow/eco_swap.tcl flow/settings/route.tcl flow/report.tcl))

# extraction of the final database
$(STAMPS)/final: $(BUILD)/12_eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/12_eco.odb flow/final.tcl $(COMMON) flow/report.tcl

$(BUILD)/final.odb: $(STAMPS)/final
	@mkdir -p $(BUILD)/reports $(LOGS)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/13_final.log > /dev/null
	SHAPE_CHECK=$@ $(OPENROAD) scripts/check_shape.tcl

# Hand-off views, each written from a copy of the final database, which is compared with the
# original at the end: netlists, DEF, LEF abstract, Liberty at SS and FF, SDC of each mode, pin
# table and GDS, with the script that removes the withdrawn shape from an installed kit.
# Liberty at each corner from the functional mode, and the SDC of each mode
VIEW_SESSIONS := func_SS func_FF shift_SS
VIEW_INPUTS := flow/views.tcl flow/timing_view.tcl flow/view_constraints.tcl flow/gds.sh flow/platform.tcl scripts/pin_table.tcl \
  scripts/load_timing.tcl constraints/func.sdc constraints/shift.sdc flow/settings/common.tcl flow/settings/cts.tcl

$(STAMPS)/views: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(BUILD)/final.spef $(VIEW_INPUTS)

# views of the database in folder $(1), written to folder $(2) with logs in $(3)
define write_views
@mkdir -p $(3)
rm -rf $(2).partial
mkdir -p $(2).partial
cp $(1)/final.odb $(2).partial/$(DESIGN).odb
cp $(1)/final.spef $(2).partial/$(DESIGN).spef
VIEWS=$(2).partial $(OPENROAD) flow/views.tcl 2>&1 | tee $(3)/14_views.log > /dev/null
for view in $(VIEW_SESSIONS); do \
  VIEWS=$(2).partial VIEW_MODE=$${view%_*} VIEW_CORNER=$${view#*_} $(OPENROAD) flow/timing_view.tcl 2>&1 | \
    tee $(3)/14_view_$$view.log > /dev/null; \
done
PINS_ODB=$(2).partial/$(DESIGN).odb PINS_OUT=$(2).partial/$(DESIGN)_pins.csv $(OPENROAD) scripts/pin_table.tcl \
  2>&1 | tee $(3)/14_pins.log > /dev/null
timeout $(STAGE_TIMEOUT) flow/gds.sh $(2).partial/$(DESIGN).def $(2).partial/$(DESIGN).gds $(PLATFORM) 2>&1 | \
  tee $(3)/15_gds.log > /dev/null
rm $(2).partial/klayout.lyt
cp flow/platform.tcl $(2).partial/remove_fakeram_256x128.tcl
cmp $(1)/final.odb $(2).partial/$(DESIGN).odb
cd $(2).partial && sha256sum * > SHA256SUMS.partial && mv SHA256SUMS.partial SHA256SUMS
rm -rf $(2)
mv $(2).partial $(2)
endef

$(VIEWS)/SHA256SUMS: $(STAMPS)/views
	$(call write_views,$(BUILD),$(VIEWS),$(LOGS))

# the sign-off command reads the GDS of the views
$(BUILD)/final.gds: $(VIEWS)/SHA256SUMS
	cp $(VIEWS)/$(DESIGN).gds $@

# picture of the final database for the README (fillers left out)
image: doc/layout.png

doc/layout.png: $(BUILD)/final.odb flow/layout_boxes.tcl flow/layout_image.py
	BOXES_ODB=$< BOXES_OUT=$(BUILD)/reports/final.boxes $(OPENROAD) flow/layout_boxes.tcl > $(LOGS)/layout_boxes.log
	timeout 10m $(PYTHON_EXE) flow/layout_image.py $(BUILD)/reports/final.boxes $@

check-shape:
	SHAPE_CHECK="$(wildcard $(BUILD)/1_synth.v $(BUILD)/*.odb)" $(OPENROAD) scripts/check_shape.tcl

check-floorplan: $(BUILD)/7_placed.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/7_placed.odb
	signoff run signoff/$(DESIGN).toml --early $<

# the whole sign-off from a clean checkout: every stage to GDS and the views, the sign-off
# command in both modes at every corner, then the project's own checks, each run to its verdict
SIGNOFF_ARGS ?=

signoff: final views gds
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/$(DESIGN) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# targets that the sign-off command does not measure, on the final database
CHECK_ODB ?= $(BUILD)/final.odb
CHECK_SPEF ?= $(BUILD)/final.spef

checks: scan-shift four-state clock-metrics reorder-read completion-latency utilization
	SHAPE_CHECK="$(BUILD)/1_synth.v $(CHECK_ODB)" $(OPENROAD) scripts/check_shape.tcl

scan-shift: $(CHECK_ODB)
	SCAN_WORK=$(BUILD)/scan_shift timeout 1h scripts/scan_shift.sh $(CHECK_ODB) $(BUILD)/scan_chains.txt

four-state: $(BUILD)/1_synth.v $(CHECK_ODB)
	FOUR_STATE_WORK=$(BUILD)/four_state timeout 30m scripts/four_state.sh $(BUILD)/1_synth.v
	FOUR_STATE_WORK=$(BUILD)/four_state_final timeout 30m scripts/four_state.sh $(CHECK_ODB)

clock-metrics: $(CHECK_ODB)
	CLOCK_ODB=$(CHECK_ODB) TIMING_SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/clock_metrics.tcl

reorder-read: $(CHECK_ODB)
	REORDER_ODB=$(CHECK_ODB) TIMING_SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/reorder_read.tcl

completion-latency:
	timeout 30m tests/unit/reorder/run.sh

utilization: $(CHECK_ODB)
	UTILIZATION_ODB=$(CHECK_ODB) $(OPENROAD) scripts/utilization.tcl

model:
	$(MAKE) -C model model

# Landing checks: the sign-off front with coverage and mutants beside the flow through
# placement. Once the scan chains are stitched, the early constraint and tap checks run on that
# database while placement goes on to the withdrawn-shape, floorplan and scan checks, whose
# keep-out rule needs legal positions. CI builds in a folder of its own and leaves out the
# timing work of placement (PLACE_TIMING=0), which took most of the flow's time and which no
# landing check reads, so a later make signoff never takes these databases.
# The front takes CI_JOBS cores and the flow at most twice CI_THREADS, twelve of the fifteen.
# The front gets more: on four cores (CI_JOBS=2, CI_THREADS=1) it took 31.6 minutes and the
# flow 19, and synthesis, floorplan and power grid run on one core whatever the flow's share.
CI_BUILD   ?= build/ci/$(DESIGN)
CI_JOBS    ?= 6
CI_THREADS ?= 3
CI_FLOW    := BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) PLACE_TIMING=0

ci:
	$(MAKE) -j3 ci-front ci-early ci-place

ci-front:
	signoff run signoff/$(DESIGN).toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/front

ci-flow:
	$(MAKE) stitch $(CI_FLOW)

ci-early: ci-flow
	signoff run signoff/$(DESIGN).toml -j $(CI_THREADS) --early $(CI_BUILD)/6_stitch.odb

ci-place: ci-flow
	$(MAKE) place $(CI_FLOW)
	SHAPE_CHECK="$(CI_BUILD)/1_synth.v $(CI_BUILD)/7_placed.odb" $(OPENROAD) scripts/check_shape.tcl
	CHECK_ODB=$(CI_BUILD)/7_placed.odb $(OPENROAD) scripts/check_floorplan.tcl

FORCE:
