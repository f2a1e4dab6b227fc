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
# The stages that route after the trunk stage hold the trunk nets
# (flow/held_route.tcl).
HELD_ROUTE   = flow/held_route.tcl flow/held_route_child.tcl flow/trunk_nets.tcl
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
	$(call stage,route,$(HELD_ROUTE) $(STAGES)/5_1_grt.odb $(STAGES)/5_2_trunks.odb,$(STAGES)/5_2_route.odb)

# The ECO reads parasitics extracted from the routed database in a session
# of its own, since extraction drops the router's patches from a database
# written after it.
ECO_INPUTS = flow/eco_nets.tcl $(HELD_ROUTE) $(STAGES)/5_2_route.odb $(STAGES)/5_2_route.spef $(STAGE_COMMON)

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

# ── Release 1.2: QUEUE_PEAK ECO ───────────────────────────────────────

# The frozen design above still builds the 1.1 database. The change is
# eco/queue_peak.patch, applied to a copy under build/queue_peak, and a
# scripted ECO on the 1.1 final database: the new registers' cones are
# copied from the copy's netlist, placed beside core_stats and axi_regs,
# routed, repaired, filled and written out with fresh views.
QP         := $(BUILD)/queue_peak
QP_PATCH   := eco/queue_peak.patch
QP_RESULTS := $(QP)/synth/results/asap7/srde/base
QP_NETLIST := $(QP_RESULTS)/1_2_yosys.v
QP_STAGES  := $(QP)/stages
QP_CONFIG  := signoff/srde_queue_peak.toml
QP_FILES    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(QP)/design.json"))["files"]))')
QP_CONES    = --unit registers --unit statistics --register 'statistics/fill_peak\[[0-6]\]\$$.*' --register 'registers/axi_rdata\[[0-6]\]\$$.*'
QP_TREE_INPUTS = $(QP_PATCH) eco/tree.sh design.json $(RTL_FILES) tb/srde_tb.sv tests/reset_x_tb.sv $(wildcard model/srde_model/*.py)

# $(call qp_stage,NAME,SCRIPT,INPUTS,OUTPUT)
define qp_stage
@if $(call fresh,qp_$(1),$(2) $(3) $(STAGE_COMMON),$(4)); then \
    echo "eco $(1): inputs unchanged, keeping $(4)"; \
else \
    rm -f $(STAMPS)/qp_$(1) $(4); \
    mkdir -p $(QP_STAGES) $(QP)/logs $(QP)/reports; \
    start=$$(date +%s); \
    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(QP)/logs/$(1).log $(2); \
    test -e $(4) || { echo "eco $(1): $(2) wrote no $(4)" >&2; exit 1; }; \
    echo "eco $(1): $$(( $$(date +%s) - start )) s"; \
    $(call stamp,qp_$(1),$(2) $(3) $(STAGE_COMMON)); \
fi
endef

.PHONY: eco-tree eco-synth eco-cones eco-layout eco-repair eco-final eco-bench
eco-tree:
	@if $(call fresh,qp_tree,$(QP_TREE_INPUTS),$(QP)/design.json); then \
	    echo "eco tree: inputs unchanged, keeping $(QP)/tree"; \
	else \
	    rm -f $(STAMPS)/qp_tree; \
	    eco/tree.sh $(QP_PATCH) $(QP); \
	    $(call stamp,qp_tree,$(QP_TREE_INPUTS)); \
	fi

# The copy is synthesized with the frozen flow's settings.
eco-synth: eco-tree kit
	@if $(call fresh,qp_synth,$(QP)/design.json $(QP_FILES) flow/config.mk flow/synth_names.tcl constraints/func.sdc $(KIT)/grade.mk,$(QP_NETLIST)); then \
	    echo "eco synth: inputs unchanged, keeping $(QP_NETLIST)"; \
	else \
	    rm -f $(STAMPS)/qp_synth $(QP_RESULTS)/1_* $(QP_RESULTS)/clock_period.txt; \
	    start=$$(date +%s); \
	    $(ORFS) WORK_HOME=$(CURDIR)/$(QP)/synth VERILOG_FILES="$(addprefix $(CURDIR)/,$(filter-out models/%,$(QP_FILES)))" synth; \
	    echo "eco synth: $$(( $$(date +%s) - start )) s"; \
	    $(call stamp,qp_synth,$(QP)/design.json $(QP_FILES) flow/config.mk flow/synth_names.tcl constraints/func.sdc $(KIT)/grade.mk); \
	fi

# The new netlist is flattened with the database's hierarchy divider,
# and the cones of the new and changed registers are traced in it.
eco-cones: synth eco-synth
	@if $(call fresh,qp_cones,$(NETLIST) $(QP_NETLIST) eco/cones.py Makefile,$(QP)/cones.json); then \
	    echo "eco cones: inputs unchanged, keeping $(QP)/cones.json"; \
	else \
	    rm -f $(STAMPS)/qp_cones $(QP)/cones.json; \
	    mkdir -p $(QP)/logs; \
	    source <(sed -n 's/^\(GRADE_[A-Z_]*\) *= *\(.*\)/\1="\2"/p' $(KIT)/grade.mk); \
	    yosys -q -l $(QP)/logs/flatten.log -p "$$(for lib in $$GRADE_SLOW_LIBS; do echo "read_liberty -lib $$lib;"; done) \
	        read_verilog $(QP_NETLIST); hierarchy -top srde; setattr -mod -unset keep_hierarchy; flatten -separator /; \
	        write_json $(QP)/netlist.json"; \
	    $(PYTHON) eco/cones.py $(QP)/netlist.json $(QP_CONES) --frozen $(NETLIST) --changed $(QP_NETLIST) --out $(QP)/cones.json; \
	    $(call stamp,qp_cones,$(NETLIST) $(QP_NETLIST) eco/cones.py Makefile); \
	fi

# A detailed route that stops on a pin without an access point (DRT-1231)
# is run again in a fresh session, which routes that pin's net again too
# (eco/layout.tcl keeps the pins in reports/access.txt).
QP_LAYOUT_INPUTS = eco/layout.tcl $(HELD_ROUTE) eco/access_pins.txt $(QP)/cones.json $(STAGES)/6_final.odb $(WORK)/views/srde_slow.spef $(WORK)/views/srde_fast.spef $(STAGE_COMMON)

eco-layout: final eco-cones
	@if $(call fresh,qp_layout,$(QP_LAYOUT_INPUTS),$(QP_STAGES)/7_1_route.odb); then \
	    echo "eco layout: inputs unchanged, keeping $(QP_STAGES)/7_1_route.odb"; \
	else \
	    rm -f $(STAMPS)/qp_layout $(QP_STAGES)/7_1_route.odb $(QP)/reports/access.txt; \
	    mkdir -p $(QP_STAGES) $(QP)/logs $(QP)/reports; \
	    start=$$(date +%s); \
	    for attempt in 1 2 3; do \
	        $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(QP)/logs/layout_$$attempt.log eco/layout.tcl && break; \
	        grep -q "FLW-0964" $(QP)/logs/layout_$$attempt.log || break; \
	        echo "eco layout: attempt $$attempt stopped on pins without access points, running again"; \
	    done; \
	    test -e $(QP_STAGES)/7_1_route.odb || { echo "eco layout: eco/layout.tcl wrote no $(QP_STAGES)/7_1_route.odb" >&2; exit 1; }; \
	    echo "eco layout: $$(( $$(date +%s) - start )) s"; \
	    $(call stamp,qp_layout,$(QP_LAYOUT_INPUTS)); \
	fi

eco-repair: eco-layout
	$(call qp_stage,extract,eco/extract.tcl,$(QP_STAGES)/7_1_route.odb,$(QP_STAGES)/7_1_route.spef)
	$(call qp_stage,repair,eco/repair.tcl,$(HELD_ROUTE) $(QP)/reports/cells.txt $(QP_STAGES)/7_1_route.odb $(QP_STAGES)/7_1_route.spef,$(QP_STAGES)/7_2_repair.odb)

eco-final: eco-repair
	$(call qp_stage,final,eco/final.tcl,$(QP_STAGES)/7_2_repair.odb,$(QP_STAGES)/7_final.odb)
	@if $(call fresh,qp_views,flow/views.tcl scripts/write_views.sh scripts/stream_gds.sh scripts/check_pins.py doc/pin_table.inc $(QP_STAGES)/7_final.odb $(STAGE_COMMON),$(QP_STAGES)/7_final.gds); then \
	    echo "eco views: inputs unchanged, keeping $(QP_STAGES)/7_final.gds"; \
	else \
	    rm -f $(STAMPS)/qp_views $(QP_STAGES)/7_final.gds; \
	    VIEW_DB=$(QP_STAGES)/7_final.odb VIEW_OUT=$(QP)/views VIEW_LOGS=$(QP)/logs scripts/write_views.sh; \
	    $(call stamp,qp_views,flow/views.tcl scripts/write_views.sh scripts/stream_gds.sh scripts/check_pins.py doc/pin_table.inc $(QP_STAGES)/7_final.odb $(STAGE_COMMON)); \
	fi
	$(PYTHON) eco/wiring.py $(STAGES)/6_final.def $(QP_STAGES)/7_final.def --out $(QP)/reports/wiring.txt \
	    --listed $(QP)/reports/nets.txt $(QP)/reports/repair_nets.txt $(QP)/reports/removed_nets.txt
	$(PYTHON) eco/frozen.py $(QP)/reports --out $(QP_FROZEN)

# The frozen table of the ECO's sign-off lists the ECO's own cells and
# nets, and is written from this build's lists after every ECO build. A
# rebuilt 1.1 database differs from an earlier build in a few wires, and
# the router then lays a different set of old nets again beside the
# change (signoff-15), so a table taken from another build does not fit.
QP_FROZEN = $(QP)/frozen.toml

# The patch keeps applying and its bench keeps passing: CI runs this.
# Its checks judge no layout, but the configuration includes the frozen
# table, so a build without an ECO layout gets a table that lists no
# change of its own.
eco-bench: eco-tree
	@test -e $(QP_FROZEN) || $(PYTHON) eco/frozen.py --empty --out $(QP_FROZEN)
	$(SIGNOFF) run $(QP_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/queue_peak_ci

# ── Checks ────────────────────────────────────────────────────────────

.PHONY: bench early check-floorplan early-gpl check-gpl model-test script-test reset-x port-report clock-report clock-layers-routed clock-layers check-final scan-flush wire-rules signoff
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
# mode, on the final database with its extracted parasitics. The own
# checks read the databases, views and design named here, which the
# ECO's checks point at its own.
CLOCK_DB   ?= $(STAGES)/6_final.odb
CLOCK_SPEF ?= $(WORK)/views/srde_slow.spef
ROUTED_DB  ?= $(STAGES)/5_2_route.odb
VIEWS      ?= $(WORK)/views
GDS        ?= $(STAGES)/6_final.gds
RESET_X    ?= $(BUILD)/reset_x design.json tests/reset_x_tb.sv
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
	$(PYTHON) scripts/clock_layers.py $(ROUTED_DB)

clock-layers:
	$(PYTHON) scripts/clock_layers.py $(CLOCK_DB)

check-final:
	$(PYTHON) scripts/check_floorplan.py --final $(CLOCK_DB)

scan-flush:
	$(PYTHON) scripts/scan_flush.py $(VIEWS)/srde.v --work $(dir $(VIEWS))scan_flush

# Bends on M4-M7 and gaps at short edges on M2-M7, on the whole GDS:
# sign-off's deck reads only some windows of this die, leaves the
# adjacent-track tip rules of M4-M7 unjudged, and reports no gap at a
# short edge on M2 and M3.
wire-rules:
	$(PYTHON) scripts/wire_rules.py $(GDS) --out $(GDS:.gds=_wire_rules.txt)

reset-x:
	scripts/reset_x_check.sh $(RESET_X)

model-test:
	$(PYTHON) -m pytest -q model/tests

# The project's own pin check and wire rule measurement on small inputs
# written by the tests: each passes a consistent set and fails each kind
# of disagreement or miss.
script-test:
	$(PYTHON) -m pytest -q tests/test_check_pins.py tests/test_wire_rules.py

# The whole sign-off of release 1.1 and of the ECO. Once 1.1 is built,
# its sign-off and then its own checks run in the background while make
# builds the ECO; then the ECO's sign-off and its own checks run side by
# side. Every check runs even when one before it fails, and the target
# fails if any did, if the ECO does not build (its checks then count as
# failed, unrun), or if either configuration ends short of SIGNOFF PASS
# (an open item on the pending list ends SIGNOFF OPEN). Release 1.1 is
# held to its recorded figures (no --record), and the ECO records its
# own rows under its configuration's name. The base sign-off runs at
# eight jobs beside the ECO's build at NUM_CORES threads.
SIGNOFF_FLAGS    ?=
BASE_SIGNOFF_CORES ?= 8
QP_SIGNOFF_FLAGS ?= --record
QP_SIGNOFF_CORES ?= 12
OWN_CHECKS = clock-report clock-layers-routed clock-layers check-final scan-flush reset-x wire-rules
QP_OWN = CLOCK_DB=$(QP_STAGES)/7_final.odb CLOCK_SPEF=$(QP)/views/srde_slow.spef \
         ROUTED_DB=$(QP_STAGES)/7_1_route.odb VIEWS=$(QP)/views GDS=$(QP_STAGES)/7_final.gds \
         RESET_X="$(QP)/reset_x $(QP)/design.json $(QP)/tree/tests/reset_x_tb.sv"

# $(call own_checks,VARIABLES,FOLDER,LABEL): the own checks in turn, each
# log in FOLDER; the shell exits with the number that failed.
define own_checks
n=0; for check in $(OWN_CHECKS); do \
    result=0; $(MAKE) --no-print-directory $$check $(1) > $(SIGNOFF_OUT)/$(2)/$$check.log 2>&1 || result=$$?; \
    if [ "$$result" = 0 ]; then echo "$(3): $$check passed"; \
    else n=$$((n + 1)); echo "$(3): $$check FAILED (log $(SIGNOFF_OUT)/$(2)/$$check.log)"; fi; \
done; exit $$n
endef

signoff: final
	@mkdir -p $(SIGNOFF_OUT)/own $(SIGNOFF_OUT)/queue_peak_own
	@failed=0; \
	( result=0; \
	  $(SIGNOFF) run $(CONFIG) -j $(BASE_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/srde > $(SIGNOFF_OUT)/srde.log 2>&1 || result=$$?; \
	  tail -n 1 $(SIGNOFF_OUT)/srde.log; \
	  if [ "$$result" != 0 ] || ! grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/srde.log; then echo "base: signoff FAILED"; fi; \
	  $(call own_checks,,own,own) ) > $(SIGNOFF_OUT)/base.txt 2>&1 & base=$$!; \
	built=0; $(MAKE) --no-print-directory eco-final || built=$$?; \
	if [ "$$built" = 0 ]; then \
	    $(SIGNOFF) run $(QP_CONFIG) -j $(QP_SIGNOFF_CORES) $(QP_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/queue_peak > $(SIGNOFF_OUT)/queue_peak.log 2>&1 & eco=$$!; \
	    result=0; ( $(call own_checks,$(QP_OWN),queue_peak_own,own ECO) ) || result=$$?; \
	    failed=$$((failed + result)); \
	    result=0; wait $$eco || result=$$?; tail -n 1 $(SIGNOFF_OUT)/queue_peak.log; \
	    if [ "$$result" != 0 ] || ! grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/queue_peak.log; then failed=$$((failed + 1)); fi; \
	else \
	    echo "signoff: the ECO did not build; its sign-off and own checks count as failed"; \
	    failed=$$((failed + 2)); \
	fi; \
	result=0; wait $$base || result=$$?; cat $(SIGNOFF_OUT)/base.txt; \
	failed=$$((failed + result)); \
	if grep -q "^base: signoff FAILED" $(SIGNOFF_OUT)/base.txt; then failed=$$((failed + 1)); fi; \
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

# The testbench checks run beside the flow, and so does the ECO's bench
# on the patched copy. The checks on the placed design are counted as
# failed, unrun, when placement fails.
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	count() { if [ "$$2" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$1 passed"; \
	          else failed=$$((failed + 1)); echo "ci: $$1 FAILED (log $(BUILD)/ci/$$1.log)"; fi; }; \
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci > $(BUILD)/ci/signoff.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory eco-bench > $(BUILD)/ci/eco-bench.log 2>&1 & eco=$$!; \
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
	result=0; wait $$eco || result=$$?; count eco-bench $$result; \
	tail -n 1 $(BUILD)/ci/eco-bench.log; \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" = 0
