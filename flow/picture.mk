# Layout pictures for the run records

PICTURE_STAGE ?= 4_place
PICTURE_SCALE ?= 12

.PHONY: picture

# Draw the stage as it was built, without remaking it: with the database as
# a prerequisite, a call from a checkout with newer file dates rebuilt the
# partition's views and every top stage from the floorplan on.
picture:
	@test -f $(BUILD)/$(PICTURE_STAGE).odb || { echo "picture: FAIL no $(BUILD)/$(PICTURE_STAGE).odb"; exit 1; }
	@mkdir -p $(REPORTS)
	PICTURE_DB=$(BUILD)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(REPORTS)/$(PICTURE_STAGE)_boxes.txt $(OPENROAD) flow/picture.tcl
	python3 flow/picture.py $(REPORTS)/$(PICTURE_STAGE)_boxes.txt runs/images/$(DESIGN)_$(PICTURE_STAGE).png $(PICTURE_SCALE)

# Picture of the streamed layout, every layer
.PHONY: layout-picture
# From M5 (GDS layer 50) up the layers are hidden, since their straps would
# cover the cells and macros
PICTURE_HIDE_FROM ?= 50
layout-picture:
	@test -f $(BUILD)/6_final.gds || { echo "layout-picture: FAIL no $(BUILD)/6_final.gds"; exit 1; }
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/6_final.gds runs/images/$(DESIGN)_layout.png 1600 $(PICTURE_HIDE_FROM)
