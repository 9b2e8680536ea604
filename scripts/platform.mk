PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
include $(PLATFORM_DIR)/config.mk

print-%:
	@echo $($*)
