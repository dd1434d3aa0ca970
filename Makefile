SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.NOTPARALLEL:
.DELETE_ON_ERROR:

BUILD := build/rocs_chip
STAMPS := $(BUILD)/stamps
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLANNED_CELL_AREA ?= 0
OPENROAD := openroad -no_init -no_splash -threads 8 -exit
export BUILD_DIR := $(BUILD)
export RTL_FILES PLANNED_CELL_AREA
export TMPDIR ?= /tmp

.PHONY: all synth floorplan scan pdn place cts route eco final gds signoff antenna_gds antenna_gds_cases macro_diodes macro_diodes_bad clock_report clock_levels clock_report_bad gate_hold gate_hold_bad check_floorplan scan_shift xcheck lockstep gating_bench plan_start_bench ir_hotspots ir_map ir_workload ir_power_virus_own clean FORCE
all: place

# a stamp file is rewritten only when the hash of what it covers changes, so stages follow content and not dates
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/$(BUILD)/%.sha256: $(BUILD)/% FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "rtl $(RTL_FILES) planned_cell_area $(PLANNED_CELL_AREA)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

stamps = $(patsubst %,$(STAMPS)/%.sha256,$(1))

# each stage logs to logs/STAGE.log and records its wall time in reports/STAGE_seconds.txt
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/reports/$(1)_seconds.txt
	@cat $(BUILD)/reports/$(1)_seconds.txt
endef

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(call stamps,flow/setup.tcl flow/synth.tcl $(RTL_FILES)) $(STAMPS)/settings.txt
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	$(call run_stage,synth,yosys -c flow/synth.tcl)

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(call stamps,flow/setup.tcl flow/floorplan.tcl $(BUILD)/synth.v) $(STAMPS)/settings.txt
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(call stamps,flow/setup.tcl flow/scan.tcl $(BUILD)/floorplan.odb)
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(call stamps,flow/setup.tcl flow/pdn.tcl $(BUILD)/scan.odb)
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

