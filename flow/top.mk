# RIB_TOP
TOP_BUILD   = build/rib_top
TOP_RESULTS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/rib_top/base
TOP_SLICE_VIEWS ?= build/rib_slice/views
TOP_THREADS = 4

TOP_OPENROAD = SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) TOP_BUILD=$(TOP_BUILD) \
               openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

TOP_SDC     = $(wildcard constraints/rib_top.*.sdc)
TOP_SOURCES = $(wildcard rtl/*.v)
TOP_VIEWS   = $(TOP_SLICE_VIEWS)/rib_slice.lef $(TOP_SLICE_VIEWS)/rib_slice_slow.lib \
              $(TOP_SLICE_VIEWS)/rib_slice_fast.lib

.PHONY: top-synth top-floorplan top-place top-timing top-early top-picture top-ir ci-top
synth: top-synth
floorplan: top-floorplan
place: top-place
early: top-early
picture: top-picture

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-picture: $(TOP_BUILD)/placed.png

# SYNTHESIS
# The black-box slices keep their default parameters written on each instance, which OpenROAD's netlist
# reader rejects, so they are dropped. The flow stops at the netlist because its own database step
# would need the slice views.
TOP_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

$(TOP_BUILD)/synth.v: $(TOP_SOURCES) $(TOP_SDC) flow/top/config.mk
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_BUILD)
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  PROJECT_ROOT=$(CURDIR) WORK_HOME=$(abspath $(TOP_BUILD))/orfs NUM_CORES=$(TOP_THREADS) \
	  $(abspath $(TOP_NETLIST))
	perl -0pe 's/rib_slice\s*#\(.*?\)\s*(u_slice\d)/rib_slice $$1/gs' $(TOP_NETLIST) > $@

# OWN STAGES
# Each stage reads the database of the one before, so a change restarts only from its own stage.
# A stage reruns when the content of its inputs changes: its checksum file is rewritten only then.
TOP_SUMS := $(TOP_BUILD)/checksums
define top_stage
$(TOP_SUMS)/$(1).md5: $(2) flow/top/$(1).tcl $(TOP_SDC) $(TOP_VIEWS) $(3)
	$$(update_checksums)

$(TOP_BUILD)/$(4).odb: $(TOP_SUMS)/$(1).md5
	$(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 || (tail -20 $(TOP_BUILD)/$(1).log; false)
	@grep -E "STA-03[0-9][0-9]|not found" $(TOP_BUILD)/$(1).log && exit 1 || true
endef
$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v,,floorplan))
$(eval $(call top_stage,scan,$(TOP_BUILD)/floorplan.odb,,scan))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/scan.odb,,pdn))
$(eval $(call top_stage,place,$(TOP_BUILD)/pdn.odb,flow/top/estimate_rc.tcl,placed))

# TIMING
# One session per mode and corner, after placement and on the routed SPEF.
TOP_MODES = func shift bist
define top_timing
	@for mode in $(TOP_MODES); do \
	  for corner in slow fast; do \
	    log=$(TOP_BUILD)/timing_$(1)_$${mode}_$$corner.log; \
	    TOP_STAGE=$(1) TOP_MODE=$$mode TOP_CORNER=$$corner $(TOP_OPENROAD) flow/top/timing.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep -E "^(mode|worst slack|tns)" $$log | paste -sd " " -; \
	  done; \
	done
endef

.PHONY: top-final-timing
top-timing: $(TOP_BUILD)/placed.odb flow/top/timing.tcl $(TOP_SDC) $(TOP_VIEWS)
	$(call top_timing,placed)

top-final-timing: $(TOP_BUILD)/final.odb flow/top/timing.tcl $(TOP_SDC) constraints/rib_top_scan_capture.sdc $(TOP_VIEWS)
	$(call top_timing,final)

# STATIC IR ESTIMATE
top-ir: $(TOP_BUILD)/ir.log

$(TOP_BUILD)/ir.log: $(TOP_BUILD)/placed.odb flow/top/ir.tcl signoff/rib_top.toml $(TOP_VIEWS)
	$(TOP_OPENROAD) flow/top/ir.tcl > $@.new 2>&1 || (tail -20 $@.new; false)
	mv $@.new $@
	grep -E "^(activity|slice power|IR )" $@

# PICTURE
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb flow/top/picture.py
	TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) $(PYTHON) flow/top/picture.py
	cp $@ runs/rib_top_placed.png

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/top/picture.py
	TOP_PICTURE_STAGE=final TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) $(PYTHON) flow/top/picture.py
	cp $@ runs/rib_top_routed.png

.PHONY: top-picture-routed
top-picture-routed: $(TOP_BUILD)/final.png

# EARLY SIGNOFF
# Judged on the placed database once there is one, else on the synthesized netlist.
TOP_EARLY_INPUT = $(if $(wildcard $(TOP_BUILD)/placed.odb),$(TOP_BUILD)/placed.odb,$(TOP_BUILD)/synth.v)

top-early:
	signoff run signoff/rib_top.toml --early $(TOP_EARLY_INPUT) -D slice_views=$(TOP_SLICE_VIEWS)

# CONTINUOUS INTEGRATION
# The top is not placed in CI, and its netlist needs no slice view. The early run is pointed at an empty
# folder of views, so that it takes the slice's ports from its RTL, as in CI, even where a local slice
# build has left views behind.
ci-top: $(TOP_BUILD)/synth.v
	signoff run signoff/rib_top.toml --early $(TOP_BUILD)/synth.v -D slice_views=$(TOP_BUILD)/no_slice_views

# CLOCK TREES
$(eval $(call top_stage,cts,$(TOP_BUILD)/placed.odb,flow/clock_leaves.tcl flow/top/corners.tcl,cts))

# ROUTING
$(eval $(call top_stage,grt,$(TOP_BUILD)/cts.odb,flow/top/corners.tcl flow/top/slices.tcl flow/top/estimate_rc.tcl flow/antenna_diodes.tcl,grt))
$(eval $(call top_stage,route,$(TOP_BUILD)/grt.odb,flow/top/corners.tcl flow/kit_rc.tcl,route))

# TIMING ECO AND PARASITICS
# As in the slice: each routed database is extracted in a session of its own (flow/extract.tcl),
# the setup misses are repaired at the slow corner and then the hold misses at the fast one, each
# on its own corner's SPEF. A last pass with both corners loaded buffers the nets over their slew
# or capacitance limits and balances the hold cells against setup. A closing pass, with the scan-input
# exception of the functional and BIST modes loaded, takes the sign-off run's last electrical and
# clock-slew misses and the setup misses left; a finishing pass sets the top's clock insertion,
# speeds up the last slow stages and mends the hold of paths from ports against flat timing's
# reference, with every cell in free sites; a mending pass puts diodes beside the gates that the
# strict antenna check flagged and buffers the last slow outputs.
TOP_EXTRACT = EXTRACT_DB=$(TOP_BUILD)/$(1).odb EXTRACT_SPEF=$(TOP_BUILD)/$(1).spef \
  $(TOP_OPENROAD) flow/extract.tcl > $(TOP_BUILD)/extract_$(1).log 2>&1 || (tail -20 $(TOP_BUILD)/extract_$(1).log; false)
# A stage's database is held aside while it is extracted, so that a run stopped there redoes the
# stage instead of leaving a database without its SPEF.
TOP_EXTRACT_LAST = mv $(TOP_BUILD)/$(1).odb $(TOP_BUILD)/$(1).part.odb \
  && EXTRACT_DB=$(TOP_BUILD)/$(1).part.odb EXTRACT_SPEF=$(TOP_BUILD)/$(1).spef \
  $(TOP_OPENROAD) flow/extract.tcl > $(TOP_BUILD)/extract_$(1).log 2>&1 \
  && mv $(TOP_BUILD)/$(1).part.odb $(TOP_BUILD)/$(1).odb || (tail -20 $(TOP_BUILD)/extract_$(1).log; false)

$(TOP_SUMS)/eco.md5: $(TOP_BUILD)/route.odb flow/top/eco.tcl flow/antenna_diodes.tcl flow/top/free_sites.tcl flow/eco_stages.tcl flow/top/slices.tcl flow/top/corners.tcl flow/extract.tcl \
    flow/kit_rc.tcl $(TOP_SDC) $(TOP_VIEWS)
	$(update_checksums)

# The first three passes are targets of their own, so that a stopped run restarts from the last
# one that ended.
$(TOP_BUILD)/eco_setup.odb: $(TOP_SUMS)/eco.md5
	$(call TOP_EXTRACT,route)
	ECO_CORNER=slow ECO_INPUT=route ECO_OUTPUT=eco_setup $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/eco_setup.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/eco_setup.log; false)
	$(call TOP_EXTRACT_LAST,eco_setup)

$(TOP_BUILD)/eco_hold.odb: $(TOP_BUILD)/eco_setup.odb
	ECO_CORNER=fast ECO_INPUT=eco_setup ECO_OUTPUT=eco_hold $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/eco_hold.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/eco_hold.log; false)
	$(call TOP_EXTRACT_LAST,eco_hold)

$(TOP_BUILD)/eco_both.odb: $(TOP_BUILD)/eco_hold.odb
	ECO_CORNER=both ECO_INPUT=eco_hold ECO_OUTPUT=eco_both $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/eco_both.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/eco_both.log; false)
	$(call TOP_EXTRACT_LAST,eco_both)

$(TOP_SUMS)/eco_close.md5: $(TOP_BUILD)/eco_both.odb flow/top/eco.tcl flow/antenna_diodes.tcl flow/top/free_sites.tcl flow/eco_stages.tcl flow/top/eco_close.tcl flow/top/slices.tcl flow/top/corners.tcl \
    flow/extract.tcl flow/kit_rc.tcl $(TOP_SDC) constraints/rib_top_scan_capture.sdc $(TOP_VIEWS)
	$(update_checksums)

$(TOP_BUILD)/eco_close.odb: $(TOP_SUMS)/eco_close.md5
	ECO_CORNER=close ECO_INPUT=eco_both ECO_OUTPUT=eco_close $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/eco_close.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/eco_close.log; false)
	$(call TOP_EXTRACT_LAST,eco_close)

$(TOP_SUMS)/eco_finish.md5: $(TOP_BUILD)/eco_close.odb flow/top/eco.tcl flow/antenna_diodes.tcl flow/top/free_sites.tcl flow/eco_stages.tcl flow/top/eco_finish.tcl flow/top/slices.tcl \
    flow/top/corners.tcl flow/extract.tcl flow/kit_rc.tcl $(TOP_SDC) constraints/rib_top_scan_capture.sdc $(TOP_VIEWS)
	$(update_checksums)

$(TOP_BUILD)/eco_finish.odb: $(TOP_SUMS)/eco_finish.md5
	ECO_CORNER=finish ECO_INPUT=eco_close ECO_OUTPUT=eco_finish $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/eco_finish.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/eco_finish.log; false)
	$(call TOP_EXTRACT_LAST,eco_finish)

# The mending pass takes the strict antenna check's and the final timing's findings on the
# finishing pass's layout (flow/top/eco_mend.tcl), and writes the final database.
$(TOP_SUMS)/eco_mend.md5: $(TOP_BUILD)/eco_finish.odb flow/top/eco_mend.tcl flow/top/free_sites.tcl flow/top/slices.tcl \
    flow/top/corners.tcl flow/extract.tcl flow/kit_rc.tcl $(TOP_SDC) constraints/rib_top_scan_capture.sdc $(TOP_VIEWS)
	$(update_checksums)

$(TOP_BUILD)/final.odb: $(TOP_SUMS)/eco_mend.md5
	$(TOP_OPENROAD) flow/top/eco_mend.tcl > $(TOP_BUILD)/eco_mend.log 2>&1 || (tail -20 $(TOP_BUILD)/eco_mend.log; false)
	@grep -E "STA-03[0-9][0-9]|not found" $(TOP_BUILD)/eco_mend.log && exit 1 || true
	$(call TOP_EXTRACT_LAST,final)

# GDS
TOP_STORE_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_SLICE_VIEWS)/rib_slice.gds
	$(call stream_out,$@,rib_top,$(SRAM_REF)/lef/$(TOP_STORE_SRAM).lef $(abspath $(TOP_SLICE_VIEWS))/rib_slice.lef,$(SRAM_REF)/gds/$(TOP_STORE_SRAM).gds $(abspath $(TOP_SLICE_VIEWS))/rib_slice.gds) \
	  > $(TOP_BUILD)/gds.log 2>&1 || (tail -20 $(TOP_BUILD)/gds.log; false)
	@$(call check_stream_log,$(TOP_BUILD)/gds.log) || { rm -f $@; false; }

.PHONY: top-cts top-grt top-route top-gds
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

# VIEWS
# One session per corner, as for the slice.
TOP_VIEW_DIR := $(TOP_BUILD)/views
$(TOP_VIEW_DIR)/rib_top.lef $(TOP_VIEW_DIR)/rib_top_slow.lib: $(TOP_BUILD)/final.odb flow/top/views.tcl
	TOP_CORNER=slow $(TOP_OPENROAD) flow/top/views.tcl > $(TOP_BUILD)/views_slow.log 2>&1 || (tail -20 $(TOP_BUILD)/views_slow.log; false)

$(TOP_VIEW_DIR)/rib_top_%.lib: $(TOP_BUILD)/final.odb flow/top/views.tcl
	TOP_CORNER=$* $(TOP_OPENROAD) flow/top/views.tcl > $(TOP_BUILD)/views_$*.log 2>&1 || (tail -20 $(TOP_BUILD)/views_$*.log; false)

.PHONY: top-views
top-views: $(TOP_VIEW_DIR)/rib_top.lef $(TOP_VIEW_DIR)/rib_top_slow.lib $(TOP_VIEW_DIR)/rib_top_typ.lib \
  $(TOP_VIEW_DIR)/rib_top_fast.lib
