# A top DEF that breaks each floorplan rule once must fail the top check:
#   make -f tests/cases/check_top_floorplan.mk bad-top-floorplan
FLOW_HOME ?= /opt/orfs/flow
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
LEFS = --lef $(LEF_DIR)/asap7_tech_1x_201209.lef --lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
       --lef tests/cases/top_floorplan_bad_tile.lef
EXPECTED = "off the 0.432 um grid" "top at 170.370 um" "cells between lanes 3 and 4" \
           "adc_data\[12\] at x" "clk_dsp is not on the south edge" "scan_in\[0\] is not at the south-west" \
           "routed above M7" "has no buffer of its own"

.PHONY: bad-top-floorplan
bad-top-floorplan:
	@log=$$(mktemp); status=0; \
	openroad -python -no_splash -exit scripts/check_top_floorplan.py \
	  --def tests/cases/top_floorplan_bad.def $(LEFS) >$$log 2>&1 || status=$$?; \
	cat $$log; missing=0; \
	for text in $(EXPECTED); do grep -q "$$text" $$log || { echo "not reported: $$text"; missing=1; }; done; \
	rm -f $$log; \
	if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; then \
	  echo "bad top floorplan rejected as expected"; \
	else \
	  echo "the top check did not reject the bad floorplan (exit $$status)"; exit 1; \
	fi
