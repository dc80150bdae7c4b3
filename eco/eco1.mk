# Functional ECO 1 on the routed database of the frozen flow. The frozen sources stay as they
# are; the patches apply to a copy in $(ECO1)/src, whose design.json names the copy. A second
# copy, $(ECO1)/frozen, takes the bench patch alone, so that the new bench runs on the frozen RTL.
ECO1         := build/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_FROZEN  := $(ECO1)/frozen
ECO1_BENCH   := eco/eco1_bench.patch
ECO1_PATCHES := $(ECO1_BENCH) eco/eco1_rtl.patch eco/eco1_tests.patch
ECO1_SOURCES := design.json $(shell git ls-files rtl tb tests models model 2>/dev/null)

ECO1_NETLIST := $(ECO1)/synth/1_synth.v

.PHONY: eco1-src eco1-synth eco1-registers

eco1-src: $(ECO1_SRC)/design.json $(ECO1_FROZEN)/design.json
eco1-registers: $(ECO1)/reports/registers.txt

$(ECO1)/stamps/src: FORCE
	@$(STAMP) $@ $(ECO1_SOURCES) $(ECO1_PATCHES) eco/eco1_copy.sh

$(ECO1_SRC)/design.json: $(ECO1)/stamps/src
	eco/eco1_copy.sh $(ECO1_SRC) $(ECO1_PATCHES)

$(ECO1_FROZEN)/design.json: $(ECO1)/stamps/src
	eco/eco1_copy.sh $(ECO1_FROZEN) $(ECO1_BENCH)

# The frozen synthesis script on the patched RTL, in a build folder of its own. The target is
# phony, since the netlist's own rule is the frozen one under another BUILD; it reruns only
# when the copy's content changes.
eco1-synth: $(ECO1_SRC)/design.json
	$(MAKE) synth BUILD=$(ECO1)/synth CONFIG=$(ECO1_SRC)/design.json

# registers whose next state differs between the frozen and the patched netlist
$(ECO1)/stamps/registers: eco1-synth $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(BUILD)/1_synth.v $(ECO1_NETLIST) eco/compare_registers.py

$(ECO1)/reports/registers.txt: $(ECO1)/stamps/registers
	@mkdir -p $(ECO1)/reports
	timeout 30m python3 eco/compare_registers.py $(BUILD)/1_synth.v $(ECO1_NETLIST) \
	  --platform $(PLATFORM) > $@.partial
	mv $@.partial $@

# the patch's logic, mapped by the frozen synthesis script
$(ECO1)/stamps/patch: $(PLATFORM)/REMOVED FORCE
	@$(STAMP) $@ eco/eco1_patch.sv flow/synth.tcl flow/settings/synth.tcl flow/abc.script $(PLATFORM)/REMOVED

$(ECO1)/patch/1_synth.v: $(ECO1)/stamps/patch
	@mkdir -p $(ECO1)/patch/reports
	DESIGN=rdma_eco1_patch BUILD=$(ECO1)/patch RTL_FILES=eco/eco1_patch.sv THREADS=1 \
	  timeout $(STAGE_TIMEOUT) yosys -c flow/synth.tcl 2>&1 | tee $(ECO1)/patch/synth.log > /dev/null

# ECO stages on the frozen routed database
ECO1_COMMON := $(COMMON) flow/settings/route.tcl flow/report.tcl
ECO1_RUN    := ECO_BUILD=$(ECO1) $(OPENROAD)

.PHONY: eco1 eco1-route eco1-repair eco1-final eco1-views signoff-eco1 checks-eco1 model-eco1 ci-eco1

eco1: $(ECO1)/final.gds
eco1-route: $(ECO1)/13_eco1_route.odb
eco1-repair: $(ECO1)/14_eco1_repair.odb
eco1-final: $(ECO1)/final.odb
eco1-views: $(ECO1)/views/SHA256SUMS

$(ECO1)/stamps/route: $(BUILD)/final.odb $(ECO1)/patch/1_synth.v eco1-synth FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(BUILD)/scan_chains.txt $(ECO1_NETLIST) $(ECO1)/patch/1_synth.v \
	  eco/eco1_route.tcl eco/eco1_edit.tcl $(ECO1_COMMON)

