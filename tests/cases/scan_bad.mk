# A tile netlist whose chain 5 holds a flop with SE tied low must fail the scan shift:
#   make -f tests/cases/scan_bad.mk stuck-scan-enable
.PHONY: stuck-scan-enable
stuck-scan-enable:
	@log=$$(mktemp); status=0; \
	tests/scan/run.sh --tile tests/cases/scan_bad_tile.v --levels tile --work build/checks/scan_bad >$$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && grep -q "^chain 5: .*: FAIL" $$log && [ $$(grep -c "cycles: PASS" $$log) -eq 7 ]; then \
	  echo "stuck scan enable rejected as expected"; rm -f $$log; \
	else \
	  echo "the scan shift did not reject the stuck scan enable (exit $$status)"; rm -f $$log; exit 1; \
	fi
