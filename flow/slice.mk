SLICE_BUILD ?= build/rib_slice
export SLICE_BUILD
SLICE_SUMS := $(SLICE_BUILD)/checksums
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_ORFS := $(SLICE_BUILD)/orfs
SLICE_RTL ?= $(sort $(wildcard rtl/rib_slice*.v)) rtl/rib_mbist.v
SLICE_SDC := constraints/rib_slice.func.sdc constraints/rib_slice.shift.sdc \
  constraints/rib_slice.bist.sdc constraints/rib_slice.ports.sdc
SLICE_COMMON := flow/slice/common.tcl

.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-global-place slice-place slice-cts
.PHONY: slice-grt slice-route slice-gds
.PHONY: slice-cts-timing slice-final-timing cts
.PHONY: slice-views slice-timing slice-early slice-check slice-picture slice-ir
.PHONY: ci-slice ci-slice-selftest
synth: slice-synth
floorplan: slice-floorplan
place: slice-place
cts: slice-cts
views: slice-views
early: slice-early
check: slice-check
picture: slice-picture

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-scan: $(SLICE_BUILD)/scan.odb
slice-pdn: $(SLICE_BUILD)/pdn.odb
slice-global-place: $(SLICE_BUILD)/global_place.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-grt: $(SLICE_BUILD)/grt.odb
slice-route: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds

# SYNTHESIS
$(SLICE_SUMS)/synth.md5: $(SLICE_RTL) rtl/rib_sram_512x32.v rtl/rib_clock_gate.v rtl/rib_sync2.v \
    flow/slice/config.mk $(SLICE_SDC)
	$(update_checksums)

