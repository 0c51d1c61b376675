FLOW_OUT ?= build/llrf
DESIGN_JSON ?= design.json
THREADS ?= 8
CAV_ENGINES ?=
OPENROAD ?= openroad
YOSYS ?= yosys

STAMPS := $(FLOW_OUT)/stamps
SRAM_SOURCES := $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_[12]kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib) \
  $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_[12]kbyte_1rw1r_32x*_8.lef)
STAGE_INPUTS := flow/setup.tcl flow/config.tcl constraints/*.sdc /opt/signoff/sdc.tcl $(FLOW_OUT)/views/*
FLOW_ENV := BUILD=$(FLOW_OUT) THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON) CAV_ENGINES=$(CAV_ENGINES)

.PHONY: flow synth scan floorplan taps pdn place repair detail-place scan-stitch timing-report image ci-flow check-floorplan check-floorplan-bad FORCE
.PHONY: check-scan check-scan-bad scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad
.PHONY: cts global-route route route-parasitics eco final routed-image

flow: timing-report image

# content stamps
# A stage waits on a stamp that holds the hashes of its inputs. The stamp is rewritten
# only when they change, so a stage reruns on new content and not on new dates.
define stamp
@mkdir -p $(STAMPS)
@hashes=$$($(1)) && echo "$$hashes" | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
$(FLOW_ENV) $(OPENROAD) -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# sram views
$(STAMPS)/views: FORCE
	$(call stamp,sha256sum flow/views.py $(SRAM_SOURCES))

$(FLOW_OUT)/views/done: $(STAMPS)/views
	python3 flow/views.py $(FLOW_OUT)/views
	touch $@

# synthesis
$(STAMPS)/synth: $(FLOW_OUT)/views/done FORCE
	$(call stamp,python3 flow/design.py $(DESIGN_JSON) && sha256sum flow/synth.tcl flow/design.py flow/config.tcl flow/negedge_map.v $(FLOW_OUT)/views/*.lib $$(python3 flow/design.py $(DESIGN_JSON) --files); echo CAV_ENGINES=$(CAV_ENGINES))

$(FLOW_OUT)/1_synth.v: $(STAMPS)/synth
	$(FLOW_ENV) $(YOSYS) -c flow/synth.tcl > $(FLOW_OUT)/1_synth.log 2>&1 || { tail -30 $(FLOW_OUT)/1_synth.log; exit 1; }
	grep -E 'cells$$|_df|_sdl' $(FLOW_OUT)/synth_stat.txt

# scan flops
$(STAMPS)/scan: $(FLOW_OUT)/1_synth.v FORCE
	$(call stamp,sha256sum flow/scan.tcl $(STAGE_INPUTS) $(FLOW_OUT)/1_synth.v)

$(FLOW_OUT)/2_scan.odb: $(STAMPS)/scan
	$(call run_openroad,flow/scan.tcl,$(basename $@).log)

# floorplan, macros and pins
$(STAMPS)/floorplan: $(FLOW_OUT)/2_scan.odb FORCE
	$(call stamp,sha256sum flow/floorplan.tcl $(STAGE_INPUTS) $(FLOW_OUT)/2_scan.odb)

$(FLOW_OUT)/3_floorplan.odb: $(STAMPS)/floorplan
	$(call run_openroad,flow/floorplan.tcl,$(basename $@).log)

# taps
$(STAMPS)/taps: $(FLOW_OUT)/3_floorplan.odb FORCE
	$(call stamp,sha256sum flow/taps.tcl $(STAGE_INPUTS) $(FLOW_OUT)/3_floorplan.odb)

$(FLOW_OUT)/4_taps.odb: $(STAMPS)/taps
	$(call run_openroad,flow/taps.tcl,$(basename $@).log)

# power grid
$(STAMPS)/pdn: $(FLOW_OUT)/4_taps.odb FORCE
	$(call stamp,sha256sum flow/pdn.tcl $(STAGE_INPUTS) $(FLOW_OUT)/4_taps.odb)

$(FLOW_OUT)/5_pdn.odb: $(STAMPS)/pdn
	$(call run_openroad,flow/pdn.tcl,$(basename $@).log)

# global placement
$(STAMPS)/place: $(FLOW_OUT)/5_pdn.odb FORCE
	$(call stamp,sha256sum flow/global_place.tcl $(STAGE_INPUTS) $(FLOW_OUT)/5_pdn.odb)

$(FLOW_OUT)/6_global_place.odb: $(STAMPS)/place
	$(call run_openroad,flow/global_place.tcl,$(basename $@).log)

# repair
$(STAMPS)/repair: $(FLOW_OUT)/6_global_place.odb FORCE
	$(call stamp,sha256sum flow/repair.tcl $(STAGE_INPUTS) $(FLOW_OUT)/6_global_place.odb)

$(FLOW_OUT)/7_repair.odb: $(STAMPS)/repair
	$(call run_openroad,flow/repair.tcl,$(basename $@).log)

# detailed placement
$(STAMPS)/detail-place: $(FLOW_OUT)/7_repair.odb FORCE
	$(call stamp,sha256sum flow/detail_place.tcl $(STAGE_INPUTS) $(FLOW_OUT)/7_repair.odb)

$(FLOW_OUT)/8_detail_place.odb: $(STAMPS)/detail-place
	$(call run_openroad,flow/detail_place.tcl,$(basename $@).log)

# scan chains, stitched by location
$(STAMPS)/scan-stitch: $(FLOW_OUT)/8_detail_place.odb FORCE
	$(call stamp,sha256sum flow/scan_stitch.tcl $(STAGE_INPUTS) $(FLOW_OUT)/8_detail_place.odb)

$(FLOW_OUT)/9_scan.odb: $(STAMPS)/scan-stitch
	$(call run_openroad,flow/scan_stitch.tcl,$(basename $@).log)
	sed -n '/^scan split/,/^scan links/p' $(basename $@).log

# clock trees, from the scan chains once that stage exists
CTS_INPUT := $(if $(wildcard flow/scan_stitch.tcl $(FLOW_OUT)/9_scan.odb),9_scan.odb,8_detail_place.odb)

$(STAMPS)/cts: $(FLOW_OUT)/$(CTS_INPUT) FORCE
	$(call stamp,sha256sum flow/cts.tcl flow/summary.tcl $(STAGE_INPUTS) $(FLOW_OUT)/$(CTS_INPUT))

$(FLOW_OUT)/10_cts.odb: $(STAMPS)/cts
	CTS_INPUT=$(CTS_INPUT) $(call run_openroad,flow/cts.tcl,$(basename $@).log)

# global routing and antennas
$(STAMPS)/global-route: $(FLOW_OUT)/10_cts.odb FORCE
	$(call stamp,sha256sum flow/global_route.tcl flow/summary.tcl $(STAGE_INPUTS) $(FLOW_OUT)/10_cts.odb)

$(FLOW_OUT)/11_global_route.odb: $(STAMPS)/global-route
	$(call run_openroad,flow/global_route.tcl,$(basename $@).log)
	grep -E 'GRT-0096|overflow' $(basename $@).log | tail -3

# detailed routing
$(STAMPS)/route: $(FLOW_OUT)/11_global_route.odb FORCE
	$(call stamp,sha256sum flow/detail_route.tcl flow/summary.tcl $(STAGE_INPUTS) $(FLOW_OUT)/11_global_route.odb)

$(FLOW_OUT)/12_route.odb: $(STAMPS)/route
	$(call run_openroad,flow/detail_route.tcl,$(basename $@).log)

# sign-off extraction of the routed database, at every corner
ROUTE_RC := $(FLOW_OUT)/route_parasitics

$(STAMPS)/route-parasitics: $(FLOW_OUT)/12_route.odb FORCE
	$(call stamp,sha256sum signoff/llrf.toml signoff/llrf.limits.toml $(FLOW_OUT)/12_route.odb && signoff --version)

$(ROUTE_RC)/done: $(STAMPS)/route-parasitics
	signoff run signoff/llrf.toml --only parasitics -D layout=$(FLOW_OUT)/12_route.odb --out $(ROUTE_RC) \
	  > $(FLOW_OUT)/route_parasitics.log 2>&1 || { tail -30 $(FLOW_OUT)/route_parasitics.log; exit 1; }
	grep -q 'SIGNOFF PARTIAL' $(FLOW_OUT)/route_parasitics.log || { tail -30 $(FLOW_OUT)/route_parasitics.log; exit 1; }
	test -s $(ROUTE_RC)/parasitics/ss_100C_1v60.spef
	test -s $(ROUTE_RC)/parasitics/ff_n40C_1v95.spef
	touch $@

# timing ECO on the routed database, with the sign-off extraction of it
$(STAMPS)/eco: $(FLOW_OUT)/12_route.odb $(ROUTE_RC)/done FORCE
	$(call stamp,sha256sum flow/eco.tcl flow/summary.tcl $(STAGE_INPUTS) $(FLOW_OUT)/12_route.odb $(FLOW_OUT)/12_route.spef $(ROUTE_RC)/parasitics/*_*.spef)

$(FLOW_OUT)/12_eco.odb: $(STAMPS)/eco
	$(call run_openroad,flow/eco.tcl,$(basename $@).log)
	grep -E '^eco:' $(basename $@).log

# fill, netlist and gds
$(STAMPS)/finish: $(FLOW_OUT)/12_eco.odb FORCE
	$(call stamp,sha256sum flow/finish.tcl flow/summary.tcl $(STAGE_INPUTS) $(FLOW_OUT)/12_eco.odb)

$(FLOW_OUT)/13_final.odb: $(STAMPS)/finish
	$(call run_openroad,flow/finish.tcl,$(basename $@).log)

$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.gds: $(FLOW_OUT)/13_final.odb
	test -s $@

# routed layout picture
$(FLOW_OUT)/routed.png: $(FLOW_OUT)/final.odb flow/routed_image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER IMAGE=$(FLOW_OUT)/routed_full.png STAGE=final \
	  $(call run_openroad,flow/routed_image.tcl,$(FLOW_OUT)/routed_image.log)
	magick $(FLOW_OUT)/routed_full.png -resize 800x -colors 64 $@
	test $$(stat -c %s $@) -lt 300000

# timing at the slow corner, both modes
$(STAMPS)/report: $(FLOW_OUT)/8_detail_place.odb FORCE
	$(call stamp,sha256sum flow/report.tcl $(STAGE_INPUTS) $(FLOW_OUT)/8_detail_place.odb)

$(FLOW_OUT)/reports/8_detail_place.%.txt: $(STAMPS)/report
	MODE=$* STAGE=8_detail_place $(call run_openroad,flow/report.tcl,$(FLOW_OUT)/report_$*.log)
	head -20 $@

# layout picture
$(FLOW_OUT)/placed.png: $(FLOW_OUT)/8_detail_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER IMAGE=$(FLOW_OUT)/placed_full.png STAGE=8_detail_place \
	  $(call run_openroad,flow/image.tcl,$(FLOW_OUT)/image.log)
	magick $(FLOW_OUT)/placed_full.png -colors 64 $@
	test $$(stat -c %s $@) -lt 300000

synth: $(FLOW_OUT)/1_synth.v
scan: $(FLOW_OUT)/2_scan.odb
floorplan: $(FLOW_OUT)/3_floorplan.odb
taps: $(FLOW_OUT)/4_taps.odb
pdn: $(FLOW_OUT)/5_pdn.odb
place: $(FLOW_OUT)/6_global_place.odb
repair: $(FLOW_OUT)/7_repair.odb
detail-place: $(FLOW_OUT)/8_detail_place.odb
scan-stitch: $(FLOW_OUT)/9_scan.odb
timing-report: $(FLOW_OUT)/reports/8_detail_place.func.txt $(FLOW_OUT)/reports/8_detail_place.shift.txt
image: $(FLOW_OUT)/placed.png
cts: $(FLOW_OUT)/10_cts.odb
global-route: $(FLOW_OUT)/11_global_route.odb
route: $(FLOW_OUT)/12_route.odb
route-parasitics: $(ROUTE_RC)/done
eco: $(FLOW_OUT)/12_eco.odb
final: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.v
routed-image: $(FLOW_OUT)/routed.png

# continuous integration: synthesis through global placement, then the checks
ci-flow: $(FLOW_OUT)/6_global_place.odb check-floorplan-bad
	MODE=func STAGE=6_global_place $(call run_openroad,flow/check_constraints.tcl,$(FLOW_OUT)/check_func.log)
	MODE=shift STAGE=6_global_place $(call run_openroad,flow/check_constraints.tcl,$(FLOW_OUT)/check_shift.log)
	STAGE=6_global_place $(call run_openroad,flow/check_layout.tcl,$(FLOW_OUT)/check_layout.log)
	$(OPENROAD) -no_splash -exit -python flow/check_floorplan.py $(FLOW_OUT)/6_global_place.odb

check-floorplan: $(FLOW_OUT)/8_detail_place.odb
	$(OPENROAD) -no_splash -exit -python flow/check_floorplan.py $<

# the floorplan check must reject a floorplan that breaks the plan
check-floorplan-bad:
	@if python3 flow/check_floorplan.py tests/cases/floorplan_bad.json; then \
	  echo "check_floorplan.py passed tests/cases/floorplan_bad.json"; exit 1; \
	else \
	  echo "check_floorplan.py rejected tests/cases/floorplan_bad.json, as it must"; \
	fi

# scan chains against the plan
check-scan: $(FLOW_OUT)/9_scan.odb
	$(OPENROAD) -no_splash -exit -python flow/check_floorplan.py $< --chains $(FLOW_OUT)/scan_chains.txt

# the chain check on the same chains with one fault of each kind, which it must report
SCAN_BAD := build/scan/check-bad
check-scan-bad: $(FLOW_OUT)/9_scan.odb
	@mkdir -p $(SCAN_BAD)
	@$(OPENROAD) -no_splash -exit -python flow/check_floorplan.py $< --facts $(SCAN_BAD)/facts.json > $(SCAN_BAD)/facts.log 2>&1 || true
	python3 flow/scan_chains_bad.py $(SCAN_BAD)/facts.json $(SCAN_BAD)/bad.json
	@if python3 flow/check_floorplan.py $(SCAN_BAD)/bad.json > $(SCAN_BAD)/bad.log 2>&1; then \
	  echo "check_floorplan.py passed the broken chains"; exit 1; \
	fi
	@for fault in "ends on the synchronizer first stage" "not at its own scan output" "runs through the clock domains" \
	  "falling-edge flop after a rising-edge one" "flops, over" "chains for"; do \
	  grep -q "FAIL scan: .*$$fault" $(SCAN_BAD)/bad.log || { echo "chain check missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan.py reported every broken chain, as it must"

# scan shift through every chain, and a run with one link cut, which must fail
scan-shift: $(FLOW_OUT)/9_scan.odb
	python3 flow/scan_shift.py --database $< --chains $(FLOW_OUT)/scan_chains.txt --work build/scan/shift

scan-shift-bad: $(FLOW_OUT)/9_scan.odb
	@mkdir -p build/scan
	@if python3 flow/scan_shift.py --database $< --chains $(FLOW_OUT)/scan_chains.txt --work build/scan/shift-bad --cut-link \
	    > build/scan/shift-bad.log 2>&1; then \
	  cat build/scan/shift-bad.log; echo "scan_shift.py passed a chain with a link cut"; exit 1; \
	fi
	@grep -q '^scan shift: .* 15 of 16 chains give back their input' build/scan/shift-bad.log || { tail -20 build/scan/shift-bad.log; exit 1; }
	@grep 'FAIL\|tied low' build/scan/shift-bad.log
	@echo "scan_shift.py failed the chain with a link cut, as it must"

# unknown outputs after the resets, and a run without rst_core_n, which must fail
reset-xcheck: $(FLOW_OUT)/1_synth.v
	python3 tests/reset_xcheck/run.py --netlist $< --work build/scan/reset_xcheck

reset-xcheck-bad: $(FLOW_OUT)/1_synth.v
	@mkdir -p build/scan
	@if python3 tests/reset_xcheck/run.py --netlist $< --work build/scan/reset_xcheck-bad --core-reset-missing \
	    > build/scan/reset_xcheck-bad.log 2>&1; then \
	  tail -20 build/scan/reset_xcheck-bad.log; echo "reset_xcheck passed a run without rst_core_n"; exit 1; \
	fi
	@grep -q '^reset_xcheck: FAIL' build/scan/reset_xcheck-bad.log || { tail -20 build/scan/reset_xcheck-bad.log; exit 1; }
	@grep '^reset_xcheck: ' build/scan/reset_xcheck-bad.log
	@echo "reset_xcheck failed the run without rst_core_n, as it must"

# clock and lane skew at both corners, and a run with every budget cut to 1 ps, which must fail
SKEW_DB ?= $(FLOW_OUT)/10_cts.odb
SKEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
SKEW_BUDGET_NAMES := rx_insertion rx_lane_spread rx_total_spread tx_lane_spread tx_to_inverter core_insertion core_skew

.PHONY: skew-report skew-report-bad utilization utilization-bad skew-table

skew-report: $(SKEW_DB) $(FLOW_OUT)/views/done
	@status=0; \
	for corner in $(SKEW_CORNERS); do \
	  log=$(FLOW_OUT)/skew_$$corner.log; \
	  CORNER=$$corner DB=$< $(FLOW_ENV) $(OPENROAD) -no_init -exit flow/skew_report.tcl > $$log 2>&1 || status=1; \
	  if grep -q '^report: ' $$log; then sed -n '/^receive lane centres/,$$p' $(FLOW_OUT)/reports/skew.$$corner.txt; \
	  else tail -20 $$log; status=1; fi; \
	done; \
	exit $$status

skew-report-bad: $(SKEW_DB) $(FLOW_OUT)/views/done
	@mkdir -p build/skew
	@if CORNER=ff_n40C_1v95 DB=$< SKEW_BUDGETS="$(foreach name,$(SKEW_BUDGET_NAMES),$(name) 0.001)" \
	    REPORT=build/skew/skew_bad.txt $(FLOW_ENV) $(OPENROAD) -no_init -exit flow/skew_report.tcl > build/skew/skew_bad.log 2>&1; then \
	  echo "skew_report.tcl passed with every budget at 1 ps"; exit 1; \
	fi
	@for name in $(SKEW_BUDGET_NAMES); do \
	  grep -q "^skew budget missed: $$name " build/skew/skew_bad.log || { echo "no failure of $$name"; tail -20 build/skew/skew_bad.log; exit 1; }; \
	done
	@echo "skew_report.tcl missed all $(words $(SKEW_BUDGET_NAMES)) budgets at 1 ps, as it must"

# utilization of the routed cells, and a core stretched by half, which must fail
utilization: $(SKEW_DB)
	DB=$< BUILD=$(FLOW_OUT) $(OPENROAD) -no_init -exit flow/utilization.tcl

utilization-bad: $(SKEW_DB)
	@mkdir -p build/skew
	@printf '%s\n' 'read_db $<' 'set core [[ord::get_db_block] getCoreArea]' \
	  '[ord::get_db_block] setCoreArea [odb::new_Rect [$$core xMin] [$$core yMin] [$$core xMax] [expr {[$$core yMax] + [$$core dy] / 2}]]' \
	  'write_db build/skew/stretched_core.odb' > build/skew/stretched_core.tcl
	$(OPENROAD) -no_init -exit build/skew/stretched_core.tcl > build/skew/stretched_core.log 2>&1 || { tail -20 build/skew/stretched_core.log; exit 1; }
	@if DB=build/skew/stretched_core.odb REPORT=build/skew/utilization_bad.txt $(OPENROAD) -no_init -exit flow/utilization.tcl > build/skew/utilization_bad.log 2>&1; then \
	  cat build/skew/utilization_bad.log; echo "utilization.tcl passed a core stretched by half"; exit 1; \
	fi
	@grep -q '^utilization .* FAIL$$' build/skew/utilization_bad.log || { tail -20 build/skew/utilization_bad.log; exit 1; }
	@grep '^utilization ' build/skew/utilization_bad.log
	@echo "utilization.tcl rejected a core stretched by half, as it must"

# the last skew report's tables for runs/, named by the run and the commit it comes from
SKEW_RUN ?= last layout
skew-table:
	python3 flow/skew_table.py $(FLOW_OUT)/reports "$(SKEW_RUN)" $$(git rev-parse --short HEAD) > runs/skew_report.rst.new
	mv runs/skew_report.rst.new runs/skew_report.rst

# current density in the supply grid, on the signoff command's drop analysis, and the same
# analysis with one met1 rail segment at 0.1 A, which must fail
IR_DIR ?= $(BUILD)/signoff/llrf/ir

.PHONY: current-density current-density-bad

current-density: $(SKEW_DB)
	DB=$< IR=$(IR_DIR) REPORT=$(FLOW_OUT)/reports/current_density.txt $(OPENROAD) -no_init -exit flow/current_density.tcl

current-density-bad: $(SKEW_DB)
	@mkdir -p build/current_density_bad
	@test -s $(IR_DIR)/VDD.current.csv -a -s $(IR_DIR)/VSS.current.csv || { echo "no drop analysis in $(IR_DIR)"; exit 1; }
	@awk -F, 'BEGIN { OFS = "," } NR == 2 && $$1 == "met1" && $$4 == "met1" { $$7 = "1.0e-01" } { print }' \
	  $(IR_DIR)/VDD.current.csv > build/current_density_bad/VDD.current.csv
	@cp $(IR_DIR)/VSS.current.csv build/current_density_bad/
	@cmp -s $(IR_DIR)/VDD.current.csv build/current_density_bad/VDD.current.csv && { echo "no met1 segment raised"; exit 1; } || true
	@if DB=$< IR=build/current_density_bad REPORT=build/current_density_bad/report.txt $(OPENROAD) -no_init -exit flow/current_density.tcl \
	    > build/current_density_bad/run.log 2>&1; then \
	  tail -12 build/current_density_bad/run.log; echo "current_density.tcl passed a met1 segment at 0.1 A"; exit 1; \
	fi
	@grep -Eq "^current density: FAIL, [0-9]+ segments over" build/current_density_bad/run.log || { tail -12 build/current_density_bad/run.log; exit 1; }
	@awk '$$1 == "met1" && $$2 > 1 { found = 1; print } END { exit !found }' build/current_density_bad/report.txt || { echo "met1 not over its limit"; exit 1; }
	@echo "current_density.tcl failed a met1 segment at 0.1 A, as it must"

# SRAM read-data nets at global route: each still reaches the cells it reached after the
# clock stage, so that no repair touched it; the bad case puts a buffer on one of them
.PHONY: read-nets read-nets-bad

read-nets: $(FLOW_OUT)/10_cts.odb $(FLOW_OUT)/11_global_route.odb
	$(OPENROAD) -no_splash -exit -python flow/read_nets.py $^ --report $(FLOW_OUT)/reports/read_nets.txt

read-nets-bad: $(FLOW_OUT)/10_cts.odb $(FLOW_OUT)/11_global_route.odb
	@mkdir -p build/read_nets_bad
	$(OPENROAD) -no_splash -exit -python flow/read_nets.py --break $(FLOW_OUT)/11_global_route.odb build/read_nets_bad/11_global_route.odb
	@if $(OPENROAD) -no_splash -exit -python flow/read_nets.py $< build/read_nets_bad/11_global_route.odb > build/read_nets_bad/run.log 2>&1; then \
	  tail -12 build/read_nets_bad/run.log; echo "read_nets.py passed a buffered read-data net"; exit 1; \
	fi
	@grep -q "^FAIL .*read_nets_bad_buffer/A at global route" build/read_nets_bad/run.log || { tail -12 build/read_nets_bad/run.log; exit 1; }
	@echo "read_nets.py rejected a buffered read-data net, as it must"
