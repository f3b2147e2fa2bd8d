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

.PHONY: test ci function flow-ci early cases model-check docs signoff picture

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

test: ci

ci: model-check function check-iteration-latency check-xprop flow-ci early check-floorplan

function:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

flow-ci: place

early: place
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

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

# The own checks run even when the sign-off run fails, so that one call
# reports every miss.
signoff: final
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) || status=1; \
	$(MAKE) checks check-routed || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DB     ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)
PICTURE_LEFS    = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
                  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                  fakeregfile_128x64.lef fakeram_256x128.lef)

picture: $(PICTURE_DB)
	mkdir -p build/picture
	PICTURE_DB=$< PICTURE_DEF=build/picture/layout.def $(OPENROAD) -no_init -exit flow/write_def.tcl
	$(KLAYOUT_PYTHON) flow/layout_picture.py build/picture/layout.def build/picture/layout.png $(PICTURE_LEFS)
