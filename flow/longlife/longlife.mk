# ============================================================================
# longlife.mk : long-life set-up over the installed kit
# ============================================================================

BUILD         ?= build
LONGLIFE_KIT  ?= $(FLOW_HOME)/platforms/asap7
LONGLIFE_DIR  := $(BUILD)/longlife
LONGLIFE_SDC  := $(LONGLIFE_DIR)/longlife.sdc
LONGLIFE_TCL  := $(LONGLIFE_DIR)/longlife.tcl
LONGLIFE_ICG  := $(LONGLIFE_DIR)/icg/icg_liberty.log

.PHONY: longlife

# The SDC sources longlife.sdc, and the physical flow reads longlife.tcl.
$(LONGLIFE_SDC) $(LONGLIFE_TCL) &: flow/longlife/longlife.tcl $(LONGLIFE_KIT)/config.mk
	tclsh flow/longlife/longlife.tcl $(LONGLIFE_KIT) $(LONGLIFE_DIR)

# Sequential Liberty whose clock gates pass the clock with SE or ENA cased,
# read wherever shift mode is timed with the test controls held
$(LONGLIFE_ICG): flow/longlife/icg_liberty.tcl $(wildcard $(LONGLIFE_KIT)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*.lib)
	@mkdir -p $(dir $@)
	tclsh flow/longlife/icg_liberty.tcl $(LONGLIFE_KIT) $(dir $@) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

longlife: $(LONGLIFE_SDC) $(LONGLIFE_TCL) $(LONGLIFE_ICG)
