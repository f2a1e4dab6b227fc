# ──────────────────────────────────────────────────────────────────────
#  Makefile · build, flow and sign-off targets of srde
# ──────────────────────────────────────────────────────────────────────

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

# Routing repeats exactly only at a fixed thread count, so both counts
# are pinned here. The sign-off run of record used these.
FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 14
SIGNOFF_CORES ?= 15
FLAVOURS  ?= LVT RVT SLVT
PYTHON    ?= python3
OPENROAD  ?= openroad
SIGNOFF   ?= signoff

BUILD       := build
KIT         := $(BUILD)/kit
WORK        := $(BUILD)/srde
RESULTS     := $(WORK)/results/asap7/srde/base
NETLIST     := $(RESULTS)/1_2_yosys.v
STAGES      := $(WORK)/stages
STAMPS      := $(WORK)/stamps
SIGNOFF_OUT ?= $(BUILD)/signoff
CONFIG      := signoff/srde.toml

export FLOW_HOME NUM_CORES

# ── Content stamps ────────────────────────────────────────────────────

# A stage reruns only when the content of its inputs has changed, since a
# fresh checkout gives every source a new date. The stamp holds the digest
# of the inputs that built the stage's output.
digest = sha256sum $(1) | sha256sum | cut -c1-64

define fresh
sum=$$($(call digest,$(2))); \
test -e $(3) && test "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)"
endef

define stamp
mkdir -p $(STAMPS); \
$(call digest,$(2)) > $(STAMPS)/$(1)
endef

# ── Grade ─────────────────────────────────────────────────────────────

.PHONY: kit
kit:
	$(PYTHON) scripts/setup_grade.py --out $(KIT) --vt $(FLAVOURS)

# ── Synthesis ─────────────────────────────────────────────────────────

RTL_FILES    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS = design.json $(RTL_FILES) flow/config.mk flow/synth_names.tcl constraints/func.sdc $(KIT)/grade.mk
ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk

.PHONY: synth
synth: kit
	@if $(call fresh,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb); then \
	    echo "synth: inputs unchanged, keeping $(RESULTS)/1_synth.odb"; \
	else \
	    rm -f $(STAMPS)/synth $(RESULTS)/1_* $(RESULTS)/clock_period.txt; \
	    start=$$(date +%s); \
	    $(ORFS) synth; \
	    echo "synth: $$(( $$(date +%s) - start )) s"; \
	    $(call stamp,synth,$(SYNTH_INPUTS)); \
	fi

# ── Physical stages ───────────────────────────────────────────────────

# Each stage script reads the database of the stage before it from
# build/srde/stages and writes its own there. Scripts run from the project
# root. PLACE_MODE=global stops placement after the stitched global
# placement, which is what CI checks. A stage reruns when its script, its
# own helpers, its input database or the constraints change.
STAGE_COMMON = constraints/func.sdc constraints/scan_shift.sdc $(KIT)/grade.tcl

# $(call stage,NAME,INPUTS,OUTPUT[,PLACE_MODE])
define stage
@if $(call fresh,$(1)$(4),flow/$(1).tcl $(2) $(STAGE_COMMON),$(3)); then \
    echo "$(1): inputs unchanged, keeping $(3)"; \
else \
    rm -f $(STAMPS)/$(1)$(4) $(3); \
    mkdir -p $(STAGES) $(WORK)/logs; \
    start=$$(date +%s); \
    PLACE_MODE=$(4) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(WORK)/logs/$(1)$(4).log flow/$(1).tcl; \
    test -e $(3) || { echo "$(1): flow/$(1).tcl wrote no $(3)" >&2; exit 1; }; \
    echo "$(1): $$(( $$(date +%s) - start )) s"; \
    $(call stamp,$(1)$(4),flow/$(1).tcl $(2) $(STAGE_COMMON)); \
fi
endef

.PHONY: floorplan pdn gpl place cts grt route eco eco-vt final
floorplan: synth
	$(call stage,floorplan,$(NETLIST),$(STAGES)/2_1_floorplan.odb)

