# ECO revision

# The ECO revision of a level is built in build/LEVEL_eco from a copy of the base's final database, with the
# revision's constraints (10 ps of hold uncertainty, 110 ps transition). The base's folders are only read.
REVISION_THREADS ?= $(THREADS)
REVISION_OPENROAD = PACKAGE=$(PACKAGE) openroad -no_init -no_splash -exit -threads $(REVISION_THREADS)
REVISION_SUFFIX ?= _eco
REVISION_SLICE = build/rcu_slice$(REVISION_SUFFIX)
REVISION_TOP = build/rcu_top$(REVISION_SUFFIX)
# Name both makefiles here (-f Makefile -f flow/eco_revision.mk) while the Makefile does not include this one.
REVISION_MAKEFILES ?=
REVISION_ENV_rcu_slice =
REVISION_ENV_rcu_top = SLICE_BUILD=$(REVISION_SLICE)

.PHONY: eco-revision signoff-eco checks-eco handoff-revisions

# one level's revision: start, ECO sessions, final stage and views
define level_revision
$(1)_eco-start: $(2)/5_base.odb
$(1)_eco-eco: $(2)/5_1_eco.odb
$(1)_eco-final: $(2)/6_final.gds
$(1)_eco-views: $(2)/views/$(1).lef $(foreach corner,$(CORNERS),$(2)/views/$(1)_$(corner).lib $(2)/views/$(1)_$(corner).clock)

# Copy the base's final database in as the start, so that a rebuilt base starts the revision again.
$(2)/5_base.sha256: build/$(1)/6_final.odb
$(2)/5_base.odb: $(2)/5_base.sha256
	@mkdir -p $(2)/logs $(2)/reports
	cp build/$(1)/6_final.odb $$@

# Repair func, then shift, then func again with the one route, each against the revision's constraints.
$(2)/5_1_eco.sha256: private STAMP_EXTRA = $$(REVISION_RUN_$(1))
$(2)/5_1_eco.sha256: $(2)/5_base.odb $(ECO_INPUTS) flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/$(1)_eco_func.sdc constraints/$(1)_eco_shift.sdc \
  $$(REVISION_FILES_$(1))
$(2)/5_1_eco.odb: $(2)/5_1_eco.sha256
	$$(REVISION_RUN_$(1)) ECO_MODE=func ECO_IN=5_base.odb ECO_OUT=5_1_eco_func.odb $$(REVISION_OPENROAD) -log $(2)/logs/5_1_eco_func.log flow/lib/eco.tcl
	$$(REVISION_RUN_$(1)) ECO_MODE=shift ECO_IN=5_1_eco_func.odb ECO_OUT=5_1_eco_shift.odb $$(REVISION_OPENROAD) -log $(2)/logs/5_1_eco_shift.log flow/lib/eco.tcl
	$$(REVISION_RUN_$(1)) ECO_MODE=func ECO_ROUTE=1 ECO_IN=5_1_eco_shift.odb ECO_OUT=5_1_eco.odb $$(REVISION_OPENROAD) -log $(2)/logs/5_1_eco.log flow/lib/eco.tcl

# Swap the drivers of nets that the route left over 98% of the limit to a faster threshold voltage, with no wire
# changed, in func and then shift (flow/lib/eco_swap.tcl).
$(2)/5_2_swap.sha256: private STAMP_EXTRA = $$(REVISION_ENV_$(1)) $$(REVISION_SWAP_$(1))
$(2)/5_2_swap.sha256: $(2)/5_1_eco.odb flow/lib/eco_swap.tcl $(LIBRARY) flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
  constraints/$(1)_eco_func.sdc constraints/$(1)_eco_shift.sdc
$(2)/5_2_swap.odb: $(2)/5_2_swap.sha256
	$$(REVISION_SWAP_$(1)) SWAP_MODE=func SWAP_IN=5_1_eco.odb $$(REVISION_OPENROAD) -log $(2)/logs/5_2_swap_func.log flow/lib/eco_swap.tcl
	$$(REVISION_SWAP_$(1)) SWAP_MODE=shift SWAP_IN=5_2_swap.odb $$(REVISION_OPENROAD) -log $(2)/logs/5_2_swap_shift.log flow/lib/eco_swap.tcl

