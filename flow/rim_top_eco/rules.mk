# RELEASE 2.1 ECO
# Release 2.1 is a metal-only ECO of the routed release 2.0 top on its spare
# cells. The RTL, bench and model change is eco/release_2_1.patch, applied to a
# copy under the ECO's folder, so rtl/, tb/ and model/ stay release 2.0.
ECO := $(BUILD)/rim_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/release_2_1.patch
ECO_COPIED := rtl tb model design.json
eco_packages = $(sort $(wildcard $(ECO_SRC)/rtl/*_pkg.sv))
ECO_RTL_FILES = $(eco_packages) $(filter-out $(eco_packages),$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-source synth-eco gds-eco views-eco flat-timing-eco picture-eco handoff-eco \
        spare-report-eco check-scan-chains-eco xcheck-eco scan-check-eco check-top-floorplan-eco \
        check-clock-hierarchy-eco check-tapped-clock-eco test-check-tapped-clock-eco antenna-strict-eco \
        ci-eco test-eco-model test-eco-units test-eco-spares

define eco_require
	@for file in $(1); do \
	  test -s $$file || { echo "$$file is missing, run make $(2) first"; exit 1; }; \
	done
endef

# PATCHED COPY
$(ECO)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*'),$(ECO_COPIED))

$(ECO)/design.json: $(ECO)/src.stamp scripts/eco_design.py
	test -s $(ECO_PATCH) || { echo "$(ECO_PATCH) is missing"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@

eco-source: $(ECO)/design.json

# ECO SYNTHESIS
# The patched RTL through the top's own synthesis rule. This netlist is the
# reference of the sign-off's equiv and rtl checks on the ECO.
$(ECO)/synth.stamp: $(ECO)/design.json $(CHANNEL_VIEWS) FORCE
	$(call stamp,$(ECO)/design.json $(ECO_RTL_FILES) tools/synth.tcl $(TOP_SDC) $(SIGNOFF_SDC) $(STDCELL_SLOW) $(CHANNEL_VIEWS),$(ECO_RTL_FILES) $(SYNTH_VERSION))

$(ECO)/synth.v: $(ECO)/synth.stamp
	$(call synthesize_top,$(ECO),$(ECO_RTL_FILES))

synth-eco: $(ECO)/synth.v

# ECO RUN FOLDER
# The release 2.0 scripts that read a finished top (views, flat timing, the
# clock checks) run unchanged on the ECO from a folder whose build/rim_top is
# the ECO's own.
ECO_ROOT := $(ECO)/root

$(ECO_ROOT)/.links:
	rm -rf $(ECO_ROOT) && mkdir -p $(ECO_ROOT)/build
	for folder in flow constraints scripts; do ln -s $(CURDIR)/$$folder $(ECO_ROOT)/$$folder; done
	ln -s $(abspath $(ECO)) $(ECO_ROOT)/build/rim_top
	ln -s $(abspath $(CHANNEL)) $(ECO_ROOT)/build/rim_channel
	touch $@

# ECO GDS
$(ECO)/final.gds: $(ECO)/final.def $(TOP)/channel_handoff.stamp scripts/def_to_gds.py
	$(call top_gds,$<,$@)

gds-eco: $(ECO)/final.gds

# ECO VIEWS
ECO_VIEWS := $(ECO)/final.v $(ECO)/final.sdc $(ECO)/rim_top.lef \
             $(foreach corner,slow typ fast,$(ECO)/rim_top_$(corner).lib $(ECO)/rim_top_$(corner).spef)

$(ECO_VIEWS) &: $(ECO)/final.odb flow/rim_top/views.tcl $(TOP_CHANNEL_VIEWS) $(CHANNEL)/rim_channel_typ.lib | $(ECO_ROOT)/.links
	for corner in slow typ fast; do \
	  (cd $(ECO_ROOT) && CORNER=$$corner $(LAYOUT) -log build/rim_top/views_$$corner.log flow/rim_top/views.tcl > /dev/null) || exit 1; \
	done
	@grep -h '^FIGURE' $(ECO)/views_slow.log $(ECO)/views_typ.log $(ECO)/views_fast.log

views-eco: $(ECO_VIEWS)

# ECO FLAT TIMING
$(ECO)/flat_timing.txt: $(ECO_VIEWS) $(TOP)/channel_handoff.stamp scripts/flat_timing.tcl $(TOP_SDC) | $(ECO_ROOT)/.links
	rm -f $@.new
	for corner in slow fast; do for mode in func bist shift; do \
	  (cd $(ECO_ROOT) && CORNER=$$corner MODE=$$mode $(LAYOUT) -log build/rim_top/flat_$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null) || exit 1; \
	  grep -h '^FLAT' $(ECO)/flat_$${mode}_$$corner.log >> $@.new || { echo "no figures in $(ECO)/flat_$${mode}_$$corner.log"; exit 1; }; \
	done; done
	test $$(grep -c '^FLAT' $@.new) -eq 6 || { echo "flat timing: expected six results"; exit 1; }
	mv -f $@.new $@
	@cat $@

flat-timing-eco: $(ECO)/flat_timing.txt

# ECO PICTURES
# The whole top, and 150 um around the register port, with the used spares and
# the wires of the touched nets drawn over it.
$(ECO)/layout.png $(ECO)/layout_eco.png &: $(ECO)/final.gds $(ECO)/final.def $(ECO)/used_spares.txt $(ECO)/touched_nets.txt \
    scripts/eco_picture.py scripts/marked_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/eco_picture.py --gds $(ECO)/final.gds --def $(ECO)/final.def \
	  --spares $(ECO)/used_spares.txt --nets $(ECO)/touched_nets.txt --at-pattern '$(SPARE_PORT)' --start $(TOP)/final.def \
	  --layers $(PLATFORM_DIR)/sg13g2.lyp --out $(ECO)/layout.png --detail $(ECO)/layout_eco.png

picture-eco: $(ECO)/layout.png

# ECO HAND-OFF
# The release 2.1 top's views, checked and listed as the release 2.0 top's are.
HANDOFF_ECO := $(HANDOFF)/rim_top_2_1
HANDOFF_ECO_INPUTS := $(call handoff_views,rim_top,$(ECO)) $(ECO)/final.odb $(ECO)/scan_chains.txt

$(HANDOFF)/work/rim_top_2_1.stamp: FORCE
	$(call handoff_require,$(HANDOFF_ECO_INPUTS),gds-eco views-eco)
	$(call stamp,$(HANDOFF_ECO_INPUTS) $(HANDOFF_SCRIPTS) $(TOP_SETUP) $(TOP_SDC),$(HANDOFF_COMMIT) $(LAYOUT_VERSION))

$(HANDOFF_ECO)/MANIFEST.txt: $(HANDOFF)/work/rim_top_2_1.stamp $(HANDOFF)/rim_channel/MANIFEST.txt
	$(call handoff_level,rim_top,metal-only ECO,release 2.1,rim_top_2_1,$(ECO),$(ECO)/scan_chains.txt)

handoff-eco: $(HANDOFF_ECO)/MANIFEST.txt

handoff: handoff-eco

# ECO OWN CHECKS
# The release 2.0 top's own checks on the ECO's results. Like those, each reads
# finished results and starts no stage.
ECO_CHECKS := $(OWN_CHECKS)/eco

# The spares that the ECO used must be wired in, and those left open and tied.
spare-report-eco:
	$(call eco_require,$(ECO)/final.def $(ECO)/used_spares.txt,route-eco)
	$(PYTHON) scripts/eco_spares.py --def $(ECO)/final.def --used $(ECO)/used_spares.txt \
	  --halo $(call setup_value,rim_top,rim_hub_margin) $(foreach lef,$(CELL_LEF) $(CHANNEL)/rim_channel.lef,--lef $(lef)) \
	  --port '$(SPARE_PORT)' --added runs/r09_added_cells.txt --out $(ECO)/spare_report.txt

check-scan-chains-eco:
	$(call eco_require,$(ECO)/final.def $(ECO)/scan_chains.txt,route-eco)
	$(PYTHON) scripts/check_scan_chains.py --def $(ECO)/final.def --settings flow/rim_top/setup.tcl \
	  --sync $(TOP)/sync_instances.txt --chains $(ECO)/scan_chains.txt

xcheck-eco: $(ECO)/design.json
	$(call eco_require,$(CHANNEL)/final.v $(ECO)/final.v,views-eco)
	@mkdir -p $(ECO_CHECKS)
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(ECO_RTL_FILES) tests/xcheck/xcheck_top_tb.sv --top xcheck_top_tb > $(ECO_CHECKS)/xcheck_rtl.log 2>&1 \
	  || { tail -5 $(ECO_CHECKS)/xcheck_rtl.log; exit 1; }
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(CHANNEL)/final.v $(ECO)/final.v tests/xcheck/xcheck_top_tb.sv --top xcheck_top_tb > $(ECO_CHECKS)/xcheck_netlist.log 2>&1 \
	  || { tail -5 $(ECO_CHECKS)/xcheck_netlist.log; exit 1; }
	@grep -h 'XCHECK' $(ECO_CHECKS)/xcheck_rtl.log $(ECO_CHECKS)/xcheck_netlist.log

# All 21 chains of the routed channel under the ECO's netlist, with the ECO's
# own chain list for chains 16 to 20.
scan-check-eco:
	$(call eco_require,$(CHANNEL)/final.v $(ECO)/final.v $(CHANNEL)/scan_chains.txt $(ECO)/scan_chains.txt,views-eco)
	@mkdir -p $(ECO_CHECKS)
	{ for channel in 0 1 2 3; do $(call chain_lengths,$(CHANNEL)/scan_chains.txt); done; \
	  $(call chain_lengths,$(ECO)/scan_chains.txt); } > $(ECO_CHECKS)/scan_lengths.hex
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(CHANNEL)/final.v $(ECO)/final.v $(SCAN_BENCH) tests/scan/scan_top_tb.sv --top scan_top_tb \
	  +lengths=$(ECO_CHECKS)/scan_lengths.hex > $(ECO_CHECKS)/scan.log 2>&1 || { tail -5 $(ECO_CHECKS)/scan.log; exit 1; }
	@grep -h 'SCAN' $(ECO_CHECKS)/scan.log

check-top-floorplan-eco:
	$(call eco_require,$(ECO)/final.def,route-eco)
	$(PYTHON) scripts/check_top.py --def $(ECO)/final.def $(foreach lef,$(TOP_LEFS),--lef $(lef))

check-clock-hierarchy-eco: | $(ECO_ROOT)/.links
	$(call eco_require,$(ECO)/final.v $(ECO)/rim_top_slow.spef,views-eco)
	@mkdir -p $(ECO_CHECKS)
	(cd $(ECO_ROOT) && CORNER=slow MODE=func $(LAYOUT) -log $(abspath $(ECO_CHECKS))/clock_hierarchy.log scripts/check_clock_hierarchy.tcl > /dev/null) \
	  || { grep -h '^CLOCK\|Error' $(ECO_CHECKS)/clock_hierarchy.log; exit 1; }
	@grep -h '^CLOCK' $(ECO_CHECKS)/clock_hierarchy.log

antenna-strict-eco:
	$(call eco_require,$(ECO)/final.gds,gds-eco)
	$(call strict_antenna_check,rim_top,$(ECO)/final.gds,$(ECO)/antenna_strict)

# TAPPED CLOCK
# Hold at the fast corner into every register behind the clock net that the
# ECO tapped, through its buffers and clock gates, in each mode, and the clock
# arrival at the used spare flops against the register block's at both
# corners. Each mode and corner has a session of its own.
TAPPED_SESSIONS := func:fast shift:fast bist:fast func:slow
tapped_clock = (cd $(ECO_ROOT) && MODE=$(1) CORNER=$(2) TAP_NETS=$(abspath $(ECO))/touched_nets.txt \
    TAP_SPARES=$(abspath $(ECO))/used_spares.txt $(3) \
    $(LAYOUT) -log $(abspath $(ECO_CHECKS))/$(4).log scripts/check_tapped_clock.tcl > /dev/null)

check-tapped-clock-eco: | $(ECO_ROOT)/.links
	$(call eco_require,$(ECO)/final.odb $(ECO)/rim_top_slow.spef $(ECO)/rim_top_fast.spef $(ECO)/touched_nets.txt $(ECO)/used_spares.txt,views-eco)
	@mkdir -p $(ECO_CHECKS)
	rm -f $(ECO)/tapped_clock.txt.new
	status=0; for session in $(TAPPED_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  $(call tapped_clock,$$mode,$$corner,,tapped_$${mode}_$$corner) || status=1; \
	  grep -h '^TAP' $(ECO_CHECKS)/tapped_$${mode}_$$corner.log >> $(ECO)/tapped_clock.txt.new \
	    || { echo "no results in $(ECO_CHECKS)/tapped_$${mode}_$$corner.log"; status=1; }; \
	done; \
	mv -f $(ECO)/tapped_clock.txt.new $(ECO)/tapped_clock.txt; \
	grep -h 'TAP \(FAIL\|PASS\)\|worst hold\|block registers' $(ECO)/tapped_clock.txt; \
	exit $$status

# A margin just above the worst hold slack of the functional run must fail
# the register that has it, and no other.
test-check-tapped-clock-eco: | $(ECO_ROOT)/.links
	$(call eco_require,$(ECO_CHECKS)/tapped_func_fast.log,check-tapped-clock-eco)
	@awk '$$1 == "TAP" && $$2 == "func" && $$4 == "hold" && $$7 == "ok"' $(ECO_CHECKS)/tapped_func_fast.log | sort -g -k5 > $(ECO_CHECKS)/tapped_good.txt
	@test -s $(ECO_CHECKS)/tapped_good.txt || { echo "the tapped-clock check passed no register in func"; exit 1; }
	@margin=$$(awk 'NR == 1 { printf "%.4f", $$5 + 0.0005 }' $(ECO_CHECKS)/tapped_good.txt); \
	  register=$$(awk 'NR == 1 { print $$6 }' $(ECO_CHECKS)/tapped_good.txt); \
	  expected=$$(awk -v margin=$$margin '$$5 < margin' $(ECO_CHECKS)/tapped_good.txt | wc -l); \
	  if $(call tapped_clock,func,fast,TAP_HOLD_MARGIN=$$margin,tapped_margin); then \
	    echo "the tapped-clock check passed a hold margin of $$margin ns, over the slack of $$register"; exit 1; fi; \
	  failed=$$(awk '$$1 == "TAP" && $$4 == "hold" && $$7 == "FAIL"' $(ECO_CHECKS)/tapped_margin.log | wc -l); \
	  awk -v register="$$register" '$$1 == "TAP" && $$4 == "hold" && $$6 == register && $$7 == "FAIL" { found = 1 } END { exit !found }' \
	    $(ECO_CHECKS)/tapped_margin.log && test $$failed -eq $$expected \
	    || { echo "the tapped-clock check did not fail $$register alone ($$failed failed)"; grep -h '^TAP' $(ECO_CHECKS)/tapped_margin.log; exit 1; }; \
	  echo "the tapped-clock check fails $$register at a hold margin of $$margin ns, as expected"

# FUNCTION OF THE PATCHED COPY
ECO_UNIT := $(ECO)/unit

ci-eco: $(ECO)/design.json test-eco-model test-eco-units test-eco-spares
	signoff run signoff/rim_top_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_eco

test-eco-model: $(ECO)/design.json
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# The patched unit bench must also fail a copy in which a clearing write wins
# over a chirp sent in its cycle.
test-eco-units: $(ECO)/design.json
	$(call unit_test,$(ECO_SRC)/,$(ECO_UNIT))
	$(call unit_bad_copy,$(ECO_SRC)/,$(ECO_UNIT),out_chirps <= {7.d0$(comma) chirp_sent};,out_chirps <= 8'"'"'d0;,bad_chirps,the second bad copy,a same-cycle chirp sent)

# A used list that names a spare left open and a spare of another master, on
# the spare report's bad level, in which one listed spare drives a net and one
# unlisted spare reads a signal.
ECO_SPARE_CASE := $(ECO_CHECKS)/spare_case

test-eco-spares:
	@rm -rf $(ECO_SPARE_CASE) && mkdir -p $(ECO_SPARE_CASE)
	@printf '%s\n' 'spare_c00_inv_0 sg13g2_inv_1 spare_c00 gate' 'spare_c00_nand2_1 sg13g2_nand2_1 spare_c00 gate' \
	  'spare_c00_flop_0 sg13g2_sdfrbpq_2 spare_c00 flop' > $(ECO_SPARE_CASE)/used.txt
	@if $(PYTHON) scripts/eco_spares.py --def $(SPARE_CASE)/bad_level.def --used $(ECO_SPARE_CASE)/used.txt --halo 10 \
	    --lef $(CELL_LEF) --port '$(SPARE_PORT)' --added runs/r09_added_cells.txt \
	    --out $(ECO_SPARE_CASE)/report.txt > $(ECO_SPARE_CASE)/bad.log 2>&1; then \
	  echo "the ECO spare report passed a bad used list"; exit 1; fi
	@for fault in "used-wired: spare_c00_nand2_1" "used-list: spare_c00_flop_0 is a sg13g2_sdfrbpq_1" "spare-input: spare_c00_inv_1/A"; do \
	  grep -q "^FAIL $$fault" $(ECO_SPARE_CASE)/report.txt \
	    || { echo "the ECO spare report missed the fault: $$fault"; cat $(ECO_SPARE_CASE)/bad.log; exit 1; }; \
	done
	@! grep -q '^FAIL spare-output: spare_c00_inv_0' $(ECO_SPARE_CASE)/report.txt \
	  || { echo "the ECO spare report failed a listed spare for driving a net"; exit 1; }
	@echo "the ECO spare report rejects the bad used list as expected"
