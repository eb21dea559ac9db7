# TAP AND BIST SIMULATION
# tb/rib_netlist_tb.v in Icarus on the RTL and on the final netlists, the top's with the slice's
# under u_slice0 to u_slice3, with the kit's cell and SRAM models.
NETSIM_DIR := build/netsim
NETSIM_SLICE_NETLIST ?= build/rib_slice/final.v
NETSIM_TOP_NETLIST ?= build/rib_top/final.v
NETSIM_TIMEOUT ?= 1800
NETSIM_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETSIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETSIM_KIT := $(NETSIM_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(NETSIM_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(NETSIM_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(NETSIM_CELL_MODELS)/sg13g2_udp.v $(NETSIM_CELL_MODELS)/sg13g2_stdcell.v
NETSIM_BENCH := tb/rib_netlist_tb.v tb/rib_sram_check.v tb/rib_sim_sram.v
NETSIM_RTL := $(filter-out rtl/rib_sram_%,$(wildcard rtl/*.v))

# Every SRAM macro becomes rib_sim_sram, which holds the kit model and the bench's SRAM checks.
# In the netlists the filler cells go, and each flip-flop becomes its copy with a delayed output.
NETSIM_SRAM_SED := s/^( *)RM_IHPSG13_2P_512x32_c2_bm_bist /\1rib_sim_sram \#(.ADDR_BITS(9)) /; \
  s/^( *)RM_IHPSG13_2P_256x32_c2_bm_bist /\1rib_sim_sram \#(.ADDR_BITS(8)) /
NETSIM_NETLIST_SED := /^ sg13g2_fill_[0-9]+ [^ ]+ \(\);$$/d; s/^ (sg13g2_(s?df|dl[hl])[a-z]*_[0-9]+) / \1_delayed /; \
  $(NETSIM_SRAM_SED)

# Slice 3 slot SRAM 2 and store SRAM 1
NETSIM_FAULT_MASK := 24000
NETSIM_TESTS := tap bist fault faults
NETSIM_ARGS_tap := +test=tap
NETSIM_ARGS_bist := +test=bist
NETSIM_ARGS_fault := +test=fault +fault_mask=$(NETSIM_FAULT_MASK)
NETSIM_ARGS_faults := +test=faults
NETSIM_LINES := ^(run |BIST [0-9]|BENCH|ERROR)

.PHONY: netsim netsim-rtl netsim-selftest

# COMPILE
# The kit's cells warn of every ifnone path, which matters only with delays, so those lines are
# left out of what is shown.
define netsim_compile
	@iverilog -g2012 -DFUNCTIONAL -s rib_netlist_tb -o $(1) $(3) > $(2) 2>&1; \
	  status=$$?; \
	  grep -v 'sorry: ifnone' $(2) | tail -n 20; \
	  test $$status -eq 0
endef

$(NETSIM_DIR)/rtl.vvp: $(NETSIM_BENCH) $(wildcard rtl/*.v) flow/netsim.mk
	@rm -rf $(NETSIM_DIR)/rtl
	@mkdir -p $(NETSIM_DIR)/rtl
	@for file in rtl/rib_sram_512x32.v rtl/rib_sram_256x32.v; do \
	  sed -E '$(NETSIM_SRAM_SED)' $$file > $(NETSIM_DIR)/rtl/$$(basename $$file); \
	  grep -q rib_sim_sram $(NETSIM_DIR)/rtl/$$(basename $$file) || { echo "no SRAM macro in $$file"; exit 1; }; \
	done
	$(call netsim_compile,$@,$(NETSIM_DIR)/rtl_compile.log,$(NETSIM_BENCH) $(NETSIM_RTL) $(NETSIM_DIR)/rtl/rib_sram_512x32.v \
	  $(NETSIM_DIR)/rtl/rib_sram_256x32.v $(NETSIM_KIT))

$(NETSIM_DIR)/netlist.vvp: $(NETSIM_BENCH) tb/rib_sim_flops.v $(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST) flow/netsim.mk
	@rm -rf $(NETSIM_DIR)/netlist
	@mkdir -p $(NETSIM_DIR)/netlist
	@sed -E '$(NETSIM_NETLIST_SED)' $(NETSIM_TOP_NETLIST) > $(NETSIM_DIR)/netlist/rib_top.v
	@sed -E '$(NETSIM_NETLIST_SED)' $(NETSIM_SLICE_NETLIST) > $(NETSIM_DIR)/netlist/rib_slice.v
	@test $$(grep -c '^ *rib_sim_sram ' $(NETSIM_DIR)/netlist/rib_top.v) -eq 4 \
	  && test $$(grep -c '^ *rib_sim_sram ' $(NETSIM_DIR)/netlist/rib_slice.v) -eq 4 \
	  || { echo "SRAM macros not found in the netlists"; exit 1; }
	$(call netsim_compile,$@,$(NETSIM_DIR)/netlist_compile.log,$(NETSIM_BENCH) tb/rib_sim_flops.v $(NETSIM_DIR)/netlist/rib_top.v \
	  $(NETSIM_DIR)/netlist/rib_slice.v $(NETSIM_KIT))

# RUNS
# A run passes with exit status 0, one BENCH PASS line and no BENCH FAIL or ERROR line. vvp
# ignores SIGTERM, so timeout ends it with SIGKILL.
define netsim_check
	status=$$?; \
	grep -E '$(NETSIM_LINES)' $(1) | head -n 40; \
	test $$status -eq 0 && test $$(grep -c '^BENCH PASS$$' $(1)) -eq 1 && ! grep -Eq '^(BENCH FAIL|ERROR)' $(1)
endef

define netsim_run
.PHONY: netsim-$(1)-$(2)
netsim-$(1)-$(2): $(NETSIM_DIR)/$(1).vvp
	@echo "NETSIM $(1) $(2)"
	@timeout -s KILL $(NETSIM_TIMEOUT) vvp -n $(NETSIM_DIR)/$(1).vvp $(NETSIM_ARGS_$(2)) > $(NETSIM_DIR)/$(1)_$(2).log 2>&1; \
	  $$(call netsim_check,$(NETSIM_DIR)/$(1)_$(2).log)
endef
$(foreach level,rtl netlist,$(foreach test,$(NETSIM_TESTS),$(eval $(call netsim_run,$(level),$(test)))))

netsim-rtl: $(foreach test,$(NETSIM_TESTS),netsim-rtl-$(test))
netsim: $(foreach test,$(NETSIM_TESTS),netsim-netlist-$(test))

# SELF-TEST
# Each bad input must fail its run with the error that names it:
# a fault on slice 3 slot SRAM 2 and store SRAM 1 expected on slice 3 slot SRAM 2 and store SRAM 0,
# the BIST enable dropped with the last read of the march, a stuck TAP data register bit, and an
# SDF instance name with escaped dots, which Icarus does not find.
NETSIM_SELFTEST := $(NETSIM_DIR)/selftest

netsim-selftest: $(NETSIM_DIR)/rtl.vvp $(NETSIM_DIR)/netlist.vvp $(NETSIM_DIR)/timed/netlists
	@rm -rf $(NETSIM_SELFTEST)
	@mkdir -p $(NETSIM_SELFTEST)/rtl $(NETSIM_SELFTEST)/netlist
	@passed=0; failed=0; \
	timeout -s KILL $(NETSIM_TIMEOUT) vvp -n $(NETSIM_DIR)/rtl.vvp $$(cat tests/cases/netsim_fault_other_memory.args) \
	  > $(NETSIM_SELFTEST)/fault_other_memory.log 2>&1; \
	if ! ($(call netsim_check,$(NETSIM_SELFTEST)/fault_other_memory.log)) > /dev/null \
	    && grep -q 'BIST_STATUS 240006, expected 140006' $(NETSIM_SELFTEST)/fault_other_memory.log \
	    && grep -q 'reads 00024000, expected 00014000' $(NETSIM_SELFTEST)/fault_other_memory.log; then \
	  echo "selftest netsim_fault_other_memory: failed as expected"; passed=$$((passed + 1)); \
	else \
	  echo "selftest netsim_fault_other_memory: no failure on BIST_STATUS and BIST_RESULT"; failed=$$((failed + 1)); \
	fi; \
	cp -r rtl $(NETSIM_SELFTEST)/rtl/; \
	patch -s -p1 -d $(NETSIM_SELFTEST)/rtl < tests/cases/netsim_bist_enable_drop_with_last_read.patch \
	  && iverilog -g2012 -DFUNCTIONAL -s rib_netlist_tb -o $(NETSIM_SELFTEST)/rtl.vvp $(NETSIM_BENCH) \
	    $(filter-out rtl/rib_mbist.v,$(NETSIM_RTL)) $(NETSIM_SELFTEST)/rtl/rtl/rib_mbist.v \
	    $(NETSIM_DIR)/rtl/rib_sram_512x32.v $(NETSIM_DIR)/rtl/rib_sram_256x32.v $(NETSIM_KIT) \
	    > $(NETSIM_SELFTEST)/rtl_compile.log 2>&1 \
	  && timeout -s KILL $(NETSIM_TIMEOUT) vvp -n $(NETSIM_SELFTEST)/rtl.vvp +test=bist \
	    > $(NETSIM_SELFTEST)/bist_enable_drop_with_last_read.log 2>&1; \
	if ! ($(call netsim_check,$(NETSIM_SELFTEST)/bist_enable_drop_with_last_read.log)) > /dev/null \
	    && test $$(grep -c 'an enable is high around the BIST_EN change to 0' $(NETSIM_SELFTEST)/bist_enable_drop_with_last_read.log) -eq 20; then \
	  echo "selftest netsim_bist_enable_drop_with_last_read: failed as expected on all 20 SRAMs"; passed=$$((passed + 1)); \
	else \
	  echo "selftest netsim_bist_enable_drop_with_last_read: no quiet-cycle failure on every SRAM"; failed=$$((failed + 1)); \
	fi; \
	sed -E -f tests/cases/netsim_tap_dr_bit_stuck.sed $(NETSIM_DIR)/netlist/rib_top.v > $(NETSIM_SELFTEST)/netlist/rib_top.v; \
	! cmp -s $(NETSIM_DIR)/netlist/rib_top.v $(NETSIM_SELFTEST)/netlist/rib_top.v \
	  && iverilog -g2012 -DFUNCTIONAL -s rib_netlist_tb -o $(NETSIM_SELFTEST)/netlist.vvp $(NETSIM_BENCH) tb/rib_sim_flops.v \
	    $(NETSIM_SELFTEST)/netlist/rib_top.v $(NETSIM_DIR)/netlist/rib_slice.v $(NETSIM_KIT) \
	    > $(NETSIM_SELFTEST)/netlist_compile.log 2>&1 \
	  && timeout -s KILL $(NETSIM_TIMEOUT) vvp -n $(NETSIM_SELFTEST)/netlist.vvp +test=tap \
	    > $(NETSIM_SELFTEST)/tap_dr_bit_stuck.log 2>&1; \
	if ! ($(call netsim_check,$(NETSIM_SELFTEST)/tap_dr_bit_stuck.log)) > /dev/null \
	    && grep -q 'IDCODE after trst_n, 64 bits' $(NETSIM_SELFTEST)/tap_dr_bit_stuck.log; then \
	  echo "selftest netsim_tap_dr_bit_stuck: failed as expected"; passed=$$((passed + 1)); \
	else \
	  echo "selftest netsim_tap_dr_bit_stuck: no IDCODE failure"; failed=$$((failed + 1)); \
	fi; \
	iverilog -g2012 -gspecify -DRIB_SDF=\"tests/cases/netsim_sdf_escaped_instance.sdf\" -s rib_netlist_tb \
	    -o $(NETSIM_SELFTEST)/timed.vvp tb/rib_netlist_tb.v $(NETSIM_DIR)/timed/rib_top.v $(NETSIM_DIR)/timed/rib_slice.v \
	    $(NETSIM_KIT) > $(NETSIM_SELFTEST)/timed_compile.log 2>&1 \
	  && timeout -s KILL $(NETSIM_TIMEOUT) vvp -n $(NETSIM_SELFTEST)/timed.vvp +test=tap +drive_ns=$(NETSIM_DRIVE_NS) \
	    > $(NETSIM_SELFTEST)/sdf_escaped_instance.log 2>&1; \
	if ! ($(call netsim_check,$(NETSIM_SELFTEST)/sdf_escaped_instance.log) && ! grep -q '^SDF' $(NETSIM_SELFTEST)/sdf_escaped_instance.log) > /dev/null \
	    && grep -q '^SDF ERROR.*Cannot find u_tap in scope' $(NETSIM_SELFTEST)/sdf_escaped_instance.log; then \
	  echo "selftest netsim_sdf_escaped_instance: failed as expected"; passed=$$((passed + 1)); \
	else \
	  echo "selftest netsim_sdf_escaped_instance: no failure on the SDF message"; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# TIMED RUNS
# The final netlists with cell and SRAM delays from an SDF of each corner, written by
# flow/netsim_sdf.tcl from the routed parasitics, and the kit's SRAM models with their specify
# paths. The SRAM macros stay themselves, so these runs have no SRAM checks. Escaped names lose
# their dots, slashes, brackets and dollars, as in the SDF, because Icarus splits an SDF path at
# each of them. Each SRAM clock pin but A_CLK gets a net of its own, because Icarus placed the SDF
# path of only one of a model's clock pins that share a net.
NETSIM_SLICE_SPEF ?= build/rib_slice/final_CORNER.spef
NETSIM_TOP_SPEF ?= build/rib_top/final_CORNER.spef
NETSIM_CORNERS := slow fast
NETSIM_TIMED_TESTS := tap bist
NETSIM_DRIVE_NS := 7.7
NETSIM_TIMED_NAMES := { rest = $$0; out = ""; \
  while (match(rest, /\\[^ ]+ /)) { \
    name = substr(rest, RSTART + 1, RLENGTH - 1); gsub(/[.\/\[\]$$]/, "_", name); \
    out = out substr(rest, 1, RSTART) name; rest = substr(rest, RSTART + RLENGTH) } \
  print out rest }
NETSIM_TIMED_SED := /^ sg13g2_fill_[0-9]+ [^ ]+ \(\);$$/d; \
  /^ RM_IHPSG13_/,/;$$/ s/\.(A_BIST|B|B_BIST)_CLK\(([A-Za-z0-9_]+)\)/.\1_CLK(\2_\1_clock)/

.PHONY: netsim-timed $(foreach corner,$(NETSIM_CORNERS),netsim-timed-$(corner))

$(NETSIM_DIR)/timed/netlists: $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST) flow/netsim.mk
	@mkdir -p $(NETSIM_DIR)/timed
	@for level in top slice; do \
	  if [ $$level = top ]; then netlist=$(NETSIM_TOP_NETLIST); else netlist=$(NETSIM_SLICE_NETLIST); fi; \
	  copy=$(NETSIM_DIR)/timed/rib_$$level.v; \
	  sed -E '$(NETSIM_TIMED_SED)' $$netlist | awk '$(NETSIM_TIMED_NAMES)' > $$copy.body; \
	  grep -oE '[A-Za-z0-9_]+_(A_BIST|B|B_BIST)_clock\)' $$copy.body | sort -u \
	    | sed -E 's/^(.*)_(A_BIST|B|B_BIST)_clock\)$$/ assign \1_\2_clock = \1;/' > $$copy.assigns; \
	  test $$(grep -cE '_(A_BIST|B|B_BIST)_clock\)' $$copy.body) -eq 12 || { echo "SRAM clock pins not found in $$netlist"; exit 1; }; \
	  awk 'FNR == NR { extra = extra $$0 "\n"; next } /^endmodule/ { printf "%s", extra } { print }' \
	    $$copy.assigns $$copy.body > $$copy; \
	  rm $$copy.body $$copy.assigns; \
	done
	@touch $@

define netsim_timed
$(NETSIM_DIR)/sdf/$(1).sdf: $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST) $(subst CORNER,$(1),$(NETSIM_TOP_SPEF) $(NETSIM_SLICE_SPEF)) flow/netsim_sdf.tcl
	@mkdir -p $(NETSIM_DIR)/sdf
	@NETSIM_CORNER=$(1) NETSIM_SDF=$$@ NETSIM_TOP_NETLIST=$(NETSIM_TOP_NETLIST) NETSIM_SLICE_NETLIST=$(NETSIM_SLICE_NETLIST) \
	  NETSIM_TOP_SPEF=$(NETSIM_TOP_SPEF) NETSIM_SLICE_SPEF=$(NETSIM_SLICE_SPEF) \
	  sta -no_init -no_splash -threads 1 -exit flow/netsim_sdf.tcl > $(NETSIM_DIR)/sdf_$(1).log 2>&1; \
	  status=$$$$?; \
	  grep -E '^(NETSIM|Found)' $(NETSIM_DIR)/sdf_$(1).log; \
	  test $$$$status -eq 0 && grep -q '^NETSIM SDF cells' $(NETSIM_DIR)/sdf_$(1).log

$(NETSIM_DIR)/timed_$(1).vvp: $(NETSIM_DIR)/sdf/$(1).sdf $(NETSIM_DIR)/timed/netlists tb/rib_netlist_tb.v
	@iverilog -g2012 -gspecify -DRIB_SDF=\"$(NETSIM_DIR)/sdf/$(1).sdf\" -s rib_netlist_tb -o $$@ tb/rib_netlist_tb.v \
	  $(NETSIM_DIR)/timed/rib_top.v $(NETSIM_DIR)/timed/rib_slice.v $(NETSIM_KIT) > $(NETSIM_DIR)/timed_$(1)_compile.log 2>&1; \
	  status=$$$$?; \
	  grep -v 'sorry: ifnone\|Timing checks are not supported\|multi-bit module path\|using the LSB delay' \
	    $(NETSIM_DIR)/timed_$(1)_compile.log | tail -n 20; \
	  test $$$$status -eq 0

# A timed run also fails on any SDF message, since Icarus goes on without the delays it could
# not place.
netsim-timed-$(1): $(NETSIM_DIR)/timed_$(1).vvp
	@for test in $(NETSIM_TIMED_TESTS); do \
	  echo "NETSIM timed $(1) $$$$test"; \
	  log=$(NETSIM_DIR)/timed_$(1)_$$$$test.log; \
	  timeout -s KILL $(NETSIM_TIMEOUT) vvp -n $(NETSIM_DIR)/timed_$(1).vvp +test=$$$$test +drive_ns=$(NETSIM_DRIVE_NS) > $$$$log 2>&1; \
	  $$(call netsim_check,$$$$log) && ! grep -q '^SDF' $$$$log || exit 1; \
	done
endef
$(foreach corner,$(NETSIM_CORNERS),$(eval $(call netsim_timed,$(corner))))

netsim-timed: $(foreach corner,$(NETSIM_CORNERS),netsim-timed-$(corner))
