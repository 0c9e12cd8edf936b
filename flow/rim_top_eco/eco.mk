# RELEASE 2.1: METAL-ONLY ECO OF THE ROUTED 2.0 TOP
# The new cones are mapped onto the spare cells' types, placed on free spares
# by scripts/eco_plan.py, wired into the routed 2.0 database and routed with
# every other net held. $(ECO) and the reference netlist $(ECO)/synth.v come
# from flow/rim_top_eco/rules.mk.
ECO_CONES := eco/release_2_1_cones.sv
ECO_EXCLUDE := eco/release_2_1_exclude.txt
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
$(ECO)/plan.tcl $(ECO)/plan.rpt $(ECO)/used_spares.txt $(ECO)/scan_chains.txt &: $(ECO)/cones.v $(ECO)/synth.v \
    $(TOP)/final.def $(TOP)/scan_chains.txt $(ECO_EXCLUDE) $(ECO_PLAN_SCRIPTS)
	$(PYTHON) scripts/eco_plan.py --def $(TOP)/final.def --reference $(ECO)/synth.v --cones $(ECO)/cones.v \
	  --liberty $(STDCELL_SLOW) --liberty $(CHANNEL)/rim_channel_slow.lib --exclude $(ECO_EXCLUDE) \
	  --chain-list $(TOP)/scan_chains.txt --chain-out $(ECO)/scan_chains.txt \
	  --out $(ECO)/plan.tcl --report $(ECO)/plan.rpt --used $(ECO)/used_spares.txt

eco-plan: $(ECO)/plan.tcl

# EDIT
$(ECO)/edited.stamp: $(ECO)/plan.tcl $(TOP)/final.odb FORCE
	$(call stamp,$(ECO)/plan.tcl $(TOP)/final.odb flow/rim_top_eco/eco.tcl $(TOP_SETUP) $(TOP_SDC),$(LAYOUT_VERSION))

$(ECO)/edited.odb $(ECO)/touched_nets.txt &: $(ECO)/edited.stamp
	ECO_STEP=edit ECO_OUT=$(ECO) $(LAYOUT) -log $(ECO)/edit.log flow/rim_top_eco/eco.tcl > /dev/null
	@grep -h '^ECO\|^FIGURE' $(ECO)/edit.log

# ROUTE
$(ECO)/route.stamp: $(ECO)/edited.odb FORCE
	$(call stamp,$(ECO)/edited.odb $(ECO)/touched_nets.txt flow/rim_top_eco/eco.tcl $(TOP_SETUP),$(LAYOUT_VERSION))

$(ECO)/final.odb $(ECO)/final.def &: $(ECO)/route.stamp
	ECO_STEP=route ECO_OUT=$(ECO) $(LAYOUT) -log $(ECO)/route.log flow/rim_top_eco/eco.tcl > /dev/null
	@grep -h '^FIGURE' $(ECO)/route.log

route-eco: $(ECO)/final.odb

.PHONY: eco-plan route-eco
