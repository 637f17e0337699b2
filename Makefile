# Pileus-FRC: synthesis for both kits, the sky130 layout, its views and its checks

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

BUILD := build
STAMPS := $(BUILD)/stamps
KIT_VIEWS := $(BUILD)/kit/sky130
# GATES=1 (the default) synthesizes with clock gates in place of the registers' enable multiplexers. GATES= keeps
# the multiplexers, as the frozen netlist did, whose area sets the outline and which the floorplan check reads.
# Either netlist and its layouts get folders of their own.
GATES ?= 1
SYNTH_VARIANT := $(if $(GATES),_gates)
SYNTH_DIR := $(BUILD)/synth/sky130$(SYNTH_VARIANT)
IHP_DIR := $(BUILD)/synth/ihp$(SYNTH_VARIANT)
# The layout is made at the target utilization of 46%, or at UTILIZATION for a variant, in a folder of its own.
# The routed stages of the default goal use ROUTED_UTILIZATION, the highest that routed clean.
UTILIZATION ?=
ROUTED_UTILIZATION := 0.33
# A floorplan arrangement other than the default one (PLAN, one of the plans in flow/plans.tcl) and a met4
# strap pitch other than the grid's (MET4_PITCH, in um) get a folder of their own too.
PLAN ?=
MET4_PITCH ?=
FLOW_DIR := $(BUILD)/flow$(if $(UTILIZATION),/utilization_$(UTILIZATION))$(if $(PLAN),/plan_$(PLAN))$(if $(MET4_PITCH),/met4_$(MET4_PITCH))$(if $(GATES),/gates)
LAYOUT_STAMPS := $(if $(UTILIZATION)$(PLAN)$(MET4_PITCH)$(GATES),$(FLOW_DIR)/stamps,$(STAMPS))
REPORTS := $(FLOW_DIR)/reports
EQUIV_DIR := $(BUILD)/equiv$(SYNTH_VARIANT)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_SKY130 := $(call design_files,designs/frc.json)
RTL_IHP := $(call design_files,designs/frc_ihp.json)
SDC := $(wildcard constraints/*.sdc)

export FLOW_KIT := $(KIT_VIEWS)
export FLOW_RESULTS := $(FLOW_DIR)
export FLOW_REPORTS := $(REPORTS)
export FLOW_NETLIST := $(SYNTH_DIR)/frc.v
export FLOW_UTILIZATION := $(UTILIZATION)
export FLOW_PLAN := $(PLAN)
export FLOW_MET4_PITCH := $(MET4_PITCH)
export FLOW_SYNTH_GATES := $(GATES)

# A stage runs again only when the content of its inputs changes. Its stamp holds their hash and is rewritten
# only when the hash differs, so a touched but unchanged file starts nothing.
# A layout stage keeps its stamp in the folder that the third argument names.
define stamp
	@mkdir -p $(or $(3),$(STAMPS))
	@sha256sum $(2) | sha256sum > $(or $(3),$(STAMPS))/$(1).new
	@cmp -s $(or $(3),$(STAMPS))/$(1).new $(or $(3),$(STAMPS))/$(1).sha && rm $(or $(3),$(STAMPS))/$(1).new || \
		mv $(or $(3),$(STAMPS))/$(1).new $(or $(3),$(STAMPS))/$(1).sha
endef

.PHONY: all routed routed_views kit synth synth_ihp sta_ihp floorplan power_grid scan_swap global_place scan_stitch place timing \
        cts cts_repair global_route route eco final timing_models gds views sram_paths crossing_census picture routed_picture \
        check_floorplan check_floorplan_fault check_floorplan_open layout_fault equiv early early_ihp test_wrappers ci signoff clean power_census \
        clock_census check_distribution check_distribution_fault FORCE
FORCE:

all: timing picture check_floorplan equiv sta_ihp routed

# The routed views and their checks, at the utilization that routes
routed: routed_views
	$(MAKE) check_views

routed_views:
	$(MAKE) UTILIZATION=$(ROUTED_UTILIZATION) timing check_floorplan check_floorplan_open views sram_paths routed_picture

# Run-time kit views

kit: $(KIT_VIEWS)/done
$(STAMPS)/kit.sha: FORCE
	$(call stamp,kit,scripts/prepare_kit.py $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/*/sky130_sram_*kbyte_1rw1r_32x*_8*))
$(KIT_VIEWS)/done: $(STAMPS)/kit.sha
	python3 scripts/prepare_kit.py $(KIT_VIEWS)
	touch $@

# Synthesis

