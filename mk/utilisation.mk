# Per-unit utilisation from a hierarchical synthesis

UTILISATION_DIR     := $(BUILD)/utilisation
UTILISATION_STATS   := $(UTILISATION_DIR)/modules.json
UTILISATION_INPUTS   = $(SYNTH_DIR)/sources.f $(FLOW)/unit_utilisation.tcl $(SYNTH_SOURCES) \
                       $(wildcard $(MEM_DIR)/*.hex)
UTILISATION_KEY      = $(shell yosys -V) $(MEM_DIR)

# Release 1.0 is the baseline. A unit above its LUT or block RAM figure there
# plus one tenth fails; UTILISATION_BASELINE= with no value drops the check.
UTILISATION_BASELINE ?= runs/utilisation-baseline.json

.PHONY: utilisation test-utilisation

utilisation: synth
	@mkdir -p $(UTILISATION_DIR)
	@if python3 $(FLOW)/stamp.py check $(UTILISATION_DIR)/utilisation.stamp --key "$(UTILISATION_KEY)" \
	        --output $(UTILISATION_STATS) --output $(UTILISATION_DIR)/yosys.log $(UTILISATION_INPUTS); then \
	    echo "utilisation: inputs unchanged, keeping $(UTILISATION_STATS)"; \
	else \
	    echo "utilisation: yosys with the hierarchy kept, log in $(UTILISATION_DIR)/yosys.log"; \
	    rm -f $(UTILISATION_DIR)/utilisation.stamp $(UTILISATION_STATS); \
	    SYNTH_DIR=$(SYNTH_DIR) UTILISATION_DIR=$(UTILISATION_DIR) \
	        yosys -q -l $(UTILISATION_DIR)/yosys.log -c $(FLOW)/unit_utilisation.tcl && \
	    python3 $(FLOW)/stamp.py write $(UTILISATION_DIR)/utilisation.stamp --key "$(UTILISATION_KEY)" \
	        $(UTILISATION_INPUTS); \
	fi
	python3 $(FLOW)/unit_utilisation.py $(UTILISATION_STATS) $(SYNTH_DIR)/utilisation.txt \
	    --markdown $(UTILISATION_DIR)/units.md --json $(UTILISATION_DIR)/units.json \
	    $(if $(UTILISATION_BASELINE),--baseline $(UTILISATION_BASELINE))

test-utilisation:
	python3 $(FLOW)/test_utilisation.py
