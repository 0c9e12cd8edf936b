# RELEASE 1.1 ECO
# Release 1.1 is a functional ECO of the routed release 1.0 top. The RTL,
# bench and model change is eco/release_1_1.patch, applied to a copy under
# the ECO's folder; rtl/, tb/ and model/ stay release 1.0.
ECO := $(BUILD)/rim_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/release_1_1.patch
ECO_COPIED := rtl tb model design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*'),$(ECO_COPIED))

$(ECO)/design.json: $(ECO)/src.stamp scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@

eco-source: $(ECO)/design.json

# ECO SYNTHESIS
# The patched RTL is synthesized as it stands, as the top was; this netlist is
# the one that the ECO's layout must equal.
$(ECO)/synth.stamp: $(ECO)/design.json $(CHANNEL_VIEWS) FORCE
	$(call stamp,$(ECO)/design.json $(ECO_RTL_FILES) tools/synth.tcl $(TOP_SDC) $(SIGNOFF_SDC) $(STDCELL_SLOW) $(CHANNEL_VIEWS),$(RTL_FILES) $(SYNTH_VERSION))

$(ECO)/synth.v: $(ECO)/synth.stamp
	rm -rf $(ECO)/stages
	DESIGN_TOP=rim_top RESULTS_DIR=$(ECO) RTL_FILES="$(ECO_RTL_FILES)" BLACKBOXES=rim_channel \
	LIB_FILES="$(STDCELL_SLOW) $(CHANNEL)/rim_channel_slow.lib" TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(CELL_LEF) $(CHANNEL)/rim_channel.lef" SDC_FILE=constraints/rim_top/func.sdc \
	$(SYNTHESIZE) > $(ECO)/synth.log 2>&1 || { tail -20 $(ECO)/synth.log; exit 1; }
	$(call synth_log_check,$(ECO)/synth.log)
	@grep -E '^(cells|registers|area|worst slack|total negative)' $(ECO)/synth_results.rpt

synth-eco: $(ECO)/synth.v

# ECO PLAN
# The changed registers and gates, the cells to copy from the new netlist, the
# nets of the routed top that already carry a needed function, and the old
# cells left without a load.
ECO_SCAN_TWINS := $(foreach flop,dfrbp_1 dfrbp_2 dfrbpq_1 dfrbpq_2,sg13g2_$(flop)=sg13g2_s$(flop))

$(ECO)/patch.tcl: $(ECO)/synth.v $(TOP)/final.v scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --new $(ECO)/synth.v --old $(TOP)/final.v --top rim_top \
	  --liberty $(STDCELL_SLOW) --liberty $(CHANNEL)/rim_channel_slow.lib \
	  --clock clk_core --clock clk_adc --clock clk_reg $(foreach twin,$(ECO_SCAN_TWINS),--scan-twin $(twin)) \
	  --ignore 'port:scan_out*' --prefix eco11 --out $@.new --report $(ECO)/patch.rpt > /dev/null
	mv -f $@.new $@
	@grep -v '^  ' $(ECO)/patch.rpt

eco-plan: $(ECO)/patch.tcl

# ECO STAGE
# The edit adds, connects, places and routes the new cells on the release 1.0
# database; the repair times the result and mends it with the 1.0 settings.
$(ECO)/edited.stamp: $(ECO)/patch.tcl $(TOP)/final.odb FORCE
	$(call stamp,$(ECO)/patch.tcl $(TOP)/final.odb $(TOP)/scan_chains.txt flow/rim_top_eco/eco.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_CHANNEL_VIEWS),$(LAYOUT_VERSION))

$(ECO)/edited.odb: $(ECO)/edited.stamp
	rm -f $(ECO)/figures.txt
	ECO_STEP=edit ECO_OUT=$(ECO) $(LAYOUT) -log $(ECO)/eco_edit.log flow/rim_top_eco/eco.tcl > /dev/null
	@grep '^FIGURE' $(ECO)/eco_edit.log

$(ECO)/final.stamp: $(ECO)/edited.odb FORCE
	$(call stamp,$(ECO)/edited.odb flow/rim_top_eco/eco.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_CHANNEL_VIEWS),$(LAYOUT_VERSION))

$(ECO)/final.odb $(ECO)/final.def &: $(ECO)/final.stamp
	ECO_STEP=repair ECO_OUT=$(ECO) $(LAYOUT) -log $(ECO)/eco_repair.log flow/rim_top_eco/eco.tcl > /dev/null
	@grep '^FIGURE' $(ECO)/eco_repair.log

route-eco: $(ECO)/final.odb

.PHONY: eco-source synth-eco eco-plan route-eco

# ECO GDS
$(ECO)/final.gds: $(ECO)/final.def $(TOP)/channel_handoff.stamp scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $< --out $@.new \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(CHANNEL)/rim_channel.lef,--lef $(lef)) \
	  $(foreach gds,$(TOP_GDS_INPUTS),--gds $(gds))
	mv -f $@.new $@

gds-eco: $(ECO)/final.gds

.PHONY: gds-eco

# ECO RUN FOLDER
# The release 1.0 scripts that read a finished top (views, flat timing, the
# clock check, the hand-off's constraints) run unchanged on the ECO's
# database from a folder whose build/rim_top is the ECO's own.
ECO_ROOT := $(ECO)/root

$(ECO_ROOT)/.links: flow/rim_top_eco/rules.mk
	rm -rf $(ECO_ROOT) && mkdir -p $(ECO_ROOT)/build
	for folder in flow constraints scripts; do ln -s $(CURDIR)/$$folder $(ECO_ROOT)/$$folder; done
	ln -s $(abspath $(ECO)) $(ECO_ROOT)/build/rim_top
	ln -s $(abspath $(CHANNEL)) $(ECO_ROOT)/build/rim_channel
	touch $@

# ECO VIEWS
ECO_VIEWS := $(ECO)/final.v $(ECO)/final.sdc $(ECO)/rim_top.lef \
             $(foreach corner,slow typ fast,$(ECO)/rim_top_$(corner).lib $(ECO)/rim_top_$(corner).spef)

$(ECO_VIEWS) &: $(ECO)/final.odb $(ECO_ROOT)/.links flow/rim_top/views.tcl $(TOP_CHANNEL_VIEWS) $(CHANNEL)/rim_channel_typ.lib
	for corner in slow typ fast; do \
	  (cd $(ECO_ROOT) && CORNER=$$corner $(LAYOUT) -log build/rim_top/views_$$corner.log flow/rim_top/views.tcl > /dev/null) || exit 1; \
	done
	@grep -h '^FIGURE' $(ECO)/views_slow.log $(ECO)/views_typ.log $(ECO)/views_fast.log

views-eco: $(ECO_VIEWS)

# ECO FLAT TIMING
$(ECO)/flat_timing.txt: $(ECO_VIEWS) $(TOP)/channel_handoff.stamp scripts/flat_timing.tcl $(TOP_SDC)
	rm -f $@.new
	for corner in slow fast; do for mode in func bist shift; do \
	  (cd $(ECO_ROOT) && CORNER=$$corner MODE=$$mode $(LAYOUT) -log build/rim_top/flat_$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null) || exit 1; \
	  grep -h '^FLAT' $(ECO)/flat_$${mode}_$$corner.log >> $@.new || { echo "no figures in $(ECO)/flat_$${mode}_$$corner.log"; exit 1; }; \
	done; done
	test $$(grep -c '^FLAT' $@.new) -eq 6 || { echo "flat timing: expected six results"; exit 1; }
	mv -f $@.new $@
	@cat $@

flat-timing-eco: $(ECO)/flat_timing.txt

# ECO PICTURE
# The top with the cells that the ECO added drawn over it.
$(ECO)/layout.png $(ECO)/layout_eco.png &: $(ECO)/final.gds $(ECO)/final.def scripts/eco_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/eco_picture.py --gds $(ECO)/final.gds --def $(ECO)/final.def \
	  --added $(ECO)/added_cells.txt --layers $(PLATFORM_DIR)/sg13g2.lyp --out $(ECO)/layout.png --zoom $(ECO)/layout_eco.png

picture-eco: $(ECO)/layout.png

