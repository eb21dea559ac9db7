# STRICT ANTENNA CHECK
# The kit's antenna deck, made strict at run time, on the GDS of each level, including the gates
# and metal inside the SRAMs and the slices. Any marker fails. With make -j2 the two levels run
# side by side, and the top takes more than half an hour.
ANTENNA_DIR := build/antenna
ANTENNA_STRICT := scripts/antenna_strict.sh
ANTENNA_SLICE_THREADS := 4
ANTENNA_TOP_THREADS := 8
ANTENNA_SLICE_LIMIT := 3600
ANTENNA_TOP_LIMIT := 14400
PYTHON_EXE ?= $(PYTHON)

.PHONY: antenna-strict antenna-strict-slice antenna-strict-top antenna-strict-selftest

antenna-strict: antenna-strict-slice antenna-strict-top

antenna-strict-slice: $(SLICE_BUILD)/final.gds
	$(ANTENNA_STRICT) $< rib_slice $(ANTENNA_DIR)/rib_slice $(ANTENNA_SLICE_THREADS) $(ANTENNA_SLICE_LIMIT)

antenna-strict-top: $(TOP_BUILD)/final.gds
	$(ANTENNA_STRICT) $< rib_top $(ANTENNA_DIR)/rib_top $(ANTENNA_TOP_THREADS) $(ANTENNA_TOP_LIMIT)

# SELF TEST
# Two gates with 200 um of Metal2 must be caught, one without diffusion and one whose diffusion
# only Metal3 joins, which the kit's own deck passes. The clean cell holds a short wire and a
# long one with the diffusion on Metal1 and must pass.
ANTENNA_SELFTEST := $(ANTENNA_DIR)/selftest
ANTENNA_CASES := $(ANTENNA_SELFTEST)/antenna_long_metal2

antenna-strict-selftest:
	@rm -rf $(ANTENNA_SELFTEST)
	@mkdir -p $(ANTENNA_SELFTEST)
	$(PYTHON_EXE) tests/cases/antenna_long_metal2.py $(ANTENNA_CASES).gds $(ANTENNA_CASES).expected
	$(ANTENNA_STRICT) $(ANTENNA_CASES).gds antenna_clean $(ANTENNA_SELFTEST)/antenna_clean 2 300
	@$(ANTENNA_STRICT) $(ANTENNA_CASES).gds antenna_faults $(ANTENNA_SELFTEST)/antenna_faults 2 300 \
	  > $(ANTENNA_SELFTEST)/antenna_faults.txt; \
	  status=$$?; \
	  cat $(ANTENNA_SELFTEST)/antenna_faults.txt; \
	  sed -n 's/^\(Ant\.[^ ]* [^ ]* at [^ ]* [^ ]* um\).*/\1/p' $(ANTENNA_SELFTEST)/antenna_faults.txt | sort > $(ANTENNA_SELFTEST)/found; \
	  sort $(ANTENNA_CASES).expected > $(ANTENNA_SELFTEST)/expected; \
	  if [ $$status -eq 1 ] && diff $(ANTENNA_SELFTEST)/expected $(ANTENNA_SELFTEST)/found; then \
	    echo "selftest antenna_long_metal2: both unprotected gates were caught"; \
	  else \
	    echo "selftest antenna_long_metal2: exit $$status without exactly the expected markers"; false; \
	  fi
