# the cells that the ECO added, highlighted on the routed ECO level
.PHONY: eco-picture

eco-picture: $(ECO_PNR)/eco.png

$(ECO_PNR)/eco.png: $(ECO_PNR)/final.def scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_PNR)/final.def PICTURE_PNG=$@ PICTURE_LEFS=$(LINE_VIEW).lef \
	  openroad -gui -exit -no_splash scripts/eco_picture.tcl