.PHONY: views-eco flat-timing-eco picture-eco

# ECO OWN CHECKS
# The release 1.0 top's own checks, on the ECO's database and netlists.
$(BUILD)/scan/eco_lengths.hex: $(CHANNEL)/final.v $(ECO)/final.v
	@mkdir -p $(BUILD)/scan
	{ for channel in 0 1 2 3; do $(call chain_lengths,$(CHANNEL)/scan_chains.txt); done; \
	  $(call chain_lengths,$(ECO)/scan_chains.txt); } > $@

scan-check-eco: $(BUILD)/scan/eco_lengths.hex
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(CHANNEL)/final.v $(ECO)/final.v $(SCAN_BENCH) tests/scan/scan_top_tb.sv --top scan_top_tb \
	  +lengths=$(BUILD)/scan/eco_lengths.hex > $(BUILD)/scan/eco.log 2>&1 || { tail -5 $(BUILD)/scan/eco.log; exit 1; }
	@grep -h 'SCAN' $(BUILD)/scan/eco.log

xcheck-eco: $(CHANNEL)/final.v $(ECO)/final.v $(ECO)/design.json
	@mkdir -p $(BUILD)/xcheck
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(ECO_RTL_FILES) tests/xcheck/xcheck_top_tb.sv --top xcheck_top_tb > $(BUILD)/xcheck/eco_rtl.log 2>&1 || { tail -5 $(BUILD)/xcheck/eco_rtl.log; exit 1; }
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(CHANNEL)/final.v $(ECO)/final.v tests/xcheck/xcheck_top_tb.sv --top xcheck_top_tb > $(BUILD)/xcheck/eco_netlist.log 2>&1 || { tail -5 $(BUILD)/xcheck/eco_netlist.log; exit 1; }
	@grep -h 'XCHECK' $(BUILD)/xcheck/eco_rtl.log $(BUILD)/xcheck/eco_netlist.log

check-eco-floorplan:
	$(PYTHON) scripts/check_top.py --def $(ECO)/final.def $(foreach lef,$(TOP_LEFS),--lef $(lef))

check-clock-hierarchy-eco: $(ECO_ROOT)/.links
	@mkdir -p $(OWN_CHECKS)
	(cd $(ECO_ROOT) && CORNER=slow MODE=func $(LAYOUT) -log $(abspath $(OWN_CHECKS))/clock_hierarchy_eco.log scripts/check_clock_hierarchy.tcl > /dev/null) \
	  || { grep -h '^CLOCK\|Error' $(OWN_CHECKS)/clock_hierarchy_eco.log; exit 1; }
	@grep -h '^CLOCK' $(OWN_CHECKS)/clock_hierarchy_eco.log

antenna-strict-eco:
	$(MAKE) antenna-strict-top ANTENNA_GDS=$(ECO)/final.gds ANTENNA_OUT=$(ECO)/antenna_strict

.PHONY: scan-check-eco xcheck-eco check-eco-floorplan check-clock-hierarchy-eco antenna-strict-eco

# ECO HAND-OFF
# The release 1.1 top's views, checked and listed as the release 1.0 top's are.
HANDOFF_ECO := $(HANDOFF)/rim_top_1_1
HANDOFF_ECO_VIEWS := $(ECO)/final.gds $(ECO)/rim_top.lef $(ECO)/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(ECO)/rim_top_$(corner).lib $(ECO)/rim_top_$(corner).spef)

$(HANDOFF)/work/rim_top_1_1.stamp: FORCE
	$(call handoff_require,$(HANDOFF_ECO_VIEWS) $(ECO)/final.odb,gds-eco views-eco)
	$(call stamp,$(HANDOFF_ECO_VIEWS) $(ECO)/final.odb $(HANDOFF_SCRIPTS) $(TOP_SETUP) $(TOP_SDC),$(HANDOFF_COMMIT) $(LAYOUT_VERSION))

