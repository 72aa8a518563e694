# TOP REPORTS
# Traffic across the streets at the first global route, and the pictures of the guides
# and of the final layout.
build/zrop/reports/streets.rpt build/zrop/reports/guides_horizontal.txt &: build/zrop/6_grt.odb \
		flow/scripts/streets_zrop.tcl
	$(call flow_run,zrop,streets_zrop.tcl,6_streets)

build/zrop/reports/guides.png: build/zrop/reports/guides_horizontal.txt flow/zrop/layout_image.py
	klayout -zz -r flow/zrop/layout_image.py -rd guides=$< -rd image=$@

build/zrop/reports/layout.png: build/zrop/final.gds flow/zrop/layout_image.py
	klayout -zz -r flow/zrop/layout_image.py -rd layout=$< -rd image=$@

.PHONY: streets-zrop images-zrop
streets-zrop: build/zrop/reports/streets.rpt
images-zrop: build/zrop/reports/guides.png build/zrop/reports/layout.png
