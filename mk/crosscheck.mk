# Classification program against the reference model

.PHONY: test-program-model

test-program-model: frames model-lib
	$(BUILD)/model_cpp/kenema-model --rules $(BUILD)/kasm/rules/default/rules.hex \
	    --sram $(BUILD)/kasm/mixed.sram.hex --frames $(BUILD)/kasm/mixed.frames \
	    --hash-key $(BUILD)/kasm/hash_key.hex --dump-policers $(BUILD)/kasm/mixed.model.policers \
	    --dump-sram $(BUILD)/kasm/mixed.model.after.hex > $(BUILD)/kasm/mixed.model
	python3 tools/kasm/compare_model.py $(BUILD)/kasm/mixed.isasim $(BUILD)/kasm/mixed.model \
	    $(BUILD)/kasm/mixed.after.hex $(BUILD)/kasm/mixed.model.after.hex \
	    $(BUILD)/kasm/mixed.policers $(BUILD)/kasm/mixed.model.policers
