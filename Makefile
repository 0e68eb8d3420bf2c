# RXEQ: build, check and hand-off entry points (see README)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

root := $(CURDIR)
tile_results := $(root)/build/flow/rxeq_tile/results/asap7/rxeq_tile/base
top_results := $(root)/build/flow/rxeq/results/asap7/rxeq/base
ODB ?= $(tile_results)/3_3_place_gp.odb

.PHONY: test ci cases model-test bench tile-gp tile top top-synth views signoff \
        check-tile-floorplan check-tile-floorplan-bad check-top-floorplan-bad reset-x \
        lkg-tile lkg-top handoff check-views-bad formal formal-drop \
        clk-top signoff-parts so-tile so-top so-tile-checks so-lkg-tile-db so-lkg-tile lkg-tile-stage so-top-signoff so-top-checks so-lkg-top \
        so-lkg-checks so-clk-top so-clk-signoff so-clk-checks so-drop-synth so-drop-top so-drop-signoff so-drop-checks trunk-image check-trunk-rule check-trunk-rule-bad \
        check-trunk-wires check-trunk-wires-bad trunk-probes trunk-wires-test \
        so-lkg-top-db lkg-top-db lkg-top-signoff clk-top-eco clk-top-signoff layout-image drop-rtl \
        drop-top drop-top-synth drop-top-eco drop-top-signoff lkg-tile-db lkg-top-db-run clk-top-eco-run \
        drop-top-synth-run drop-top-eco-run stage-test

# Landing checks, as CI runs them
test ci:
	bash scripts/ci.sh

# Vector files, from the model
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q tests/model

bench: drop-rtl
	signoff run signoff/rxeq_tile.toml --only lock,design,bench --out build/bench-tile
	signoff run signoff/rxeq_drop.toml --only lock,design,bench --out build/bench-top

reset-x:
	bash tests/reset_x/run.sh

# Own test of the stage keeper (scripts/stage.py)
stage-test:
	bash tests/stage/run.sh

# Formal checks of the control top and their bad cases (verification plan,
# Formal checks and Mutants). They run on cores 12 to 14 unless FORMAL_CPUS
# names others.
formal:
	bash tests/formal/run.sh

# The same checks on the search engine's mended copy of the RTL (make
# drop-rtl), whose relative paths the copy of tests/formal resolves there
formal-drop: drop-rtl
	rm -rf build/formal_drop
	mkdir -p build/formal_drop/tests
	cp -r tests/formal build/formal_drop/tests/formal
	ln -s ../drop_rtl/rtl build/formal_drop/rtl
	bash build/formal_drop/tests/formal/run.sh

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

# Every level from a clean checkout to GDS, then sign-off, our own checks, the
# leakage recovery of both levels (release 1.0), the trunk ECO of the top
# (release 1.1) and the search engine's ECO (release 1.2), each with its
# sign-off run. The parts run in two lanes of cores, and no more than two
# sign-off runs at a time, since each run's own process holds about 11 GB of
# the machine's 47 for the top. Lane A (SIGNOFF_CPUS): the tile's flow, its
# sign-off and checks, the tile's recovery with its sign-off run, then the
# recovered top's and the trunk ECO's sign-off runs with their checks. Lane B
# (LKG_TOP_CPUS): the top's flow (flow/rxeq/run.sh) beside the mended top's
# synthesis on DROP_SYNTH_CPUS, the top's recovery, the trunk ECO and the
# search engine's ECO one after another, then the closed top's and the
# search engine's ECO's sign-off runs with their checks. Each own check runs
# even when an earlier one fails; a failed check is written to $(failures)
# and make fails at the end. The release builds ran with LKG_THREADS=6 and
# SIGNOFF_ARGS="-j 5 --record".
tile_final := $(root)/build/flow/rxeq_tile/results/asap7/rxeq_tile/eco/6_final.odb
top_final := $(root)/build/flow/rxeq/results/asap7/rxeq/eco/6_final.odb

# Each stage that builds a database runs under scripts/stage.py, which skips
# it when its inputs (below), settings and tools are the same in content as
# at its last run and its outputs are still as that run left them. A new
# checkout, whose files have new dates, therefore goes on from the stages
# that a build folder already holds. Sign-off runs and own checks always run.
stage = python3 scripts/stage.py
# A stage's make is named without $(MAKE), so that make -n shows it and runs
# nothing
stage_make = make -j1 --no-print-directory
stage_tile_results = $(tile_work)/results/asap7/rxeq_tile
stage_top_results = $(top_work)/results/asap7/rxeq
flow_inputs = rtl constraints flow/pin_order.csv
tile_inputs = $(flow_inputs) flow/rxeq_tile $(addprefix flow/scripts/,tile_cts_repair.tcl tile_eco.tcl tile_pdn.tcl \
  tile_pins.tcl tile_place_repair.tcl tile_rc.tcl tile_supply_pins.tcl tile_synth.tcl tile_views.tcl scan_swap.tcl \
  scan_stitch.tcl place_image.tcl place_report.tcl route_image.tcl)
tile_outputs = $(stage_tile_results)/base $(stage_tile_results)/eco $(tile_work)/views
tile_lkg_inputs = $(tile_inputs) signoff/rxeq_tile_lkg.toml flow/scripts/tile_lkg.tcl flow/scripts/lkg_vt_swap.tcl \
  $(stage_tile_results)/eco
tile_lkg_outputs = $(stage_tile_results)/lkg $(tile_work)/views_lkg
top_inputs = $(flow_inputs) flow/rxeq/config.mk flow/rxeq/run.sh signoff/rxeq.toml $(addprefix flow/scripts/,top_clock_trunk.tcl \
  top_cts_repair.tcl top_eco.tcl top_fence_members.tcl top_final_rc.tcl top_floorplan.tcl top_north_band.tcl top_pdn.tcl \
  top_place_repair.tcl top_post_floorplan.tcl top_post_place.tcl top_pre_grt.tcl top_pre_place.tcl top_rail_ties.py \
  top_scan_stitch.tcl top_scan_swap.tcl top_tile_abstract.tcl scan_swap.tcl) \
  $(tile_work)/views $(stage_tile_results)/eco/6_final.gds
top_outputs = $(stage_top_results)/base $(stage_top_results)/eco
top_lkg_inputs = $(top_inputs) signoff/rxeq_lkg.toml flow/scripts/top_lkg.tcl flow/scripts/lkg_vt_swap.tcl \
  $(stage_top_results)/eco $(tile_work)/views_lkg $(stage_tile_results)/lkg/6_final.gds
top_clk_inputs = $(top_inputs) flow/rxeq/clk_eco.sh flow/scripts/top_clk_eco.py $(stage_top_results)/lkg \
  $(tile_work)/views_lkg $(stage_tile_results)/lkg/6_final.gds
drop_synth_inputs = $(top_inputs) flow/rxeq/drop_eco.sh build/drop_rtl
drop_inputs = $(top_inputs) flow/rxeq/drop_eco.sh flow/scripts/top_drop_cones.py flow/scripts/top_drop_eco.tcl \
  flow/scripts/top_drop_repair.tcl \
  flow/scripts/trunk_wires.tcl \
  build/drop_synth/rxeq.v $(stage_top_results)/clk $(stage_top_results)/base/1_2_yosys.v $(tile_work)/views_lkg \
  $(stage_tile_results)/lkg/6_final.gds

# SIGNOFF_ARGS goes to every sign-off run, for example "-j 8 --record".
SIGNOFF_ARGS ?=
SIGNOFF_CPUS ?= 0-6
LKG_TOP_CPUS ?= 7-14
DROP_SYNTH_CPUS ?= 14
failures := build/signoff/failures
# The flow's own make calls run without this make's job server and options,
# as they do when make signoff runs serially. The recovery targets run in a
# make of their own with one job, which keeps make -n a dry run.
flow_env = MAKEFLAGS= MFLAGS=
part_start = @echo "make signoff: $@ started $$(date -u +%FT%TZ)"
part_end = @echo "make signoff: $@ ended $$(date -u +%FT%TZ)"
lkg_vars = LKG_THREADS=$(LKG_THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

signoff:
	mkdir -p build/signoff
	rm -f $(failures)
	status=0; \
	$(MAKE) --no-print-directory -k -j 6 signoff-parts || status=1; \
	if [ -s $(failures) ]; then echo "make signoff: failed:"; cat $(failures); status=1; fi; \
	echo "make signoff: exit status $$status $$(date -u +%FT%TZ)"; \
	exit $$status

signoff-parts: so-tile-checks so-lkg-tile-db so-lkg-tile so-top-checks so-lkg-top-db so-lkg-top so-lkg-checks so-clk-top so-clk-signoff \
  so-clk-checks so-drop-synth so-drop-top so-drop-signoff so-drop-checks

so-tile:
	$(part_start)
	$(flow_env) $(stage) tile --in $(tile_inputs) --out $(tile_outputs) -- \
	  sh -c 'flow/rxeq_tile/run.sh finish && flow/rxeq_tile/run.sh eco && flow/rxeq_tile/run.sh views FLOW_VARIANT=eco'
	$(part_end)

so-top: so-tile
	$(part_start)
	$(flow_env) $(stage) top --in $(top_inputs) --out $(top_outputs) --tools openroad yosys signoff -- \
	  sh -c 'flow/rxeq/run.sh views finish && flow/rxeq/run.sh eco'
	$(part_end)

so-tile-checks: so-tile
	$(part_start)
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/rxeq_tile.toml $(SIGNOFF_ARGS) --out build/signoff/rxeq_tile || \
	  echo "signoff rxeq_tile" >> $(failures)
	taskset -c $(SIGNOFF_CPUS) bash tests/reset_x/run.sh || echo "reset_x" >> $(failures)
	taskset -c $(SIGNOFF_CPUS) openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(tile_final) --final || \
	  echo "check_floorplan (tile)" >> $(failures)
	$(part_end)

so-lkg-tile-db: so-tile-checks
	$(part_start)
	$(MAKE) -j1 --no-print-directory lkg-tile-stage LKG_CPUS=$(SIGNOFF_CPUS) $(lkg_vars) || echo "lkg-tile (recovery)" >> $(failures)
	$(part_end)

so-lkg-tile: so-lkg-tile-db
	$(part_start)
	$(MAKE) -j1 --no-print-directory lkg-tile LKG_CPUS=$(SIGNOFF_CPUS) $(lkg_vars) || echo "lkg-tile" >> $(failures)
	$(part_end)

# The closed top's sign-off run waits until the databases of the top's
# cores are built
so-top-signoff: so-top so-tile-checks so-drop-top
	$(part_start)
	taskset -c $(LKG_TOP_CPUS) signoff run signoff/rxeq.toml $(SIGNOFF_ARGS) --out build/signoff/rxeq || \
	  echo "signoff rxeq" >> $(failures)
	$(part_end)

so-top-checks: so-top-signoff
	$(part_start)
	taskset -c $(LKG_TOP_CPUS) openroad -python -no_splash -exit scripts/check_top_floorplan.py $(top_final) --chains 8 || \
	  echo "check_top_floorplan" >> $(failures)
	python3 scripts/check_vt.py || echo "check_vt" >> $(failures)
	taskset -c $(LKG_TOP_CPUS) bash tests/scan/run.sh || echo "scan" >> $(failures)
	taskset -c $(LKG_TOP_CPUS) bash scripts/flat_timing.sh || echo "flat_timing" >> $(failures)
	$(part_end)

# The top's recovery builds its database on LKG_TOP_CPUS, and the trunk ECO
# starts from it at once on the same cores. The recovered top's sign-off runs
# on SIGNOFF_CPUS after the tile's recovery; the trunk ECO's checks then
# confirm that the recovered top's sign-off run read the database that the
# ECO started from.
so-lkg-top-db: so-top so-lkg-tile-db
	$(part_start)
	$(MAKE) -j1 --no-print-directory lkg-top-db LKG_CPUS=$(LKG_TOP_CPUS) $(lkg_vars) || echo "lkg-top (recovery)" >> $(failures)
	$(part_end)

so-lkg-top: so-lkg-top-db so-lkg-tile
	$(part_start)
	$(MAKE) -j1 --no-print-directory lkg-top-signoff LKG_CPUS=$(SIGNOFF_CPUS) $(lkg_vars) || echo "lkg-top (sign-off)" >> $(failures)
	$(part_end)

# Own checks of the released databases of release 1.0 (the recovered ones):
# flat timing and the scan shift simulation on their sign-off outputs
so-lkg-checks: so-lkg-top
	$(part_start)
	taskset -c $(SIGNOFF_CPUS) bash scripts/flat_timing.sh --top build/signoff/rxeq_lkg --tile build/signoff/rxeq_tile_lkg \
	  --out build/checks/flat_timing_lkg || echo "flat_timing (recovered)" >> $(failures)
	taskset -c $(SIGNOFF_CPUS) bash tests/scan/run.sh --tile build/signoff/rxeq_tile_lkg/layout/final.v \
	  --top build/signoff/rxeq_lkg/layout/final.v --work build/checks/scan_lkg || echo "scan (recovered)" >> $(failures)
	$(part_end)

so-clk-top: so-lkg-top-db
	$(part_start)
	$(MAKE) -j1 --no-print-directory clk-top-eco LKG_CPUS=$(LKG_TOP_CPUS) $(lkg_vars) || echo "clk-top" >> $(failures)
	$(part_end)

so-clk-signoff: so-clk-top so-lkg-checks
	$(part_start)
	$(MAKE) -j1 --no-print-directory clk-top-signoff LKG_CPUS=$(SIGNOFF_CPUS) $(lkg_vars) || echo "clk-top (sign-off)" >> $(failures)
	$(part_end)

# Own checks of the trunk ECO's database: flat timing, scan shift and the Vt
# floor on its sign-off outputs with the recovered tile's, and the trunk's rule
so-clk-checks: so-clk-signoff so-lkg-top
	$(part_start)
	($(call same_database,$(signed)/rxeq_lkg,$(top_recovered)/6_final.odb)) || \
	  echo "clk-top (the recovered top's sign-off run did not read the ECO's start)" >> $(failures)
	taskset -c $(SIGNOFF_CPUS) bash scripts/flat_timing.sh --top build/signoff/rxeq_clk --tile build/signoff/rxeq_tile_lkg \
	  --out build/checks/flat_timing_clk || echo "flat_timing (trunk ECO)" >> $(failures)
	taskset -c $(SIGNOFF_CPUS) bash tests/scan/run.sh --tile build/signoff/rxeq_tile_lkg/layout/final.v \
	  --top build/signoff/rxeq_clk/layout/final.v --levels top --work build/checks/scan_clk || echo "scan (trunk ECO)" >> $(failures)
	python3 scripts/check_vt.py --recovered build/signoff/rxeq_clk/layout/final.v || echo "check_vt (trunk ECO)" >> $(failures)
	taskset -c $(SIGNOFF_CPUS) $(MAKE) -j1 --no-print-directory check-trunk-rule || echo "check_trunk_rule" >> $(failures)
	($(call same_database,$(signed)/rxeq_clk,$(top_clk)/6_final.odb)) || \
	  echo "drop-top (the trunk ECO's sign-off run did not read the search ECO's start)" >> $(failures)
	$(part_end)

# Release 1.2: the search engine's mend. Its resynthesis needs only the
# tile's views and runs beside the top's flow on DROP_SYNTH_CPUS; the ECO
# follows the trunk ECO on the top's cores, and its sign-off run and own
# checks follow the closed top's there.
so-drop-synth: so-tile
	$(part_start)
	$(MAKE) -j1 --no-print-directory drop-rtl drop-top-synth LKG_CPUS=$(DROP_SYNTH_CPUS) $(lkg_vars) || echo "drop-top (synthesis)" >> $(failures)
	$(part_end)

so-drop-top: so-clk-top so-drop-synth so-lkg-tile-db
	$(part_start)
	$(MAKE) -j1 --no-print-directory drop-top-eco LKG_CPUS=$(LKG_TOP_CPUS) $(lkg_vars) || echo "drop-top" >> $(failures)
	$(part_end)

so-drop-signoff: so-drop-top so-lkg-tile so-top-checks
	$(part_start)
	$(MAKE) -j1 --no-print-directory drop-top-signoff LKG_CPUS=$(LKG_TOP_CPUS) $(lkg_vars) || echo "drop-top (sign-off)" >> $(failures)
	$(part_end)

# Own checks of the released top: flat timing, scan shift, the Vt floor, the
# trunk's wires against the trunk ECO's top and the trunk's rule
so-drop-checks: so-drop-signoff
	$(part_start)
	taskset -c $(LKG_TOP_CPUS) bash scripts/flat_timing.sh --top build/signoff/rxeq_drop --tile build/signoff/rxeq_tile_lkg \
	  --out build/checks/flat_timing_drop || echo "flat_timing (search ECO)" >> $(failures)
	taskset -c $(LKG_TOP_CPUS) bash tests/scan/run.sh --tile build/signoff/rxeq_tile_lkg/layout/final.v \
	  --top build/signoff/rxeq_drop/layout/final.v --levels top --work build/checks/scan_drop || echo "scan (search ECO)" >> $(failures)
	python3 scripts/check_vt.py --recovered build/signoff/rxeq_drop/layout/final.v || echo "check_vt (search ECO)" >> $(failures)
	taskset -c $(LKG_TOP_CPUS) $(MAKE) -j1 --no-print-directory check-trunk-wires || echo "check_trunk_wires" >> $(failures)
	taskset -c $(LKG_TOP_CPUS) $(MAKE) -j1 --no-print-directory check-trunk-rule RXEQ_ODB=$(top_drop)/6_final.odb || \
	  echo "check_trunk_rule (search ECO)" >> $(failures)
	$(MAKE) -j1 --no-print-directory trunk-probes TRUNK_CPUS=$(LKG_TOP_CPUS) || echo "trunk probes (search ECO)" >> $(failures)
	$(part_end)

# Probes of the released top's trunk, which print figures and pass no
# verdict: the clk_dsp arrival at the tile clock roots in the flat func
# session of each corner, and the trunk nets' coupling in sign-off's SPEF
TRUNK_CPUS ?= 7-14
trunk_nets = clk_dsp clk_dsp_node_0_1_out clk_dsp_node_1_18_out clk_dsp_node_1_2_out clk_dsp_node_2_10_out \
  clk_dsp_node_2_19_out clk_dsp_node_2_26_out clk_dsp_node_2_3_out clk_dsp_repeater_0_17_out clk_dsp_repeater_0_33_out \
  $(addprefix clk_dsp_tap_,$(addsuffix _out,0 1 2 3 4 5 6 7))
trunk-probes:
	mkdir -p build/checks/trunk_drop
	for corner in FF SS; do \
	  taskset -c $(TRUNK_CPUS) bash scripts/trunk_probe.sh --top build/signoff/rxeq_drop --tile build/signoff/rxeq_tile_lkg \
	    --flat build/checks/flat_timing_drop --corner $$corner > build/checks/trunk_drop/probe_$$corner.txt || exit 1; \
	  grep '^probe spread' build/checks/trunk_drop/probe_$$corner.txt; \
	  python3 scripts/spef_coupling.py build/signoff/rxeq_drop/parasitics/$$corner.spef $(trunk_nets) \
	    > build/checks/trunk_drop/coupling_$$corner.txt || exit 1; \
	done

# The trunk's rule in the ECO's database (sign-off holds ruled nets to the
# LEF's spacing only), and its bad case: two trunk nets of the released 1.0
# top, whose wires lie at minimum spacing, given the rule in memory, must fail
RXEQ_ODB ?= $(top_clk)/6_final.odb
check-trunk-rule:
	RXEQ_ODB=$(RXEQ_ODB) openroad -python -no_splash -exit scripts/check_trunk_rule.py

check-trunk-rule-bad:
	! RXEQ_BAD_CASE=1 RXEQ_ODB=$(top_recovered)/6_final.odb openroad -python -no_splash -exit scripts/check_trunk_rule.py

# The search engine's ECO keeps the trunk's wires and shields of the trunk
# ECO's top (scripts/check_trunk_wires.py), and its bad case: one point of a
# trunk wire of that top moved by a track in memory, which must fail
check-trunk-wires:
	openroad -python -no_splash -exit scripts/check_trunk_wires.py $(top_clk)/6_final.odb $(top_drop)/6_final.odb

check-trunk-wires-bad:
	! RXEQ_BAD_CASE=1 openroad -python -no_splash -exit scripts/check_trunk_wires.py $(top_clk)/6_final.odb $(top_clk)/6_final.odb

# The search engine's ECO's hold on the trunk's wires (flow/scripts/trunk_wires.tcl),
# on the trunk ECO's top
trunk-wires-test:
	RXEQ_ODB=$(top_clk)/6_final.odb openroad -no_splash -exit tests/trunk_wires/run.tcl

# Release 1.2: the search engine's mend (eco/rxeq_search_drop.patch) on a
# copy of the RTL, which the top's ECO and its sign-off configuration read
drop-rtl:
	rm -rf build/drop_rtl
	mkdir -p build/drop_rtl
	cp -r rtl build/drop_rtl/rtl
	patch -s -p1 -d build/drop_rtl < eco/rxeq_search_drop.patch

# The ECO starts from the trunk ECO's top that sign-off passed, unless make
# signoff runs it, which compares the two afterwards (so-clk-checks)
top_drop = $(top_work)/results/asap7/rxeq/drop

drop-top:
	$(call same_database,$(signed)/rxeq_clk,$(top_clk)/6_final.odb)
	$(MAKE) -j1 --no-print-directory drop-rtl drop-top-synth drop-top-eco drop-top-signoff

drop-top-synth:
	$(stage) top-drop-synth --in $(drop_synth_inputs) --out build/drop_synth/rxeq.v --setting LKG_THREADS=$(LKG_THREADS) -- \
	  $(stage_make) drop-top-synth-run $(stage_vars)

drop-top-synth-run:
	RXEQ_CPUS=$(LKG_CPUS) RXEQ_THREADS=$(LKG_THREADS) RXEQ_TOP_WORK=$(top_work) RXEQ_TILE_WORK=$(tile_work) \
	  flow/rxeq/drop_eco.sh synth

drop-top-eco:
	$(stage) top-drop --in $(drop_inputs) --out $(top_drop) --setting LKG_THREADS=$(LKG_THREADS) -- \
	  $(stage_make) drop-top-eco-run $(stage_vars)

drop-top-eco-run:
	RXEQ_CPUS=$(LKG_CPUS) RXEQ_THREADS=$(LKG_THREADS) RXEQ_TOP_WORK=$(top_work) RXEQ_TILE_WORK=$(tile_work) \
	  flow/rxeq/drop_eco.sh eco

drop-top-signoff:
	status=0; \
	taskset -c $(LKG_CPUS) signoff run signoff/rxeq_drop.toml $(top_signoff_vars) $(SIGNOFF_ARGS) --out $(signed)/rxeq_drop || status=1; \
	python3 scripts/check_vt.py --recovered $(signed)/rxeq_drop/layout/final.v || status=1; \
	exit $$status

# Leakage recovery on the closed databases, each level with its own sign-off
# run and the Vt floor. The tile comes first, since the top reads its views.
# The folders can be moved for a trial on copies.
LKG_CPUS ?= 0-3
LKG_THREADS ?= 4
tile_work ?= build/flow/rxeq_tile
top_work ?= build/flow/rxeq
signed ?= build/signoff
stage_vars = LKG_CPUS=$(LKG_CPUS) LKG_THREADS=$(LKG_THREADS) tile_work=$(tile_work) top_work=$(top_work) signed=$(signed)
tile_signoff_vars = -D work=$(tile_work)
top_signoff_vars = -D work=$(top_work) -D tile=$(tile_work) -D tile_signoff=$(signed)/rxeq_tile_lkg

top_orfs = MAKEFLAGS= taskset -c $(LKG_CPUS) make -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(root)/flow/rxeq/config.mk WORK_HOME=$(abspath $(top_work)) \
  RXEQ_TILE_VIEWS=$(abspath $(tile_work))/views_lkg NUM_CORES=$(LKG_THREADS)
tile_orfs = MAKEFLAGS= taskset -c $(LKG_CPUS) make -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(root)/flow/rxeq_tile/config.mk WORK_HOME=$(abspath $(tile_work)) NUM_CORES=$(LKG_THREADS)

# Sign-off's run in $1 must have read the database $2
same_database = python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["inputs"].values(), sep="\n")' \
  $1/report.json 2>/dev/null | grep -qx $$(sha256sum $2 | cut -d' ' -f1) || \
  { echo "$1 is not a sign-off run on $2"; exit 1; }

tile_closed = $(tile_work)/results/asap7/rxeq_tile/eco
tile_recovered = $(tile_work)/results/asap7/rxeq_tile/lkg
top_closed = $(top_work)/results/asap7/rxeq/eco
top_recovered = $(top_work)/results/asap7/rxeq/lkg

# Sign-off extracts the closed database unless its run is already there
lkg-tile: lkg-tile-stage
	status=0; \
	taskset -c $(LKG_CPUS) signoff run signoff/rxeq_tile_lkg.toml $(tile_signoff_vars) $(SIGNOFF_ARGS) --out $(signed)/rxeq_tile_lkg || status=1; \
	python3 scripts/check_vt.py --recovered $(signed)/rxeq_tile_lkg/layout/final.v || status=1; \
	exit $$status

lkg-tile-stage:
	$(stage) tile-lkg --in $(tile_lkg_inputs) --out $(tile_lkg_outputs) --tools openroad yosys signoff \
	  --setting LKG_THREADS=$(LKG_THREADS) -- $(stage_make) lkg-tile-db $(stage_vars)

lkg-top: lkg-top-db lkg-top-signoff

lkg-tile-db:
	($(call same_database,$(signed)/rxeq_tile_closed,$(tile_closed)/6_final.odb)) >/dev/null || \
	taskset -c $(LKG_CPUS) signoff run signoff/rxeq_tile_lkg.toml $(tile_signoff_vars) -D variant=eco \
	  --only parasitics --out $(signed)/rxeq_tile_closed || true
	$(flow_env) RXEQ_CPUS=$(LKG_CPUS) RXEQ_LKG_PARASITICS=$(abspath $(signed))/rxeq_tile_closed/parasitics \
	  flow/rxeq_tile/run.sh lkg WORK_HOME=$(abspath $(tile_work)) NUM_CORES=$(LKG_THREADS)

lkg-top-db:
	$(stage) top-lkg --in $(top_lkg_inputs) --out $(top_recovered) --tools openroad yosys signoff \
	  --setting LKG_THREADS=$(LKG_THREADS) -- $(stage_make) lkg-top-db-run $(stage_vars)

lkg-top-db-run:
	($(call same_database,$(signed)/rxeq_closed,$(top_closed)/6_final.odb)) >/dev/null || \
	taskset -c $(LKG_CPUS) signoff run signoff/rxeq_lkg.toml $(top_signoff_vars) -D variant=eco \
	  --only parasitics --out $(signed)/rxeq_closed || true
	$(call same_database,$(signed)/rxeq_closed,$(top_closed)/6_final.odb)
	mkdir -p $(top_recovered)
	cp $(top_closed)/6_final.odb $(top_recovered)/6_0_lkg.odb
	cp $(top_closed)/6_final.sdc $(top_recovered)/6_0_lkg.sdc
	RXEQ_LKG_PARASITICS=$(abspath $(signed))/rxeq_closed/parasitics $(top_orfs) run \
	  RUN_SCRIPT=$(root)/flow/scripts/top_lkg.tcl RUN_LOG_NAME_STEM=6_0_lkg FLOW_VARIANT=lkg
	$(top_orfs) do-6_report do-gds FLOW_VARIANT=lkg \
	  ADDITIONAL_GDS=$(abspath $(tile_work))/results/asap7/rxeq_tile/lkg/6_final.gds

lkg-top-signoff:
	status=0; \
	taskset -c $(LKG_CPUS) signoff run signoff/rxeq_lkg.toml $(top_signoff_vars) $(SIGNOFF_ARGS) --out $(signed)/rxeq_lkg || status=1; \
	python3 scripts/check_vt.py --recovered $(signed)/rxeq_lkg/layout/final.v || status=1; \
	exit $$status

# Release 1.1: the metal-only ECO of the clk_dsp trunk on the released top
# (flow/rxeq/clk_eco.sh), its sign-off run and the Vt floor. Alone, the ECO
# starts from the recovered top that sign-off passed; make signoff starts it
# beside that sign-off run and compares the two afterwards (so-clk-checks).
top_clk = $(top_work)/results/asap7/rxeq/clk

clk-top:
	$(call same_database,$(signed)/rxeq_lkg,$(top_recovered)/6_final.odb)
	$(MAKE) -j1 --no-print-directory clk-top-eco clk-top-signoff

clk-top-eco:
	$(stage) top-clk --in $(top_clk_inputs) --out $(top_clk) $(top_work)/clk_eco --setting LKG_THREADS=$(LKG_THREADS) -- \
	  $(stage_make) clk-top-eco-run $(stage_vars)

clk-top-eco-run:
	RXEQ_CPUS=$(LKG_CPUS) RXEQ_THREADS=$(LKG_THREADS) RXEQ_TOP_WORK=$(top_work) RXEQ_TILE_WORK=$(tile_work) \
	  flow/rxeq/clk_eco.sh

clk-top-signoff:
	status=0; \
	taskset -c $(LKG_CPUS) signoff run signoff/rxeq_clk.toml $(top_signoff_vars) $(SIGNOFF_ARGS) --out $(signed)/rxeq_clk || status=1; \
	python3 scripts/check_vt.py --recovered $(signed)/rxeq_clk/layout/final.v || status=1; \
	exit $$status

# Pictures of the trunk in the release 1.1 top (runs/rxeq_trunk.png, the east
# half of the strip, and runs/rxeq_trunk_zoom.png, around the east level-1 node)
trunk_image = IMAGE_AREA="$1" IMAGE_RESOLUTION=$2 IMAGE_PNG=$3 IMAGE_ODB=$(top_clk)/6_final.odb \
  IMAGE_NETS="$$(python3 -c 'import json; print(" ".join(json.load(open("$(top_work)/clk_eco/trunk_nets.json"))))')" \
  QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash flow/scripts/trunk_image.tcl

trunk-image:
	$(call trunk_image,600 0 800 30,0.08,runs/rxeq_trunk.png)
	$(call trunk_image,645 12.5 680 16.5,0.0175,runs/rxeq_trunk_zoom.png)

# The README's picture: the release 1.2 top with its wires, 0.8 um a pixel
layout-image:
	RXEQ_IMAGE_ODB=$(top_drop)/6_final.odb RXEQ_IMAGE_PNG=runs/rxeq_route.png RXEQ_IMAGE_ROUTED=1 RXEQ_IMAGE_RESOLUTION=0.8 \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui -no_splash flow/scripts/top_place_image.tcl

# Hand-off views of release 1.2: the tile's from its recovered database, the
# top's from the search engine's ECO, each with its sign-off run, one
# corner or mode a session, then read back. Netlists and parasitics are
# sign-off's own, so that their names agree. Sign-off's SPEF of the top
# divides with '|' and keeps the '/' of the flat names, which OpenSTA takes
# for hierarchy, so the top's SPEF is written with '/' and escaped slashes.
handoff_dir ?= build/handoff

handoff:
	$(call same_database,$(signed)/rxeq_tile_lkg,$(tile_recovered)/6_final.odb)
	$(call same_database,$(signed)/rxeq_drop,$(top_drop)/6_final.odb)
	mkdir -p $(handoff_dir)
	for corner in SS TT FF; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(handoff_dir)) HANDOFF_PARASITICS=$(abspath $(signed))/rxeq_tile_lkg/parasitics \
	    HANDOFF_CLOCKS=$(root)/constraints/rxeq_tile_views.sdc \
	    $(tile_orfs) run RUN_SCRIPT=$(root)/flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    FLOW_VARIANT=lkg || exit 1; \
	done
	for corner in SS TT FF; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(handoff_dir)) HANDOFF_PARASITICS=$(abspath $(signed))/rxeq_drop/parasitics \
	    HANDOFF_CLOCKS=$(root)/flow/scripts/handoff_top_clocks.tcl HANDOFF_TILE_LIB=$(abspath $(handoff_dir))/rxeq_tile_CORNER.lib \
	    $(top_orfs) run RUN_SCRIPT=$(root)/flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    FLOW_VARIANT=drop || exit 1; \
	done
	for mode in func shift; do \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(handoff_dir)) HANDOFF_PARASITICS=$(abspath $(signed))/rxeq_tile_lkg/parasitics \
	    HANDOFF_SDC="$(root)/constraints/rxeq_tile_$$mode.sdc $(root)/constraints/rxeq_tile.sdc" \
	    $(tile_orfs) run RUN_SCRIPT=$(root)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
	    FLOW_VARIANT=lkg || exit 1; \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(handoff_dir)) HANDOFF_PARASITICS=$(abspath $(signed))/rxeq_drop/parasitics \
	    HANDOFF_SDC="$(root)/constraints/rxeq_$$mode.sdc $(root)/constraints/rxeq.sdc" \
	    HANDOFF_TILE_LIB=$(abspath $(handoff_dir))/rxeq_tile_CORNER.lib \
	    $(top_orfs) run RUN_SCRIPT=$(root)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
	    FLOW_VARIANT=drop || exit 1; \
	done
	cp $(tile_recovered)/6_final.gds $(handoff_dir)/rxeq_tile.gds
	cp $(top_drop)/6_final.gds $(handoff_dir)/rxeq.gds
	cp $(signed)/rxeq_tile_lkg/layout/final.v $(handoff_dir)/rxeq_tile.v
	cp $(signed)/rxeq_drop/layout/final.v $(handoff_dir)/rxeq.v
	for corner in SS FF; do \
	  cp $(signed)/rxeq_tile_lkg/parasitics/$$corner.spef $(handoff_dir)/rxeq_tile_$$corner.spef; \
	  sed -e 's#^\*DIVIDER |#*DIVIDER /#' -e '/^\*DIVIDER/,$$ { /^\*DIVIDER/! { s#\\/#\x01#g; s#/#\\/#g; s#\x01#\\/#g } }' \
	    $(signed)/rxeq_drop/parasitics/$$corner.spef > $(handoff_dir)/rxeq_$$corner.spef; \
	done
	cp flow/pin_order.csv $(handoff_dir)/pin_order.csv
	taskset -c $(LKG_CPUS) python3 scripts/check_views.py --dir $(handoff_dir)

check-views-bad:
	$(MAKE) -f tests/cases/check_views.mk moved-pin
