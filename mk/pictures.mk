# pictures of the routed top: its wires by layer, and the cells of ECO 1 marked
PICTURE_LEFS = $(TECH_LEF) $(KIT_LEFS) $(BUILD)/wcb_slice/wcb_slice.lef

# TopMetal2 carries the texture bus over the slices, Metal3 the strips' buses and TopMetal1 the centre column's
README_LAYERS := Metal3 TopMetal1 TopMetal2
ECO1_BUILD := $(BUILD)/wcb_top_eco1

.PHONY: readme-picture eco1-picture
readme-picture: $(IMAGES)/wcb_top_layers.png
eco1-picture: $(IMAGES)/wcb_top_eco1.png $(IMAGES)/wcb_top_eco1_zoom.png

$(IMAGES)/wcb_top_layers.png: $(BUILD)/wcb_top/final.def scripts/layout_picture.py $(BUILD)/wcb_slice/wcb_slice.lef
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$< -rd "lefs=$(PICTURE_LEFS)" -rd image_file=$@ \
	  -rd image_width=$(IMAGE_WIDTH_wcb_top) -rd "wire_layers=$(README_LAYERS)" \
	  > $(BUILD)/wcb_top/layers_picture.log 2>&1 || { tail -20 $(BUILD)/wcb_top/layers_picture.log; exit 1; }

# one run writes both the whole die and the window around the marked cells
$(IMAGES)/wcb_top_eco1.png: $(ECO1_BUILD)/final.def $(ECO1_BUILD)/eco_cells.txt scripts/layout_picture.py \
  $(BUILD)/wcb_slice/wcb_slice.lef
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$< -rd "lefs=$(PICTURE_LEFS)" -rd image_file=$@ \
	  -rd image_width=$(IMAGE_WIDTH_wcb_top) -rd marked_file=$(ECO1_BUILD)/eco_cells.txt -rd "marked_label=ECO 1 cells" \
	  -rd zoom_file=$(IMAGES)/wcb_top_eco1_zoom.png -rd zoom_margin=100 > $(ECO1_BUILD)/picture.log 2>&1 \
	  || { rm -f $@ $(IMAGES)/wcb_top_eco1_zoom.png; tail -20 $(ECO1_BUILD)/picture.log; exit 1; }

$(IMAGES)/wcb_top_eco1_zoom.png: $(IMAGES)/wcb_top_eco1.png
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }
