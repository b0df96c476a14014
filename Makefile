# ILTX build targets

.PHONY: all
all: place

include flow/flow.mk
include formal/Makefile.model
include flow/handoff.mk
include formal/mutants.mk
include formal/faults.mk
include formal/framer_equiv.mk

SIGNOFF_CONFIG = signoff/iltx.toml
# Extra arguments for the full sign-off run, for example -j 8 --record
SIGNOFF_ARGS ?=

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

# Constraints and taps on the database that CI placed, on the flow's threads
.PHONY: ci-early
ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(FLOW_RESULTS)/3_3_place_gp.odb

# Gate-level checks on the flow's netlists
.PHONY: reset-xcheck scan-shift gate-checks-bad reset-xcheck-bad reset-xcheck-no-reg-gate scan-shift-bad
reset-xcheck:
	ILTX_RESULTS=$(FLOW_RESULTS) scripts/reset_xcheck.sh

scan-shift:
	ILTX_RESULTS=$(FLOW_RESULTS) scripts/scan_shift.sh

# Each check on a broken copy of its netlist, where it must fail
BAD = build/bad
gate-checks-bad: reset-xcheck-bad reset-xcheck-no-reg-gate scan-shift-bad
	@echo "gate-checks-bad: every check failed on its broken netlist, as it must"

# Feed the reg_ack flip-flop from its own QN, so that it has no reset
reset-xcheck-bad:
	mkdir -p $(BAD)
	sed -E '/u_reg_port\.reg_ack\$$_SDFFE_PN0P_ /{N;N;N;s/\.D\([^)]*\)(.*)\.QN\(([^)]*)\)/.D(\2)\1.QN(\2)/}' \
	  $(FLOW_RESULTS)/1_2_yosys.v > $(BAD)/reset_no_ack_reset.v
	! cmp -s $(FLOW_RESULTS)/1_2_yosys.v $(BAD)/reset_no_ack_reset.v
	RESET_XCHECK_WORK=$(BAD)/xcheck scripts/reset_xcheck.sh $(BAD)/reset_no_ack_reset.v > $(BAD)/reset_xcheck.log 2>&1; \
	  status=$$?; cat $(BAD)/reset_xcheck.log; [ $$status -ne 0 ]
	grep -q 'UNKNOWN reg_ack' $(BAD)/reset_xcheck.log

# Hold the core_clk copy of reg_rst_n released from the first edge, so that
# the register port's core side issues requests while the reg side is still
# unknown at power-up. The bench cannot see this, because it starts every
# flip-flop from a value; this check must.
reset-xcheck-no-reg-gate:
	mkdir -p $(BAD)
	sed -E '/u_reg_core_reset_sync\.sync_delayed\$$_DFF_P_ /{N;N;s/\.D\([^)]*\)/.D(1'"'"'b1)/}' \
	  $(FLOW_RESULTS)/1_2_yosys.v > $(BAD)/reset_no_reg_gate.v
	! cmp -s $(FLOW_RESULTS)/1_2_yosys.v $(BAD)/reset_no_reg_gate.v
	RESET_XCHECK_WORK=$(BAD)/xcheck_gate scripts/reset_xcheck.sh $(BAD)/reset_no_reg_gate.v > $(BAD)/reset_xcheck_gate.log 2>&1; \
	  status=$$?; tail -n 20 $(BAD)/reset_xcheck_gate.log; [ $$status -ne 0 ]
	grep -q 'reset-x: FAIL' $(BAD)/reset_xcheck_gate.log

# Cut chain 7 from scan_in[7]: the pin that takes the port, a flip-flop's SI
# or a buffer's input, is tied to 0
scan-shift-bad:
	mkdir -p $(BAD)
	ODB=$(FLOW_RESULTS)/3_place.odb NETLIST=$(BAD)/3_place.v openroad -no_splash -threads 4 -exit flow/scripts/write_netlist.tcl
	sed -E 's/(\.[A-Z]+)\(scan_in\[7\]\)/\1(1'"'"'b0)/' $(BAD)/3_place.v > $(BAD)/scan_cut_chain7.v
	! cmp -s $(BAD)/3_place.v $(BAD)/scan_cut_chain7.v
	SCAN_SHIFT_WORK=$(BAD)/scan_shift scripts/scan_shift.sh $(BAD)/scan_cut_chain7.v > $(BAD)/scan_shift.log 2>&1; \
	  status=$$?; cat $(BAD)/scan_shift.log; [ $$status -ne 0 ]
	grep -q 'chain  7 core_clk length none: FAIL' $(BAD)/scan_shift.log

# Sign-off from a clean checkout: the flow to GDS from the first stage whose
# inputs changed, every check of the sign-off command in both modes, the
# project's own checks, then the record of the flow's steps. Every part
# runs, and a failed one leaves SIGNOFF_FAILED behind for the last line.
# Each part has a line of its own because make -n runs every line that
# calls make, and it would run the sign-off command too on a shared line.
SIGNOFF_FAILED = build/signoff.failed

.PHONY: signoff
signoff:
	mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory flow-stages FLOW_THROUGH=finish || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full || touch $(SIGNOFF_FAILED)
	scripts/project_checks.sh || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory stage-record || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)
