# STRICT ANTENNA CHECK
# The kit's antenna deck credits a diode that only a higher metal joins, so a
# top net on Metal3 that ends on a channel input passes it while the channel's
# own stub below joins the input gate alone. A copy of the kit's deck, made at
# run time in the build folder, counts a diode on a layer only once that layer
# joins it. The copy also logs the worst ratio of every layer and lists every
# gate over the bar, a share of its rule that leaves room for a metal-only
# change, which can add no diode.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_BAR := 0.9
ANTENNA_SCRIPTS := $(ANTENNA_DECKS)/antenna.drc flow/lib/antenna_gates.rb flow/lib/antenna_ratio.rb scripts/antenna_summary.py

define strict_antenna_deck
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	    -e '/^ant_c_errors.output(/r flow/lib/antenna_gates.rb' \
	    -e '/^ar_all_layers.forget$$/{r flow/lib/antenna_ratio.rb' -e 'd}' $(ANTENNA_DECKS)/antenna.drc > $(1)
	@test $$(grep -c '"d" => diode' $(1)) -eq 1 \
	  && test $$(grep -c 'GATES OVER THE BAR' $(1)) -eq 1 \
	  && test $$(grep -c 'WORST RATIO' $(1)) -eq 1 \
	  && test $$(grep -c '^ar_all_layers.forget$$' $(1)) -eq 1 \
	  && test $$(grep -c 'area(d) > 0.16 ? 0 : area' $(1)) -eq 1 \
	  && ! grep -q 'area(d) > 0.16 ? 1 : 0' $(1) \
	  && test $$(grep -c "script_dir = '$(ANTENNA_DECKS)'" $(1)) -eq 1 \
	  || { echo "the kit's antenna deck no longer takes the strict edits"; exit 1; }
endef

# $(1) deck, $(2) GDS, $(3) result stem, $(4) top cell
run_antenna_deck = rm -f $(3).deck.log $(3).gates && klayout -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(4) \
    -rd report=$(abspath $(3)).lyrdb -rd log=$(abspath $(3)).deck.log -rd gates=$(abspath $(3)).gates \
    -rd bar=$(ANTENNA_BAR) -rd threads=$(THREADS) > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }

summarize_antenna = $(PYTHON) scripts/antenna_summary.py $(1).lyrdb --log $(1).deck.log --gates $(1).gates --bar $(ANTENNA_BAR)

# $(1) top cell, $(2) GDS, $(3) folder. The summary's status is the check's.
define strict_antenna_check
	@mkdir -p $(3)
	rm -f $(3)/antenna.lyrdb $(3)/summary.txt
	$(call strict_antenna_deck,$(3)/strict.drc)
	$(call run_antenna_deck,$(3)/strict.drc,$(2),$(3)/antenna,$(1))
	$(call summarize_antenna,$(3)/antenna) > $(3)/summary.txt; \
	  status=$$?; cat $(3)/summary.txt; exit $$status
endef

antenna-strict-channel:
	$(call strict_antenna_check,rim_channel,$(CHANNEL)/final.gds,$(CHANNEL)/antenna_strict)

antenna-strict-top:
	$(call strict_antenna_check,rim_top,$(TOP)/final.gds,$(TOP)/antenna_strict)

# A gate on a long Metal2 wire whose diode joins it on Metal4 alone must pass
# the kit's deck, fail the strict copy on Metal2 and stand in its gate list,
# which the diode plan maps to the inverter's input. Moved off its gate, the
# same list must fail the plan.
ANTENNA_CASE := $(BUILD)/antenna_case
ANTENNA_CASE_PLAN = $(PYTHON) scripts/antenna_plan.py --def $(ANTENNA_CASE)/fixture.def --lef $(TECH_LEF) --lef $(CELL_LEF) \
    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