# final database, layout and reports
$(2)/6_final.sha256: private STAMP_EXTRA = $$(REVISION_ENV_$(1))
$(2)/6_final.sha256: $(2)/5_2_swap.odb flow/lib/finish.tcl $(LIBRARY) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc
$(2)/6_final.odb $(2)/6_final.gds &: $(2)/6_final.sha256
	$$(REVISION_ENV_$(1)) LEVEL=$(1) OUT=$(2) ROUTE_DATABASE=$(2)/5_2_swap.odb $$(REVISION_OPENROAD) -log $(2)/logs/6_final.log flow/lib/finish.tcl

# views for the level above, one corner a session
$(2)/views.sha256: private STAMP_EXTRA = $$(REVISION_ENV_$(1))
$(2)/views.sha256: $(2)/6_final.odb flow/lib/views.tcl flow/lib/parasitics.tcl flow/lib/block_clock.tcl $(LIBRARY) flow/$(1)/setup.tcl constraints/$(1)_func.sdc
$(2)/views/$(1).lef $(foreach corner,$(CORNERS),$(2)/views/$(1)_$(corner).lib $(2)/views/$(1)_$(corner).clock) &: $(2)/views.sha256
	@mkdir -p $(2)/views
	for corner in $(CORNERS); do \
	  $$(REVISION_ENV_$(1)) LEVEL=$(1) OUT=$(2) CORNER=$$$$corner $$(REVISION_OPENROAD) -log $(2)/logs/views_$$$$corner.log flow/lib/views.tcl || exit 1; \
	done
endef
# The revision's route keeps the base's clock wires exactly (ECO_CLOCK_WIRES=keep), so that its clock tree is the
# base's, wires included, and lays every other signal net again. Repair slew to 15% under the 110 ps limit on the base's
# extracted wires, in both modes: with a margin of 10% the slice's trial left two nets at up to 127 ps, one at 100 ps
# before the new route and one that only shift switches; a margin of 25% changed 5.65% of the slice's cells in its first
# session, over the 4% cap (runs/eco_revision.rst).
REVISION_SLEW_MARGIN ?= 15
REVISION_RUN_rcu_slice = LEVEL=rcu_slice OUT=$(REVISION_SLICE) ECO_REFERENCE=5_base.odb ECO_CONSTRAINTS=constraints/rcu_slice_eco_%s.sdc \
  ECO_SLEW_MARGIN=$(REVISION_SLEW_MARGIN) ECO_CLOCK_WIRES=keep
# The top repairs against its port budgets as sign-off times them, and keeps the route's buffers in setup repair, as its
# base's ECO does (the Makefile's ECO_SETTINGS_rcu_top).
REVISION_RUN_rcu_top = $(REVISION_ENV_rcu_top) LEVEL=rcu_top OUT=$(REVISION_TOP) ECO_REFERENCE=5_base.odb \
  ECO_CONSTRAINTS=constraints/rcu_top_eco_repair_%s.sdc ECO_SETUP_OPTIONS=-skip_buffer_removal ECO_SLEW_MARGIN=$(REVISION_SLEW_MARGIN) \
  ECO_CLOCK_WIRES=keep
REVISION_SWAP_rcu_slice = LEVEL=rcu_slice OUT=$(REVISION_SLICE) SWAP_CONSTRAINTS=constraints/rcu_slice_eco_%s.sdc \
  SWAP_SPEF=$(REVISION_SLICE)/5_1_eco.spef SWAP_OUT=5_2_swap.odb
REVISION_SWAP_rcu_top = $(REVISION_ENV_rcu_top) LEVEL=rcu_top OUT=$(REVISION_TOP) SWAP_CONSTRAINTS=constraints/rcu_top_eco_%s.sdc \
  SWAP_SPEF=$(REVISION_TOP)/5_1_eco.spef SWAP_OUT=5_2_swap.odb
REVISION_FILES_rcu_slice =
REVISION_FILES_rcu_top = flow/lib/port_budgets.tcl constraints/rcu_top_eco_repair_func.sdc constraints/rcu_top_eco_repair_shift.sdc
$(eval $(call level_revision,rcu_slice,$(REVISION_SLICE)))
$(eval $(call level_revision,rcu_top,$(REVISION_TOP)))
REVISION_VIEWS = $(REVISION_SLICE)/views/rcu_slice.lef $(foreach corner,$(CORNERS),$(REVISION_SLICE)/views/rcu_slice_$(corner).lib $(REVISION_SLICE)/views/rcu_slice_$(corner).clock)
REVISION_TOP_VIEWS = $(REVISION_TOP)/views/rcu_top.lef $(foreach corner,$(CORNERS),$(REVISION_TOP)/views/rcu_top_$(corner).lib $(REVISION_TOP)/views/rcu_top_$(corner).clock)

