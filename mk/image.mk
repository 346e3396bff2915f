# Bitstream with the classification program swapped in

# each grade and seed keeps its own image
IMAGE_DIR := $(BUILD)/image/$(SPEED)-$(SEED)

.PHONY: image

image: bitstream $(KASM_PROGRAM) $(KASM_PLACEHOLDER)
	@mkdir -p $(IMAGE_DIR)
	$(MAKE) --no-print-directory program-swap KASM_ROUTED=$(PNR_DIR)/kenema_acl.config \
	    KASM_SWAPPED=$(IMAGE_DIR)/kenema_acl
	@echo "image: $(IMAGE_DIR)/kenema_acl.bit, speed $(SPEED), seed $(SEED)"
