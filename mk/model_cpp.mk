# Reference model build

model_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
model_build := $(if $(BUILD),$(abspath $(BUILD)),$(model_root)/build)/model_cpp
model_cases := $(model_root)/tests/cases/model

MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra -Wpedantic -Wshadow -Wconversion
model_flags := $(MODEL_CXXFLAGS) -fPIC -I$(model_root)/model/include -MMD -MP

model_library := $(model_build)/libkenema_model.a
model_cli := $(model_build)/kenema-model
model_test := $(model_build)/test_model
model_library_objects := $(model_build)/src/model.o $(model_build)/src/model_c.o
model_objects := $(model_library_objects) $(model_build)/src/main.o \
	$(model_build)/tests/test_model.o

.PHONY: model-lib test-model

model-lib: $(model_library) $(model_cli)

$(model_build)/%.o: $(model_root)/model/%.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(model_flags) -c $< -o $@

$(model_library): $(model_library_objects)
	rm -f $@
	ar rcs $@ $^

$(model_cli): $(model_build)/src/main.o $(model_library)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

$(model_test): $(model_build)/tests/test_model.o $(model_library)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

test-model: $(model_test) $(model_cli)
	@echo "test-model: regenerate the cases and compare with $(model_cases)"
	rm -rf $(model_build)/cases
	python3 $(model_root)/model/tests/make_cases.py $(model_build)/cases
	diff -r $(model_build)/cases $(model_cases)

	@echo "test-model: unit tests"
	mkdir -p $(model_build)/scratch
	$(model_test) $(model_cases) $(model_build)/scratch

	@echo "test-model: command-line front end"
	mkdir -p $(model_build)/cli
	$(model_cli) --rules $(model_cases)/rules.hex --sram $(model_cases)/sram.hex \
		--hash-key $(model_cases)/hash_key.hex --frames $(model_cases)/frames.txt \
		--dump-sram $(model_build)/cli/sram.hex --counters $(model_build)/cli/counters.txt \
		--dump-policers $(model_build)/cli/policers.txt > $(model_build)/cli/verdicts.txt
	diff $(model_build)/cli/verdicts.txt $(model_cases)/expected.txt
	diff $(model_build)/cli/sram.hex $(model_cases)/sram_final.hex
	diff $(model_build)/cli/counters.txt $(model_cases)/counters.txt
	test "$$(head -1 $(model_build)/cli/policers.txt)" = "0 10 1024 63 65281"

	@echo "test-model: police outcomes from a file instead of the policers"
	awk '!/^#/ && NF { print n + 0, 1; n++ }' $(model_cases)/frames.txt > $(model_build)/cli/outcomes.txt
	$(model_cli) --rules $(model_cases)/rules.hex --sram $(model_cases)/sram.hex \
		--hash-key $(model_cases)/hash_key.hex --frames $(model_cases)/frames.txt \
		--police-outcomes $(model_build)/cli/outcomes.txt \
		--dump-policers $(model_build)/cli/hooked.txt > $(model_build)/cli/hooked_verdicts.txt
	test "$$(awk '$$4 == 14' $(model_build)/cli/hooked_verdicts.txt | wc -l)" -eq 0
	test "$$(head -1 $(model_build)/cli/hooked.txt)" = "0 10 1024 0 0"
	@echo "test-model: a POLICE without an outcome must fail (frame 0 is ARP)"
	tail -n +2 $(model_build)/cli/outcomes.txt > $(model_build)/cli/short_outcomes.txt
	! $(model_cli) --rules $(model_cases)/rules.hex --sram $(model_cases)/sram.hex \
		--hash-key $(model_cases)/hash_key.hex --frames $(model_cases)/frames.txt \
		--police-outcomes $(model_build)/cli/short_outcomes.txt > /dev/null

	@echo "test-model: the front end must refuse a frame on port 8"
	echo "8 $$(head -2 $(model_cases)/frames.txt | tail -1 | cut -d' ' -f2-)" > $(model_build)/cli/bad.txt
	! $(model_cli) --rules $(model_cases)/rules.hex --sram $(model_cases)/sram.hex \
		--frames $(model_build)/cli/bad.txt > /dev/null
	@echo "test-model: passed"

-include $(model_objects:.o=.d)
