# -----------------------------------------------------------------------------
# flow.mk: implementation targets through ORFS
# -----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= build/flow
NUM_CORES     ?= 8
OPENROAD      ?= openroad

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# DFFHQx4, which has no scan twin.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_CONFIG    = $(abspath flow/config.mk)
FLOW_WORK      = $(abspath $(FLOW_BUILD))
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/beam_refine/base
ORFS           = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
                 WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place global-place cts route final views views-write views-abstract views-check check-floorplan check-routed flow-clean

# Stages whose input files changed in content are removed first; the rest are
# kept whatever their dates.
synth:
	python3 flow/stage_guard.py $(FLOW_WORK)
	$(ORFS) synth

# The outline is sized twice: first from the synthesized netlist, then from
# the netlist on the floorplan, after dead logic, tie and buffer repair and
# scan replacement. A changed outline rewrites pins.tcl, so ORFS redoes 2_1.
# The first pass writes only the outline and pins: its macro places, from the
# other netlist, would undo the second pass's and redo 2_2 on every call.
# The outline is frozen with the RTL at 568 rows of 4,260 sites. An empty
# FLOORPLAN_ROWS sizes it from the netlist again.
FLOORPLAN_ROWS ?= 568
FLOORPLAN_ARGS  = $(if $(FLOORPLAN_ROWS),--rows $(FLOORPLAN_ROWS))

floorplan: synth
	$(OPENROAD) -python -exit flow/floorplan.py --synth $(FLOW_RESULTS)/1_synth.odb --out $(FLOW_WORK)/floorplan --outline-only $(FLOORPLAN_ARGS)
	$(ORFS) 2_1_floorplan
	$(OPENROAD) -python -exit flow/floorplan.py --synth $(FLOW_RESULTS)/2_1_floorplan.odb --out $(FLOW_WORK)/floorplan $(FLOORPLAN_ARGS)
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Global placement alone, and the database that the early run and the
# floorplan check read: the placed one, or in CI the globally placed one
PLACE_TARGET ?= place
PLACED_DB    ?= $(FLOW_RESULTS)/3_place.odb

global-place: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# Hand-off views of the routed block, from the layout and parasitics of its
# sign-off run, after make signoff, and the flow's GDS. The sign-off run's copy of the database
# is read because the parasitics were extracted from it: it writes the
# slashes that the tree builder escapes in its names without the escape, and
# with the flow's database and the SPEF's own divider 288 pins of the gated
# clock nets would read no parasitics. Each corner's model is written in sessions of its own, and
# every view is checked against the database before the target passes. The
# target does not call the flow, because ORFS merges the GDS again on every
# call of its finish target, even with nothing changed. VIEWS_FROM,
# VIEWS_PARASITICS and VIEWS_GDS can name another run's files, and
# VIEWS_PARASITICS=estimate takes placement estimates for a trial on an
# unrouted database. The sessions are independent of each other, so make -j
# runs them side by side.
SIGNOFF_OUT      ?= build/signoff
STA              ?= sta
VIEWS             = $(FLOW_WORK)/views
VIEWS_SIGNOFF    ?= $(SIGNOFF_OUT)/beam_refine
VIEWS_FROM       ?= $(VIEWS_SIGNOFF)/layout/final.odb
VIEWS_PARASITICS ?= $(VIEWS_SIGNOFF)/parasitics
VIEWS_GDS        ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_CORNERS     = SS FF
VIEWS_SDC         = $(abspath constraints/beam_refine_func.sdc)
VIEWS_OPENROAD    = $(OPENROAD) -no_init -threads $(NUM_CORES) -exit
VIEWS_CHECKS      = lef netlist $(addprefix liberty_,$(VIEWS_CORNERS)) stage_slack fanout
views_spef        = $(if $(filter estimate,$(VIEWS_PARASITICS)),estimate,$(VIEWS_PARASITICS)/$(1).spef)

views:
	@for file in $(VIEWS_FROM) $(VIEWS_GDS) $(filter-out estimate,$(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$(corner)))); do \
	  test -r $$file || { echo "views: cannot read $$file"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	$(MAKE) --no-print-directory views-write
	$(MAKE) --no-print-directory views-check

views-write: views-abstract $(addprefix views-model-,$(VIEWS_CORNERS))
	$(foreach corner,$(VIEWS_CORNERS),$(if $(filter estimate,$(VIEWS_PARASITICS)),,\
	  cp $(call views_spef,$(corner)) $(VIEWS)/beam_refine_$(corner).spef;))
	cp $(VIEWS_GDS) $(VIEWS)/beam_refine.gds
	cp constraints/beam_refine_func.sdc constraints/beam_refine_shift.sdc $(VIEWS)/

views-abstract:
	VIEWS_STEP=abstract VIEWS_DB=$(VIEWS_FROM) VIEWS_OUT=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_OPENROAD) flow/write_views.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/abstract.log; exit 1; }

views-model-%:
	for step in slews_$* $*; do \
	  VIEWS_STEP=$$step VIEWS_DB=$(VIEWS_FROM) VIEWS_SPEF=$(call views_spef,$*) VIEWS_SDC=$(VIEWS_SDC) \
	    VIEWS_SLEWS=$(VIEWS)/logs/slews_$*.tcl VIEWS_OUT=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    $(VIEWS_OPENROAD) flow/write_views.tcl > $(VIEWS)/logs/model_$$step.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/model_$$step.log; exit 1; }; \
	done

