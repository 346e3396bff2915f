# Microcode, rule sets and program swap

KASM_BUILD      := $(or $(BUILD),build)/kasm
KASM_PYTHON     ?= python3
KASM_SOURCE     := ucode/classify.kasm
KASM_TOOLS      := tools/kasm/kasm.py tools/kasm/isa.py
KASM_PROGRAM    := $(KASM_BUILD)/program.hex
KASM_RULESETS   := $(basename $(notdir $(wildcard tests/cases/*.rules)))

.PHONY: program rules test-kasm frames placeholder program-swap swap-test

# assemble the classification program
program: $(KASM_PROGRAM)

$(KASM_PROGRAM): $(KASM_SOURCE) $(KASM_TOOLS)
	@mkdir -p $(KASM_BUILD)
	$(KASM_PYTHON) tools/kasm/kasm.py $(KASM_SOURCE) -o $@ \
	    -l $(KASM_BUILD)/classify.lst -s $(KASM_BUILD)/classify.json \
	    -p $(KASM_BUILD)/classify.paths

# compile every rule set into build/kasm/rules/<name>/
rules: $(foreach name,$(KASM_RULESETS),$(KASM_BUILD)/rules/$(name)/rules.hex)

$(KASM_BUILD)/rules/%/rules.hex: tests/cases/%.rules tools/rules/rules.py tools/kasm/isa.py
	@mkdir -p $(dir $@)
	$(KASM_PYTHON) tools/rules/rules.py $< --rules-hex $@ --sram-hex $(dir $@)sram.hex

test-kasm:
	TMPDIR=/tmp $(KASM_PYTHON) tools/kasm/run_tests.py

# Mixed frames with the program's results, for comparison with the model. They
# use a random key, because the default key gives only sixteen hash values.
KASM_MIXED := $(KASM_BUILD)/mixed
KASM_KEY   := $(KASM_BUILD)/hash_key.hex

frames: $(KASM_PROGRAM) $(KASM_BUILD)/rules/default/rules.hex
	$(KASM_PYTHON) tools/kasm/make_key.py $(KASM_KEY) --seed 1
	$(KASM_PYTHON) tools/rules/rules.py tests/cases/default.rules --hash-key $(KASM_KEY) \
	    --sram-hex $(KASM_MIXED).hosts.hex
	$(KASM_PYTHON) tools/kasm/make_frames.py --hosts $(KASM_MIXED).hosts.hex --hash-key $(KASM_KEY) \
	    --frames $(KASM_MIXED).frames --sram $(KASM_MIXED).sram.hex
	$(KASM_PYTHON) tools/kasm/isasim.py --program $(KASM_PROGRAM) --hash-key $(KASM_KEY) \
	    --rules $(KASM_BUILD)/rules/default/rules.hex --sram $(KASM_MIXED).sram.hex \
	    --frames $(KASM_MIXED).frames --dump-sram $(KASM_MIXED).after.hex \
	    --dump-policers $(KASM_MIXED).policers > $(KASM_MIXED).isasim

# The image is placed and routed with this pattern in both control stores.
# The synthesis flow reads it through KENEMA_CONTROL_STORE_FILE.
KASM_PLACEHOLDER      := $(KASM_BUILD)/placeholder.hex
KASM_PLACEHOLDER_SEED := 144

placeholder: $(KASM_PLACEHOLDER)

$(KASM_PLACEHOLDER):
	@mkdir -p $(KASM_BUILD)
	ecpbram -g $@ -w 144 -d 1024 -s $(KASM_PLACEHOLDER_SEED)

# swap the assembled program into a routed configuration and prove it
KASM_ROUTED  ?= $(or $(BUILD),build)/pnr/8-3-heap-router1/kenema_acl.config
KASM_SWAPPED := $(KASM_BUILD)/swapped

program-swap: $(KASM_PROGRAM) $(KASM_PLACEHOLDER)
	@test -f $(KASM_ROUTED) || { echo "program-swap: no routed configuration $(KASM_ROUTED)"; exit 1; }
	@mkdir -p $(dir $(KASM_SWAPPED))
	ecpbram -i $(KASM_ROUTED) -o $(KASM_SWAPPED).config -f $(KASM_PLACEHOLDER) -t $(KASM_PROGRAM)
	ecppack $(KASM_SWAPPED).config $(KASM_SWAPPED).bit
	ecpunpack $(KASM_SWAPPED).bit $(KASM_SWAPPED).unpacked.config
	$(KASM_PYTHON) tools/kasm/bramcheck.py --routed $(KASM_ROUTED) \
	    --check $(KASM_SWAPPED).unpacked.config \
	    --placeholder $(KASM_PLACEHOLDER) --program $(KASM_PROGRAM)

# Two 1K x 144 stores with two read ports each, built on the 85k part, to
# check the swap without the full image. The check must also fail on the
# unswapped configuration.
KASM_SWAP_TEST := $(KASM_BUILD)/swap_test

swap-test: $(KASM_PROGRAM) $(KASM_PLACEHOLDER)
	TMPDIR=/tmp yosys -q -l $(KASM_SWAP_TEST).yosys.log \
	    -p 'read_slang tools/kasm/swap_test.sv -G INIT_FILE="$(KASM_PLACEHOLDER)"' \
	    -p 'synth_ecp5 -top swap_test -nowidelut -json $(KASM_SWAP_TEST).json'
	grep -q -E '^ +16 +DP16KD' $(KASM_SWAP_TEST).yosys.log || \
	    { echo "swap-test: expected 16 DP16KD"; exit 1; }
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf tools/kasm/swap_test.lpf \
	    --json $(KASM_SWAP_TEST).json --textcfg $(KASM_SWAP_TEST).config \
	    --placer static --seed 1 -q -l $(KASM_SWAP_TEST).pnr.log
	$(MAKE) -f mk/kasm.mk program-swap KASM_ROUTED=$(KASM_SWAP_TEST).config \
	    KASM_SWAPPED=$(KASM_SWAP_TEST).swapped
	@echo "swap-test: checking that the unswapped configuration is refused"
	! $(KASM_PYTHON) tools/kasm/bramcheck.py --routed $(KASM_SWAP_TEST).config \
	    --check $(KASM_SWAP_TEST).config \
	    --placeholder $(KASM_PLACEHOLDER) --program $(KASM_PROGRAM)
	@echo "swap-test: passed"
