# ROUTED LAYOUT PICTURE
# The streamed GDS drawn whole and at the centre of the north edge, written
# to runs/ only when every drawn layer has shapes. The GDS is not a
# prerequisite, so that a missing stream fails here instead of starting the
# flow.
PICTURE_GDS    ?= $(FLOW_BUILD)/final.gds
PICTURE_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
PICTURE_DIR    ?= $(abspath $(BUILD)/pictures)
PICTURE_OUT    ?= runs
PICTURE_FAULTS  = $(PICTURE_DIR)/faults
PICTURE_RUN     = $(PYTHON_EXE) scripts/gds_picture.py

.PHONY: layout-picture layout-picture-fault
layout-picture:
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/layout_north.png
	$(PICTURE_RUN) $(PICTURE_GDS) $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/layout_north.png $(PICTURE_LEFS)
	cp $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/layout_north.png $(PICTURE_OUT)/

# FAULTS
# A missing stream, and a copy of the stream without M9, must both fail.
PICTURE_STRIP := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	layout.clear_layer(layout.find_layer(90, 0)); layout.write(sys.argv[2])

layout-picture-fault:
	mkdir -p $(PICTURE_FAULTS)
	rm -f $(PICTURE_FAULTS)/missing.gds $(PICTURE_FAULTS)/no_m9.gds
	! $(PICTURE_RUN) $(PICTURE_FAULTS)/missing.gds $(PICTURE_FAULTS)/missing.png \
	  $(PICTURE_FAULTS)/missing_north.png $(PICTURE_LEFS) > $(PICTURE_FAULTS)/missing.log 2>&1
	grep '^FAIL gds' $(PICTURE_FAULTS)/missing.log
	$(PYTHON_EXE) -c '$(PICTURE_STRIP)' $(PICTURE_GDS) $(PICTURE_FAULTS)/no_m9.gds
	! $(PICTURE_RUN) $(PICTURE_FAULTS)/no_m9.gds $(PICTURE_FAULTS)/no_m9.png \
	  $(PICTURE_FAULTS)/no_m9_north.png $(PICTURE_LEFS) > $(PICTURE_FAULTS)/no_m9.log 2>&1
	grep '^FAIL M9_mesh' $(PICTURE_FAULTS)/no_m9.log
