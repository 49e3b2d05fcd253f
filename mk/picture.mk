# Floorplan picture of the routed top

PICTURE_DATABASE ?= $(call flow_results,dmc_top)/6_eco.odb
PICTURE ?= build/flow/dmc_top_floorplan.png

# The caption names the database and the checkout that drew it, which need
# not be the one that built the database.
.PHONY: picture
picture:
	@mkdir -p $(dir $(PICTURE))
	openroad -exit -no_init -threads 2 -python scripts/draw_top.py $(PICTURE_DATABASE) $(PICTURE) \
	  --caption "$(PICTURE_DATABASE), drawn by make picture at $$(git rev-parse --short HEAD)"