synth: $(SYNTH_DIR)/frc.v
$(STAMPS)/synth$(SYNTH_VARIANT).sha: FORCE $(KIT_VIEWS)/done
	$(call stamp,synth$(SYNTH_VARIANT),tools/frc_synth.tcl designs/frc.json $(RTL_SKY130) $(SDC) $(wildcard $(KIT_VIEWS)/*/*))
$(SYNTH_DIR)/frc.v: $(STAMPS)/synth$(SYNTH_VARIANT).sha
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,sky130,$(SYNTH_DIR),$(KIT_VIEWS),$(RTL_SKY130))

synth_ihp: $(IHP_DIR)/frc.v
$(STAMPS)/synth_ihp$(SYNTH_VARIANT).sha: FORCE
	$(call stamp,synth_ihp$(SYNTH_VARIANT),tools/frc_synth.tcl designs/frc_ihp.json $(RTL_IHP) $(SDC))
$(IHP_DIR)/frc.v: $(STAMPS)/synth_ihp$(SYNTH_VARIANT).sha
	mkdir -p $(IHP_DIR)
	$(call synthesize,ihp,$(IHP_DIR),-,$(RTL_IHP))

sta_ihp: $(IHP_DIR)/timing.txt
$(STAMPS)/sta_ihp$(SYNTH_VARIANT).sha: FORCE $(IHP_DIR)/frc.v
	$(call stamp,sta_ihp$(SYNTH_VARIANT),flow/ihp_synth_timing.tcl $(SDC) $(IHP_DIR)/frc.v)
$(IHP_DIR)/timing.txt: $(STAMPS)/sta_ihp$(SYNTH_VARIANT).sha
	IHP_NETLIST=$(IHP_DIR)/frc.v IHP_REPORTS=$(IHP_DIR) openroad -no_splash -threads 8 -exit flow/ihp_synth_timing.tcl > $(IHP_DIR)/timing.log 2>&1
	{ grep -E "^(wns|tns|worst slack)" $(IHP_DIR)/timing.log; grep -E "group|VIOLATED|MET" $(IHP_DIR)/timing_groups.txt; } > $@.new
	cat $@.new
	awk '/^worst slack max/ { found = 1; if ($$4 < 0) bad = 1 } END { exit !(found && !bad) }' $@.new || \
		{ echo "IHP post-synthesis setup is not met at slow_1p08V_125C"; exit 1; }
	mv $@.new $@

# Layout steps: each reads the previous step's database and its own script

LAYOUT_COMMON := flow/views.tcl tools/pnr_hook.tcl $(SDC)

floorplan: $(FLOW_DIR)/1_floorplan.odb
$(LAYOUT_STAMPS)/floorplan.sha: FORCE $(SYNTH_DIR)/frc.v
	$(call stamp,floorplan,flow/floorplan.tcl flow/plans.tcl flow/floorplan_mixed.tcl flow/floorplan_tiers.tcl flow/unit_regions.tcl flow/scan_cells.tcl $(LAYOUT_COMMON) $(SYNTH_DIR)/frc.v,$(LAYOUT_STAMPS))
$(FLOW_DIR)/1_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.sha
	mkdir -p $(REPORTS)
	$(call layout_step,flow/floorplan.tcl,$(REPORTS)/1_floorplan.log)

power_grid: $(FLOW_DIR)/2_power_grid.odb
$(LAYOUT_STAMPS)/power_grid.sha: FORCE $(FLOW_DIR)/1_floorplan.odb
	$(call stamp,power_grid,flow/power_grid.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/1_floorplan.odb,$(LAYOUT_STAMPS))
$(FLOW_DIR)/2_power_grid.odb: $(LAYOUT_STAMPS)/power_grid.sha
	$(call layout_step,flow/power_grid.tcl,$(REPORTS)/2_power_grid.log)

scan_swap: $(FLOW_DIR)/3_scan_swap.odb
$(LAYOUT_STAMPS)/scan_swap.sha: FORCE $(FLOW_DIR)/2_power_grid.odb
	$(call stamp,scan_swap,flow/scan_swap.tcl flow/scan_cells.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/2_power_grid.odb,$(LAYOUT_STAMPS))
$(FLOW_DIR)/3_scan_swap.odb: $(LAYOUT_STAMPS)/scan_swap.sha
	$(call layout_step,flow/scan_swap.tcl,$(REPORTS)/3_scan_swap.log)

global_place: $(FLOW_DIR)/4_global_place.odb
$(LAYOUT_STAMPS)/global_place.sha: FORCE $(FLOW_DIR)/3_scan_swap.odb
	$(call stamp,global_place,flow/global_place.tcl flow/plans.tcl flow/unit_regions.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/3_scan_swap.odb,$(LAYOUT_STAMPS))
$(FLOW_DIR)/4_global_place.odb: $(LAYOUT_STAMPS)/global_place.sha
	$(call layout_step,flow/global_place.tcl,$(REPORTS)/4_global_place.log)

scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
$(LAYOUT_STAMPS)/scan_stitch.sha: FORCE $(FLOW_DIR)/4_global_place.odb
	$(call stamp,scan_stitch,flow/scan_stitch.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/4_global_place.odb,$(LAYOUT_STAMPS))
$(FLOW_DIR)/5_scan_stitch.odb: $(LAYOUT_STAMPS)/scan_stitch.sha
	$(call layout_step,flow/scan_stitch.tcl,$(REPORTS)/5_scan_stitch.log)

place: $(FLOW_DIR)/6_placed.odb
$(LAYOUT_STAMPS)/place.sha: FORCE $(FLOW_DIR)/5_scan_stitch.odb
	$(call stamp,place,flow/detail_place.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/5_scan_stitch.odb,$(LAYOUT_STAMPS))
$(FLOW_DIR)/6_placed.odb: $(LAYOUT_STAMPS)/place.sha
	$(call layout_step,flow/detail_place.tcl,$(REPORTS)/6_placed.log)

timing: $(REPORTS)/timing_summary.txt
$(LAYOUT_STAMPS)/timing.sha: FORCE $(FLOW_DIR)/6_placed.odb
	$(call stamp,timing,flow/timing.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/6_placed.odb,$(LAYOUT_STAMPS))
$(REPORTS)/timing_summary.txt: $(LAYOUT_STAMPS)/timing.sha
	$(call layout_step,flow/timing.tcl,$(REPORTS)/timing.log)
	cat $@

picture: $(FLOW_DIR)/frc_placed.png
$(LAYOUT_STAMPS)/picture.sha: FORCE $(FLOW_DIR)/6_placed.odb
	$(call stamp,picture,flow/picture.tcl $(FLOW_DIR)/6_placed.def,$(LAYOUT_STAMPS))
$(FLOW_DIR)/frc_placed.png: $(LAYOUT_STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_placed.def PICTURE_PNG=$@ \
		openroad -no_splash -threads 8 -exit flow/picture.tcl > $(REPORTS)/picture.log 2>&1

# Steps behind the clock trees: both corners, the constraints read again on the built trees

LAYOUT_TREES := flow/corners.tcl flow/post_cts.tcl flow/slack_report.tcl tools/pnr_hook.tcl $(SDC)
# The clock distribution: band trees (flow/clock_bands.tcl), or the drawn trunks of the first attempt with
# CLOCK_PLAN=flow/clock_plan.tcl (run record trees_33)
CLOCK_PLAN ?= flow/clock_bands.tcl
export FLOW_CLOCK_PLAN := $(CLOCK_PLAN)

cts: $(FLOW_DIR)/7_cts.odb
$(LAYOUT_STAMPS)/cts.sha: FORCE $(FLOW_DIR)/6_placed.odb
	$(call stamp,cts,flow/cts.tcl flow/reset_tree.tcl $(CLOCK_PLAN) \
		$(if $(filter flow/clock_bands.tcl,$(CLOCK_PLAN)),flow/clock_bands.py) $(LAYOUT_TREES) $(FLOW_DIR)/6_placed.odb,$(LAYOUT_STAMPS))
$(FLOW_DIR)/7_cts.odb: $(LAYOUT_STAMPS)/cts.sha
	$(call layout_step,flow/cts.tcl,$(REPORTS)/7_cts.log)

# The repair step orders the chains again and rewrites the chain report that the stitch wrote first, so it runs
# again whenever the stitch does, even where the stitch left the database as it was.
cts_repair: $(FLOW_DIR)/8_cts_repair.odb
$(LAYOUT_STAMPS)/cts_repair.sha: FORCE $(FLOW_DIR)/7_cts.odb
	$(call stamp,cts_repair,flow/cts_repair.tcl flow/scan_reorder.tcl flow/scan_stitch.tcl flow/views.tcl $(LAYOUT_TREES) $(FLOW_DIR)/7_cts.odb,$(LAYOUT_STAMPS))
$(FLOW_DIR)/8_cts_repair.odb: $(LAYOUT_STAMPS)/cts_repair.sha
	$(call layout_step,flow/cts_repair.tcl,$(REPORTS)/8_cts_repair.log)

global_route: $(FLOW_DIR)/9_global_route.odb
$(LAYOUT_STAMPS)/global_route.sha: FORCE $(FLOW_DIR)/8_cts_repair.odb
	$(call stamp,global_route,flow/global_route.tcl flow/port_trees.tcl flow/antennas.tcl $(LAYOUT_TREES) $(FLOW_DIR)/8_cts_repair.odb,$(LAYOUT_STAMPS))
$(FLOW_DIR)/9_global_route.odb: $(LAYOUT_STAMPS)/global_route.sha
	$(call layout_step,flow/global_route.tcl,$(REPORTS)/9_global_route.log)

route: $(FLOW_DIR)/10_route.odb
$(LAYOUT_STAMPS)/route.sha: FORCE $(FLOW_DIR)/9_global_route.odb
	$(call stamp,route,flow/detail_route.tcl flow/antennas.tcl flow/cell_cuts.tcl $(LAYOUT_TREES) $(FLOW_DIR)/9_global_route.odb,$(LAYOUT_STAMPS))
$(FLOW_DIR)/10_route.odb: $(LAYOUT_STAMPS)/route.sha
	$(call layout_step,flow/detail_route.tcl,$(REPORTS)/10_route.log)

eco: $(FLOW_DIR)/11_eco.odb
$(LAYOUT_STAMPS)/eco.sha: FORCE $(FLOW_DIR)/10_route.odb
	$(call stamp,eco,flow/eco.tcl flow/extract.tcl flow/port_trees.tcl flow/antennas.tcl flow/open_antennas.tcl flow/antenna_check.tcl flow/cell_cuts.tcl $(LAYOUT_TREES) $(FLOW_DIR)/10_route.odb,$(LAYOUT_STAMPS))
$(FLOW_DIR)/11_eco.odb: $(LAYOUT_STAMPS)/eco.sha
	$(call layout_step,flow/eco.tcl,$(REPORTS)/11_eco.log)

# Hand-off views: DEF, netlists, parasitics by corner, abstract, timing views, GDS

FINAL := $(FLOW_DIR)/final
final: $(FINAL)/frc.def
$(LAYOUT_STAMPS)/final.sha: FORCE $(FLOW_DIR)/11_eco.odb
	$(call stamp,final,flow/final.tcl flow/extract.tcl $(LAYOUT_TREES) $(FLOW_DIR)/11_eco.odb,$(LAYOUT_STAMPS))
$(FINAL)/frc.def: $(LAYOUT_STAMPS)/final.sha
	mkdir -p $(FINAL)
	$(call layout_step,flow/final.tcl,$(REPORTS)/12_final.log)

TIMING_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
timing_models: $(foreach corner,$(TIMING_CORNERS),$(FINAL)/frc_$(corner).lib)
$(FINAL)/frc_%.lib: $(FINAL)/frc.def flow/timing_model.tcl
	FLOW_CORNER=$* $(call layout_step,flow/timing_model.tcl,$(REPORTS)/timing_model_$*.log)

gds: $(FINAL)/frc.gds
$(FINAL)/frc.gds: $(FINAL)/frc.def scripts/merge_gds.py
	python3 scripts/merge_gds.py $(FINAL)/frc.def $@ > $(REPORTS)/gds.log 2>&1

views: final timing_models gds

# Setup into and out of every SRAM at ss on the routed parasitics, also with the SRAM delays derated
# Nets across the SRAM tiers and bands by class, and the cells that the layout adds, at global route
crossing_census: $(REPORTS)/crossing_census.txt
$(REPORTS)/crossing_census.txt: $(FLOW_DIR)/9_global_route.odb scripts/crossing_census.py flow/export_def.tcl
	for stage in 4_global_place 8_cts_repair 9_global_route; do \
		EXPORT_ODB=$(FLOW_DIR)/$$stage.odb EXPORT_DEF=$(FLOW_DIR)/$$stage.def \
			$(call layout_step,flow/export_def.tcl,$(REPORTS)/export_$$stage.log); \
	done
	python3 scripts/crossing_census.py $(FLOW_DIR)/9_global_route.def --lef $(KIT_VIEWS)/lef \
		--cell-lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --netlist $(SYNTH_DIR)/frc.v \
		--strap-pitch $(or $(MET4_PITCH),108.56) --guides $(REPORTS)/9_global_route.guide \
		--guide-def $(FLOW_DIR)/8_cts_repair.def \
		--stages $(FLOW_DIR)/4_global_place.def $(FLOW_DIR)/6_placed.def $(FLOW_DIR)/8_cts_repair.def > $@.new
	mv $@.new $@

# Power by group of a layout stage at full load and in blanking, with the workload's activity (the power check)
# and placement parasitics, or those of the routed views for the stage "final"
POWER_STAGE ?= final
power_census: $(if $(filter final,$(POWER_STAGE)),$(FINAL)/frc.def,$(FLOW_DIR)/$(POWER_STAGE).odb) scripts/power_census.py
	$(if $(filter final,$(POWER_STAGE)),, \
		EXPORT_ODB=$(FLOW_DIR)/$(POWER_STAGE).odb EXPORT_DEF=$(FLOW_DIR)/$(POWER_STAGE).def \
		EXPORT_NETLIST=$(FLOW_DIR)/$(POWER_STAGE).v $(call layout_step,flow/export_def.tcl,$(REPORTS)/export_$(POWER_STAGE).log))
	$(MAKE) check_power CHECKS=$(REPORTS)/power_$(POWER_STAGE) \
		$(if $(filter final,$(POWER_STAGE)),CHECK_NETLIST=$(FINAL)/frc.v CHECK_DB=$(FINAL)/frc.odb \
			CHECK_POWER_SPEF=$(FINAL)/frc_tt_025C_1v80.spef,CHECK_NETLIST=$(FLOW_DIR)/$(POWER_STAGE).v \
			CHECK_DB=$(FLOW_DIR)/$(POWER_STAGE).odb) | tee $(REPORTS)/power_$(POWER_STAGE).txt
	python3 scripts/power_census.py --netlist $(REPORTS)/power_$(POWER_STAGE)/power/layout_$(if $(filter final,$(POWER_STAGE)),frc,$(POWER_STAGE)).v \
		--db $(REPORTS)/power_$(POWER_STAGE)/power/layout_$(if $(filter final,$(POWER_STAGE)),frc,$(POWER_STAGE)).odb \
		$(if $(filter final,$(POWER_STAGE)),--spef $(REPORTS)/power_$(POWER_STAGE)/power/layout_frc_tt_025C_1v80.spef) \
		--saif $(REPORTS)/power_$(POWER_STAGE)/power/active/pins.saif --idle-saif $(REPORTS)/power_$(POWER_STAGE)/power/idle/pins.saif \
		--out $(REPORTS)/power_$(POWER_STAGE)/census | tee $(REPORTS)/power_census_$(POWER_STAGE).txt

# Clock and reset distribution of the routed layout, or of the final folder that CLOCK_CENSUS_FINAL names, with
# the floorplan record and stage logs from CLOCK_CENSUS_REPORTS and the trees' power from the power check's
# full-load activity (CLOCK_CENSUS_SAIF= leaves the switched capacitance alone). CLOCK_CENSUS_SIGNOFF names a
# sign-off run to compare with.
CLOCK_CENSUS_FINAL ?= $(ROUTED_FINAL)
CLOCK_CENSUS_REPORTS ?= $(dir $(CLOCK_CENSUS_FINAL))reports
CLOCK_CENSUS_SAIF ?= $(BUILD)/checks/power/active/pins.saif
CLOCK_CENSUS_SIGNOFF ?=
CLOCK_CENSUS_OUT ?= $(dir $(CLOCK_CENSUS_FINAL))reports

clock_census: scripts/clock_census.py scripts/clock_census.tcl
	python3 scripts/clock_census.py $(CLOCK_CENSUS_FINAL) --reports $(CLOCK_CENSUS_REPORTS) \
		$(if $(CLOCK_CENSUS_SAIF),--saif $(CLOCK_CENSUS_SAIF)) $(if $(CLOCK_CENSUS_SIGNOFF),--signoff $(CLOCK_CENSUS_SIGNOFF)) \
		--out $(CLOCK_CENSUS_OUT)/clock_census --report $(CLOCK_CENSUS_OUT)/clock_census.txt

# Release 1.4's bars on the trees, hold cells and reset releases, read from the census. Its fault twin reads
# release 1.3's census, which misses them.
check_distribution: scripts/check_distribution.py
	python3 scripts/check_distribution.py $(CLOCK_CENSUS_OUT)/clock_census.txt

check_distribution_fault: scripts/check_distribution.py runs/clock_census_13.txt
	mkdir -p $(CHECKS)
	if python3 scripts/check_distribution.py runs/clock_census_13.txt | tee $(CHECKS)/distribution_fault.txt; then \
		echo "the distribution check passed release 1.3's trees"; exit 1; \
	fi
	grep -q "^FAIL  clk mean insertion at ss 5.084 ns" $(CHECKS)/distribution_fault.txt
	grep -q "^FAIL  2861 hold cells" $(CHECKS)/distribution_fault.txt
	grep -q "^FAIL  sign-off's worst removal +0.027 ns" $(CHECKS)/distribution_fault.txt
	echo "the distribution check refused release 1.3's trees, as it must"

sram_paths: $(REPORTS)/sram_paths.txt
$(REPORTS)/sram_paths.txt: $(FINAL)/frc.def scripts/sram_paths.tcl
	$(call layout_step,scripts/sram_paths.tcl,$(REPORTS)/sram_paths.log)
	cat $@

routed_picture: $(FINAL)/frc_routed.png
$(FINAL)/frc_routed.png: $(FINAL)/frc.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/frc.def PICTURE_PNG=$@ \
		openroad -no_splash -threads 8 -exit flow/picture.tcl > $(REPORTS)/routed_picture.log 2>&1

# Floorplan and scan targets, and a run on a damaged copy that must fail
# The outline is that of the frozen netlist, so the checks read its synthesis whatever netlist is laid out.

FROZEN_NETLIST := $(BUILD)/synth/sky130/frc.v
ifneq ($(GATES),)
$(FROZEN_NETLIST): FORCE
	$(MAKE) GATES= synth
endif

check_floorplan: $(FLOW_DIR)/6_placed.odb $(FROZEN_NETLIST) scripts/check_floorplan.py signoff/pending
	python3 scripts/check_floorplan.py $(FLOW_DIR)/6_placed.def --netlist $(FROZEN_NETLIST) --pending signoff/pending \
		--floorplan-script flow/floorplan.tcl --layout-scripts flow/detail_place.tcl flow/global_place.tcl flow/timing.tcl

check_floorplan_fault: $(FLOW_DIR)/6_placed.odb $(FROZEN_NETLIST) scripts/check_floorplan.py scripts/damage_def.py
	python3 scripts/damage_def.py $(FLOW_DIR)/6_placed.def $(FLOW_DIR)/damaged_rotated.def --rotate u_ram_cur_y.u_macro
	if python3 scripts/check_floorplan.py $(FLOW_DIR)/damaged_rotated.def --netlist $(FROZEN_NETLIST) \
		--floorplan-script flow/floorplan.tcl --layout-scripts flow/detail_place.tcl flow/global_place.tcl flow/timing.tcl; then \
		echo "check_floorplan passed a rotated macro"; exit 1; \
	else \
		echo "check_floorplan refused the rotated macro, as it must"; \
	fi

# On a variant below 46%: the same check with the pending row of that miss taken out, which must fail

check_floorplan_open: $(FLOW_DIR)/6_placed.odb $(FROZEN_NETLIST) scripts/check_floorplan.py signoff/pending
	grep -v "^frc:goals:die_area_um2 " signoff/pending > $(FLOW_DIR)/pending_unlisted || test $$? -eq 1
	if python3 scripts/check_floorplan.py $(FLOW_DIR)/6_placed.def --netlist $(FROZEN_NETLIST) --pending $(FLOW_DIR)/pending_unlisted \
		--floorplan-script flow/floorplan.tcl --layout-scripts flow/detail_place.tcl flow/global_place.tcl flow/timing.tcl; then \
		echo "check_floorplan passed a missed utilization that the pending list does not name"; exit 1; \
	else \
		echo "check_floorplan refused the missed utilization once it was not pending, as it must"; \
	fi

# The placed timing step on a constraint that matches nothing, which must stop it

layout_fault: $(FLOW_DIR)/6_placed.odb flow/timing.tcl
	mkdir -p $(BUILD)/layout_fault
	echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]' > $(BUILD)/layout_fault/stray.sdc
	if FLOW_EXTRA_SDC=$(BUILD)/layout_fault/stray.sdc FLOW_REPORTS=$(BUILD)/layout_fault \
		$(call layout_step,flow/timing.tcl,$(BUILD)/layout_fault/timing.log); then \
		echo "the placed timing step passed a constraint that matches nothing"; exit 1; \
	else \
		grep -h "constraint:" $(BUILD)/layout_fault/flow_faults.txt; \
		echo "the placed timing step refused the stray constraint, as it must"; \
	fi

# Equivalence of the placed, scan-stitched netlist with the RTL, functional mode (scan_en low)

equiv: $(EQUIV_DIR)/run.log
$(STAMPS)/equiv$(SYNTH_VARIANT).sha: FORCE $(FLOW_DIR)/6_placed.odb
	$(call stamp,equiv$(SYNTH_VARIANT),$(FLOW_DIR)/6_placed.v $(RTL_SKY130) $(EQUIV_JOB) scripts/strip_scan_outputs.py)
$(EQUIV_DIR)/run.log: $(STAMPS)/equiv$(SYNTH_VARIANT).sha
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call reference,$(EQUIV_DIR)/in/ref.v,$(RTL_SKY130),$(EQUIV_LIBS))
	python3 scripts/strip_scan_outputs.py $(FLOW_DIR)/6_placed.v $(EQUIV_DIR)/in/placed.v
	libs=$$(printf "'%s', " $(abspath $(EQUIV_LIBS))); sed -e "s|@LIBS@|$${libs%, }|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	$(call prove,$$(readlink -f $(EQUIV_DIR)))
	tail -3 $@

EQUIV_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(wildcard $(KIT_VIEWS)/lib/*.lib)

# Sign-off's early checks on the placed layout, and the wrappers against the kit models

early: $(FLOW_DIR)/6_placed.odb
	signoff run signoff/frc.toml --early $(FLOW_DIR)/6_placed.def --out $(BUILD)/signoff/frc.early

early_ihp: $(IHP_DIR)/frc.v
	signoff run signoff/frc_ihp.toml --early $(IHP_DIR)/frc.v --out $(BUILD)/signoff/frc_ihp.early

test_wrappers:
	mkdir -p $(BUILD)/tests
	$(call simulate,tests/kit/sky130.f,frc_wrappers_tb,1,$(BUILD)/tests/wrappers_sky130.log)
	$(call simulate,tests/kit/ihp.f,frc_wrappers_tb,1,$(BUILD)/tests/wrappers_ihp.log)
	grep -h "passed" $(BUILD)/tests/wrappers_*.log

# Everything that a landing must pass, from the committed files

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------------------------------------
# Verification checks beyond sign-off, described in Pileus-FRC verification checks. Each check_* has a *_fault
# twin that plants a fault in a generated copy and passes only when the check refuses it.

CHECKS := $(BUILD)/checks
CHECK_NETLIST ?= $(FLOW_DIR)/6_placed.v
CHECK_DB ?= $(FLOW_DIR)/6_placed.odb
CHECK_POWER_SPEF ?=
CHECK_TIMING_SPEF ?=
CHECK_STAGE ?= 7_cts
CHECK_CHAINS ?= $(REPORTS)/scan_chains.txt
CHECK_BENCH ?= tests/tb/frc_tb.f
CHECK_DESIGN ?= designs/frc.json
CHECK_HARNESS ?=
CHECK_FLOW ?= $(FLOW_DIR)
CHECK_IHP ?= $(IHP_DIR)/frc.v
spef_option = $(if $(1),--spef $(1))

.PHONY: checks check_faults check_xstates check_xstates_fault check_streams check_streams_fault check_scan \
        check_scan_fault check_power check_power_fault check_port_clocks check_port_clocks_fault check_field \
        check_field_fault check_taps3 check_taps3_fault check_views check_views_fault check_resets check_resets_fault \
        check_survivors check_survivors_fault check_reset_crossings check_reset_crossings_fault check_idle_gate \
        check_idle_gate_fault

checks: check_xstates check_streams check_resets check_scan check_power check_port_clocks check_field check_taps3 \
        check_survivors check_reset_crossings check_idle_gate
check_faults: check_xstates_fault check_streams_fault check_resets_fault check_scan_fault check_power_fault \
              check_port_clocks_fault check_field_fault check_taps3_fault check_views_fault check_survivors_fault \
              check_reset_crossings_fault check_idle_gate_fault

# Four-state reset check on the RTL

check_xstates:
	python3 scripts/check_xstates.py --design $(CHECK_DESIGN) $(if $(CHECK_HARNESS),--harness $(CHECK_HARNESS)) \
		--out $(CHECKS)/xstates

check_xstates_fault:
	mkdir -p $(CHECKS)
	if python3 scripts/check_xstates.py --out $(CHECKS)/xstates_fault --drop-reset rtl/frc_regs.sv:s_axil_bvalid \
		| tee $(CHECKS)/xstates_fault.txt; then \
		echo "the reset check passed an output register without reset"; exit 1; \
	fi
	grep -q "bvalid x" $(CHECKS)/xstates_fault.txt
	echo "the reset check refused s_axil_bvalid without reset, as it must"

# Workload output stream on the sky130 netlist against the IHP reference

check_streams: $(CHECK_IHP)
	python3 scripts/check_streams.py --sky130 $(CHECK_NETLIST) --ihp $(CHECK_IHP) --bench $(CHECK_BENCH) \
		--out $(CHECKS)/streams

check_streams_fault: $(IHP_DIR)/frc.v
	mkdir -p $(CHECKS)
	if python3 scripts/check_streams.py --sky130 $(CHECK_NETLIST) --ihp $(IHP_DIR)/frc.v --bench $(CHECK_BENCH) \
		--out $(CHECKS)/streams_fault --invert-output 5 | tee $(CHECKS)/streams_fault.txt; then \
		echo "the stream comparison passed a netlist with an inverted output bit"; exit 1; \
	fi
	grep -q "^FAIL  beat [0-9]* differs" $(CHECKS)/streams_fault.txt
	echo "the stream comparison refused the inverted output bit, as it must"

# The testbench's reset runs on the sky130 netlist

check_resets:
	python3 scripts/check_resets.py --netlist $(CHECK_NETLIST) --bench $(CHECK_BENCH) --out $(CHECKS)/resets

# The fault moves the reset of bit 5 of the programmed width from the control reset to the core reset. The bit
# is 1 in both reset cases and 0 by default, and no other run asserts one reset without the other.
check_resets_fault:
	mkdir -p $(CHECKS)
	if python3 scripts/check_resets.py --netlist $(CHECK_NETLIST) --bench $(CHECK_BENCH) --out $(CHECKS)/resets_fault \
		--core-reset-register 'u_regs.cfg_width[5]' | tee $(CHECKS)/resets_fault.txt; then \
		echo "the reset check passed a configuration register on the core reset"; exit 1; \
	fi
	grep -q "^FAIL  core_reset: BENCH FAIL core_reset: output beat " $(CHECKS)/resets_fault.txt
	grep -q "^FAIL  ctl_reset: BENCH FAIL ctl_reset: FIELD_SIZE reads 021c07a0 after a control reset" \
		$(CHECKS)/resets_fault.txt
	echo "the reset check refused the configuration register on the core reset, as it must"

# Scan shift through every chain of the stitched netlist

check_scan:
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECKS)/scan

check_scan_fault:
	mkdir -p $(CHECKS)
	if python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECKS)/scan_fault \
		--cut-scan 3000 | tee $(CHECKS)/scan_fault.txt; then \
		echo "the scan check passed a netlist with a cut chain"; exit 1; \
	fi
	grep -q "^FAIL  chain [0-7]: .* bits wrong" $(CHECKS)/scan_fault.txt
	echo "the scan check refused the cut chain, as it must"

# Idle and active power of the workload, and the flops behind clock gates. CHECK_DB is the database that
# CHECK_NETLIST was written from, CHECK_POWER_SPEF its routed parasitics at tt_025C_1v80 (placement
# estimates without it).

check_power:
	python3 scripts/check_power.py --netlist $(CHECK_NETLIST) --db $(CHECK_DB) $(call spef_option,$(CHECK_POWER_SPEF)) \
		--bench $(CHECK_BENCH) --out $(CHECKS)/power

check_power_fault:
	mkdir -p $(CHECKS)
	if python3 scripts/check_power.py --netlist $(CHECK_NETLIST) --db $(CHECK_DB) $(call spef_option,$(CHECK_POWER_SPEF)) \
		--bench $(CHECK_BENCH) --out $(CHECKS)/power_fault --bypass-root-gates | tee $(CHECKS)/power_fault.txt; then \
		echo "the power check passed a netlist without root clock gates"; exit 1; \
	fi
	grep -q "idle power is" $(CHECKS)/power_fault.txt
	grep -q "behind clock gates, below" $(CHECKS)/power_fault.txt
	echo "the power check refused the netlist without root clock gates, as it must"

# Insertion delay and skew at the port registers of a layout stage with clock trees, CHECK_TIMING_SPEF
# its routed parasitics at ss_100C_1v60

check_port_clocks:
	python3 scripts/check_port_clocks.py $(CHECK_STAGE) --flow $(CHECK_FLOW) $(call spef_option,$(CHECK_TIMING_SPEF)) \
		--out $(CHECKS)/port_clocks

check_port_clocks_fault:
	mkdir -p $(CHECKS)
	if python3 scripts/check_port_clocks.py $(CHECK_STAGE) --flow $(FLOW_DIR) $(call spef_option,$(CHECK_TIMING_SPEF)) \
		--out $(CHECKS)/port_clocks_fault --delay-cells 2 | tee $(CHECKS)/port_clocks_fault.txt; then \
		echo "the port clock check passed a port register behind two delay cells"; exit 1; \
	fi
	grep -q "^clk .* FAIL$$" $(CHECKS)/port_clocks_fault.txt
	echo "the port clock check refused the delayed port register, as it must"

# Core reset crossings into the control domain, read from the structure of the clock-gated netlist. The fault
# twin has the core reset clear RESET_CROSSING_FLOP in a copy, and the check must name that flop. A flop that the
# core reset clears already stays as it is in the copy.
RESET_CROSSING_NETLIST ?= $(SYNTH_DIR)/frc.v
RESET_CROSSING_FLOP ?= u_coef.coef_ack

check_reset_crossings: $(RESET_CROSSING_NETLIST) scripts/check_reset_crossings.py
	python3 scripts/check_reset_crossings.py --netlist $(RESET_CROSSING_NETLIST)

check_reset_crossings_fault: $(RESET_CROSSING_NETLIST) scripts/check_reset_crossings.py
	mkdir -p $(CHECKS)
	if python3 scripts/check_reset_crossings.py --netlist $(RESET_CROSSING_NETLIST) --out $(CHECKS)/reset_crossings_fault \
		--core-reset-register '$(RESET_CROSSING_FLOP)' | tee $(CHECKS)/reset_crossings_fault.txt; then \
		echo "the reset crossing check passed $(RESET_CROSSING_FLOP) cleared by the core reset"; exit 1; \
	fi
	awk -v line='FAIL  $(RESET_CROSSING_FLOP) reaches ' 'index($$0, line) == 1 { found = 1 } END { exit !found }' \
		$(CHECKS)/reset_crossings_fault.txt
	echo "the reset crossing check refused $(RESET_CROSSING_FLOP) cleared by the core reset, as it must"

# The testbench's run with partial mixes of held first beats, which the sign-off's bench does not take, since
# the specification caps it at twelve runs. The fault twin puts back the busy terms that kept the gates open.
check_idle_gate:
	python3 scripts/check_idle_gate.py --out $(CHECKS)/idle_gate

check_idle_gate_fault:
	mkdir -p $(CHECKS)
	if python3 scripts/check_idle_gate.py --out $(CHECKS)/idle_gate_fault --held-beat-work \
		| tee $(CHECKS)/idle_gate_fault.txt; then \
		echo "the idle gate check passed held first beats that keep the gates open"; exit 1; \
	fi
	grep -q "^FAIL  held_first_beats: BENCH FAIL held_first_beats: intake gate open with the inputs quiet" \
		$(CHECKS)/idle_gate_fault.txt
	echo "the idle gate check refused held first beats that keep the gates open, as it must"

# A whole 1080i field through the RTL, in the testbench's own Verilator build

# The stress fields are the corners of the throughput bound in the specification (Throughput), each of which
# must fit the field slot. The fields of model/gen_stress.py beyond the bound are left out.
STRESS_FIELDS = alt_h8 alt_h12 alt_v6 alt_h8_v6 alt_h10_v1 alt_h9_v2 alt_h10_v2 alt_h7_v3 alt_h8_v3 alt_h6_v4 alt_h5_v5 \
                alt_h4_v6_p1 alt_h3_v6_p1

check_field:
	python3 scripts/check_field.py --out $(CHECKS)/field
	for name in $(STRESS_FIELDS); do \
		python3 scripts/check_field.py --out $(CHECKS)/field_$$name --stress $$name || exit 1; \
	done

check_field_fault:
	mkdir -p $(CHECKS)
	if python3 scripts/check_field.py --out $(CHECKS)/field_fault --corrupt-last-beat \
		| tee $(CHECKS)/field_fault.txt; then \
		echo "the field check passed a case with a wrong last beat"; exit 1; \
	fi
	grep -q "^run: BENCH FAIL .*output beat 1036799 " $(CHECKS)/field_fault.txt
	echo "the field check refused the wrong last beat, as it must"

# The testbench with the dut at three taps, set by a second top, on short cases that the model writes at three taps

check_taps3:
	python3 scripts/check_taps3.py --out $(CHECKS)/taps3

check_taps3_fault:
	mkdir -p $(CHECKS)
	if python3 scripts/check_taps3.py --out $(CHECKS)/taps3_fault --four-tap-output | tee $(CHECKS)/taps3_fault.txt; then \
		echo "the three-tap check passed the output of the four-tap model"; exit 1; \
	fi
	grep -q "^FAIL  [a-z_]*: BENCH FAIL .*: output beat [0-9]* (field " $(CHECKS)/taps3_fault.txt
	echo "the three-tap check refused the four-tap output, as it must"

# The testbench's runs with a second top that checks the root gates, queue reads, cache fills and line counts
# inside the dut. Its fault twin applies each of the sign-off's surviving mutants to a copy of the RTL.
# SURVIVOR_RUNS and SURVIVOR_CASES pick other runs and their case folder, such as hd1080i in build/cases.
SURVIVOR_RUNS ?=
SURVIVOR_CASES ?=

check_survivors:
	python3 scripts/check_survivors.py $(SURVIVOR_RUNS) $(if $(SURVIVOR_CASES),--cases $(SURVIVOR_CASES)) \
		--out $(CHECKS)/survivors

check_survivors_fault:
	python3 scripts/check_survivors.py --out $(CHECKS)/survivors_fault --mutants

# Hand-off views against the layout they came from: the abstract's pins and obstructions against the DEF, the
# Liberty arcs of a few ports of each interface against the routed timing at each corner, and the merged GDS's
# SRAMs and outline. CHECK_VIEWS is the folder of the views, those of the routed utilization unless set.
CHECK_VIEWS ?= $(BUILD)/flow/utilization_$(ROUTED_UTILIZATION)$(if $(GATES),/gates)/final

check_views: scripts/check_views.py scripts/view_timing.tcl
	python3 scripts/check_views.py --views $(CHECK_VIEWS) --kit $(KIT_VIEWS) --out $(CHECKS)/views

check_views_fault: scripts/check_views.py scripts/view_timing.tcl scripts/damage_views.py
	mkdir -p $(CHECKS)
	python3 scripts/damage_views.py $(CHECK_VIEWS) $(CHECKS)/views_damaged --move-pin s_axil_awvalid \
		--scale-arcs m_out_tvalid:1.2 --empty-cell sky130_sram_1kbyte_1rw1r_32x256_8
	if python3 scripts/check_views.py --views $(CHECKS)/views_damaged --kit $(KIT_VIEWS) --out $(CHECKS)/views_fault \
		| tee $(CHECKS)/views_fault.txt; then \
		echo "the view check passed a moved pin, scaled arcs and an empty SRAM"; exit 1; \
	fi
	grep -q "^FAIL  abstract: s_axil_awvalid is on the north side in the DEF and on the south side in the LEF" \
		$(CHECKS)/views_fault.txt
	for corner in ss tt ff; do \
		grep -q "^FAIL  timing $$corner: m_out_tvalid rise output to clk" $(CHECKS)/views_fault.txt || exit 1; \
	done
	grep -q "^FAIL  gds: sky130_sram_1kbyte_1rw1r_32x256_8 holds" $(CHECKS)/views_fault.txt
	echo "the view check refused the moved pin, the scaled arcs and the empty SRAM, as it must"

# Sign-off from the committed files: the routed hand-off layout, the sign-off command on both kits, and the
# project's own checks on the routed netlist and its parasitics

ROUTED_LAYOUT = utilization_$(ROUTED_UTILIZATION)$(if $(GATES),/gates)
ROUTED_FINAL = $(BUILD)/flow/$(ROUTED_LAYOUT)/final
SIGNOFF_FILES = -D netlist=sky130$(SYNTH_VARIANT) -D layout=$(ROUTED_LAYOUT)

# Every step runs, and the target fails at the end if any of them failed.
signoff: routed_views sta_ihp
	status=0; \
	signoff run signoff/frc.toml $(SIGNOFF_FILES) || status=1; \
	signoff run signoff/frc_ihp.toml -D netlist=ihp$(SYNTH_VARIANT) --early $(IHP_DIR)/frc.v \
		--out $(BUILD)/signoff/frc_ihp.early || status=1; \
	$(MAKE) -k UTILIZATION=$(ROUTED_UTILIZATION) checks check_views \
		CHECK_NETLIST=$(ROUTED_FINAL)/frc.v CHECK_DB=$(ROUTED_FINAL)/frc.odb \
		CHECK_POWER_SPEF=$(ROUTED_FINAL)/frc_tt_025C_1v80.spef \
		CHECK_STAGE=final/frc CHECK_TIMING_SPEF=$(ROUTED_FINAL)/frc_ss_100C_1v60.spef || status=1; \
	$(MAKE) clock_census CLOCK_CENSUS_SIGNOFF=$(BUILD)/signoff/frc || status=1; \
	$(MAKE) check_distribution || status=1; \
	exit $$status
