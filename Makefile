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
include flow/antenna.mk

# The checks of every landing, with one summary line at the end.
ci:
	scripts/ci.sh

# Both levels from the checkout to GDS, sign-off of each and the own checks. It takes hours.
.PHONY: signoff handoff
signoff:
	scripts/signoff.sh

# HAND-OFF VIEWS
# GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode of both levels, then the
# virus activity, the IR reports and maps and the netlist simulation logs, with a manifest that
# names each file's make target and the commit. A file that its target did not make fails the
# hand-off. HANDOFF_SIMS names the targets of the BIST and TAP simulations on the final netlists.
HANDOFF := build/handoff
HANDOFF_SIMS ?= netsim netsim-timed
HANDOFF_VIRUS_REPORTS ?= build/virus/virus_report.txt
HANDOFF_IR ?= build/ir
HANDOFF_SIM_LOGS ?= build/netsim/*.log

# The last hand-off is removed first, so that a run that stops at any target leaves none behind.
.PHONY: handoff-clear
handoff-clear:
	rm -rf $(HANDOFF) $(HANDOFF).part

handoff: handoff-clear slice-gds slice-views top-gds top-views virus-activity virus-report ir-reports $(HANDOFF_SIMS)
	$(PYTHON) scripts/handoff.py --out $(HANDOFF) --virus-vcd $(VIRUS_VCD) --virus-reports '$(HANDOFF_VIRUS_REPORTS)' \
	  --ir $(HANDOFF_IR) --sim-logs '$(HANDOFF_SIM_LOGS)' --sims-target '$(HANDOFF_SIMS)'

.PHONY: clean
clean:
	rm -rf build/rib_slice build/signoff
