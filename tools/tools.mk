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


# MUTANT PROOFS
# eqcheck proves a netlist (EQUIV_NETLIST) equal to the RTL reference of the
# sources $(2) at every port, both designs taken from two ticks of reset (mode
# reset), with test_mode and scan_en held low, so the claim covers function
# and not scan. $(1) is the work folder. Its file verdict reads equal, differ
# or open, and only equal passes: no answer within the budget fails as a
# difference does.
EQUIV_BUDGET ?= 1800

define run_reset_equivalence
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	cp -r $(EQUIV_STAGES) $(1)/stages
	gatesyn ref --top $(EQUIV_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/ref/reference.v $(2) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py $(EQUIV_NETLIST) $(1)/net/netlist.v scan_out
	{ echo "input_paths:"; \
	  echo "  - ['ref/reference.v', 'ref/reference.v.boxes']"; \
	  echo "  - ['net/netlist.v', 'ref/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQUIV_TOP)'"; \
	  echo "verilog_design2_top: '$(EQUIV_TOP)'"; \
	  echo "liberty_files: [$(call equiv_quoted,$(EQUIV_LIBS))]"; \
	  echo "mode: reset"; \
	  echo "reset: {$(EQUIV_RESETS)}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call equiv_quoted,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {test_mode: 0, scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "trace_vcd: 'difference.vcd'"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  case $$status in 0) echo equal;; 1) echo differ;; *) echo open;; esac > verdict; \
	  grep -h 'Verdict' run.log || tail -5 run.log; exit $$status; }
endef

# NETLIST AGAINST NETLIST
# Identical netlists pass on cmp. Others go to eqcheck, register by register
# (--paired, mode strict), with macros and boxed partitions compared at their
# pins. It pairs a box whose instance path moved by its connections and lists
# it under registers.renamed in report.json. Only exit 0 passes, so no answer
# (exit 2) fails too.
# $(1) work folder, $(2) top, $(3) reference netlist, $(4) netlist,
# $(5) Liberty files, $(6) clocks
compare_netlists = \
	if cmp -s $(3) $(4); then echo "$(2): netlists identical"; else \
	  rm -rf $(1) && mkdir -p $(1)/in && cp $(3) $(1)/in/reference.v && cp $(4) $(1)/in/netlist.v \
	  && ( cd "$$(realpath $(1))" && eqcheck in/reference.v in/netlist.v --top $(2) $(foreach lib,$(5),--lib $(lib)) \
	       --paired $(foreach clock,$(6),--clock $(clock)) --threads $(THREADS) --report report.json --log eqcheck.log \
	       > run.log 2>&1 ) \
	  && grep -h '^EQUIVALENT' $(1)/run.log | sed 's/^/$(2): /' \
	  || { tail -20 $(1)/run.log; exit 1; }; \
	fi

# The comparison in $(1) ended on a difference, rather than on no answer or an error.
netlists_unequal = grep -q '^NOT-EQUIVALENT' $(1)/run.log

# FOUR-STATE SIMULATION
# poppy simulates in four states from an unknown start; the kit's cells run
# from their own models without timing, and the SRAMs from their functional
# models.
SIMULATE_4STATE = poppy sim -nospecify -DFUNCTIONAL

# RELEASE EQUIVALENCE
# One unit of the RTL against its release 3.0 source, from reset. eqcheck takes
# only a netlist as candidate, so gatesyn maps the current unit, and that
# netlist is proved first against the current RTL (the synthesis leg) and then
# against release 3.0's (the release leg), under the same job settings.
# Modules in RELEASE_BOXES stay black boxes in all three, one for each set of
# parameters, and are compared at their pins. The kit clock gates are read as
# cells, eqcheck's default. A box that the current RTL gives parameters and
# release 3.0 does not (the memory depth) takes its plain name in the release
# leg's copy of the netlist. Each leg appends its exit code, seconds and
# verdict line to the unit's result file, and a leg that fails stops nothing.
release_job = { echo "input_paths:"; \
	  echo "  - ['$(1)/reference.v', '$(1)/reference.v.boxes']"; \
	  echo "  - ['$(if $(2),net/netlist.v,net/netlist_release.v)', '$(1)/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(RELEASE_UNIT)'"; \
	  echo "verilog_design2_top: '$(RELEASE_UNIT)'"; \
	  echo "liberty_files: [$(call equiv_quoted,$(RELEASE_LIBS))]"; \
	  echo "mode: reset"; \
	  echo "reset: {$(RELEASE_RESETS)}"; \
	  echo "reset_cycles: 2"; \
	  echo "clock: [$(call equiv_quoted,$(RELEASE_CLOCKS))]"; \
	  echo "constants: {$(RELEASE_CONSTANTS)}"; \
	  echo "race: $(RELEASE_RACE)"; \
	  echo "control_rule: $(RELEASE_CONTROL_RULE)"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  $(if $(2),echo "hints: ['net/stages']";) \
	  echo "budget_wall_s: $(RELEASE_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: '$(1).json'"; \
	  echo "log_file: '$(1)_eqcheck.log'"; } > $(RELEASE_DIR)/$(1).yaml

release_leg = start=$$(date +%s.%N); \
	  (cd "$$(realpath $(RELEASE_DIR))" && eqcheck --config $(2).yaml > $(2).log 2>&1); code=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	  verdict=$$(grep -h 'Verdict:' $(RELEASE_DIR)/$(2).log | tail -1 | sed 's/.*Verdict: //'); \
	  printf '%s\t%s\t%s\t%s\t%s\n' $(1) $(RELEASE_UNIT) $$code $$seconds "$${verdict:-no verdict}" >> $(RELEASE_DIR)/result.new

define release_equivalence
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/old $(RELEASE_DIR)/new $(RELEASE_DIR)/net
	gatesyn ref --top $(RELEASE_UNIT) $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) $(foreach box,$(RELEASE_BOXES),--blackbox $(box)) $(if $(RELEASE_BOXES),--boxes-by-parameters) \
	  -o $(RELEASE_DIR)/old/reference.v $(RELEASE_OLD_RTL) > $(RELEASE_DIR)/old.log 2>&1 \
	  || { tail -20 $(RELEASE_DIR)/old.log; exit 1; }
	gatesyn ref --top $(RELEASE_UNIT) $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) $(foreach box,$(RELEASE_BOXES),--blackbox $(box)) $(if $(RELEASE_BOXES),--boxes-by-parameters) \
	  -o $(RELEASE_DIR)/new/reference.v $(RELEASE_NEW_RTL) > $(RELEASE_DIR)/new.log 2>&1 \
	  || { tail -20 $(RELEASE_DIR)/new.log; exit 1; }
	gatesyn --top $(RELEASE_UNIT) $(foreach lib,$(RELEASE_LIBS),--lib $(lib)) $(foreach box,$(RELEASE_BOXES),--blackbox $(box)) $(if $(RELEASE_BOXES),--boxes-by-parameters) \
	  --threads $(THREADS) --same-polarity \
	  --stages $(RELEASE_DIR)/net/stages -o $(RELEASE_DIR)/net/netlist.v $(RELEASE_NEW_RTL) > $(RELEASE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(RELEASE_DIR)/synth.log; exit 1; }
	@cp $(RELEASE_DIR)/net/netlist.v $(RELEASE_DIR)/net/netlist_release.v
	@if [ -f $(RELEASE_DIR)/new/reference.v.boxes ]; then \
	  sed -n 's|^// \([A-Za-z0-9_]*__[0-9a-f]*\): \([A-Za-z0-9_]*\) #.*|\1 \2|p' $(RELEASE_DIR)/new/reference.v.boxes | \
	  while read hashed plain; do \
	    if ! grep -q "^module $$hashed(" $(RELEASE_DIR)/old/reference.v.boxes && grep -q "^module $$plain(" $(RELEASE_DIR)/old/reference.v.boxes; then \
	      sed -i "s/\b$$hashed\b/$$plain/g" $(RELEASE_DIR)/net/netlist_release.v; \
	    fi; \
	  done; \
	fi
	@$(call release_job,new,hints)
	@$(call release_job,old,)
	@rm -f $(RELEASE_DIR)/result.new
	@$(call release_leg,synthesis,new)
	@$(call release_leg,release,old)
	@mv $(RELEASE_DIR)/result.new $@
	@cat $@
endef

# BENCH RUNS
# The testbench in the same four-state simulation, one thread a run. Its RTL
# and SRAM models carry no timescale of their own, so they take the bench's.
SIMULATE_BENCH = $(SIMULATE_4STATE) --threads 1 --build-threads 1 --timescale 1ns/1ps
