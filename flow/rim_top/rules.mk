# CHANNEL HAND-OFF
# The top reads the channel's results as they stand and never starts the
# channel's own stages: a stamp holds their content, and a missing file stops it.
CHANNEL_HANDOFF := $(CHANNEL)/placed.odb $(CHANNEL)/final.gds $(CHANNEL)/final.def $(CHANNEL)/final.v \
                   $(CHANNEL)/rim_channel_slow.spef $(CHANNEL)/rim_channel_fast.spef

$(TOP)/channel_handoff.stamp: FORCE
	$(call stamp,$(CHANNEL_HANDOFF),channel)

# TOP POWER GRID ESTIMATE
# The channels load the top's grid with the placed channel's estimated current.
$(TOP)/ir_estimate.stamp: $(TOP)/placed.odb $(TOP)/channel_handoff.stamp FORCE
	$(call stamp,$(TOP)/placed.odb $(CHANNEL)/placed.odb scripts/ir_estimate.tcl $(TOP_SETUP) $(TOP_SDC) $(CHANNEL_SDC),$(LAYOUT_VERSION))

$(TOP)/ir_estimate.txt: $(TOP)/ir_estimate.stamp
	IR_STEP=channel $(LAYOUT) -log $(TOP)/ir_channel.log scripts/ir_estimate.tcl > /dev/null
	IR_STEP=top $(LAYOUT) -log $(TOP)/ir_top.log scripts/ir_estimate.tcl > /dev/null
	@cat $@

ir-estimate-top: $(TOP)/ir_estimate.txt

.PHONY: ir-estimate-top

# TOP CLOCK TREE
TOP_CHANNEL_VIEWS := $(CHANNEL_VIEWS) $(CHANNEL)/rim_channel_fast.lib

$(TOP)/cts.stamp: $(TOP)/placed.odb FORCE
	$(call stamp,$< $(TOP_CHANNEL_VIEWS) flow/rim_top/clock.tcl $(TOP_SETUP) $(TOP_SDC),$(LAYOUT_VERSION))

$(TOP)/cts.odb $(TOP)/cts.def &: $(TOP)/cts.stamp
	$(LAYOUT) -log $(TOP)/cts.log flow/rim_top/clock.tcl > /dev/null

cts-top: $(TOP)/cts.odb

.PHONY: cts-top

# TOP GLOBAL ROUTE
$(TOP)/grt.stamp: $(TOP)/cts.odb FORCE
	$(call stamp,$< flow/rim_top/route.tcl $(TOP_SETUP) $(TOP_SDC),$(LAYOUT_VERSION))

$(TOP)/grt.odb: $(TOP)/grt.stamp
	ROUTE_STEP=global $(LAYOUT) -log $(TOP)/grt.log flow/rim_top/route.tcl > /dev/null

$(TOP)/strips.txt: $(TOP)/grt.odb flow/rim_top/strips.tcl
	$(LAYOUT) -log $(TOP)/strips.log flow/rim_top/strips.tcl > /dev/null
	@cat $@

strips-top: $(TOP)/strips.txt

.PHONY: strips-top

# TOP DETAILED ROUTE
$(TOP)/route.stamp: $(TOP)/grt.odb FORCE
	$(call stamp,$< flow/rim_top/route.tcl $(TOP_SETUP) $(TOP_SDC),$(LAYOUT_VERSION))

$(TOP)/routed.odb $(TOP)/routed.def &: $(TOP)/route.stamp
	ROUTE_STEP=detail $(LAYOUT) -log $(TOP)/route.log flow/rim_top/route.tcl > /dev/null
	@grep '^FIGURE' $(TOP)/route.log

# TOP ANTENNA CHECK
# Sign-off's antenna check, which reads the layout as DEF, lists the nets that
# the ECO routes again; on the final layout it must find none.
ANTENNA_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit -threads $(THREADS) flow/rim_top/antenna_check.tcl

$(TOP)/antenna_routed.txt: $(TOP)/routed.def flow/rim_top/antenna_check.tcl
	ANTENNA_DEF=$< ANTENNA_REPORT=$(TOP)/antenna_routed.rpt ANTENNA_NETS=$@ \
	  $(ANTENNA_CHECK) > $(TOP)/antenna_routed.log 2>&1 || { tail -5 $(TOP)/antenna_routed.log; exit 1; }
	@grep '^ANTENNA' $(TOP)/antenna_routed.log

