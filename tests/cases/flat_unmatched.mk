# An extra SDC line whose port matches nothing must fail every flat timing session:
#   make -f tests/cases/flat_unmatched.mk unmatched-name [TILE=build/signoff/rxeq_tile] [OUT=build/checks/flat_unmatched]
TOP ?= build/signoff/rxeq
TILE ?= build/signoff/rxeq_tile
OUT ?= build/checks/flat_unmatched

.PHONY: unmatched-name
unmatched-name:
	@log=$$(mktemp); status=0; \
	bash scripts/flat_timing.sh --top $(TOP) --tile $(TILE) --out $(OUT) --sdc tests/cases/flat_unmatched.sdc >$$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && [ $$(grep -c ": FAIL, constraints: .*reset_n' not found" $$log) -eq 4 ]; then \
	  echo "unmatched port name rejected as expected"; rm -f $$log; \
	else \
	  echo "flat timing did not reject the unmatched port name (exit $$status)"; rm -f $$log; exit 1; \
	fi
