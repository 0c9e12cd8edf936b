include tools/tools.mk

# SETTINGS
THREADS ?= 8
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD := build
CHANNEL := $(BUILD)/rim_channel
TOP := $(BUILD)/rim_top
export THREADS PLATFORM_DIR SRAM_DIR

# Both levels are laid out for the 125 MHz grade and signed off at 125 and
# 115 MHz (constraints/grade.sdc).
RIM_GRADE ?= 125
export RIM_GRADE

RTL_PACKAGES ?= $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

STDCELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW := $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
             $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
SIGNOFF_SDC := /opt/signoff/sdc.tcl

.PHONY: all signoff ci ci-model ci-function test-units test-open-gates ci-early xcheck scan-check scan-check-final synth-channel floorplan-channel pdn-channel global-channel place-channel \
        timing-channel early-channel check-channel ci-flow equiv-channel abstract-channel \
        synth-top floorplan-top pdn-top global-top place-top timing-top early-top check-top \
        test-check-floorplan clean-channel clean-top FORCE

all: place-channel place-top

# CONTINUOUS INTEGRATION
# The README's test command: the model's own tests, the sign-off command's
# function checks at both levels (coverage too, now that the RTL is frozen),
# the channel flow through placement with its checks, equivalence of that
# flow's netlist, the early sign-off runs, the global registers' unit bench,
# the bench with its clock gates held open, and synthesis of both RIM-L levels.
ci: ci-model ci-function ci-flow equiv-channel ci-early xcheck scan-check test-check-top test-check-current-density test-check-clock-hierarchy \
    test-antenna-strict test-units test-open-gates test-spare-report test-check-scan-spares test-check-constrained-spares \
    synth-channel-long synth-top-long test-compare-netlists

ci-model:
	$(PYTHON) -m pytest -q model

ci-function:
	signoff run signoff/rim_top_125.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top
	signoff run signoff/rim_channel_125.toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_channel

# UNIT BENCH
# The global registers alone, where a discard or a chirp sent can meet a
# clearing write in one cycle, which the ports never bring about (writes take
# effect only in the cycle in which the sequencer decides nothing). A copy in
# which the clear wins over that discard, and one in which it wins over that
# chirp, must each fail it.
UNIT := $(BUILD)/unit
UNIT_FILES := rtl/rim_pkg.sv rtl/clock_gate.sv
unit_bench = $(SIMULATE_4STATE) $(1)tb/cells/sg13g2_slgcp_1.sv $(addprefix $(1),$(UNIT_FILES)) $(2) $(1)tb/global_regs_tb.sv --top global_regs_tb

