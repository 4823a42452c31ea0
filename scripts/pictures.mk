# Layout pictures

PICTURE_DIR = build/pictures
PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD)
PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)
PICTURES = doc/placement.png doc/clock_tree.png doc/congestion.png

.PHONY: pictures

pictures: $(PICTURES)

# Dump a database to text, with the wires of the nets that NET_LIST names: $(call picture_dump,SCRIPT[,NET_LIST])
define picture_dump
	@mkdir -p $(PICTURE_DIR)
	$(if $(2),DUMP_WIRE_NETS=$(2) )DUMP_ODB=$< DUMP_FILE=$@.new $(LAYOUT_EXE) -exit -no_splash -threads 1 $(1) > $@.log 2>&1 \
		|| { tail -5 $@.log; exit 1; }
	@grep "dump:" $@.log
	mv $@.new $@
endef

$(PICTURE_DIR)/final.txt: $(RESULTS)/6_final.odb scripts/layout_dump.tcl
	$(call picture_dump,scripts/layout_dump.tcl)

$(PICTURE_DIR)/global_route.txt: $(RESULTS)/5_1_grt.odb scripts/congestion_dump.tcl
	$(call picture_dump,scripts/congestion_dump.tcl)

# The release 1.1 rules come later, in eco/eco.mk, so the ECO results are named here in full
$(PICTURE_DIR)/eco_final.txt: $(LAYOUT_DIR)/results/asap7/itc/eco/6_final.odb scripts/layout_dump.tcl
	$(call picture_dump,scripts/layout_dump.tcl)

# Draw the committed pictures in doc/
doc/placement.png: $(PICTURE_DIR)/final.txt scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py placement $< $@ "6_final.odb, $(PICTURE_RUN)"

doc/clock_tree.png: $(PICTURE_DIR)/final.txt scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py clock $< $@ "6_final.odb, $(PICTURE_RUN)"

doc/congestion.png: $(PICTURE_DIR)/global_route.txt scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py congestion $< $@ "5_1_grt.odb, $(PICTURE_RUN)" \
		> $(PICTURE_DIR)/congestion.log || { cat $(PICTURE_DIR)/congestion.log; exit 1; }
	@grep -v "^pictures: overflow" $(PICTURE_DIR)/congestion.log
	@echo "pictures: overflow list in $(PICTURE_DIR)/congestion.log"

# Release 1.1 picture, drawn on request
doc/eco_layout.png: $(PICTURE_DIR)/eco_final.txt $(PICTURE_DIR)/final.txt scripts/pictures.py
	$(PICTURE_PYTHON) scripts/pictures.py eco $< $@ "eco/6_final.odb, $(PICTURE_RUN)" $(PICTURE_DIR)/final.txt
