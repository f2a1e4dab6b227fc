# ──────────────────────────────────────────────────────────────────────
#  config.mk · OpenROAD-flow-scripts synthesis settings for srde
# ──────────────────────────────────────────────────────────────────────

PROJECT_ROOT := $(abspath $(dir $(abspath $(DESIGN_CONFIG)))..)
KIT_DIR      ?= $(PROJECT_ROOT)/build/kit

ifeq ($(wildcard $(KIT_DIR)/grade.mk),)
  $(error $(KIT_DIR)/grade.mk is missing: run scripts/setup_grade.py or make synth first)
endif
include $(KIT_DIR)/grade.mk

# ── Design ────────────────────────────────────────────────────────────

export DESIGN_NAME     = srde
export DESIGN_NICKNAME = srde
export PLATFORM        = asap7

# The SRAM macros stay black boxes, so their behavioural models are left out.
DESIGN_JSON := $(PROJECT_ROOT)/design.json
VERILOG_LIST := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(f for f in d["files"] if not f.startswith("models/")))' $(DESIGN_JSON))
INCLUDE_LIST := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
ifeq ($(strip $(VERILOG_LIST)),)
  $(error $(DESIGN_JSON) lists no RTL files)
endif

export VERILOG_FILES        = $(addprefix $(PROJECT_ROOT)/,$(VERILOG_LIST))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(INCLUDE_LIST))
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(PROJECT_ROOT)/constraints/func.sdc

export ADDITIONAL_LEFS = $(GRADE_MACRO_LEFS)
export ADDITIONAL_LIBS = $(GRADE_MACRO_LIBS)

# ── Synthesis ─────────────────────────────────────────────────────────

# Map at the slow corner on LVT alone. Offered all three flavours, ABC
# puts about a third of the cells on SLVT, over the 28% cap, where timing
# repair after placement swaps only the cells on critical paths.
export CORNER                 = WC
export ASAP7_USE_VT          ?= LVT
export ABC_CLOCK_PERIOD_IN_PS = $(GRADE_CORE_PERIOD)

# The stock full-adder map and the generic ABC pass in synth give slow
# arithmetic on ASAP7 at this size.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA       ?= 0

# Every module is kept, so cells carry their unit's name. Flat synthesis
# gave fewer cells here but slower paths.
export SYNTH_HIERARCHICAL      ?= 1
export SYNTH_MINIMUM_KEEP_SIZE ?= 0

# Registers keep their RTL names through synthesis (arrays, tables, state
# machines and copies), so the comparison with the RTL pairs them by name.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_names.tcl

# The platform sets its own bar list after this file is read. The grade's
# list holds the platform's bars and the flops that have no scan twin.
override export DONT_USE_CELLS = $(GRADE_DONT_USE)

# ── Work folders ──────────────────────────────────────────────────────

export NUM_CORES ?= 8

# Results, logs, reports and objects go to WORK_HOME/KIND/asap7/srde/base.
export WORK_HOME ?= $(PROJECT_ROOT)/build/srde
