# POWER VIRUS
# Activity of the workload's virus window on the final netlists, then power and static drop of
# each level at 1.25 times the virus power, against the specification's 2% per rail.
VIRUS_DIR ?= build/virus
IR_DIR ?= build/ir
VIRUS_TOP_NETLIST ?= build/rib_top/final.v
VIRUS_SLICE_NETLIST ?= build/rib_slice/final.v
VIRUS_TOP_ODB ?= build/rib_top/final.odb
VIRUS_SLICE_ODB ?= build/rib_slice/final.odb
VIRUS_TOP_SPEF ?= build/rib_top/final_typ.spef
VIRUS_SLICE_SPEF ?= build/rib_slice/final_typ.spef
VIRUS_VCD = $(VIRUS_DIR)/activity/virus.vcd
VIRUS_OPENROAD = openroad -exit -no_init -no_splash -threads 4
VIRUS_LINES = ^(activity|power|parasitics|dump names|taps|grid|hot spot|stacked|flat|applying|removing|IR VIRUS)

.PHONY: virus-activity slice-ir-virus top-ir-virus ir-virus-selftest virus-report ir-reports virus-report-selftest

virus-activity: $(VIRUS_VCD)

# The dump is removed when the run fails, so that a partial one is never taken.
$(VIRUS_VCD): $(VIRUS_TOP_NETLIST) $(VIRUS_SLICE_NETLIST) scripts/virus_activity.sh tb/rib_top_tb.sv tb/rib_model.sv
	VIRUS_TOP_NETLIST=$(VIRUS_TOP_NETLIST) VIRUS_SLICE_NETLIST=$(VIRUS_SLICE_NETLIST) \
	  VIRUS_WORK=$(VIRUS_DIR)/activity scripts/virus_activity.sh || { rm -f $@; exit 1; }

