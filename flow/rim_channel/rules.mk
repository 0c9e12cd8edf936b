# CHANNEL CLOCK TREE
$(CHANNEL)/cts.stamp: $(CHANNEL)/placed.odb FORCE
	$(call stamp,$< flow/rim_channel/clock.tcl $(CHANNEL_SETUP) $(CHANNEL_SDC),$(LAYOUT_VERSION))

$(CHANNEL)/cts.odb $(CHANNEL)/cts.def &: $(CHANNEL)/cts.stamp
	$(LAYOUT) -log $(CHANNEL)/cts.log flow/rim_channel/clock.tcl > /dev/null

cts-channel: $(CHANNEL)/cts.odb

# CHANNEL ROUTING
$(CHANNEL)/grouted.stamp: $(CHANNEL)/cts.odb FORCE
	$(call stamp,$< flow/rim_channel/route.tcl $(CHANNEL_SETUP) $(CHANNEL_SDC),$(LAYOUT_VERSION))

$(CHANNEL)/grouted.odb: $(CHANNEL)/grouted.stamp
	ROUTE_STEP=global $(LAYOUT) -log $(CHANNEL)/grouted.log flow/rim_channel/route.tcl > /dev/null

grouted-channel: $(CHANNEL)/grouted.odb

# The detailed route writes pre_antenna.odb, which the antenna step in
# flow/antenna.mk takes to final.odb.
$(CHANNEL)/pre_antenna.stamp: $(CHANNEL)/grouted.odb FORCE
	$(call stamp,$< flow/rim_channel/route.tcl $(CHANNEL_SETUP) $(CHANNEL_SDC),$(LAYOUT_VERSION))

$(CHANNEL)/pre_antenna.odb $(CHANNEL)/pre_antenna.def &: $(CHANNEL)/pre_antenna.stamp
	ROUTE_STEP=detail $(LAYOUT) -log $(CHANNEL)/pre_antenna.log flow/rim_channel/route.tcl > /dev/null

route-channel: $(CHANNEL)/final.odb

# CHANNEL GDS
# The kit's cell and SRAM layouts are read where they lie.
CHANNEL_GDS_INPUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
    $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
    $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

define channel_gds
	$(PYTHON) scripts/def_to_gds.py --def $(1) --out $(2).new \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CHANNEL_GDS_INPUTS),--gds $(gds))
	mv -f $(2).new $(2)
endef

$(CHANNEL)/final.gds: $(CHANNEL)/final.def scripts/def_to_gds.py
	$(call channel_gds,$<,$@)

gds-channel: $(CHANNEL)/final.gds

# CHANNEL VIEWS
# The abstract rule writes the LEF and the three timing views from the routed
# database once it exists, each corner in a session of its own, with a SPEF
# for each corner beside them.
views-channel: $(CHANNEL)/final.odb $(CHANNEL)/final.v
	$(MAKE) abstract-channel CHANNEL_ABSTRACT_STAGE=final

# CHANNEL PICTURE
PICTURE_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

$(CHANNEL)/layout.png: $(CHANNEL)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_splash -exit -threads $(THREADS) scripts/layout_picture.tcl > $(CHANNEL)/layout_picture.log 2>&1
	@test -s $@

picture-channel: $(CHANNEL)/layout.png

.PHONY: cts-channel grouted-channel route-channel gds-channel views-channel picture-channel
