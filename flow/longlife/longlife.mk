# ============================================================================
# longlife.mk : long-life set-up over the installed kit
# ============================================================================

BUILD         ?= build
LONGLIFE_KIT  ?= $(FLOW_HOME)/platforms/asap7
LONGLIFE_DIR  := $(BUILD)/longlife
LONGLIFE_SDC  := $(LONGLIFE_DIR)/longlife.sdc
LONGLIFE_TCL  := $(LONGLIFE_DIR)/longlife.tcl

.PHONY: longlife

# The SDC sources longlife.sdc, and the physical flow reads longlife.tcl.
$(LONGLIFE_SDC) $(LONGLIFE_TCL) &: flow/longlife/longlife.tcl $(LONGLIFE_KIT)/config.mk
	tclsh flow/longlife/longlife.tcl $(LONGLIFE_KIT) $(LONGLIFE_DIR)

longlife: $(LONGLIFE_SDC) $(LONGLIFE_TCL)
