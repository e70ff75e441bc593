SHELL = /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON    ?= python3
BUILD     ?= build/flow
RUN_LIMIT ?= 3600

export FLOW_HOME NUM_CORES
export MAIA_ROOT     := $(CURDIR)
export FLOW_SCRIPTS  := $(CURDIR)/flow/scripts
export PIN_ORDER     := $(CURDIR)/flow/pins/north_order.txt

STAGES = synth floorplan pdn scan place

.PHONY: help test test-function test-flow count-slice place signoff reset-check flat-timing cell-mix ir-drop bumps scan-sim-quad scan-sim-bisr $(foreach s,$(STAGES) global-place detail-place abstract image gate stitch,$(s)-quad $(s)-bisr) check-floorplan check-floorplan-top

help:
	@echo "make place                  both levels through detailed placement"
	@echo "make <stage>-quad|-bisr     stage = $(STAGES) global-place detail-place image"
	@echo "make abstract-quad          LEF and Liberty of the placed partition"
	@echo "make route-quad             the partition from the clock tree to GDS and its views"
	@echo "make scan-sim-quad|-bisr    scan shift simulation through every chain"
	@echo "make reset-check            four-state reset check of both levels"
	@echo "make signoff                both levels to GDS, the sign-off command and our own checks"
	@echo "make signoff-quad|-bisr     the sign-off command on one level's built layout"
	@echo "make record                 runs/signoff.csv from whole runs on the built layouts"
	@echo "make check-floorplan        hold the placed partition to the floorplan plan"
	@echo "make test                   the checks that CI runs"
	@echo "NUM_CORES=$(NUM_CORES)"

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py --top $(BUILD)/maia_bisr/3_pdn.odb

# Test command of CI: the function checks and the flow side by side, then
# the model's and the flow's own tests
SIGNOFF_CORES ?= 8
test:
	$(MAKE) --no-print-directory -j2 test-function test-flow
	$(PYTHON) -m pytest -q tests

test-function:
	signoff run signoff/maia_quad.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_maia_quad
	signoff run signoff/maia_bisr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_maia_bisr

test-flow:
	$(MAKE) --no-print-directory detail-place-quad stitch-quad abstract-quad synth-bisr
	signoff run signoff/maia_quad.toml --early $(BUILD)/maia_quad/5_global_place.odb --out build/signoff/early_maia_quad
	signoff run signoff/maia_bisr.toml --early $(BUILD)/maia_bisr/1_synth.v -D quad_views=$(BUILD)/maia_quad/abstract --out build/signoff/early_maia_bisr
	$(PYTHON) scripts/check_floorplan.py