test-antenna-strict:
	@rm -rf $(ANTENNA_CASE) && mkdir -p $(ANTENNA_CASE)
	$(PYTHON) scripts/antenna_fixture.py --cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --lef $(CELL_LEF) \
	  --out $(ANTENNA_CASE)/fixture.gds --def $(ANTENNA_CASE)/fixture.def
	$(call strict_antenna_deck,$(ANTENNA_CASE)/strict.drc)
	$(call run_antenna_deck,$(ANTENNA_DECKS)/antenna.drc,$(ANTENNA_CASE)/fixture.gds,$(ANTENNA_CASE)/kit,rim_top)
	$(call run_antenna_deck,$(ANTENNA_CASE)/strict.drc,$(ANTENNA_CASE)/fixture.gds,$(ANTENNA_CASE)/strict,rim_top)
	@$(PYTHON) scripts/antenna_summary.py $(ANTENNA_CASE)/kit.lyrdb > $(ANTENNA_CASE)/kit.txt \
	  || { echo "the kit's deck flags the fixture"; cat $(ANTENNA_CASE)/kit.txt; exit 1; }
	@$(call summarize_antenna,$(ANTENNA_CASE)/strict) > $(ANTENNA_CASE)/strict.txt; status=$$?; \
	  test $$status -eq 1 || { echo "the strict antenna check ended with status $$status on the fixture, not 1"; cat $(ANTENNA_CASE)/strict.txt; exit 1; }
	@grep -q '^ANTENNA Ant.b_Metal2 [0-9]* markers' $(ANTENNA_CASE)/strict.txt \
	  && grep -q '^ANTENNA Ant.b_Metal2 worst ratio .* over the bar, 2 gates over the bar' $(ANTENNA_CASE)/strict.txt \
	  && grep -q '^Ant.b Metal2 ' $(ANTENNA_CASE)/strict.gates \
	  || { echo "the strict antenna check missed the Metal2 fault"; cat $(ANTENNA_CASE)/strict.txt; exit 1; }
	$(ANTENNA_CASE_PLAN) --gates $(ANTENNA_CASE)/strict.gates --out $(ANTENNA_CASE)/plan.txt > $(ANTENNA_CASE)/plan.log 2>&1 \
	  || { cat $(ANTENNA_CASE)/plan.log; exit 1; }
	@test "$$(grep -v '^#' $(ANTENNA_CASE)/plan.txt | cut -d' ' -f1-2)" = "gate A" \
	  || { echo "the diode plan did not take the fixture's gate to the inverter's input"; cat $(ANTENNA_CASE)/plan.txt; exit 1; }
	@awk 'NR == 1 { print; next } { $$5 += 0.5; print }' $(ANTENNA_CASE)/strict.gates > $(ANTENNA_CASE)/moved.gates
	@if $(ANTENNA_CASE_PLAN) --gates $(ANTENNA_CASE)/moved.gates --out $(ANTENNA_CASE)/moved.txt > $(ANTENNA_CASE)/moved.log 2>&1; then \
	  echo "the diode plan mapped a gate that lies in no input"; exit 1; fi
	@grep -q 'ANTENNA PLAN FAIL .* lies in no input' $(ANTENNA_CASE)/moved.log \
	  || { echo "the diode plan failed the moved gate for another reason"; cat $(ANTENNA_CASE)/moved.log; exit 1; }
	@echo "the kit's deck passes the fixture, the strict copy lists its gate over the bar on Metal2, and the plan maps only the true gate, as expected"

.PHONY: antenna-strict-channel antenna-strict-top test-antenna-strict

# ANTENNA STEP
# Each level's last routed stage writes pre_antenna.odb. The strict check of
# its GDS lists the gates over the bar, the plan maps them to input pins, and
# the diode step writes final.odb from it, a plain copy when the list is empty.
# A check whose results cannot be read stops the step (status 2).
define antenna_list
	$(call strict_antenna_deck,$(2)/strict.drc)
	$(call run_antenna_deck,$(2)/strict.drc,$(1),$(2)/antenna,$(3))
	$(call summarize_antenna,$(2)/antenna) > $(2)/summary.txt; \
	  status=$$?; cat $(2)/summary.txt; test $$status -le 1 || { rm -f $(2)/antenna.gates; exit 1; }
endef

# CHANNEL
CHANNEL_PRE := $(CHANNEL)/antenna_pre

$(CHANNEL)/pre_antenna.gds: $(CHANNEL)/pre_antenna.def scripts/def_to_gds.py
	$(call channel_gds,$<,$@)

$(CHANNEL_PRE)/list.stamp: $(CHANNEL)/pre_antenna.gds FORCE
	$(call stamp,$< $(ANTENNA_SCRIPTS),$(ANTENNA_BAR))