# Checks of the views and the two reports of the hand-off. Each check leaves
# its verdict in its log folder, so that every check runs, and the target
# fails if any failed or left no verdict.
views-check: $(addprefix views-check-,$(VIEWS_CHECKS))
	@status=0; \
	for name in $(VIEWS_CHECKS); do \
	  result=$$(cat $(VIEWS)/logs/$$name.result 2>/dev/null || echo "FAIL no verdict"); \
	  echo "views: $$name $$result"; \
	  case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

views_verdict = if $(2) > $(VIEWS)/logs/$(1).log 2>&1; then echo PASS > $(VIEWS)/logs/$(1).result; \
	  else echo FAIL > $(VIEWS)/logs/$(1).result; fi; \
	  grep -E '^[a-z_]+: (PASS|FAIL)' $(VIEWS)/logs/$(1).log | tail -1 >> $(VIEWS)/logs/$(1).result; \
	  tr '\n' ' ' < $(VIEWS)/logs/$(1).result > $(VIEWS)/logs/$(1).verdict; mv $(VIEWS)/logs/$(1).verdict $(VIEWS)/logs/$(1).result

# A top that integrated release 1.0 takes later views unchanged, so the
# abstract's pins must equal that release's, listed from its LEF.
VIEWS_RELEASED_PINS = checks/release_1.0_pins.txt

views-check-lef:
	@rm -f $(VIEWS)/logs/lef.result
	@$(call views_verdict,lef,$(OPENROAD) -python -exit checks/views_lef.py --lef $(VIEWS)/beam_refine.lef --db $(VIEWS_FROM) \
	  --pins $(VIEWS_RELEASED_PINS))

views-check-netlist:
	@rm -f $(VIEWS)/logs/netlist.result
	@$(call views_verdict,netlist,$(OPENROAD) -python -exit checks/views_netlist.py --db $(VIEWS_FROM) \
	  --timing $(VIEWS)/beam_refine.v --lvs $(VIEWS)/beam_refine_lvs.v)

views-check-liberty_%:
	@rm -f $(VIEWS)/logs/liberty_$*.result $(VIEWS)/logs/flat_$*.txt
	@$(call views_verdict,flat_$*,env CHECK_STEP=flat CHECK_CORNER=$* CHECK_SDC=$(VIEWS_SDC) \
	  CHECK_SLACKS=$(VIEWS)/logs/flat_$*.txt CHECK_DB=$(VIEWS_FROM) CHECK_SPEF=$(call views_spef,$*) FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_OPENROAD) checks/views_liberty.tcl)
	@$(call views_verdict,liberty_$*,env CHECK_STEP=model CHECK_CORNER=$* CHECK_SDC=$(VIEWS_SDC) \
	  CHECK_SLACKS=$(VIEWS)/logs/flat_$*.txt CHECK_LIB=$(VIEWS)/beam_refine_$*.lib CHECK_NETLIST=$(VIEWS)/beam_refine.v \
	  FLOW_HOME=$(FLOW_HOME) $(STA) -no_init -exit checks/views_liberty.tcl)

views-check-stage_slack:
	@rm -f $(VIEWS)/logs/stage_slack.result
	@$(call views_verdict,stage_slack,env CHECK_DB=$(VIEWS_FROM) CHECK_SPEF=$(filter-out estimate,$(call views_spef,SS)) \
	  FLOW_HOME=$(FLOW_HOME) $(VIEWS_OPENROAD) checks/stage_slack.tcl)
	@grep -v -E '^(OpenROAD|Features|This program|Components|\[)' $(VIEWS)/logs/stage_slack.log > $(VIEWS)/stage_slack.rpt

views-check-fanout:
	@rm -f $(VIEWS)/logs/fanout.result $(VIEWS)/logs/fanout_loads.txt
	@$(call views_verdict,fanout,env CHECK_DB=$(VIEWS_FROM) CHECK_LOADS_FILE=$(VIEWS)/logs/fanout_loads.txt \
	  $(VIEWS_OPENROAD) checks/fanout.tcl)
	@grep -v -E '^(OpenROAD|Features|This program|Components|\[)' $(VIEWS)/logs/fanout.log > $(VIEWS)/fanout.rpt
	@cat $(VIEWS)/logs/fanout_loads.txt >> $(VIEWS)/fanout.rpt 2>/dev/null || true

$(FLOW_RESULTS)/6_final.odb:
	$(MAKE) final

check-floorplan: $(PLACE_TARGET)
	$(OPENROAD) -python -exit flow/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	  --placed $(PLACED_DB) --summary $(FLOW_WORK)/floorplan/floorplan.json --config $(FLOW_CONFIG)

flow-clean:
	rm -rf $(FLOW_WORK)

# The same targets on the routed block, with the M7 stripes free of wires and
# the scan chains traced as reordered by the tree stage
check-routed:
	$(OPENROAD) -python -exit flow/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	  --placed $(FLOW_RESULTS)/3_place.odb --summary $(FLOW_WORK)/floorplan/floorplan.json --config $(FLOW_CONFIG) \
	  --routed $(FLOW_RESULTS)/6_final.odb
