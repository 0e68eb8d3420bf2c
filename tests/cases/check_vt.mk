# A netlist with 40% SLVT logic among taps and fill must fail the Vt check:
#   make -f tests/cases/check_vt.mk slvt-over-cap
.PHONY: slvt-over-cap
slvt-over-cap:
	@log=$$(mktemp); status=0; \
	python3 scripts/check_vt.py tests/cases/vt_bad.v >$$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  vt_case: SLVT 40.0%" $$log; then \
	  echo "SLVT over the cap rejected as expected"; rm -f $$log; \
	else \
	  echo "the check did not reject the SLVT share (exit $$status)"; rm -f $$log; exit 1; \
	fi