$(CHANNEL_PRE)/antenna.gates: $(CHANNEL_PRE)/list.stamp
	$(call antenna_list,$(CHANNEL)/pre_antenna.gds,$(CHANNEL_PRE),rim_channel)

$(CHANNEL)/antenna_plan.txt: $(CHANNEL_PRE)/antenna.gates $(CHANNEL)/pre_antenna.def scripts/antenna_plan.py
	$(PYTHON) scripts/antenna_plan.py --gates $< --def $(CHANNEL)/pre_antenna.def \
	  $(foreach lef,$(CHANNEL_LEFS),--lef $(lef)) $(foreach gds,$(CHANNEL_GDS_INPUTS),--gds $(gds)) --out $@.new
	mv -f $@.new $@

$(CHANNEL)/antenna.stamp: $(CHANNEL)/pre_antenna.odb $(CHANNEL)/antenna_plan.txt FORCE
	$(call stamp,$(CHANNEL)/pre_antenna.odb $(CHANNEL)/antenna_plan.txt flow/rim_channel/route.tcl $(CHANNEL_SETUP),$(LAYOUT_VERSION))

$(CHANNEL)/final.odb $(CHANNEL)/final.def $(CHANNEL)/final.v &: $(CHANNEL)/antenna.stamp
	ROUTE_STEP=antenna $(LAYOUT) -log $(CHANNEL)/antenna.log flow/rim_channel/route.tcl > /dev/null
	@grep -h '^FIGURE\|^ANTENNA' $(CHANNEL)/antenna.log

# TOP
# The top's list comes from its GDS merged with the channel's final one. A gate
# inside a channel copy is mapped through the channel's final DEF.
TOP_PRE := $(TOP)/antenna_pre

$(TOP)/pre_antenna.gds: $(TOP)/pre_antenna.def $(TOP)/channel_handoff.stamp scripts/def_to_gds.py
	$(call top_gds,$<,$@)

$(TOP_PRE)/list.stamp: $(TOP)/pre_antenna.gds FORCE
	$(call stamp,$< $(ANTENNA_SCRIPTS),$(ANTENNA_BAR))

$(TOP_PRE)/antenna.gates: $(TOP_PRE)/list.stamp
	$(call antenna_list,$(TOP)/pre_antenna.gds,$(TOP_PRE),rim_top)

$(TOP)/antenna_plan.txt: $(TOP_PRE)/antenna.gates $(TOP)/pre_antenna.def $(TOP)/channel_handoff.stamp scripts/antenna_plan.py
	$(PYTHON) scripts/antenna_plan.py --gates $< --def $(TOP)/pre_antenna.def \
	  $(foreach lef,$(TOP_LEFS) $(SRAM_LEFS),--lef $(lef)) $(foreach gds,$(CHANNEL_GDS_INPUTS),--gds $(gds)) \
	  --partition rim_channel=$(CHANNEL)/final.def --out $@.new
	mv -f $@.new $@

$(TOP)/antenna.stamp: $(TOP)/pre_antenna.odb $(TOP)/antenna_plan.txt FORCE
	$(call stamp,$(TOP)/pre_antenna.odb $(TOP)/antenna_plan.txt flow/rim_top/eco.tcl $(TOP_SETUP),$(LAYOUT_VERSION))

$(TOP)/final.odb $(TOP)/final.def &: $(TOP)/antenna.stamp
	ECO_STEP=antenna $(LAYOUT) -log $(TOP)/antenna.log flow/rim_top/eco.tcl > /dev/null
	@grep -h '^FIGURE\|^ANTENNA' $(TOP)/antenna.log
	ANTENNA_DEF=$(TOP)/final.def ANTENNA_REPORT=$(TOP)/antenna_final.rpt ANTENNA_NETS=$(TOP)/antenna_final.txt ANTENNA_GATE=1 \
	  $(ANTENNA_CHECK) > $(TOP)/antenna_final.log 2>&1 || { grep '^ANTENNA' $(TOP)/antenna_final.log; rm -f $(TOP)/final.odb; exit 1; }
	@grep '^ANTENNA' $(TOP)/antenna_final.log

antenna-pre-channel: $(CHANNEL)/antenna_plan.txt
antenna-pre-top: $(TOP)/antenna_plan.txt

.PHONY: antenna-pre-channel antenna-pre-top