pdn: floorplan
	$(call stage,pdn,flow/header_straps.tcl $(STAGES)/2_1_floorplan.odb,$(STAGES)/2_2_pdn.odb)

gpl: pdn
	$(call stage,place,flow/scan.tcl $(STAGES)/2_2_pdn.odb,$(STAGES)/3_1_global_place.odb,global)

place: pdn
	$(call stage,place,flow/scan.tcl $(STAGES)/2_2_pdn.odb,$(STAGES)/3_place.odb)

cts: place
	$(call stage,cts,flow/clock_trunk.tcl $(STAGES)/3_place.odb,$(STAGES)/4_cts.odb)

grt: cts
	$(call stage,grt,$(STAGES)/4_cts.odb,$(STAGES)/5_1_grt.odb)

# The trunk stage's first session (flow/trunks.tcl) routes the trunk
# nets once; a further route (the misses again, or a mend) runs in a
# fresh session each (flow/trunks_again.tcl), since the router does not
# read blockages set after its first call in a session. At most two
# further sessions follow: the second route, then a mend.
TRUNK_INPUTS = flow/trunks.tcl flow/trunks_again.tcl flow/trunk_nets.tcl $(STAGES)/5_1_grt.odb $(STAGE_COMMON)

route: grt
	@if $(call fresh,trunks,$(TRUNK_INPUTS),$(STAGES)/5_2_trunks.odb); then \
	    echo "trunks: inputs unchanged, keeping $(STAGES)/5_2_trunks.odb"; \
	else \
	    rm -f $(STAMPS)/trunks $(STAGES)/5_2_trunks.odb $(STAGES)/5_2_trunks_next.odb $(WORK)/reports/5_2_trunks_state.txt; \
	    mkdir -p $(STAGES) $(WORK)/logs; \
	    start=$$(date +%s); \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(WORK)/logs/trunks.log flow/trunks.tcl; \
	    for session in 2 3; do \
	        test -e $(STAGES)/5_2_trunks.odb && break; \
	        $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(WORK)/logs/trunks_$$session.log flow/trunks_again.tcl; \
	    done; \
	    test -e $(STAGES)/5_2_trunks.odb || { echo "trunks: the trunk stage wrote no $(STAGES)/5_2_trunks.odb" >&2; exit 1; }; \
	    echo "trunks: $$(( $$(date +%s) - start )) s"; \
	    $(call stamp,trunks,$(TRUNK_INPUTS)); \
	fi
	$(call stage,route,flow/trunk_nets.tcl $(STAGES)/5_1_grt.odb $(STAGES)/5_2_trunks.odb,$(STAGES)/5_2_route.odb)

# The ECO reads parasitics extracted from the routed database in a session
# of its own, since extraction drops the router's patches from a database
# written after it.
ECO_INPUTS = flow/eco_nets.tcl $(STAGES)/5_2_route.odb $(STAGES)/5_2_route.spef $(STAGE_COMMON)

# A detailed route that stops on a pin without an access point (DRT-1231)
# is run again in a fresh session, which also reroutes that pin's net;
# flow/eco.tcl keeps the pins in reports/5_3_eco_access.txt.
eco: route
	$(call stage,extract,$(STAGES)/5_2_route.odb,$(STAGES)/5_2_route.spef)
	@if $(call fresh,eco,flow/eco.tcl $(ECO_INPUTS),$(STAGES)/5_3_eco.odb); then \
	    echo "eco: inputs unchanged, keeping $(STAGES)/5_3_eco.odb"; \
	else \
	    rm -f $(STAMPS)/eco $(STAGES)/5_3_eco.odb $(WORK)/reports/5_3_eco_access.txt; \
	    mkdir -p $(STAGES) $(WORK)/logs $(WORK)/reports; \
	    start=$$(date +%s); \
	    for attempt in 1 2 3; do \
	        $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(WORK)/logs/eco_$$attempt.log flow/eco.tcl && break; \
	        grep -q "FLW-0943" $(WORK)/logs/eco_$$attempt.log || break; \
	        echo "eco: attempt $$attempt stopped on pins without access points, running again"; \
	    done; \
	    test -e $(STAGES)/5_3_eco.odb || { echo "eco: flow/eco.tcl wrote no $(STAGES)/5_3_eco.odb" >&2; exit 1; }; \
	    echo "eco: $$(( $$(date +%s) - start )) s"; \
	    $(call stamp,eco,flow/eco.tcl $(ECO_INPUTS)); \
	fi