# Count slice alone, synthesized like the partition and timed at SS
SLICE_RUN = $(CURDIR)/$(BUILD)/count_slice
count-slice:
	mkdir -p $(SLICE_RUN)
	printf 'create_clock -name clk -period 1000 [get_ports clk]\n' >$(SLICE_RUN)/clock.sdc
	timeout $(RUN_LIMIT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/maia_quad/config.mk DESIGN_NAME=maia_quad_count_slice \
		DESIGN_NICKNAME=count_slice WORK_HOME=$(SLICE_RUN) SDC_FILE=$(SLICE_RUN)/clock.sdc \
		VERILOG_FILES="$(CURDIR)/rtl/maia_quad_count_slice.sv $(CURDIR)/rtl/maia_sram_256x128.sv" \
		SKIP_REPORT_METRICS=1 NUM_CORES=$(NUM_CORES) \
		$(SLICE_RUN)/results/asap7/count_slice/base/1_2_yosys.v
	cd $(SLICE_RUN) && SLICE_NETLIST=results/asap7/count_slice/base/1_2_yosys.v ASAP7_USE_VT="LVT RVT SLVT" \
		timeout 600 sta -no_init -exit $(FLOW_SCRIPTS)/count_slice_sta.tcl | tee count_slice.rpt

ifndef DESIGN

place: place-quad place-bisr

# Scan shift simulation through every chain of the routed netlist, with one
# capture compared against the stitched netlist
scan-sim-quad: route-quad
	timeout 1800 $(PYTHON) scripts/scan_sim.py maia_quad

scan-sim-bisr: route-quad route-bisr
	timeout 3600 $(PYTHON) scripts/scan_sim.py maia_bisr

# Four-state reset check of both levels, on the RTL and the routed netlists
reset-check: route-quad route-bisr
	timeout 600 $(PYTHON) scripts/reset_check.py maia_quad
	timeout 600 $(PYTHON) scripts/reset_check.py maia_quad --netlist $(BUILD)/maia_quad/11_final.v --work build/reset_check/maia_quad_netlist
	timeout 600 $(PYTHON) scripts/reset_check.py maia_bisr
	timeout 1800 $(PYTHON) scripts/reset_check.py maia_bisr --work build/reset_check/maia_bisr_netlist --netlist $(BUILD)/maia_bisr/11_final.v $(BUILD)/maia_quad/11_final.v

# Flat timing of both levels in every mode at SS and FF, from the sign-off
# runs' netlists and parasitics
flat-timing:
	timeout 3600 $(PYTHON) scripts/flat_timing.py

# Static IR of both levels together at 1.25 times the power of each
# workload, with IR maps
ir-drop: route-quad route-bisr
	timeout 3600 $(PYTHON) scripts/ir_drop.py --workload func --top-spef $(BUILD)/maia_bisr/11_final_slow.spef --quad-spef $(BUILD)/maia_quad/11_final_slow.spef
	timeout 3600 $(PYTHON) scripts/ir_drop.py --workload shift --top-spef $(BUILD)/maia_bisr/11_final_slow.spef --quad-spef $(BUILD)/maia_quad/11_final_slow.spef

# Bump points of the top for sign-off's IR, from the grid (generated file)
bumps: pdn-bisr
	$(PYTHON) scripts/gen_bumps.py --odb $(BUILD)/maia_bisr/3_pdn.odb

# SLVT share and hold-buffer area of each level
cell-mix: route-quad route-bisr
	timeout 600 $(PYTHON) scripts/cell_mix.py maia_quad maia_bisr

# Sign-off: both levels rebuilt to GDS at a pinned thread count and time
# limit, the sign-off command on each, and then the checks of our own. The
# top's synthesis and placement read only the partition's abstract, so they
# run beside the partition's routing; the partition's sign-off and scan
# simulation run beside the top's routing; flat timing reads both sign-off
# runs' parasitics and comes last. Every step runs, and any failure fails the
# target at the end. The release run is
#   make signoff SIGNOFF_FLAGS=--release
# which holds the figures to runs/signoff.csv. The sign-off command writes
# that record only in a run of its own: make record, on the same layouts.
SIGNOFF_FLOW  = NUM_CORES=8 RUN_LIMIT=7200
SIGNOFF_FLAGS ?=
OWN_CHECKS = check-floorplan-top scan-sim-quad scan-sim-bisr reset-check flat-timing cell-mix ir-drop
signoff:
	status=0; \
	$(MAKE) --no-print-directory $(SIGNOFF_FLOW) abstract-quad || status=1; \
	$(MAKE) --no-print-directory -j2 $(SIGNOFF_FLOW) route-quad place-bisr || status=1; \
	$(MAKE) --no-print-directory -j3 -k $(SIGNOFF_FLOW) signoff-quad scan-sim-quad route-bisr || status=1; \
	$(MAKE) --no-print-directory -j5 -k $(SIGNOFF_FLOW) signoff-bisr check-floorplan-top scan-sim-bisr \
		reset-check cell-mix ir-drop || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_FLOW) flat-timing || status=1; \
	exit $$status

# The sign-off command on one level; the top's levels check reads the
# partition's run, so signoff-quad comes first.
.PHONY: signoff-quad signoff-bisr
signoff-quad:
	signoff run signoff/maia_quad.toml -j 4 $(SIGNOFF_FLAGS)

signoff-bisr:
	signoff run signoff/maia_bisr.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The record of figures, runs/signoff.csv, from whole runs of their own on the
# built layouts; the top's levels check reads the partition's run in
# build/signoff/maia_quad.
.PHONY: record
record:
	signoff run signoff/maia_quad.toml -j 4 --record --out build/signoff/record_maia_quad
	signoff run signoff/maia_bisr.toml -j $(SIGNOFF_CORES) --record --out build/signoff/record_maia_bisr

# Hand-off views
include flow/views.mk

# Proofs of the surviving mutants
include proofs/proofs.mk

# Front targets, one inner make per level
quad_DESIGN = maia_quad
bisr_DESIGN = maia_bisr
level = $($(lastword $(subst -, ,$@))_DESIGN)
stage = $(patsubst %-$(lastword $(subst -, ,$@)),%,$@)

# Every stage of the top after synthesis reads the partition's abstract.
abstract_for = $(if $(and $(filter maia_bisr,$(level)),$(filter-out synth,$(stage))),QUAD_ABSTRACT=$(CURDIR)/$(BUILD)/maia_quad/abstract)

$(foreach s,$(STAGES) global-place detail-place abstract image gate stitch,$(s)-quad $(s)-bisr):
	$(MAKE) --no-print-directory DESIGN=$(level) $(abstract_for) $(stage)

