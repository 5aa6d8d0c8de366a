# RELEASE 1.1 HAND-OFF VIEWS
# The views are built from the ECO's routed database by the rules of scripts/views.mk, into a folder of their
# own. The ECO keeps ports, pins and outline, so its abstract and pin table must equal the committed ones of 1.0,
# and only its timing models are committed, under eco/views.

ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_SOURCE=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS) \
  VIEWS_GENERATOR='make eco-views'
ECO_VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),pec_$(mode)_$(corner).lib))

.PHONY: eco-views eco-check-abstract eco-views-commit

eco-views:
	$(ECO_VIEWS_MAKE) views

eco-check-abstract: eco-views
	cmp views/pec.lef $(ECO_VIEWS)/pec.lef
	cmp views/pec_pins.csv $(ECO_VIEWS)/pec_pins.csv

eco-views-commit: eco-check-abstract
	$(ECO_VIEWS_MAKE) check-views check-models
	mkdir -p eco/views
	cp $(addprefix $(ECO_VIEWS)/,$(ECO_VIEWS_MODELS)) eco/views/
