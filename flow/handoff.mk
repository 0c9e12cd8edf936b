# HAND-OFF
# Each level's views as the next level up takes them, in build/handoff/LEVEL
# with a manifest. The hand-off reads the layout's results as they stand and
# starts none of its stages: a stamp holds their content, and a missing file
# stops it with the target that makes it.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_GRADES := 125 115
HANDOFF_SCRIPTS := flow/handoff.mk scripts/handoff_sdc.tcl scripts/handoff_manifest.py $(SIGNOFF_SDC) $(FLOW_LIB)

# The commit, marked when the files that feed the build differ from it.
HANDOFF_SOURCES := Makefile designs rtl constraints flow scripts tools
HANDOFF_COMMIT = $(or $(shell git rev-parse HEAD 2>/dev/null),unknown)$(if $(shell git --no-optional-locks status --porcelain -- $(HANDOFF_SOURCES)),+modified)

# $(1) level, $(2) its results folder
handoff_views = $(2)/final.gds $(2)/$(1).lef $(2)/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef)

define handoff_require
	@for file in $(1); do \
	  test -s $$file || { echo "hand-off: $$file is missing, run make $(2) first"; exit 1; }; \
	done
endef

# Every mode's SDC is written at the slow corner after the fast corner's clock
# arrivals are measured, and then checked in fresh sessions at both corners.
# $(1) level, $(2) stage, $(3) release, $(4) hand-off folder, $(5) results folder,
# $(6) the scan chain list, for a hand-off that carries one
define handoff_level
	rm -rf $(HANDOFF)/$(4) $(HANDOFF)/work/$(4)
	mkdir -p $(HANDOFF)/$(4) $(HANDOFF)/work/$(4)
	cp $(call handoff_views,$(1),$(5)) $(6) $(HANDOFF)/$(4)/
	for grade in $(HANDOFF_GRADES); do for mode in $(HANDOFF_MODES); do for step in measure:fast write:slow check:slow check:fast; do \
	  log=$(HANDOFF)/work/$(4)/$${mode}_$${grade}_$${step%:*}_$${step#*:}.log; \
	  RIM_GRADE=$$grade LEVEL=$(1) MODE=$$mode STEP=$${step%:*} CORNER=$${step#*:} HANDOFF_DATABASE=$(5)/final.odb \
	  HANDOFF_DIR=$(HANDOFF)/$(4) HANDOFF_WORK=$(HANDOFF)/work/$(4) CHANNEL_HANDOFF_DIR=$(HANDOFF)/rim_channel \
	    $(LAYOUT) -log $$log scripts/handoff_sdc.tcl > /dev/null || { grep -h '^HANDOFF\|Error' $$log; exit 1; }; \
	  grep -h '^HANDOFF' $$log | grep -v 'not compared' || true; \
	done; done; done
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --folder $(HANDOFF)/$(4) --stage '$(2)' --commit '$(HANDOFF_COMMIT)' \
	  --release '$(3)' --rc-scales flow/lib/common.tcl $(if $(6),--chains '$(6)')
endef

HANDOFF_CHANNEL_INPUTS := $(call handoff_views,rim_channel,$(CHANNEL)) $(CHANNEL)/final.odb $(CHANNEL)/scan_chains.txt
HANDOFF_TOP_INPUTS := $(call handoff_views,rim_top,$(TOP)) $(TOP)/final.odb $(TOP)/scan_chains.txt

$(HANDOFF)/work/rim_channel.stamp: FORCE
	$(call handoff_require,$(HANDOFF_CHANNEL_INPUTS),gds-channel views-channel)
	$(call stamp,$(HANDOFF_CHANNEL_INPUTS) $(HANDOFF_SCRIPTS) $(CHANNEL_SETUP) $(CHANNEL_SDC),$(HANDOFF_COMMIT) $(LAYOUT_VERSION))

$(HANDOFF)/rim_channel/MANIFEST.txt: $(HANDOFF)/work/rim_channel.stamp
	$(call handoff_level,rim_channel,antenna step,release 4.0 at 125 MHz and 115 MHz,rim_channel,$(CHANNEL),$(CHANNEL)/scan_chains.txt)

$(HANDOFF)/work/rim_top.stamp: FORCE
	$(call handoff_require,$(HANDOFF_TOP_INPUTS),gds-top views-top)
	$(call stamp,$(HANDOFF_TOP_INPUTS) $(HANDOFF_SCRIPTS) $(TOP_SETUP) $(TOP_SDC),$(HANDOFF_COMMIT) $(LAYOUT_VERSION))

# The top's constraints are checked on the channel's hand-off models.
$(HANDOFF)/rim_top/MANIFEST.txt: $(HANDOFF)/work/rim_top.stamp $(HANDOFF)/rim_channel/MANIFEST.txt
	$(call handoff_level,rim_top,antenna step,release 4.0 at 125 MHz and 115 MHz,rim_top,$(TOP),$(TOP)/scan_chains.txt)

handoff: $(HANDOFF)/rim_channel/MANIFEST.txt $(HANDOFF)/rim_top/MANIFEST.txt test-handoff

# HAND-OFF CHECKS
# The SDC check must reject constraints that read a file or name a path, and
# port delays that lost the clock arrival (the write_sdc lines with the
# reference pin dropped). The manifest must reject a netlist with a fill cell,
# a folder with a file missing and parasitics at the wrong RC corner.
HANDOFF_CASES := $(HANDOFF)/work/cases
handoff_check = RIM_GRADE=125 LEVEL=rim_channel MODE=func STEP=check CORNER=slow HANDOFF_DIR=$(HANDOFF)/rim_channel \
    HANDOFF_WORK=$(HANDOFF)/work/rim_channel HANDOFF_SDC=$(HANDOFF_CASES)/$(1).sdc \
    $(LAYOUT) -log $(HANDOFF_CASES)/$(1).log scripts/handoff_sdc.tcl > /dev/null 2>&1

test-handoff: $(HANDOFF)/rim_channel/MANIFEST.txt
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@sed '1a source /opt/signoff/sdc.tcl' $(HANDOFF)/rim_channel/func_125.sdc > $(HANDOFF_CASES)/reads_file.sdc
	@sed '1a # port budgets from constraints/rim_channel/ports.sdc' $(HANDOFF)/rim_channel/func_125.sdc > $(HANDOFF_CASES)/names_path.sdc
	@sed -e '/^# generated-by/d' -e '/^# libraries/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' \
	  $(HANDOFF)/work/rim_channel/func_125_raw.sdc > $(HANDOFF_CASES)/no_arrival.sdc
	@for case in reads_file:'reads another file' names_path:'names a' no_arrival:'setup_inputs .* FAIL'; do \
	  if $(call handoff_check,$${case%%:*}); then echo "the SDC check passed $${case%%:*}.sdc"; exit 1; fi; \
	  grep -q "$${case#*:}" $(HANDOFF_CASES)/$${case%%:*}.log \
	    || { echo "the SDC check missed the fault in $${case%%:*}.sdc"; grep -h '^HANDOFF\|Error' $(HANDOFF_CASES)/$${case%%:*}.log; exit 1; }; \
	done
	@for case in fill missing nominal; do \
	  mkdir -p $(HANDOFF_CASES)/$$case; \
	  for file in $(HANDOFF)/rim_channel/*; do ln -s $$(realpath $$file) $(HANDOFF_CASES)/$$case/; done; \
	  rm $(HANDOFF_CASES)/$$case/MANIFEST.txt; \
	done
	@rm $(HANDOFF_CASES)/fill/final.v
	@printf 'module rim_channel ();\n  sg13g2_fill_2 FILLER_0 ();\nendmodule\n' > $(HANDOFF_CASES)/fill/final.v
	@rm $(HANDOFF_CASES)/missing/rim_channel_typ.spef
	@rm $(HANDOFF_CASES)/nominal/rim_channel_slow.spef
	@printf '*SPEF "IEEE 1481-1998"\n*DESIGN "rim_channel"\n*C_UNIT 1 PF\n' > $(HANDOFF_CASES)/nominal/rim_channel_slow.spef
	@for case in fill:'fill cell sg13g2_fill_2' missing:'rim_channel_typ.spef is missing' nominal:'rim_channel_slow.spef has the capacitance unit 1.0 PF'; do \
	  if $(PYTHON) scripts/handoff_manifest.py --level rim_channel --folder $(HANDOFF_CASES)/$${case%%:*} --stage test --commit test --release test \
	      --rc-scales flow/lib/common.tcl > $(HANDOFF_CASES)/$${case%%:*}.log 2>&1; then echo "the manifest passed the $${case%%:*} case"; exit 1; fi; \
	  grep -q "$${case#*:}" $(HANDOFF_CASES)/$${case%%:*}.log \
	    || { echo "the manifest missed the $${case%%:*} fault"; cat $(HANDOFF_CASES)/$${case%%:*}.log; exit 1; }; \
	done
	@echo "the hand-off checks reject the bad cases as expected"

.PHONY: handoff test-handoff
