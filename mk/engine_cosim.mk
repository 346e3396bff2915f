# Engine co-simulation with the classification program

COSIM_BUILD   := $(or $(BUILD),build)/engine_cosim
COSIM_KASM    := $(or $(BUILD),build)/kasm
COSIM_PROGRAM := $(COSIM_KASM)/program.hex
COSIM_RULES   := $(COSIM_KASM)/rules/default/rules.hex
COSIM_MODEL   := $(abspath $(or $(BUILD),build)/model_cpp/libkenema_model.a)
COSIM_RTL     := rtl/common/kenema_pkg.sv rtl/engine/engine_pkg.sv \
                 $(filter-out %_pkg.sv %_ooc.sv,$(wildcard rtl/engine/*.sv)) \
                 tb/engine_cosim/engine_cosim_top.sv
COSIM_SOURCES := $(COSIM_RTL) tb/engine_cosim/engine_cosim.cpp model/include/kenema_model_c.h

.PHONY: test-engine-program test-engine-program-long

# build one bench per engine number
$(COSIM_BUILD)/e%/Vengine_cosim_top: $(COSIM_SOURCES) $(COSIM_PROGRAM) $(COSIM_MODEL)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module engine_cosim_top -Mdir $(dir $@) \
	  -GENGINE=$* -GINIT_FILE='"$(abspath $(COSIM_PROGRAM))"' \
	  $(COSIM_RTL) tb/engine_cosim/engine_cosim.cpp \
	  -CFLAGS "-O2 -I$(abspath model/include)" -LDFLAGS "$(COSIM_MODEL)" \
	  > $(dir $@)verilator.log

# The mixed frame file has no file rule of its own, so it is built only when missing.
test-engine-program: $(COSIM_RULES) $(COSIM_BUILD)/e0/Vengine_cosim_top $(COSIM_BUILD)/e3/Vengine_cosim_top
	test -f $(COSIM_KASM)/mixed.frames -a -f $(COSIM_KASM)/hash_key.hex || $(MAKE) frames
	python3 tb/engine_cosim/run_cosim.py --set short --build $(COSIM_BUILD) --kasm $(COSIM_KASM)

test-engine-program-long: $(COSIM_RULES) $(foreach engine,0 1 2 3,$(COSIM_BUILD)/e$(engine)/Vengine_cosim_top)
	test -f $(COSIM_KASM)/mixed.frames -a -f $(COSIM_KASM)/hash_key.hex || $(MAKE) frames
	python3 tb/engine_cosim/run_cosim.py --set long --build $(COSIM_BUILD) --kasm $(COSIM_KASM)