$(SLICE_BUILD)/synth.v: $(SLICE_SUMS)/synth.md5
	rm -rf $(SLICE_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/slice/config.mk WORK_HOME=$(SLICE_ORFS) \
	  SLICE_RTL="$(SLICE_RTL)" NUM_CORES=4 synth
	cp $(SLICE_ORFS)/results/ihp-sg13g2/rib_slice/base/1_2_yosys.v $@

# OWN STAGES
define slice_stage
$(SLICE_SUMS)/$(1).md5: $(2) flow/slice/$(1).tcl $(SLICE_COMMON) $(SLICE_SDC)
	$$(update_checksums)

$(SLICE_BUILD)/$(1).odb: $(SLICE_SUMS)/$(1).md5
	@mkdir -p $(SLICE_LOGS) $(SLICE_BUILD)/reports
	$(OPENROAD) flow/slice/$(1).tcl > $(SLICE_LOGS)/$(1).log 2>&1 || (tail -20 $(SLICE_LOGS)/$(1).log; false)
	@grep -E "STA-03[0-9][0-9]|not found" $(SLICE_LOGS)/$(1).log && exit 1 || true
endef
$(eval $(call slice_stage,floorplan,$(SLICE_BUILD)/synth.v))
$(eval $(call slice_stage,scan,$(SLICE_BUILD)/floorplan.odb))
$(eval $(call slice_stage,pdn,$(SLICE_BUILD)/scan.odb))
$(eval $(call slice_stage,global_place,$(SLICE_BUILD)/pdn.odb))
$(eval $(call slice_stage,place,$(SLICE_BUILD)/global_place.odb))
$(eval $(call slice_stage,cts,$(SLICE_BUILD)/place.odb flow/clock_leaves.tcl))
$(eval $(call slice_stage,grt,$(SLICE_BUILD)/cts.odb flow/antenna_diodes.tcl))

# DETAILED ROUTE
$(SLICE_SUMS)/route.md5: $(SLICE_BUILD)/grt.odb flow/slice/route.tcl $(SLICE_COMMON) $(SLICE_SDC)
	$(update_checksums)

$(SLICE_BUILD)/route.odb: $(SLICE_SUMS)/route.md5
	@mkdir -p $(SLICE_LOGS) $(SLICE_BUILD)/reports
	$(OPENROAD) flow/slice/route.tcl > $(SLICE_LOGS)/route.log 2>&1 || (tail -20 $(SLICE_LOGS)/route.log; false)

# TIMING ECO
# The last setup misses are repaired at the slow corner and the hold misses at the fast one, on
# the routed parasitics, and the touched nets routed again.
$(SLICE_SUMS)/eco.md5: $(SLICE_BUILD)/route.odb flow/slice/eco.tcl flow/antenna_diodes.tcl flow/eco_stages.tcl flow/extract.tcl flow/kit_rc.tcl \
    $(SLICE_COMMON) $(SLICE_SDC)
	$(update_checksums)

SLICE_EXTRACT = EXTRACT_DB=$(SLICE_BUILD)/$(1).odb EXTRACT_SPEF=$(SLICE_BUILD)/$(1).spef \
  $(OPENROAD) flow/extract.tcl > $(SLICE_LOGS)/extract_$(1).log 2>&1 || (tail -20 $(SLICE_LOGS)/extract_$(1).log; false)
# A stage's database is held aside while it is extracted, so that a run stopped there redoes the
# stage instead of leaving a database without its SPEF.
SLICE_EXTRACT_LAST = mv $(SLICE_BUILD)/$(1).odb $(SLICE_BUILD)/$(1).part.odb \
  && EXTRACT_DB=$(SLICE_BUILD)/$(1).part.odb EXTRACT_SPEF=$(SLICE_BUILD)/$(1).spef \
  $(OPENROAD) flow/extract.tcl > $(SLICE_LOGS)/extract_$(1).log 2>&1 \
  && mv $(SLICE_BUILD)/$(1).part.odb $(SLICE_BUILD)/$(1).odb || (tail -20 $(SLICE_LOGS)/extract_$(1).log; false)

$(SLICE_BUILD)/final.odb: $(SLICE_SUMS)/eco.md5
	@mkdir -p $(SLICE_LOGS) $(SLICE_BUILD)/reports
	$(call SLICE_EXTRACT,route)
	ECO_CORNER=slow ECO_INPUT=route ECO_OUTPUT=eco_setup $(OPENROAD) flow/slice/eco.tcl > $(SLICE_LOGS)/eco_setup.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/eco_setup.log; false)
	$(call SLICE_EXTRACT,eco_setup)
	ECO_CORNER=fast ECO_INPUT=eco_setup ECO_OUTPUT=final $(OPENROAD) flow/slice/eco.tcl > $(SLICE_LOGS)/eco_hold.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/eco_hold.log; false)
	$(call SLICE_EXTRACT_LAST,final)

# GDS
# The DEF is merged with the cell and SRAM layouts by the flow's own script. The layer file is
# made in the DEF's folder, because KLayout finds the LEFs relative to the DEF.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The SRAM layouts hold these bit-cell frames as empty LEF cells.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
define stream_out
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(dir $(1))klayout.lyt --reference-dir $(abspath $(dir $(1))) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(3) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(2) -rd in_def=$(abspath $(1:.gds=.def)) \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(4)" -rd seal_file="" \
	  -rd out_file=$(abspath $(1)) -rd tech_file=$(abspath $(dir $(1))klayout.lyt) \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py
endef

# A DEF component whose macro KLayout finds in no LEF of the tech file becomes a dummy macro of no
# size, and a turned or mirrored one then lands beside its place: with a LEF path that did not
# resolve, three of the top's four slices were streamed out of place. The stream-out log must not
# name one; stream-log-selftest shows the check failing on such a log.
check_stream_log = ! grep -H "creating dummy macro" $(1) || { echo "$(1): a DEF macro had no LEF"; false; }

