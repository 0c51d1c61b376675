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

.PHONY: flow synth scan floorplan taps pdn place repair detail-place timing-report image ci-flow check-floorplan check-floorplan-bad FORCE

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
timing-report: $(FLOW_OUT)/reports/8_detail_place.func.txt $(FLOW_OUT)/reports/8_detail_place.shift.txt
image: $(FLOW_OUT)/placed.png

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
