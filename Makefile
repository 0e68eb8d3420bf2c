# RXEQ: build, check and hand-off entry points (see README)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

root := $(CURDIR)
tile_results := $(root)/build/flow/rxeq_tile/results/asap7/rxeq_tile/base
top_results := $(root)/build/flow/rxeq/results/asap7/rxeq/base
ODB ?= $(tile_results)/3_3_place_gp.odb

.PHONY: test ci cases model-test bench tile-gp tile top top-synth views signoff \
        check-tile-floorplan check-tile-floorplan-bad check-top-floorplan-bad reset-x

# Landing checks, as CI runs them
test ci:
	bash scripts/ci.sh

# Vector files, from the model
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q tests/model

bench:
	signoff run signoff/rxeq_tile.toml --only lock,design,bench --out build/bench-tile
	signoff run signoff/rxeq.toml --only lock,design,bench --out build/bench-top

reset-x:
	bash tests/reset_x/run.sh

# Tile flow
tile-gp:
	flow/rxeq_tile/run.sh $(tile_results)/3_3_place_gp.odb

# Tile to GDS, then the timing ECO on the routed database
tile:
	flow/rxeq_tile/run.sh finish
	flow/rxeq_tile/run.sh eco

views:
	flow/rxeq_tile/run.sh views FLOW_VARIANT=eco

check-tile-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(ODB)

check-tile-floorplan-bad:
	$(MAKE) -f tests/cases/check_floorplan.mk swapped-pins

# Top flow
# Synthesis of the top on views of the tile database named by ODB, as CI has no routed tile
top-synth:
	RXEQ_TILE_ODB=$(ODB) flow/rxeq/run.sh views synth

# Top to GDS, then the ECO on its routed database
top:
	flow/rxeq/run.sh views finish
	flow/rxeq/run.sh eco

check-top-floorplan-bad:
	$(MAKE) -f tests/cases/check_top_floorplan.mk bad-top-floorplan

# Every level from a clean checkout to GDS, then sign-off and our own checks
# Each own check runs even when an earlier one fails, and make fails at the end
tile_final := $(root)/build/flow/rxeq_tile/results/asap7/rxeq_tile/eco/6_final.odb
top_final := $(root)/build/flow/rxeq/results/asap7/rxeq/eco/6_final.odb

signoff: tile views top
	status=0; \
	signoff run signoff/rxeq_tile.toml --out build/signoff/rxeq_tile || status=1; \
	signoff run signoff/rxeq.toml --out build/signoff/rxeq || status=1; \
	bash tests/reset_x/run.sh || status=1; \
	openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(tile_final) --final || status=1; \
	openroad -python -no_splash -exit scripts/check_top_floorplan.py $(top_final) --chains 8 || status=1; \
	python3 scripts/check_vt.py || status=1; \
	bash tests/scan/run.sh || status=1; \
	bash scripts/flat_timing.sh || status=1; \
	exit $$status