$(ECO1)/13_eco1_route.odb: $(ECO1)/stamps/route
	@mkdir -p $(ECO1)/reports $(ECO1)/logs
	$(ECO1_RUN) eco/eco1_route.tcl 2>&1 | tee $(ECO1)/logs/13_eco1_route.log > /dev/null

$(ECO1)/stamps/repair: $(ECO1)/13_eco1_route.odb FORCE
	@$(STAMP) $@ $< $(ECO1)/13_eco1_route.spef eco/eco1_repair.tcl flow/eco_swap.tcl $(ECO1_COMMON)

$(ECO1)/14_eco1_repair.odb: $(ECO1)/stamps/repair
	$(ECO1_RUN) eco/eco1_repair.tcl 2>&1 | tee $(ECO1)/logs/14_eco1_repair.log > /dev/null

$(ECO1)/stamps/final: $(ECO1)/14_eco1_repair.odb FORCE
	@$(STAMP) $@ $< eco/eco1_final.tcl $(ECO1_COMMON)

$(ECO1)/final.odb: $(ECO1)/stamps/final
	$(ECO1_RUN) eco/eco1_final.tcl 2>&1 | tee $(ECO1)/logs/15_eco1_final.log > /dev/null
	SHAPE_CHECK=$@ $(OPENROAD) scripts/check_shape.tcl

$(ECO1)/stamps/views: $(ECO1)/final.odb FORCE
	@$(STAMP) $@ $(ECO1)/final.odb $(ECO1)/final.spef $(VIEW_INPUTS)

$(ECO1)/views/SHA256SUMS: $(ECO1)/stamps/views
	$(call write_views,$(ECO1),$(ECO1)/views,$(ECO1)/logs)

$(ECO1)/final.gds: $(ECO1)/views/SHA256SUMS
	cp $(ECO1)/views/$(DESIGN).gds $@

# the ECO's sign-off from a clean checkout: the frozen flow to its routed database, the ECO
# stages, the sign-off command on the ECO's configuration, then the project's own checks
signoff-eco1: eco1-src eco1
	status=0; \
	signoff run signoff/$(DESIGN)_eco1.toml -j $(THREADS) --out build/signoff/$(DESIGN)_eco1 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks-eco1 || status=1; \
	exit $$status

ECO1_CHECKS := eco1-scan-shift eco1-four-state eco1-clock-metrics eco1-reorder-read eco1-completion-latency \
  eco1-utilization

.PHONY: $(ECO1_CHECKS)

checks-eco1: $(ECO1_CHECKS)
	SHAPE_CHECK="$(ECO1_NETLIST) $(ECO1)/final.odb" $(OPENROAD) scripts/check_shape.tcl

eco1-scan-shift:
	SCAN_WORK=$(ECO1)/scan_shift timeout 1h scripts/scan_shift.sh $(ECO1)/final.odb $(ECO1)/scan_chains.txt

eco1-four-state:
	FOUR_STATE_WORK=$(ECO1)/four_state timeout 30m scripts/four_state.sh $(ECO1_NETLIST)
	FOUR_STATE_WORK=$(ECO1)/four_state_final timeout 30m scripts/four_state.sh $(ECO1)/final.odb

eco1-clock-metrics:
	CLOCK_ODB=$(ECO1)/final.odb TIMING_SPEF=$(ECO1)/final.spef $(OPENROAD) scripts/clock_metrics.tcl

eco1-reorder-read:
	REORDER_ODB=$(ECO1)/final.odb $(OPENROAD) scripts/reorder_read.tcl

# the unit bench of the patched copy, which reads the copy's RTL
eco1-completion-latency: $(ECO1_SRC)/design.json
	BUILD_DIR=$(abspath $(ECO1))/unit/reorder timeout 30m $(ECO1_SRC)/tests/unit/reorder/run.sh

eco1-utilization:
	UTILIZATION_ODB=$(ECO1)/final.odb $(OPENROAD) scripts/utilization.tcl

# landing check of the ECO's sources: the patched copy's design and bench
ci-eco1: $(ECO1_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco1.toml -j $(CI_JOBS) --only lock,design,bench --out build/signoff/eco1_front

# the protocol models of the patched copy
model-eco1: $(ECO1_SRC)/design.json
	$(MAKE) -C $(ECO1_SRC)/model model SCRATCH=$(abspath $(ECO1))/model