# The top's floorplan needs the partition's abstract.
$(foreach s,floorplan pdn scan place global-place detail-place image,$(s)-bisr): abstract-quad

# Clock tree to GDS. From the clock tree on, the top reads the routed
# partition's views, whose port latency its tree is delayed to.
ROUTE_STAGES = cts global-route detail-route eco final route
views_for = $(if $(filter maia_bisr,$(level)),QUAD_ABSTRACT=$(CURDIR)/$(BUILD)/maia_quad/final QUAD_VIEWS=$(CURDIR)/$(BUILD)/maia_quad/final)
.PHONY: $(foreach s,$(ROUTE_STAGES),$(s)-quad $(s)-bisr)
$(foreach s,$(ROUTE_STAGES),$(s)-quad $(s)-bisr):
	$(MAKE) --no-print-directory DESIGN=$(level) $(views_for) $(stage)

$(foreach s,$(ROUTE_STAGES),$(s)-bisr): final-quad

else

include flow/$(DESIGN)/config.mk

RUN       = $(CURDIR)/$(BUILD)/$(DESIGN)
export RUN_DIR := $(RUN)
export DESIGN_NAME
ifdef QUAD_VIEWS
export QUAD_VIEWS
endif

# Placement is judged with the func SDC of the constraints folder once it
# exists, and until then with a clock-only SDC of our own.
FUNC_SDC := $(firstword $(wildcard $(CURDIR)/constraints/$(DESIGN)_func.sdc) $(RUN)/clock_only.sdc)
export FUNC_SDC

# Stages follow the content of their scripts and sources, not their dates:
# a checksum file changes only when the content does, and is dated at the
# epoch when first made, so a fresh checkout trusts the databases it finds.
STAMPS = $(CURDIR)/$(BUILD)/stamps/$(DESIGN)
sum = $(patsubst $(CURDIR)/%,$(STAMPS)/%.sum,$(abspath $(1)))

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$$(md5sum <$(CURDIR)/$*); \
	if [ ! -f $@ ]; then echo "$$new" >$@; touch -d @0 $@; \
	elif [ "$$(cat $@)" != "$$new" ]; then echo "$$new" >$@; echo "changed: $*"; fi

.PHONY: FORCE
FORCE:

