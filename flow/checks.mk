# RESET X CHECK
.PHONY: xcheck xcheck-selftest

xcheck:
	scripts/reset_xcheck.sh

xcheck-selftest:
	scripts/reset_xcheck.sh --selftest

# GRID VIA STACKS
# Every crossing of two supply shapes of one net that the grid connects must keep its whole via
# stack in the final database of each level.
GRID_STACKS := openroad -exit -no_init -no_splash -threads 2 scripts/grid_stacks.tcl
GRID_STACKS_SLICE := Metal1 TopMetal1,Metal5 TopMetal1
GRID_STACKS_TOP := Metal1 TopMetal1,TopMetal1 TopMetal2
.PHONY: grid-stacks grid-stacks-selftest

grid-stacks:
	@mkdir -p build/grid_stacks
	GRID_DB=build/rib_slice/final.odb GRID_PAIRS="$(GRID_STACKS_SLICE)" $(GRID_STACKS) > build/grid_stacks/rib_slice.log 2>&1 \
	  || (tail -5 build/grid_stacks/rib_slice.log; false)
	@grep -E "crossings|missing at" build/grid_stacks/rib_slice.log
	GRID_DB=build/rib_top/final.odb GRID_PAIRS="$(GRID_STACKS_TOP)" $(GRID_STACKS) > build/grid_stacks/rib_top.log 2>&1 \
	  || (tail -5 build/grid_stacks/rib_top.log; false)
	@grep -E "crossings|missing at" build/grid_stacks/rib_top.log

# The slice's grid with one via stack taken out must fail. The grid stage's database serves, so
# that CI, which builds the slice through placement, runs it.
grid-stacks-selftest: $(SLICE_BUILD)/pdn.odb
	@mkdir -p build/grid_stacks
	GRID_DB=$(SLICE_BUILD)/pdn.odb GRID_BROKEN=build/grid_stacks/broken.odb \
	  openroad -exit -no_init -no_splash tests/cases/grid_stack_removed.tcl > build/grid_stacks/broken.log 2>&1
	! GRID_DB=build/grid_stacks/broken.odb GRID_PAIRS="$(GRID_STACKS_SLICE)" $(GRID_STACKS) > build/grid_stacks/selftest.log 2>&1
	grep -q "^grid stacks: [0-9]* crossings, 1 missing" build/grid_stacks/selftest.log
	@echo "grid-stacks-selftest: the removed stack was found"
