# RELEASE 2.1: METAL-ONLY ECO OF THE ROUTED 2.0 TOP
# The new cones are mapped onto the spare cells' types, placed on free spares
# by scripts/eco_plan.py, wired into the routed 2.0 database and routed with
# every other net held. $(ECO) and the reference netlist $(ECO)/synth.v come
# from flow/rim_top_eco/rules.mk.
ECO_CONES := eco/release_2_1_cones.sv
ECO_CONE_LEAVE_OUT := sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_buf_4 sg13g2_antennanp sg13g2_tiehi sg13g2_tielo
ECO_PLAN_SCRIPTS := scripts/eco_plan.py scripts/eco_patch.py scripts/layout_reader.py

# CONES
$(ECO)/cones.v: $(ECO_CONES) $(TOP)/final.def scripts/cell_subset.py
	@mkdir -p $(ECO)
	$(PYTHON) scripts/cell_subset.py --liberty $(STDCELL_SLOW) --def $(TOP)/final.def \
	  --leave-out $(ECO_CONE_LEAVE_OUT) --out $(ECO)/cones_leave_out.txt
	$(call map_cells,out_chirps_cones,$(STDCELL_SLOW),$(ECO)/cones_leave_out.txt,$@.new,$(ECO_CONES))
	mv -f $@.new $@

# PLAN
# Spares whose pins the router cannot reach while the start's wires are held
# are found by the route (below) and left out of the next plan.
$(ECO)/blocked.txt:
	@mkdir -p $(ECO)
	echo "# spares whose pins the router could not reach, found by trial route" > $@

$(ECO)/plan.tcl $(ECO)/plan.rpt $(ECO)/used_spares.txt $(ECO)/scan_chains.txt &: $(ECO)/cones.v $(ECO)/synth.v \
    $(TOP)/final.def $(TOP)/scan_chains.txt $(ECO)/blocked.txt $(ECO_PLAN_SCRIPTS)
	$(PYTHON) scripts/eco_plan.py --def $(TOP)/final.def --reference $(ECO)/synth.v --cones $(ECO)/cones.v \
	  --liberty $(STDCELL_SLOW) --liberty $(CHANNEL)/rim_channel_slow.lib --exclude $(ECO)/blocked.txt \
	  --chain-list $(TOP)/scan_chains.txt --chain-out $(ECO)/scan_chains.txt \
	  --out $(ECO)/plan.tcl --report $(ECO)/plan.rpt --used $(ECO)/used_spares.txt

eco-plan: $(ECO)/plan.tcl

# EDIT
$(ECO)/edited.stamp: $(ECO)/plan.tcl $(TOP)/final.odb FORCE
	$(call stamp,$(ECO)/plan.tcl $(TOP)/final.odb flow/rim_top_eco/eco.tcl $(TOP_SETUP) $(TOP_SDC),$(LAYOUT_VERSION))

$(ECO)/edited.odb $(ECO)/touched_nets.txt &: $(ECO)/edited.stamp
	rm -f $(ECO)/figures.txt
	ECO_STEP=edit ECO_OUT=$(ECO) $(LAYOUT) -log $(ECO)/edit.log flow/rim_top_eco/eco.tcl > /dev/null
	@grep -h '^ECO\|^FIGURE' $(ECO)/edit.log

# ROUTE
ECO_ROUTE_INPUTS = $(ECO)/edited.odb $(ECO)/touched_nets.txt flow/rim_top_eco/eco.tcl $(TOP_SETUP)

$(ECO)/route.stamp: $(ECO)/edited.odb FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS),$(LAYOUT_VERSION))

# A spare pin with no way in stops the route (DRT-0073). That spare joins the
# blocked list, and the plan, edit and route are made again, a few times at most.
# The stamp then holds the edit that was routed.
ECO_ROUTE_ROUNDS := 1 2 3 4 5 6 7 8

$(ECO)/final.odb $(ECO)/final.def &: $(ECO)/route.stamp
	for round in $(ECO_ROUTE_ROUNDS); do \
	  if ECO_STEP=route ECO_OUT=$(ECO) $(LAYOUT) -log $(ECO)/route.log flow/rim_top_eco/eco.tcl > /dev/null; then \
	    grep -h '^FIGURE' $(ECO)/route.log; \
	    { sha256sum $(sort $(ECO_ROUTE_INPUTS)); echo '$(LAYOUT_VERSION)'; } | sha256sum > $(ECO)/route.stamp; \
	    touch $(ECO)/final.odb $(ECO)/final.def; exit 0; fi; \
	  blocked=$$(sed -n 's/.*DRT-0073\] No access point for \(spare_c[0-9]*_[a-z0-9_]*\)\/\([A-Z0-9_]*\) .*/\1 \2/p' $(ECO)/route.log | head -1); \
	  test -n "$$blocked" || { grep -h 'ERROR' $(ECO)/route.log; exit 1; }; \
	  set -- $$blocked; \
	  echo "$$1 the router finds no access point to its $$2 pin while the start's wires are held (trial route $$round)" >> $(ECO)/blocked.txt; \
	  echo "ECO route round $$round: $$1/$$2 has no access point, planning again without it"; \
	  $(MAKE) --no-print-directory $(ECO)/edited.odb > $(ECO)/replan_$$round.log 2>&1 || { tail -5 $(ECO)/replan_$$round.log; exit 1; }; \
	done; \
	echo "ECO route: spares still blocked after $(words $(ECO_ROUTE_ROUNDS)) rounds"; exit 1

route-eco: $(ECO)/final.odb

.PHONY: eco-plan route-eco