OPENROAD = cd $(RUN) && timeout $(RUN_LIMIT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Clock-only constraints
define CLOCK_ONLY_SDC
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
$(if $(filter maia_bisr,$(DESIGN)),create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk)
set_timing_derate -late -cell_delay 1.1 [get_lib_cells fakeram*]
endef

$(RUN):
	mkdir -p $@

$(RUN)/clock_only.sdc: | $(RUN)
	$(file >$@,$(CLOCK_ONLY_SDC))

# Synthesis
# ORFS reads a clock-only SDC here because it copies the SDC into its results
# folder, where the files that the func SDC sources are not found. The slang
# frontend leaves the generate variables of a black box as parameters on its
# instances, which OpenROAD cannot read, so they are stripped.
ORFS_WORK = $(RUN)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(DESIGN)/config.mk WORK_HOME=$(ORFS_WORK) \
	SDC_FILE=$(RUN)/clock_only.sdc NUM_CORES=$(NUM_CORES) SKIP_REPORT_METRICS=1

$(RUN)/1_synth.v: $(call sum,$(VERILOG_FILES)) $(call sum,flow/$(DESIGN)/config.mk) $(RUN)/clock_only.sdc | $(RUN)
	rm -rf $(ORFS_WORK)
	timeout $(RUN_LIMIT) $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	perl -0pe "s/maia_quad\s*#\((?:\s*\.\w+\(\d+'[bdh][0-9a-fA-F]+\),?)*\s*\)/maia_quad/g" $(ORFS_RESULTS)/1_2_yosys.v >$@
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(RUN)/synth_stat.txt

# Floorplan to detailed placement, one database a stage
$(RUN)/2_floorplan.odb: $(RUN)/1_synth.v $(call sum,$(FLOW_SCRIPTS)/floorplan.tcl) $(call sum,$(FLOW_SCRIPTS)/setup.tcl) $(call sum,$(PIN_ORDER)) $(call sum,flow/$(DESIGN)/config.mk)
	$(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl 2>&1 | tee floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(RUN)/3_pdn.odb: $(RUN)/2_floorplan.odb $(call sum,$(FLOW_SCRIPTS)/pdn.tcl) $(if $(filter maia_bisr,$(DESIGN)),$(call sum,$(FLOW_SCRIPTS)/pdn_strip.tcl))
	$(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl 2>&1 | tee pdn.log; test $${PIPESTATUS[0]} -eq 0

$(RUN)/4_scan.odb: $(RUN)/3_pdn.odb $(call sum,$(FLOW_SCRIPTS)/scan.tcl)
	$(OPENROAD) $(FLOW_SCRIPTS)/scan.tcl 2>&1 | tee scan.log; test $${PIPESTATUS[0]} -eq 0

$(RUN)/5_global_place.odb: $(RUN)/4_scan.odb $(call sum,$(FLOW_SCRIPTS)/global_place.tcl) $(call sum,$(FLOW_SCRIPTS)/gate.tcl) $(call sum,$(FLOW_SCRIPTS)/setup.tcl) $(call sum,$(FUNC_SDC))
	$(OPENROAD) $(FLOW_SCRIPTS)/global_place.tcl 2>&1 | tee global_place.log; test $${PIPESTATUS[0]} -eq 0

$(RUN)/6_detail_place.odb: $(RUN)/5_global_place.odb $(call sum,$(FLOW_SCRIPTS)/detail_place.tcl)
	$(OPENROAD) $(FLOW_SCRIPTS)/detail_place.tcl 2>&1 | tee detail_place.log; test $${PIPESTATUS[0]} -eq 0

# Scan chains stitched by location
$(RUN)/7_stitch.odb: $(RUN)/6_detail_place.odb $(call sum,$(FLOW_SCRIPTS)/stitch.tcl)
	$(OPENROAD) $(FLOW_SCRIPTS)/stitch.tcl 2>&1 | tee stitch.log; test $${PIPESTATUS[0]} -eq 0

# Clock tree, routing and the final database, one database a stage
$(RUN)/8_cts.odb: $(RUN)/7_stitch.odb $(call sum,$(FLOW_SCRIPTS)/cts.tcl) $(call sum,$(FLOW_SCRIPTS)/port_skew.tcl) $(call sum,$(FLOW_SCRIPTS)/port_registers.tcl) $(if $(QUAD_VIEWS),$(call sum,$(FLOW_SCRIPTS)/partition_delay.tcl)) $(call sum,$(FLOW_SCRIPTS)/corners.tcl) $(call sum,$(FUNC_SDC))
	$(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl 2>&1 | tee cts.log; test $${PIPESTATUS[0]} -eq 0

$(RUN)/9_global_route.odb: $(RUN)/8_cts.odb $(call sum,$(FLOW_SCRIPTS)/global_route.tcl) $(call sum,$(FLOW_SCRIPTS)/test_hold.tcl) $(call sum,$(FLOW_SCRIPTS)/hold_mend.tcl) $(call sum,$(FLOW_SCRIPTS)/port_registers.tcl) $(call sum,$(FLOW_SCRIPTS)/corners.tcl)
	$(OPENROAD) $(FLOW_SCRIPTS)/global_route.tcl 2>&1 | tee global_route.log; test $${PIPESTATUS[0]} -eq 0

$(RUN)/10_detail_route.odb: $(RUN)/9_global_route.odb $(call sum,$(FLOW_SCRIPTS)/detail_route.tcl)
	$(OPENROAD) $(FLOW_SCRIPTS)/detail_route.tcl 2>&1 | tee detail_route.log; test $${PIPESTATUS[0]} -eq 0

# Hold ECO on the routed database, for what extraction shows under margin
$(RUN)/10_eco.odb: $(RUN)/10_detail_route.odb $(call sum,$(FLOW_SCRIPTS)/eco.tcl) $(if $(filter maia_bisr,$(DESIGN)),$(call sum,$(FLOW_SCRIPTS)/eco_delay.tcl) $(call sum,$(FLOW_SCRIPTS)/eco_ends.tcl) $(call sum,$(FLOW_SCRIPTS)/eco_drivers.tcl))
	$(OPENROAD) $(FLOW_SCRIPTS)/eco.tcl 2>&1 | tee eco.log; test $${PIPESTATUS[0]} -eq 0

$(RUN)/11_final.odb: $(RUN)/10_eco.odb $(call sum,$(FLOW_SCRIPTS)/final.tcl) $(if $(QUAD_VIEWS),$(QUAD_VIEWS)/../11_final.gds)
	$(OPENROAD) $(FLOW_SCRIPTS)/final.tcl 2>&1 | tee final.log; test $${PIPESTATUS[0]} -eq 0

# Views of the routed block, one corner a session. The slow session writes
# the LEF last, so the target stands only when every corner is done.
VIEWS = $(RUN)/final/$(DESIGN).lef
$(VIEWS): $(RUN)/11_final.odb $(call sum,$(FLOW_SCRIPTS)/final_views.tcl) $(call sum,$(FLOW_SCRIPTS)/port_registers.tcl) $(call sum,$(FUNC_SDC))
	cd $(RUN) && LIB_CORNER=FF timeout $(RUN_LIMIT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_SCRIPTS)/final_views.tcl 2>&1 | tee final_fast.log; test $${PIPESTATUS[0]} -eq 0
	cd $(RUN) && LIB_CORNER=TT timeout $(RUN_LIMIT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_SCRIPTS)/final_views.tcl 2>&1 | tee final_typical.log; test $${PIPESTATUS[0]} -eq 0
	cd $(RUN) && LIB_CORNER=SS timeout $(RUN_LIMIT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_SCRIPTS)/final_views.tcl 2>&1 | tee final_slow.log; test $${PIPESTATUS[0]} -eq 0

$(RUN)/11_final.png: $(RUN)/11_final.odb $(call sum,$(FLOW_SCRIPTS)/final_image.tcl) $(call sum,$(FLOW_SCRIPTS)/image.tcl) $(call sum,$(FLOW_SCRIPTS)/layout_picture.py)
	cd $(RUN) && timeout 600 openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/final_image.tcl >final_image.log 2>&1 \
		|| { cat final_image.log; exit 1; }
	@ls -l $@

.PHONY: cts global-route detail-route eco final route
cts:          $(RUN)/8_cts.odb
global-route: $(RUN)/9_global_route.odb
detail-route: $(RUN)/10_detail_route.odb
eco:          $(RUN)/10_eco.odb
final:        $(RUN)/11_final.odb $(VIEWS)
route:        $(RUN)/11_final.odb $(VIEWS) $(RUN)/11_final.png

# One flow script alone in the level's run folder, with the flow's
# environment, for example a stage's session again on its saved database:
# make DESIGN=maia_bisr script SCRIPT=flow/scripts/test_hold.tcl
.PHONY: script
script:
	$(OPENROAD) $(abspath $(SCRIPT)) 2>&1 | tee $(basename $(notdir $(SCRIPT))).log; test $${PIPESTATUS[0]} -eq 0

# Stage gate alone, on the globally placed database
GATE_DB ?= 5_global_place.odb
gate:
	cd $(RUN) && GATE_DB=$(GATE_DB) timeout 900 openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_SCRIPTS)/gate_check.tcl

# Abstract of the placed and stitched partition, one corner a session
ABSTRACT_DIR = $(RUN)/abstract
$(ABSTRACT_DIR)/maia_quad.lef: $(RUN)/7_stitch.odb $(call sum,$(FUNC_SDC)) $(call sum,$(FLOW_SCRIPTS)/abstract.tcl)
	@mkdir -p $(ABSTRACT_DIR)
	cd $(RUN) && LIB_CORNER=SS ABSTRACT_LEF=1 timeout $(RUN_LIMIT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_SCRIPTS)/abstract.tcl 2>&1 | tee abstract_slow.log; test $${PIPESTATUS[0]} -eq 0
	cd $(RUN) && LIB_CORNER=FF timeout $(RUN_LIMIT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_SCRIPTS)/abstract.tcl 2>&1 | tee abstract_fast.log; test $${PIPESTATUS[0]} -eq 0
	cd $(RUN) && LIB_CORNER=TT timeout $(RUN_LIMIT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_SCRIPTS)/abstract.tcl 2>&1 | tee abstract_typical.log; test $${PIPESTATUS[0]} -eq 0

$(RUN)/6_detail_place.png: $(RUN)/6_detail_place.odb $(call sum,$(FLOW_SCRIPTS)/image.tcl) $(call sum,$(FLOW_SCRIPTS)/layout_picture.py)
	cd $(RUN) && timeout 600 openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/image.tcl >image.log 2>&1 \
		|| { cat image.log; exit 1; }
	@ls -l $@

.PHONY: synth floorplan pdn scan global-place detail-place place abstract image gate stitch
synth:        $(RUN)/1_synth.v
floorplan:    $(RUN)/2_floorplan.odb
pdn:          $(RUN)/3_pdn.odb
scan:         $(RUN)/4_scan.odb
global-place: $(RUN)/5_global_place.odb
detail-place: $(RUN)/6_detail_place.odb
place:        $(RUN)/6_detail_place.odb
abstract:     $(ABSTRACT_DIR)/maia_quad.lef
image:        $(RUN)/6_detail_place.png
stitch:       $(RUN)/7_stitch.odb

endif