.PHONY: stream-log-selftest
stream-log-selftest:
	@$(call check_stream_log,tests/cases/stream_out_clean.log)
	@if $(call check_stream_log,tests/cases/stream_out_dummy_macro.log); then \
	  echo "stream-log-selftest: the dummy macro was not caught"; false; \
	else echo "stream-log-selftest: the dummy macro was caught"; fi

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb
	$(call stream_out,$@,rib_slice,$(SRAM_REF)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef,$(SRAM_REF)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds) \
	  > $(SLICE_LOGS)/gds.log 2>&1 || (tail -20 $(SLICE_LOGS)/gds.log; false)
	@$(call check_stream_log,$(SLICE_LOGS)/gds.log) || { rm -f $@; false; }

# VIEWS
# One session per corner, so each view gets its own corner's delays. The top is placed on views
# of an earlier stage while the slice is routed, by SLICE_VIEW_STAGE=cts.
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEW_STAGE ?= final
slice-views: $(SLICE_VIEWS)/rib_slice.lef $(SLICE_VIEWS)/rib_slice_slow.lib $(SLICE_VIEWS)/rib_slice_fast.lib \
  $(SLICE_VIEWS)/rib_slice_typ.lib $(SLICE_VIEWS)/rib_slice.gds

$(SLICE_SUMS)/views_$(SLICE_VIEW_STAGE).md5: $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb flow/slice/views.tcl $(SLICE_COMMON) $(SLICE_SDC)
	$(update_checksums)

$(SLICE_VIEWS)/rib_slice.lef $(SLICE_VIEWS)/rib_slice_slow.lib: $(SLICE_SUMS)/views_$(SLICE_VIEW_STAGE).md5
	@mkdir -p $(SLICE_LOGS) $(SLICE_VIEWS)
	SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) SLICE_CORNER=slow $(OPENROAD) flow/slice/views.tcl > $(SLICE_LOGS)/views_slow.log 2>&1

$(SLICE_VIEWS)/rib_slice_fast.lib: $(SLICE_SUMS)/views_$(SLICE_VIEW_STAGE).md5
	@mkdir -p $(SLICE_LOGS) $(SLICE_VIEWS)
	SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) SLICE_CORNER=fast $(OPENROAD) flow/slice/views.tcl > $(SLICE_LOGS)/views_fast.log 2>&1

$(SLICE_VIEWS)/rib_slice_typ.lib: $(SLICE_SUMS)/views_$(SLICE_VIEW_STAGE).md5
	@mkdir -p $(SLICE_LOGS) $(SLICE_VIEWS)
	SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) SLICE_CORNER=typ $(OPENROAD) flow/slice/views.tcl > $(SLICE_LOGS)/views_typ.log 2>&1

$(SLICE_VIEWS)/rib_slice.gds: $(SLICE_BUILD)/final.gds
	@mkdir -p $(SLICE_VIEWS)
	cp $< $@

# STATIC IR ESTIMATE
slice-ir: $(SLICE_BUILD)/place.odb flow/slice/ir.tcl
	@mkdir -p $(SLICE_LOGS)
	$(OPENROAD) flow/slice/ir.tcl 2>&1 | tee $(SLICE_LOGS)/ir.log

# CHECKS
# The floorplan check must pass on the flow's settings and fail, with exit status 1 and an
# orientation miss, on the bad settings kept under tests/cases.
SLICE_CHECK := openroad -python -exit -no_init -no_splash scripts/check_floorplan.py --odb $(SLICE_BUILD)/place.odb
slice-check: $(SLICE_BUILD)/place.odb
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_CHECK) 2>&1 | tee $(SLICE_LOGS)/check.log | grep -E "^(MISS|FLOORPLAN|utilization|scan)"
	grep -q "FLOORPLAN CHECK PASS" $(SLICE_LOGS)/check.log
	$(SLICE_CHECK) --floorplan tests/cases/floorplan_wrong_orientation.tcl > $(SLICE_LOGS)/check_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q "MISS orientation" $(SLICE_LOGS)/check_bad.log

slice-early: $(SLICE_BUILD)/place.odb
	signoff run signoff/rib_slice.toml --early $(SLICE_BUILD)/place.odb

