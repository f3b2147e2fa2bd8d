# -----------------------------------------------------------------------------
# formal.mk: normalizer bound proof
# -----------------------------------------------------------------------------

SBY          ?= sby
FORMAL_BUILD ?= build/formal

.PHONY: formal

formal:
	mkdir -p $(FORMAL_BUILD)
	$(PYTHON) formal/scale_bound.py
	cd formal && $(SBY) -f --sequential --prefix $(abspath $(FORMAL_BUILD))/normalizer_bound normalizer_bound.sby bound witness reach
