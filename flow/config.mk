# ============================================================================
# config.mk : ORFS synthesis settings for harq_engine
# ============================================================================

export DESIGN_NAME     = harq_engine
export DESIGN_NICKNAME = harq_engine
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# ---------------------------------------------------------------- sources
# The macro models are for simulation only. Synthesis takes the macros as
# black boxes from their Liberty views.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(PROJECT_ROOT)/design.json"))["files"] if not f.startswith("rtl/macros/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(patsubst $(PROJECT_ROOT)/%,%,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
endif
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang

FLOW_SDC ?= flow/sdc/harq_engine.sdc
export SDC_FILE = $(PROJECT_ROOT)/$(FLOW_SDC)

# ---------------------------------------------------------------- macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------- library
# LVT comes first, so flops and clock buffers are LVT. The SLVT share is
# counted after placement against its 32% cap.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# ---------------------------------------------------------------- synthesis
# The stock full-adder map and the abc pass inside synth give slow adders
# at this clock, so both are left out and ORFS maps with its speed script.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
