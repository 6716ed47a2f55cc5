# tables of the integration notes, from the top's and the lane's final layouts
#
# Included after the lane's and the top's parts of the Makefile, whose result
# folders it reads. Like the flat checks, the layouts are read as they stand
# and never rebuilt from here, and a missing file fails.

DOC_PYTHON ?= $(or $(PYTHON_EXE),python3)
DOC_THREADS ?= 4
DOC_TOP_RESULTS ?= $(TOP_RESULTS)
DOC_LANE_GDS ?= $(LANE_VIEWS)/stirc_lane.gds
# the derivative's tables carry its name
DOC_PREFIX := doc/$(if $(filter stirc,$(PRODUCT)),,$(PRODUCT)_)

.PHONY: doc-tables doc-pins doc-density

doc-tables: doc-pins doc-density

# pin groups and supply taps by edge, and every pin shape
doc-pins: FORCE
	python3 flow/scripts/pin_table.py $(DOC_TOP_RESULTS)/6_final.def \
	  --table $(DOC_PREFIX)pins.inc --csv $(DOC_PREFIX)pins.csv --source "the top's 6_final.def"

# layer density of the lane and of the top with its lanes merged
doc-density: FORCE
	@mkdir -p $(OUT)/doc
	$(DOC_PYTHON) flow/scripts/metal_density.py --lane $(DOC_LANE_GDS) --top $(DOC_TOP_RESULTS)/6_final.gds \
	  --threads $(DOC_THREADS) --out $(DOC_PREFIX)density.inc --source "the lane's and the top's 6_final.gds" \
	  | tee $(OUT)/doc/density.log; exit $${PIPESTATUS[0]}
