# SYNTHESIS
# A level is synthesized again only when the content of its inputs changes: the netlist depends on a list
# of checksums that is rewritten only when a sum differs.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_COMMON := rtl/common/wsu_pkg.sv $(filter-out rtl/common/wsu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/wsu_lane.sv
LANE_SYNTH := $(BUILD)/wsu_lane/synth
TOP_SYNTH := $(BUILD)/kakisa_wsu/synth

# Standard cells by threshold voltage, from the cell usage report
VT_SHARE = awk '$$3 ~ /_ASAP7_75t_/ { total += $$1; if ($$3 ~ /_SL$$/) slvt += $$1; else if ($$3 ~ /_R$$/) rvt += $$1; else lvt += $$1 } \
  END { printf "cells %d\nlvt %d\nrvt %d\nslvt %d\nslvt_share %.1f%%\n", total, lvt, rvt, slvt, 100 * slvt / (total ? total : 1) }'

.PHONY: synth synth-lane synth-top FORCE

synth: synth-lane synth-top
synth-lane: $(LANE_SYNTH)/wsu_lane.v
synth-top: $(TOP_SYNTH)/kakisa_wsu.v

FORCE:

# LANE
$(LANE_SYNTH)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LANE_RTL) > $(@D)/files.txt
	@sha256sum $(LANE_RTL) constraints/wsu_lane/*.sdc tools/synth.tcl > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(LANE_SYNTH)/wsu_lane.v: $(LANE_SYNTH)/inputs.sha256
	rm -rf $(@D)/constraints
	cp -r constraints/wsu_lane $(@D)/constraints
	gatesyn tools/synth.tcl wsu_lane $(@D) $(@D)/constraints/flow.sdc $(@D)/files.txt "" > $(@D)/synth.log 2>&1
	cp $(@D)/constraints/flow.sdc $(@D)/constraints/wsu_lane.sdc
	$(VT_SHARE) $(@D)/cell_counts.txt > $(@D)/vt_share.txt

# TOP
$(TOP_SYNTH)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(@D)/files.txt
	@sha256sum $(TOP_RTL) constraints/kakisa_wsu/*.sdc tools/synth.tcl > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(TOP_SYNTH)/kakisa_wsu.v: $(TOP_SYNTH)/inputs.sha256
	rm -rf $(@D)/constraints
	cp -r constraints/kakisa_wsu $(@D)/constraints
	gatesyn tools/synth.tcl kakisa_wsu $(@D) $(@D)/constraints/flow.sdc $(@D)/files.txt wsu_lane > $(@D)/synth.log 2>&1
	cp $(@D)/constraints/flow.sdc $(@D)/constraints/kakisa_wsu.sdc
	$(VT_SHARE) $(@D)/cell_counts.txt > $(@D)/vt_share.txt
