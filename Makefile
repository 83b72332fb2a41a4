SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
CHAN_WIDTH ?= 14
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

BUILD := build
SYNTH_OUT := $(BUILD)/synth
PNR := $(BUILD)/pnr
DIGEST := $(BUILD)/digest
RULES := $(BUILD)/rules/rules.tcl
NETLIST ?= $(SYNTH_OUT)/fdmd.v
SDC ?= constraints/fdmd_func.sdc

OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys
KLAYOUT := klayout
PYTHON_EXE ?= python3

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FLOW := flow/settings.tcl flow/procs.tcl flow/libs.tcl

export THREADS CHAN_WIDTH PDK_ROOT FLOW_HOME RULES NETLIST SDC
export PNR_DIR := $(PNR)
export TMPDIR := /tmp

.PHONY: synth rules floorplan pdn place cts route eco final gds views ci-place check-floorplan check-floorplan-bad \
	check-base-layers check-base-layers-bad clean-pnr FORCE

synth: $(SYNTH_OUT)/fdmd.v
rules: $(RULES)
floorplan: $(PNR)/1_floorplan.odb
pdn: $(PNR)/2_pdn.odb
place: $(PNR)/3_place.odb
cts: $(PNR)/4_cts.odb
route: $(PNR)/5_route.odb
eco: $(PNR)/5_eco.odb
final: $(PNR)/6_final.odb
gds: $(PNR)/6_final.gds

ci-place: place check-floorplan

check-floorplan: $(PNR)/3_place.odb
	FLOORPLAN_ODB=$(PNR)/1_floorplan.odb PLACED_ODB=$(PNR)/3_place.odb \
		$(OPENROAD) tests/flow/check_floorplan.tcl 2>&1 | tee $(PNR)/logs/check_floorplan.log
	$(MAKE) check-floorplan-bad

# The check must fail on a turned SRAM and on an outline that is not the frozen one.
check-floorplan-bad: $(PNR)/3_place.odb
	mkdir -p $(BUILD)/checks/floorplan_bad
	PLACED_ODB=$(PNR)/3_place.odb BAD_ODB=$(BUILD)/checks/floorplan_bad/rotated.odb \
		$(OPENROAD) tests/flow/rotate_macro.tcl > $(BUILD)/checks/floorplan_bad/rotated.log 2>&1
	! FLOORPLAN_ODB=$(PNR)/1_floorplan.odb PLACED_ODB=$(BUILD)/checks/floorplan_bad/rotated.odb \
		$(OPENROAD) tests/flow/check_floorplan.tcl > $(BUILD)/checks/floorplan_bad/rotated_check.log 2>&1
	grep -q "^FAIL macro_orientation" $(BUILD)/checks/floorplan_bad/rotated_check.log
	FLOORPLAN_ODB=$(PNR)/1_floorplan.odb BAD_ODB=$(BUILD)/checks/floorplan_bad/outline.odb \
		$(OPENROAD) tests/flow/bad_outline.tcl > $(BUILD)/checks/floorplan_bad/outline.log 2>&1
	! FLOORPLAN_ODB=$(BUILD)/checks/floorplan_bad/outline.odb PLACED_ODB=$(PNR)/3_place.odb \
		$(OPENROAD) tests/flow/check_floorplan.tcl > $(BUILD)/checks/floorplan_bad/outline_check.log 2>&1
	grep -q "^FAIL frozen_outline" $(BUILD)/checks/floorplan_bad/outline_check.log
	@echo "check-floorplan: fails on both bad inputs, as it must"

# BASE LAYERS
# A metal-only ECO must leave every layer below Metal1, and Cont, exactly as in the reference GDS.
BASE_REF ?= $(PNR)/6_final.gds
BASE_BAD := $(BUILD)/checks/base_layers_bad

check-base-layers:
	mkdir -p $(BUILD)/checks
	$(PYTHON_EXE) flow/base_layers.py $(BASE_REF) $(BASE_NEW) 2>&1 | tee $(BUILD)/checks/base_layers.log

