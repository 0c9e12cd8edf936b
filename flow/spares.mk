# SPARE CELLS
# The spare clusters of one level (LEVEL=rim_channel or rim_top) in its routed
# DEF, or in SPARE_DEF: cells and area by master, tie fanout, open outputs and
# tied inputs, utilization at the start of placement, the reach from every
# row, and at the top the cover of release 1.1's change around the register port.
SPARE_DEF ?= $(BUILD)/$(LEVEL)/final.def
SPARE_CASE := tests/cases/spare_report
SPARE_WORK := $(BUILD)/spares

level_check = $(if $(filter rim_top rim_channel,$(LEVEL)),,$(error set LEVEL to rim_top or rim_channel))
setup_value = $(shell sed -n 's/^set $(2)  *{*\([^ }]*\).*/\1/p' flow/$(1)/setup.tcl)
SPARE_PORT = $(call setup_value,rim_top,rim_spare_anchors)

spare_options_rim_channel = --halo $(call setup_value,rim_channel,rim_macro_halo) --core-figure core_um \
  $(foreach lef,$(CELL_LEF) $(SRAM_LEFS),--lef $(lef))
spare_options_rim_top = --halo $(call setup_value,rim_top,rim_hub_margin) --core-figure hub_um \
  $(foreach lef,$(CELL_LEF) $(CHANNEL)/rim_channel.lef,--lef $(lef)) \
  --port '$(SPARE_PORT)' --added runs/r09_added_cells.txt

.PHONY: spare-report test-spare-report check-scan-chains test-check-scan-spares test-check-constrained-spares \
        picture-spares r09-added-cells

spare-report:
	$(level_check)
	$(PYTHON) scripts/spare_report.py --level $(LEVEL) --def $(SPARE_DEF) --start-def $(BUILD)/$(LEVEL)/pdn.def \
	  --figures $(BUILD)/$(LEVEL)/figures.txt $(spare_options_$(LEVEL)) --out $(BUILD)/$(LEVEL)/spare_report.txt

# A tiny level with one cluster far from the rows' far end, a tie net of nine
# loads, a spare that drives a net, a spare input off the tie nets, too few
# spares at the port and a start figure that its start DEF does not match.
test-spare-report:
	@rm -rf $(SPARE_WORK) && mkdir -p $(SPARE_WORK)
	@if $(PYTHON) scripts/spare_report.py --level spare_case --def $(SPARE_CASE)/bad_level.def \
	    --start-def $(SPARE_CASE)/start.def --figures $(SPARE_CASE)/figures.txt --core-figure core_um --halo 10 \
	    --lef $(CELL_LEF) --port '$(SPARE_PORT)' --added runs/r09_added_cells.txt \
	    --out $(SPARE_WORK)/bad_report.txt > $(SPARE_WORK)/bad.log 2>&1; then \
	  echo "the spare report passed a bad level"; exit 1; fi
	@test -s $(SPARE_WORK)/bad_report.txt || { echo "the spare report wrote no report"; cat $(SPARE_WORK)/bad.log; exit 1; }
	@for fault in "utilization: the start DEF" "tie-fanout: spare_c00_low_0 has 9 loads" "spare-output: spare_c00_inv_0/Y" \
	    "spare-input: spare_c00_inv_1/A" "reach: worst" "port-cover: 0 clock gates"; do \
	  grep -q "^FAIL $$fault" $(SPARE_WORK)/bad_report.txt \
	    || { echo "the spare report missed the fault: $$fault"; cat $(SPARE_WORK)/bad_report.txt; exit 1; }; \
	done
	@echo "the spare report rejects the bad level as expected"

# SCAN CHAINS
# The chains of a level's own flops in its routed DEF, or in SCAN_DEF. A flop
# is left off them only while its outputs are open and its clock is tied.
SCAN_DEF ?= $(BUILD)/$(LEVEL)/final.def
SCAN_SPARES := $(BUILD)/scan_spares
chain_options_rim_top = --chains $(TOP)/scan_chains.txt

check-scan-chains:
	$(level_check)
	$(PYTHON) scripts/check_scan_chains.py --def $(SCAN_DEF) --settings flow/$(LEVEL)/setup.tcl \
	  --sync $(BUILD)/$(LEVEL)/sync_instances.txt $(chain_options_$(LEVEL))

