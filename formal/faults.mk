# Scheduler faults that the testbench must catch

FAULT_DIR := build/faults
SCHED_ORDER_DIR := $(FAULT_DIR)/sched_order

.PHONY: sched-order-fault

# Load the round-robin pointer in every cycle without a new burst, instead of at each new burst
$(SCHED_ORDER_DIR)/iltx_sched.sv: rtl/iltx_sched.sv
	@mkdir -p $(@D)
	sed -e 's/^      if (issue_new) begin$$/      if (!(issue_new)) begin/' $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 2
	grep -A1 'if (!(issue_new)) begin' $@ | grep -q 'above_q <= past_pick;'

# Build the bench with the copy in place of the scheduler and run xon. Pass only when the run ends in
# BENCH FAIL and every error it counts is the round-robin check's, printed or not.
# Compile at -O0, which takes minutes where -O1 takes most of an hour on the bench's main process.
sched-order-fault: $(SCHED_ORDER_DIR)/iltx_sched.sv
	verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir $(SCHED_ORDER_DIR)/obj --top-module iltx_tb -o bench -Itb -Irtl \
	  tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv tb/models/icg_cell.sv \
	  $(patsubst rtl/iltx_sched.sv,$<,$(DESIGN_FILES)) tb/iltx_tb_pkg.sv tb/iltx_tb.sv
	@echo "sched-order-fault: running xon on the scheduler that moves its pointer without a new burst"
	$(SCHED_ORDER_DIR)/obj/bench +verilator+seed+1 +test=xon > $(SCHED_ORDER_DIR)/run.log 2>&1; \
	  status=$$?; grep -m 5 '^ERROR' $(SCHED_ORDER_DIR)/run.log; tail -n 4 $(SCHED_ORDER_DIR)/run.log; \
	  [ $$status -eq 0 ] || { echo "sched-order-fault: the run stopped with status $$status"; exit 1; }
	grep -q '^BENCH FAIL' $(SCHED_ORDER_DIR)/run.log || { echo "sched-order-fault: no BENCH FAIL"; exit 1; }
	grep -q '^ERROR xon .*(round-robin order)' $(SCHED_ORDER_DIR)/run.log || \
	  { echo "sched-order-fault: the round-robin check did not fail"; exit 1; }
	! grep '^ERROR' $(SCHED_ORDER_DIR)/run.log | grep -v '(round-robin order)'
	errors=$$(sed -n 's/^xon: \([0-9]*\) errors, stopped at cycle .*/\1/p' $(SCHED_ORDER_DIR)/run.log); \
	  order=$$(sed -n 's/^xon: \([0-9]*\) of the errors are round-robin order failures$$/\1/p' $(SCHED_ORDER_DIR)/run.log); \
	  echo "sched-order-fault: $$errors errors, $$order of them round-robin order failures"; \
	  [ -n "$$errors" ] && [ "$$errors" = "$$order" ]
	@echo "sched-order-fault: the round-robin check caught the fault, as it must"
