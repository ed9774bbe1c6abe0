# Bonin-RCU build

SHELL = /bin/bash
# Every run uses eight threads, since placement and repair results depend on the thread count.
override THREADS := 8
MERGE_DEPTH ?=
PACKAGE = rtl/rcu_pkg.sv
# Each level synthesizes the files that its design description lists, in that order.
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
RTL_rcu_slice := $(call design_files,rcu_slice)
RTL_rcu_top := $(call design_files,rcu_top)
LIBRARY = flow/lib/kit.tcl flow/lib/stage.tcl
CORNERS = SS TT FF
OPENROAD = PACKAGE=$(PACKAGE) openroad -no_init -no_splash -exit -threads $(THREADS)

# Run one tool at a time, so that the flow stays within THREADS.
.NOTPARALLEL:
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route finish handoff signoff model bench FORCE

all: handoff

synth: rcu_slice-synth rcu_top-synth
floorplan: rcu_slice-floorplan rcu_top-floorplan
place: rcu_slice-place rcu_top-place

# Stamp a stage's inputs by content, and touch the stamp only when that changes, so that a fresh checkout rebuilds nothing.
# The temporary file carries the recipe shell's process id, since make signoff runs two makes side by side on one build folder.
%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo "MERGE_DEPTH=$(MERGE_DEPTH) $(STAMP_EXTRA)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# synthesis, floorplan and placement of one level
define level_stages
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb

build/$(1)/1_synth.sha256: STAMP_EXTRA = RTL=$$(RTL_$(1))
build/$(1)/1_synth.sha256: $$(RTL_$(1)) flow/synth.tcl $(LIBRARY) flow/$(1)/setup.tcl
build/$(1)/1_synth.v: build/$(1)/1_synth.sha256
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) OUT=build/$(1) RTL="$$(RTL_$(1))" MERGE_DEPTH=$(MERGE_DEPTH) PACKAGE=$(PACKAGE) yosys -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl

build/$(1)/2_floorplan.sha256: build/$(1)/1_synth.v flow/lib/floorplan.tcl flow/lib/pins.tcl flow/lib/scan_swap.tcl $(LIBRARY) \
  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl constraints/$(1)_func.sdc
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.sha256
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) -log build/$(1)/logs/2_floorplan.log flow/lib/floorplan.tcl

build/$(1)/3_place.sha256: build/$(1)/2_floorplan.odb flow/lib/place.tcl flow/lib/checks.tcl flow/lib/scan_stitch.tcl $(LIBRARY) $(PACKAGE) \
  flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc
build/$(1)/3_place.odb: build/$(1)/3_place.sha256
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) -log build/$(1)/logs/3_place.log flow/lib/place.tcl

$(1)-cts: build/$(1)/4_cts.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-finish: build/$(1)/6_final.gds

build/$(1)/4_cts.sha256: build/$(1)/3_place.odb flow/lib/cts.tcl $(LIBRARY) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc
build/$(1)/4_cts.odb: build/$(1)/4_cts.sha256
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) -log build/$(1)/logs/4_cts.log flow/lib/cts.tcl

build/$(1)/4_1_shift.sha256: build/$(1)/4_cts.odb flow/lib/shift_hold.tcl $(LIBRARY) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_shift.sdc
build/$(1)/4_1_shift.odb: build/$(1)/4_1_shift.sha256
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) -log build/$(1)/logs/4_1_shift.log flow/lib/shift_hold.tcl

build/$(1)/5_route.sha256: build/$(1)/4_1_shift.odb flow/lib/route.tcl $(LIBRARY) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc \
  $$(ROUTE_HANDOFF_$(1))
build/$(1)/5_route.odb: build/$(1)/5_route.sha256
	rm -f build/$(1)/5_route_violations.odb
	LEVEL=$(1) OUT=build/$(1) $(OPENROAD) -log build/$(1)/logs/5_route.log flow/lib/route.tcl || \
	  { test -n "$$(ROUTE_HANDOFF_$(1))" && test -f build/$(1)/5_route_violations.odb && \
	    LEVEL=$(1) OUT=build/$(1) $(OPENROAD) -log build/$(1)/logs/5_route_violations.log $$(ROUTE_HANDOFF_$(1)); }

build/$(1)/6_final.sha256: build/$(1)/$$(ROUTED_$(1)).odb flow/lib/finish.tcl $(LIBRARY) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc
build/$(1)/6_final.odb build/$(1)/6_final.gds &: build/$(1)/6_final.sha256
	LEVEL=$(1) OUT=build/$(1) ROUTE_DATABASE=build/$(1)/$$(ROUTED_$(1)).odb $(OPENROAD) -log build/$(1)/logs/6_final.log flow/lib/finish.tcl
endef

# ECO on a routed level's extracted wires (flow/lib/eco.tcl), in three sessions of one mode each: func repairs slew,
# setup and hold, shift repairs the hold that its constraints add, and func again repairs what shift cost and routes
# the level once. The ECO repairs the last setup, hold and transition misses that the routed wires show
# (runs/eco_stage.rst). The slice finishes from its ECO, the top from the swap stage after its ECO (below).
ROUTED_rcu_slice ?= 5_1_eco
ROUTED_rcu_top ?= 5_2_swap
# A first pass may start the ECO from the route that detailed routing left with violations (ECO_START=5_route_violations),
# whose detailed routing repairs them with the ECO's own changes.
ECO_START ?= 5_route
ECO_INPUTS = flow/lib/eco.tcl flow/lib/parasitics.tcl $(LIBRARY)
# The top repairs against its port budgets as sign-off times them (flow/rcu_top/repair_*.sdc). Its clock nets are
# repaired in the tree and route stages (flow/rcu_top/clock.tcl). The base's ECO keeps the tree's cells and places,
# but its route lays every clock net again with the other signal nets (eco_clock_wires route), so three tries of a
# clock repair on the extracted wires ahead of the ECO (flow/lib/eco_clock.tcl: late gates moved up, nets split,
# drivers stepped up) gave no usable build (runs/top_route.rst); on the sixth route its dry run found the read data's
# gate 38.4 ps late (53.0 before) and stopped on a leaf net at 56.4 ps whose BUFx24 has no stronger step, so the ECO
# starts from the route.
# Its setup repair keeps the buffers of the route: removing one on the widened port paths stopped the ECO's
# incremental global route on GRT-0703.
# The ECO revision's func session on the sixth route's base found 689 pins over its 110 ps and 1,647 hold endpoints
# under its target, and changed 4.79% of the top's cells, over the 4% cap (runs/eco_revision.rst). A base ECO that
# repaired to the revision's targets (ECO_SLEW_MARGIN=38 ECO_HOLD_MARGIN=13, seventh route) added 4,308 cells, crowded
# the south band and left setup at -61.3 ps and 120 pins over 150 ps (runs/top_route.rst), so the base's ECO keeps the
# margins of setup.tcl until the route stage takes the tighter slew target.
# The ECO routes every signal net again, and the new route can lay a long net's tree another way: on the clean run of
# df5070f, 29-pin net12450 read 117.0 ps on the route stage's wires and 151.0 ps on the ECO's (its far pins' path
# resistance 2,576 to 3,300 ohm, same length), which stopped the swap stage, since its driver was already SLVT. Of
# 2,962 nets over 80 ps on both routes, none else rose by more than 19.1% (runs/clean_run.rst). The top's ECO therefore
# repairs to 28% under the limit (108 ps), where a rise of 29.1% still ends at 139.4 ps, under the swap stage's 147 ps.
# The ECO's repair_design times placement estimates, not the routed wires, so the margin reaches a net only as far as
# its estimate tracks its route, and on the clean run six south-band nets over 108 ps on the route stage's wires were
# left as they were (runs/clean_run.rst). The top's ECO therefore also steps up the driver of each net over the target on
# the extracted wires that repair_design leaves untouched (ECO_EXTRACTED_REPAIR).
# Where the top's detailed routing leaves violations, the route stage hands its database on to the ECO with the wires
# of the nets that they name taken off, since the ECO's route lays every signal net again (flow/lib/route_violations.tcl).
# The rebuilt top's route of 83d6fa0 left one, a short of clknet_leaf_6_clk with u_slice1 on M6 (runs/apply_rebuild.rst).
ROUTE_HANDOFF_rcu_top = flow/lib/route_violations.tcl
ECO_SETTINGS_rcu_top = ECO_CONSTRAINTS=flow/rcu_top/repair_%s.sdc ECO_SETUP_OPTIONS=-skip_buffer_removal ECO_SLEW_MARGIN=28 \
  ECO_EXTRACTED_REPAIR=1
ECO_FILES_rcu_top = flow/lib/port_budgets.tcl flow/rcu_top/repair_func.sdc flow/rcu_top/repair_shift.sdc
ECO_FIRST_rcu_slice = $(ECO_START).odb
ECO_FIRST_rcu_top = $(ECO_START).odb
define level_eco
ECO_RUN_$(1) = LEVEL=$(1) OUT=build/$(1) ECO_REFERENCE=$(ECO_START).odb $$(ECO_SETTINGS_$(1))
build/$(1)/5_1_eco.sha256: private STAMP_EXTRA = $$(strip $$(ECO_SETTINGS_$(1)) $$(ECO_CLOCK_STEP_$(1)))
build/$(1)/5_1_eco.sha256: build/$(1)/$(ECO_START).odb $(ECO_INPUTS) flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $$(ECO_FILES_$(1))
build/$(1)/5_1_eco.odb: build/$(1)/5_1_eco.sha256
	$$(ECO_CLOCK_STEP_$(1))
	$$(ECO_RUN_$(1)) ECO_MODE=func ECO_IN=$$(ECO_FIRST_$(1)) ECO_OUT=5_1_eco_func.odb $(OPENROAD) -log build/$(1)/logs/5_1_eco_func.log flow/lib/eco.tcl
	$$(ECO_RUN_$(1)) ECO_MODE=shift ECO_IN=5_1_eco_func.odb ECO_OUT=5_1_eco_shift.odb $(OPENROAD) -log build/$(1)/logs/5_1_eco_shift.log flow/lib/eco.tcl
	$$(ECO_RUN_$(1)) ECO_MODE=func ECO_ROUTE=1 ECO_IN=5_1_eco_shift.odb ECO_OUT=5_1_eco.odb $(OPENROAD) -log build/$(1)/logs/5_1_eco.log flow/lib/eco.tcl
$(1)-eco: build/$(1)/5_1_eco.odb
endef
$(foreach name,rcu_slice rcu_top,$(eval $(call level_eco,$(name))))

# The top's ECO routes every signal net again after its repair judged estimates, and in the sixth route's build it left
# two nets at the south edge 4.9 and 10.0 ps over the 150 ps limit (runs/top_route.rst). The top finishes from a swap of
# such nets' drivers to a faster threshold voltage of the same layout, with no wire changed (flow/lib/eco_swap.tcl, as
# the ECO revision does), read on the ECO's extracted wires, in func and then shift. A third session swaps the
# combinational cells of paths that miss setup on those wires in the same way (flow/lib/eco_setup_swap.tcl), against
# the port budgets as sign-off times them: the base's ECO now repairs hold and slew further, and its trial read setup
# 11.8 ps short on the estimates after its first session. Two last sessions swap clock drivers in the same way
# (flow/lib/eco_clock_swap.tcl): at TT, that of a net with a register clock pin near sign-off's 60 ps, and at SS, that
# of a port register that clocks late of the clock's mean register arrival by near 5% of the period. The route stage
# balances the port registers on global routes and around their own mean, and the rebuilt top's extracted wires left
# one clock pin at 60.1 ps and three port registers 63.3 ps late of the mean of all registers (runs/apply_rebuild.rst).
BASE_SWAP_rcu_top = LEVEL=rcu_top OUT=build/rcu_top SWAP_CONSTRAINTS=constraints/rcu_top_%s.sdc \
  SWAP_SPEF=build/rcu_top/5_1_eco.spef SWAP_OUT=5_2_swap.odb
build/rcu_top/5_2_swap.sha256: build/rcu_top/5_1_eco.odb flow/lib/eco_swap.tcl flow/lib/eco_setup_swap.tcl flow/lib/eco_clock_swap.tcl $(LIBRARY) \
  flow/rcu_top/setup.tcl flow/rcu_top/clock.tcl constraints/rcu_top_func.sdc constraints/rcu_top_shift.sdc \
  flow/rcu_top/repair_func.sdc
build/rcu_top/5_2_swap.odb: build/rcu_top/5_2_swap.sha256
	$(BASE_SWAP_rcu_top) SWAP_MODE=func SWAP_IN=5_1_eco.odb $(OPENROAD) -log build/rcu_top/logs/5_2_swap_func.log flow/lib/eco_swap.tcl
	$(BASE_SWAP_rcu_top) SWAP_MODE=shift SWAP_IN=5_2_swap.odb $(OPENROAD) -log build/rcu_top/logs/5_2_swap_shift.log flow/lib/eco_swap.tcl
	$(BASE_SWAP_rcu_top) SWAP_CONSTRAINTS=flow/rcu_top/repair_%s.sdc SWAP_MODE=func SWAP_IN=5_2_swap.odb \
	  $(OPENROAD) -log build/rcu_top/logs/5_2_swap_setup.log flow/lib/eco_setup_swap.tcl
	$(BASE_SWAP_rcu_top) CLOCK_SWAP_CORNER=TT SWAP_IN=5_2_swap.odb $(OPENROAD) -log build/rcu_top/logs/5_2_swap_clock_TT.log flow/lib/eco_clock_swap.tcl
	$(BASE_SWAP_rcu_top) CLOCK_SWAP_CORNER=SS SWAP_IN=5_2_swap.odb $(OPENROAD) -log build/rcu_top/logs/5_2_swap_clock_SS.log flow/lib/eco_clock_swap.tcl
rcu_top-swap: build/rcu_top/5_2_swap.odb

$(foreach name,rcu_slice rcu_top,$(eval $(call level_stages,$(name))))

# hand-off views of a routed level: abstract, netlist, and Liberty and parasitics of each corner, one corner a session
define level_views
VIEWS_$(1) = build/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner).clock)
$(1)-views: $$(VIEWS_$(1))

build/$(1)/views.sha256: build/$(1)/6_final.odb flow/lib/views.tcl flow/lib/parasitics.tcl flow/lib/block_clock.tcl $(LIBRARY) flow/$(1)/setup.tcl constraints/$(1)_func.sdc
$$(VIEWS_$(1)) &: build/$(1)/views.sha256
	@mkdir -p build/$(1)/views
	for corner in $(CORNERS); do \
	  LEVEL=$(1) OUT=build/$(1) CORNER=$$$$corner $(OPENROAD) -log build/$(1)/logs/views_$$$$corner.log flow/lib/views.tcl || exit 1; \
	done
endef
$(foreach name,rcu_slice rcu_top,$(eval $(call level_views,$(name))))
SLICE_VIEWS = $(VIEWS_rcu_slice)

# The top reads the routed slice through its abstract and a timing view of each corner, and streams its layout.
build/rcu_top/2_floorplan.sha256: build/rcu_slice/views/rcu_slice.lef
build/rcu_top/3_place.sha256: $(SLICE_VIEWS)
# The top restitches its own scan chains by clock leaf at the end of its tree stage (flow/rcu_top/clock.tcl), so its
# floorplan and scan checks read the tree stage's database.
build/rcu_top/4_cts.sha256: $(SLICE_VIEWS) flow/lib/block_clock.tcl flow/lib/scan_restitch.tcl scripts/scan_chains.tcl
build/rcu_top/6_final.sha256: build/rcu_slice/6_final.gds

# The ECO revision of both levels (10 ps hold uncertainty, 110 ps transition), built on the base's final databases.
include flow/eco_revision.mk

# Collect what chip integration takes of each revision and level, in build/handoff/REVISION/LEVEL.
HANDOFF_LEVELS = rcu_slice rcu_top
handoff: handoff-revisions

cts: rcu_slice-cts rcu_top-cts
route: rcu_slice-route rcu_top-route
finish: rcu_slice-finish rcu_top-finish

model: ; $(MAKE) -C murphi model

# Build both levels of the base to GDS and views. Then run the sign-off command on each (its figures recorded in
# runs/signoff.csv) and the project's own checks at CHECK_THREADS, beside the build of the ECO revision at THREADS,
# which reads the base's final databases and views but writes only its own folders. Then run the sign-off command and
# the own checks on the revision, collect the hand-off of both revisions, and fail if anything failed.
BASE = $(VIEWS_rcu_slice) $(VIEWS_rcu_top) build/rcu_slice/6_final.gds build/rcu_top/6_final.gds
.PHONY: base
base: $(BASE)

signoff: base
	@mkdir -p build/logs; status=0; \
	{ base=0; \
	  for level in $(HANDOFF_LEVELS); do \
	    signoff run signoff/$$level.toml --record -j $(CHECK_THREADS) || base=1; \
	  done; \
	  $(MAKE) -k checks check-flat check-ir check-clock || base=1; \
	  exit $$base; } > build/logs/signoff_base.log 2>&1 & base_job=$$!; \
	$(MAKE) eco-revision || status=1; \
	wait $$base_job || status=1; \
	echo "=== sign-off and own checks of the base (build/logs/signoff_base.log)"; cat build/logs/signoff_base.log; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

bench:

# project checks: CI, the floorplan and scan targets, four-state reset and scan shift
.PHONY: ci checks check-rcu_slice-floorplan check-rcu_top-floorplan check-four-state check-rcu_slice-scan check-rcu_top-scan

ci:
	THREADS=$(THREADS) scripts/ci.sh

checks: check-rcu_slice-floorplan check-rcu_top-floorplan check-four-state check-rcu_slice-scan check-rcu_top-scan

check-rcu_slice-floorplan: build/rcu_slice/3_place.odb
check-rcu_top-floorplan: build/rcu_top/4_cts.odb
check-rcu_slice-floorplan check-rcu_top-floorplan: check-%-floorplan:
	LEVEL=$* DATABASE=$< OUT=build/checks/$* $(OPENROAD) scripts/check_floorplan.tcl

check-four-state: build/rcu_top/1_synth.v build/rcu_slice/1_synth.v
	scripts/four_state.sh

check-rcu_slice-scan: build/rcu_slice/3_place.odb
	THREADS=$(THREADS) scripts/scan_shift.sh rcu_slice

check-rcu_top-scan: build/rcu_top/4_cts.odb build/rcu_slice/3_place.odb
	THREADS=$(THREADS) scripts/scan_shift.sh rcu_top

# post-layout checks: flat timing across the levels, IR drop over both levels and clock tree targets
.PHONY: check-flat check-ir check-clock eco-load
CHECK_THREADS = 4

check-flat:
	THREADS=$(CHECK_THREADS) scripts/flat_timing.sh

check-ir:
	scripts/ir_sum.py

# load of the ECO revision's limits on each routed level: hold and transition misses, and the cells that repair them
eco-load:
	scripts/eco_load.sh

# Time each corner in a session of its own, and judge every level and corner before failing.
check-clock:
	@status=0; \
	for level in rcu_slice rcu_top; do \
	  for corner in SS TT; do \
	    mkdir -p build/flat/clock/$$level; \
	    LEVEL=$$level OUT=build/flat/clock/$$level CORNER=$$corner PACKAGE=$(PACKAGE) \
	      openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) -log build/flat/clock/$$level/$$corner.log \
	      scripts/clock_targets.tcl || status=1; \
	  done; \
	done; \
	exit $$status
