# spare groups, highlighted on both routed levels of release 1.2
.PHONY: spares-pictures

spares-pictures: $(SPARE_LINE_PNR)/spares.png $(SPARE_TOP_PNR)/spares.png

$(SPARE_LINE_PNR)/spares.png: $(SPARE_LINE_PNR)/final.def scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_LINE_PNR)/final.def PICTURE_PNG=$@ PICTURE_LEFS= \
	  PICTURE_CELLS='spare_*' PICTURE_DIE=1 PICTURE_WIDTH=700 openroad -gui -exit -no_splash scripts/eco_picture.tcl

$(SPARE_TOP_PNR)/spares.png: $(SPARE_TOP_PNR)/final.def scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_TOP_PNR)/final.def PICTURE_PNG=$@ PICTURE_LEFS=$(SPARE_LINE_VIEW).lef \
	  PICTURE_CELLS='spare_*' PICTURE_DIE=1 PICTURE_WIDTH=1400 openroad -gui -exit -no_splash scripts/eco_picture.tcl
