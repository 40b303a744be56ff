# Full sign-off

# make signoff builds both levels to GDS from what the checkout holds, runs the signoff
# command on the tile and then on the top, and then the project's own checks. Every step
# runs even when an earlier one failed, and the summary lists each step's outcome.
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary
SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-tile-layout signoff-top-layout top-bumps top-bumps-check

signoff:
	@SIGNOFF_SUMMARY=$(SIGNOFF_SUMMARY) MAKE="$(MAKE)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) sh scripts/run_signoff.sh

signoff-tile-layout: tile-final tile-abstract

signoff-top-layout: top-final top-bumps-check

# bump sources of the top's IR check, from the routed top
TOP_BUMPS := $(BUILD)/top/tau_top.bumps.toml
top-bumps: $(TOP_FINAL)
	openroad -python -exit -no_splash scripts/bump_sources.py $(TOP_FINAL) $(TOP_BUMPS)

# The committed bump list must be the one that the routed top gives.
top-bumps-check: top-bumps
	diff -u signoff/tau_top.bumps.toml $(TOP_BUMPS)

# layout pictures of the routed levels, from the flow's final reports
.PHONY: pictures
TILE_PICTURE := $(TILE_WORK)/reports/asap7/tau_tile/base/final_all.webp.png
TOP_PICTURE := $(TOP_WORK)/reports/asap7/tau_top/base/final_all.webp.png
.PHONY: tile-routed-picture top-routed-picture
pictures: tile-routed-picture top-routed-picture

tile-routed-picture: $(TILE_FINAL)
	convert $(TILE_PICTURE) -resize 50% runs/tau_tile_routed.png

# The top's picture draws M3 to M7 of its GDS, since its M8 and M9 mesh covers the die.
top-routed-picture: $(TOP_GDS)
	$(PYTHON) scripts/top_layout_picture.py $(TOP_GDS) runs/tau_top_routed.png
