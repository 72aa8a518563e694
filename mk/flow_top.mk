# TOP REPORTS
# Traffic across the streets at the first global route, and the pictures of the guides
# and of the final layout.
build/zrop/reports/streets.rpt build/zrop/reports/guides_horizontal.txt &: build/zrop/6_grt.odb \
		flow/scripts/streets_zrop.tcl
	$(call flow_run,zrop,streets_zrop.tcl,6_streets)

build/zrop/reports/guides.png: build/zrop/reports/guides_horizontal.txt flow/zrop/layout_image.py
	klayout -zz -r flow/zrop/layout_image.py -rd guides=$< -rd image=$@

# The floorplan pictures draw every placed cell from the DEFs, with its size from the LEFs.
kit_lefs := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
image_defs := build/zrop/final.def build/zrop_bank/final.def build/zrop_ingress/final.def
image_lefs := $(kit_lefs) build/zrop_bank/zrop_bank.lef build/zrop_ingress/zrop_ingress.lef

build/zrop/reports/layout.png: $(image_defs) $(image_lefs) flow/zrop/layout_image.py
	klayout -zz -r flow/zrop/layout_image.py -rd defs="$(image_defs)" -rd lefs="$(image_lefs)" -rd image=$@

# Release 1.2's top, drawn the same way.
eco_image_defs := $(eco_top)/final.def build/zrop_bank/final.def build/zrop_ingress/final.def

$(eco_top)/reports/layout.png: $(eco_image_defs) $(image_lefs) flow/zrop/layout_image.py
	klayout -zz -r flow/zrop/layout_image.py -rd defs="$(eco_image_defs)" -rd lefs="$(image_lefs)" \
		-rd title=zrop-eco -rd image=$@

# PARTITION PICTURES
partition_images := $(foreach level,$(flow_partitions),build/$(level)/reports/layout.png)

$(partition_images): build/%/reports/layout.png: build/%/final.def $(kit_lefs) flow/zrop/layout_image.py
	klayout -zz -r flow/zrop/layout_image.py -rd defs=$< -rd lefs="$(kit_lefs)" -rd image=$@

.PHONY: streets-zrop images images-zrop
streets-zrop: build/zrop/reports/streets.rpt
images: build/zrop/reports/guides.png build/zrop/reports/layout.png $(eco_top)/reports/layout.png $(partition_images)
images-zrop: images
