# Every result is built from the committed files under build/.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -exit -no_init -no_splash -threads 4
PYTHON := python3

.PHONY: all synth floorplan place views early check picture ci
all: place views check picture

# A stage reruns only when the content of its inputs changes. Each stage has a checksum file
# that is rewritten only when a checksum differs, so its time stamp follows the content.
define update_checksums
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include flow/slice.mk
include flow/top.mk
include flow/checks.mk
include flow/scan_shift.mk
include flow/channels.mk
include flow/virus.mk
include flow/flat_timing.mk
include flow/netsim.mk

# The checks of every landing, with one summary line at the end.
ci:
	scripts/ci.sh

# Both levels from the checkout to GDS, sign-off of each and the own checks. It takes hours.
.PHONY: signoff handoff
signoff:
	scripts/signoff.sh

# HAND-OFF VIEWS
HANDOFF := build/handoff
handoff: slice-gds slice-views top-gds top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rib_slice $(HANDOFF)/rib_top
	cp build/rib_slice/final.gds build/rib_slice/final.v build/rib_slice/final_*.spef build/rib_slice/views/*.lef \
	  build/rib_slice/views/*.lib constraints/rib_slice.*.sdc $(HANDOFF)/rib_slice
	cp build/rib_top/final.gds build/rib_top/final.v build/rib_top/final_*.spef build/rib_top/views/*.lef \
	  build/rib_top/views/*.lib constraints/rib_top.*.sdc $(HANDOFF)/rib_top

.PHONY: clean
clean:
	rm -rf build/rib_slice build/signoff
