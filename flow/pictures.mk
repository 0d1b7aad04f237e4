# the README's picture and the clock tree of the layout chapter are made by
#   make floorplan-picture PICTURE=doc/layout.png
#   make clock-tree-picture PICTURE=doc/clock_tree.png

.PHONY: floorplan-picture clock-tree-picture

PICTURE_WIDTH ?= 900

# save_image only warns when it cannot write its file, so the picture is removed first and looked for after
define draw_picture
	@mkdir -p $(LOGS) $(dir $(PICTURE))
	rm -f $(PICTURE)
	DEF=$< IMAGE=$(PICTURE) WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) -exit $(word 2,$^) > $(LOGS)/$@.log 2>&1 \
	  || { tail -20 $(LOGS)/$@.log; exit 1; }
	test -s $(PICTURE)
endef

floorplan-picture: PICTURE ?= $(BUILD)/floorplan.png
floorplan-picture: $(BUILD)/final.def flow/floorplan_picture.tcl flow/picture_setup.tcl
	$(draw_picture)

clock-tree-picture: PICTURE ?= $(BUILD)/clock_tree.png
clock-tree-picture: $(BUILD)/final.def flow/clock_tree_picture.tcl flow/picture_setup.tcl
	$(draw_picture)
