# Equivalence of the framer's rotate rewrite
#
# The framer's rotate was rewritten for timing (the candidate rows rotated
# by both candidate starts, the late selects last). framer-equiv proves
# the rewritten module equivalent to the module before it, taken from
# FRAMER_EQUIV_GOLD (a commit of this repository), with registers matched
# by name. framer-equiv-bad proves against a copy of the rewrite with the
# two bypass rotations swapped, where it must fail.

FRAMER_EQUIV_DIR := build/formal/framer_equiv
FRAMER_EQUIV_GOLD ?= ba270d8
FRAMER_EQUIV_LIMIT ?= 1800

.PHONY: framer-equiv framer-equiv-bad

$(FRAMER_EQUIV_DIR)/gold.sv:
	@mkdir -p $(@D)
	git show $(FRAMER_EQUIV_GOLD):rtl/iltx_framer.sv | sed -e 's/^module iltx_framer$$/module iltx_framer_gold/' > $@
	grep -q '^module iltx_framer_gold$$' $@

$(FRAMER_EQUIV_DIR)/swapped.sv: rtl/iltx_framer.sv
	@mkdir -p $(@D)
	sed -e 's/^  assign bypass_rotated = new_burst ? bypass_at_burst : bypass_at_carry;$$/  assign bypass_rotated = new_burst ? bypass_at_carry : bypass_at_burst;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 1

# $(1) name, $(2) revised framer; the status pass asserts that every point is proven
define framer_equiv
	@echo "framer-equiv: $(1), limit $(FRAMER_EQUIV_LIMIT) s"
	printf '%s\n' \
	  'read_slang rtl/iltx_pkg.sv $(FRAMER_EQUIV_DIR)/gold.sv $(2) --top iltx_framer_gold --top iltx_framer' \
	  'proc' 'opt_clean' 'async2sync' \
	  'equiv_make iltx_framer_gold iltx_framer equiv' 'hierarchy -top equiv' \
	  'equiv_simple -undef' 'equiv_induct -undef' 'equiv_status -assert' > $(FRAMER_EQUIV_DIR)/$(1).ys
	timeout $(FRAMER_EQUIV_LIMIT) yosys -q -l $(FRAMER_EQUIV_DIR)/$(1).log $(FRAMER_EQUIV_DIR)/$(1).ys > /dev/null 2>&1; \
	  echo $$? > $(FRAMER_EQUIV_DIR)/$(1).status
	grep -E 'Found [0-9]+ \$$equiv cells|are proven and' $(FRAMER_EQUIV_DIR)/$(1).log || true
endef

framer-equiv: $(FRAMER_EQUIV_DIR)/gold.sv
	$(call framer_equiv,rewrite,rtl/iltx_framer.sv)
	@status=$$(cat $(FRAMER_EQUIV_DIR)/rewrite.status); \
	  if [ "$$status" -ne 0 ]; then echo "framer-equiv: FAIL (status $$status), see $(FRAMER_EQUIV_DIR)/rewrite.log"; exit 1; fi
	grep -q 'Equivalence successfully proven!' $(FRAMER_EQUIV_DIR)/rewrite.log
	@echo "framer-equiv: PASS, the rewritten framer is equivalent to $(FRAMER_EQUIV_GOLD)'s"

framer-equiv-bad: $(FRAMER_EQUIV_DIR)/gold.sv $(FRAMER_EQUIV_DIR)/swapped.sv
	$(call framer_equiv,swapped,$(FRAMER_EQUIV_DIR)/swapped.sv)
	@status=$$(cat $(FRAMER_EQUIV_DIR)/swapped.status); \
	  if [ "$$status" -eq 124 ]; then echo "framer-equiv-bad: ran out of time"; exit 1; fi; \
	  if [ "$$status" -eq 0 ]; then echo "framer-equiv-bad: the swapped copy passed, the proof sees nothing"; exit 1; fi
	grep -q 'unproven' $(FRAMER_EQUIV_DIR)/swapped.log
	grep -q 'ERROR: Found [0-9]* unproven \$$equiv cells' $(FRAMER_EQUIV_DIR)/swapped.log
	@echo "framer-equiv-bad: the swapped copy failed the proof, as it must"