$(HANDOFF_ECO)/MANIFEST.txt: $(HANDOFF)/work/rim_top_1_1.stamp $(HANDOFF)/rim_channel/MANIFEST.txt $(ECO_ROOT)/.links
	rm -rf $(HANDOFF_ECO) $(HANDOFF)/work/rim_top_1_1
	mkdir -p $(HANDOFF_ECO) $(HANDOFF)/work/rim_top_1_1
	cp $(HANDOFF_ECO_VIEWS) $(HANDOFF_ECO)/
	for mode in $(HANDOFF_MODES); do for step in measure:fast write:slow check:slow check:fast; do \
	  log=$(abspath $(HANDOFF))/work/rim_top_1_1/$${mode}_$${step%:*}_$${step#*:}.log; \
	  (cd $(ECO_ROOT) && LEVEL=rim_top MODE=$$mode STEP=$${step%:*} CORNER=$${step#*:} HANDOFF_DATABASE=build/rim_top/final.odb \
	    HANDOFF_DIR=$(abspath $(HANDOFF_ECO)) HANDOFF_WORK=$(abspath $(HANDOFF))/work/rim_top_1_1 \
	    CHANNEL_HANDOFF_DIR=$(abspath $(HANDOFF))/rim_channel $(LAYOUT) -log $$log scripts/handoff_sdc.tcl > /dev/null) \
	    || { grep -h '^HANDOFF\|Error' $$log; exit 1; }; \
	  grep -h '^HANDOFF' $$log | grep -v 'not compared' || true; \
	done; done
	$(PYTHON) scripts/handoff_manifest.py --level rim_top --folder $(HANDOFF_ECO) --stage 'functional ECO' --commit '$(HANDOFF_COMMIT)' \
	  --release 'release 1.1' --rc-scales flow/lib/common.tcl

# ECO UNIT BENCH AND MODEL
# The global registers alone, where a discard can meet a clearing write in one
# cycle, which the ports never bring about (writes take effect only in the
# cycle in which the sequencer decides nothing). A copy in which the clear wins
# over that discard must fail it.
ECO_UNIT := $(ECO)/unit
ECO_UNIT_FILES = rim_pkg.sv clock_gate.sv rim_global_regs.sv
unit_bench = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module global_regs_tb -j $(THREADS) \
    --Mdir $(ECO_UNIT)/$(1) -o global_regs_tb tb/cells/sg13g2_slgcp_1.sv $(2) $(ECO_SRC)/tb/global_regs_tb.sv \
    > $(ECO_UNIT)/$(1).log 2>&1 || { tail -5 $(ECO_UNIT)/$(1).log; exit 1; }

test-eco-units: $(ECO)/design.json
	rm -rf $(ECO_UNIT) && mkdir -p $(ECO_UNIT)/bad_rtl
	$(call unit_bench,good,$(addprefix $(ECO_SRC)/rtl/,$(ECO_UNIT_FILES)))
	$(ECO_UNIT)/good/global_regs_tb > $(ECO_UNIT)/good_run.log 2>&1 || { tail -3 $(ECO_UNIT)/good_run.log; exit 1; }
	@grep -h 'UNIT' $(ECO_UNIT)/good_run.log
	sed 's/discard_count <= {7.d0, discard};/discard_count <= 8'"'"'d0;/' $(ECO_SRC)/rtl/rim_global_regs.sv > $(ECO_UNIT)/bad_rtl/rim_global_regs.sv
	@! cmp -s $(ECO_SRC)/rtl/rim_global_regs.sv $(ECO_UNIT)/bad_rtl/rim_global_regs.sv || { echo "the bad copy of rim_global_regs.sv was not made"; exit 1; }
	$(call unit_bench,bad,$(ECO_SRC)/rtl/rim_pkg.sv $(ECO_SRC)/rtl/clock_gate.sv $(ECO_UNIT)/bad_rtl/rim_global_regs.sv)
	@if $(ECO_UNIT)/bad/global_regs_tb > $(ECO_UNIT)/bad_run.log 2>&1; then echo "the unit bench passed a clear that wins over a same-cycle discard"; exit 1; fi
	@grep -q 'UNIT FAIL' $(ECO_UNIT)/bad_run.log && echo "the unit bench rejects the bad copy as expected"

test-eco-model: $(ECO)/design.json
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

.PHONY: test-eco-units test-eco-model
