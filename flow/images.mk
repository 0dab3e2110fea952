# Layout pictures in doc/images
# The pictures are drawn from the saved DEF of each level, and a missing DEF fails the target, which
# never builds a layout. The GUI build of OpenROAD draws them off screen, and ImageMagick stacks the passes.
IMAGE_VIEWER ?= openroad
IMAGE_DIR ?= build/images
IMAGE_LEFS := $(RULE_LEFS)
IMAGE_DEF_grebe_channel ?= $(RESULTS_grebe_channel)/6_final.def
IMAGE_DEF_grebe ?= $(RESULTS_grebe)/6_final.def
IMAGE_PLACED_DEF_grebe_channel ?= $(RESULTS_grebe_channel)/3_place.def
IMAGE_PLACED_DEF_grebe ?= $(RESULTS_grebe)/3_place.def

# $(call draw,NAME,DEF,LEFS,PNG,SETTINGS) draws one picture, its passes and log under IMAGE_DIR/NAME.
draw = test -f $(2) || { echo "missing $(2)"; exit 1; }; \
    mkdir -p $(IMAGE_DIR)/$(1) $(dir $(4)); \
    QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(3)" IMAGE_DEF=$(2) IMAGE_PNG=$(4) IMAGE_PASSES=$(IMAGE_DIR)/$(1) $(5) \
        $(IMAGE_VIEWER) -no_init -gui -exit flow/scripts/layout_image.tcl > $(IMAGE_DIR)/$(1).log 2>&1 || \
        { tail -20 $(IMAGE_DIR)/$(1).log; exit 1; }; \
    tail -1 $(IMAGE_DIR)/$(1).log

# Scales in um a pixel
# The top is drawn 1278 pixels wide, and the partitions in it from a picture of the partition at the
# same scale. The partition on its own is drawn at 0.2 um, beside an 8 um high piece of its window
# logic, where M6 is busiest, at 8 nm.
TOP_SCALE := 0.32
PARTITION_SCALE := 0.2
ZOOM_SCALE := 0.008
ZOOM_AREA := 44 92 48 100

.PHONY: images
images:
	@$(call draw,grebe_channel_inset,$(IMAGE_DEF_grebe_channel),$(IMAGE_LEFS),$(IMAGE_DIR)/grebe_channel_inset.png,\
	    IMAGE_RESOLUTION=$(TOP_SCALE) IMAGE_LAYERS="M2 M3 M4 M5 M6" IMAGE_ROUTE_OPACITY=0.35)
	@$(call draw,grebe_routed,$(IMAGE_DEF_grebe),$(IMAGE_LEFS) $(RESULTS_grebe_channel)/grebe_channel.lef,doc/images/grebe_routed.png,\
	    IMAGE_RESOLUTION=$(TOP_SCALE) IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" IMAGE_ROUTE_OPACITY=0.45 IMAGE_CLOCK=clk \
	    IMAGE_INSET="grebe_channel $(IMAGE_DIR)/grebe_channel_inset.png")
	@$(call draw,grebe_channel_full,$(IMAGE_DEF_grebe_channel),$(IMAGE_LEFS),$(IMAGE_DIR)/grebe_channel_full.png,\
	    IMAGE_RESOLUTION=$(PARTITION_SCALE) IMAGE_LAYERS="M2 M3 M4 M5 M6" IMAGE_ROUTE_OPACITY=0.35 IMAGE_MARK="$(ZOOM_AREA)")
	@$(call draw,grebe_channel_zoom,$(IMAGE_DEF_grebe_channel),$(IMAGE_LEFS),$(IMAGE_DIR)/grebe_channel_zoom.png,\
	    IMAGE_RESOLUTION=$(ZOOM_SCALE) IMAGE_AREA="$(ZOOM_AREA)" IMAGE_LAYERS=M6 IMAGE_BLOCKAGES=1)
	@magick $(IMAGE_DIR)/grebe_channel_full.png -size 12x1 xc:black \
	    \( $(IMAGE_DIR)/grebe_channel_zoom.png -bordercolor gray60 -border 2 \) \
	    -background black -gravity center +append +dither -colors 256 -strip PNG8:doc/images/grebe_channel_routed.png
	@$(call draw,grebe_placed,$(IMAGE_PLACED_DEF_grebe),$(IMAGE_LEFS) $(RESULTS_grebe_channel)/grebe_channel.lef,doc/images/grebe_placed.png,\
	    IMAGE_RESOLUTION=0.64)
	@$(call draw,grebe_channel_placed,$(IMAGE_PLACED_DEF_grebe_channel),$(IMAGE_LEFS),doc/images/grebe_channel_placed.png,\
	    IMAGE_RESOLUTION=0.32)
	@ls -l doc/images
