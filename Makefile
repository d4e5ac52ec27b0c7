# ==============================================================================
# Makefile: implementation flow by level and stage
# ==============================================================================

export FLOW_HOME ?= /opt/orfs/flow

PARTITION := rse_partition
TOP       := kohuhu_rse

# Speed grade: empty for the 1.05 GHz grade, GRADE=1100 for the 1.10 GHz
# grade, which builds from the same scripts into build/<level>_1100 with its
# own period and partition port budgets
export GRADE ?=
SUFFIX    := $(if $(GRADE),_$(GRADE))
# Each grade runs at a thread count of its own, so that both release runs fit
# on 15 cores side by side. Results repeat exactly at one count.
export FLOW_THREADS ?= $(if $(GRADE),7,8)
P         := build/$(PARTITION)$(SUFFIX)
T         := build/$(TOP)$(SUFFIX)

OPENROAD  := openroad -no_init -exit
PYTHON_EXE ?= python3
RTL       := $(wildcard rtl/*.sv) flow/rse_clock_gate.v flow/synth.tcl
PARTITION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rse_partition.json"))["files"]))') \
                 flow/rse_clock_gate.v flow/synth.tcl
SETUP     := flow/setup.tcl flow/report_vt.tcl

# Placed checkpoint that the partition's views are written from
ABSTRACT_SOURCE ?= 8_final

# $(call openroad,design,log name,script[,more variables])
define openroad
	@mkdir -p build/$(1)$(SUFFIX)/logs
	DESIGN=$(1) $(4) $(OPENROAD) -log build/$(1)$(SUFFIX)/logs/$(2).log flow/$(3).tcl
endef

.PHONY: synth-partition scan-partition floorplan-partition pdn-partition \
        global-place-partition place-partition cts-partition global-route-partition \
        route-partition final-partition check-partition check-broken abstract-partition views-partition \
        synth-top scan-top floorplan-top pdn-top global-place-top place-top cts-top \
        global-route-top route-top final-top check-top bumps eco-partition eco-top \
        images ci-flow

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
synth-partition:        $(P)/1_synth.v
scan-partition:         $(P)/2_scan.odb
floorplan-partition:    $(P)/3_floorplan.odb
pdn-partition:          $(P)/4_pdn.odb
global-place-partition: $(P)/5_1_global_place.odb
place-partition:        $(P)/5_2_place.odb
abstract-partition:     $(P)/abstract/$(PARTITION).lef $(P)/abstract/$(PARTITION)_ff.lib $(P)/abstract/$(PARTITION)_tt.lib

$(P)/1_synth.v: $(PARTITION_RTL)
	@mkdir -p $(P)/logs
	DESIGN=$(PARTITION) OUTPUT_DIR=$(P) yosys -c flow/synth.tcl -q -l $(P)/logs/1_synth.log

$(P)/2_scan.odb: $(P)/1_synth.v flow/scan.tcl $(SETUP)
	$(call openroad,$(PARTITION),2_scan,scan)

$(P)/3_floorplan.odb: $(P)/2_scan.odb flow/floorplan_partition.tcl constraints/$(PARTITION)*.sdc
	$(call openroad,$(PARTITION),3_floorplan,floorplan_partition)

$(P)/4_pdn.odb: $(P)/3_floorplan.odb flow/pdn_partition.tcl
	$(call openroad,$(PARTITION),4_pdn,pdn_partition)

$(P)/5_1_global_place.odb: $(P)/4_pdn.odb flow/place_global.tcl
	$(call openroad,$(PARTITION),5_1_global_place,place_global)

$(P)/5_2_place.odb: $(P)/5_1_global_place.odb flow/place_repair.tcl flow/scan_stitch.tcl
	$(call openroad,$(PARTITION),5_2_place,place_repair)

cts-partition:          $(P)/6_cts.odb
global-route-partition: $(P)/7_1_global_route.odb
route-partition:        $(P)/7_2_route.odb
final-partition:        $(P)/8_final.odb

$(P)/6_cts.odb: $(P)/5_2_place.odb flow/cts.tcl
	$(call openroad,$(PARTITION),6_cts,cts)

$(P)/7_1_global_route.odb: $(P)/6_cts.odb flow/route_global.tcl
	$(call openroad,$(PARTITION),7_1_global_route,route_global)

$(P)/7_2_route.odb: $(P)/7_1_global_route.odb flow/route_detail.tcl
	$(call openroad,$(PARTITION),7_2_route,route_detail)

# Timing repair on the routed database. Extraction runs in a session of its
# own, because it rewrites the wires of the database that it reads. The top's
# final stage follows it (run 019). The partition's does not: on run 003d its
# one upsized cell moved a 21-pin net's route and cost 23 ps of setup, and the
# partition meets every check without it.
eco-partition: $(P)/7_3_eco.odb
eco-top:       $(T)/7_4_eco.odb

$(P)/7_3_eco.odb: $(P)/7_2_route.odb flow/eco.tcl
	$(call openroad,$(PARTITION),7_3_eco_extract,eco,ECO_STEP=extract)
	$(call openroad,$(PARTITION),7_3_eco,eco)

$(P)/8_final.odb: $(P)/7_2_route.odb flow/final.tcl flow/gds.py
	$(call openroad,$(PARTITION),8_final,final)
	$(PYTHON_EXE) flow/gds.py $(PARTITION)

$(P)/8_final.gds: $(P)/8_final.odb

check-partition: $(P)/5_2_place.odb
	STAGE=5_2_place DESIGN=$(PARTITION) $(OPENROAD) -log $(P)/logs/check_5_2_place.log flow/check_design.tcl

# The check must fail on a partition with known faults
check-broken: $(P)/5_2_place.odb
	DESIGN=$(PARTITION) $(OPENROAD) tests/cases/broken_partition.tcl > $(P)/logs/broken.log 2>&1
	if STAGE=broken DESIGN=$(PARTITION) $(OPENROAD) flow/check_design.tcl > $(P)/logs/check_broken.log 2>&1; then \
	    echo "check-broken: check_design passed a broken partition"; exit 1; fi
	for fault in "u_table.u_way_1.u_macro" "fp_valid" "SE off scan_en" "scan chain"; do \
	    grep -q "FAIL .*$$fault" $(P)/logs/check_broken.log || { echo "check-broken: no failure for $$fault"; exit 1; }; done
	@echo "check-broken: all four faults reported"

# Each view is written in a session of its own, one corner loaded
$(P)/abstract/$(PARTITION).lef $(P)/abstract/$(PARTITION)_ss.lib &: $(P)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl
	$(call openroad,$(PARTITION),abstract_ss,abstract,CORNER=ss ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))

$(P)/abstract/$(PARTITION)_ff.lib: $(P)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl
	$(call openroad,$(PARTITION),abstract_ff,abstract,CORNER=ff ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))

$(P)/abstract/$(PARTITION)_tt.lib: $(P)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl
	$(call openroad,$(PARTITION),abstract_tt,abstract,CORNER=tt ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))

# Hand-off views of the routed partition
VIEWS := $(P)/views
GRADE_BUDGETS := $(if $(GRADE),constraints/$(PARTITION)$(SUFFIX).budgets.sdc)
views-partition: $(P)/8_final.odb
	$(MAKE) abstract-partition ABSTRACT_SOURCE=8_final
	mkdir -p $(VIEWS)
	cp $(P)/abstract/$(PARTITION).lef $(P)/abstract/$(PARTITION)_ss.lib \
	   $(P)/abstract/$(PARTITION)_ff.lib $(P)/abstract/$(PARTITION)_tt.lib $(VIEWS)/
	cp $(P)/8_final.v $(VIEWS)/$(PARTITION).v
	cp $(P)/8_final.spef $(VIEWS)/$(PARTITION).spef
	cp $(P)/8_final.gds $(VIEWS)/$(PARTITION).gds
	cp constraints/$(PARTITION).shared.sdc constraints/$(PARTITION)$(SUFFIX).func.sdc \
	   constraints/$(PARTITION)$(SUFFIX).shift.sdc $(GRADE_BUDGETS) $(VIEWS)/

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
ABSTRACT := $(P)/abstract/$(PARTITION).lef $(P)/abstract/$(PARTITION)_ss.lib $(P)/abstract/$(PARTITION)_ff.lib

synth-top:        $(T)/1_synth.v
scan-top:         $(T)/2_scan.odb
floorplan-top:    $(T)/3_floorplan.odb
pdn-top:          $(T)/4_pdn.odb
global-place-top: $(T)/5_1_global_place.odb
place-top:        $(T)/5_2_place.odb

$(T)/1_synth.v: $(RTL)
	@mkdir -p $(T)/logs
	DESIGN=$(TOP) OUTPUT_DIR=$(T) yosys -c flow/synth.tcl -q -l $(T)/logs/1_synth.log

$(T)/2_scan.odb: $(T)/1_synth.v $(ABSTRACT) flow/scan.tcl $(SETUP)
	$(call openroad,$(TOP),2_scan,scan)

$(T)/3_floorplan.odb: $(T)/2_scan.odb flow/floorplan_top.tcl constraints/$(TOP)*.sdc
	$(call openroad,$(TOP),3_floorplan,floorplan_top)

$(T)/4_pdn.odb: $(T)/3_floorplan.odb flow/pdn_top.tcl
	$(call openroad,$(TOP),4_pdn,pdn_top)

# Supply feed points for the top's IR analysis, a committed generated file
bumps: $(T)/4_pdn.odb flow/bumps.tcl
	$(call openroad,$(TOP),bumps,bumps)

$(T)/5_1_global_place.odb: $(T)/4_pdn.odb flow/place_global.tcl
	$(call openroad,$(TOP),5_1_global_place,place_global)

$(T)/5_2_place.odb: $(T)/5_1_global_place.odb flow/place_repair.tcl flow/scan_stitch.tcl $(P)/reports/scan_chains.txt
	$(call openroad,$(TOP),5_2_place,place_repair)

cts-top:          $(T)/6_cts.odb
global-route-top: $(T)/7_1_global_route.odb
route-top:        $(T)/7_2_route.odb
final-top:        $(T)/8_final.odb

$(T)/6_cts.odb: $(T)/5_2_place.odb flow/cts.tcl flow/cts_top_tree.tcl flow/cts_top_balance.tcl flow/cts_top_latency.tcl
	$(call openroad,$(TOP),6_cts,cts)

# The top's global route runs in three sessions: two repair rounds, each on
# a route of its own, and the final route (flow/route_global.tcl)
$(T)/7_1_global_route.odb: $(T)/6_cts.odb flow/route_global.tcl
	$(call openroad,$(TOP),7_1_repair_1,route_global,ROUTE_STEP=repair ROUTE_ROUND=1)
	$(call openroad,$(TOP),7_1_repair_2,route_global,ROUTE_STEP=repair ROUTE_ROUND=2 ROUTE_SOURCE=7_1_repair_1)
	$(call openroad,$(TOP),7_1_global_route,route_global,ROUTE_SOURCE=7_1_repair_2)

$(T)/7_2_route.odb: $(T)/7_1_global_route.odb flow/route_detail.tcl
	$(call openroad,$(TOP),7_2_route,route_detail)

$(T)/7_3_eco.odb: $(T)/7_2_route.odb flow/eco.tcl
	$(call openroad,$(TOP),7_3_eco_extract,eco,ECO_STEP=extract)
	$(call openroad,$(TOP),7_3_eco,eco)

# Second round of the top's ECO, on the first round's extraction
$(T)/7_4_eco.odb: $(T)/7_3_eco.odb flow/eco.tcl
	$(call openroad,$(TOP),7_4_eco,eco,ECO_SOURCE=7_3_eco ECO_TARGET=7_4_eco)

$(T)/8_final.odb: $(T)/7_4_eco.odb flow/final.tcl flow/gds.py $(P)/8_final.gds
	$(call openroad,$(TOP),8_final,final)
	$(PYTHON_EXE) flow/gds.py $(TOP)

$(P)/reports/scan_chains.txt: $(P)/5_2_place.odb

check-top: $(T)/5_2_place.odb
	STAGE=5_2_place DESIGN=$(TOP) $(OPENROAD) -log $(T)/logs/check_5_2_place.log flow/check_design.tcl

# ------------------------------------------------------------------------------
# Own checks on the routed levels
# ------------------------------------------------------------------------------
.PHONY: scan-shift flat-timing targets fourstate-netlist ir-spread own-checks

scan-shift: $(P)/8_final.odb $(T)/8_final.odb
	tests/scan/run.sh rse_partition
	tests/scan/run.sh kohuhu_rse

flat-timing: $(P)/8_final.odb $(T)/8_final.odb
	tests/flat/run.sh ss ss-hold ff

targets: $(P)/8_final.odb $(T)/8_final.odb
	STAGE=8_final DESIGN=$(PARTITION) $(OPENROAD) -log $(P)/logs/targets.log flow/report_targets.tcl
	STAGE=8_final DESIGN=$(TOP) $(OPENROAD) -log $(T)/logs/targets.log flow/report_targets.tcl

# Four-state reset runs on the routed netlists, with the cell models of the
# scan shift run
fourstate-netlist: scan-shift
	tests/fourstate/run.sh --level kohuhu_rse tests/fourstate/kohuhu_rse_netlist.list
	tests/fourstate/run.sh --level rse_partition tests/fourstate/rse_partition_netlist.list

# Static drop of the routed top with each partition's current drawn along its
# supply straps: the stand-in for sign-off's ir check, which draws a hardened
# block's current at its pins' midpoints (signoff/pending). Sign-off's own ir
# check judges the copy; the target fails unless both rails pass.
# Sign-off takes each partition's current from the partition's own sign-off
# report. Without that report it draws none and the check still passes, so
# the report is a prerequisite here.
ir-spread: $(T)/8_final.odb $(P)/abstract/$(PARTITION).lef flow/split_supply_pins.py flow/ir_spread.tcl \
           build/signoff/$(PARTITION)$(SUFFIX)/report.json
	@mkdir -p $(T)/ir_spread $(T)/logs $(T)/reports
	$(PYTHON_EXE) flow/split_supply_pins.py $(P)/abstract/$(PARTITION).lef $(T)/ir_spread/$(PARTITION).lef 5.4
	$(OPENROAD) -log $(T)/logs/ir_spread.log flow/ir_spread.tcl
	signoff run signoff/$(TOP)$(SUFFIX).toml --only ir -D stage=8_final_spread --out build/ir_spread$(SUFFIX)
	$(PYTHON_EXE) tests/ir/verdict.py build/ir_spread$(SUFFIX)/report.json $(T)/reports/ir_spread.txt

own-checks: scan-shift flat-timing targets fourstate fourstate-netlist ir-spread

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The single rebudget: budgets from the flat run's report (flow/rebudget.py).
# `make rebudget-check` compares the committed budgets with the committed
# report excerpt of run 016; `make rebudget` writes them from a new flat run.
.PHONY: rebudget rebudget-check
REBUDGET_SOURCE ?= run 017 flat timing
REBUDGET_FILES := $(if $(GRADE),--grade $(GRADE) --sdc constraints/$(PARTITION)$(SUFFIX).budgets.sdc --toml signoff/$(PARTITION)$(SUFFIX).toml)
rebudget:
	$(PYTHON_EXE) flow/rebudget.py build/flat$(SUFFIX)/flat_timing_ss.txt build/flat$(SUFFIX)/flat_timing_ff.txt \
	    --source "$(REBUDGET_SOURCE)" $(REBUDGET_FILES)

rebudget-check:
	$(PYTHON_EXE) flow/rebudget.py tests/cases/rebudget_run017_ss.txt tests/cases/rebudget_run017_ff.txt \
	    --source "run 017 flat timing" --check
	$(PYTHON_EXE) flow/rebudget.py tests/cases/rebudget_run024_ss.txt tests/cases/rebudget_run024_ff.txt \
	    --source "run 024 flat timing" --check --grade 1100 \
	    --sdc constraints/$(PARTITION)_1100.budgets.sdc --toml signoff/$(PARTITION)_1100.toml

# ------------------------------------------------------------------------------
# Sign-off and hand-off
# ------------------------------------------------------------------------------
# make signoff: both levels through the flow, sign-off of each (both modes are
# in each configuration), then the own checks. Every step runs; the summary
# names each step's result and the target fails if any step failed. SIGNOFF
# OPEN counts as run, with its open items on the pending list.
.PHONY: signoff handoff
SIGNOFF_FLAGS ?= -j $(FLOW_THREADS) --record
signoff:
	@mkdir -p build/logs$(SUFFIX)
	tests/release/signoff.sh "$(SIGNOFF_FLAGS)"

$(T)/abstract/$(TOP).lef: $(T)/8_final.odb flow/abstract_top.tcl
	$(call openroad,$(TOP),abstract_top,abstract_top)

# Every hand-off view of one grade, from committed files, into
# build/handoff/<grade> with a manifest of checksums (doc/handoff.rst lists
# each view and its check). make handoff builds both grades.
.PHONY: handoff-grade
GRADE_NAME := $(if $(GRADE),$(GRADE),1050)
HANDOFF := build/handoff/$(GRADE_NAME)
handoff:
	$(MAKE) handoff-grade GRADE=
	$(MAKE) handoff-grade GRADE=1100

handoff-grade: views-partition $(T)/8_final.odb $(T)/abstract/$(TOP).lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rse_partition $(HANDOFF)/kohuhu_rse $(HANDOFF)/budgets
	cp $(VIEWS)/* $(HANDOFF)/rse_partition/
	cp $(T)/8_final.gds $(HANDOFF)/kohuhu_rse/$(TOP).gds
	cp $(T)/abstract/$(TOP).lef $(HANDOFF)/kohuhu_rse/$(TOP).lef
	cp $(T)/8_final.v $(HANDOFF)/kohuhu_rse/$(TOP).v
	cp $(T)/8_final.spef $(HANDOFF)/kohuhu_rse/$(TOP).spef
	cp constraints/$(TOP).shared.sdc constraints/$(TOP)$(SUFFIX).func.sdc constraints/$(TOP)$(SUFFIX).shift.sdc $(HANDOFF)/kohuhu_rse/
	cp constraints/$(PARTITION).shared.sdc $(GRADE_BUDGETS) signoff/$(PARTITION)$(SUFFIX).toml doc/budgets.rst $(HANDOFF)/budgets/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.txt | sort | xargs sha256sum > MANIFEST.txt
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.txt) files in $(HANDOFF)"

# ------------------------------------------------------------------------------
# Pictures and continuous integration
# ------------------------------------------------------------------------------
# A DEF of each routed level, drawn by KLayout with its cells, its blocks and
# its global-route overflow, where the last global route left a report
images: $(P)/8_final.odb $(T)/8_final.odb
	$(PYTHON_EXE) flow/image.py $(PARTITION) 8_final runs/img/partition_route$(SUFFIX).png
	$(PYTHON_EXE) flow/image.py $(TOP) 8_final runs/img/top_route$(SUFFIX).png \
	    $$(test $(T)/reports/7_1_congestion.rpt -nt $(T)/6_cts.odb && echo $(T)/reports/7_1_congestion.rpt)
	$(PYTHON_EXE) flow/image.py $(TOP) 8_final runs/img/top_clock$(SUFFIX).png --clock

# The partition through placement, then its floorplan, scan and constraint
# checks, which must also fail on a partition with known faults
ci-flow: $(P)/5_2_place.odb
	STAGE=5_2_place DESIGN=$(PARTITION) $(OPENROAD) -log $(P)/logs/check_5_2_place.log flow/check_design.tcl
	$(MAKE) check-broken

# ------------------------------------------------------------------------------
# Landing checks and own simulations
# ------------------------------------------------------------------------------
.PHONY: ci fourstate

fourstate:
	tests/fourstate/run.sh --all

ci:
	.ci/checks.sh
