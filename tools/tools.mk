# SYNTHESIS
# gatesyn runs tools/synth.tcl on the variables that the Makefile exports.
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null | head -1)

# A constraint line that synthesis could not run (SDC-002) fails the stage.
define synth_log_check
	@if grep -q 'SDC-002' $(1); then grep 'SDC-002' $(1); echo "synthesis could not read every constraint"; exit 1; fi
endef

# CELL MAPPING
# gatesyn maps a small module onto a library less the cells listed in a file,
# one name a line: the ECO's new cones onto the spare cells' types.
# $(1) top module, $(2) Liberty, $(3) cells left out, $(4) netlist, $(5) sources
define map_cells
	gatesyn --top $(1) --lib $(2) $$(sed 's/^/--dont-use /' $(3)) -o $(4) $(5) > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }
	grep -h 'FLOW-040' $(4).log
endef

# LAYOUT
# laypnr takes the flow's OpenROAD scripts, on a pinned thread count. What it
# has beyond OpenROAD's commands is in tools/layout.tcl, which each level's
# setup sources from LAYOUT_TCL.
LAYOUT = laypnr -threads $(THREADS) -no_splash -no_init -exit
LAYOUT_VERSION = $(shell laypnr -version 2>/dev/null | head -1)
LAYOUT_TCL := $(abspath tools/layout.tcl)
export LAYOUT_TCL

# EQUIVALENCE
# gatesyn writes the RTL as a flat reference without the scan outputs, with
# the modules of EQUIV_BOXES as black boxes (a level built on hardened
# partitions), and eqcheck proves the netlist (scan outputs made inner wires,
# scan_en held low) against it. eqcheck refuses inputs in its working folder and paths through a
# link, so it runs in the real build folder with its inputs one folder below.
comma := ,
empty :=
space := $(empty) $(empty)
equiv_quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/stages
	gatesyn ref --top $(EQUIV_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_DROP),--remove-port '$(port)') $(foreach box,$(EQUIV_BOXES),--blackbox $(box)) \
	  -o $(EQUIV_DIR)/ref/reference.v $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/net/netlist.v $(EQUIV_DROP)
	{ echo "input_paths:"; \
	  echo "  - ['ref/reference.v', 'ref/reference.v.boxes']"; \
	  echo "  - ['net/netlist.v', 'ref/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQUIV_TOP)'"; \
	  echo "verilog_design2_top: '$(EQUIV_TOP)'"; \
	  echo "liberty_files: [$(call equiv_quoted,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "reset: {$(EQUIV_RESETS)}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call equiv_quoted,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/run.log
endef


# FOUR-STATE SIMULATION
# poppy simulates in four states from an unknown start; the kit's cells run
# from their own models without timing, and the SRAMs from their functional
# models.
SIMULATE_4STATE = poppy sim -nospecify -DFUNCTIONAL