# TIMING BY MODE
# Setup and hold of each mode at both corners, after placement with ideal clocks and after the
# tree with propagated clocks.
SLICE_MODES := func shift bist
define slice_timing
	@mkdir -p $(SLICE_LOGS) $(SLICE_BUILD)/reports
	@for mode in $(SLICE_MODES); do \
	  for corner in slow fast; do \
	    log=$(SLICE_LOGS)/timing_$(1)_$${mode}_$$corner.log; \
	    SLICE_STAGE=$(1) SLICE_MODE=$$mode SLICE_CORNER=$$corner $(OPENROAD) flow/slice/timing.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep -E "^(mode|worst slack|tns)" $$log | paste -sd " " -; \
	  done; \
	done
endef

slice-timing: $(SLICE_BUILD)/place.odb flow/slice/timing.tcl
	$(call slice_timing,place)

slice-cts-timing: $(SLICE_BUILD)/cts.odb flow/slice/timing.tcl
	$(call slice_timing,cts)

slice-final-timing: $(SLICE_BUILD)/final.odb flow/slice/timing.tcl
	$(call slice_timing,final)

# LAYOUT PICTURE
slice-picture: $(SLICE_BUILD)/placed.png

$(SLICE_BUILD)/placed.png: $(SLICE_BUILD)/place.odb flow/slice/picture.py
	@mkdir -p $(SLICE_LOGS)
	klayout -zz -r flow/slice/picture.py -rd def=$(SLICE_BUILD)/place.def -rd png=$@ \
	  > $(SLICE_LOGS)/picture.log 2>&1 || (tail -20 $(SLICE_LOGS)/picture.log; false)

# CONTINUOUS INTEGRATION
# Synthesis through global placement, then the checks of each mode on that database. A check
# fails on an SDC name that matches nothing, an unconstrained endpoint, a macro that is off
# the core, overlapping or off the site grid, and a supply pin left unconnected.
SLICE_CHECKS = env CHECK_MODE=$(1) $(2) $(OPENROAD) flow/slice/checks.tcl

ci-slice: $(SLICE_BUILD)/global_place.odb flow/slice/checks.tcl
	@mkdir -p $(SLICE_LOGS)
	@for mode in $(SLICE_MODES); do \
	  $(call SLICE_CHECKS,$$mode) > $(SLICE_LOGS)/checks_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -E "^SLICE CHECK" $(SLICE_LOGS)/checks_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(SLICE_LOGS)/checks_$$mode.log; exit 1; fi; \
	done

# Each bad input under tests/cases must make the checks fail with its own kind of message.
SLICE_BAD_INPUTS := \
  sdc:CHECK_SDC=tests/cases/sdc_unmatched_name.sdc \
  unconstrained:CHECK_SDC=tests/cases/sdc_missing_output_delay.sdc \
  macro:CHECK_CASE=tests/cases/floorplan_overlapping_sram.tcl \
  supply:CHECK_CASE=tests/cases/supply_unconnected_array.tcl

ci-slice-selftest: $(SLICE_BUILD)/global_place.odb flow/slice/checks.tcl
	@mkdir -p $(SLICE_LOGS)
	@passed=0; failed=0; \
	for input in $(SLICE_BAD_INPUTS); do \
	  kind=$${input%%:*}; \
	  log=$(SLICE_LOGS)/selftest_$$kind.log; \
	  $(call SLICE_CHECKS,func,$${input#*:}) > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^SLICE CHECK FAIL" $$log | head -3; \
	  if [ $$status -eq 1 ] && grep -q "^SLICE CHECK FAIL $$kind:" $$log \
	      && ! grep "^SLICE CHECK FAIL" $$log | grep -qv "^SLICE CHECK FAIL $$kind:"; then \
	    echo "selftest $$kind: failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "selftest $$kind: exit $$status without the expected failure alone"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