# $(1) source tree with a trailing slash, empty for the project's own; $(2) work folder
define unit_test
	rm -rf $(2) && mkdir -p $(2)
	$(call unit_bench,$(1),$(1)rtl/rim_global_regs.sv) > $(2)/good.log 2>&1 || { tail -5 $(2)/good.log; exit 1; }
	@grep -h 'UNIT' $(2)/good.log
	$(call unit_bad_copy,$(1),$(2),discard_count <= {7.d0$(comma) discard};,discard_count <= 8'"'"'d0;,bad,the bad copy,a same-cycle discard)
	$(call unit_bad_copy,$(1),$(2),out_chirps <= {7.d0$(comma) chirp_sent};,out_chirps <= 8'"'"'d0;,bad_chirps,the second bad copy,a same-cycle chirp sent)
endef

# A copy of the global registers with one line replaced must fail the unit bench.
# $(1) source tree, $(2) work folder, $(3) line, $(4) replacement, $(5) name,
# $(6) the copy in messages, $(7) the event that the clear wins over
define unit_bad_copy
	sed 's/$(3)/$(4)/' $(1)rtl/rim_global_regs.sv > $(2)/rim_global_regs_$(5).sv
	@! cmp -s $(1)rtl/rim_global_regs.sv $(2)/rim_global_regs_$(5).sv || { echo "$(6) of rim_global_regs.sv was not made"; exit 1; }
	@if $(call unit_bench,$(1),$(2)/rim_global_regs_$(5).sv) > $(2)/$(5).log 2>&1; then \
	  echo "the unit bench passed a clear that wins over $(7)"; exit 1; fi
	@grep -q 'UNIT FAIL' $(2)/$(5).log && echo "the unit bench rejects $(6) as expected"
endef

test-units:
	$(call unit_test,,$(UNIT))

# OPEN CLOCK GATES
# Every run of the bench, in the simulator, with the kit's clock gate and
# again with tb/cells/sg13g2_slgcp_1_open.sv, which holds open each gate
# whose bank keeps its own hold: 8 in the top and 17 in each channel. Every
# run must pass both times and print the same port trace, which shows that
# none of those enables leaves out a cycle in which its bank must load, on
# this traffic. The other gates load their banks whenever they pass a clock,
# so their enables are the function itself. A gate model that loses a clock
# edge must fail the target:
# make test-open-gates GATE_MODEL=tests/cases/open_gates/sg13g2_slgcp_1.sv
OPEN_GATES := $(BUILD)/open_gates
GATE_MODEL ?= tb/cells/sg13g2_slgcp_1.sv
OPEN_GATE_MODEL ?= tb/cells/sg13g2_slgcp_1_open.sv
OPEN_GATE_COUNT := 76
BENCH_DESIGN := designs/rim_top_125.json
bench_field = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(BENCH_DESIGN))
BENCH_RUNS = $(call bench_field," ".join(run.split("=")[1] for run in d["bench"]["plusargs"]))
BENCH_PERIOD = $(call bench_field,next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"))
BENCH_SRAM := tb/sram/sram_fault_pkg.sv \
              tb/sram/RM_IHPSG13_2P_512x32_c2_bm_bist.sv $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES = $(BENCH_SRAM) $(call bench_field," ".join(d["files"] + d["bench"]["files"]))

# $(1) clock gate model, $(2) folder of the logs
define bench_runs
	@mkdir -p $(2)
	@for run in $(BENCH_RUNS); do \
	  $(SIMULATE_BENCH) $(1) $(BENCH_FILES) --top rim_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(2)/$$run.log 2>&1; \
	done
endef

bench_passed = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)

test-open-gates:
	@rm -rf $(OPEN_GATES)
	$(call bench_runs,$(GATE_MODEL),$(OPEN_GATES)/gated)
	$(call bench_runs,$(OPEN_GATE_MODEL),$(OPEN_GATES)/open)
	@status=0; for run in $(BENCH_RUNS); do \
	  for build in gated open; do \
	    $(call bench_passed,$(OPEN_GATES)/$$build/$$run.log) \
	      || { echo "$$run fails with the $$build clock gates: $$(grep -m 1 -E 'BENCH FAIL|Error|ERROR' $(OPEN_GATES)/$$build/$$run.log)"; status=1; }; \
	  done; \
	  held=$$(grep -c '^note: clock gate held open' $(OPEN_GATES)/open/$$run.log); \
	  gated=$$(grep '^TRACE' $(OPEN_GATES)/gated/$$run.log); \
	  open=$$(grep '^TRACE' $(OPEN_GATES)/open/$$run.log); \
	  if [ "$$held" -ne $(OPEN_GATE_COUNT) ]; then \
	    echo "$$run: $$held clock gates held open, expected $(OPEN_GATE_COUNT)"; status=1; \
	  elif [ -z "$$gated" ] || [ "$$gated" != "$$open" ]; then \
	    echo "$$run: the port traces differ (gated $${gated:-none}, open $${open:-none})"; status=1; \
	  else \
	    echo "$$run: the same port trace with $$held clock gates held open"; \
	  fi; \
	done; exit $$status

ci-early: early-channel early-top
	signoff run signoff/rim_channel_125.toml --early $(CHANNEL)/placed.def -j $(THREADS) --out $(BUILD)/signoff/early_channel
	signoff run signoff/rim_top_125.toml --early $(TOP)/synth.v -j $(THREADS) --out $(BUILD)/signoff/early_top

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each
# stamp holds a hash of its inputs and is rewritten only when that hash moves.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# CHANNEL SYNTHESIS
CHANNEL_SDC := $(wildcard constraints/rim_channel/*.sdc) constraints/grade.sdc

$(CHANNEL)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(CHANNEL_SDC) $(SIGNOFF_SDC) $(STDCELL_SLOW) $(SRAM_SLOW),$(RTL_FILES) $(SYNTH_VERSION) $(RIM_GRADE))

$(CHANNEL)/synth.v: $(CHANNEL)/synth.stamp
	@mkdir -p $(CHANNEL)
	rm -rf $(CHANNEL)/stages
	DESIGN_TOP=rim_channel RESULTS_DIR=$(CHANNEL) RTL_FILES="$(RTL_FILES)" \
	LIB_FILES="$(STDCELL_SLOW) $(SRAM_SLOW)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	SDC_FILE=constraints/rim_channel/func.sdc \
	$(SYNTHESIZE) > $(CHANNEL)/synth.log 2>&1 || { tail -20 $(CHANNEL)/synth.log; exit 1; }
	$(call synth_log_check,$(CHANNEL)/synth.log)
	@grep -E '^(cells|registers|area|worst slack|total negative)' $(CHANNEL)/synth_results.rpt

synth-channel: $(CHANNEL)/synth.v

# CHANNEL LAYOUT
CHANNEL_SETUP := flow/rim_channel/setup.tcl $(FLOW_LIB) $(LAYOUT_TCL)

$(CHANNEL)/floorplan.stamp: $(CHANNEL)/synth.v FORCE
	$(call stamp,$< $(CHANNEL)/sync_instances.txt flow/rim_channel/floorplan.tcl flow/rim_channel/pins.tcl $(CHANNEL_SETUP),$(LAYOUT_VERSION))

$(CHANNEL)/floorplan.odb: $(CHANNEL)/floorplan.stamp
	rm -f $(CHANNEL)/figures.txt
	$(LAYOUT) -log $(CHANNEL)/floorplan.log flow/rim_channel/floorplan.tcl > /dev/null

floorplan-channel: $(CHANNEL)/floorplan.odb

$(CHANNEL)/pdn.stamp: $(CHANNEL)/floorplan.odb FORCE
	$(call stamp,$< flow/rim_channel/pdn.tcl $(CHANNEL_SETUP),$(LAYOUT_VERSION))

$(CHANNEL)/pdn.odb $(CHANNEL)/pdn.def &: $(CHANNEL)/pdn.stamp
	$(LAYOUT) -log $(CHANNEL)/pdn.log flow/rim_channel/pdn.tcl > /dev/null

pdn-channel: $(CHANNEL)/pdn.odb

$(CHANNEL)/global.stamp: $(CHANNEL)/pdn.odb FORCE
	$(call stamp,$< flow/rim_channel/place.tcl $(CHANNEL_SETUP) $(CHANNEL_SDC),$(LAYOUT_VERSION))

$(CHANNEL)/global.odb $(CHANNEL)/global.def &: $(CHANNEL)/global.stamp
	PLACE_STEP=global $(LAYOUT) -log $(CHANNEL)/global.log flow/rim_channel/place.tcl > /dev/null

global-channel: $(CHANNEL)/global.odb

$(CHANNEL)/placed.stamp: $(CHANNEL)/global.odb FORCE
	$(call stamp,$< flow/rim_channel/place.tcl $(CHANNEL_SETUP) $(CHANNEL_SDC),$(LAYOUT_VERSION))

$(CHANNEL)/placed.odb $(CHANNEL)/placed.def &: $(CHANNEL)/placed.stamp
	PLACE_STEP=detail $(LAYOUT) -log $(CHANNEL)/placed.log flow/rim_channel/place.tcl > /dev/null

place-channel: $(CHANNEL)/placed.odb timing-channel

# CHANNEL TIMING
$(CHANNEL)/timing.stamp: $(CHANNEL)/placed.odb FORCE
	$(call stamp,$< flow/timing.tcl $(CHANNEL_SETUP) $(CHANNEL_SDC),$(LAYOUT_VERSION))

$(CHANNEL)/timing_func.rpt $(CHANNEL)/timing_bist.rpt &: $(CHANNEL)/timing.stamp
	for mode in func bist; do \
	  BLOCK=rim_channel STAGE=placed MODE=$$mode $(LAYOUT) -log $(CHANNEL)/timing_$$mode.log flow/timing.tcl > /dev/null || exit 1; \
	done
	@grep -h '^FIGURE' $(CHANNEL)/timing_func.log $(CHANNEL)/timing_bist.log

timing-channel: $(CHANNEL)/timing_func.rpt $(CHANNEL)/timing_bist.rpt

# CHANNEL CHECKS
# The CI flow runs through global placement and legalization. Its result is held
# to its constraints in every mode, its macros and its supplies, and then to the
# floorplan and scan targets.
$(CHANNEL)/check.stamp: $(CHANNEL)/placed.odb $(CHANNEL)/placed.def $(CHANNEL)/pdn.def FORCE
	$(call stamp,$(CHANNEL)/placed.odb $(CHANNEL)/placed.def $(CHANNEL)/pdn.def flow/check.tcl $(CHANNEL_SETUP) $(CHANNEL_SDC) scripts/check_floorplan.py \
	  scripts/release_outline.py flow/rim_channel/pins.tcl,$(LAYOUT_VERSION))

$(CHANNEL)/check.ok: $(CHANNEL)/check.stamp
	rm -f $@
	for mode in func bist shift; do \
	  BLOCK=rim_channel STAGE=placed MODE=$$mode $(LAYOUT) -log $(CHANNEL)/check_$$mode.log flow/check.tcl > /dev/null \
	    || { grep 'CHECK FAIL' $(CHANNEL)/check_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_floorplan.py --def $(CHANNEL)/placed.def --start-def $(CHANNEL)/pdn.def \
	  --settings flow/rim_channel/setup.tcl --sync $(CHANNEL)/sync_instances.txt \
	  $(foreach lef,$(CELL_LEF) $(SRAM_LEFS),--lef $(lef))
	$(PYTHON) scripts/release_outline.py --def $(CHANNEL)/placed.def --reference flow/rim_channel/pins.tcl
	touch $@

check-channel: $(CHANNEL)/check.ok

ci-flow: check-channel test-check-floorplan test-check-release-outline

# Sign-off's early run reads the placed channel as DEF.
early-channel: $(CHANNEL)/placed.def

# CHANNEL EQUIVALENCE
# The last netlist of the CI flow, after scan stitching, placement and repair,
# is proved against the RTL.
$(CHANNEL)/placed.v: $(CHANNEL)/placed.odb flow/write_netlist.tcl
	BLOCK=rim_channel STAGE=placed $(LAYOUT) -log $(CHANNEL)/write_netlist.log flow/write_netlist.tcl > /dev/null

$(CHANNEL)/equiv/pass: EQUIV_DIR = $(CHANNEL)/equiv
$(CHANNEL)/equiv/pass: EQUIV_TOP = rim_channel
$(CHANNEL)/equiv/pass: EQUIV_LIBS = $(STDCELL_SLOW) $(SRAM_SLOW)
$(CHANNEL)/equiv/pass: EQUIV_CLOCKS = clk_core
$(CHANNEL)/equiv/pass: EQUIV_RESETS = rst_core_n: 0
$(CHANNEL)/equiv/pass: EQUIV_RTL = $(RTL_FILES)
$(CHANNEL)/equiv/pass: EQUIV_NETLIST = $(CHANNEL)/placed.v
$(CHANNEL)/equiv/pass: EQUIV_STAGES = $(CHANNEL)/stages
$(CHANNEL)/equiv/pass: EQUIV_DROP = scan_out
$(CHANNEL)/equiv/pass: $(CHANNEL)/placed.v $(CHANNEL)/synth.v
	$(run_equivalence)
	touch $@

equiv-channel: $(CHANNEL)/equiv/pass

# ROUTED EQUIVALENCE
# The routed netlists of both levels, with tree, repair, spare, tie and diode
# cells, are proved against the RTL; the top's against its RTL with the
# channel as a black box, which the channel's own proof covers.
$(CHANNEL)/equiv_final/pass: EQUIV_DIR = $(CHANNEL)/equiv_final
$(CHANNEL)/equiv_final/pass: EQUIV_TOP = rim_channel
$(CHANNEL)/equiv_final/pass: EQUIV_LIBS = $(STDCELL_SLOW) $(SRAM_SLOW)
$(CHANNEL)/equiv_final/pass: EQUIV_CLOCKS = clk_core
$(CHANNEL)/equiv_final/pass: EQUIV_RESETS = rst_core_n: 0
$(CHANNEL)/equiv_final/pass: EQUIV_RTL = $(RTL_FILES)
$(CHANNEL)/equiv_final/pass: EQUIV_NETLIST = $(CHANNEL)/final.v
$(CHANNEL)/equiv_final/pass: EQUIV_STAGES = $(CHANNEL)/stages
$(CHANNEL)/equiv_final/pass: EQUIV_DROP = scan_out
$(CHANNEL)/equiv_final/pass: $(CHANNEL)/final.v $(CHANNEL)/synth.v
	$(run_equivalence)
	touch $@

$(TOP)/equiv_final/pass: EQUIV_DIR = $(TOP)/equiv_final
$(TOP)/equiv_final/pass: EQUIV_TOP = rim_top
$(TOP)/equiv_final/pass: EQUIV_LIBS = $(STDCELL_SLOW) $(abspath $(CHANNEL)/rim_channel_slow.lib)
$(TOP)/equiv_final/pass: EQUIV_BOXES = rim_channel
$(TOP)/equiv_final/pass: EQUIV_CLOCKS = clk_core clk_adc clk_reg
$(TOP)/equiv_final/pass: EQUIV_RESETS = rst_core_n: 0, rst_adc_n: 0, rst_reg_n: 0
$(TOP)/equiv_final/pass: EQUIV_RTL = $(RTL_FILES)
$(TOP)/equiv_final/pass: EQUIV_NETLIST = $(TOP)/final.v
$(TOP)/equiv_final/pass: EQUIV_STAGES = $(TOP)/stages
$(TOP)/equiv_final/pass: EQUIV_DROP = scan_out
$(TOP)/equiv_final/pass: $(TOP)/final.v $(TOP)/synth.v
	$(run_equivalence)
	touch $@

equiv-final: $(CHANNEL)/equiv_final/pass $(TOP)/equiv_final/pass

.PHONY: equiv-final

# MUTANT PROOFS
# A patch from tests/mutants/ is applied to a copy of rtl/, synthesis maps the
# copy, and the equivalence checker proves the netlist equal to the unpatched
# RTL at the ports from reset, then to the patched RTL, so that synthesis
# cannot hide the change. A patch changes its module, so every instance
# carries the mutant. A mutant that rests on the input rules that the top
# keeps is proved at the top.
MUTANTS := $(BUILD)/mutants
MUTANT_PROOFS := top_6 top_24 top_106 channel_98
MUTANT_LEVEL_top_6 := rim_channel
MUTANT_LEVEL_top_24 := rim_top
MUTANT_LEVEL_top_106 := rim_top
MUTANT_LEVEL_channel_98 := rim_top
MUTANT_LEVEL_channel_90 := rim_channel
MUTANT_CLOCKS_rim_channel := clk_core
MUTANT_RESETS_rim_channel := rst_core_n: 0
MUTANT_CLOCKS_rim_top := clk_core clk_adc clk_reg
MUTANT_RESETS_rim_top := rst_core_n: 0, rst_adc_n: 0, rst_reg_n: 0

$(MUTANTS)/%/synth.v: tests/mutants/%.patch $(RTL_FILES) tools/synth.tcl
	rm -rf $(MUTANTS)/$* && mkdir -p $(MUTANTS)/$*
	cp -r rtl $(MUTANTS)/$*/rtl
	patch -s -p1 -d $(MUTANTS)/$* < $<
	DESIGN_TOP=$(MUTANT_LEVEL_$*) RESULTS_DIR=$(MUTANTS)/$* RTL_FILES="$(addprefix $(MUTANTS)/$*/,$(RTL_FILES))" \
	LIB_FILES="$(STDCELL_SLOW) $(SRAM_SLOW)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	SDC_FILE=constraints/$(MUTANT_LEVEL_$*)/func.sdc \
	$(SYNTHESIZE) > $(MUTANTS)/$*/synth.log 2>&1 || { tail -20 $(MUTANTS)/$*/synth.log; exit 1; }

$(MUTANTS)/%/pass: EQUIV_TOP = $(MUTANT_LEVEL_$*)
$(MUTANTS)/%/pass: EQUIV_LIBS = $(STDCELL_SLOW) $(SRAM_SLOW)
$(MUTANTS)/%/pass: EQUIV_CLOCKS = $(MUTANT_CLOCKS_$(MUTANT_LEVEL_$*))
$(MUTANTS)/%/pass: EQUIV_RESETS = $(MUTANT_RESETS_$(MUTANT_LEVEL_$*))
$(MUTANTS)/%/pass: EQUIV_NETLIST = $(MUTANTS)/$*/synth.v
$(MUTANTS)/%/pass: EQUIV_STAGES = $(MUTANTS)/$*/stages
$(MUTANTS)/%/pass: $(MUTANTS)/%/synth.v
	rm -f $@
	$(call run_reset_equivalence,$(MUTANTS)/$*/against_rtl,$(RTL_FILES))
	$(call run_reset_equivalence,$(MUTANTS)/$*/against_patch,$(addprefix $(MUTANTS)/$*/,$(RTL_FILES)))
	touch $@

prove-mutants: $(addsuffix /pass,$(addprefix $(MUTANTS)/,$(MUTANT_PROOFS)))

# The proof must tell the detector's epoch stuck at 0, which frame_gap
# catches, from the RTL: it has to find a difference, not run out of time.
test-mutant-proof: $(MUTANTS)/channel_90/synth.v
	! $(MAKE) --no-print-directory $(MUTANTS)/channel_90/pass
	grep -qx differ $(MUTANTS)/channel_90/against_rtl/verdict
	@echo "the proof finds the epoch mutant different from the RTL, as expected"

.PRECIOUS: $(MUTANTS)/%/synth.v
.PHONY: prove-mutants test-mutant-proof

# FLOORPLAN CHECK
# The check must reject a design that breaks the targets: a small bad DEF and
# settings file have to fail it, with each broken target named.
test-check-floorplan:
	@mkdir -p $(BUILD)/flow
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/check_floorplan/bad_channel.def \
	    --settings tests/cases/check_floorplan/bad_setup.tcl \
	    $(foreach lef,$(CELL_LEF) $(SRAM_LEFS),--lef $(lef)) > $(BUILD)/flow/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for target in utilization keep-out orientation macro-place pin-side layers grid-symmetry chain-count chain-length; do \
	  grep -q "FAIL $$target" $(BUILD)/flow/check_floorplan_bad.log \
	    || { echo "check_floorplan missed the $$target fault"; cat $(BUILD)/flow/check_floorplan_bad.log; exit 1; }; \
	done
	@echo "check_floorplan rejects the bad case as expected"

# RELEASE OUTLINE
# Release 3.0 keeps release 2.1's channel die, top die and notch, and every pin
# of both levels (flow/*/pins.tcl). A copy of the top's outline whose notch has
# moved by a row and a site must fail the comparison.
OUTLINE_CASE := $(BUILD)/flow/release_outline

check-release-outline:
	$(PYTHON) scripts/release_outline.py --def $(CHANNEL)/final.def --reference flow/rim_channel/pins.tcl
	$(PYTHON) scripts/release_outline.py --def $(TOP)/final.def --reference flow/rim_top/pins.tcl

test-check-release-outline:
	@mkdir -p $(OUTLINE_CASE)
	@$(PYTHON) scripts/release_outline.py --write-def --def $(OUTLINE_CASE)/top.def --reference flow/rim_top/pins.tcl
	@$(PYTHON) scripts/release_outline.py --def $(OUTLINE_CASE)/top.def --reference flow/rim_top/pins.tcl > $(OUTLINE_CASE)/good.log \
	  || { echo "the outline check failed release 2.1's own outline"; cat $(OUTLINE_CASE)/good.log; exit 1; }
	@sed '/^DIEAREA/ s/( 2544000 1703300 ) ( 2544000 0 )/( 2539200 1707080 ) ( 2539200 0 )/' $(OUTLINE_CASE)/top.def > $(OUTLINE_CASE)/moved_notch.def
	@! cmp -s $(OUTLINE_CASE)/top.def $(OUTLINE_CASE)/moved_notch.def || { echo "the moved notch was not made"; exit 1; }
	@if $(PYTHON) scripts/release_outline.py --def $(OUTLINE_CASE)/moved_notch.def --reference flow/rim_top/pins.tcl > $(OUTLINE_CASE)/bad.log; then \
	  echo "the outline check passed a moved notch"; exit 1; fi
	@grep -q '^FAIL release notch' $(OUTLINE_CASE)/bad.log && echo "the outline check rejects the moved notch as expected"

.PHONY: check-release-outline test-check-release-outline

# CHANNEL ABSTRACT
# The top is built on the routed channel's views once the channel is routed,
# and on the placed channel's before that. Only the placed database is made
# here on demand, so that the top never starts the channel's routing.
CHANNEL_ABSTRACT_STAGE ?= $(if $(wildcard $(CHANNEL)/final.odb),final,placed)

$(CHANNEL)/abstract.stamp: $(if $(filter placed,$(CHANNEL_ABSTRACT_STAGE)),$(CHANNEL)/placed.odb) FORCE
	$(call stamp,$(CHANNEL)/$(CHANNEL_ABSTRACT_STAGE).odb flow/rim_channel/abstract.tcl $(CHANNEL_SETUP) $(CHANNEL_SDC),$(CHANNEL_ABSTRACT_STAGE) $(LAYOUT_VERSION))

$(CHANNEL)/rim_channel.lef $(CHANNEL)/rim_channel_slow.lib $(CHANNEL)/rim_channel_typ.lib $(CHANNEL)/rim_channel_fast.lib &: $(CHANNEL)/abstract.stamp
	for corner in slow typ fast; do \
	  ABSTRACT_STAGE=$(CHANNEL_ABSTRACT_STAGE) CORNER=$$corner $(LAYOUT) -log $(CHANNEL)/abstract_$$corner.log flow/rim_channel/abstract.tcl > /dev/null || exit 1; \
	done

abstract-channel: $(CHANNEL)/rim_channel.lef $(CHANNEL)/rim_channel_slow.lib $(CHANNEL)/rim_channel_typ.lib $(CHANNEL)/rim_channel_fast.lib

# TOP SYNTHESIS
TOP_SDC := $(wildcard constraints/rim_top/*.sdc) constraints/grade.sdc
CHANNEL_VIEWS := $(CHANNEL)/rim_channel.lef $(CHANNEL)/rim_channel_slow.lib

$(TOP)/synth.stamp: $(CHANNEL_VIEWS) FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(TOP_SDC) $(SIGNOFF_SDC) $(STDCELL_SLOW) $(CHANNEL_VIEWS),$(RTL_FILES) $(SYNTH_VERSION) $(RIM_GRADE))

# $(1) results folder, $(2) RTL files. Release 2.1's copy is synthesized by the same rule.
define synthesize_top
	@mkdir -p $(1)
	rm -rf $(1)/stages
	DESIGN_TOP=rim_top RESULTS_DIR=$(1) RTL_FILES="$(2)" BLACKBOXES=rim_channel \
	LIB_FILES="$(STDCELL_SLOW) $(CHANNEL)/rim_channel_slow.lib" TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(CELL_LEF) $(CHANNEL)/rim_channel.lef" SDC_FILE=constraints/rim_top/func.sdc \
	$(SYNTHESIZE) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	$(call synth_log_check,$(1)/synth.log)
	@grep -E '^(cells|registers|area|worst slack|total negative)' $(1)/synth_results.rpt
endef

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize_top,$(TOP),$(RTL_FILES))

synth-top: $(TOP)/synth.v

# Sign-off's early run of the top reads its synthesized netlist.
early-top: $(TOP)/synth.v

# TOP LAYOUT
TOP_SETUP := flow/rim_top/setup.tcl $(FLOW_LIB) $(LAYOUT_TCL)

$(TOP)/floorplan.stamp: $(TOP)/synth.v FORCE
	$(call stamp,$< $(TOP)/sync_instances.txt $(CHANNEL_VIEWS) flow/rim_top/floorplan.tcl flow/rim_top/pins.tcl $(TOP_SETUP),$(LAYOUT_VERSION))

$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.stamp
	rm -f $(TOP)/figures.txt
	$(LAYOUT) -log $(TOP)/floorplan.log flow/rim_top/floorplan.tcl > /dev/null

floorplan-top: $(TOP)/floorplan.odb

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$< flow/rim_top/pdn.tcl $(TOP_SETUP),$(LAYOUT_VERSION))

$(TOP)/pdn.odb $(TOP)/pdn.def &: $(TOP)/pdn.stamp
	$(LAYOUT) -log $(TOP)/pdn.log flow/rim_top/pdn.tcl > /dev/null

pdn-top: $(TOP)/pdn.odb

$(TOP)/global.stamp: $(TOP)/pdn.odb FORCE
	$(call stamp,$< flow/rim_top/place.tcl $(TOP_SETUP) $(TOP_SDC),$(LAYOUT_VERSION))

$(TOP)/global.odb $(TOP)/global.def &: $(TOP)/global.stamp
	PLACE_STEP=global $(LAYOUT) -log $(TOP)/global.log flow/rim_top/place.tcl > /dev/null

global-top: $(TOP)/global.odb

$(TOP)/placed.stamp: $(TOP)/global.odb FORCE
	$(call stamp,$< flow/rim_top/place.tcl $(TOP_SETUP) $(TOP_SDC),$(LAYOUT_VERSION))

$(TOP)/placed.odb $(TOP)/placed.def &: $(TOP)/placed.stamp
	PLACE_STEP=detail $(LAYOUT) -log $(TOP)/placed.log flow/rim_top/place.tcl > /dev/null

place-top: $(TOP)/placed.odb timing-top

$(TOP)/timing.stamp: $(TOP)/placed.odb FORCE
	$(call stamp,$< flow/timing.tcl $(TOP_SETUP) $(TOP_SDC),$(LAYOUT_VERSION))

$(TOP)/timing_func.rpt $(TOP)/timing_bist.rpt &: $(TOP)/timing.stamp
	for mode in func bist; do \
	  BLOCK=rim_top STAGE=placed MODE=$$mode $(LAYOUT) -log $(TOP)/timing_$$mode.log flow/timing.tcl > /dev/null || exit 1; \
	done
	@grep -h '^FIGURE' $(TOP)/timing_func.log $(TOP)/timing_bist.log

timing-top: $(TOP)/timing_func.rpt $(TOP)/timing_bist.rpt

# TOP CHECKS
$(TOP)/check.stamp: $(TOP)/placed.odb FORCE
	$(call stamp,$< flow/check.tcl $(TOP_SETUP) $(TOP_SDC),$(LAYOUT_VERSION))

$(TOP)/check.ok: $(TOP)/check.stamp
	rm -f $@
	for mode in func bist shift; do \
	  BLOCK=rim_top STAGE=placed MODE=$$mode $(LAYOUT) -log $(TOP)/check_$$mode.log flow/check.tcl > /dev/null \
	    || { grep 'CHECK FAIL' $(TOP)/check_$$mode.log; exit 1; }; \
	done
	touch $@

check-top: $(TOP)/check.ok

clean-channel:
	rm -rf $(CHANNEL)

clean-top:
	rm -rf $(TOP)

# RIM-L SYNTHESIS
# The 1024-sample derivative is synthesized from the same RTL and constraints,
# into folders of its own, at 115 MHz, its only grade. Its top boxes
# rim_channel_long with that partition's abstract views once they exist, and
# before the partition is laid out with the box's ports alone, whose timing
# synthesis then takes from a default budget.
LONG_GRADE := 115
LONG_CHANNEL := $(BUILD)/rim_channel_long
LONG_TOP := $(BUILD)/rim_top_long
SRAM_LONG_SLOW := $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LONG_LEFS := $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
                  $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
LONG_CHANNEL_VIEWS = $(wildcard $(LONG_CHANNEL)/rim_channel_long.lef $(LONG_CHANNEL)/rim_channel_long_slow.lib)

.PHONY: synth-channel-long synth-top-long clean-long

$(LONG_CHANNEL)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(CHANNEL_SDC) $(SIGNOFF_SDC) $(STDCELL_SLOW) $(SRAM_LONG_SLOW),$(RTL_FILES) $(SYNTH_VERSION) $(LONG_GRADE))

$(LONG_CHANNEL)/synth.v: $(LONG_CHANNEL)/synth.stamp
	@mkdir -p $(LONG_CHANNEL)
	rm -rf $(LONG_CHANNEL)/stages
	DESIGN_TOP=rim_channel_long RESULTS_DIR=$(LONG_CHANNEL) RTL_FILES="$(RTL_FILES)" RIM_GRADE=$(LONG_GRADE) \
	LIB_FILES="$(STDCELL_SLOW) $(SRAM_LONG_SLOW)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF) $(SRAM_LONG_LEFS)" \
	SDC_FILE=constraints/rim_channel/func.sdc \
	$(SYNTHESIZE) > $(LONG_CHANNEL)/synth.log 2>&1 || { tail -20 $(LONG_CHANNEL)/synth.log; exit 1; }
	$(call synth_log_check,$(LONG_CHANNEL)/synth.log)
	@grep -E '^(cells|registers|area|worst slack|total negative)' $(LONG_CHANNEL)/synth_results.rpt

synth-channel-long: $(LONG_CHANNEL)/synth.v

$(LONG_TOP)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(TOP_SDC) $(SIGNOFF_SDC) $(STDCELL_SLOW) $(LONG_CHANNEL_VIEWS),$(RTL_FILES) $(SYNTH_VERSION) $(LONG_GRADE))

$(LONG_TOP)/synth.v: $(LONG_TOP)/synth.stamp
	@mkdir -p $(LONG_TOP)
	rm -rf $(LONG_TOP)/stages
	DESIGN_TOP=rim_top_long RESULTS_DIR=$(LONG_TOP) RTL_FILES="$(RTL_FILES)" BLACKBOXES=rim_channel_long RIM_GRADE=$(LONG_GRADE) \
	LIB_FILES="$(STDCELL_SLOW) $(filter %.lib,$(LONG_CHANNEL_VIEWS))" TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(CELL_LEF) $(filter %.lef,$(LONG_CHANNEL_VIEWS))" SDC_FILE=constraints/rim_top/func.sdc \
	$(SYNTHESIZE) > $(LONG_TOP)/synth.log 2>&1 || { tail -20 $(LONG_TOP)/synth.log; exit 1; }
	$(call synth_log_check,$(LONG_TOP)/synth.log)
	@grep -E '^(cells|registers|area|worst slack|total negative)' $(LONG_TOP)/synth_results.rpt

synth-top-long: $(LONG_TOP)/synth.v

clean-long:
	rm -rf $(LONG_CHANNEL) $(LONG_TOP)

# NETLISTS AGAINST A REFERENCE
# An RTL change that must keep a level's function is measured on the
# synthesized netlists: each is compared with the one synthesized before the
# change, kept in REFERENCE/rim_channel/synth.v and REFERENCE/rim_top/synth.v.
# Identical files pass at once, others must be proved equal register by
# register, with macros and the boxed channel compared at their pins.
REFERENCE ?=
COMPARE := $(BUILD)/compare

ifneq ($(filter compare-netlists,$(MAKECMDGOALS)),)
ifeq ($(REFERENCE),)
$(error set REFERENCE to a folder of kept netlists)
endif
endif

.PHONY: compare-netlists test-compare-netlists

compare-netlists: $(CHANNEL)/synth.v $(TOP)/synth.v
	@$(call compare_netlists,$(COMPARE)/rim_channel,rim_channel,$(REFERENCE)/rim_channel/synth.v,$(CHANNEL)/synth.v,$(STDCELL_SLOW) $(SRAM_SLOW),clk_core)
	@$(call compare_netlists,$(COMPARE)/rim_top,rim_top,$(REFERENCE)/rim_top/synth.v,$(TOP)/synth.v,$(STDCELL_SLOW) $(abspath $(CHANNEL)/rim_channel_slow.lib),clk_core clk_adc clk_reg)

# A copy of the channel's netlist with one macro's port B enable moved to its
# port A enable must fail the comparison.
test-compare-netlists: $(CHANNEL)/synth.v
	@mkdir -p $(COMPARE)
	@awk '/^  RM_IHPSG13_2P.*g_line_buffer\[0\]/ { inside = 1 } \
	  inside && /\.A_MEN\(/ { match($$0, /\.A_MEN\([^)]*\)/); port_a = substr($$0, RSTART + 7, RLENGTH - 8) } \
	  inside && /\.B_MEN\(/ { sub(/\.B_MEN\([^)]*\)/, ".B_MEN(" port_a ")"); inside = 0 } { print }' \
	  $(CHANNEL)/synth.v > $(COMPARE)/rewired.v
	@! cmp -s $(CHANNEL)/synth.v $(COMPARE)/rewired.v || { echo "the rewired netlist was not made"; exit 1; }
	@if ( $(call compare_netlists,$(COMPARE)/bad,rim_channel,$(CHANNEL)/synth.v,$(COMPARE)/rewired.v,$(STDCELL_SLOW) $(SRAM_SLOW),clk_core) ) \
	    > $(COMPARE)/bad.log 2>&1; then \
	  echo "the netlist comparison passed a rewired macro enable"; exit 1; fi
	@$(call netlists_unequal,$(COMPARE)/bad) \
	  || { echo "the netlist comparison failed the rewired copy without finding it unequal"; tail -5 $(COMPARE)/bad.log; exit 1; }
	@echo "the netlist comparison rejects the rewired macro enable as expected"

FORCE:

# RESET CHECK
# A four-state simulation of each level from an unknown start: after the
# specification's 200 ns reset no output may be unknown. It runs on the RTL and
# on the placed channel's netlist under the top's synthesized one, and must
# reject a channel stand-in whose output register no reset reaches.
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(foreach model,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
                 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,$(SRAM_DIR)/verilog/$(model).v)
SIM_LIBRARY := $(SRAM_MODELS) $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v
CHANNEL_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rim_channel.json"))["files"]))')

xcheck: $(CHANNEL)/placed.v $(TOP)/synth.v
	@mkdir -p $(BUILD)/xcheck
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(CHANNEL_RTL) tests/xcheck/xcheck_channel_tb.sv --top xcheck_channel_tb > $(BUILD)/xcheck/channel_rtl.log 2>&1 || { tail -5 $(BUILD)/xcheck/channel_rtl.log; exit 1; }
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(RTL_FILES) tests/xcheck/xcheck_top_tb.sv --top xcheck_top_tb > $(BUILD)/xcheck/top_rtl.log 2>&1 || { tail -5 $(BUILD)/xcheck/top_rtl.log; exit 1; }
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(CHANNEL)/placed.v tests/xcheck/xcheck_channel_tb.sv --top xcheck_channel_tb > $(BUILD)/xcheck/channel_netlist.log 2>&1 || { tail -5 $(BUILD)/xcheck/channel_netlist.log; exit 1; }
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(CHANNEL)/placed.v $(TOP)/synth.v tests/xcheck/xcheck_top_tb.sv --top xcheck_top_tb > $(BUILD)/xcheck/top_netlist.log 2>&1 || { tail -5 $(BUILD)/xcheck/top_netlist.log; exit 1; }
	@grep -h 'XCHECK' $(BUILD)/xcheck/channel_rtl.log $(BUILD)/xcheck/top_rtl.log $(BUILD)/xcheck/channel_netlist.log $(BUILD)/xcheck/top_netlist.log
	@if $(SIMULATE_4STATE) tests/cases/xcheck/bad_rim_channel.sv tests/xcheck/xcheck_channel_tb.sv --top xcheck_channel_tb > $(BUILD)/xcheck/bad.log 2>&1; then \
	  echo "the reset check passed a channel with an unreset output"; exit 1; fi
	@grep -q 'XCHECK FAIL' $(BUILD)/xcheck/bad.log && echo "the reset check rejects the bad channel as expected"

# SCAN SHIFT CHECK
# Every chain of the placed channel is shifted in simulation with scan_en and
# test_mode high: what leaves a chain must be its input delayed by the length
# that the stitching recorded. A stand-in with a broken chain must fail it.
chain_lengths = awk '/^chain/ {printf "%04x\n", $$4}' $(1)
SCAN_BENCH := tests/scan/scan_shift_check.sv

$(BUILD)/scan/channel_lengths.hex: $(CHANNEL)/placed.v
	@mkdir -p $(BUILD)/scan
	$(call chain_lengths,$(CHANNEL)/scan_chains.txt) > $@

scan-check: $(BUILD)/scan/channel_lengths.hex
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(CHANNEL)/placed.v $(SCAN_BENCH) tests/scan/scan_channel_tb.sv --top scan_channel_tb \
	  +lengths=$(BUILD)/scan/channel_lengths.hex > $(BUILD)/scan/channel.log 2>&1 || { tail -5 $(BUILD)/scan/channel.log; exit 1; }
	@grep -h 'SCAN' $(BUILD)/scan/channel.log
	@if $(SIMULATE_4STATE) tests/cases/scan/bad_chain_channel.sv $(SCAN_BENCH) tests/scan/scan_channel_tb.sv --top scan_channel_tb \
	    +lengths=tests/cases/scan/bad_chain_lengths.hex > $(BUILD)/scan/bad.log 2>&1; then \
	  echo "the scan check passed a broken chain"; exit 1; fi
	@grep -q 'SCAN FAIL' $(BUILD)/scan/bad.log && echo "the scan check rejects the broken chain as expected"

# The routed netlists of both levels: the top's 21 chains, of which chains 4n
# to 4n+3 run through channel n.
$(BUILD)/scan/top_lengths.hex: $(CHANNEL)/final.v $(TOP)/final.v
	@mkdir -p $(BUILD)/scan
	{ for channel in 0 1 2 3; do $(call chain_lengths,$(CHANNEL)/scan_chains.txt); done; \
	  $(call chain_lengths,$(TOP)/scan_chains.txt); } > $@

scan-check-final: $(BUILD)/scan/top_lengths.hex
	$(SIMULATE_4STATE) $(SIM_LIBRARY) $(CHANNEL)/final.v $(TOP)/final.v $(SCAN_BENCH) tests/scan/scan_top_tb.sv --top scan_top_tb \
	  +lengths=$(BUILD)/scan/top_lengths.hex > $(BUILD)/scan/top.log 2>&1 || { tail -5 $(BUILD)/scan/top.log; exit 1; }
	@grep -h 'SCAN' $(BUILD)/scan/top.log

# OWN SIGN-OFF CHECKS
# Targets that the sign-off command does not measure. Each check reads finished
# results, starts no stage, and has a bad case in tests/cases that must fail it.
TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(CHANNEL)/rim_channel.lef
CHANNEL_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
OWN_CHECKS := $(BUILD)/owncheck

.PHONY: check-top-floorplan test-check-top check-current-density test-check-current-density \
        power-split test-power-split check-clock-hierarchy test-check-clock-hierarchy check-macro-clock test-check-macro-clock

check-top-floorplan:
	$(PYTHON) scripts/check_top.py --def $(TOP)/final.def --abstract $(TOP)/rim_top.lef $(foreach lef,$(TOP_LEFS),--lef $(lef))

test-check-top:
	@mkdir -p $(OWN_CHECKS)
	@if $(PYTHON) scripts/check_top.py --def tests/cases/check_top/bad_top.def --abstract tests/cases/check_top/bad_rim_top.lef \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) tests/cases/check_top/rim_channel.lef,--lef $(lef)) > $(OWN_CHECKS)/check_top_bad.log 2>&1; then \
	  echo "check_top passed a bad top"; exit 1; fi
	@for target in outline orientation channel notch pin-edge taps tap-reach tap-abstract layers; do \
	  grep -q "FAIL $$target" $(OWN_CHECKS)/check_top_bad.log \
	    || { echo "check_top missed the $$target fault"; cat $(OWN_CHECKS)/check_top_bad.log; exit 1; }; \
	done
	@echo "check_top rejects the bad case as expected"

# Current density and the scaled static drop of one level (LEVEL, laid out in
# CURRENT_DEF), from a whole sign-off run of it. The top's drop adds the channel's own.
SIGNOFF_RUN ?= $(BUILD)/signoff/$(LEVEL)_full
CHANNEL_RUN ?= $(BUILD)/signoff/rim_channel_full
CURRENT_DEF ?= $(BUILD)/$(LEVEL)/final.def

check-current-density:
	$(if $(filter rim_top rim_channel,$(LEVEL)),,$(error set LEVEL to rim_top or rim_channel))
	$(PYTHON) scripts/check_current_density.py --level $(LEVEL) --run $(SIGNOFF_RUN) --channel-run $(CHANNEL_RUN) \
	  --current-def $(CURRENT_DEF) \
	  $(foreach lef,$(if $(filter rim_top,$(LEVEL)),$(TOP_LEFS),$(CHANNEL_LEFS)),--lef $(lef))

DENSITY_CASE := tests/cases/check_current_density

test-check-current-density:
	@mkdir -p $(OWN_CHECKS)
	@if $(PYTHON) scripts/check_current_density.py --level rim_channel --run $(DENSITY_CASE)/bad_run \
	    --current-def $(DENSITY_CASE)/current.def $(foreach lef,$(CHANNEL_LEFS),--lef $(lef)) \
	    > $(OWN_CHECKS)/density_bad.log 2>&1; then \
	  echo "check_current_density passed a bad run"; exit 1; fi
	@if $(PYTHON) scripts/check_current_density.py --level rim_channel --run $(DENSITY_CASE)/broken_run \
	    --def $(DENSITY_CASE)/bad_run/layout/final.def $(foreach lef,$(CHANNEL_LEFS),--lef $(lef)) \
	    >> $(OWN_CHECKS)/density_bad.log 2>&1; then \
	  echo "check_current_density passed an unreadable current file"; exit 1; fi
	@for fault in layout load segment "em: Metal1" "em: Via1" drop parse; do \
	  grep -q "FAIL $$fault" $(OWN_CHECKS)/density_bad.log \
	    || { echo "check_current_density missed the $$fault fault"; cat $(OWN_CHECKS)/density_bad.log; exit 1; }; \
	done
	@echo "check_current_density rejects the bad runs as expected"

# Power of one level's sign-off run (RUN) by group of cells, closed against the
# run's total. The top counts each partition with the power of CHANNEL_RUN.
POWER_SPLIT_OUT ?= $(RUN)/power_split.txt

power-split:
	$(if $(filter rim_top rim_channel,$(LEVEL)),,$(error set LEVEL to rim_top or rim_channel))
	$(if $(RUN),,$(error set RUN to a sign-off run folder))
	$(PYTHON) scripts/power_split.py --run $(RUN) $(if $(filter rim_top,$(LEVEL)),--channel-run $(CHANNEL_RUN)) \
	  > $(POWER_SPLIT_OUT) || { cat $(POWER_SPLIT_OUT); exit 1; }
	@cat $(POWER_SPLIT_OUT)

# Copies of a channel run's tables, one with a cell that no group takes and one
# with a flop's power raised by 0.1 mW, must each fail. The untouched run must pass.
POWER_SPLIT_CASE ?= $(BUILD)/signoff/rim_channel_125
POWER_SPLIT_FILES := power/instances.tsv power/unannotated.txt power/power.log power/*.sdc \
                     activity/activity.tcl layout/final.v report.json
SPLIT_CHECKS := $(OWN_CHECKS)/power_split

test-power-split:
	@rm -rf $(SPLIT_CHECKS) && mkdir -p $(SPLIT_CHECKS)
	@$(PYTHON) scripts/power_split.py --run $(POWER_SPLIT_CASE) > $(SPLIT_CHECKS)/good.log 2>&1 \
	  || { echo "power_split failed the untouched run"; cat $(SPLIT_CHECKS)/good.log; exit 1; }
	@for fault in unknown_cell closure; do \
	  mkdir -p $(SPLIT_CHECKS)/$$fault; \
	  (cd $(POWER_SPLIT_CASE) && cp --parents $(POWER_SPLIT_FILES) $(abspath $(SPLIT_CHECKS))/$$fault); \
	done
	@awk -F'\t' -v OFS='\t' '!done && $$2 == "sg13g2_nand2_1" { $$2 = "sg13g2_nand9_1"; done = 1 } { print }' \
	  $(POWER_SPLIT_CASE)/power/instances.tsv > $(SPLIT_CHECKS)/unknown_cell/power/instances.tsv
	@awk -F'\t' -v OFS='\t' '!done && $$2 == "sg13g2_sdfrbpq_1" { $$3 += 1e-4; $$6 += 1e-4; done = 1 } { print }' \
	  $(POWER_SPLIT_CASE)/power/instances.tsv > $(SPLIT_CHECKS)/closure/power/instances.tsv
	@instance=$$(awk -F'\t' '$$2 == "sg13g2_nand2_1" { print $$1; exit }' $(POWER_SPLIT_CASE)/power/instances.tsv); \
	  if $(PYTHON) scripts/power_split.py --run $(SPLIT_CHECKS)/unknown_cell > $(SPLIT_CHECKS)/unknown_cell.log 2>&1; then \
	    echo "power_split passed an unknown cell"; exit 1; fi; \
	  grep -qF "FAIL class: instance $$instance has the cell sg13g2_nand9_1" $(SPLIT_CHECKS)/unknown_cell.log \
	    || { echo "power_split did not name $$instance and its cell"; cat $(SPLIT_CHECKS)/unknown_cell.log; exit 1; }
	@if $(PYTHON) scripts/power_split.py --run $(SPLIT_CHECKS)/closure > $(SPLIT_CHECKS)/closure.log 2>&1; then \
	  echo "power_split passed a broken closure"; exit 1; fi
	@grep -q "^FAIL closure" $(SPLIT_CHECKS)/closure.log \
	  || { echo "power_split missed the broken closure"; cat $(SPLIT_CHECKS)/closure.log; exit 1; }
	@echo "power_split rejects the unknown cell and the broken closure as expected"

# Clock arrival at the registers of the top and of each channel copy, in the
# flat timing session of the routed levels at the slow and fast corners.
check-clock-hierarchy:
	@mkdir -p $(OWN_CHECKS)
	status=0; for corner in slow fast; do \
	  CORNER=$$corner MODE=func $(LAYOUT) -log $(OWN_CHECKS)/clock_hierarchy_$$corner.log scripts/check_clock_hierarchy.tcl > /dev/null || status=1; \
	  echo "$$corner corner:"; grep -h '^CLOCK\|Error' $(OWN_CHECKS)/clock_hierarchy_$$corner.log || status=1; \
	done; exit $$status

# SRAM clocks against their read and launch registers: every SRAM clock pin
# of the routed channel must come no later than the earliest register that its
# DOUT pins feed, and no later than the earliest register that launches into
# its inputs, in func and bist at both corners. A lead or a lag just above the
# worst one measured must fail that pin.
MACRO_CLOCK_SESSIONS := func:slow func:fast bist:slow bist:fast
macro_clock = MODE=$(1) CORNER=$(2) $(3) $(LAYOUT) -log $(OWN_CHECKS)/$(4).log scripts/check_macro_clock.tcl > /dev/null

check-macro-clock:
	@mkdir -p $(OWN_CHECKS)
	@for file in $(CHANNEL)/final.odb $(CHANNEL)/rim_channel_slow.spef $(CHANNEL)/rim_channel_fast.spef; do \
	  test -s $$file || { echo "macro clock check: $$file is missing, run make views-channel first"; exit 1; }; done
	status=0; for session in $(MACRO_CLOCK_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  $(call macro_clock,$$mode,$$corner,,macro_clock_$${mode}_$$corner) || status=1; \
	  grep -h '^MACRO.*\(PASS\|FAIL\|SRAM_HOLD\)' $(OWN_CHECKS)/macro_clock_$${mode}_$$corner.log || { echo "no result for $$session"; status=1; }; \
	done; exit $$status

# $(1) session, $(2) field of the summary line, $(3) variable, $(4) name
define macro_clock_bad
	@worst=$$(awk '/^MACRO $(subst :, ,$(1)) (PASS|FAIL):/ { printf "%.4f", $$$(2) + 0.0005 }' \
	    $(OWN_CHECKS)/macro_clock_$(subst :,_,$(1)).log | head -1); \
	  test -n "$$worst" || { echo "no worst $(4) in the macro clock check"; exit 1; }; \
	  if $(call macro_clock,$(firstword $(subst :, ,$(1))),$(lastword $(subst :, ,$(1))),$(3)=$$worst,macro_clock_bad_$(4)); then \
	    echo "the macro clock check passed a $(4) of $$worst ns, above the worst"; exit 1; fi; \
	  grep -q '^MACRO $(subst :, ,$(1)) FAIL ' $(OWN_CHECKS)/macro_clock_bad_$(4).log \
	    && echo "the macro clock check fails at a $(4) of $$worst ns, as expected"
endef

test-check-macro-clock: check-macro-clock
	$(call macro_clock_bad,func:slow,11,MACRO_CLOCK_LEAD,lead)
	$(call macro_clock_bad,func:fast,18,MACRO_CLOCK_LAG,lag)

test-check-clock-hierarchy:
	@mkdir -p $(OWN_CHECKS)
	@if CLOCK_DESIGN=tests/cases/check_clock_hierarchy/bad_design.tcl $(LAYOUT) -log $(OWN_CHECKS)/clock_hierarchy_bad.log \
	    scripts/check_clock_hierarchy.tcl > /dev/null 2>&1; then \
	  echo "the clock check passed a channel copy on a delayed clock"; exit 1; fi
	@grep -q '^CLOCK FAIL u_ch2' $(OWN_CHECKS)/clock_hierarchy_bad.log \
	  || { echo "the clock check missed the delayed copy"; grep -h '^CLOCK\|Error' $(OWN_CHECKS)/clock_hierarchy_bad.log; exit 1; }
	@echo "the clock check rejects the delayed copy as expected"

# RELEASE 3.0 COMPARISON
# Release 4.0 claims release 3.0's function at every port. Release 3.0's
# sources come from its commit into the build folder. Every unit that changed
# with its ports kept is proved equal to its release 3.0 source from reset,
# and both releases of the top run side by side under the bench.
RELEASE_3_0 := 13eb392
OLD_RTL_DIR := $(COMPARE)/release_3_0/rtl
old_rtl_files = $(sort $(wildcard $(OLD_RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(OLD_RTL_DIR)/*.sv)))

# Release 3.0 lacks the register port's record of an answered request, which
# a core reset could otherwise take as a new one. The reference takes that mend
# too, so every comparison holds the rest of the design to release 3.0.
$(OLD_RTL_DIR)/files.txt: tests/release_3_0/answered_request.patch
	rm -rf $(OLD_RTL_DIR) && mkdir -p $(OLD_RTL_DIR)
	git ls-tree --name-only $(RELEASE_3_0) rtl/ > $@.new
	for file in $$(cat $@.new); do git show $(RELEASE_3_0):$$file > $(OLD_RTL_DIR)/$$(basename $$file) || exit 1; done
	patch -s -p1 -d $(OLD_RTL_DIR) < $<
	mv $@.new $@

# UNIT EQUIVALENCE
# Each unit is proved with test_mode held low, because in scan test every gate
# is open and a bank that release 3.0 loaded on a condition loads on every
# edge. rim_bist_collar and rim_bist_ctrl gained a test_mode port in release
# 4.0, so they are proved inside rim_channel and rim_top. rim_channel is
# proved with its units as black boxes, each of them proved on its own or
# unchanged since release 3.0, and rim_top with the four channels boxed. A
# flat rim_channel found no answer in 1800 s.
#
# In rim_readout, rim_buffer_ctrl and rim_capture a reset that ends on a clock
# edge lets a gated bank load on that edge, where release 3.0 held it. These
# units and the detector (no answer in 900 s otherwise) are proved with such
# an edge taken as settled (race: hold), because the reset synchronizers end
# every reset after an edge and the timing checks hold recovery and removal.
# The top, whose resets pass through those synchronizers, needs no such
# setting.
RELEASE_UNITS := line_buffer_ram state_store_ram rim_channel_regs rim_correlator rim_detector rim_readout \
                 rim_buffer_ctrl rim_global_regs rim_packer rim_sequencer rim_capture rim_reg_port rim_channel rim_top
RELEASE_RESULTS := $(foreach unit,$(RELEASE_UNITS),$(COMPARE)/equivalence/$(unit)/result.txt)

# The correlator alone differs from release 3.0 at its ports: release 3.0
# takes a template load only with a sample or a cosine phase, release 4.0
# on any load. The detector drives load as a sample with its first flag, so
# the difference cannot reach the detector, whose proof covers it there.
RELEASE_DIFFERENT := rim_correlator

$(COMPARE)/equivalence/%/result.txt: RELEASE_DIR = $(COMPARE)/equivalence/$*
$(COMPARE)/equivalence/%/result.txt: RELEASE_UNIT = $*
$(COMPARE)/equivalence/%/result.txt: RELEASE_OLD_RTL = $(old_rtl_files)
$(COMPARE)/equivalence/%/result.txt: RELEASE_NEW_RTL = $(RTL_FILES)
$(COMPARE)/equivalence/%/result.txt: RELEASE_LIBS = $(STDCELL_SLOW) $(SRAM_SLOW)
$(COMPARE)/equivalence/%/result.txt: RELEASE_CLOCKS = clk
$(COMPARE)/equivalence/%/result.txt: RELEASE_RESETS = rst_n: 0
$(COMPARE)/equivalence/%/result.txt: RELEASE_CONSTANTS = test_mode: 0
$(COMPARE)/equivalence/%/result.txt: RELEASE_RACE = free
$(COMPARE)/equivalence/%/result.txt: RELEASE_CONTROL_RULE = on
$(COMPARE)/equivalence/%/result.txt: RELEASE_BUDGET = 1800
$(COMPARE)/equivalence/%/result.txt: RELEASE_BOXES =

$(foreach unit,rim_global_regs rim_packer rim_sequencer,$(COMPARE)/equivalence/$(unit)/result.txt): RELEASE_CLOCKS = clk_core
$(foreach unit,rim_global_regs rim_packer rim_sequencer,$(COMPARE)/equivalence/$(unit)/result.txt): RELEASE_RESETS = core_reset_n: 0
$(foreach unit,rim_readout rim_buffer_ctrl rim_detector,$(COMPARE)/equivalence/$(unit)/result.txt): RELEASE_RACE = hold

$(COMPARE)/equivalence/rim_capture/result.txt: RELEASE_CLOCKS = clk_core clk_adc
$(COMPARE)/equivalence/rim_capture/result.txt: RELEASE_RESETS = core_reset_n: 0, adc_reset_n: 0
$(COMPARE)/equivalence/rim_capture/result.txt: RELEASE_RACE = hold
$(COMPARE)/equivalence/rim_capture/result.txt: RELEASE_CONTROL_RULE = off
$(COMPARE)/equivalence/rim_reg_port/result.txt: RELEASE_CLOCKS = clk_core clk_reg
$(COMPARE)/equivalence/rim_reg_port/result.txt: RELEASE_RESETS = core_reset_n: 0, reg_reset_n: 0
$(COMPARE)/equivalence/rim_reg_port/result.txt: RELEASE_CONTROL_RULE = off
$(COMPARE)/equivalence/rim_channel/result.txt: RELEASE_CLOCKS = clk_core
$(COMPARE)/equivalence/rim_channel/result.txt: RELEASE_RESETS = rst_core_n: 0
$(COMPARE)/equivalence/rim_channel/result.txt: RELEASE_CONSTANTS = test_mode: 0, scan_en: 0
$(COMPARE)/equivalence/rim_channel/result.txt: RELEASE_BOXES = line_buffer_ram state_store_ram rim_channel_regs rim_detector \
  rim_readout rim_buffer_ctrl rim_highpass rim_forward rim_smoother
$(COMPARE)/equivalence/rim_top/result.txt: RELEASE_CLOCKS = clk_core clk_adc clk_reg
$(COMPARE)/equivalence/rim_top/result.txt: RELEASE_RESETS = rst_core_n: 0, rst_adc_n: 0, rst_reg_n: 0
$(COMPARE)/equivalence/rim_top/result.txt: RELEASE_CONSTANTS = test_mode: 0, scan_en: 0
$(COMPARE)/equivalence/rim_top/result.txt: RELEASE_CONTROL_RULE = off
$(COMPARE)/equivalence/rim_top/result.txt: RELEASE_BOXES = rim_channel

# A release 4.0 packer whose write gate misses the flush must fail the release leg.
BAD_PACKER_DIR := $(COMPARE)/equivalence/bad_rim_packer

$(BAD_PACKER_DIR)/rim_packer.sv: rtl/rim_packer.sv
	@mkdir -p $(dir $@)
	sed 's/((|lane_write) || flush || !core_reset_n)/((|lane_write) || !core_reset_n)/' $< > $@
	@! cmp -s $< $@ || { echo "the bad copy of rim_packer.sv was not made"; exit 1; }

$(BAD_PACKER_DIR)/result.txt: RELEASE_UNIT = rim_packer
$(BAD_PACKER_DIR)/result.txt: RELEASE_DIR = $(BAD_PACKER_DIR)/run
$(BAD_PACKER_DIR)/result.txt: RELEASE_NEW_RTL = $(filter-out rtl/rim_packer.sv,$(RTL_FILES)) $(BAD_PACKER_DIR)/rim_packer.sv
$(BAD_PACKER_DIR)/result.txt: RELEASE_CLOCKS = clk_core
$(BAD_PACKER_DIR)/result.txt: RELEASE_RESETS = core_reset_n: 0

$(RELEASE_RESULTS): $(COMPARE)/equivalence/%/result.txt: $(OLD_RTL_DIR)/files.txt $(RTL_FILES)
	$(release_equivalence)

$(BAD_PACKER_DIR)/result.txt: $(OLD_RTL_DIR)/files.txt $(BAD_PACKER_DIR)/rim_packer.sv
	$(release_equivalence)

# Every leg must exit 0, but for the release leg of a unit in
# RELEASE_DIFFERENT, which must exit 1. Exit 2 is no answer, never a pass.
compare-release-3-0: $(RELEASE_RESULTS) $(BAD_PACKER_DIR)/result.txt
	@cat $(RELEASE_RESULTS) > $(COMPARE)/equivalence/summary.tsv
	@awk -F'\t' -v different=" $(RELEASE_DIFFERENT) " ' \
	  { expected = ($$1 == "release" && index(different, " " $$2 " ")) ? 1 : 0; \
	    printf "%-10s %-17s exit %s %8s s  %s\n", $$1, $$2, $$3, $$4, substr($$5, 1, 60); \
	    if ($$3 != expected) { print "FAIL " $$1 " leg of " $$2 ": exit " $$3 ", expected " expected; failed = 1 } } \
	  END { exit failed }' $(COMPARE)/equivalence/summary.tsv
	@awk -F'\t' '$$1 == "release" && $$3 == 1 { found = 1 } END { exit !found }' $(BAD_PACKER_DIR)/result.txt \
	  || { echo "the release leg passed a packer whose write gate misses the flush"; exit 1; }
	@echo "the release leg rejects the bad packer as expected"

# LOCKSTEP
# A wrapper named rim_top holds release 4.0's top and release 3.0's, each with
# its modules renamed, and hands release 4.0's outputs to the bench. Release
# 4.0 keeps the name rim_pkg, which the bench imports. The wrapper compares
# every output on every edge of the three clocks once the resets have acted.
# The bench's twelve runs go first as the bench runs them, then from random
# start states, then with extra random resets, which the bench itself cannot
# follow. A release 3.0 copy that holds reg_rdata after the acknowledge
# (tests/lockstep/held_read_data.patch) must fail the comparison.
LOCKSTEP := $(COMPARE)/lockstep
LOCKSTEP_SEEDS ?= 11 12 13
LOCKSTEP_RESET_SEEDS ?= 21 22 23
LOCKSTEP_RESETS ?= 4
LOCKSTEP_BAD_RUN ?= regs
NEW_RENAMED := $(LOCKSTEP)/release_4_0
OLD_RENAMED := $(LOCKSTEP)/release_3_0
HELD_RENAMED := $(LOCKSTEP)/held_read_data

$(NEW_RENAMED)/files.txt: $(RTL_FILES) scripts/rename_modules.py
	rm -rf $(NEW_RENAMED)
	$(PYTHON) scripts/rename_modules.py --prefix release4_ --keep rim_pkg --out $(NEW_RENAMED) $(RTL_FILES)
	ls $(NEW_RENAMED)/*.sv > $@

$(OLD_RENAMED)/files.txt: $(OLD_RTL_DIR)/files.txt scripts/rename_modules.py
	rm -rf $(OLD_RENAMED)
	$(PYTHON) scripts/rename_modules.py --prefix release3_ --out $(OLD_RENAMED) $(old_rtl_files)
	ls $(OLD_RENAMED)/*.sv > $@

$(HELD_RENAMED)/files.txt: $(OLD_RTL_DIR)/files.txt tests/lockstep/held_read_data.patch scripts/rename_modules.py
	rm -rf $(HELD_RENAMED) && mkdir -p $(HELD_RENAMED)/source
	cp $(old_rtl_files) $(HELD_RENAMED)/source
	patch -s -p1 -d $(HELD_RENAMED)/source < tests/lockstep/held_read_data.patch
	$(PYTHON) scripts/rename_modules.py --prefix release3_ --out $(HELD_RENAMED)/rtl $(HELD_RENAMED)/source/*.sv
	ls $(HELD_RENAMED)/rtl/*.sv > $@

lockstep = LOCKSTEP_DIR=$(LOCKSTEP)/$(1) NEW_RTL=$(NEW_RENAMED) OLD_RTL=$(2) JOBS=$(THREADS) $(3) scripts/lockstep.sh

compare-lockstep: $(NEW_RENAMED)/files.txt $(OLD_RENAMED)/files.txt $(HELD_RENAMED)/files.txt
	@status=0; \
	$(call lockstep,releases,$(OLD_RENAMED),SEEDS=fixed) || status=1; \
	$(call lockstep,releases,$(OLD_RENAMED),SEEDS="$(LOCKSTEP_SEEDS)") || status=1; \
	$(call lockstep,releases,$(OLD_RENAMED),SEEDS="$(LOCKSTEP_RESET_SEEDS)" RESETS=$(LOCKSTEP_RESETS)) || status=1; \
	if $(call lockstep,held_read_data,$(HELD_RENAMED)/rtl,SEEDS=fixed RUNS=$(LOCKSTEP_BAD_RUN)) > $(LOCKSTEP)/held_read_data.log 2>&1; then \
	  cat $(LOCKSTEP)/held_read_data.log; echo "the lockstep comparison passed a release 3.0 copy that holds reg_rdata"; status=1; \
	elif grep -q 'LOCKSTEP FAIL at .* reg_rdata is' $(LOCKSTEP)/held_read_data.log; then \
	  echo "the lockstep comparison rejects the copy that holds reg_rdata as expected"; \
	else \
	  cat $(LOCKSTEP)/held_read_data.log; echo "the copy that holds reg_rdata failed, but not at reg_rdata"; status=1; \
	fi; \
	exit $$status

.PHONY: compare-release-3-0 compare-lockstep

# SIGN-OFF
# Both levels from synthesis to GDS with their hand-off views, spare reports
# and pictures, the sign-off command on each level at both grades (the
# channel's first, into the folders that the top's levels checks read), and
# our own checks. A level's two sign-offs run side by side, and the top is laid
# out beside the channel's. The strict antenna checks, which run on one core
# for 10 to 15 minutes each, go beside the sign-off runs. Every step runs even
# when an earlier one fails, and the target fails if any did. A release passes
# SIGNOFF_FLAGS=--release, and then also runs drc-extra on both levels.
SIGNOFF_JOBS ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
signoff_pair = signoff run signoff/$(1)_125.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$(1)_125.log 2>&1 & grade_125=$$!; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$(1).log 2>&1 || status=1; \
	wait $$grade_125 || status=1; \
	tail -n 4 $(BUILD)/signoff_$(1)_125.log $(BUILD)/signoff_$(1).log

signoff:
	status=0; \
	$(MAKE) gds-channel views-channel picture-channel || status=1; \
	$(MAKE) antenna-strict-channel > $(BUILD)/antenna_strict_channel.log 2>&1 & antenna_channel=$$!; \
	$(MAKE) gds-top views-top picture-top flat-timing > $(BUILD)/top_layout.log 2>&1 & top_layout=$$!; \
	$(call signoff_pair,rim_channel); \
	wait $$top_layout || { status=1; tail -20 $(BUILD)/top_layout.log; }; \
	$(MAKE) antenna-strict-top > $(BUILD)/antenna_strict_top.log 2>&1 & antenna_top=$$!; \
	$(if $(filter --release,$(SIGNOFF_FLAGS)),$(MAKE) drc-extra-levels > $(BUILD)/drc_extra.log 2>&1 & drc_extra=$$!;) \
	$(call signoff_pair,rim_top); \
	$(MAKE) -k handoff || status=1; \
	wait $$antenna_channel || status=1; \
	wait $$antenna_top || status=1; \
	$(if $(filter --release,$(SIGNOFF_FLAGS)),wait $$drc_extra || status=1; cat $(BUILD)/drc_extra.log;) \
	for log in antenna_strict_channel antenna_strict_top; do \
	  grep -h '^ANTENNA' $(BUILD)/$$log.log || status=1; \
	done; \
	for level in rim_channel rim_top; do \
	  $(MAKE) -k spare-report check-scan-chains picture-spares LEVEL=$$level || status=1; \
	done; \
	$(MAKE) -k xcheck scan-check scan-check-final check-top-floorplan check-release-outline check-clock-hierarchy \
	  check-macro-clock test-check-macro-clock equiv-final test-units test-open-gates compare-release-3-0 compare-lockstep || status=1; \
	for grade in _125 ""; do \
	  $(MAKE) power-split LEVEL=rim_channel RUN=$(BUILD)/signoff/rim_channel$$grade || status=1; \
	  $(MAKE) power-split LEVEL=rim_top RUN=$(BUILD)/signoff/rim_top$$grade CHANNEL_RUN=$(BUILD)/signoff/rim_channel$$grade || status=1; \
	done; \
	$(MAKE) test-power-split || status=1; \
	$(MAKE) check-current-density LEVEL=rim_channel SIGNOFF_RUN=$(BUILD)/signoff/rim_channel_125 CHANNEL_RUN=$(BUILD)/signoff/rim_channel_125 || status=1; \
	$(MAKE) check-current-density LEVEL=rim_top SIGNOFF_RUN=$(BUILD)/signoff/rim_top_125 CHANNEL_RUN=$(BUILD)/signoff/rim_channel_125 || status=1; \
	exit $$status

# KIT'S EXTRA RULES
# A release of over 10,000 cells leaves the kit's extra DRC rules out, the
# metal slit rules among them. Both levels' configurations turn them on, so a
# sign-off run of drc alone without --release runs them on the same GDS. The
# layout is the same at both grades. The top's run needs the channel's
# sign-off report, which holds the channel's GDS to its drc and lvs.
DRC_EXTRA_JOBS ?= $(SIGNOFF_JOBS)

drc-extra:
	@test -n "$(LEVEL)" || { echo "drc-extra needs LEVEL=rim_channel or LEVEL=rim_top"; exit 1; }
	signoff run signoff/$(LEVEL).toml --only drc -v -j $(DRC_EXTRA_JOBS) --out $(BUILD)/signoff/$(LEVEL)_drc \
	  > $(BUILD)/signoff_$(LEVEL)_drc.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|FAIL|PASS) +drc|^SIGNOFF' $(BUILD)/signoff_$(LEVEL)_drc.log; \
	  if grep -q 'extra rules were not run' $(BUILD)/signoff_$(LEVEL)_drc.log; then \
	    echo "drc-extra: the kit's extra rules did not run on $(LEVEL)"; status=1; \
	  fi; \
	  exit $$status

drc-extra-levels:
	status=0; \
	$(MAKE) drc-extra LEVEL=rim_channel > $(BUILD)/drc_extra_rim_channel.log 2>&1 & channel=$$!; \
	$(MAKE) drc-extra LEVEL=rim_top > $(BUILD)/drc_extra_rim_top.log 2>&1 || status=1; \
	wait $$channel || status=1; \
	cat $(BUILD)/drc_extra_rim_channel.log $(BUILD)/drc_extra_rim_top.log; \
	exit $$status

.PHONY: drc-extra drc-extra-levels

# LATER STAGES
# Clock tree, routing, GDS and hand-off views of each level.
-include flow/rim_channel/rules.mk
-include flow/rim_top/rules.mk
-include flow/antenna.mk
-include flow/handoff.mk
include flow/spares.mk