# The check must pass on a copy written again and fail on a moved cell, an added cell, an Activ
# shape in the top cell, a cut-off file, a missing top cell and an emptied layer.
check-base-layers-bad:
	mkdir -p $(BASE_BAD)
	$(PYTHON_EXE) tests/flow/base_layers_bad.py $(BASE_REF) $(BASE_BAD) > $(BASE_BAD)/inputs.log 2>&1
	$(PYTHON_EXE) flow/base_layers.py $(BASE_REF) $(BASE_BAD)/copy.gds > $(BASE_BAD)/copy.log 2>&1
	grep -q "^PASS base-layers" $(BASE_BAD)/copy.log
	! $(PYTHON_EXE) flow/base_layers.py $(BASE_REF) $(BASE_BAD)/moved.gds > $(BASE_BAD)/moved.log 2>&1
	grep -q "^FAIL Activ 1/0: [0-9]* shapes differ" $(BASE_BAD)/moved.log
	! $(PYTHON_EXE) flow/base_layers.py $(BASE_REF) $(BASE_BAD)/added.gds > $(BASE_BAD)/added.log 2>&1
	grep -q "^FAIL Activ 1/0: 4 shapes differ (0 only in the reference" $(BASE_BAD)/added.log
	! $(PYTHON_EXE) flow/base_layers.py $(BASE_REF) $(BASE_BAD)/drawn.gds > $(BASE_BAD)/drawn.log 2>&1
	grep -q "^FAIL Activ 1/0: 1 shape differs .* (100.000, 100.000; 101.000, 101.000) um" $(BASE_BAD)/drawn.log
	! $(PYTHON_EXE) flow/base_layers.py $(BASE_REF) $(BASE_BAD)/truncated.gds > $(BASE_BAD)/truncated.log 2>&1
	grep -q "^FAIL read" $(BASE_BAD)/truncated.log
	! $(PYTHON_EXE) flow/base_layers.py $(BASE_REF) $(BASE_BAD)/renamed.gds > $(BASE_BAD)/renamed.log 2>&1
	grep -q "^FAIL top cell" $(BASE_BAD)/renamed.log
	! $(PYTHON_EXE) flow/base_layers.py $(BASE_REF) $(BASE_BAD)/no_psd.gds > $(BASE_BAD)/no_psd.log 2>&1
	grep -q "^FAIL pSD 14/0: no drawn shapes in the new file" $(BASE_BAD)/no_psd.log
	! $(PYTHON_EXE) flow/base_layers.py --layers $(BASE_REF) $(BASE_BAD)/moved.gds > $(BASE_BAD)/moved_layers.log 2>&1
	grep -q "^FAIL mask-layers: layers outside the metal stack differ" $(BASE_BAD)/moved_layers.log
	@echo "check-base-layers: passes on the copy and fails on every bad input, as it must"

# BASE DIGEST
# A metal-only change must be made on the layout that it was written for, which the base stages build
# again. The digest holds the flat shape count and a content hash of every layer that the base-layer
# check compares, and a rebuilt GDS must match it before a change is made. The committed digest is
# that of release 2.0's first layout (signoff-28b), which make builds at 047cc9c. No digest of the
# released layout is committed.
# make base-digest BASE_DIGEST_GDS=... BASE_DIGEST_RUN=... writes the digest again.
BASE_DIGEST := eco/base.digest
BASE_DIGEST_GDS ?= $(PNR)/6_final.gds
BASE_DIGEST_RUN ?=
BASE_DIGEST_BAD := $(BUILD)/checks/base_digest_bad

.PHONY: base-digest check-base-digest check-base-digest-bad

base-digest:
	@[ -n "$(BASE_DIGEST_RUN)" ] || { echo "base-digest: give BASE_DIGEST_RUN, the run that wrote $(BASE_DIGEST_GDS)"; exit 1; }
	{ echo "# Generated by make base-digest from $(BASE_DIGEST_GDS), the GDS of $(BASE_DIGEST_RUN)"; \
		$(PYTHON_EXE) flow/base_layers.py --digest $(BASE_DIGEST_GDS); } > $(BASE_DIGEST).new || { rm -f $(BASE_DIGEST).new; exit 1; }
	mv $(BASE_DIGEST).new $(BASE_DIGEST)

check-base-digest: $(PNR)/6_final.gds
	mkdir -p $(BUILD)/checks
	$(PYTHON_EXE) flow/base_layers.py --check $(BASE_DIGEST) $(PNR)/6_final.gds 2>&1 | tee $(BUILD)/checks/base_digest.log