# A check passes with exit status 0 and a PASS line for each rail, so a crash or a missing
# figure fails it.
define virus_check
	@mkdir -p $(VIRUS_DIR)
	@VIRUS_VCD=$(VIRUS_VCD) VIRUS_WORK=$(VIRUS_DIR)/$(1) VIRUS_REPORTS=$(IR_DIR) $(2) $(VIRUS_OPENROAD) flow/$(3)/ir_virus.tcl \
	  > $(VIRUS_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E "$(VIRUS_LINES)" $(VIRUS_DIR)/$(1).log; \
	  passed=$$(grep -cE "^IR VIRUS $(1) (VDD|VSS) drop [0-9.]+ [0-9.]+% limit 2% PASS$$" $(VIRUS_DIR)/$(1).log); \
	  test $$status -eq 0 && test $$passed -eq 2 || { echo "log in $(VIRUS_DIR)/$(1).log"; exit 1; }
endef

slice-ir-virus: $(VIRUS_VCD)
	@rm -f $(IR_DIR)/rib_slice_*
	$(call virus_check,rib_slice,VIRUS_SLICE_ODB=$(VIRUS_SLICE_ODB) VIRUS_SLICE_SPEF=$(VIRUS_SLICE_SPEF),slice)

# The top takes each slice's power and internal drop from the slice's run.
top-ir-virus: slice-ir-virus
	@rm -f $(IR_DIR)/rib_top_* $(IR_DIR)/stacked*
	$(call virus_check,rib_top,VIRUS_TOP_ODB=$(VIRUS_TOP_ODB) VIRUS_TOP_SPEF=$(VIRUS_TOP_SPEF) \
	  VIRUS_SLICE_RESULTS=$(VIRUS_DIR)/rib_slice/slices.txt,top)

# REPORTS
# The window, the enable duty of every SRAM with each slot SRAM's missed cycles and their causes,
# the annotated pins and the power of both levels, from the dump and the two levels' runs.
virus-report: top-ir-virus
	@VIRUS_VCD=$(VIRUS_VCD) VIRUS_BENCH_LOG=$(VIRUS_DIR)/activity/bench.log \
	  VIRUS_SLICE_RESULTS=$(VIRUS_DIR)/rib_slice/slices.txt VIRUS_TOP_LOG=$(VIRUS_DIR)/rib_top.log \
	  VIRUS_REPORT=$(VIRUS_DIR)/virus_report.txt tclsh scripts/virus_report.tcl > $(VIRUS_DIR)/virus_report.log 2>&1; \
	  status=$$?; \
	  tail -1 $(VIRUS_DIR)/virus_report.log; \
	  test $$status -eq 0 || { echo "log in $(VIRUS_DIR)/virus_report.log"; exit 1; }

# Worst drop, hot spots and picture per level and rail, and the stacked figure with the flat
# solve's pictures, as the two levels' checks write them.
IR_REPORTS = $(foreach level,rib_slice rib_top,$(foreach net,VDD VSS,$(IR_DIR)/$(level)_$(net).txt $(IR_DIR)/$(level)_$(net).png)) \
  $(IR_DIR)/stacked.txt $(IR_DIR)/stacked_VDD.png $(IR_DIR)/stacked_VSS.png

ir-reports: top-ir-virus
	@for file in $(IR_REPORTS); do \
	  test -s $$file || { echo "ir-reports: $$file not written"; exit 1; }; \
	done
	@cat $(IR_DIR)/stacked.txt
	@echo "ir-reports: $(IR_REPORTS)"

# SELF-TEST
# The top without the three north taps of each rail must fail its check on the drop itself, at
# the top and stacked through both levels, with exit status 1, and not for want of an input.
VIRUS_BAD_CASE = tests/cases/ir_virus_north_taps_removed.tcl

ir-virus-selftest: slice-ir-virus
	@mkdir -p $(VIRUS_DIR)
	@VIRUS_VCD=$(VIRUS_VCD) VIRUS_WORK=$(VIRUS_DIR)/selftest VIRUS_TOP_ODB=$(VIRUS_TOP_ODB) \
	  VIRUS_TOP_SPEF=$(VIRUS_TOP_SPEF) VIRUS_SLICE_RESULTS=$(VIRUS_DIR)/rib_slice/slices.txt \
	  VIRUS_CASE=$(VIRUS_BAD_CASE) $(VIRUS_OPENROAD) flow/top/ir_virus.tcl > $(VIRUS_DIR)/selftest.log 2>&1; \
	  status=$$?; \
	  grep -E "$(VIRUS_LINES)" $(VIRUS_DIR)/selftest.log; \
	  if [ $$status -eq 1 ] && grep -qE "^IR VIRUS rib_top (VDD|VSS) drop [0-9.]+ [0-9.]+% limit 2% FAIL$$" $(VIRUS_DIR)/selftest.log \
	      && grep -qE "^IR VIRUS rib_top\+rib_slice (VDD|VSS) drop [0-9.]+ [0-9.]+% limit 2% FAIL$$" $(VIRUS_DIR)/selftest.log \
	      && ! grep -q "^IR VIRUS rib_top FAIL:" $(VIRUS_DIR)/selftest.log; then \
	    echo "selftest $(notdir $(VIRUS_BAD_CASE)): failed on the drop as expected"; \
	  else \
	    echo "selftest $(notdir $(VIRUS_BAD_CASE)): exit $$status without a failure on the drop"; exit 1; \
	  fi

# A dump that holds one slot SRAM and no store SRAM must stop the report, which counts the SRAMs
# of both levels before it reads any enable.
VIRUS_REPORT_BAD_CASE = tests/cases/virus_dump_one_slot_sram.vcd

virus-report-selftest: top-ir-virus
	@rm -f $(VIRUS_DIR)/selftest/virus_report.txt
	@VIRUS_VCD=$(VIRUS_REPORT_BAD_CASE) VIRUS_BENCH_LOG=$(VIRUS_DIR)/activity/bench.log \
	  VIRUS_SLICE_RESULTS=$(VIRUS_DIR)/rib_slice/slices.txt VIRUS_TOP_LOG=$(VIRUS_DIR)/rib_top.log \
	  VIRUS_REPORT=$(VIRUS_DIR)/selftest/virus_report.txt tclsh scripts/virus_report.tcl > $(VIRUS_DIR)/virus_report_selftest.log 2>&1; \
	  status=$$?; \
	  cat $(VIRUS_DIR)/virus_report_selftest.log; \
	  if [ $$status -eq 1 ] && grep -q "^VIRUS REPORT FAIL: 1 slot and 0 store SRAMs in the dump" $(VIRUS_DIR)/virus_report_selftest.log \
	      && [ ! -e $(VIRUS_DIR)/selftest/virus_report.txt ]; then \
	    echo "selftest $(notdir $(VIRUS_REPORT_BAD_CASE)): failed on the SRAM count as expected"; \
	  else \
	    echo "selftest $(notdir $(VIRUS_REPORT_BAD_CASE)): exit $$status without a failure on the SRAM count"; exit 1; \
	  fi
