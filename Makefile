# -----------------------------------------------------------------------------
# Makefile: build, test and sign-off targets of beam_refine
# -----------------------------------------------------------------------------

PYTHON       ?= python3
SIGNOFF      ?= signoff
SIGNOFF_CFG   = signoff/beam_refine.toml
SIGNOFF_OUT  ?= build/signoff
THREADS      ?= 8

NUM_CORES    ?= $(THREADS)
include flow/flow.mk
include checks/checks.mk
include formal/formal.mk

.PHONY: test ci ci-rtl ci-layout ci-branch-rtl ci-branch-layout function flow-ci early cases model-check docs signoff clock-latency worst-paths picture

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

test: ci

# CI runs two branches side by side, each in a make of its own, and prints
# their logs from build/ci when both have ended. The RTL branch takes 7
# threads and the layout branch THREADS (8), so that together they fill the
# 15 cores of the CI machine. Keep both counts fixed, because the placer's
# result may depend on its thread count. Each branch runs in a process group
# of its own, so that a cancelled run stops all of it.
CI_LOGS        = build/ci
CI_BRANCHES    = rtl layout
CI_RTL_THREADS = 7

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	@status=0; pids=""; \
	trap 'for pid in $$pids; do kill -s TERM -- -$$pid; done; exit 1' INT TERM; \
	for branch in $(CI_BRANCHES); do \
	  setsid $(MAKE) --no-print-directory ci-branch-$$branch & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for branch in $(CI_BRANCHES); do \
	  echo "ci: ---- log of the $$branch branch ----"; \
	  cat $(CI_LOGS)/$$branch.log; \
	done; \
	cat $(foreach branch,$(CI_BRANCHES),$(CI_LOGS)/$(branch).result); \
	exit $$status

# One branch, with its output in its log and its verdict on the console.
# -k lets the checks that do not depend on a failed one still report.
ci-branch-rtl: BRANCH_FLAGS = THREADS=$(CI_RTL_THREADS)

# The layout branch stops the flow after global placement and runs the early
# sign-off run and the floorplan check on that database. The two placement
# steps after it (resizing and legalization, 11 min of 37 in a rehearsal of
# CI) are left to make place and the full flow.
ci-branch-layout: BRANCH_FLAGS = PLACE_TARGET=global-place PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb

$(addprefix ci-branch-,$(CI_BRANCHES)): ci-branch-%:
	@echo "ci: $* branch started at $$(date +%T), log in $(CI_LOGS)/$*.log"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -k ci-$* $(BRANCH_FLAGS) > $(CI_LOGS)/$*.log 2>&1; \
	then result=passed; else result=FAILED; fi; \
	echo "ci: $* branch $$result after $$(( $$(date +%s) - start )) s" | tee $(CI_LOGS)/$*.result; \
	test $$result = passed

ci-rtl: model-check function check-iteration-latency check-xprop

ci-layout: flow-ci early check-floorplan

function:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

flow-ci: $(PLACE_TARGET)

early: $(PLACE_TARGET)
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) --early $(PLACED_DB) --out $(SIGNOFF_OUT)/early

# -----------------------------------------------------------------------------
# Reference model and cases
# -----------------------------------------------------------------------------

model-check:
	$(PYTHON) model/beam_refine_model.py --selftest

cases:
	$(PYTHON) model/gen_cases.py

# -----------------------------------------------------------------------------
# Documents
# -----------------------------------------------------------------------------

docs:
	mkdir -p build/doc
	for document in doc/*.rst; do \
	  $(PYTHON) -m docutils --strict $$document build/doc/$$(basename $$document .rst).html || exit 1; \
	done

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# make signoff builds the routed database and judges it. The own checks run
# even when the sign-off run fails, so that one call reports every miss.
# SIGNOFF_FLAGS=--record renews the block's rows in runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: final
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks check-routed formal || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Clock insertion delay
# -----------------------------------------------------------------------------

# From the layout and the parasitics of the last sign-off run, one corner per
# session
LATENCY_FROM ?= build/signoff/beam_refine

clock-latency:
	for corner in SS TT FF; do \
	  LATENCY_DB=$(LATENCY_FROM)/layout/final.odb LATENCY_SPEF=$(LATENCY_FROM)/parasitics/$$corner.spef \
	  LATENCY_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -threads $(THREADS) -exit flow/clock_latency.tcl || exit 1; \
	done

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

# The ten worst setup paths at SS and the five worst hold paths at FF, from
# the layout and parasitics of the last sign-off run, one corner per session
PATHS_FROM  ?= build/signoff/beam_refine
PATHS_DB    ?= $(PATHS_FROM)/layout/final.odb
PATHS_BUILD  = build/paths

worst-paths:
	mkdir -p $(PATHS_BUILD)
	for run in SS:setup:10 FF:hold:5; do \
	  corner=$${run%%:*}; check=$$(echo $$run | cut -d: -f2); count=$${run##*:}; \
	  log=$(PATHS_BUILD)/$${corner}_$$check.log; \
	  PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_FROM)/parasitics/$$corner.spef \
	  PATHS_CORNER=$$corner PATHS_CHECK=$$check PATHS_COUNT=$$count FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -threads $(THREADS) -exit flow/worst_paths.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "worst-paths: FAIL at $$corner $$check, log in $$log"; exit 1; }; \
	  sed -n '/^worst_paths: corner/,$$p' $$log; echo; \
	done

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DB     ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)
PICTURE_LEFS    = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
                  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                  fakeregfile_128x64.lef fakeram_256x128.lef)

picture: $(PICTURE_DB)
	mkdir -p build/picture
	PICTURE_DB=$< PICTURE_DEF=build/picture/layout.def $(OPENROAD) -no_init -exit flow/write_def.tcl
	$(KLAYOUT_PYTHON) flow/layout_picture.py build/picture/layout.def build/picture/layout.png $(PICTURE_LEFS)