place: $(BUILD)/reports/timing_place.txt
$(BUILD)/place.odb: $(call stamps,flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc constraints/crossings.tcl constraints/flow.tcl $(BUILD)/pdn.odb)
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/reports/timing_place.txt: $(call stamps,flow/setup.tcl flow/timing.tcl $(wildcard constraints/*.sdc) constraints/crossings.tcl $(BUILD)/place.odb)
	$(call run_stage,timing,$(OPENROAD) flow/timing.tcl)

CONSTRAINTS := constraints/func.sdc constraints/crossings.tcl constraints/flow.tcl

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(call stamps,flow/setup.tcl flow/cts.tcl $(CONSTRAINTS) $(BUILD)/place.odb)
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

# route.odb comes with grt.odb, the database at global route
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(call stamps,flow/setup.tcl flow/route.tcl flow/macro_diodes.tcl $(CONSTRAINTS) $(BUILD)/cts.odb)
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# repair on the routed and extracted database, then incremental routing
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(call stamps,flow/setup.tcl flow/eco.tcl flow/macro_diodes.tcl $(CONSTRAINTS) $(BUILD)/route.odb)
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

# final.odb comes with final.def, which the GDS is streamed from
final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(call stamps,flow/setup.tcl flow/finish.tcl constraints/func.sdc constraints/crossings.tcl $(BUILD)/eco.odb)
	$(call run_stage,final,$(OPENROAD) flow/finish.tcl)

# stream, seal ring and fill
# flow/fill.py fills Activ and GatPoly outside the cells, the kit's filler script fills the metals, and flow/metal_fill.py adds Metal2 to Metal5 squares in windows under the local density minimum
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
KIT_SCRIPTS := $(KIT_DIR)/libs.tech/klayout/tech/scripts
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
STREAM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	$(SRAMS:%=$(KIT_DIR)/libs.ref/sg13g2_sram/lef/%.lef)
STREAM_GDS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_DIR)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
	$(PLATFORM_DIR)/gds/bondpad_70x70.gds $(SRAMS:%=$(KIT_DIR)/libs.ref/sg13g2_sram/gds/%.gds)
# the SRAM layouts carry empty placeholder cells for their bit cells
EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_DIR)/libs.tech/klayout klayout -n sg13g2 -zz

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(call stamps,flow/gds.py flow/fill.py flow/metal_fill.py $(BUILD)/final.odb)
	$(call run_stage,stream,klayout -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd def_file=$(BUILD)/final.def -rd top_name=rocs_chip -rd out_file=$(BUILD)/stream.gds \
	    -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" -rd allow_empty='$(EMPTY_CELLS)')
	$(call run_stage,sealring,$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(BUILD)/stream.gds -rd output=$(BUILD)/sealed.gds \
	    $$(awk '/^DIEAREA/ {printf "-rd width=%s -rd height=%s", ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $(BUILD)/final.def))
	$(call run_stage,front_fill,klayout -zz -r flow/fill.py -rd input=$(BUILD)/sealed.gds -rd output=$(BUILD)/front_fill.gds -rd top_name=rocs_chip)
	$(call run_stage,metal_fill,$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(BUILD)/kit_fill.gds $(BUILD)/front_fill.gds)
	$(call run_stage,metal_topup,klayout -zz -r flow/metal_fill.py -rd input=$(BUILD)/kit_fill.gds -rd output=$(BUILD)/final.gds -rd top_name=rocs_chip)

# antenna check of the whole GDS, the SRAMs' and pads' insides included, with a diffusion counted only from the level whose metal joins it
# it takes over half an hour, so a passing result stands until the GDS or the script changes in content
ANTENNA_THREADS ?= 4
antenna_gds: $(BUILD)/reports/antenna_gds/antenna_gds.txt
	@tail -1 $<
	@grep -q '^PASS' $<
$(BUILD)/reports/antenna_gds/antenna_gds.txt: $(call stamps,scripts/antenna_gds.py $(BUILD)/final.gds)
	python3 scripts/antenna_gds.py --gds $(BUILD)/final.gds --top rocs_chip --out $(BUILD)/reports/antenna_gds --threads $(ANTENNA_THREADS)

# an antenna diode on the net of each SRAM input pin and of each gate that an SRAM output drives, within the flow's reach
macro_diodes: $(BUILD)/final.odb
	$(OPENROAD) scripts/macro_diodes.tcl

# limits of 0.1 um, closer than any diode can stand to an SRAM pin, must fail the script
macro_diodes_bad: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	@if MACRO_DIODES_PIN_LIMIT=0.1 MACRO_DIODES_GATE_LIMIT=0.1 MACRO_DIODES_REPORT=$(BUILD)/reports/macro_diodes_bad.txt \
	    $(OPENROAD) scripts/macro_diodes.tcl > $(BUILD)/logs/macro_diodes_bad.log 2>&1; then \
	    echo "macro_diodes accepted limits of 0.1 um"; exit 1; \
	else \
	    tail -1 $(BUILD)/reports/macro_diodes_bad.txt; echo "limits below the measured distances refused as they must be"; \
	fi

# the same check on its test layouts: the one with a diode on Metal1 must pass, and the one with no diode and
# the one whose diode joins only on Metal5 must both fail at Metal4
ANTENNA_CASES := build/antenna_gds_cases
antenna_gds_cases:
	@mkdir -p $(ANTENNA_CASES)
	python3 tests/cases/antenna_gds/make_case.py good $(ANTENNA_CASES)/good.gds
	python3 tests/cases/antenna_gds/make_case.py bad $(ANTENNA_CASES)/bad.gds
	python3 scripts/antenna_gds.py --gds $(ANTENNA_CASES)/good.gds --top antenna_case --out $(ANTENNA_CASES)/good --threads 2
	@if python3 scripts/antenna_gds.py --gds $(ANTENNA_CASES)/bad.gds --top antenna_case --out $(ANTENNA_CASES)/bad \
	    --threads 2 > $(ANTENNA_CASES)/bad.log 2>&1; then \
	    cat $(ANTENNA_CASES)/bad.log; echo "antenna_gds accepted the layout without a low diode"; exit 1; \
	fi
	@cat $(ANTENNA_CASES)/bad.log
	@test "$$(grep -c '^Ant.b_Metal4: gate' $(ANTENNA_CASES)/bad.log)" -eq 2 && grep -q '^FAIL: 2 gates' $(ANTENNA_CASES)/bad.log \
	    || { echo "antenna_gds did not fail both gates of the bad layout at Metal4"; exit 1; }
	@echo "both gates of the bad layout refused at Metal4, as they must be"

# insertion delay and skew of clk against the specification's limits
clock_report: $(BUILD)/final.odb
	$(OPENROAD) scripts/clock_report.tcl

# the clk tree's cells by level, for the before-and-after tables of a tree change
clock_levels: $(BUILD)/final.odb
	$(OPENROAD) scripts/clock_levels.tcl

# a limit below the measured insertion delay must fail the script
clock_report_bad: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	@if CLOCK_LATENCY_LIMIT=1.0 CLOCK_REPORT=$(BUILD)/reports/clock_report_bad.txt \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/clock_report_bad.log 2>&1; then \
	    echo "clock_report accepted an insertion delay limit of 1.0 ns"; exit 1; \
	else \
	    grep FAIL $(BUILD)/reports/clock_report_bad.txt; echo "limit below the measured value refused as it must be"; \
	fi

# worst hold at the fast corner into the registers below each clock gate of clk and of hin_clk, in every mode, against release 1.2's hold target
gate_hold: $(BUILD)/final.odb
	$(OPENROAD) scripts/gate_hold.tcl
	GATE_HOLD_CLOCK=hin_clk GATE_HOLD_REPORT=$(BUILD)/reports/gate_hold_hin_clk.txt $(OPENROAD) scripts/gate_hold.tcl

# a limit of a whole core clock period, above any hold slack that a gate's registers can show, must fail the script
gate_hold_bad: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/reports/gate_hold_bad.txt
	@if GATE_HOLD_LIMIT=10.0 GATE_HOLD_REPORT=$(BUILD)/reports/gate_hold_bad.txt \
	    $(OPENROAD) scripts/gate_hold.tcl > $(BUILD)/logs/gate_hold_bad.log 2>&1; then \
	    echo "gate_hold accepted a hold limit of 10.0 ns"; exit 1; \
	else \
	    grep -m 3 FAIL $(BUILD)/reports/gate_hold_bad.txt; \
	    echo "$$(grep -c FAIL $(BUILD)/reports/gate_hold_bad.txt) misses, limit above the measured hold refused as it must be"; \
	fi

# scan shift through every chain of the final netlist, and a netlist with one link cut must fail
scan_shift: $(BUILD)/final.odb
	python3 scripts/scan_shift.py --design $(BUILD)/final.odb --chains $(BUILD)/reports/scan_chains.txt --order $(BUILD)/reports/scan_order.txt
	python3 scripts/scan_shift.py --design $(BUILD)/final.odb --chains $(BUILD)/reports/scan_chains.txt --order $(BUILD)/reports/scan_order.txt --cut tests/cases/scan_bad/cut.txt

# four-state simulation: no control output unknown after reset, and the RTL copy without a reset must fail
xcheck:
	python3 scripts/xcheck.py
	python3 scripts/xcheck.py --bad tests/cases/xcheck_bad/hout_valid_without_reset.patch

# the gating bench on the RTL, and on each mutant in tests/cases/gating_mutants, which it must catch
gating_bench:
	scripts/gating_bench.sh

# the plan-start bench four-state on the RTL, and on the sequencer whose swap ignores the boundary, which it must catch
plan_start_bench:
	scripts/bench_mutants.sh "plan start bench" rocs_plan_start_tb tests/cases/plan_start_mutants build/plan_start_bench \
	    tests/rocs_plan_start_tb.sv tb/rocs_tb_uplink_receiver.sv

# BIST_STATUS polled to the end of a run with the pass bit's synchronizer resolving late, and the TAP capturing each synchronizer directly must fail
.PHONY: bist_status
bist_status:
	scripts/bist_status.sh

# the packer in lockstep with its version before the stage-6 change, each planted fault must show at the ports
lockstep:
	scripts/lockstep.sh
	scripts/lockstep.sh --four-state

# every level from a clean checkout, then the sign-off command, which records its figures in runs/signoff.csv, and the project's own checks
SIGNOFF_OUT := $(BUILD)/signoff
signoff: $(BUILD)/final.gds
	@failed=0; \
	signoff run signoff/rocs_chip.toml -j 8 --record --out $(SIGNOFF_OUT) || failed=1; \
	$(MAKE) --no-print-directory clock_report || failed=1; \
	$(MAKE) --no-print-directory clock_report_bad || failed=1; \
	$(MAKE) --no-print-directory clock_levels || failed=1; \
	$(MAKE) --no-print-directory gate_hold || failed=1; \
	$(MAKE) --no-print-directory gate_hold_bad || failed=1; \
	$(MAKE) --no-print-directory check_floorplan || failed=1; \
	$(MAKE) --no-print-directory scan_shift || failed=1; \
	$(MAKE) --no-print-directory xcheck || failed=1; \
	$(MAKE) --no-print-directory ir_map || failed=1; \
	$(MAKE) --no-print-directory ir_workload || failed=1; \
	$(MAKE) --no-print-directory ir_power_virus_own || failed=1; \
	$(MAKE) --no-print-directory macro_diodes || failed=1; \
	$(MAKE) --no-print-directory macro_diodes_bad || failed=1; \
	$(MAKE) --no-print-directory antenna_gds_cases || failed=1; \
	$(MAKE) --no-print-directory antenna_gds || failed=1; \
	exit $$failed

# the run that built the database, named on the maps and in the hot-spot report
RUN_NAME ?= local

# worst drop in the hot spots that the requirements name, from sign-off's pin voltages, and a voltage file with no pin in the decoder bank must fail
ir_hotspots: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	IR_RUN=$(RUN_NAME) $(OPENROAD) scripts/ir_hotspots.tcl
	@if IR_VOLTAGES=tests/cases/ir_hotspots_bad IR_REPORT=$(BUILD)/reports/ir_hotspots_bad.txt IR_REGIONS=$(BUILD)/reports/ir_regions_bad.txt \
	    $(OPENROAD) scripts/ir_hotspots.tcl > $(BUILD)/logs/ir_hotspots_bad.log 2>&1; then \
	    echo "ir_hotspots accepted the bad case in tests/cases/ir_hotspots_bad"; exit 1; \
	else \
	    grep FAIL $(BUILD)/logs/ir_hotspots_bad.log; echo "bad case refused as it must be"; \
	fi

# static drop maps from sign-off's pin voltages at the power virus, scaled to 1.25 times its power,
# and a voltage file with a short line or a power file without its figure must fail
ir_map: ir_hotspots
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	python3 scripts/ir_map.py --ir $(SIGNOFF_OUT)/ir --scale 1.25 --run $(RUN_NAME) --load "power virus" \
	    --power $(SIGNOFF_OUT)/report.json --regions $(BUILD)/reports/ir_regions.txt --out $(BUILD)/reports/ir_power_virus
	@if python3 scripts/ir_map.py --ir tests/cases/ir_bad --out $(BUILD)/reports/ir_bad > $(BUILD)/logs/ir_map_bad.log 2>&1; then \
	    echo "ir_map accepted the bad case in tests/cases/ir_bad"; exit 1; \
	else \
	    grep FAIL $(BUILD)/logs/ir_map_bad.log; echo "bad case refused as it must be"; \
	fi
	@if python3 scripts/ir_map.py --ir tests/cases/ir_power_bad --power tests/cases/ir_power_bad/power.json --run bad --load bad \
	    --out $(BUILD)/reports/ir_power_bad > $(BUILD)/logs/ir_power_bad.log 2>&1; then \
	    echo "ir_map accepted the bad case in tests/cases/ir_power_bad"; exit 1; \
	else \
	    grep FAIL $(BUILD)/logs/ir_power_bad.log; echo "bad case refused as it must be"; \
	fi

# static drop maps of the workload at 1.25 times its power, from the bench's activity on the RTL, by the project's own
# analysis (an estimate), and an activity file that names no register must fail
ir_workload: $(BUILD)/final.odb ir_hotspots
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	python3 scripts/workload_activity.py --work $(BUILD)/workload_activity --out $(BUILD)/reports/workload_activity.txt
	$(OPENROAD) scripts/ir_workload.tcl
	python3 scripts/ir_map.py --ir $(BUILD)/reports/ir_workload --scale 1.25 --run $(RUN_NAME) --load "workload (own analysis, estimate)" \
	    --power $(BUILD)/reports/ir_workload/power.json --regions $(BUILD)/reports/ir_regions.txt --out $(BUILD)/reports/ir_workload
	@if IR_ACTIVITY=tests/cases/ir_workload_bad/activity.txt IR_OUT=$(BUILD)/reports/ir_workload_bad \
	    $(OPENROAD) scripts/ir_workload.tcl > $(BUILD)/logs/ir_workload_bad.log 2>&1; then \
	    echo "ir_workload accepted the bad case in tests/cases/ir_workload_bad"; exit 1; \
	else \
	    grep FAIL $(BUILD)/logs/ir_workload_bad.log; echo "bad case refused as it must be"; \
	fi

# the same own analysis on the power virus, to compare with sign-off's figure on the same database
ir_power_virus_own: $(BUILD)/final.odb ir_hotspots
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	python3 scripts/workload_activity.py --test power_virus --work $(BUILD)/power_virus_activity --out $(BUILD)/reports/power_virus_activity.txt
	IR_ACTIVITY=$(BUILD)/reports/power_virus_activity.txt IR_OUT=$(BUILD)/reports/ir_power_virus_own $(OPENROAD) scripts/ir_workload.tcl
	python3 scripts/ir_map.py --ir $(BUILD)/reports/ir_power_virus_own --scale 1.25 --run $(RUN_NAME) --load "power virus (own analysis, estimate)" \
	    --power $(BUILD)/reports/ir_power_virus_own/power.json --regions $(BUILD)/reports/ir_regions.txt --out $(BUILD)/reports/ir_power_virus_own

# the placed design must pass, and the rotated-macro case must be refused
check_floorplan: $(BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)/logs
	@if CHECK_DEF=tests/cases/floorplan_bad/rotated.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan accepted the bad case in tests/cases/floorplan_bad"; exit 1; \
	else \
	    grep FAIL $(BUILD)/logs/check_floorplan_bad.log; echo "bad case refused as it must be"; \
	fi

clean:
	rm -rf $(BUILD)

# hand-off views and the pinout
include flow/handoff.mk
