# A tile LEF with one north pin moved to the south edge must fail the view
# read-back, and the same LEF with the pin in place must pass:
#   make -f tests/cases/check_views.mk moved-pin
.PHONY: moved-pin
moved-pin:
	@good=$$(mktemp --suffix .lef); log=$$(mktemp); status=0; \
	python3 tests/cases/gen_views_bad.py --good --out $$good; \
	python3 scripts/check_views.py --checks lef --levels tile --pin-order flow/pin_order.csv \
	  --lef tile=$$good >$$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -ne 0 ]; then echo "the read-back rejected the good LEF (exit $$status)"; rm -f $$good $$log; exit 1; fi; \
	status=0; \
	python3 scripts/check_views.py --checks lef --levels tile --pin-order flow/pin_order.csv \
	  --lef tile=tests/cases/views_bad_tile.lef >$$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  tile LEF: 232 north pins" $$log; then \
	  echo "moved pin rejected as expected"; rm -f $$good $$log; \
	else \
	  echo "the read-back did not reject the moved pin (exit $$status)"; rm -f $$good $$log; exit 1; \
	fi
