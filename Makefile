# vdec block build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CFG := signoff/vdec.toml

.PHONY: all cases model-test bench early ci picture clean

all: place

# flow stages
include flow/flow.mk

# regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# run the model's own tests
model-test:
	$(PYTHON) model/test_model.py

# sign-off subset that CI runs on every landing
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/bench

# constraints and taps on the globally placed database
early: global_place
	signoff run $(SIGNOFF_CFG) --early build/vdec/3_1_global.odb

# everything CI runs
ci: model-test bench ci-flow early

# layout picture of the placed design for the README
picture: place
	PICTURE_DB=build/vdec/3_place.odb PICTURE_DEF=build/vdec/3_place.def openroad -no_init -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/vdec/3_place.def runs/place.png

clean:
	rm -rf build/vdec build/signoff
