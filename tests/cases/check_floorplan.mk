# A tile DEF with two north pins swapped must fail the floorplan check:
#   make -f tests/cases/check_floorplan.mk swapped-pins
FLOW_HOME ?= /opt/orfs/flow
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: swapped-pins
swapped-pins:
	@log=$$(mktemp); status=0; \
	openroad -python -no_splash -exit scripts/check_floorplan.py --checks pins \
	  --def tests/cases/swapped_pins.def --lef $(TECH_LEF) >$$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  232 north pins" $$log; then \
	  echo "swapped pins rejected as expected"; rm -f $$log; \
	else \
	  echo "the check did not reject the swapped pins (exit $$status)"; rm -f $$log; exit 1; \
	fi
