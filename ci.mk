# Continuous integration

CI_WORK := $(BUILD)/ci
CI_CORES ?= 6
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-flow

# Run the functional checks beside the tile flow, then report both
ci:
	@mkdir -p $(CI_WORK)
	@echo "ci: functional checks and tile flow start side by side, logs in $(CI_WORK)"
	@($(MAKE) --no-print-directory ci-function > $(CI_WORK)/function.log 2>&1; echo $$? > $(CI_WORK)/function.rc) & \
	($(MAKE) --no-print-directory ci-flow > $(CI_WORK)/flow.log 2>&1; echo $$? > $(CI_WORK)/flow.rc); \
	wait; \
	echo "ci: functional checks"; grep -E "^(ci:|PASS|FAIL|ERROR|OPEN|SIGNOFF|figures|MODEL|bench:)" $(CI_WORK)/function.log; \
	echo "ci: tile flow and early sign-off"; grep -E "^(ci:|check:|PASS|FAIL|ERROR|SIGNOFF|timing:)|Error" $(CI_WORK)/flow.log; \
	passed=0; failed=0; \
	for part in function flow; do \
	  if [ "$$(cat $(CI_WORK)/$$part.rc)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$part failed, see $(CI_WORK)/$$part.log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Model, bench, then sign-off's function checks at both levels
# The project's bench runs every test at 2 lanes, and at 4 lanes all but early, whose cases
# the model writes for 2 lanes (a known miss in the README).
CI_BENCH_4_TESTS := $(filter-out early,$(BENCH_TESTS))
ci-function:
	@echo "ci: model test"
	$(MAKE) --no-print-directory model-test
	@echo "ci: bench at 2 lanes"
	$(MAKE) --no-print-directory bench
	@echo "ci: bench at 4 lanes"
	$(MAKE) --no-print-directory bench BENCH_LANES=4 BENCH_TESTS="$(CI_BENCH_4_TESTS)"
	@echo "ci: lock, design, bench, coverage and mutants of the top"
	signoff run signoff/tau_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top_function -j $(CI_CORES)
	@echo "ci: lock, design, bench, coverage and mutants of the tile"
	signoff run signoff/tau_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_tile_function -j $(CI_CORES)

# Tile through placement, then three branches side by side (make -j3, each branch's
# output kept together): the tile's floorplan and scan check, early sign-off of the
# placed tile, and the placed tile's views with the top synthesized against them and its
# early sign-off. The top is synthesized in a folder of its own. On a clean clone of
# 1eef0a0 the branches ran one after another and took 7 of the flow half's 28 minutes.
CI_VIEWS := $(BUILD)/tile/views_placed
CI_TOP := $(BUILD)/ci_top
.PHONY: ci-after-place ci-tile-check ci-tile-early ci-top-early
ci-flow:
	@echo "ci: tile synthesis, floorplan and placement"
	$(MAKE) --no-print-directory tile-place NUM_CORES=8
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-after-place

ci-after-place: ci-tile-check ci-tile-early ci-top-early

ci-tile-check:
	@echo "ci: tile floorplan, scan, placement and supply checks"
	$(MAKE) --no-print-directory -j1 tile-check NUM_CORES=2

ci-tile-early:
	@echo "ci: early sign-off of the placed tile"
	signoff run signoff/tau_tile.toml --early $(TILE_PLACE) --out $(SIGNOFF_OUT)/ci_tile_early -j 4

ci-top-early:
	@echo "ci: tile views and synthesis of the top"
	$(MAKE) --no-print-directory -j1 tile-abstract NUM_CORES=4 TILE_VIEW_STAGE=3_place TILE_VIEWS=$(CI_VIEWS)
	$(MAKE) --no-print-directory -j1 top-synth NUM_CORES=8 TOP_CORES=8 TILE_VIEW_STAGE=3_place TILE_VIEWS=$(CI_VIEWS) TOP_EARLY_VIEWS=$(CI_VIEWS) TOP_WORK=$(CI_TOP)
	@echo "ci: early sign-off of the synthesized top"
	signoff run signoff/tau_top.toml --early $(CI_TOP)/results/asap7/tau_top/base/1_2_yosys.v -D views=$(CI_VIEWS) \
	  --out $(SIGNOFF_OUT)/ci_top_early -j 8