# The check must pass on the GDS that the digest was taken from, and fail on a cell moved by one
# site, an added cell, a layer emptied, a layer added and a cut-off file.
check-base-digest-bad:
	mkdir -p $(BASE_DIGEST_BAD)
	$(PYTHON_EXE) tests/flow/base_layers_bad.py $(BASE_DIGEST_GDS) $(BASE_DIGEST_BAD) moved added no_psd extra truncated \
		> $(BASE_DIGEST_BAD)/inputs.log 2>&1
	$(PYTHON_EXE) flow/base_layers.py --check $(BASE_DIGEST) $(BASE_DIGEST_GDS) > $(BASE_DIGEST_BAD)/source.log 2>&1
	grep -q "^PASS base-digest" $(BASE_DIGEST_BAD)/source.log
	! $(PYTHON_EXE) flow/base_layers.py --check $(BASE_DIGEST) $(BASE_DIGEST_BAD)/moved.gds > $(BASE_DIGEST_BAD)/moved.log 2>&1
	grep -q "^FAIL Activ 1/0: [0-9]* shapes in each, but their content differs" $(BASE_DIGEST_BAD)/moved.log
	! $(PYTHON_EXE) flow/base_layers.py --check $(BASE_DIGEST) $(BASE_DIGEST_BAD)/added.gds > $(BASE_DIGEST_BAD)/added.log 2>&1
	grep -q "^FAIL Activ 1/0: [0-9]* shapes in the digest, [0-9]* in " $(BASE_DIGEST_BAD)/added.log
	! $(PYTHON_EXE) flow/base_layers.py --check $(BASE_DIGEST) $(BASE_DIGEST_BAD)/no_psd.gds > $(BASE_DIGEST_BAD)/no_psd.log 2>&1
	grep -q "^FAIL pSD 14/0: [0-9]* shapes in the digest, none in " $(BASE_DIGEST_BAD)/no_psd.log
	! $(PYTHON_EXE) flow/base_layers.py --check $(BASE_DIGEST) $(BASE_DIGEST_BAD)/extra.gds > $(BASE_DIGEST_BAD)/extra.log 2>&1
	grep -q "^FAIL layer 46/0: 1 shape in .*, none in the digest" $(BASE_DIGEST_BAD)/extra.log
	! $(PYTHON_EXE) flow/base_layers.py --check $(BASE_DIGEST) $(BASE_DIGEST_BAD)/truncated.gds > $(BASE_DIGEST_BAD)/truncated.log 2>&1
	grep -q "^FAIL read" $(BASE_DIGEST_BAD)/truncated.log
	@grep -h "^\(PASS\|FAIL\)" $(BASE_DIGEST_BAD)/*.log
	@echo "check-base-digest: passes on $(BASE_DIGEST_GDS) and fails on every bad input, as it must"

clean-pnr:
	rm -rf $(PNR)/*.odb $(PNR)/*.def $(PNR)/*.v $(PNR)/*.spef $(PNR)/*.gds $(PNR)/*.guide $(PNR)/logs \
		$(PNR)/reports $(BUILD)/rules $(DIGEST)

# INPUT DIGESTS
# A stage runs again when the content of its inputs or its settings change. The digest file is
# rewritten only then, so touching a file alone remakes nothing.
digest = mkdir -p $(@D); { md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DIGEST)/synth: $(RTL) $(wildcard flow/synth*.tcl) $(wildcard design.json) FORCE
	@$(call digest,CHAN_WIDTH=$(CHAN_WIDTH))

$(DIGEST)/rules: flow/rules.tcl FORCE
	@$(call digest,PDK_ROOT=$(PDK_ROOT))

$(DIGEST)/floorplan: flow/floorplan.tcl $(FLOW) $(RULES) $(NETLIST) FORCE
	@$(call digest,THREADS=$(THREADS))

$(DIGEST)/pdn: flow/pdn.tcl $(FLOW) $(RULES) $(PNR)/1_floorplan.odb FORCE
	@$(call digest,THREADS=$(THREADS))

$(DIGEST)/place: flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/picture.py $(FLOW) $(RULES) $(SDC) $(PNR)/2_pdn.odb FORCE
	@$(call digest,THREADS=$(THREADS))

STAGE := flow/stage_procs.tcl flow/corners.tcl

$(DIGEST)/cts: flow/cts.tcl $(STAGE) $(FLOW) $(RULES) $(SDC) $(PNR)/3_place.odb FORCE
	@$(call digest,THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME))

$(DIGEST)/route: flow/route.tcl flow/route_trunks.tcl flow/route_detail.tcl flow/route_antennas.tcl flow/route_finish.tcl flow/route_procs.tcl $(STAGE) $(FLOW) $(RULES) $(SDC) $(PNR)/4_cts.odb FORCE
	@$(call digest,THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME))

$(DIGEST)/eco: flow/eco.tcl flow/eco_skew.tcl flow/eco_skew_trim.tcl flow/eco_routed.tcl flow/eco_electrical.tcl flow/extract.tcl flow/route_trunks.tcl flow/route_detail.tcl flow/route_antennas.tcl flow/route_finish.tcl flow/route_procs.tcl $(STAGE) $(FLOW) $(RULES) $(SDC) $(PNR)/5_route.odb FORCE
	@$(call digest,THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME))

$(DIGEST)/final: flow/finish.tcl flow/final_sta.tcl flow/route_procs.tcl flow/picture.py $(STAGE) $(FLOW) $(RULES) \
		constraints/fdmd_func.sdc constraints/fdmd_shift.sdc $(PNR)/5_eco.odb FORCE
	@$(call digest,THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME))

$(DIGEST)/gds: flow/gds.py $(PNR)/6_final.def FORCE
	@$(call digest,PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME))

# SYNTHESIS
$(SYNTH_OUT)/fdmd.v: $(DIGEST)/synth
	mkdir -p $(SYNTH_OUT)
	SYNTH_OUT=$(SYNTH_OUT) $(YOSYS) -c flow/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }

# CASES
# The committed cases must be those that the generator writes from the model. It reads the
# channelizer width from the RTL.
.PHONY: check-cases
CASES_CHECK := $(BUILD)/checks/cases

check-cases:
	rm -rf $(CASES_CHECK)
	mkdir -p $(CASES_CHECK)/tests/cases
	cp -r model rtl $(CASES_CHECK)
	python3 $(CASES_CHECK)/model/gen_cases.py > $(CASES_CHECK)/gen_cases.log 2>&1 || { tail -5 $(CASES_CHECK)/gen_cases.log; exit 1; }
	diff -r -x README.md $(CASES_CHECK)/tests/cases tests/cases
	@echo "check-cases: the generator writes the $$(ls $(CASES_CHECK)/tests/cases | wc -l) committed case files"

# RULES
$(RULES): $(DIGEST)/rules
	mkdir -p $(@D)
	RULES_OUT=$@ $(OPENROAD) flow/rules.tcl

# PHYSICAL STAGES
$(PNR)/1_floorplan.odb: $(DIGEST)/floorplan
	mkdir -p $(PNR)/logs $(PNR)/reports
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PNR)/logs/1_floorplan.log

$(PNR)/2_pdn.odb: $(DIGEST)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PNR)/logs/2_pdn.log

$(PNR)/3_place.odb: $(DIGEST)/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(PNR)/logs/3_place.log
	$(KLAYOUT) -zz -r flow/picture.py -rd def=$(PNR)/3_place.def -rd image=$(PNR)/reports/3_place.png \
		2>&1 | tee -a $(PNR)/logs/3_place.log

$(PNR)/4_cts.odb: $(DIGEST)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(PNR)/logs/4_cts.log

# Global route and repair, then the trunk nets alone, then every other net, then the antenna rounds,
# each in its own session.
$(PNR)/5_route.odb: $(DIGEST)/route
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(PNR)/logs/5_route.log
	TRUNKS_IN=$(PNR)/5_1_global.odb TRUNKS_OUT=$(PNR)/5_2_trunks.odb TRUNKS_REPORT=$(PNR)/reports/5_2_trunks_drc.rpt \
		$(OPENROAD) flow/route_trunks.tcl 2>&1 | tee -a $(PNR)/logs/5_route.log
	DETAIL_IN=$(PNR)/5_2_trunks.odb DETAIL_OUT=$@ DETAIL_STAGE=5_2_route ANTENNA_ROUNDS=0 \
		$(OPENROAD) flow/route_detail.tcl 2>&1 | tee -a $(PNR)/logs/5_route.log
	DETAIL_OUT=$@ DETAIL_STAGE=5_2_route ANTENNA_ROUNDS=0 \
		$(OPENROAD) flow/route_antennas.tcl 2>&1 | tee -a $(PNR)/logs/5_route.log
	DETAIL_OUT=$@ DETAIL_STAGE=5_2_route $(OPENROAD) flow/route_finish.tcl 2>&1 | tee -a $(PNR)/logs/5_route.log

# The timing repair on the routed database, with extracted parasitics, is a stage of its own. The
# first round judges each net that it makes or changes on its global route and routes the block
# again. The second and third rounds each repair what the route before them shows, and route only
# the nets that they changed. The third round exists because the second one judges its own new nets
# on their estimate, which the route can miss by a few tens of picoseconds at an SRAM pin. A last
# step gives any driver that the third round's route left over a slew or capacitance limit a stronger
# cell, judged on the extraction, and does the same for a clock driver whose register clock pins
# exceed 140 ps at the typical corner, buffering the pins where its strongest cell is not enough. It
# routes the nets of every changed cell again.
$(PNR)/5_eco.odb: $(DIGEST)/eco
	ECO_IN=$(PNR)/5_route.odb ECO_STAGE=5_3_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PNR)/logs/5_eco.log
	TRUNKS_IN=$(PNR)/5_3_eco_global.odb TRUNKS_OUT=$(PNR)/5_3_eco_trunks.odb TRUNKS_REPORT=$(PNR)/reports/5_3_eco_trunks_drc.rpt \
		$(OPENROAD) flow/route_trunks.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_IN=$(PNR)/5_3_eco_trunks.odb DETAIL_OUT=$(PNR)/5_3_eco.odb DETAIL_STAGE=5_3_eco \
		$(OPENROAD) flow/route_detail.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_OUT=$(PNR)/5_3_eco.odb DETAIL_STAGE=5_3_eco ANTENNA_ROUNDS=3 \
		$(OPENROAD) flow/route_antennas.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_OUT=$(PNR)/5_3_eco.odb DETAIL_STAGE=5_3_eco $(OPENROAD) flow/route_finish.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	EXTRACT_IN=$(PNR)/5_3_eco.odb EXTRACT_OUT=$(PNR)/5_4_eco_before.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	ECO_IN=$(PNR)/5_3_eco.odb ECO_STAGE=5_4_eco $(OPENROAD) flow/eco_routed.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_IN=$(PNR)/5_4_eco_global.odb DETAIL_OUT=$(PNR)/5_4_eco.odb DETAIL_STAGE=5_4_eco \
		$(OPENROAD) flow/route_detail.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_OUT=$(PNR)/5_4_eco.odb DETAIL_STAGE=5_4_eco ANTENNA_ROUNDS=3 \
		$(OPENROAD) flow/route_antennas.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_OUT=$(PNR)/5_4_eco.odb DETAIL_STAGE=5_4_eco $(OPENROAD) flow/route_finish.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	EXTRACT_IN=$(PNR)/5_4_eco.odb EXTRACT_OUT=$(PNR)/5_5_eco_before.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	ECO_IN=$(PNR)/5_4_eco.odb ECO_STAGE=5_5_eco $(OPENROAD) flow/eco_routed.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_IN=$(PNR)/5_5_eco_global.odb DETAIL_OUT=$(PNR)/5_5_eco.odb DETAIL_STAGE=5_5_eco \
		$(OPENROAD) flow/route_detail.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_OUT=$(PNR)/5_5_eco.odb DETAIL_STAGE=5_5_eco ANTENNA_ROUNDS=3 \
		$(OPENROAD) flow/route_antennas.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_OUT=$(PNR)/5_5_eco.odb DETAIL_STAGE=5_5_eco $(OPENROAD) flow/route_finish.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	EXTRACT_IN=$(PNR)/5_5_eco.odb EXTRACT_OUT=$(PNR)/5_6_eco_before.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	ECO_IN=$(PNR)/5_5_eco.odb ECO_STAGE=5_6_eco $(OPENROAD) flow/eco_electrical.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_IN=$(PNR)/5_6_eco_global.odb DETAIL_OUT=$@ DETAIL_STAGE=5_6_eco \
		$(OPENROAD) flow/route_detail.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_OUT=$@ DETAIL_STAGE=5_6_eco ANTENNA_ROUNDS=3 \
		$(OPENROAD) flow/route_antennas.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log
	DETAIL_OUT=$@ DETAIL_STAGE=5_6_eco $(OPENROAD) flow/route_finish.tcl 2>&1 | tee -a $(PNR)/logs/5_eco.log

# Timing is reported in one session for each mode, with both corners loaded.
$(PNR)/6_final.odb: $(DIGEST)/final
	SPARES_START=$(PNR)/reports/3_place_spares.csv $(OPENROAD) flow/finish.tcl 2>&1 | tee $(PNR)/logs/6_final.log
	MODE=func $(OPENROAD) flow/final_sta.tcl 2>&1 | tee $(PNR)/logs/6_final_func.log
	MODE=shift $(OPENROAD) flow/final_sta.tcl 2>&1 | tee $(PNR)/logs/6_final_shift.log
	$(KLAYOUT) -zz -r flow/picture.py -rd def=$(PNR)/6_final.def -rd image=$(PNR)/reports/6_final.png \
		2>&1 | tee -a $(PNR)/logs/6_final.log

$(PNR)/6_final.def $(PNR)/6_final.v $(PNR)/6_final_spares.csv $(PNR)/6_final.spef $(PNR)/6_final_slow.spef $(PNR)/6_final_fast.spef: $(PNR)/6_final.odb

$(PNR)/6_final.gds: $(DIGEST)/gds
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(PNR)/6_final.def -rd gds=$@ 2>&1 | tee $(PNR)/logs/6_gds.log

# HAND-OFF VIEWS
# The routed database and GDS, netlists, parasitics, standalone mode constraints, abstract, timing
# models, rule-check report and power report. They are written from the final layout, or from a
# metal-only change's result when VIEWS_FROM names its folder.
# The kit's extraction rules have a single process corner. The slow and fast SPEF files are the
# nominal extraction with the capacitance unit of the max and min RC corners, as the final timing
# reads them, and the typical file is the nominal one.
# The rule check runs again when its report is older than the database. The power check runs again
# when its copy of the database differs from the final one, because its activity was simulated on
# that copy's netlist. Rule violations or an idle ratio over the limit fail the check but leave its
# report, which is handed over.
VIEWS_FROM ?= $(PNR)
VIEWS ?= $(VIEWS_FROM)/views
VIEW_SCRIPTS := flow/views.tcl flow/lef_reserved.py flow/views_lef_check.tcl flow/views_sdc.tcl \
	flow/views_sdc_check.tcl flow/views_power.tcl flow/lef_compare.py
# The abstract must keep release 1.4.1's outline and pins, so that the block drops into its place.
DROPIN_TABLE := flow/abstract_1.4.1.json
RULE_REPORT = $(CHECKS_OUT)/rules/report.txt
ACTIVITY = $(CHECKS_OUT)/power

views: export VIEWS_DIR = $(VIEWS)
views: export PNR_DIR = $(VIEWS_FROM)
views: $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.gds $(VIEWS_FROM)/6_final.spef $(VIEWS_FROM)/6_final_slow.spef $(VIEWS_FROM)/6_final_fast.spef $(VIEW_SCRIPTS) $(FLOW) $(RULES) \
		constraints/fdmd_func.sdc constraints/fdmd_shift.sdc
	mkdir -p $(VIEWS) $(VIEWS_FROM)/logs
	cp $(VIEWS_FROM)/6_final.odb $(VIEWS)/fdmd.odb
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS)/fdmd.gds
	cp $(VIEWS_FROM)/6_final.spef $(VIEWS)/fdmd_typ.spef
	for corner in slow fast; do cp $(VIEWS_FROM)/6_final_$$corner.spef $(VIEWS)/fdmd_$$corner.spef; done
	cp $(VIEWS_FROM)/6_final_spares.csv $(VIEWS)/fdmd_spares.csv
	CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_FROM)/logs/6_views_slow.log
	CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_FROM)/logs/6_views_fast.log
	VIEWS_LEF=$(VIEWS)/fdmd.lef $(OPENROAD) flow/views_lef_check.tcl 2>&1 | tee $(VIEWS_FROM)/logs/6_views_lef.log
	$(PYTHON_EXE) flow/lef_compare.py $(DROPIN_TABLE) $(VIEWS)/fdmd.lef 2>&1 | tee $(VIEWS_FROM)/logs/6_views_dropin.log
	MODE=func $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_FROM)/logs/6_views_sdc_func.log
	MODE=func $(OPENROAD) flow/views_sdc_check.tcl 2>&1 | tee -a $(VIEWS_FROM)/logs/6_views_sdc_func.log
	MODE=shift $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_FROM)/logs/6_views_sdc_shift.log
	MODE=shift $(OPENROAD) flow/views_sdc_check.tcl 2>&1 | tee -a $(VIEWS_FROM)/logs/6_views_sdc_shift.log
	rm $(VIEWS)/fdmd_func.slack $(VIEWS)/fdmd_shift.slack
	[ $(RULE_REPORT) -nt $(VIEWS_FROM)/6_final.odb ] || $(MAKE) check-rules || grep -q '^check-rules: FAIL' $(RULE_REPORT)
	grep -q '^check-rules: \(PASS\|FAIL\) .* on .*$(VIEWS_FROM)/6_final.odb' $(RULE_REPORT)
	cp $(RULE_REPORT) $(VIEWS)/fdmd_rules.rpt
	cmp -s $(VIEWS_FROM)/6_final.odb $(ACTIVITY)/design.odb || $(MAKE) check-power || \
		grep -q '^check-power: FAIL idle' $(CHECKS_OUT)/check-power.log
	CORNER=typ POWER_ACTIVITY=$(ACTIVITY) $(OPENROAD) flow/views_power.tcl 2>&1 | tee $(VIEWS_FROM)/logs/6_views_power_typ.log
	CORNER=slow POWER_ACTIVITY=$(ACTIVITY) $(OPENROAD) flow/views_power.tcl 2>&1 | tee $(VIEWS_FROM)/logs/6_views_power_slow.log

# The drop-in comparison must fail on an abstract one row taller, on one with a sample pin moved by
# one Metal3 track along its edge, and on one with a pin left out.
.PHONY: check-lef-dropin-bad
LEF_BAD := $(BUILD)/checks/lef_dropin_bad

check-lef-dropin-bad: $(VIEWS)/fdmd.lef
	mkdir -p $(LEF_BAD)
	sed 's/^  SIZE \([0-9.]*\) BY 1655.64 ;/  SIZE \1 BY 1659.42 ;/' $< > $(LEF_BAD)/taller.lef
	awk '/PIN smp_data\[0\]$$/ {pin = 1} pin && /^ *RECT / {$$3 += 0.42; $$5 += 0.42; pin = 0} {print}' $< > $(LEF_BAD)/moved.lef
	awk '/PIN tile_tlast$$/ {skip = 1} !skip {print} /END tile_tlast$$/ {skip = 0}' $< > $(LEF_BAD)/missing.lef
	for bad in taller moved missing; do \
		! $(PYTHON_EXE) flow/lef_compare.py $(DROPIN_TABLE) $(LEF_BAD)/$$bad.lef > $(LEF_BAD)/$$bad.log 2>&1 || exit 1; \
		grep -h "^FAIL" $(LEF_BAD)/$$bad.log; \
	done
	grep -q "^FAIL size" $(LEF_BAD)/taller.log
	grep -q "^FAIL pin smp_data\[0\]: shapes differ" $(LEF_BAD)/moved.log
	grep -q "^FAIL pin tile_tlast: only in the reference" $(LEF_BAD)/missing.log
	@echo "check-lef-dropin-bad: the drop-in comparison fails on every bad abstract, as it must"

# METAL-ONLY CHANGES
# make metal-eco ECO=eco/NAME makes the change described in eco/NAME/change.txt on the routed
# database, in the spare cells and the metal and via layers alone, and writes the database, DEF,
# netlist, parasitics, timing reports and GDS to build/eco/NAME. Both modes are timed with both
# corners loaded, as in the final stage. The rule check then judges the new database, the GDS is
# compared with the input's below Metal1, and the mask record in reports/mask_layers.txt lists every
# layer that differs from the input's GDS and fails if one is outside the metal stack.
# make metal-eco-synth ECO=eco/NAME synthesizes a copy of the RTL with eco/NAME/rtl.patch applied,
# for the equivalence check of the changed netlist. A patch that does not apply exactly stops it.
.PHONY: metal-eco metal-eco-synth

ECO ?=
ECO_ODB ?= $(PNR)/6_final.odb
ECO_GDS ?= $(PNR)/6_final.gds
ECO_OUT = $(BUILD)/$(ECO)
ECO_SCRIPTS := flow/eco_metal.tcl flow/eco_procs.tcl flow/eco_metal_sta.tcl flow/finish.tcl flow/final_sta.tcl \
	flow/route_procs.tcl flow/gds.py tests/signoff/check_rules.tcl $(STAGE) $(FLOW)

metal-eco: $(ECO)/change.txt $(ECO_ODB) $(ECO_GDS) $(ECO_SCRIPTS) $(RULES) constraints/fdmd_func.sdc constraints/fdmd_shift.sdc
	@case "$(ECO)" in eco/?*) ;; *) echo "metal-eco: give ECO=eco/NAME"; exit 1;; esac
	rm -rf $(ECO_OUT)/logs $(ECO_OUT)/reports $(ECO_OUT)/*.odb $(ECO_OUT)/6_final.* $(ECO_OUT)/eco_nets.txt
	mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	ECO_DIR=$(ECO) ECO_IN=$(ECO_ODB) PNR_DIR=$(ECO_OUT) $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(ECO_OUT)/logs/eco_metal.log
	cp $(ECO_OUT)/eco_routed.odb $(ECO_OUT)/5_eco.odb
	SPARES_START=$(ECO_OUT)/reports/eco_spares_after.csv PNR_DIR=$(ECO_OUT) \
		$(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_OUT)/logs/6_final.log
	MODE=func PNR_DIR=$(ECO_OUT) $(OPENROAD) flow/eco_metal_sta.tcl 2>&1 | tee $(ECO_OUT)/logs/6_final_func.log
	MODE=shift PNR_DIR=$(ECO_OUT) $(OPENROAD) flow/eco_metal_sta.tcl 2>&1 | tee $(ECO_OUT)/logs/6_final_shift.log
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(ECO_OUT)/6_final.def -rd gds=$(ECO_OUT)/6_final.gds 2>&1 | tee $(ECO_OUT)/logs/6_gds.log
	RULES_ODB=$(ECO_OUT)/6_final.odb RULES_OUT=$(ECO_OUT)/rules openroad -no_init -exit -threads 1 tests/signoff/check_rules.tcl \
		2>&1 | tee $(ECO_OUT)/logs/rules.log
	$(MAKE) check-base-layers BASE_REF=$(ECO_GDS) BASE_NEW=$(ECO_OUT)/6_final.gds 2>&1 | tee $(ECO_OUT)/logs/base_layers.log
	$(PYTHON_EXE) flow/base_layers.py --layers $(ECO_GDS) $(ECO_OUT)/6_final.gds 2>&1 | tee $(ECO_OUT)/reports/mask_layers.txt
	cat $(ECO_OUT)/reports/eco_spares.rpt
	for mode in func shift; do echo "$$mode mode"; head -4 $(ECO_OUT)/reports/6_final_$${mode}_summary.rpt; \
		cat $(ECO_OUT)/reports/eco_$${mode}_spares.rpt; done

metal-eco-synth: $(ECO)/rtl.patch $(RTL) $(wildcard flow/synth*.tcl) design.json
	@case "$(ECO)" in eco/?*) ;; *) echo "metal-eco-synth: give ECO=eco/NAME"; exit 1;; esac
	rm -rf $(ECO_OUT)/source $(ECO_OUT)/synth
	mkdir -p $(ECO_OUT)/source $(ECO_OUT)/synth
	cp -r rtl design.json $(ECO_OUT)/source
	patch -d $(ECO_OUT)/source -p1 -N --fuzz=0 --no-backup-if-mismatch -r - < $(ECO)/rtl.patch
	cd $(ECO_OUT)/source && SYNTH_OUT=$(abspath $(ECO_OUT)/synth) $(YOSYS) -c $(abspath flow/synth.tcl) \
		> $(abspath $(ECO_OUT)/synth/synth.log) 2>&1 || { tail -20 $(abspath $(ECO_OUT)/synth/synth.log); exit 1; }

# CONTINUOUS INTEGRATION
# The bench, its mutants and line and branch coverage, the case check, the flow through placement,
# the early sign-off of the placed database, and the floorplan and scan check.
.PHONY: ci ci-bench ci-early

ci: ci-bench check-cases ci-place ci-early

ci-bench:
	signoff run signoff/fdmd.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-bench

ci-early: $(PNR)/3_place.odb
	signoff run signoff/fdmd.toml -j $(THREADS) --early $(PNR)/3_place.odb --out $(BUILD)/signoff/ci-early

# SIGN-OFF
# The whole build to GDS, then every check of the sign-off command, the project's own checks and the
# hand-off views. Each runs whatever the others give, and any failure fails the target. The antenna
# check on the GDS takes about as long as the command's own rule check, so it runs beside it.
.PHONY: signoff

signoff: gds
	$(MAKE) check-antenna & antenna=$$!; \
		signoff run signoff/fdmd.toml -j $(THREADS) --record --out $(BUILD)/signoff/fdmd; verdict=$$?; \
		$(MAKE) -k checks-database; checks=$$?; \
		wait $$antenna; antenna=$$?; \
		$(MAKE) views; views=$$?; \
		exit $$(( verdict || checks || antenna || views ))

# PROJECT CHECKS
# Rule check, skew, idle power ratio, scan shift and four-state checks, which signoff does not make.
include tests/signoff/checks.mk