# The placed channel must pass, and a copy in which one tied spare flop drives
# a gate's input must fail with that flop named.
test-check-scan-spares: $(CHANNEL)/placed.def
	@test -s $(CHANNEL)/placed.def || { echo "$(CHANNEL)/placed.def is missing, run make check-channel first"; exit 1; }
	@rm -rf $(SCAN_SPARES) && mkdir -p $(SCAN_SPARES)
	@$(PYTHON) scripts/check_scan_chains.py --def $(CHANNEL)/placed.def --settings flow/rim_channel/setup.tcl \
	    --sync $(CHANNEL)/sync_instances.txt > $(SCAN_SPARES)/good.log 2>&1 \
	  || { cat $(SCAN_SPARES)/good.log; echo "the chain check fails the placed channel"; exit 1; }
	@grep -h 'chain-exempt' $(SCAN_SPARES)/good.log
	@$(PYTHON) scripts/spare_fault.py --def $(CHANNEL)/placed.def --out $(SCAN_SPARES)/bad.def > $(SCAN_SPARES)/flop.txt
	@if $(PYTHON) scripts/check_scan_chains.py --def $(SCAN_SPARES)/bad.def --settings flow/rim_channel/setup.tcl \
	    --sync $(CHANNEL)/sync_instances.txt > $(SCAN_SPARES)/bad.log 2>&1; then \
	  echo "the chain check passed a spare flop that drives a net"; exit 1; fi
	@grep '^FAIL chain-count' $(SCAN_SPARES)/bad.log | grep -qw "$$(cat $(SCAN_SPARES)/flop.txt)" && grep -qx '1 faults' $(SCAN_SPARES)/bad.log \
	  || { echo "the chain check did not name $$(cat $(SCAN_SPARES)/flop.txt) alone"; cat $(SCAN_SPARES)/bad.log; exit 1; }
	@echo "the chain check rejects $$(cat $(SCAN_SPARES)/flop.txt) once it drives a net, as expected"

# The constraint check of flow/check.tcl lets a tied spare register go
# unclocked. The same copy, read into a database, must fail it with that flop
# named and nothing else. The check writes its check_setup report into the
# channel's build folder as every run of it does.
CONSTRAINED_SPARES := $(BUILD)/constrained_spares

test-check-constrained-spares: $(CHANNEL)/placed.def
	@test -s $(CHANNEL)/placed.def || { echo "$(CHANNEL)/placed.def is missing, run make check-channel first"; exit 1; }
	@rm -rf $(CONSTRAINED_SPARES) && mkdir -p $(CONSTRAINED_SPARES)
	@$(PYTHON) scripts/spare_fault.py --def $(CHANNEL)/placed.def --out $(CONSTRAINED_SPARES)/bad.def > $(CONSTRAINED_SPARES)/flop.txt
	@FAULT_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" FAULT_DEF=$(CONSTRAINED_SPARES)/bad.def FAULT_ODB=$(CONSTRAINED_SPARES)/bad.odb \
	  $(LAYOUT) -log $(CONSTRAINED_SPARES)/bad_odb.log tests/cases/scan_spares/def_to_odb.tcl > /dev/null
	@if BLOCK=rim_channel STAGE=../constrained_spares/bad MODE=func $(LAYOUT) -log $(CONSTRAINED_SPARES)/check_func.log \
	    flow/check.tcl > /dev/null 2>&1; then \
	  echo "the constraint check passed a spare flop that drives a net"; exit 1; fi
	@grep -q "^CHECK FAIL func: Warning: There .* unclocked register/latch pin.* $$(cat $(CONSTRAINED_SPARES)/flop.txt)/CLK$$" $(CONSTRAINED_SPARES)/check_func.log \
	  && grep -qx 'CHECK FAIL 1 faults in func' $(CONSTRAINED_SPARES)/check_func.log \
	  || { echo "the constraint check did not name $$(cat $(CONSTRAINED_SPARES)/flop.txt) alone"; grep -h '^CHECK\|Error' $(CONSTRAINED_SPARES)/check_func.log; exit 1; }
	@echo "the constraint check rejects $$(cat $(CONSTRAINED_SPARES)/flop.txt) once it drives a net, as expected"

# SPARE PICTURES
# The routed level with every spare cell marked, and a close view of 150 um
# around the register port at the top and around the spares' median in the channel.
spare_picture_rim_top = --at-pattern '$(SPARE_PORT)'

picture-spares:
	$(level_check)
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/marked_picture.py --gds $(BUILD)/$(LEVEL)/final.gds --def $(BUILD)/$(LEVEL)/final.def \
	  --pattern '^spare_c[0-9]+_' --layers $(PLATFORM_DIR)/sg13g2.lyp --out $(BUILD)/$(LEVEL)/spares.png \
	  --detail $(BUILD)/$(LEVEL)/spares_detail.png $(spare_picture_$(LEVEL))

# RELEASE 1.1 CHANGE
# The cells that run r09 added in layout, from the top's DEF before and after it
# (release 1.0 and release 1.1, built at commit 60910f4).
r09-added-cells:
	$(if $(and $(R09_BEFORE),$(R09_AFTER)),,$(error set R09_BEFORE and R09_AFTER to the top's DEF before and after run r09))
	$(PYTHON) scripts/added_cells.py --before $(R09_BEFORE) --after $(R09_AFTER) --out runs/r09_added_cells.txt
