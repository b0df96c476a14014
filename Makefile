# ILTX build targets

.PHONY: all
all: place

include flow/flow.mk
include formal/Makefile.model

SIGNOFF_CONFIG = signoff/iltx.toml

# The testbench on the RTL
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The line-rate bubble count at 16 lanes, built outside the sign-off runs
BENCH16 = build/bench16
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: bench16
bench16:
	mkdir -p $(BENCH16)
	python3 -c "import sys; sys.path.insert(0, 'model'); import iltx_model as model; model.LANES = 16; model.write_vectors('$(BENCH16)/cases')"
	verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DILTX_LANES=16 --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(BENCH16)/obj --top-module iltx_tb -o bench -Itb -Irtl \
	  tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv tb/models/icg_cell.sv \
	  $(DESIGN_FILES) tb/iltx_tb_pkg.sv tb/iltx_tb.sv
	$(BENCH16)/obj/bench +verilator+seed+1 +test=bubbles +cases=$(BENCH16)/cases | tee $(BENCH16)/run.log
	grep -q '^BENCH PASS' $(BENCH16)/run.log || { grep -q '^BENCH FAIL' $(BENCH16)/run.log || echo 'BENCH FAIL'; exit 1; }

# Constraints and taps on the database that CI placed
.PHONY: ci-early
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb
