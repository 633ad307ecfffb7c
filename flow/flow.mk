# Full-size flow: synthesis, place and route, seeds and bitstream. Included from the top Makefile.

TOP_BUILD ?= $(BUILD)/top
SEED ?= 1

.PHONY: pins check-lpf synth pnr seeds pack size

pins:
	$(PYTHON) tools/pinplan.py --output constraints/pins.lpf

check-lpf: synth
	$(PYTHON) tools/check_lpf.py --netlist $(TOP_BUILD)/synth/monitor_top.json constraints/pins.lpf constraints/timing.lpf

synth:
	flow/synth.sh $(TOP_BUILD)/synth

pnr: synth
	flow/pnr.sh $(SEED) $(TOP_BUILD)/synth $(TOP_BUILD)/pnr/seed$(SEED)

pack: pnr
	flow/pack.sh $(SEED) $(TOP_BUILD)/pnr/seed$(SEED)

SEEDS_RULE ?=

seeds: synth
	SEEDS_RULE=$(SEEDS_RULE) flow/seeds.sh $(TOP_BUILD)/synth $(TOP_BUILD)/pnr

# Out-of-context size of the units with a growth limit, against flow/size_baseline.toml
size:
	$(PYTHON) tools/size_check.py --build $(BUILD)/size --jobs 3