# The ECO's database extracted afresh, then the flavour swap that settles
# the last data slew misses on it without moving a cell or a wire.
eco-vt: eco
	$(call stage,extract_eco,$(STAGES)/5_3_eco.odb,$(STAGES)/5_3_eco.spef)
	$(call stage,eco_vt,$(STAGES)/5_3_eco.odb $(STAGES)/5_3_eco.spef,$(STAGES)/5_4_eco_vt.odb)

# Fill, the final database, the GDS and the hand-off views, by default
# from the ECO's last database (eco-3 and its flavour swap routed clean on
# route-2). ECO=0 builds them from the routed database itself, as runs
# signoff-2 and signoff-3 were.
ECO ?= 1
ifeq ($(ECO),1)
FINAL_FROM := $(STAGES)/5_4_eco_vt.odb
final: eco-vt
else
FINAL_FROM := $(STAGES)/5_2_route.odb
final: route
endif
export FINAL_FROM

final:
	$(call stage,final,$(FINAL_FROM),$(STAGES)/6_final.odb)
	@if $(call fresh,views,flow/views.tcl scripts/write_views.sh scripts/stream_gds.sh scripts/check_pins.py doc/pin_table.inc $(STAGES)/6_final.odb $(STAGE_COMMON),$(STAGES)/6_final.gds); then \
	    echo "views: inputs unchanged, keeping $(STAGES)/6_final.gds"; \
	else \
	    rm -f $(STAMPS)/views $(STAGES)/6_final.gds; \
	    scripts/write_views.sh; \
	    $(call stamp,views,flow/views.tcl scripts/write_views.sh scripts/stream_gds.sh scripts/check_pins.py doc/pin_table.inc $(STAGES)/6_final.odb $(STAGE_COMMON)); \
	fi

# ── Checks ────────────────────────────────────────────────────────────

.PHONY: bench early check-floorplan early-gpl check-gpl model-test script-test reset-x port-report clock-report clock-layers-routed clock-layers check-final scan-flush signoff
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci

early: place
	$(SIGNOFF) run $(CONFIG) --early $(STAGES)/3_place.odb --out $(SIGNOFF_OUT)/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(STAGES)/3_place.odb

early-gpl: gpl
	$(SIGNOFF) run $(CONFIG) --early $(STAGES)/3_1_global_place.odb --out $(SIGNOFF_OUT)/early

check-gpl: gpl
	$(PYTHON) scripts/check_floorplan.py $(STAGES)/3_1_global_place.odb

# Clock slew at every clock pin, insertion and skew, at each corner and
# mode, on the final database with its extracted parasitics.
CLOCK_DB   ?= $(STAGES)/6_final.odb
CLOCK_SPEF ?= $(WORK)/views/srde_slow.spef
# Every corner and mode is reported, and the target fails at the end if
# any of them missed.
clock-report:
	@failed=0; \
	for corner in slow fast; do for mode in func scan_shift; do \
	    result=0; \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	        $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/clock_report.tcl || result=$$?; \
	    if [ "$$result" != 0 ]; then failed=$$((failed + 1)); echo "clock-report: $$corner $$mode FAILED"; fi; \
	done; done; \
	echo "clock-report: $$failed of 4 corner and mode runs failed"; \
	test "$$failed" = 0

