# pictures of the routed top: its wires by layer, and the cells of ECO 1 marked
PICTURE_LEFS = $(TECH_LEF) $(KIT_LEFS) $(BUILD)/wcb_slice/wcb_slice.lef

# TopMetal2 carries the texture bus over the slices, Metal3 the strips' buses and TopMetal1 the centre column's
README_LAYERS := Metal3 TopMetal1 TopMetal2
ECO1_BUILD := $(BUILD)/wcb_top_eco1

.PHONY: readme-picture eco1-picture
readme-picture: $(IMAGES)/wcb_top_layers.png
eco1-picture: $(IMAGES)/wcb_top_eco1.png $(IMAGES)/wcb_top_eco1_zoom.png $(IMAGES)/wcb_top_eco1_congestion.png \
  $(IMAGES)/wcb_top_eco1_moved.png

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

# edges over capacity in the held route's global route, on the window around the ECO cells
$(ECO1_BUILD)/congestion_boxes.txt: $(ECO1_BUILD)/eco_route_held.congestion.rpt scripts/congestion_boxes.py
	python3 scripts/congestion_boxes.py $< --out $@ > $(@D)/congestion_boxes.log 2>&1 \
	  || { rm -f $@; cat $(@D)/congestion_boxes.log; exit 1; }

# The zoom picture comes with a picture of the whole die, which is left in the build folder.
$(IMAGES)/wcb_top_eco1_congestion.png: $(ECO1_BUILD)/final.def $(ECO1_BUILD)/eco_cells.txt \
  $(ECO1_BUILD)/congestion_boxes.txt scripts/layout_picture.py $(BUILD)/wcb_slice/wcb_slice.lef
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$< -rd "lefs=$(PICTURE_LEFS)" \
	  -rd image_file=$(ECO1_BUILD)/congestion_die.png -rd image_width=$(IMAGE_WIDTH_wcb_top) \
	  -rd marked_file=$(ECO1_BUILD)/eco_cells.txt -rd "marked_label=ECO 1 cells" \
	  -rd boxes_file=$(ECO1_BUILD)/congestion_boxes.txt \
	  -rd "boxes_label=edges over the derated capacity in the held route's global route" \
	  -rd zoom_file=$@ -rd zoom_margin=100 > $(ECO1_BUILD)/congestion_picture.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO1_BUILD)/congestion_picture.log; exit 1; }

# release wires that the ECO moved, each as the box of its changed wiring, on the whole die
$(ECO1_BUILD)/moved_boxes.txt: $(BUILD)/wcb_top/9_eco.def $(ECO1_BUILD)/9_eco.def scripts/eco_wire_changes.py
	python3 scripts/eco_wire_changes.py --start $(BUILD)/wcb_top/9_eco.def --eco $(ECO1_BUILD)/9_eco.def \
	  --out $(@D)/wire_changes.txt --boxes $@ > $(@D)/moved_boxes.log 2>&1 \
	  || { rm -f $@; cat $(@D)/moved_boxes.log; exit 1; }

$(IMAGES)/wcb_top_eco1_moved.png: $(ECO1_BUILD)/final.def $(ECO1_BUILD)/eco_cells.txt $(ECO1_BUILD)/moved_boxes.txt \
  scripts/layout_picture.py $(BUILD)/wcb_slice/wcb_slice.lef
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$< -rd "lefs=$(PICTURE_LEFS)" -rd image_file=$@ \
	  -rd image_width=$(IMAGE_WIDTH_wcb_top) -rd marked_file=$(ECO1_BUILD)/eco_cells.txt -rd "marked_label=ECO 1 cells" \
	  -rd boxes_file=$(ECO1_BUILD)/moved_boxes.txt -rd "boxes_label=release wires that the ECO moved" \
	  > $(ECO1_BUILD)/moved_picture.log 2>&1 || { rm -f $@; tail -20 $(ECO1_BUILD)/moved_picture.log; exit 1; }

# Metal2 of the routed slice, drawn and fill apart, in a window of the logic east of the memories
FILL_PICTURE_WINDOW := 560 600 640 680

.PHONY: fill-picture
fill-picture: $(IMAGES)/wcb_slice_fill.png $(IMAGES)/wcb_slice_fill_metal5.png $(IMAGES)/wcb_top_fill_metal4.png \
  $(IMAGES)/wcb_top_fill_metal5.png $(IMAGES)/wcb_top_west_metal3.png $(IMAGES)/wcb_top_west_metal4.png

# the top's Metal3 and Metal4 in the west edge column, under and on a Metal4 run of the clock tree at x 17.8 um,
# where the Metal3 fill keeps off the clock wire above it
TOP_WEST_PICTURE_WINDOW := 0 1100 60 1138

$(IMAGES)/wcb_top_west_metal%.png: $(BUILD)/wcb_top/final.gds scripts/fill_picture.py
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/fill_picture.py -rd gds_file=$< -rd layer_number=$(if $(filter 3,$*),30,50) \
	  -rd "window=$(TOP_WEST_PICTURE_WINDOW)" -rd image_width=480 -rd image_file=$@ \
	  > $(BUILD)/wcb_top/west_picture_metal$*.log 2>&1 || { tail -20 $(BUILD)/wcb_top/west_picture_metal$*.log; exit 1; }

# the top's Metal4 and Metal5 in the north strip, under and on a Metal5 run of the clock tree (clknet_4_4__f_clk at
# y 1843 um), where the Metal4 fill keeps off the clock wire above it
TOP_FILL_PICTURE_WINDOW := 2500 1815 2560 1853

$(IMAGES)/wcb_top_fill_metal%.png: $(BUILD)/wcb_top/final.gds scripts/fill_picture.py
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/fill_picture.py -rd gds_file=$< -rd layer_number=$(if $(filter 4,$*),50,67) \
	  -rd "window=$(TOP_FILL_PICTURE_WINDOW)" -rd image_width=480 -rd image_file=$@ \
	  > $(BUILD)/wcb_top/fill_picture_metal$*.log 2>&1 || { tail -20 $(BUILD)/wcb_top/fill_picture_metal$*.log; exit 1; }

# the same window on Metal5, where the fill keeps its wider space to drawn metal and to the guarded nets
$(IMAGES)/wcb_slice_fill_metal5.png: $(BUILD)/wcb_slice/final.gds scripts/fill_picture.py
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/fill_picture.py -rd gds_file=$< -rd layer_number=67 -rd "window=$(FILL_PICTURE_WINDOW)" \
	  -rd image_width=480 -rd image_file=$@ > $(BUILD)/wcb_slice/fill_picture_metal5.log 2>&1 \
	  || { tail -20 $(BUILD)/wcb_slice/fill_picture_metal5.log; exit 1; }

$(IMAGES)/wcb_slice_fill.png: $(BUILD)/wcb_slice/final.gds scripts/fill_picture.py
	@mkdir -p $(IMAGES)
	$(KLAYOUT) -zz -r scripts/fill_picture.py -rd gds_file=$< -rd layer_number=10 -rd "window=$(FILL_PICTURE_WINDOW)" \
	  -rd image_width=480 -rd image_file=$@ > $(BUILD)/wcb_slice/fill_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/wcb_slice/fill_picture.log; exit 1; }