# The top's revision is timed on the slice revision's views and streams the slice revision's layout.
$(REVISION_TOP)/5_1_eco.sha256: $(REVISION_VIEWS)
$(REVISION_TOP)/6_final.sha256: $(REVISION_VIEWS) $(REVISION_SLICE)/6_final.gds
$(REVISION_TOP)/views.sha256: $(REVISION_VIEWS)

eco-revision: rcu_slice_eco-views rcu_slice_eco-final rcu_top_eco-views rcu_top_eco-final

# Run the sign-off command on each level of the revision, the slice first, since the top's run reads its report.
# Then run the revision's own checks, and fail if any failed.
signoff-eco: eco-revision
	@status=0; \
	for level in rcu_slice rcu_top; do \
	  signoff run signoff/$${level}_eco.toml --record -j $(THREADS) || status=1; \
	done; \
	$(MAKE) $(REVISION_MAKEFILES) -k checks-eco || status=1; \
	exit $$status

# own checks of the revision: the caps of the change, floorplan and scan, flat timing, IR drop and the clock tree
.PHONY: check-eco-caps check-rcu_slice_eco-caps check-rcu_top_eco-caps check-rcu_slice_eco-floorplan check-rcu_top_eco-floorplan
.PHONY: check-flat-eco check-ir-eco check-clock-eco
checks-eco: check-eco-caps check-rcu_slice_eco-floorplan check-rcu_top_eco-floorplan check-flat-eco check-ir-eco check-clock-eco

check-eco-caps: check-rcu_slice_eco-caps check-rcu_top_eco-caps

check-rcu_slice_eco-caps check-rcu_top_eco-caps: check-%_eco-caps: build/%$(REVISION_SUFFIX)/6_final.odb
	LEVEL=$* BASE=build/$*/6_final.odb DATABASE=$< OUT=build/checks/$*$(REVISION_SUFFIX) PACKAGE=$(PACKAGE) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/eco_caps.tcl

# The revision keeps the base's floorplan, so check its final database against the same targets, with fill aside.
check-rcu_slice_eco-floorplan check-rcu_top_eco-floorplan: check-%_eco-floorplan: build/%$(REVISION_SUFFIX)/6_final.odb
	$(REVISION_ENV_$*) LEVEL=$* BUILD=build/$*$(REVISION_SUFFIX) DATABASE=$< GROWTH=1 OUT=build/checks/$*$(REVISION_SUFFIX) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

check-flat-eco:
	THREADS=$(CHECK_THREADS) scripts/flat_timing.sh --slice-build $(REVISION_SLICE) --top-build $(REVISION_TOP) --out build/flat/eco

check-ir-eco:
	scripts/ir_sum.py --slice-build $(REVISION_SLICE) --top-build $(REVISION_TOP)

# Time each corner in a session of its own, and judge every level and corner before failing.
check-clock-eco:
	@status=0; \
	for level in rcu_slice rcu_top; do \
	  for corner in SS TT; do \
	    mkdir -p build/flat/clock/$${level}_eco; \
	    SLICE_BUILD=$(REVISION_SLICE) BUILD=build/$$level$(REVISION_SUFFIX) LEVEL=$$level OUT=build/flat/clock/$${level}_eco \
	      CORNER=$$corner PACKAGE=$(PACKAGE) \
	      openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) -log build/flat/clock/$${level}_eco/$$corner.log \
	      scripts/clock_targets.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# hand-off of both revisions of both levels, in build/handoff/REVISION/LEVEL
handoff-revisions: $(VIEWS_rcu_slice) $(VIEWS_rcu_top) build/rcu_slice/6_final.gds build/rcu_top/6_final.gds \
  $(REVISION_VIEWS) $(REVISION_TOP_VIEWS) $(REVISION_SLICE)/6_final.gds $(REVISION_TOP)/6_final.gds
	scripts/handoff.sh base rcu_slice build/rcu_slice
	scripts/handoff.sh base rcu_top build/rcu_top
	SLICE_BUILD=$(REVISION_SLICE) scripts/handoff.sh eco rcu_slice $(REVISION_SLICE)
	SLICE_BUILD=$(REVISION_SLICE) scripts/handoff.sh eco rcu_top $(REVISION_TOP)