# Worst setup and hold slack of each interface at SS and FF, for the
# integration notes: a report, not a check.
port-report:
	@for corner in slow fast; do \
	    PORT_DB=$(CLOCK_DB) PORT_SPEF=$(CLOCK_SPEF) PORT_CORNER=$$corner \
	        $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/port_report.tcl || exit 1; \
	done

# Trunk layers on the routed database and again on the final one, since
# the ECO's router can lay trunk nets again.
clock-layers-routed:
	$(PYTHON) scripts/clock_layers.py $(STAGES)/5_2_route.odb

clock-layers:
	$(PYTHON) scripts/clock_layers.py $(STAGES)/6_final.odb

check-final:
	$(PYTHON) scripts/check_floorplan.py --final $(STAGES)/6_final.odb

scan-flush:
	$(PYTHON) scripts/scan_flush.py $(WORK)/views/srde.v

reset-x:
	scripts/reset_x_check.sh $(BUILD)/reset_x

model-test:
	$(PYTHON) -m pytest -q model/tests

# The project's own pin check on small inputs written by the test: it
# passes a consistent set and fails each kind of disagreement.
script-test:
	$(PYTHON) -m pytest -q tests/test_check_pins.py

# The whole sign-off on the final layout, then the project's own checks.
# Every check runs even when one before it fails, and the target fails
# if any did. SIGNOFF_FLAGS go to signoff run (default --record).
SIGNOFF_FLAGS ?= --record
OWN_CHECKS = clock-report clock-layers-routed clock-layers check-final scan-flush reset-x

signoff: final
	@mkdir -p $(SIGNOFF_OUT)/own
	@failed=0; \
	result=0; $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/srde || result=$$?; \
	if [ "$$result" != 0 ]; then failed=$$((failed + 1)); fi; \
	for check in $(OWN_CHECKS); do \
	    result=0; $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/own/$$check.log 2>&1 || result=$$?; \
	    if [ "$$result" = 0 ]; then echo "own: $$check passed"; \
	    else failed=$$((failed + 1)); echo "own: $$check FAILED (log $(SIGNOFF_OUT)/own/$$check.log)"; fi; \
	done; \
	echo "signoff: $$failed failed"; \
	test "$$failed" = 0

# The release bars, which allow nothing open, on the layout that make
# signoff built and recorded. signoff compares a release run's figures
# with runs/signoff.csv, so it takes no --record and --release in one run
# (signoff-11 stopped on that with SIGNOFF ERROR): commit the record
# first, then run this.
.PHONY: release
release:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release

# ── Continuous integration ────────────────────────────────────────────

# The testbench checks run beside the flow. The checks on the placed
# design are counted as failed, unrun, when placement fails.
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	count() { if [ "$$2" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$1 passed"; \
	          else failed=$$((failed + 1)); echo "ci: $$1 FAILED (log $(BUILD)/ci/$$1.log)"; fi; }; \
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci > $(BUILD)/ci/signoff.log 2>&1 & checks=$$!; \
	status=0; $(MAKE) --no-print-directory gpl > $(BUILD)/ci/gpl.log 2>&1 || status=$$?; count gpl $$status; \
	for step in early-gpl check-gpl; do \
	    if [ "$$status" = 0 ]; then \
	        result=0; $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1 || result=$$?; \
	    else \
	        result=1; echo "not run: placement failed" > $(BUILD)/ci/$$step.log; \
	    fi; \
	    count $$step $$result; \
	done; \
	result=0; $(MAKE) --no-print-directory model-test > $(BUILD)/ci/model-test.log 2>&1 || result=$$?; count model-test $$result; \
	result=0; $(MAKE) --no-print-directory script-test > $(BUILD)/ci/script-test.log 2>&1 || result=$$?; count script-test $$result; \
	result=0; $(MAKE) --no-print-directory reset-x > $(BUILD)/ci/reset-x.log 2>&1 || result=$$?; count reset-x $$result; \
	result=0; wait $$checks || result=$$?; count signoff $$result; \
	tail -n 3 $(BUILD)/ci/signoff.log; \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" = 0