# TOP ECO
# The repair on extracted wires writes pre_antenna.odb, which the antenna step
# in flow/antenna.mk takes to final.odb.
$(TOP)/pre_antenna.stamp: $(TOP)/routed.odb $(TOP)/antenna_routed.txt FORCE
	$(call stamp,$< $(TOP)/antenna_routed.txt flow/rim_top/eco.tcl $(TOP_SETUP) $(TOP_SDC),$(LAYOUT_VERSION))

$(TOP)/pre_antenna.odb $(TOP)/pre_antenna.def &: $(TOP)/pre_antenna.stamp
	$(LAYOUT) -log $(TOP)/eco.log flow/rim_top/eco.tcl > /dev/null
	@grep '^FIGURE' $(TOP)/eco.log

route-top: $(TOP)/final.odb

.PHONY: route-top

# TOP VIEWS
# Netlist, parasitics, constraints, abstract and one timing model per corner.
TOP_VIEWS := $(TOP)/final.v $(TOP)/final.sdc $(TOP)/rim_top.lef \
             $(foreach corner,slow typ fast,$(TOP)/rim_top_$(corner).lib $(TOP)/rim_top_$(corner).spef)

$(TOP_VIEWS) &: $(TOP)/final.odb flow/rim_top/views.tcl $(TOP_CHANNEL_VIEWS) $(CHANNEL)/rim_channel_typ.lib
	for corner in slow typ fast; do \
	  CORNER=$$corner $(LAYOUT) -log $(TOP)/views_$$corner.log flow/rim_top/views.tcl > /dev/null || exit 1; \
	done
	@grep -h '^FIGURE' $(TOP)/views_slow.log $(TOP)/views_typ.log $(TOP)/views_fast.log

views-top: $(TOP_VIEWS)

.PHONY: views-top

# TOP GDS
# The kit's cell layouts are read where they lie, and each partition copy
# takes the routed channel's own GDS.
TOP_GDS_INPUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(CHANNEL)/final.gds

define top_gds
	$(PYTHON) scripts/def_to_gds.py --def $(1) --out $(2).new \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(CHANNEL)/rim_channel.lef,--lef $(lef)) \
	  $(foreach gds,$(TOP_GDS_INPUTS),--gds $(gds))
	mv -f $(2).new $(2)
endef

$(TOP)/final.gds: $(TOP)/final.def $(TOP)/channel_handoff.stamp scripts/def_to_gds.py
	$(call top_gds,$<,$@)

gds-top: $(TOP)/final.gds

.PHONY: gds-top

# FLAT TIMING
# The top and the four channel copies on their own netlists and parasitics,
# each mode and corner in a session of its own, at each speed grade.
FLAT_INPUTS := $(TOP)/final.v $(TOP)/rim_top_slow.spef $(TOP)/rim_top_fast.spef $(TOP)/channel_handoff.stamp
GRADES := 125 115

$(foreach grade,$(GRADES),$(TOP)/flat_timing_$(grade).txt): $(TOP)/flat_timing_%.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl $(TOP_SDC)
	rm -f $@.new
	for corner in slow fast; do for mode in func bist shift; do \
	  RIM_GRADE=$* CORNER=$$corner MODE=$$mode $(LAYOUT) -log $(TOP)/flat_$${mode}_$${corner}_$*.log scripts/flat_timing.tcl > /dev/null || exit 1; \
	  grep -h '^FLAT' $(TOP)/flat_$${mode}_$${corner}_$*.log | sed 's/^FLAT/FLAT $*/' >> $@.new \
	    || { echo "no figures in $(TOP)/flat_$${mode}_$${corner}_$*.log"; exit 1; }; \
	done; done
	test $$(grep -c '^FLAT' $@.new) -eq 6 || { echo "flat timing: expected six results"; exit 1; }
	mv -f $@.new $@
	@cat $@

flat-timing: $(foreach grade,$(GRADES),$(TOP)/flat_timing_$(grade).txt)

.PHONY: flat-timing

# TOP PICTURE
$(TOP)/layout.png: $(TOP)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(CHANNEL)/rim_channel.lef" PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_splash -exit -threads $(THREADS) scripts/layout_picture.tcl > $(TOP)/layout_picture.log 2>&1
	@test -s $@

picture-top: $(TOP)/layout.png

# The first tap pair at the top edge, with its supply wiring.
$(TOP)/taps.png: $(TOP)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(CHANNEL)/rim_channel.lef" PICTURE_DEF=$< PICTURE_OUT=$@ \
	  PICTURE_AREA="280 3090 430 3170" openroad -no_splash -exit -threads $(THREADS) scripts/layout_picture.tcl > $(TOP)/taps_picture.log 2>&1
	@test -s $@

picture-taps: $(TOP)/taps.png

.PHONY: picture-top picture-taps
